source flow/common.tcl
source flow/eco_mode.tcl
read_db $build_dir/${eco_stage}_shift.odb

# In each round every data wire is destroyed and routed again from the guides. Routed
# incrementally, with guides only for the nets that lost their wires, the r06 trial and run r08
# stood at about 640 and 730 markers after a few passes, shorts and spacing on every layer, even
# for 108 changed cells; run r10's second round, incremental for 45 new cells, stood at 589 and
# 350 markers after two passes and stopped twice on DRT-1231 at pins of untouched nets. A route
# from the guides converges like the full route (run r10's first round: 0 markers). Clock wires
# are kept, since the ECO changes no tree cell. Run r08 routed them again too, and FF hold on
# three scan hops between clock branches fell from +2 to -7.0 ps.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# pins that lost their access in an earlier attempt of this round
set access_file $report_dir/${eco_stage}_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $file
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/${eco_stage}_drc.rpt -droute_end_iter 12 -verbose 1

set violations 0
set file [open $report_dir/${eco_stage}_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $file
set report [open $report_dir/${eco_stage}_summary.txt w]
puts $report "router_violations  $violations"
foreach mode {func shift} {
  set file [open $report_dir/${eco_stage}_${mode}_changes.txt]
  foreach line [split [string trim [read $file]] "\n"] { puts $report "${mode}_$line" }
  close $file
}
close $report
write_db $build_dir/$eco_output
