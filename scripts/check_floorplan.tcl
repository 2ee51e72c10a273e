if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
if {![info exists ::env(LIB_DIR)]} { set ::env(LIB_DIR) $::env(PLATFORM_DIR)/lib/NLDM }
source flow/settings.tcl
set utilization_tolerance 0.04
set routing_growth 0.24
set aspect_tolerance 0.02
set channel_tolerance 0.5

read_db $::env(PLACED_DB)

# A global placement leaves cells off the rows, and some reach over macro edges until they are
# legalized. The placement is legalized here, in this session only, so that the halos are
# judged with the cells on rows, as the next stage places them.
set legalized [expr {![catch {detailed_placement} legalize_error]}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }

# open items
# An item that fails but stands in signoff/pending as floorplan_ITEM is reported as open.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan_(\w+)\s} $line -> item]} { lappend pending $item }
  }
  close $file
}

set failures 0
set open_items 0
set judged {}
proc verdict {item problems {figure ""}} {
  global failures open_items pending judged
  lappend judged $item
  set text [expr {$figure eq "" ? "" : " ($figure)"}]
  if {![llength $problems]} {
    puts "PASS $item$text"
    if {$item in $pending} {
      puts "FAIL $item: signoff/pending lists floorplan_$item, which no longer fails"
      incr failures
    }
    return
  }
  if {$item in $pending} {
    puts "OPEN $item$text, listed in signoff/pending"
    incr open_items
  } else {
    puts "FAIL $item$text"
    incr failures
  }
  foreach problem [lrange $problems 0 9] { puts "  $problem" }
  if {[llength $problems] > 10} { puts "  and [expr {[llength $problems] - 10}] more" }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}
proc box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# outline
set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict aspect [expr {abs($aspect / $core_aspect - 1) > $aspect_tolerance ? [list "core is [format %.3f $aspect]:1"] : {}}] \
  [format "%.1f x %.1f um, %.3f:1" [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $aspect]

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
  }
  if {[$master getType] ni {CORE_SPACER}} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$area / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {![llength $core_size]} {
  verdict utilization \
    [expr {abs($utilization - $core_utilization) > $utilization_tolerance ? [list "target [expr {100 * $core_utilization}]%"] : {}}] \
    [format "%.1f%%" [expr {100 * $utilization}]]
} else {
  # frozen outline
  # The outline was sized for the routed cells, so a placed database lies below the target by
  # the growth still to come, at most routing_growth. A routed database meets the target.
  set problems {}
  lassign $core_size frozen_width frozen_height
  if {abs([um [expr {$core_x1 - $core_x0}]] - $frozen_width) > 0.001 || abs([um [expr {$core_y1 - $core_y0}]] - $frozen_height) > 0.001} {
    lappend problems "core is not the frozen $frozen_width x $frozen_height um"
  }
  set floor [expr {$core_utilization / (1 + $routing_growth)}]
  if {$utilization < $floor - $utilization_tolerance || $utilization > $core_utilization + $utilization_tolerance} {
    lappend problems [format "placed, expected %.1f%% to %.1f%%" [expr {100 * $floor}] [expr {100 * $core_utilization}]]
  }
  verdict utilization $problems [format "%.1f%% placed" [expr {100 * $utilization}]]
}

# macros
proc sorted_instances {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# pairs west to east, MY then R0, pin edges facing a channel of the given width
proc row_problems {instances channel} {
  global channel_tolerance
  set problems {}
  set previous ""
  set index 0
  foreach inst $instances {
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} { lappend problems "[$inst getName] is [$inst getOrient], expected $expected" }
    if {$previous ne ""} {
      if {[[$inst getBBox] xMin] <= [[$previous getBBox] xMax]} {
        lappend problems "[$inst getName] is not east of [$previous getName]"
      } elseif {$index % 2} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        if {abs($gap - $channel) > $channel_tolerance} {
          lappend problems "channel of [format %.2f $gap] um between [$previous getName] and [$inst getName]"
        }
      }
    }
    set previous $inst
    incr index
  }
  if {!$index || $index % 2} { lappend problems "$index macros do not form pairs" }
  return $problems
}

