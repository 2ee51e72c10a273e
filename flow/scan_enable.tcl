set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_bterm [$block findBTerm $scan_enable_port]
set scan_enable_net [$scan_enable_bterm getNet]

# sinks
set sinks {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $sinks] < $scan_chains} { error "$scan_enable_port has only [llength $sinks] sinks" }

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point end-1]}]
    set y [expr {$y + [lindex $point end]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# A tree buffer is placed centred on its point and legalized with the repair buffers at the
# detail placement stage.
proc tree_buffer {name master_name location loads} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set buffer [odb::dbInst_create $block $master scan_enable_$name]
  set net [odb::dbNet_create $block scan_enable_${name}_net]
  lassign $location x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [$buffer findITerm A]
}

# equal parts of a list sorted on one index
proc split_even {points index parts} {
  set points [lsort -integer -index $index $points]
  set found {}
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {([llength $points] * ($part + 1)) / $parts - 1}]
    lappend found [lrange $points $first $last]
    set first [expr {$last + 1}]
  }
  return $found
}

# The sinks are split west to east into one stripe a chain, as the stitching splits the flops,
# and each stripe into regions from south to north. A region buffer then drives no more than
# a part of the core's height, since a whole stripe's wire was too slow.
set regions {}
foreach stripe [split_even $sinks 1 $scan_chains] {
  lappend regions {*}[split_even $stripe 2 $scan_enable_stripe_regions]
}

# clusters of at most the leaf fanout, halved across their longer side
proc clusters {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width > $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [clusters [lrange $points 0 [expr {$half - 1}]] $limit] [clusters [lrange $points $half end] $limit]]
}

# leaf buffers at the centroids of their sinks
set region_inputs {}
set leaf 0
foreach members $regions {
  set leaf_inputs {}
  foreach cluster [clusters $members $scan_enable_leaf_fanout] {
    set input [tree_buffer leaf_$leaf $scan_enable_leaf_buffer [centroid $cluster] [lmap sink $cluster { lindex $sink 0 }]]
    lappend leaf_inputs [list $input {*}[centroid $cluster]]
    incr leaf
  }
  set location [centroid $leaf_inputs]
  set input [tree_buffer region_[llength $region_inputs] $scan_enable_region_buffer $location [lmap entry $leaf_inputs { lindex $entry 0 }]]
  lappend region_inputs [list $input {*}$location]
}

# branches
# Neighbouring regions are joined west to east, a few to a branch buffer, until one is left.
set level 0
set inputs $region_inputs
while {[llength $inputs] > 1} {
  set joined {}
  for {set index 0} {$index < [llength $inputs]} {incr index $scan_enable_branch_fanout} {
    set group [lrange $inputs $index [expr {$index + $scan_enable_branch_fanout - 1}]]
    set location [centroid $group]
    set input [tree_buffer branch_${level}_[llength $joined] $scan_enable_region_buffer $location [lmap entry $group { lindex $entry 0 }]]
    lappend joined [list $input {*}$location]
  }
  set inputs $joined
  incr level
}
lassign [lindex $inputs 0] root_input root_x root_y

# trunk from the pin
# The trunk runs from the pin to the root branch in evenly spaced stages. Its stage count sets
# the insertion delay, which must exceed the latest register clock arrival of the planned tree
# by the hold margin. Stages are added until the earliest sink, timed at the slow corner with
# placement parasitics, sees the set insertion delay.
set pin_box [$scan_enable_bterm getBBox]
set core [$block getCoreArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set trunk_length [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / double($dbu)}]
set trunk_stages [expr {max(1, int(ceil($trunk_length / $scan_enable_trunk_spacing)))}]

proc build_trunk {stages} {
  global block scan_enable_net scan_enable_trunk_buffer pin_x pin_y root_x root_y root_input
  foreach inst [$block getInsts] {
    if {[string match scan_enable_trunk_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set load $root_input
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set location [list [expr {round($pin_x + ($root_x - $pin_x) * $fraction)}] [expr {round($pin_y + ($root_y - $pin_y) * $fraction)}]]
    set load [tree_buffer trunk_$stage $scan_enable_trunk_buffer $location [list $load]]
  }
  $load connect $scan_enable_net
}

# earliest and latest arrival over the sinks, with scan_en released for the measurement
proc scan_enable_insertion {} {
  global sinks scan_enable_port
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  set_input_delay 0 -clock [lindex [all_clocks] 0] $port
  estimate_parasitics -placement
  set earliest 1e30
  set latest -1e30
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach edge {rise fall} {
      set earliest [expr {min($earliest, [get_property $pin arrival_min_$edge])}]
      set latest [expr {max($latest, [get_property $pin arrival_max_$edge])}]
    }
  }
  unset_input_delay -clock [lindex [all_clocks] 0] $port
  set_case_analysis 0 $port
  return [list $earliest $latest]
}

build_trunk $trunk_stages
lassign [scan_enable_insertion] earliest latest
while {$earliest < $scan_enable_insertion_ps && $trunk_stages < $scan_enable_trunk_limit} {
  incr trunk_stages
  build_trunk $trunk_stages
  lassign [scan_enable_insertion] earliest latest
}
if {$earliest < $scan_enable_insertion_ps} {
  error "scan_en insertion [format %.1f $earliest] ps with $trunk_stages trunk stages, short of $scan_enable_insertion_ps ps"
}

global_connect

set report [open $report_dir/3_1_place_scan_enable.txt w]
puts $report [format "sinks            %d" [llength $sinks]]
puts $report [format "leaf_buffers     %d" $leaf]
puts $report [format "region_buffers   %d" [llength $region_inputs]]
puts $report [format "branch_levels    %d" $level]
puts $report [format "trunk_stages     %d" $trunk_stages]
puts $report [format "tree_buffers     %d" [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] scan_enable_*]]]
puts $report [format "insertion_ss_ps  %.1f %.1f" $earliest $latest]
close $report
