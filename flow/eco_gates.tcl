# Release 1.2 ECO, first step: the key SRAM port clock gates on release 1.1's routed database
#
# Each key SRAM's wclk and rclk shared one leaf net, driven by a buffer that drove nothing
# else. That buffer and its net go. Each port gets an ICG fed from the buffer's input net, one
# stage above the old leaf (design review D1), enabled by the net that already drives the
# port's wen_in or ren_in pin (write or read, ANDed with the inverse of scan_en, as the patched
# RTL has it), with its test enable tied low. The gate's drive is chosen from the kit's ICG
# sizes so that both SRAM pins keep their release 1.1 clock arrival at SS (late) and FF
# (early). Every start cell is locked before the new cells are legalized, and repair may only
# insert buffers or swap a cell's threshold flavour, which keeps its footprint (D3).
#
# Inputs:  START_DB, START_SPEF (release 1.1's final database and its extraction)
# Outputs: $build_dir/5_1_gates.odb, reports/5_1_gates_*.txt
source flow/common.tcl
set ::env(ECO_ROUND) 1
source flow/eco_mode.tcl

set stage 5_1_gates
open_corners $::env(START_DB)
read_corner_parasitics $::env(START_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# ICG sizes tried, in the flavour of the other clock cells
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} { error "eco: no TIELOx1_ASAP7_75t_L" }

# late arrival at SS and early arrival at FF of a pin, in ps
proc pin_arrivals {name} {
  set pin [get_pins $name]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  error "eco: net [$net getName] has no driver"
}

# key SRAMs and their ports
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend srams $inst }
}
if {[llength $srams] != 6} { error "eco: [llength $srams] key SRAMs found, 6 expected" }
set ports {{wclk wen_in write} {rclk ren_in read}}

# arrivals before
set before [dict create]
foreach sram $srams {
  foreach port $ports {
    set pin [$sram getName]/[lindex $port 0]
    dict set before $pin [pin_arrivals $pin]
  }
}

remove_fillers
set snapshot [take_snapshot]
set start_cells [dict keys [lindex $snapshot 0]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# the edit
set gates {}
set removed {}
foreach sram $srams {
  set name [$sram getName]
  set prefix [string range $name 0 [expr {[string last .u_ram $name] - 1}]]
  set leaf_net [[iterm_of $sram wclk] getNet]
  if {$leaf_net ne [[iterm_of $sram rclk] getNet]} { error "eco: $name has two clock leaves" }
  set leaf [[driver_of $leaf_net] getInst]
  if {[llength [$leaf_net getITerms]] != 3} {
    error "eco: leaf net [$leaf_net getName] of $name drives more than the SRAM's two clock pins"
  }
  set upper_net NULL
  foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set upper_net [$iterm getNet] } }
  set rule [$leaf_net getNonDefaultRule]
  set location [$leaf getLocation]
  lappend removed [list [$leaf getName] [[$leaf getMaster] getName] [$leaf_net getName] [$upper_net getName]]

  foreach port $ports {
    lassign $port clock_pin enable_pin kind
    [iterm_of $sram $clock_pin] disconnect
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net

  set offset 0
  foreach port $ports {
    lassign $port clock_pin enable_pin kind
    set enable_net [[iterm_of $sram $enable_pin] getNet]
    set gate [odb::dbInst_create $block [$db findMaster [lindex $gate_sizes 0]] $prefix.u_${kind}_gate.u_icg]
    set tie [odb::dbInst_create $block $tie_master $prefix.u_${kind}_gate.u_tie_lo]
    set clock_net [odb::dbNet_create $block $prefix.${kind}_clk]
    set tie_net [odb::dbNet_create $block $prefix.u_${kind}_gate.tie_lo]
    $clock_net setSigType CLOCK
    if {$rule ne "NULL"} { $clock_net setNonDefaultRule $rule }
    [iterm_of $gate CLK] connect $upper_net
    [iterm_of $gate ENA] connect $enable_net
    [iterm_of $gate SE] connect $tie_net
    [iterm_of $gate GCLK] connect $clock_net
    [iterm_of $tie L] connect $tie_net
    [iterm_of $sram $clock_pin] connect $clock_net
    foreach cell [list $gate $tie] {
      $cell setLocation [expr {[lindex $location 0] + $offset}] [lindex $location 1]
      $cell setPlacementStatus PLACED
      set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    }
    lappend gates [list $gate $sram $clock_pin]
  }
}
global_connect

