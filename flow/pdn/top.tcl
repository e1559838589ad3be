# Top supply grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The M6 pairs (VSS, then VDD 0.384 um above) repeat every 5.4 um, in the top and in each slice
# from its own origin. M8 straps go halfway between two pairs, every second gap for each net,
# because pdngen leaves out a stack from M6 to M9 that comes near an M8 strap. With M8 every
# 10 um most stacks in the strips were missing, and the south strip had none.
set m6_pitch 5.4
set m6_offset 0.513
set m8_pitch [expr {2 * $m6_pitch}]
set m8_offset [expr {$m6_offset + 0.384 / 2 + $m6_pitch / 2}]
set m8_spacing [expr {$m6_pitch - $mesh_width}]

define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m6_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# M9 runs in VDD and VSS pairs, one pair centred on each slice, because sign-off feeds a block's
# current into each pin at the pin's middle, and the M6 pins carry it to the nearest stacks
set m9_spacing 1.0
set slice_middle [expr {$slice_gap + $die_width / 2}]
set m9_offset [expr {fmod($slice_middle - ($mesh_width + $m9_spacing) / 2, $mesh_pitch) - $top_core_margin}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $m9_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

# M7 straps of 0.544 um stand under the M9 straps, centre on centre, so that M6 meets M8 and
# M9 through a strap and not through a landing. A landing of an M6-to-M9 stack takes the M9
# strap's width, and the deck allows M7 no wider than 0.64 um across, nor at an even multiple
# of 32 nm. 0.544 um is the widest width of the layer's table. Over the slices the same straps
# come from the slices' grid.
set m7_width 0.544
set m7_spacing [expr {$mesh_width + $m9_spacing - $m7_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches from the deck's spacing: 45 nm between V6 cuts and between V7 cuts (32 nm cuts),
# 57 nm between V8 cuts (40 nm cuts)
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: pdngen cuts the top's straps over a block with a grid of its own, so the slices'
# grid brings its own M7 and M8 straps, at the top's places. The halo keeps the top's M5
# straps 1 um off the slices' north edge, where signal wires turn into the slices' M5 pins.
set slice_m7_offset [expr {fmod($top_core_margin + $m9_offset - $slice_gap, $mesh_pitch)}]
set slice_m7_offset [expr {fmod($slice_m7_offset + $mesh_pitch, $mesh_pitch)}]
define_pdn_grid -name slices -voltage_domains Core -macro -cells lqp_slice -halo {0 0 0 1.0}
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing $m7_spacing -pitch $mesh_pitch \
  -offset $slice_m7_offset -starts_with POWER
add_pdn_stripe -grid slices -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {$core_margin + $m8_offset}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Rate SRAMs: eleven M5 straps of each net at 1.4 um over each SRAM, joined to its M4 pins and
# to the top's M6. The top's M7 straps reach M9 over them, because straps of this grid on M7
# or M8 would cut the top's.
define_pdn_grid -name rate_srams -voltage_domains Core -macro -cells $rate_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid rate_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.4 -offset 1.1 -number_of_straps 11
add_pdn_connect -grid rate_srams -layers {M4 M5}
add_pdn_connect -grid rate_srams -layers {M5 M6}

pdngen
