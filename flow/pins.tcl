set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc bus_bits {name} {
  set bits {}
  for {set bit 0} {[[ord::get_db_block] findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {![llength $bits]} { error "port $name not found" }
  return $bits
}

proc on_track {x} {
  global pin_track_pitch pin_track_offset
  return [expr {$pin_track_offset + $pin_track_pitch * round(($x - $pin_track_offset) / $pin_track_pitch)}]
}

set pin_size [list $pin_width [expr {4 * $pin_track_pitch}]]
set south_y [expr {[lindex $pin_size 1] / 2}]
set north_y [expr {$die_y1 - [lindex $pin_size 1] / 2}]

# south edge, in the link's bit order from west to east
set south_pins [concat [bus_bits desc_data] desc_valid desc_ready res_ready res_valid [bus_bits res_data]]
set pitch [expr {min($pin_pitch, ($die_x1 - 2 * $pin_corner) / ([llength $south_pins] - 1))}]
if {$pitch < 3 * $pin_track_pitch} { error "the south edge is too short for [llength $south_pins] pins" }
set x [expr {($die_x1 - $pitch * ([llength $south_pins] - 1)) / 2}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $pin_layer_south -location [list [on_track $x] $south_y] -pin_size $pin_size
  set x [expr {$x + $pitch}]
}

# north edge, clk in the middle and the rest east of it
set north_pins [concat rst_n $scan_enable_port [bus_bits scan_in] [bus_bits scan_out]]
set x [expr {$die_x1 / 2}]
place_pin -pin_name clk -layer $pin_layer_north -location [list [on_track $x] $north_y] -pin_size $pin_size
foreach name $north_pins {
  set x [expr {$x + $north_pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer_north -location [list [on_track $x] $north_y] -pin_size $pin_size
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }
