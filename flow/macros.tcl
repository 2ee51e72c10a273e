set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc snap {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# Macro origins sit on a 2.16 um grid in y, which is both a whole number of rows and of M4
# tracks, so the SRAM pins land on track.
proc place_sram {inst x y orientation} {
  global macro_grid_x macro_grid_y
  place_macro -macro_name [$inst getName] -location [list [snap $x $macro_grid_x] [snap $y $macro_grid_y]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The SRAM pins lie on the west edge in R0. Each pair places an MY macro west of an R0 one, so
# both pin edges face the channel between them.

# banks along the north edge
set banks [instances_of fakeram_256x128]
if {[llength $banks] % 2} { error "the bank row needs an even number of banks, found [llength $banks]" }
lassign [master_size [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pairs [expr {[llength $banks] / 2}]
set bank_gap [expr {($core_x1 - $core_x0 - $pairs * $pair_width) / ($pairs + 1)}]
if {$bank_gap < 2 * [lindex $macro_halo 0]} { error "the bank row does not fit the core width" }
set bank_y [expr {$core_y1 - $bank_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$core_x0 + ($pair + 1) * $bank_gap + $pair * $pair_width}]
  place_sram [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
  place_sram [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $bank_channel}] $bank_y R0
}

# key SRAMs in the south-east quarter, above the output strip
# The row stays against the east edge. Centred on bump column 3 (floorplan trial ir4) it
# lowered the IR drop but stood across the south band, and the path from the hash tag to
# desc_ready came out 107 ps longer at global route.
set keys [instances_of fakeregfile_64x64]
if {[llength $keys] % 2} { error "the key SRAM row needs an even number of macros, found [llength $keys]" }
lassign [master_size [lindex $keys 0]] key_width key_height
set key_pair_width [expr {2 * $key_width + $key_channel}]
set key_pairs [expr {[llength $keys] / 2}]
set key_row_width [expr {$key_pairs * $key_pair_width + ($key_pairs - 1) * $key_gap}]
set key_x [expr {$core_x1 - $key_east_margin - $key_row_width}]
set key_y [expr {$macro_grid_y * ceil(($core_y0 + $port_strip) / $macro_grid_y)}]
if {$key_x < ($core_x0 + $core_x1) / 2 || $key_y + $key_height > ($core_y0 + $core_y1) / 2} {
  error "the key SRAM row leaves the south-east quarter"
}
for {set pair 0} {$pair < $key_pairs} {incr pair} {
  set x [expr {$key_x + $pair * ($key_pair_width + $key_gap)}]
  place_sram [lindex $keys [expr {2 * $pair}]] $x $key_y MY
  place_sram [lindex $keys [expr {2 * $pair + 1}]] [expr {$x + $key_width + $key_channel}] $key_y R0
}

# halos as placement blockages
lassign $macro_halo halo_x halo_y
foreach inst [concat $banks $keys] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}
