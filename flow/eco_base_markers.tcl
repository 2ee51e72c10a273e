# The router's markers on release 1.1's final database as it stands, without its fill: one
# pass of the router (its first, which routes nothing here since every net is routed) writes
# them out for the ECO route's comparison (flow/eco_gates_route.tcl).
# Input: START_DB. Output: reports/5_0_base_drc.rpt
source flow/common.tcl
read_db $::env(START_DB)
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_0_base_drc.rpt -droute_end_iter 0 -verbose 1
