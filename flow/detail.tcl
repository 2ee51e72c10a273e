source flow/common.tcl
open_stage $build_dir/3_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
utilization_report 3_3_detail
timing_report 3_3_detail
write_db $build_dir/3_3_detail.odb

# congestion
# A trial global route, which is not kept, shows where the placement will be hard to route.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
tee -file $report_dir/3_3_detail_congestion.txt -quiet {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_3_detail_congestion.rpt
}
