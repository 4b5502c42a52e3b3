# Cell density of a placed or routed database in square bins, with its
# macros and, optionally, the cells named in an ECO report, for
# tools/density_picture.py. One line a shape, in database units:
#   core X0 Y0 X1 Y1 | macro X0 Y0 X1 Y1 | bin X0 Y0 X1 Y1 DENSITY | mark X0 Y0 X1 Y1
# usage: CSUM_PICTURE_ODB=6_final.odb CSUM_PICTURE_BOXES=boxes.txt \
#          [CSUM_PICTURE_MARKS=7_1_edit.txt] openroad -no_init -exit tools/density_picture.tcl

read_db $::env(CSUM_PICTURE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bin [expr {5 * $micron}]
set core [$block getCoreArea]
set channel [open $::env(CSUM_PICTURE_BOXES) w]
puts $channel "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# Logic cells only: taps, fill and decaps are area that no logic uses.
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  dict incr area "$column $row" [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
dict for {key value} $area {
  lassign $key column row
  set x0 [expr {[$core xMin] + $column * $bin}]
  set y0 [expr {[$core yMin] + $row * $bin}]
  puts $channel [format "bin %d %d %d %d %.3f" $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}] \
    [expr {double($value) / $bin / $bin}]]
}

# ECO cells, named in the report's added lines
if {[info exists ::env(CSUM_PICTURE_MARKS)]} {
  set marks 0
  foreach file $::env(CSUM_PICTURE_MARKS) {
    set report [open $file]
    foreach line [split [read $report] \n] {
      lassign [split $line " "] kind name
      if {$kind ne "added"} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "picture: no instance $name"
      }
      set box [$inst getBBox]
      puts $channel "mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr marks
    }
    close $report
  }
  if {!$marks} {
    error "picture: no cells to mark in $::env(CSUM_PICTURE_MARKS)"
  }
  puts "picture: $marks cells marked"
}
close $channel
