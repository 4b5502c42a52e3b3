# LEF abstract and Verilog netlist of the final layout
# usage: VIEW_ODB=6_final.odb VIEW_LIBERTY="cells and macros" VIEW_LEF=csum.lef VIEW_NETLIST=csum.v \
#          openroad -no_init -exit -threads 1 tools/views/abstract.tcl

read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# physical cells
# Taps, fill and decaps have neither a timing view nor a signal pin, and stay
# out of the netlist as they do in the flow's own.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock] || [sta::find_liberty_cell [$master getName]] ne "NULL"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "views: [llength $physical] physical masters left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
