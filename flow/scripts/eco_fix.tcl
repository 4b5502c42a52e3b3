# Last repair on the routed database: hold and slew, with a detailed route of
# the changed nets only (revision 1.1, CSUM_FIX=1)
#
# The second hold round (eco_hold.tcl) repairs setup, slew and hold and then
# routes every signal net again along the updated guides. On the third 1.1
# layout run (8ea7090) that route took one hold path at FF from +10.49 ps to
# -4.39 ps (u_ingress.beat_data[193] to u_buf2.u_ram/wd_in[193], a macro
# input that the macro's typical-only view asks 50 ps of hold for) and left
# 10 pins over the 320 ps slew limit at SS, which the threshold swap cut to
# 3 (runs/rev1_1_layout.rst). Sign-off's timing of that layout read the
# same figures as the flow's, so the flow's extraction serves here. Any
# further round that routes the whole design moves other paths by a few ps
# again. This stage therefore repairs on the extracted parasitics of the
# routed layout, legalizes the new and resized cells with every other cell
# locked, and routes only the nets whose pins changed, among the wires that
# the other nets keep. The paths that it does not touch keep their
# parasitics, so a hold margin of 10 ps covers the new wires of the changed
# nets.
#
# The detailed router may still rework an untouched net where it meets one
# of the new wires; such nets are counted in the log. The stage fails when a
# routing violation, an unrouted net, a hold or setup miss, or a slew or
# capacitance miss remains on its own extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
load_routed 5_5_vt.odb
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set hold_margin 10.0

# The threshold swap changed no wire, so the parasitics that it read still
# hold for its database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_hold2.spef
}
read_flow_sdc
eco_report "fix, routed"
report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew}
report_check_types -max_slew -max_capacitance -violators

set short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_margin]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco fix: $short endpoints below $hold_margin ps of hold, $electrical slew and capacitance misses"

if {!$short && !$electrical} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  puts "eco fix: database passed on without a change"
  exit
}

# pins of every net, to find the nets that the repair changes
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# the raw encoding of a net's wire, so that a rewrite by the router shows
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# The pins over their slew limit, by net, from the checks' report
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set by_net {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      error "eco fix: slew miss on $name, which is not a gate's input"
    }
    dict set by_net [get_nets -of_objects $pin] $pin 1
  }
  if {[dict size $by_net] == 0} {
    error "eco fix: no slew miss read from the report:\n$text"
  }
  return $by_net
}

proc repair_slew {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {net pins} [slew_pins] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco fix: net [get_full_name $net] has [llength $driver] drivers"
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    incr count
    insert_buffer -net $net -load_pins [dict keys $pins] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name fix_slew_$count -net_name fix_slew_net_$count
    puts "eco fix: slew buffer fix_slew_$count at [get_full_name $driver] for\
      [lmap pin [dict keys $pins] {get_full_name $pin}]"
  }
  puts "eco fix: $count slew buffers"
}

remove_fillers
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
# Each slew miss of the third run is a SDFHx1 driving a wire of about 28 um
# with 22 to 24 fF to two gates (u_check.u_parser.data[743] and outer[59]).
# repair_design reads no routed parasitics here (EST-0027) and left those
# three pins as they were on the first trial of this stage, so a net with a
# pin over its limit gets a BUFx4 beside its driver, which takes the pins
# over the limit and leaves the driver's other loads (a scan input and a
# gate beside the flop) where they are. Only these nets change, so the other
# nets keep their slews as they are.
if {$electrical} {
  repair_slew
}
if {$short} {
  # A hold repair at its cap stops with RSZ-0060; its buffers are kept and
  # the check below shows what is left.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    utl::warn FLW 4 "eco fix: hold repair stopped: $message"
  }
}

# New and resized cells are legalized with every other cell locked.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $old_insts $name]} {
    lappend changed_insts $inst
    puts "eco fix: added $name $master"
  } elseif {[dict get $old_insts $name] ne $master} {
    lappend changed_insts $inst
    puts "eco fix: resized $name [dict get $old_insts $name] $master"
  }
}
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed_insts $inst] >= 0} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $changed_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
check_placement -verbose
global_route -end_incremental

# Only the nets whose pins changed lose their wires.
set routed {}
dict for {name pins} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_signature $net] ne $pins} {
    if {$net ne "NULL"} {
      dict set routed $name $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $before [$net getName]]} continue
  dict set routed [$net getName] $net
}
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} continue
  dict set others [$net getName] [wire_signature $net]
}
puts "eco fix: [llength $changed_insts] cells added or resized, [dict size $routed] nets to route,\
  [dict size $others] others keep their wires"

set report $::env(REPORTS_DIR)/5_6_fix_drc.rpt
set route_args [list -output_drc $report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

set reworked 0
dict for {name signature} $others {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    incr reworked
    puts "eco fix: untouched net reworked by the router: $name"
  }
}
puts "eco fix: $reworked untouched nets reworked by the router"
if {![design_is_routed]} {
  error "eco fix: the design has unrouted nets"
}
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
if {$violations} {
  error "eco fix: $violations routing violations, see [file tail $report]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
read_routed_parasitics 5_route
eco_report "after the fix"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew}
report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew}
report_check_types -max_slew -max_capacitance -violators

set late [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]]
set short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco fix: $late setup and $short hold endpoints below 0 ps, $electrical slew and capacitance misses"
if {$late || $short || $electrical} {
  file delete $::env(RESULTS_DIR)/5_route.odb
  error "eco fix: misses remain after the fix"
}
