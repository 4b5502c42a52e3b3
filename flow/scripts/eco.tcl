# Repair on the routed parasitics, then an incremental route

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
load_routed 5_3_fillcell.odb
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# output port buffers
# The scan stitching joins each scan_out port to the QN net of its chain's
# last flop, which also feeds that flop's functional loads. Repair had put a
# buffer on 12 of the 16 ports by the end of the second whole run (e7473f9)
# and left scan_out[5] to scan_out[8] on the logic. The ECO gives every
# output port whose net has another load, or whose driver is not a buffer, a
# buffer of its own beside the port: the port keeps its net, and the driver
# and the other loads move to a new net that the buffer's input joins.
# It runs while the global route is open, so that the new nets get guides.

proc csum_port_buffers {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port buffers: no master $master_name"
  }
  set core [$block getCoreArea]
  set inserted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set iterms [$net getITerms]
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
        && [string match BUF* [[$driver getMaster] getName]]} continue

    set name [string map {[ _ ] {}} [$bterm getName]]
    set inner [odb::dbNet_create $block ${name}_logic]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net

    # beside the port, inside the core
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yCenter]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffers: [$bterm getName] behind $master_name, driver [$driver getName], [expr {[llength $iterms] - 1}] other loads"
    incr inserted
  }
  puts "port buffers: $inserted inserted"
  return $inserted
}

read_routed_parasitics 5_4_eco_before
read_flow_sdc
eco_report "routed"

# A net needs new wires when its pins or their cells change. Each net's
# pins and the place and master of their cells are noted before the repair
# and compared after it.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# repair
# The parasitics of nets that the repair touches come from the global
# route; the others keep their extracted values.
remove_fillers
global_route -start_incremental
csum_port_buffers BUFx2_ASAP7_75t_L
# The route along new guides moved the worst setup slack by 34 ps and left
# 74 slew misses on the first whole run with this stage, so the repair keeps
# margins that cover that spread.
repair_design -slew_margin 20 -verbose
repair_timing -setup -setup_margin 40 -repair_tns $::env(TNS_END_PERCENT) -max_iterations 300 -verbose

# The route below redraws every wire, the clock tree's too, which moves
# the clock arrivals: on the third whole run (fb2ab7f) hold repaired to
# +5.1 ps here came back at -6.7 ps on two scan paths after the route (and
# setup moved from +34.6 to -45.2 ps). So hold is repaired with a 15 ps
# margin, which covers that spread. The earlier stages repair to 10 ps, so
# thousands of scan paths sit between 10 and 15 ps here: on the fourth whole
# run (036da4b) 4,281 endpoints, and a 3% cap stopped the repair after 3,916
# buffers with -6.9 ps left at FF after the route. With an 8% cap the repair
# ends (4,317 buffers), but on the same database the route still left
# -7.3 ps, so the route's spread is larger than the margin. A hold repair at
# its cap stops with RSZ-0060, so its buffers are kept and the remaining
# misses show in the report.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 8 -verbose} message]} {
  utl::warn FLW 2 "eco: hold repair stopped: $message"
}
# The port buffers start at their pins on the die edge, which can lie
# beyond the legaliser's default reach (see flow/place.mk).
detailed_placement -max_displacement {2000 400}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental

eco_reroute 5_4_eco_drc.rpt

# Extraction drops the router's patches, so the database is written first.
# The threshold swap stage (vt_swap.tcl) reads it with the SPEF below.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

read_routed_parasitics 5_4_eco_after
eco_report "after the ECO"
