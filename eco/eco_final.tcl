# Final database, netlist, DEF and parasitics of an ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
load_routed $::env(CSUM_ECO_INPUT).odb
set block [ord::get_db_block]

global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco final: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
read_routed_parasitics 6_final
read_flow_sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
eco_report "final"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {cap slew}
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {cap slew}
}
