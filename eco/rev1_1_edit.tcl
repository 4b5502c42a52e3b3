# Revision 1.1 on the routed 1.0 database: CTRL.udp6_zero_ok, ID and IDCODE
#
# Every change is made at the registers that the revised RTL changes, with
# the logic in front of them copied from a register of the same kind. The
# new bit follows l3_check_en, bit 45 of cfg_t, through each of its
# registers, and the read of CTRL bit 2 follows the read of bit 1, which has
# the same kinds of source in every register. The equivalence check against
# the revised RTL's synthesis proves the result.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/../eco/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CSUM_ECO_START)
eco::init eco_1_1
set block [ord::get_db_block]
set leaves [eco::leaf_nets]
set flop_master SDFHx1_ASAP7_75t_L

# The global route follows the edit, so that changed nets get new guides
# and the others keep theirs (flow/scripts/global_route_setup.tcl for the
# layers).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc qn {pattern} {
  return [eco::pin_net [eco::match_inst $pattern] QN]
}

# new registers, named as the revised RTL's synthesis names them
set ctrl_sibling [eco::match_inst {u_control.u_apb_regs.cfg[45]$*}]
set beat_sibling [eco::match_inst {u_ingress.beat[557]$*}]
set ctrl_flop [eco::new_inst $flop_master {u_control.u_apb_regs.udp6_zero_ok$_SDFFE_PP1P_}]
set beat_flop [eco::new_inst $flop_master {u_ingress.beat_udp6_zero_ok$_DFFE_PN_}]
set pipe_flops {}
set pipe_siblings {}
for {set stage 2} {$stage <= 6} {incr stage} {
  set bit [expr {45 + 46 * ($stage - 2)}]
  lappend pipe_siblings [eco::match_inst [format {u_check.u_parser.cfg[%d]$*} $bit]]
  lappend pipe_flops [eco::new_inst $flop_master [format {u_check.u_parser.udp6_zero_ok[%d]$_DFFE_PP_} $stage]]
}
set flops [list $ctrl_flop $beat_flop {*}$pipe_flops]
set siblings [list $ctrl_sibling $beat_sibling {*}$pipe_siblings]
foreach flop $flops sibling $siblings {
  eco::connect $flop QN [eco::new_net]
  $flop setLocation {*}[$sibling getLocation]
}

# CTRL bit 2, written from pwdata bit 2, reset to 1 like bit 0
eco::connect $ctrl_flop D [eco::clone_cone [eco::pin_net $ctrl_sibling D] [list \
  [eco::pin_net $ctrl_sibling QN] [eco::pin_net $ctrl_flop QN] \
  [qn {u_control.u_apb_regs.request_wdata[0]$*}] [qn {u_control.u_apb_regs.request_wdata[2]$*}]]]

# the beat's copy at a packet's first beat, and the parser's pipeline
set sources [list $ctrl_sibling $beat_sibling {*}[lrange $pipe_siblings 0 end-1]]
set new_sources [list $ctrl_flop $beat_flop {*}[lrange $pipe_flops 0 end-1]]
foreach flop [lrange $flops 1 end] sibling [lrange $siblings 1 end] source $sources new_source $new_sources {
  eco::connect $flop D [eco::clone_cone [eco::pin_net $sibling D] [list \
    [eco::pin_net $sibling QN] [eco::pin_net $flop QN] \
    [eco::pin_net $source QN] [eco::pin_net $new_source QN]]]
}

# CTRL read-back: bit 2 reads as bit 1 does, from the next bit of each source
set pairs [list \
  [qn {u_control.u_apb_regs.cfg[44]$*}] [eco::pin_net $ctrl_flop QN] \
  [qn {u_control.u_apb_regs.cfg[29]$*}] [qn {u_control.u_apb_regs.cfg[30]$*}] \
  [qn {u_control.u_apb_regs.cfg[8]$*}] [qn {u_control.u_apb_regs.cfg[9]$*}] \
  [qn {u_control.u_mbist.done$*}] [qn {u_control.u_mbist.pass$*}]]
for {set counter 0} {$counter < 5} {incr counter} {
  lappend pairs [qn [format {u_control.u_apb_regs.g_counter[%d].count[1]$*} $counter]] \
    [qn [format {u_control.u_apb_regs.g_counter[%d].count[2]$*} $counter]]
}
set read_bit1 [eco::match_inst {u_control.u_apb_regs.core_rdata[1]$*}]
set read_bit2 [eco::match_inst {u_control.u_apb_regs.core_rdata[2]$*}]
eco::redrive $read_bit2 [eco::clone_cone [eco::pin_net $read_bit1 D] $pairs]

