# ECO rounds
# Round 1 starts from the routed database, round 2 from round 1's result, and mends what that
# route moved. Each round lays every data wire again from the guides.
set eco_round $::env(ECO_ROUND)
set eco_input [expr {$eco_round == 1 ? "5_2_route.odb" : "5_3_eco_1.odb"}]
set eco_output [expr {$eco_round == 1 ? "5_3_eco_1.odb" : "5_3_eco.odb"}]
set eco_stage 5_3_eco_$eco_round

# one constraint mode at both corners
proc open_mode {database mode} {
  global platform_dir flow_dont_use clock_wire_layer
  set ::clock_tree_built 1
  define_corners ss ff
  foreach corner {ss ff} {
    foreach file [concat [kit_liberty [string toupper $corner]] [sram_liberty]] { read_liberty -corner $corner $file }
  }
  read_db $database
  read_sdc constraints/fkh_$mode.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $flow_dont_use
  group_paths
}

# Extraction drops the router's patches from the wires that it reads. On run r06, an ECO
# database written after it reached a million markers within the first pass of its route,
# against 1,002 without, so a session that extracts never writes the database.
proc extract_routed_parasitics {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 max
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc read_corner_parasitics {spef} {
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

proc electrical_report {stage} {
  global report_dir
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/${stage}_electrical.txt
  set report [open $report_dir/${stage}_electrical.txt a]
  puts $report [format "slew_violations  %d" [sta::max_slew_violation_count]]
  puts $report [format "cap_violations   %d" [sta::max_capacitance_violation_count]]
  close $report
}

proc modal_reports {stage} {
  timing_report $stage
  hold_report $stage ss
  hold_report $stage ff
  electrical_report $stage
}

# clock nets and the cells on them
# Clock buffers, and the few inverters that turn a leaf clock into data, are held. Registers
# and clock gates are kept at their masters by dont_use instead, because a held cell takes no
# buffer at its data inputs (scan_en reaches every SE pin of both).
proc protect_clock_network {flag} {
  if {$flag} { set_dont_use [get_lib_cells {*/SDFH* */DFFHQN* */ICG*}] }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $flag
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        [$iterm getInst] setDoNotTouch $flag
      }
    }
    incr count
  }
  return $count
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc take_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
  }
  list $cells $nets
}

# Unchanged cells are locked around legalization so that only new and resized cells move.
# Wires are then destroyed on exactly the nets whose pins were added, removed, resized or moved.
proc legalize_changes {snapshot stage} {
  global report_dir
  lassign $snapshot cells nets
  set block [ord::get_db_block]

  set changed [dict create]
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict set changed $name 1
      incr added
    } elseif {[dict get $cells $name] ne [cell_state $inst]} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed 0
  dict for {name state} $cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set rerouted 0
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} break
      if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {!$touched} continue
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }

  set report [open $report_dir/${stage}_changes.txt w]
  puts $report "cells_changed      [dict size $changed]"
  puts $report "cells_added        $added"
  puts $report "cells_removed      $removed"
  puts $report "nets_rerouted      $rerouted"
  puts $report "clock_nets_touched $clock_nets"
  close $report
}
