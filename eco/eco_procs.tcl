# Procedures for functional ECOs on the routed database

namespace eval eco {
  variable block
  variable serial 0
  variable prefix eco
  variable added {}
  variable removed {}
  variable touched {}
  variable placed {}
  variable removed_fillers {}
  variable substitutions {}
  variable depends_memo {}
  variable clone_memo {}
  variable used {}
}

proc eco::init {name_prefix} {
  variable block
  variable prefix
  set block [ord::get_db_block]
  set prefix $name_prefix
}

proc eco::inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The database escapes the brackets of bus bits in names, which the scripts
# write plain.
proc eco::db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the one instance whose name matches a glob pattern (* only)
proc eco::match_inst {pattern} {
  variable block
  set glob [string map {[ \\\\\\[ ] \\\\\\]} $pattern]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $glob [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco::touch {net} {
  variable touched
  dict set touched [$net getName] 1
}

proc eco::new_net {} {
  variable block
  variable serial
  variable prefix
  incr serial
  set net [odb::dbNet_create $block ${prefix}_net_$serial]
  eco::touch $net
  return $net
}

proc eco::new_inst {master_name name} {
  variable block
  variable added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco::db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: could not create $name"
  }
  lappend added $inst
  return $inst
}

proc eco::new_gate {master_name} {
  variable serial
  variable prefix
  incr serial
  return [eco::new_inst $master_name ${prefix}_cell_$serial]
}

proc eco::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco::touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc eco::is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]
    || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]}]
}

proc eco::signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Does a net depend on one of the substituted nets through logic alone?
proc eco::depends {net} {
  variable substitutions
  variable depends_memo
  set name [$net getName]
  if {[dict exists $substitutions $name]} {
    return 1
  }
  if {[dict exists $depends_memo $name]} {
    return [dict get $depends_memo $name]
  }
  set result 0
  set driver [eco::driver $net]
  if {$driver ne "" && ![eco::is_sequential [$driver getInst]]} {
    foreach iterm [eco::signal_inputs [$driver getInst]] {
      if {[$iterm getNet] ne "NULL" && [eco::depends [$iterm getNet]]} {
        set result 1
        break
      }
    }
  }
  dict set depends_memo $name $result
  return $result
}

# A copy of the logic that drives net, with every substituted net replaced.
# Gates that do not depend on a substituted net are shared, not copied.
proc eco::clone {net} {
  variable block
  variable substitutions
  variable clone_memo
  variable used
  set name [$net getName]
  if {[dict exists $substitutions $name]} {
    dict set used $name 1
    return [$block findNet [dict get $substitutions $name]]
  }
  if {![eco::depends $net]} {
    return $net
  }
  if {[dict exists $clone_memo $name]} {
    return [$block findNet [dict get $clone_memo $name]]
  }
  set gate [[eco::driver $net] getInst]
  set inputs {}
  set output_pin ""
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$output_pin ne ""} {
        error "eco: [$gate getName] has two outputs"
      }
      set output_pin $pin
    } else {
      dict set inputs $pin [eco::clone [$iterm getNet]]
    }
  }

  # a gate of the same kind on the same inputs serves as it is
  set master [$gate getMaster]
  set output [eco::same_gate $master $inputs $output_pin]
  if {$output eq ""} {
    set copy [eco::new_gate [$master getName]]
    $copy setLocation {*}[$gate getLocation]
    dict for {pin input} $inputs {
      eco::connect $copy $pin $input
    }
    set output [eco::new_net]
    eco::connect $copy $output_pin $output
  }
  dict set clone_memo $name [$output getName]
  return $output
}

proc eco::same_gate {master inputs output_pin} {
  set first [lindex [dict values $inputs] 0]
  foreach iterm [$first getITerms] {
    set other [$iterm getInst]
    if {[$other getMaster] ne $master || [$iterm isOutputSignal]} continue
    set same 1
    dict for {pin input} $inputs {
      set other_net [[$other findITerm $pin] getNet]
      if {$other_net eq "NULL" || [$other_net getName] ne [$input getName]} {
        set same 0
        break
      }
    }
    set output [[$other findITerm $output_pin] getNet]
    if {$same && $output ne "NULL"} {
      return $output
    }
  }
  return ""
}

# The cone of a net copied with substitutions {old_net new_net ...}. Every
# old net must feed the cone, so that a wrong name cannot leave the copy on
# the old signal.
proc eco::clone_cone {net pairs} {
  variable substitutions
  variable depends_memo
  variable clone_memo
  variable used
  set substitutions {}
  foreach {old new} $pairs {
    dict set substitutions [$old getName] [$new getName]
  }
  set depends_memo {}
  set clone_memo {}
  set used {}
  set copy [eco::clone $net]
  foreach name [dict keys $substitutions] {
    if {![dict exists $used $name]} {
      error "eco: $name does not feed the cone of [$net getName]"
    }
  }
  return $copy
}

