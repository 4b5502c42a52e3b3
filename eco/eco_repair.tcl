# Setup, hold and slew repair of an ECO on its extracted parasitics
#
# Release 1.0 met setup by 11.27 ps and hold by 9.61 ps at sign-off, so
# margins of 5 ps send only the paths that the ECO made to the repair, and
# the slew repair runs only where a pin is over its limit. New buffers are
# legalized with every older cell locked, and only the nets whose pins
# changed are listed for the route that follows. A step with nothing to
# repair passes the database on with an empty list.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
source $::env(FLOW_ROOT)/../eco/eco_procs.tcl
load_routed $::env(CSUM_ECO_INPUT).odb
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco::init $::env(CSUM_ECO_PREFIX)
set block [ord::get_db_block]
set output $::env(CSUM_ECO_OUTPUT)
set setup_margin 5.0
set hold_margin 5.0

# parasitics from their own stage (eco/eco_extract.tcl), so that this
# database is written without an extraction in the session
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).spef
}
read_flow_sdc
eco_report "$::env(CSUM_ECO_INPUT), routed"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {cap slew}
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {cap slew}
}

set late [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $setup_margin]]
set short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_margin]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco repair: $late endpoints within $setup_margin ps of setup, $short within $hold_margin ps of hold,\
  $electrical slew and capacitance misses"

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set channel [open $::env(RESULTS_DIR)/$output.txt w]
if {$late || $short || $electrical} {
  set before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
  }
  # Cells are not made dont_touch against resizing: the hold repair then
  # cannot reconnect their pins to a buffer (RSZ-3009 on the first ECO's
  # only hold miss, into a 1.0 flop's SI). The frozen check of sign-off
  # shows any 1.0 cell that the repair resized or moved.
  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  if {$electrical} {
    repair_design -verbose
  }
  if {$late} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -max_iterations 300 -verbose
  }
  if {$short} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  set new_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $old_insts $name]} {
      lappend new_insts $inst
      puts $channel "added $name $master"
    } elseif {[dict get $old_insts $name] ne $master} {
      lappend new_insts $inst
      puts $channel "resized $name [dict get $old_insts $name] $master"
    }
  }
  eco::legalize $new_insts $::env(CSUM_ECO_FILL)
  check_placement -verbose
  global_route -end_incremental

  foreach entry $eco::removed_fillers {
    puts $channel "filler [join [lrange $entry 0 3]]"
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      puts $channel "net $name"
      incr changed
    }
  }
  puts "eco repair: [llength $new_insts] cells added, $changed nets to route"
  close $channel
  orfs_write_db $::env(RESULTS_DIR)/$output.odb
} else {
  close $channel
  file copy -force $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).odb $::env(RESULTS_DIR)/$output.odb
  puts "eco repair: nothing to repair, the database is passed on"
}
