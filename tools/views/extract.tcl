# Parasitics of the final layout with the platform's extraction rules
# usage: VIEW_ODB=6_final.odb VIEW_RULES=rcx_patterns.rules VIEW_SPEF="ss.spef ff.spef" \
#          openroad -no_init -exit -threads 1 tools/views/extract.tcl

read_db $::env(VIEW_ODB)

# ASAP7 has one set of rules, so the slow and the fast corner get the same
# extraction, each under its own file name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
foreach spef $::env(VIEW_SPEF) {
  write_spef $spef
}
