# Release 1.2 ECO, second step: detailed route of the nets that the gate edit touched
# The first step destroyed the wires of every net whose pins changed; the rest of release 1.1's
# routing stays as it was. Pins that a try of this step named as lacking access (DRT-1231,
# scripts/eco_route.sh) have their nets' wires destroyed as well, and the route runs again.
source flow/common.tcl
read_db $build_dir/5_1_gates.odb
set block [ord::get_db_block]

set access_file $report_dir/5_3_eco_gates_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $file
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_2_gates_drc.rpt -droute_end_iter 12 -verbose 1

set violations 0
set file [open $report_dir/5_2_gates_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $file
set report [open $report_dir/5_2_gates_summary.txt w]
puts $report "router_violations  $violations"
close $report
if {$violations} { error "eco: $violations router markers left" }
write_db $build_dir/5_2_gates.odb
