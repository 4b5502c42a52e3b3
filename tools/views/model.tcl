# Liberty timing model of one mode at one corner, and the clock insertion
# delay that the neighbouring blocks are balanced to
# usage: VIEW_ODB=6_final.odb VIEW_LIBERTY="..." VIEW_SPEF=csum_ss.spef VIEW_MODEL_SDC=model/csum_func.sdc \
#          VIEW_LIBRARY=csum_func_ss VIEW_MODEL=csum_func_ss.lib VIEW_CLOCK=csum_func_ss_clock.txt \
#          openroad -no_init -exit -threads 1 tools/views/model.tcl

# A session holds one corner only. With several loaded, the fast model took
# the slow corner's clock-to-output, which hides hold misses at the top.
read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name csum $::env(VIEW_MODEL)

# clock insertion
# The delay is given without OCV derates, which the neighbours' budgets
# charge on their own.
unset_timing_derate
source /opt/signoff/sdc.tcl
utl::redirectStringBegin
report_clock_latency -clocks {clk pclk tck}
set latency [utl::redirectStringEnd]
set report [open $::env(VIEW_CLOCK) w]
puts $report "# csum clock insertion delay at $::env(VIEW_LIBRARY) in ps, from [file tail $::env(VIEW_SPEF)]"
foreach clock {clk pclk tck} {
  puts $report [format "%s mean arrival at the registers %.1f" $clock [mean_clock_arrival $clock]]
}
puts $report $latency
close $report
