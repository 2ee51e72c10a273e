source flow/common.tcl
read_db $build_dir/5_3_eco_shift.odb

# The router reads guides only for the nets that lost their wires.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { $net clearGuides }
}

# Only the nets without wires are routed. Every pass sweeps the whole die, and the r06 trial
# stood still at 643 markers from its fifth pass on, so the ECO route gets 12 passes and leaves
# what remains to the DRC check.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 12 -verbose 1

set violations 0
set file [open $report_dir/5_3_eco_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $file
set report [open $report_dir/5_3_eco_summary.txt w]
puts $report "router_violations  $violations"
foreach mode {func shift} {
  set file [open $report_dir/5_3_eco_${mode}_changes.txt]
  foreach line [split [string trim [read $file]] "\n"] { puts $report "${mode}_$line" }
  close $file
}
close $report
write_db $build_dir/5_3_eco.odb
