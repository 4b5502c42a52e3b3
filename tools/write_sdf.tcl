# SDF of a routed database at one corner, for the netlist simulations
# usage: CSUM_SDF_ODB=6_final.odb CSUM_SDF_SPEF=6_final.spef CSUM_SDF_CORNER=SS|FF \
#          CSUM_SDF=6_final_SS.sdf openroad -no_init -exit tools/write_sdf.tcl

set corner $::env(CSUM_SDF_CORNER)
if {$corner ni {SS FF}} {
  error "sdf: corner $corner is neither SS nor FF"
}
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}

# cell and macro libraries of the corner
# The macro views have one corner only, so their arcs are the same in both files.
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "sdf: no single $group $vt $corner library in $platform/lib/NLDM"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(CSUM_SDF_ODB)
read_spef $::env(CSUM_SDF_SPEF)

# Three decimals in ps are the 1 fs step of the scan simulation, which then
# uses every figure as written.
write_sdf -divider / -digits 3 -no_timestamp $::env(CSUM_SDF)
puts "sdf: $corner delays of [[ord::get_db_block] getName] in $::env(CSUM_SDF)"
