# Detailed route of the nets that an ECO step changed
#
# Only the changed nets lose their wires, and the router routes them among
# the wires that the others keep as they are (ROUTED). The router may rework
# an untouched net where it meets a fault, and every such net is named in
# the step's list and counted. Holding the others as FIXED copies of their
# wires was tried first and stopped with DRT-1231 on the scan enable of a
# flop that no edit touched, as the ROUTED route did (runs/rev1_1.rst).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/../eco/eco_procs.tcl
read_db $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).odb
set block [ord::get_db_block]

# nets to route, from the step's list
set routed {}
set channel [open $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).txt]
foreach line [split [read $channel] \n] {
  lassign [split $line " "] kind name
  if {$kind ne "net"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set routed [$net getName] $net
}
close $channel

# Cells whose pins an earlier attempt found without an access point
# (DRT-1231) have every net rerouted, as a route of that net's own makes room
# for the pin (mk/eco.mk repeats the stage with them).
set freed {}
set free_file $::env(RESULTS_DIR)/$::env(CSUM_ECO_OUTPUT).free
if {[file exists $free_file]} {
  set channel [open $free_file]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco route: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} continue
      dict set routed [$net getName] $net
      lappend freed [$net getName]
    }
  }
  close $channel
  puts "eco route: [llength $freed] nets of cells without pin access routed too"
}
if {![dict size $routed]} {
  puts "eco route: no nets to route, the database is passed on"
  file copy -force $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).txt $::env(RESULTS_DIR)/$::env(CSUM_ECO_OUTPUT).txt
  orfs_write_db $::env(RESULTS_DIR)/$::env(CSUM_ECO_OUTPUT).odb
  exit
}
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the others, as they stand
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} continue
  dict set others [$net getName] [eco::wire_signature $net]
}
puts "eco route: [dict size $routed] nets to route, [dict size $others] others keep their wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(CSUM_ECO_OUTPUT)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args

# untouched nets that the router reworked
set reworked {}
dict for {name signature} $others {
  if {[eco::wire_signature [$block findNet $name]] ne $signature} {
    lappend reworked $name
  }
}
puts "eco route: [llength $reworked] untouched nets reworked by the router"
set open {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "eco route: [llength $open] nets left unrouted: [lrange $open 0 9]"
}

set report [open $::env(REPORTS_DIR)/$::env(CSUM_ECO_OUTPUT)_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations} {
  error "eco route: $violations routing violations, see $::env(CSUM_ECO_OUTPUT)_drc.rpt"
}

set channel [open $::env(RESULTS_DIR)/$::env(CSUM_ECO_OUTPUT).txt w]
dict for {name net} $routed {
  puts $channel "net $name"
}
foreach name $reworked {
  puts $channel "reworked $name"
}
foreach name $freed {
  puts $channel "freed $name"
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/$::env(CSUM_ECO_OUTPUT).odb
