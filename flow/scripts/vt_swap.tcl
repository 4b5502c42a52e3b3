# Threshold swap on the routed database, after the ECO's hold round
#
# The ECO's route along new guides moves the worst setup slack by up to
# 34 ps, and slew by up to 16%, after its repair (second whole run, e7473f9).
# A cell's LVT and SLVT layouts differ only in the threshold layers under the
# cell (the pins and obstructions of the two LEFs match), so a swap needs no
# new wires and keeps the extracted parasitics. This stage swaps LVT
# logic cells to SLVT where a setup path misses or a net breaks the slew
# limit, and leaves a cell alone where the swap would eat into hold.
# Flops, latches, clock gates and clock nets are not touched.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
load_routed 5_4_eco_hold2.odb
# A swap takes the extracted parasitics off the nets at the cell's pins
# (a round without this read ended 527 ps below the same database read
# afresh), so the SPEF is read again after every round.
proc read_routed_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_hold2.spef
  }
}
read_routed_spef
read_flow_sdc
set block [ord::get_db_block]

# Times are in the libraries' unit, ps. A path counts as missing below
# the margin, which covers the difference to sign-off's timing of the
# same parasitics; a cell keeps its threshold when a hold path through
# it has less than the guard at the fast corner.
set setup_margin 5.0
set hold_guard 15.0
set max_rounds 30

proc vt_report {label} {
  puts "vt: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "vt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $cell]} {
    return ""
  }
  return [lindex $cell 0]
}

proc hold_clear {inst guard} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $guard} {
      return 0
    }
  }
  return 1
}

proc swap_inst {inst cell} {
  replace_cell $inst $cell
}

vt_report "before the swap"
set swapped 0
set held {}
for {set round 0} {$round < $max_rounds} {incr round} {
  set candidates {}

  # drivers of nets over the slew limit
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -quiet -of_objects $driver]
      if {[llength $inst]} {
        dict set candidates [get_full_name $inst] $inst
      }
    }
  }
  set slew_candidates [dict size $candidates]

  # cells of paths that miss setup
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {![llength $inst]} continue
      dict set candidates [get_full_name $inst] $inst
    }
  }

  set count 0
  dict for {name inst} $candidates {
    set cell [slvt_twin [sta::sta_to_db_inst $inst]]
    if {$cell eq ""} continue
    if {![hold_clear $inst $hold_guard]} {
      dict set held $name 1
      continue
    }
    swap_inst $inst $cell
    incr count
  }
  incr swapped $count
  read_routed_spef
  puts [format "vt: round %d, %d paths below %.1f ps, %d slew drivers, %d swapped" \
    $round [llength $ends] $setup_margin $slew_candidates $count]
  if {!$count} break
}
puts "vt: $swapped cells swapped to SLVT, [dict size $held] left for hold"
vt_report "after the swap"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -fields {fanout cap slew}

# The database is the route's result unless a later stage repairs it
# (CSUM_VT_OUTPUT, revision 1.1's eco_fix.tcl).
set output 5_route
if {[env_var_exists_and_non_empty CSUM_VT_OUTPUT]} {
  set output $::env(CSUM_VT_OUTPUT)
}
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
