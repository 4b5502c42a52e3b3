# The LEF abstract and the Liberty models, read as a top level reads them
# usage: VIEW_TECH_LEF=tech.lef VIEW_LEF=csum.lef VIEW_MODELS="csum_func_ss.lib ..." \
#          openroad -no_init -exit -threads 1 tools/views/check_abstract.tcl

set failures {}

# abstract
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster csum]
if {$master eq "NULL"} {
  error "views: [file tail $::env(VIEW_LEF)] holds no macro csum"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
if {[lsort $supplies] ne {VDD VSS}} {
  lappend failures "the abstract's supply pins are {$supplies}, not VDD and VSS"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: %s, macro csum %.2f x %.2f um, %d signal pins, supplies %s" [file tail $::env(VIEW_LEF)] \
  [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] \
  [llength $lef_pins] [lsort $supplies]]

# models
foreach model $::env(VIEW_MODELS) {
  read_liberty $model
  set library [get_libs -quiet [file rootname [file tail $model]]]
  if {![llength $library]} {
    lappend failures "[file tail $model] holds no library [file rootname [file tail $model]]"
    continue
  }
  set cell [$library find_liberty_cell csum]
  if {$cell eq "NULL"} {
    lappend failures "[file tail $model] holds no cell csum"
    continue
  }
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  set arc_sets [$cell timing_arc_sets]
  # The model lists the supplies as plain input pins without arcs.
  set names [lsort $names]
  if {$names ne [lsort [concat $lef_pins $supplies]]} {
    set missing {}
    foreach name [concat $lef_pins $supplies] {
      if {$name ni $names} {
        lappend missing $name
      }
    }
    set extra {}
    foreach name $names {
      if {$name ni $lef_pins && $name ni $supplies} {
        lappend extra $name
      }
    }
    lappend failures "[file tail $model]: pins differ from the abstract, [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
  if {![llength $arc_sets]} {
    lappend failures "[file tail $model] has no timing arcs"
  }
  puts "views: [file tail $model], [llength $names] pins, [llength $arc_sets] arc sets"
}

foreach failure $failures {
  puts "views: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "views: abstract and models read"