# gates in the combinational fan-in of a net, by name
proc eco::fanin {net {cone {}}} {
  set driver [eco::driver $net]
  if {$driver eq ""} {
    return $cone
  }
  set gate [$driver getInst]
  if {[eco::is_sequential $gate] || [dict exists $cone [$gate getName]]} {
    return $cone
  }
  dict set cone [$gate getName] 1
  foreach iterm [eco::signal_inputs $gate] {
    if {[$iterm getNet] ne "NULL"} {
      set cone [eco::fanin [$iterm getNet] $cone]
    }
  }
  return $cone
}

# Gates left without loads, back from a net, are removed.
proc eco::sweep {net} {
  variable removed
  variable added
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set driver [eco::driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set gate [$driver getInst]
  if {[eco::is_sequential $gate]} return
  set inputs [lmap iterm [eco::signal_inputs $gate] {$iterm getNet}]
  lappend removed [list [$gate getName] [[$gate getMaster] getName] {*}[$gate getLocation]]
  set added [lsearch -all -inline -not -exact $added $gate]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ne "NULL"} {
      eco::touch $input
      eco::sweep $input
    }
  }
}

# D of a register taken from a new net, and the old cone swept
proc eco::redrive {flop net} {
  set old [eco::pin_net $flop D]
  eco::connect $flop D $net
  eco::sweep $old
}

# clock and scan

# Root of a clock net: the enable net of the clock gate above it, or the
# clock port, through buffers and inverters.
proc eco::clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [eco::driver $net]
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [[eco::pin_net $inst ENA] getName]]
    }
    if {![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      return [list cell [$inst getName]]
    }
    set net [eco::pin_net $inst A]
  }
  error "eco: clock trace from [$net getName] does not end"
}

# clock port of a register, through gates too
proc eco::clock_port {inst} {
  set net [eco::pin_net $inst CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    set root [eco::clock_root $net]
    switch [lindex $root 0] {
      port {return [lindex $root 1]}
      gate {
        set gate [[eco::driver_of_root $net] getInst]
        set net [eco::pin_net $gate CLK]
      }
      default {return ""}
    }
  }
  return ""
}

# the clock gate at the top of a gated branch
proc eco::driver_of_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco::driver $net]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [eco::pin_net $inst A]
  }
  error "eco: no clock gate above [$net getName]"
}

# Leaf clock nets, those that clock registers, with their roots
proc eco::leaf_nets {} {
  variable block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [eco::clock_root $net]
    }
  }
  return $leaves
}

# The leaf net of the same root as a sibling register whose driver lies
# nearest to x y
proc eco::nearest_leaf {leaves sibling x y} {
  variable block
  set root [eco::clock_root [eco::pin_net $sibling CLK]]
  set best ""
  set best_distance 1e18
  dict for {name leaf_root} $leaves {
    if {$leaf_root ne $root} continue
    set net [$block findNet $name]
    set driver [eco::driver $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "eco: no leaf clock net of root $root"
  }
  return $best
}

# Source of a scan input: the register or port behind buffers and inverters
proc eco::scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [eco::driver $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} {
      return [list inst [$inst getName]]
    }
    set net [eco::pin_net $inst A]
  }
  return none
}

# A new scan flop goes into the chain just ahead of the nearest scan flop of
# the same clock port whose chain predecessor has that clock too, and one on
# its own leaf clock net comes first: the first ECO put a parser flop ahead
# of a beat flop whose clock came 68 ps later and missed hold by 9.64 ps at
# FF on that link.
proc eco::stitch {flop port} {
  variable block
  lassign [$flop getLocation] x y
  set leaf [eco::pin_net $flop CLK]
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] other_x other_y
    set other_leaf [[$inst findITerm CLK] getNet]
    lappend candidates [list $inst [expr {$other_leaf eq $leaf ? 0 : 1}] \
      [expr {abs($other_x - $x) + abs($other_y - $y)}]]
  }
  foreach candidate [lsort -integer -index 1 [lsort -integer -index 2 $candidates]] {
    set next [lindex $candidate 0]
    if {[eco::clock_port $next] ne $port} continue
    set scan_in [eco::pin_net $next SI]
    set source [eco::scan_source $scan_in]
    if {[lindex $source 0] eq "inst"} {
      set previous [eco::inst [lindex $source 1]]
      if {![string match SDFH* [[$previous getMaster] getName]] || [eco::clock_port $previous] ne $port} continue
    } elseif {[lindex $source 0] ne "port"} {
      continue
    }
    eco::connect $flop SI $scan_in
    eco::connect $flop SE [eco::pin_net $next SE]
    eco::connect $next SI [eco::pin_net $flop QN]
    return $next
  }
  error "eco: no place in a chain for [$flop getName]"
}

