source flow/common.tcl
set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "shift"}]

# Functional timing after the shift-mode repair is read in a session of its own, since a
# session holds one mode.
if {$mode eq "func"} {
  open_corners $::env(INPUT_DB)
  estimate_parasitics -$parasitics
  timing_report ${stage}_func
  hold_report ${stage}_func ss
  hold_report ${stage}_func ff
  exit
}

# shift constraints at both corners
set ::clock_tree_built 1
define_corners ss ff
foreach corner {ss ff} {
  foreach file [concat [kit_liberty [string toupper $corner]] [sram_liberty]] { read_liberty -corner $corner $file }
}
read_db $::env(INPUT_DB)
read_sdc constraints/fkh_shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $flow_dont_use
estimate_parasitics -$parasitics

# scan_en insertion delay past the mean clock arrival, and its hold, at each corner
proc scan_enable_report {name} {
  global report_dir scan_enable_port
  set report [open $report_dir/$name.txt w]
  puts $report [format "%-6s %12s %16s %16s %12s %8s" corner mean_clock_ps insertion_min_ps insertion_max_ps hold_wns_ps failing]
  foreach corner {ss ff} {
    set mean [mean_clock_arrival scan_clk $corner]
    set ends [find_timing_paths -from [get_ports $scan_enable_port] -path_delay min -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set earliest 1e30
    set latest -1e30
    set failing 0
    foreach end $ends {
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      if {[get_property $end slack] < 0} { incr failing }
    }
    set worst [get_property [lindex $ends 0] slack]
    puts $report [format "%-6s %12.1f %16.1f %16.1f %12.1f %8d" $corner $mean [expr {$earliest - $mean}] \
      [expr {$latest - $mean}] $worst $failing]
  }
  close $report
}

scan_enable_report ${stage}_shift_before_scan_enable
hold_report ${stage}_shift_before ss
hold_report ${stage}_shift_before ff

# hold in shift mode
# The functional repair has run already. New cells are legalized and, once routed, their nets
# routed again.
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
if {$parasitics eq "global_routing"} { global_route -start_incremental }
detailed_placement
check_placement
if {$parasitics eq "global_routing"} {
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_shift_congestion.rpt
}
estimate_parasitics -$parasitics

utilization_report ${stage}_shift
scan_enable_report ${stage}_shift_scan_enable
hold_report ${stage}_shift ss
hold_report ${stage}_shift ff
write_db $::env(OUTPUT_DB)
