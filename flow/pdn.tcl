# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/bumps.tcl
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# top strap positions
# M8 and M9 straps repeat a whole number of times per bump pitch, so every pad covers the
# same straps. A VDD strap lies a quarter pitch west of (M9) or south of (M8) each bump's
# centre line and a VSS strap a quarter pitch east or north of it, so both nets run under
# every pad.
proc strap_offset {centre origin pitch} {
  set first [expr {$centre - $pitch / 4.0 - $origin}]
  return [format %.3f [expr {$first - $pitch * floor($first / $pitch)}]]
}
set m9_pitch [expr {$bump_pitch / $m9_straps_per_bump}]
set m8_pitch [expr {$bump_pitch / $m8_straps_per_bump}]
set top_strap_spacing [expr {$m9_pitch / 2.0 - $top_strap_width}]
set m8_spacing [expr {$m8_pitch / 2.0 - $top_strap_width}]

# core grid
# The bumps land on the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [strap_offset $bump_y0 $core_y0 $m8_pitch] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $m9_pitch \
  -offset [strap_offset $bump_x0 $core_x0 $m9_pitch] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules,
# so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Each SRAM draws its current through M4 rails under a few core straps, so the macros get
# their own denser M5, M6 and M7 straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo [concat $macro_halo $macro_halo]
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_m6_pitch -offset 0.513
add_pdn_stripe -grid bank -layer M7 -width $m7_width -spacing 0.544 -pitch $sram_m7_pitch -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# The key grid has no halo, so the core straps reach the key SRAM edges and every pin channel
# and gap of the key row keeps its M5 and M6 straps. With a halo the channels were left with
# one strap of each net, and the clock buffers there showed the worst drop of the block.
define_pdn_grid -name key -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid key -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.3
add_pdn_stripe -grid key -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_m6_pitch -offset 0.513
add_pdn_stripe -grid key -layer M7 -width $m7_width -spacing 0.544 -pitch $key_m7_pitch -offset 1.0
add_pdn_connect -grid key -layers {M4 M5}
add_pdn_connect -grid key -layers {M5 M6}
add_pdn_connect -grid key -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid key -layers {M7 M8}

pdngen
