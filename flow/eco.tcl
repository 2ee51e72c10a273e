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
# Each round's route lays every data wire again. After repair at 4 ps of margin, run r09's route
# moved the worst setup endpoint from +5.1 to -15.4 ps at sign-off, and run r10's first round
# left three FF hold endpoints between registers at -4.0 ps (flow reading). Setup is therefore
# repaired with 12 ps of margin and hold with 8. At the stages' 10 ps of hold margin, the r06
# trial added 295 hold buffers for one endpoint at -6.1 ps.
set eco_setup_margin_ps 12
set eco_hold_margin_ps 8
repair_design -slew_margin 20
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps

# descriptor inputs
# Input delays count from the register nearest the mean clock arrival, which sign-off picks one
# corner at a time. Run r09 missed hold at FF by up to 8.6 ps on 420 descriptor inputs that
# this session read at 4 ps or more, so their paths are repaired again with 12 ps more margin
# than the others (20 ps in all, as in run r10's first round). Their setup slack was at least
# 48 ps.
set_false_path -hold -from [all_registers]
set_false_path -hold -from [get_ports {res_ready rst_n scan_en scan_in[*]}]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin [expr {$eco_hold_margin_ps + 12}] -setup_margin $eco_setup_margin_ps

legalize_changes $snapshot ${eco_stage}_func
global_route -end_incremental -congestion_report_file $report_dir/${eco_stage}_func_congestion.rpt
protect_clock_network 0
write_db $build_dir/${eco_stage}_func.odb
