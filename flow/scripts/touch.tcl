# Touch-up on the routed database: the last setup and hold misses, with
# only the changed nets routed again
#
# The ECO (eco.tcl) repairs on the extracted parasitics and then routes
# every signal wire again, which moves the clock arrivals and redraws the
# nets that it did not touch: on the fourth whole run (036da4b) its route
# took hold at FF from +15 ps of margin to -6.9 ps on three scan paths, and
# setup at SS from +40 ps of margin to -23.9 ps. This stage comes after the
# threshold swap (vt_swap.tcl), when a handful of endpoints is left. It
# repairs them on the routed parasitics with small margins, legalises the
# new and resized cells with every other cell locked, removes the wires of
# the nets whose pins changed or moved, and routes those nets alone, so
# that every other wire, the clock tree's among them, stays where it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_vt.odb 5_5_vt.sdc
source $::env(SCRIPTS_DIR)/util.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# The threshold swap changed masters only, so the ECO's extraction still
# holds for every wire. Each corner reads it (see eco.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}

# Margins, in ps. The nets around a changed one keep their wires, so the
# route here moves slack by a few ps at most, not by tens as the ECO's
# full route does.
set setup_margin 10
set hold_margin 4

proc touch_report {label} {
  puts "touch: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "touch: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc endpoint_count {delay limit} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit]
  return [llength $ends]
}

touch_report "before"
foreach limit [list 0 $hold_margin 10 15] {
  puts "touch: [endpoint_count max $limit] setup and [endpoint_count min $limit] hold endpoints below $limit ps"
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew}

# A net needs new wires when its pins or their cells change or move.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# repair; the parasitics of the nets that it touches come from the
# incremental global route, the others keep their extracted values
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_iterations 50 -verbose
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 3 "touch: hold repair stopped: $message"
}

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend changed $net
  }
}
set new_cells [expr {[llength [$block getInsts]] - [dict size $masters_before]}]
puts "touch: $new_cells new cells, [llength $changed] nets changed"
foreach net $changed {
  puts "touch: changed net [$net getName]"
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "touch: [destroy_wires $changed] wires removed"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_touch_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# The router can stop with DRT-1231 (a pin without access) on a net that
# kept its wires, far from any change (the scan enable pin of
# u_check.u_parser.tail[753] on the fourth run's database, twice). The nets
# of the pins that it names lose their wires too, and the route runs again.
proc route_changed {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    puts "touch: route attempt $attempt stopped: $message"
    set blocked {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "touch: no pin $pin in the design"
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend blocked $net }
    }
    if {![llength $blocked] || $attempt >= 4} {
      error "touch: detailed route failed: $message"
    }
    puts "touch: [llength $blocked] nets named, [destroy_wires $blocked] wires removed"
  }
}

# The kept wires do not move for the new ones: on the run of f8c6102 the
# router ended with 109 violations, mostly between the long enable nets of
# the skid gates and wires beside them. So the signal nets named in the
# remaining violations lose their wires and the route runs again.
set report $::env(REPORTS_DIR)/5_6_touch_drc.rpt
for {set round 1} {1} {incr round} {
  file delete -force $report
  route_changed $route_args
  set stream [open $report]
  set text [read $stream]
  close $stream
  set violations [regexp -all {violation type:} $text]
  puts "touch: route round $round left $violations violations"
  if {!$violations} break
  if {$round >= 3} {
    error "touch: $violations routing violations after $round rounds, see $report"
  }
  set named {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set named [$net getName] $net
  }
  puts "touch: [dict size $named] nets named in violations, [destroy_wires [dict values $named]] wires removed"
}
if {![design_is_routed]} {
  error "touch: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_touch.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_touch.spef
}
touch_report "after"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew}
