source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

proc read_timing_libraries {{corner SS}} {
  foreach file [concat [kit_liberty $corner] [sram_liberty]] { read_liberty $file }
}

# Stages after the tree read the constraints with propagated clocks, so that the port delays
# count from the registers' mean clock arrival.
proc open_stage {database {clock_tree_built 0} {corner SS}} {
  set ::clock_tree_built $clock_tree_built
  read_timing_libraries $corner
  read_db $database
  read_constraints
}

# Repair after the tree sees the slow and the fast corner at once. Reports and views keep to
# one corner a session, because a second corner mixes into clock latencies and arcs.
proc open_corners {database} {
  set ::clock_tree_built 1
  define_corners ss ff
  foreach corner {ss ff} {
    foreach file [concat [kit_liberty [string toupper $corner]] [sram_liberty]] { read_liberty -corner $corner $file }
  }
  read_db $database
  read_constraints
}

proc read_constraints {} {
  global platform_dir flow_dont_use clock_wire_layer
  read_sdc constraints/fkh_func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $flow_dont_use
  group_paths
}

# path groups for the reports
proc group_paths {} {
  set srams [get_cells -quiet -filter "ref_name =~ fake*" *]
  set sram_inputs [get_pins -quiet -of_objects $srams -filter "direction == input && name !~ *clk"]
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  group_path -name input -from [all_inputs] -to [all_registers -data_pins]
  group_path -name output -from [all_registers -clock_pins] -to [all_outputs]
  group_path -name feedthrough -from [all_inputs] -to [all_outputs]
  group_path -name reset -from [get_ports rst_n]
  if {[llength $srams]} {
    group_path -name to_sram -to $sram_inputs
    group_path -name from_sram -from $srams
  }
  if {[llength $gate_enables]} { group_path -name gate_enable -to $gate_enables }
}

proc timing_report {stage} {
  global report_dir
  set report [open $report_dir/${stage}_timing.txt w]
  puts $report [format "%-14s %10s %12s %10s" group wns_ps tns_ps failing]
  set total_tns 0.0
  set worst 1e30
  set groups [concat [lmap clock [all_clocks] { get_name $clock }] \
    {input output feedthrough reset to_sram from_sram gate_enable}]
  foreach group $groups {
    if {[catch {find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack} ends]} {
      continue
    }
    if {![llength $ends]} continue
    set group_wns [get_property [lindex $ends 0] slack]
    set group_tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} { set group_tns [expr {$group_tns + $slack}]; incr failing }
    }
    set total_tns [expr {$total_tns + $group_tns}]
    set worst [expr {min($worst, $group_wns)}]
    puts $report [format "%-14s %10.1f %12.1f %10d" $group $group_wns $group_tns $failing]
  }
  puts $report [format "%-14s %10.1f %12.1f" all $worst $total_tns]
  puts $report ""
  close $report
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_dir/${stage}_timing.txt
}

proc hold_report {stage {corner ""}} {
  global report_dir
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set name [expr {$corner eq "" ? "${stage}_hold" : "${stage}_hold_$corner"}]
  set report [open $report_dir/$name.txt w]
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$scope]
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
  }
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
  puts $report [format "hold_wns_ps  %.1f" $worst]
  puts $report [format "hold_tns_ps  %.1f" $tns]
  puts $report [format "failing      %d" $failing]
  puts $report ""
  close $report
  report_checks -path_delay min -group_path_count 3 -digits 1 {*}$scope >> $report_dir/$name.txt
}

proc utilization_report {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set cells 0
  set flavors [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
    }
  }
  set report [open $report_dir/${stage}_utilization.txt w]
  puts $report [format "core_um          %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $report [format "core_area_um2    %.1f" $core_area]
  puts $report [format "cells            %d" $cells]
  puts $report [format "cell_area_um2    %.1f" $cell_area]
  puts $report [format "tap_area_um2     %.1f" $tap_area]
  puts $report [format "macro_area_um2   %.1f" $macro_area]
  puts $report [format "utilization_pct  %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  dict for {flavor count} $flavors {
    puts $report [format "%-16s %.1f" [string tolower ${flavor}vt_share_pct] [expr {100.0 * $count / max(1, $cells)}]]
  }
  close $report
}
