# Top supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts need 0.078 um and V8 cuts 0.114 um of pitch to meet the deck's spacing
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Over the slices and rate SRAMs the core straps between M6 and M9 give way to the via stacks
define_pdn_grid -name slices -voltage_domains Core -macro -cells lqp_slice
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.114

define_pdn_grid -name rate_srams -voltage_domains Core -macro -cells $rate_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rate_srams -layers {M4 M5}
add_pdn_connect -grid rate_srams -layers {M5 M6}
add_pdn_connect -grid rate_srams -layers {M6 M9} -cut_pitch 0.114

pdngen