# placement

proc eco::is_filler {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# Fillers are taken out, every old cell is locked, the new cells are
# legalized from their starting places, and every filler that no new cell
# overlaps goes back under its own name. The fillers that made room are
# listed, and filler_placement closes the gaps left beside the new cells.
proc eco::legalize {new_insts fill_prefix} {
  variable block
  variable removed_fillers
  set fillers {}
  foreach inst [$block getInsts] {
    if {[eco::is_filler $inst]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $new_insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }

  set boxes [lmap inst $new_insts {$inst getBBox}]
  set restored 0
  set gaps {}
  foreach filler $fillers {
    lassign $filler name master x y orient placement
    set master [[ord::get_db] findMaster $master]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set overlap 0
    foreach box $boxes {
      if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend removed_fillers $filler
      dict lappend gaps [list $y $orient] [list $x $x2]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $placement
    incr restored
  }
  set pieces [eco::fill_gaps $gaps $boxes $fill_prefix]
  global_connect
  puts "eco: [llength $new_insts] cells legalized, $restored fillers restored, [llength $removed_fillers] removed in all,\
    $pieces fill pieces added"
}

# The room that removed fillers leave beside the new cells, filled again from
# the widest fill cell down. gaps holds the removed fillers' spans by row.
proc eco::fill_gaps {gaps boxes prefix} {
  variable block
  set masters {}
  foreach name $::env(FILL_CELLS) {
    if {![string match *_[lindex [split [lindex $::env(FILL_CELLS) 0] _] end] $name]} continue
    set master [[ord::get_db] findMaster $name]
    lappend masters [list $master [$master getWidth]]
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  set count 0
  dict for {row spans} $gaps {
    lassign $row y orient
    # spans merged, then the new cells cut out
    set free {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {[llength $free] && $a <= [lindex $free end 1]} {
        lset free end 1 [expr {max([lindex $free end 1], $b)}]
      } else {
        lappend free [list $a $b]
      }
    }
    foreach box $boxes {
      if {[$box yMin] > $y || [$box yMax] <= $y} continue
      set cut {}
      foreach span $free {
        lassign $span a b
        if {[$box xMax] <= $a || [$box xMin] >= $b} {
          lappend cut $span
          continue
        }
        if {[$box xMin] > $a} {
          lappend cut [list $a [$box xMin]]
        }
        if {[$box xMax] < $b} {
          lappend cut [list [$box xMax] $b]
        }
      }
      set free $cut
    }
    foreach span $free {
      lassign $span x b
      while {$x < $b} {
        set placed 0
        foreach entry $masters {
          lassign $entry master width
          if {$x + $width > $b} continue
          set inst [odb::dbInst_create $block $master $prefix$count]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr count
          set x [expr {$x + $width}]
          set placed 1
          break
        }
        if {!$placed} {
          error "eco: a gap of [expr {$b - $x}] units at $x $y fits no fill cell"
        }
      }
    }
  }
  return $count
}

# A load that only the scan path uses: a scan input, or a buffer or
# inverter that feeds only such loads (the hold buffers of a chain)
proc eco::scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {[string match DLL* $master]} {
    return 1
  }
  if {![regexp {^(BUF|HB[0-9]|INV)} $master]} {
    return 0
  }
  set net [eco::pin_net $inst Y]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![eco::scan_only $load]} {
      return 0
    }
  }
  return 1
}

# cells added and removed, fillers that made room, and nets to route
proc eco::report {file} {
  variable block
  variable added
  variable removed
  variable removed_fillers
  variable touched
  set channel [open $file w]
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts $channel "added [$inst getName] [[$inst getMaster] getName] $x $y"
  }
  foreach entry $removed {
    puts $channel "removed [join $entry]"
  }
  foreach entry $removed_fillers {
    puts $channel "filler [join [lrange $entry 0 3]]"
  }
  set nets 0
  foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
      puts $channel "net $name"
      incr nets
    }
  }
  close $channel
  puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $removed_fillers] fillers removed, $nets nets to route"
}

# wires

# the raw encoding of a net's wire, so that any rewrite shows
proc eco::wire_signature {net} {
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
