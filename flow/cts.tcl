source flow/common.tcl
open_stage $build_dir/3_3_detail.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sram {inst} { return [[$inst getMaster] isBlock] }

# clock gates beside their registers
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal] || [is_sram [$iterm getInst]]} continue
    lassign [center $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr sinks
  }
  if {!$sinks} continue
  set master [$gate getMaster]
  $gate setLocation [expr {round($x / $sinks - [$master getWidth] / 2)}] [expr {round($y / $sinks - [$master getHeight] / 2)}]
  $gate setPlacementStatus PLACED
}
detailed_placement
check_placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are cut here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![is_sram $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# SRAM clock pins back on the tree
# A bank SRAM goes back on its gate's output, ahead of the buffers under the gate. The key SRAMs
# are clocked from the root tree, so each goes on the input of the nearest buffer of that tree
# that drives registers, which puts it one buffer ahead of them.
set root_net [[$block findBTerm clk] getNet]
set root_buffers {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} continue
    set output_net ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set output_net [$pin getNet] }
    }
    if {$output_net eq "" || $output_net eq "NULL"} continue
    set drives_registers 0
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] &&
          ![string match ICG* [[[$load getInst] getMaster] getName]]} { set drives_registers 1; break }
    }
    if {$drives_registers} { lappend root_buffers [list $inst $net] }
    lappend pending $output_net
  }
}

# Each SRAM gets a buffer of its own beside its clock pins. The pins load 25 fF each, which on
# a gate's own output would make the SRAM clock later than the registers it should lead.
set sram_nets [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  set net [$block findNet $net_name]
  if {$net eq $root_net} {
    if {![llength $root_buffers]} { error "the root tree drives no register" }
    lassign [center $iterm] pin_x pin_y
    set best_distance 1e30
    foreach candidate $root_buffers {
      set box [[lindex $candidate 0] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set net [lindex $candidate 1]
      }
    }
  }
  $iterm connect $net
  dict lappend sram_nets [[$iterm getInst] getName] [list $iterm $net]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set report [open $report_dir/4_1_cts_sram_clocks.txt w]
set index 0
dict for {sram pins} $sram_nets {
  set net [lindex $pins 0 1]
  set box [[lindex $pins 0 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach pin $pins { [lindex $pin 0] disconnect; [lindex $pin 0] connect $buffer_net }
  puts $report "$sram [$net getName]"
  incr index
}
close $report
global_connect
detailed_placement
check_placement

# Timing with the propagated tree is read in the next stage, from a fresh session. Read here,
# the constraints would meet the report groups, whose tags make the mean arrival very slow.
utilization_report 4_1_cts
write_db $build_dir/4_1_cts.odb
