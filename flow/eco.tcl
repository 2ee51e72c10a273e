source flow/common.tcl
source flow/eco_mode.tcl
open_corners $build_dir/$eco_input

read_corner_parasitics $build_dir/$eco_stage.spef
modal_reports ${eco_stage}_func_before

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

# descriptor inputs
# Input delays count from the register nearest the mean clock arrival, which sign-off picks one
# corner at a time. Run r09 missed hold at FF by up to 8.6 ps on 420 descriptor inputs that
# this session read at 4 ps or more, so their paths are repaired again with 16 ps more margin.
# Their setup slack was at least 48 ps.
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_ports {res_ready rst_n scan_en scan_in[*]}]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin [expr {$eco_hold_margin_ps + 16}] -setup_margin $eco_setup_margin_ps

legalize_changes $snapshot ${eco_stage}_func
global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_func_congestion.rpt
protect_clock_network 0
write_db $build_dir/${eco_stage}_func.odb
