# Parasitics of a routed ECO database, in a session of their own
#
# Extraction drops the router's patches from the wires it reads, so a
# database written after it has lost them: the first ECO whose repair
# stage wrote its database after extracting came out with 84,978 nets
# changed against release 1.0. The database is only read here.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(CSUM_ECO_INPUT).spef
