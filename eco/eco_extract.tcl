# Parasitics of a routed ECO database, in a session of their own
#
# Extraction drops the router's patches from the wires it reads, so a
# database written after it has lost them: the first ECO whose repair
# stage wrote its database after extracting came out with 84,978 nets
# changed against release 1.0. The database is only read here.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_ROOT)/scripts/eco_common.tcl
load_routed $::env(CSUM_ECO_INPUT).odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).spef
