# Power grid: M1/M2 rails, M5/M6 straps, M7 straps with the block's pins
source [file dirname [info script]]/kit.tcl

load_stage scan_swap

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 belong to the top level, whose M8 straps land on our M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by default and the deck wants 45 nm, so
# the M6 to M7 vias get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid
# The SRAMs bring their supply on M4 rails across the whole macro. M5 straps
# over each macro pick those up and meet the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