# gate size: the least of the larger change in SS late and FF early arrival at its pin
set report [open $report_dir/${stage}_arrivals.txt w]
puts $report [format "%-44s %-18s %9s %9s %9s %9s %7s %7s" pin gate ss_before ss_after ff_before ff_after d_ss d_ff]
foreach entry $gates {
  lassign $entry gate sram clock_pin
  set pin [$sram getName]/$clock_pin
  lassign [dict get $before $pin] ss0 ff0
  set best ""
  foreach size $gate_sizes {
    $gate swapMaster [$db findMaster $size]
    lassign [pin_arrivals $pin] ss1 ff1
    set cost [expr {max(abs($ss1 - $ss0), abs($ff1 - $ff0))}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $size $cost $ss1 $ff1] }
  }
  lassign $best size cost ss1 ff1
  $gate swapMaster [$db findMaster $size]
  puts $report [format "%-44s %-18s %9.1f %9.1f %9.1f %9.1f %7.1f %7.1f" $pin $size $ss0 $ss1 $ff0 $ff1 \
    [expr {$ss1 - $ss0}] [expr {$ff1 - $ff0}]]
}
close $report

# removed leaf buffers
set report [open $report_dir/${stage}_removed.txt w]
puts $report [format "%-24s %-18s %-18s %s" buffer master leaf_net fed_from]
foreach entry $removed { puts $report [format "%-24s %-18s %-18s %s" {*}$entry] }
close $report

# timing before repair, at the new gates' enables and the SRAM inputs
modal_reports ${stage}_func_before

# setup of the new gates' enables
# A gate's clock pin is one stage above the old leaf, so it sees the clock about 85 ps before
# the SRAM pin did, and its enable must settle that much earlier, plus the ICG's setup time.
# In release 1.1 the read enable left the SRAM's ren_in about 50 ps of slack at SS; against
# the gate it misses by a few picoseconds (flow reading on release 1.1's database: -1.7 ps).
# Cells on the worst path into each new gate's ENA are swapped to the SLVT flavour, which
# keeps their footprint, the slowest first, until the path has the margin below at SS.
set enable_margin_ps 12.0
set swaps {}
proc worst_enable_path {gate} {
  set ends [find_timing_paths -path_delay max -to [get_pins [$gate getName]/ENA] -group_path_count 1]
  if {![llength $ends]} { error "eco: no timed path into [$gate getName]/ENA" }
  return [lindex $ends 0]
}
proc slvt_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} { return NULL }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
foreach entry $gates {
  set gate [lindex $entry 0]
  while {1} {
    set end [worst_enable_path $gate]
    set slack [get_property $end slack]
    if {$slack >= $enable_margin_ps} break
    # the slowest cell on the path that has an SLVT twin and is not a register
    set best ""
    set last_arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$last_arrival ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set twin [slvt_master [$inst getMaster]]
        set delay [expr {$arrival - $last_arrival}]
        if {$twin ne "NULL" && ![[$inst getMaster] isSequential] && ($best eq "" || $delay > [lindex $best 1])} {
          set best [list $inst $delay $twin]
        }
      }
      set last_arrival $arrival
    }
    if {$best eq ""} { error "eco: [$gate getName]/ENA at [format %.1f $slack] ps, and no cell left to swap" }
    lassign $best inst delay twin
    lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$twin getName] [$gate getName] $slack]
    $inst swapMaster $twin
  }
}
set report [open $report_dir/${stage}_enables.txt w]
puts $report [format "%-48s %9s %s" gate slack_ps startpoint]
foreach entry $gates {
  set gate [lindex $entry 0]
  set end [worst_enable_path $gate]
  puts $report [format "%-48s %9.1f %s" [$gate getName]/ENA [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]]
}
puts $report "\nflavour swaps (cell, from, to, gate, gate slack before the swap)"
foreach entry $swaps { puts $report [format "  %-24s %-22s %-22s %s %.1f" {*}$entry] }
close $report

# hold
# Only hold is repaired, by buffers alone, and only where the edit or the swaps made a miss:
# release 1.1 met hold at both corners.
puts "eco: [protect_clock_network 1] clock nets held"
repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down \
  -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp

# legalization: every start cell locked, so that only the new cells move
set locked {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locations [dict create]
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { dict set locations $name [$inst getLocation] }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
dict for {name location} $locations {
  if {[[$block findInst $name] getLocation] ne $location} { error "eco: start cell $name moved" }
}

# wires of every net whose pins changed or whose cells moved are routed again
lassign $snapshot cells nets
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set cell [[$iterm getInst] getName]
    if {![dict exists $cells $cell] || [dict get $cells $cell] ne [cell_state [$iterm getInst]]} { set touched 1 }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}

# Only these nets are routed again. A trial that also took the wires off the data nets of every
# cell within 4 um of a new cell (2,268 nets, on run r15's database) left 1,776 router markers
# after the first pass against 245, and 277 after the second.
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
protect_clock_network 0

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set report [open $report_dir/${stage}_changes.txt w]
puts $report "cells_added        $added"
puts $report "cells_removed      [llength $removed]"
puts $report "cells_resized      $resized"
puts $report "nets_rerouted      [llength $rerouted]"
foreach name [lsort $rerouted] { puts $report "  $name" }
close $report
modal_reports ${stage}_func_after
write_db $build_dir/$stage.odb
