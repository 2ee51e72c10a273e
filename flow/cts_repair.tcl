source flow/common.tcl
open_corners $build_dir/4_1_cts.odb
estimate_parasitics -placement
timing_report 4_1_cts
hold_report 4_1_cts ss
hold_report 4_1_cts ff
report_clock_skew -digits 1 > $report_dir/4_1_cts_skew.txt

# electrical rules on the new clock and data loads
repair_design

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0

detailed_placement
check_placement
estimate_parasitics -placement

utilization_report 4_2_cts_repair
timing_report 4_2_cts_repair
hold_report 4_2_cts_repair ss
hold_report 4_2_cts_repair ff
write_db $build_dir/4_2_cts_repair.odb
