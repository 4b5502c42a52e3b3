# The netlist with one corner's parasitics, every mode's constraints and the
# scan chains, read by OpenSTA as block-level timing reads them
# usage: VIEW_LIBERTY="..." VIEW_NETLIST=csum.v VIEW_SPEF=csum_ss.spef VIEW_CORNER=ss \
#          VIEW_SDC="func csum_func.sdc shift csum_shift.sdc" VIEW_SCAN=csum_scan.txt \
#          sta -no_init -exit tools/views/check_netlist.tcl

set failures {}

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design csum
puts "views: [file tail $::env(VIEW_NETLIST)], [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# parasitics
# A driver without parasitics passes only if its net has no load, as the
# tree builder's dummy loads and an unused tap have.
read_spef $::env(VIEW_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views: no annotation count for [file tail $::env(VIEW_SPEF)]"
}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [[get_pins [string map {[ \\[ ] \\]} $name]] net]
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend failures "[file tail $::env(VIEW_SPEF)] has no parasitics for $name, which drives $loads loads"
  } else {
    incr unloaded
  }
}
puts "views: [file tail $::env(VIEW_SPEF)], $unannotated drivers unannotated ($unloaded of them without a load), $partial partially"
if {$partial || $unloaded != $unannotated} {
  lappend failures "[file tail $::env(VIEW_SPEF)] leaves [expr {$unannotated - $unloaded}] loaded drivers unannotated and $partial partially"
}

# constraints
# Modes after the first are read into modes of their own, only to see that
# every name in them is found. Slack is reported for the first alone, because
# reading a further mode upsets the first one's reports.
set first 1
foreach {mode sdc} $::env(VIEW_SDC) {
  sta::redirect_string_begin
  if {$first} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend failures "$mode: $line"
    }
  }
  if {$first} {
    foreach {check side} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -path_delay $side -format slack_only
      set text [sta::redirect_string_end]
      set slacks [regexp -all -inline -line {\-?\d+\.\d+$} $text]
      if {![llength $slacks]} {
        lappend failures "$mode: no $check slack in the report"
        continue
      }
      puts [format "views: %s %s %s worst slack %.2f ps" $mode $::env(VIEW_CORNER) $check [tcl::mathfunc::min {*}$slacks]]
    }
  }
  puts "views: [file tail $sdc] read as mode $mode"
  set first 0
}

# scan chains
# Names are looked up as written, without the escapes that the description
# keeps for pattern matching.
set chains -1
set lengths {}
set channel [open $::env(VIEW_SCAN)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    chains {
      set chains [lindex $fields 1]
    }
    hold {
      foreach {port value} [lrange $fields 1 end] {
        if {[llength [get_ports -quiet $port]] != 1} {
          lappend failures "scan: held port $port is not in the netlist"
        }
      }
    }
    chain {
      lassign $fields - index scan_in scan_out length
      set cells 0
      foreach port [list $scan_in $scan_out] {
        if {[llength [get_ports -quiet $port]] != 1} {
          lappend failures "scan: chain $index port $port is not in the netlist"
        }
      }
    }
    cell -
    lockup {
      set name [string map {\\ {}} [lindex $fields [expr {[lindex $fields 0] eq "cell" ? 2 : 1}]]]
      set master [lindex $fields [expr {[lindex $fields 0] eq "cell" ? 3 : 2}]]
      set instance [sta::find_instance $name]
      if {$instance eq "NULL"} {
        lappend failures "scan: chain $index cell $name is not in the netlist"
      } elseif {[[$instance cell] name] ne $master} {
        lappend failures "scan: chain $index cell $name is [[$instance cell] name], not $master"
      }
      if {[lindex $fields 0] eq "cell"} {
        incr cells
      }
    }
    end {
      if {$cells != $length} {
        lappend failures "scan: chain $index has $cells cells, its header says $length"
      }
      lappend lengths $cells
    }
    default {
      lappend failures "scan: unread line: $line"
    }
  }
}
close $channel
if {![llength $lengths] || $chains != [llength $lengths]} {
  lappend failures "scan: $chains chains announced, [llength $lengths] described"
} else {
  puts "views: [file tail $::env(VIEW_SCAN)], $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells"
}

foreach failure [lrange $failures 0 40] {
  puts "views: $failure"
}
if {[llength $failures]} {
  puts "views: [llength $failures] faults"
  exit 1
}
puts "views: netlist, parasitics, constraints and scan chains read at $::env(VIEW_CORNER)"
