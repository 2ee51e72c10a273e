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
# Setup and hold get small margins, because the ECO mends what is left on routed wires and
# its route then lays every data wire again. In run r08 that route moved the worst setup
# endpoint by 1.2 ps. At the stages' 10 ps of hold margin, the r06 trial added 295 hold
# buffers for one endpoint at -6.1 ps.
set eco_setup_margin_ps 4
set eco_hold_margin_ps 4
repair_design -slew_margin 20
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps

legalize_changes $snapshot 5_3_eco_func
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_func_congestion.rpt
protect_clock_network 0
write_db $build_dir/5_3_eco_func.odb
