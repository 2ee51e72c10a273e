set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $scan_chains} { error "only [llength $flops] scan flops for $scan_chains chains" }

# Each chain takes one vertical stripe of equal flop count, west to east. It runs south along
# the west half of its stripe and back north along the east half, so that both of its ends lie
# near the scan pins on the north edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {([llength $flops] * ($chain + 1)) / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
  lappend chains [lmap entry [concat $down $up] { lindex $entry 0 }]
  set first [expr {$last + 1}]
}

# the temporary ties on SI
proc remove_driver_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low. The tie and its net go, and each port gets its own net.
set tied_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {$net ni $tied_nets} { lappend tied_nets $net }
  }
}
foreach net $tied_nets {
  remove_driver_tie $net
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# chains
set report [open $build_dir/scan_chains.txt w]
set order [open $report_dir/3_1_place_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL"} {
      $scan_input disconnect
      remove_driver_tie $tie_net
      if {![llength [$tie_net getITerms]]} { odb::dbNet_destroy $tie_net }
    }
    $scan_input connect $net
    puts $order "$chain [$inst getName]"
    set net [output_net $inst QN]
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts $report "chain $chain [llength [lindex $chains $chain]]"
}
close $report
close $order

# Every SI must now be driven by a port or a flop.
set loose 0
foreach entry $flops {
  set net [[[lindex $entry 0] findITerm SI] getNet]
  if {$net eq "NULL"} { incr loose; continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { incr loose }
  }
}
if {$loose} { error "$loose scan inputs are left unstitched" }
