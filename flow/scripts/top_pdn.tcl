add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps stand in every other free corridor between the reserved M7 stripes
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lagos_slice" } {
    set partition_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set stripe_width 1.92
set stripe_pitch 5.76
set corridor_middle [expr { fmod($partition_east + ($stripe_pitch - $stripe_width) / 2, $stripe_pitch) }]
set core_left [ord::dbu_to_microns [$core xMin]]
set m7_offset [expr { fmod($corridor_middle - 0.272 - 0.5 - $core_left + 2 * $stripe_pitch, 2 * $stripe_pitch) }]

# rails, M5 and M6 straps, and an M7 to M9 mesh whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.456 -pitch [expr { 2 * $stripe_pitch }] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 meet M5 straps of their own, which join the M6 straps. Each macro
# draws about 9 mA at SS, and the one or two core straps that would cross it dropped 19 mV.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partition supply pins on M6 meet the M7 straps above them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells lagos_slice
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