# ID bit 0 set: bit 8 of ID is 1 and has SCRATCH and the core response as its
# other sources, so its logic with bit 0's sources, ORed with bit 0's own
# (which adds APB_STATUS), reads ID as 0x43530101.
set id_bit8 [eco::match_inst {u_control.u_apb_regs.prdata[8]$*}]
set id_bit0 [eco::match_inst {u_control.u_apb_regs.prdata[0]$*}]
set id_read [eco::clone_cone [eco::pin_net $id_bit8 D] [list \
  [qn {u_control.u_apb_regs.scratch[8]$*}] [qn {u_control.u_apb_regs.scratch[0]$*}] \
  [qn {u_control.u_apb_regs.core_rdata[8]$*}] [qn {u_control.u_apb_regs.core_rdata[0]$*}]]]
set id_or [eco::new_gate OR2x2_ASAP7_75t_L]
$id_or setLocation {*}[$id_bit0 getLocation]
eco::connect $id_or A $id_read
eco::connect $id_or B [eco::pin_net $id_bit0 D]
eco::connect $id_bit0 D [eco::new_net]
eco::connect $id_or Y [eco::pin_net $id_bit0 D]

# IDCODE version 1 to 2: bits 28 and 29 of the data register swap their
# capture values, so each takes the other's logic with its own neighbours.
set dr28 [eco::match_inst {u_control.u_tap.dr_shift[28]$*}]
set dr29 [eco::match_inst {u_control.u_tap.dr_shift[29]$*}]
set dr30 [eco::match_inst {u_control.u_tap.dr_shift[30]$*}]
set next28 [eco::clone_cone [eco::pin_net $dr29 D] [list \
  [eco::pin_net $dr29 QN] [eco::pin_net $dr28 QN] [eco::pin_net $dr30 QN] [eco::pin_net $dr29 QN]]]
set next29 [eco::clone_cone [eco::pin_net $dr28 D] [list \
  [eco::pin_net $dr28 QN] [eco::pin_net $dr29 QN] [eco::pin_net $dr29 QN] [eco::pin_net $dr30 QN]]]
eco::redrive $dr28 $next28
eco::redrive $dr29 $next29

# The outer L4's tunnel_port flag counts only with udp6_zero_ok at stage 6.
# The flag is stored inverted (QN), so an OR with the inverted bit gives
# their AND. The flag's own hold logic keeps the flag, and where a gate of
# that logic also feeds the final judgement, the judgement gets a copy of
# the gate on the gated flag. Scan inputs stay on the flag itself.
set tunnel_port [eco::match_inst {u_check.u_parser.final_l4[31]$*}]
set flag [eco::pin_net $tunnel_port QN]
set own_cone [eco::fanin [eco::pin_net $tunnel_port D]]
set gate [eco::new_gate OR2x2_ASAP7_75t_L]
$gate setLocation {*}[$tunnel_port getLocation]
set gated [eco::new_net]
eco::connect $gate A $flag
eco::connect $gate B [eco::pin_net [lindex $pipe_flops end] QN]
eco::connect $gate Y $gated

set loads {}
set nets [list $flag]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || $load eq $gate || $load eq $tunnel_port || [eco::scan_only $iterm]} continue
    if {[dict exists $own_cone [$load getName]]} {
      lappend nets [eco::output_net $load]
      continue
    }
    if {[eco::is_sequential $load]} {
      error "eco: the tunnel_port flag reaches register [$load getName]"
    }
    lappend loads [list $iterm $net]
  }
}
if {![llength $loads]} {
  error "eco: the tunnel_port flag reaches no judgement"
}
foreach entry $loads {
  lassign $entry iterm net
  set load [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$net eq $flag} {
    eco::connect $load $pin $gated
  } else {
    eco::connect $load $pin [eco::clone_cone $net [list $flag $gated]]
  }
  puts "eco: tunnel_port gated for [$load getName]/$pin"
}

# places, clocks and chains
eco::legalize $eco::added $::env(CSUM_ECO_FILL)
foreach flop $flops sibling $siblings {
  lassign [$flop getLocation] x y
  set leaf [eco::nearest_leaf $leaves $sibling $x $y]
  eco::connect $flop CLK $leaf
  set next [eco::stitch $flop [eco::clock_port $sibling]]
  puts "eco: [$flop getName] at $x $y on [$leaf getName], in the chain ahead of [$next getName]"
}
check_placement -verbose
global_route -end_incremental

eco::report $::env(RESULTS_DIR)/7_1_edit.txt
orfs_write_db $::env(RESULTS_DIR)/7_1_edit.odb
