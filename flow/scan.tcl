source flow/common.tcl
read_timing_libraries
read_db $build_dir/2_1_floorplan.odb

# scan flops
# Every flop with a scan twin becomes an SDFH cell under its own name, with SE on the scan
# enable. SI is held low by a tie cell of its own until the chains are stitched after global
# placement, so that no shared tie net pulls flops together in the placer.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster [lindex $tie_low_cell 0]]
set tie_pin [lindex $tie_low_cell 1]
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  if {![dict exists $scan_masters [$master getName]]} {
    lappend unscanned "$name [$master getName]"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters [$master getName]]] $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_net
  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_tie_$swapped]
  [$tie findITerm $tie_pin] connect $tie_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect
read_constraints

# Only the reset synchronizer stays out of scan. Its flops have an asynchronous reset, for
# which the kit has no scan twin.
set report [open $report_dir/2_2_scan.txt w]
puts $report "scan_flops     $swapped"
puts $report "unscanned      [llength $unscanned]"
foreach entry $unscanned { puts $report "  $entry" }
puts $report "chains         0 of $scan_chains stitched"
close $report
if {[llength $unscanned] != $unscanned_flops} {
  error "expected $unscanned_flops unscanned flops, found [llength $unscanned]: $unscanned"
}

utilization_report 2_2_scan
timing_report 2_2_scan
write_db $build_dir/2_2_scan.odb
