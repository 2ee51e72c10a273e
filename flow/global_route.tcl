source flow/common.tcl
open_corners $build_dir/4_2_cts_repair.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# electrical rules with routed parasitics
# Timing repair is left out here. With routed parasitics every hold buffer reroutes its nets
# and times the design again, which did not finish in a quarter of an hour.
repair_design
global_route -start_incremental
detailed_placement
tee -file $report_dir/5_1_grt_overflow.txt -quiet {
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
}
estimate_parasitics -global_routing

# antennas
# The kit's technology LEF states no antenna rules, so the check is expected to find nothing.
# A diode pass runs only if it does.
set antenna_violations [check_antennas -report_file $report_dir/5_1_grt_antenna.txt]
if {[string is integer -strict $antenna_violations] && $antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_antennas -report_file $report_dir/5_1_grt_antenna.txt
}

utilization_report 5_1_grt
timing_report 5_1_grt
hold_report 5_1_grt ss
hold_report 5_1_grt ff
write_db $build_dir/5_1_grt.odb
