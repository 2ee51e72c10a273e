source flow/common.tcl
open_stage $build_dir/3_1_place.odb

# ties
repair_tie_fanout -separation 1.0 [get_lib_pins */[join $tie_low_cell /]]
repair_tie_fanout -separation 1.0 [get_lib_pins */[join $tie_high_cell /]]

# ports and electrical rules
# The functional constraints hold the scan enable at 0, which hides its fanout of every scan
# flop from buffering, so the case analysis is lifted while ports and nets are repaired.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps

estimate_parasitics -placement
utilization_report 3_2_repair
timing_report 3_2_repair
write_db $build_dir/3_2_repair.odb
