# Hold buffers of a final database by the stage that inserted them, with
# their area: a buffer belongs to the first stage database that holds it.
# usage: CSUM_HOLD_STAGES="tree:4_cts.odb route:5_1_grt.odb ..." \
#          CSUM_HOLD_FINAL=6_final.odb openroad -no_init -exit tools/hold_by_stage.tcl

proc hold_buffers {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    dict set buffers [$inst getName] [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  odb::dbDatabase_destroy $db
  return $buffers
}

set final [hold_buffers $::env(CSUM_HOLD_FINAL)]
if {![dict size $final]} {
  error "hold: no hold buffer in $::env(CSUM_HOLD_FINAL)"
}
set left $final
foreach stage $::env(CSUM_HOLD_STAGES) {
  regexp {^([^:]+):(.+)$} $stage -> label path
  set present [hold_buffers $path]
  set count 0
  set area 0.0
  dict for {name value} $left {
    if {[dict exists $present $name]} {
      incr count
      set area [expr {$area + $value}]
      dict unset left $name
    }
  }
  puts [format "hold: %-12s %6d buffers %9.2f um2" $label $count $area]
}
set area 0.0
dict for {name value} $final {
  set area [expr {$area + $value}]
}
if {[dict size $left]} {
  error "hold: [dict size $left] buffers of the final database are in no stage, the first [lindex [dict keys $left] 0]"
}
puts [format "hold: %-12s %6d buffers %9.2f um2" total [dict size $final] $area]
