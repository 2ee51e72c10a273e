source flow/common.tcl
read_db $build_dir/5_1_grt.odb

# The router stops once clean. Past its limit of passes, whatever markers remain are left for
# the report rather than for more hours of search.
set route_iterations 30

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations 0
set file [open $report_dir/5_2_route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $file
set report [open $report_dir/5_2_route_summary.txt w]
puts $report "router_violations  $violations"
close $report
write_db $build_dir/5_2_route.odb
