# One mode's constraints as a single SDC, with the port budgets resolved on
# the final layout
# usage: VIEW_ODB=6_final.odb VIEW_LIBERTY_SS=... VIEW_LIBERTY_FF=... VIEW_SPEF_SS=... VIEW_SPEF_FF=... \
#          VIEW_MODE=func VIEW_MODE_SDC=flow/sdc/func.sdc VIEW_SDC=csum_func.sdc \
#          openroad -no_init -exit -threads 1 tools/views/sdc.tcl

read_db $::env(VIEW_ODB)
define_corners ss ff
foreach corner {ss ff} {
  set corner_name [string toupper $corner]
  foreach library $::env(VIEW_LIBERTY_$corner_name) {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $::env(VIEW_SPEF_$corner_name)
}

# The mode files take each port budget from the register nearest the mean
# clock arrival at both corners, which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)

set written $::env(VIEW_SDC).written
write_sdc -no_timestamp $written
set output [open $::env(VIEW_SDC) w]
puts $output "# csum, $::env(VIEW_MODE) mode: times in ps, capacitance in fF, port budgets referred to the clock pin of the register nearest the mean arrival of the final layout"
set input [open $written]
puts -nonewline $output [read $input]
close $input
close $output
file delete $written
