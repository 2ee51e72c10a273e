source flow/common.tcl

# Hold by threshold flavour on the routed database
# A full ECO route lays every data wire again and can remove the detour on which a short hold
# path rests: in run r11 the scan hop u_reorder.readback[189] to u_config.table_entries[238]/SI
# lost 29.6 ps of data delay in the second round's route and went to -7.3 ps at FF, the same
# hop that run r08 missed by 7.0 ps.
# Here the driver of each data pin that misses the hold margin at FF takes the next slower
# flavour (SLVT to LVT to RVT). In ASAP7 the three flavours of a cell share the footprint and
# every pin shape, which the stage checks for each swap, so no wire changes and no route runs.
# A swap stays only if the endpoint gains, the worst setup slack at SS through the swapped cell
# keeps the setup margin, and neither the worst hold at FF nor the worst setup at SS of the
# whole block gets worse. Functional mode is timed; the hops it mends are the same arcs in
# shift, which the final stage and sign-off time again.
set vt_hold_margin_ps 6
set vt_setup_margin_ps 10
set vt_passes 4

open_corners $build_dir/5_3_eco.odb
foreach corner {ss ff} { read_spef -corner $corner $build_dir/5_3_eco_func_after.spef }

proc slower_flavor {name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base flavor]} {
    set next [dict get {SL L L R R {}} $flavor]
    if {$next ne ""} { return $base$next }
  }
  return ""
}

proc same_footprint {from to} {
  set db [ord::get_db]
  set a [$db findMaster $from]
  set b [$db findMaster $to]
  if {$a eq "NULL" || $b eq "NULL"} { return 0 }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  if {[llength [$a getMTerms]] != [llength [$b getMTerms]]} { return 0 }
  foreach term [$a getMTerms] {
    set other [$b findMTerm [$term getName]]
    if {$other eq "NULL"} { return 0 }
    set shapes_a [lsort [lmap pin [$term getMPins] { lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]]
    set shapes_b [lsort [lmap pin [$other getMPins] { lmap box [$pin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]]
    if {$shapes_a ne $shapes_b} { return 0 }
  }
  return 1
}

proc worst_slack {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

proc hold_endpoints {margin} {
  find_timing_paths -path_delay min -corner ff -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1
}

set report [open $report_dir/5_3_vt_swaps.txt w]
puts $report [format "%-56s %-26s %-26s %9s %9s %9s" endpoint cell new_master hold_ps after_ps setup_ps]
set hold_start [worst_slack min ff]
set setup_start [worst_slack max ss]
set swapped 0
set left {}
for {set pass 1} {$pass <= $vt_passes} {incr pass} {
  set changed 0
  set left {}
  foreach path [hold_endpoints $vt_hold_margin_ps] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { lappend left "$name [format %.1f $slack] driven by a port"; continue }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set slower [slower_flavor $master]
    if {$slower eq "" || ![same_footprint $master $slower]} {
      lappend left "$name [format %.1f $slack] $master has no slower flavour of the same footprint"
      continue
    }
    set hold_before [worst_slack min ff]
    set setup_before [worst_slack max ss]
    replace_cell [get_full_name $cell] $slower
    set after [worst_slack min ff -to $pin]
    set through [worst_slack max ss -through $drivers]
    set hold_now [worst_slack min ff]
    set setup_now [worst_slack max ss]
    set keep [expr {$after > $slack && $through >= $vt_setup_margin_ps
      && $hold_now >= min($hold_before, $after) && $setup_now >= min($setup_before, $vt_setup_margin_ps)}]
    if {!$keep} {
      replace_cell [get_full_name $cell] $master
      lappend left "$name [format %.1f $slack] swap to $slower rejected: hold [format %.1f $after], setup through [format %.1f $through]"
      continue
    }
    puts $report [format "%-56s %-26s %-26s %9.1f %9.1f %9.1f" $name [get_full_name $cell] $slower $slack $after $through]
    incr swapped
    incr changed
  }
  if {$changed == 0} break
}
foreach line $left { puts $report "left: $line" }
puts $report [format "swapped          %d" $swapped]
puts $report [format "hold_ff_ps       %.1f -> %.1f" $hold_start [worst_slack min ff]]
puts $report [format "setup_ss_ps      %.1f -> %.1f" $setup_start [worst_slack max ss]]
close $report

timing_report 5_3_vt
hold_report 5_3_vt ff
write_db $build_dir/5_3_vt.odb
