# Power grid: M1/M2 rails, M5 to M7 straps, and an M8/M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# The bumps stand on a 50 um pitch from half a pitch in from the core's
# south-west corner, VDD there and VSS on its neighbours. Under each bump
# column the mesh puts a VDD M9 strap 3 to 1 um west of the bump centre and a
# VSS strap from the centre to 2 um east, and under each bump row the same
# pair on M8, so the pair of the east column still fits inside the core. The
# pairs repeat every eighth of the bump pitch.
set bump_pitch 50.0
set bump_offset [expr {$bump_pitch / 2}]
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_offset [expr {fmod($bump_offset - $mesh_spacing - $mesh_width / 2, $mesh_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand 34 nm apart, under the
# kit's 45 nm cut spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Default M8 to M9 via arrays break the GDS wire check, so they are spread.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# M5 straps at a finer pitch cross each macro's M4 supply pins, because a
# lane-sum memory draws about 9 mA through its 8.4 um width.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $halo -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