set banks [sorted_instances fakeram_256x128]
set problems [row_problems $banks $bank_channel]
foreach inst $banks {
  if {[um [expr {$core_y1 - [[$inst getBBox] yMax]}]] > $macro_grid_y} { lappend problems "[$inst getName] is not on the north edge" }
}
verdict bank_row $problems "[llength $banks] banks"

set keys [sorted_instances fakeregfile_64x64]
set problems [row_problems $keys $key_channel]
foreach inst $keys {
  set box [$inst getBBox]
  if {[$box xMin] < ($core_x0 + $core_x1) / 2 || [$box yMax] > ($core_y0 + $core_y1) / 2} {
    lappend problems "[$inst getName] is outside the south-east quarter"
  }
}
verdict key_row $problems "[llength $keys] key SRAMs"

# keep-outs
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set blockages [lmap blockage [$block getBlockages] { box_list [$blockage getBBox] }]
set rows [lmap row [$block getRows] { box_list [$row getBBox] }]
set problems {}
set zones {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set zone [list [expr {max($core_x0, $x0 - $halo_x)}] [expr {max($core_y0, $y0 - $halo_y)}] \
    [expr {min($core_x1, $x1 + $halo_x)}] [expr {min($core_y1, $y1 + $halo_y)}]]
  lappend zones [list [$inst getName] $zone]
  set covered 0
  foreach blockage $blockages {
    if {[lindex $blockage 0] <= [lindex $zone 0] && [lindex $blockage 1] <= [lindex $zone 1] &&
        [lindex $blockage 2] >= [lindex $zone 2] && [lindex $blockage 3] >= [lindex $zone 3]} { set covered 1 }
  }
  if {!$covered} { lappend problems "[$inst getName] has no placement blockage over its halo" }
  foreach row $rows {
    if {[overlaps $row $zone]} { lappend problems "a row enters the halo of [$inst getName]"; break }
  }
}
if {!$legalized} { lappend problems "the placement does not legalize: $legalize_error" }
set row_spans [dict create]
foreach row $rows { dict lappend row_spans [lindex $row 1] [list [lindex $row 0] [lindex $row 2]] }
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend problems "[$inst getName] is not placed"; continue }
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set on_row 0
  if {[dict exists $row_spans $y0]} {
    foreach span [dict get $row_spans $y0] {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set on_row 1; break }
    }
  }
  if {!$on_row} { lappend problems "[$inst getName] is off the rows after legalization" }
  foreach entry $zones {
    if {[overlaps $box [lindex $entry 1]]} { lappend problems "[$inst getName] lies in the halo of [lindex $entry 0]" }
  }
}
set figure "halo [join $macro_halo { x }] um"
verdict keep_outs $problems $figure

# pins
proc bus_bits {name} {
  set bits {}
  for {set bit 0} {[[ord::get_db_block] findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] }
  }
  return {}
}
set problems {}
set south [concat [bus_bits desc_data] desc_valid desc_ready res_ready res_valid [bus_bits res_data]]
set previous ""
set last_x $die_x0
foreach name $south {
  set box [pin_box $name]
  if {![llength $box]} { lappend problems "$name has no pin shape"; continue }
  lassign $box x0 y0 x1 y1 layer
  if {$y0 != $die_y0} { lappend problems "$name is not on the south edge" }
  if {$layer ne $pin_layer_south} { lappend problems "$name is on $layer" }
  if {$x0 <= $last_x && $previous ne ""} { lappend problems "$name is not east of $previous" }
  set previous $name
  set last_x $x0
}
set north [concat clk rst_n $scan_enable_port [bus_bits scan_in] [bus_bits scan_out]]
set previous ""
foreach name $north {
  set box [pin_box $name]
  if {![llength $box]} { lappend problems "$name has no pin shape"; continue }
  lassign $box x0 y0 x1 y1 layer
  if {$y1 != $die_y1} { lappend problems "$name is not on the north edge" }
  if {$layer ne $pin_layer_north} { lappend problems "$name is on $layer" }
  if {$previous ne "" && $x0 <= $last_x} { lappend problems "$name is not east of $previous" }
  set previous $name
  set last_x $x0
}
set clock_box [pin_box clk]
if {[llength $clock_box]} {
  set offset [um [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2 - ($die_x0 + $die_x1) / 2}]]
  if {abs($offset) > 1.0} { lappend problems "clk is [format %.2f $offset] um from the middle of the north edge" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $south && [$bterm getName] ni $north} { lappend problems "[$bterm getName] has no assigned side" }
}
verdict pins $problems "[llength $south] south, [llength $north] north"

