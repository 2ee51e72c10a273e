source flow/common.tcl
source flow/eco_mode.tcl
open_corners $build_dir/5_2_route.odb

read_corner_parasitics $build_dir/5_3_eco.spef
modal_reports 5_3_eco_func_before

# functional repair
puts "eco: [protect_clock_network 1] clock nets held"
set snapshot [take_snapshot]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# The routed wires add slew, so repair_design keeps the margin of the global route stage.
# Hold gets only a small margin, because the ECO mends what is left on routed wires. At the
# stages' 10 ps, the r06 trial added 295 hold buffers for one endpoint at -6.1 ps, and its
# router needed many passes around them.
set eco_hold_margin_ps 2
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin 0

legalize_changes $snapshot 5_3_eco_func
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_func_congestion.rpt
protect_clock_network 0
write_db $build_dir/5_3_eco_func.odb
