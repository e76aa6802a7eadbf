# Lane power grid, M1 to M5, pins on the M5 straps
source [file join [file dirname [info script]] openroad.tcl]

read_stage 3_scan SS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins run on M4 under the M5 straps
define_pdn_grid -name srams -macro -cells $sram_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies
write_db $build_dir/4_pdn.odb