# scan
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set scan_flops {}
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} { lappend scan_flops $inst } else { lappend plain "[$inst getName] [$master getName]" }
}
set problems {}
if {[llength $plain] != $unscanned_flops} { lappend problems "[llength $plain] flops without scan, expected $unscanned_flops" }
foreach entry $plain {
  if {![string match *DFFASR* [lindex $entry 1]]} { lappend problems "no scan on $entry" }
}
# repair buffers the scan enable, so each SE is traced back through buffers to the port
set enable_nets [dict create $scan_net 1]
proc from_scan_enable {net} {
  global enable_nets
  if {$net eq "NULL"} { return 0 }
  if {[dict exists $enable_nets $net]} { return [dict get $enable_nets $net] }
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { set reached [from_scan_enable [$input getNet]] }
      }
    }
  }
  dict set enable_nets $net $reached
  return $reached
}
foreach inst $scan_flops {
  if {![from_scan_enable [[$inst findITerm SE] getNet]]} { lappend problems "[$inst getName]/SE is not driven by $scan_enable_port" }
}
verdict scan_flops $problems "[llength $scan_flops] SDFH, [llength $plain] left out"

# Chains count as stitched when every scan input leads to the SI of a flop and no SI is tied.
set tied 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { incr tied; continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { incr tied }
  }
}
set started 0
foreach name [bus_bits scan_in] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { incr started; break }
  }
}
set problems {}
if {$started < $scan_chains} { lappend problems "$started of $scan_chains chains start at a scan input" }
if {$tied} { lappend problems "$tied scan inputs of flops are tied, not stitched" }
verdict chains $problems [expr {$tied ? "not stitched" : "$started chains"}]

# layers
set problems {}
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
if {$top_signal > [[$tech findLayer M7] getRoutingLevel]} { lappend problems "signals may route up to [lindex $signal_layers 1]" }
foreach layer $power_only_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_signal} { lappend problems "$layer is open to signals" }
}
foreach bterm [$block getBTerms] {
  set box [pin_box [$bterm getName]]
  if {![llength $box]} continue
  set level [[$tech findLayer [lindex $box 4]] getRoutingLevel]
  if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_signal} { lappend problems "[$bterm getName] is on [lindex $box 4]" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $power_only_layers} {
        lappend problems "signal net [$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer $power_only_layers {
      if {[$wire getLength] > 0 && [string first $layer [odb::dbWireDecoder_decode $wire]] >= 0} {
        lappend problems "signal net [$net getName] is routed on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] { if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] } }
  }
  foreach layer $power_only_layers {
    if {$layer ni $layers} { lappend problems "$net has no straps on $layer" }
  }
}
verdict layers $problems "signals [join $signal_layers -], power only [join $power_only_layers { }]"

foreach item $pending {
  if {$item ni $judged} { puts "FAIL signoff/pending lists floorplan_$item, which this check does not know"; incr failures }
}
puts "floorplan check: $failures failed, $open_items open"
if {$failures} { exit 1 }
