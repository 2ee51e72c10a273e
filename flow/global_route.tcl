source flow/common.tcl
open_corners $build_dir/4_2_cts_repair.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_report 5_1_grt_before_repair

# repair with routed parasitics
# Wires came out about twice as long as the placement estimate, and the clock about 50 ps
# later, so setup is repaired again here. The new cells are legalized and their nets rerouted
# after each step.
# The routed wires add slew, so repair_design keeps a margin under the limit.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0 -skip_pin_swap -max_passes 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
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
