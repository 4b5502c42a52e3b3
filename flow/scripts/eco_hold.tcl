# Repair on the parasitics of the ECO's route, then a route again, in two
# rounds: hold in the first, setup and hold in the second
#
# The ECO (eco.tcl) repairs hold ahead of its route, while the nets that its
# setup and slew repair changed carry global-route estimates. On the fifth
# whole run (151ae6a) the three scan paths left at -7.25 ps at FF had
# +20.45 ps before the ECO: the clock arrivals at both ends moved by
# about 2 ps, but the launching flop's QN net (u_ingress.beat_data[157])
# had been split by the ECO's repair, so its load fell from 23.9 to 5.7 fF, its
# slew from 130 to 36 ps and its clock-to-QN delay from 58.7 to 41.6 ps,
# and the SI pin's hold time rose from -0.8 to +5.7 ps with the faster
# slew (runs/sixth_pass.rst). How far a path moves depends on what the
# setup repair does to its nets, not on the path, and a margin ahead of the
# route wide enough for 22 ps would buffer thousands of paths that need
# nothing. So hold is repaired once more here, on the extracted parasitics
# of the routed layout, where every net has its final load.
# This repair changes only the nets of the paths it buffers, so the route
# after it moves the others by the spread of a route along unchanged
# guides (about 2 ps on the clock arrivals above), and a 10 ps margin, the
# earlier stages' figure, covers it. When no endpoint lies below the margin
# the database is written as it is, without a route. A hold buffer in turn
# takes load off its launching net, which speeds up the other paths from
# that net, so a second round (CSUM_HOLD_ROUND=2, a session of its own,
# since a second incremental global route in one session stopped with
# GRT-0116 in a trial) repairs again when the first one's route leaves a
# miss, and otherwise passes the database on.
#
# The second round repairs setup too. On the sixth whole run the ECO's setup
# repair ended at +20 ps on global-route estimates and its route left
# -70.6 ps (TNS -1.38 ns): u_check.u_parser.ip_offset[1] to ip[64] runs
# through a BUFx10 at y = 140.7 um that drives 32 loads between y = 55 and
# 120 um, 260 ps of wire to the farthest (runs/sixth_pass.rst). The
# threshold swap cannot take that back, and the repair here sees the routed
# wire. Its setup margin is 20 ps, half the ECO's 40 ps, because far fewer
# nets change here than there (14,779 on the sixth run). The same net,
# which the ECO's setup repair had given 16 clones, left 17 pins between
# 350 and 380 ps of slew at SS against the 320 ps limit after every route,
# and the threshold swap cannot mend a wire either, so the second round also
# repairs slew and capacitance, with the ECO's 20% slew margin.

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(CSUM_HOLD_ROUND)
if {$round == 1} {
  set input 5_4_eco
  set input_spef 5_4_eco_after
  set limit 10.0
} elseif {$round == 2} {
  set input 5_4_eco_hold1
  set input_spef 5_4_eco_hold1
  set limit 0.0
  set setup_margin 20.0
} else {
  error "eco hold: no round $round"
}
set output 5_4_eco_hold$round
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
load_routed $input.odb
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

set hold_margin 10.0

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input_spef.spef
}
read_flow_sdc
eco_report "hold round $round, routed"
report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew}

set short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit]]
puts "eco hold: round $round, $short endpoints below $limit ps of hold"
set late 0
set electrical 0
if {$round == 2} {
  set late [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco hold: round $round, $late endpoints below 0 ps of setup, $electrical slew and capacitance misses"
}

if {!$short && !$late && !$electrical} {
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
  file copy -force $::env(RESULTS_DIR)/$input_spef.spef $::env(RESULTS_DIR)/$output.spef
  puts "eco hold: round $round, database passed on without a change"
  exit
}

remove_fillers
set instances [llength [$block getInsts]]
global_route -start_incremental
if {$electrical} {
  repair_design -slew_margin 20 -verbose
}
if {$late} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 300 -verbose
}
# A hold repair at its cap stops with RSZ-0060; its buffers are kept and
# the remaining misses show in the report.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8 -verbose} message]} {
  utl::warn FLW 3 "eco hold: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "eco hold: round $round, [expr {[llength [$block getInsts]] - $instances}] cells added"
eco_reroute ${output}_drc.rpt

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
read_routed_parasitics $output
eco_report "after hold round $round"
report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew}
