source flow/common.tcl
source flow/eco_mode.tcl
open_mode $build_dir/${eco_stage}_func.odb shift

# The parasitics are those of the routed database. Nets that the functional session changed
# are read with their old wires or, when new, without any, which makes their hold delay
# slightly pessimistic.
read_corner_parasitics $build_dir/$eco_stage.spef
modal_reports ${eco_stage}_shift_before

# shift repair
# scan_en is free in this mode, so its tree is buffered for slew here and its SE pins and
# the scan inputs get their hold repair.
puts "eco: [protect_clock_network 1] clock nets held"
set snapshot [take_snapshot]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

set eco_hold_margin_ps 4
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0

# scan inputs
# Input delays count from the mean clock arrival, which sign-off takes one corner at a time.
# On run r06 it read the scan_en misses up to 15 ps worse than this session does, so paths
# from scan_en and scan_in are repaired again with that much more margin. The descriptor
# inputs are left out, because their buffers would cost functional setup.
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_ports {desc_data[*] desc_valid res_ready}]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin [expr {$eco_hold_margin_ps + 15}] -setup_margin 0

legalize_changes $snapshot ${eco_stage}_shift
global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_shift_congestion.rpt
protect_clock_network 0
write_db $build_dir/${eco_stage}_shift.odb
