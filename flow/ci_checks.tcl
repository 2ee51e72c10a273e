source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)
set_thread_count $::env(NUM_THREADS)
foreach file [concat [kit_liberty SS] [sram_liberty]] { read_liberty $file }
read_db $::env(PLACED_DB)
read_sdc constraints/fkh_$mode.sdc

set failures 0
proc verdict {item problems} {
  global failures mode
  if {[llength $problems]} {
    puts "FAIL $mode $item: [llength $problems]"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    incr failures
  } else {
    puts "PASS $mode $item"
  }
}

# constraints
foreach check {unconstrained_endpoints no_clock no_input_delay no_output_delay multiple_clock loops generated_clocks} {
  sta::redirect_string_begin
  check_setup -verbose -$check
  set problems {}
  foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
    if {[regexp {^(Warning: There (is|are) \d+|\s*$)} $line]} continue
    lappend problems [string trim $line]
  }

  # In func the scan inputs reach only SI pins, which a commented false path in the SDC
  # leaves untimed. Those endpoints, and no others, are accepted here.
  if {$check eq "unconstrained_endpoints" && $mode eq "func"} {
    set scan_endpoints {}
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match {scan_in*} [$bterm getName]]} { lappend nets [$bterm getNet] }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
          }
        } else {
          lappend scan_endpoints [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set kept {}
    foreach name $problems {
      if {[string map {\\ {}} $name] ni $scan_endpoints} { lappend kept $name }
    }
    set problems $kept
  }

  # Asynchronous inputs are bounded by set_max_delay alone and have no input delay.
  if {$check eq "no_input_delay"} {
    set kept {}
    foreach name $problems {
      if {$name ni $asynchronous_inputs} { lappend kept $name }
    }
    set problems $kept
  }
  verdict $check $problems
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$mode ne "func"} {
  if {$failures} { exit 1 }
  exit 0
}

# macros
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name is turned [$inst getOrient]" }
  set grid [expr {round($macro_grid_y * $dbu)}]
  if {[$box yMin] % $grid} { lappend problems "$name is off the [format %.2f $macro_grid_y] um grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {![llength $macros]} { lappend problems "no macro found" }
verdict macros $problems

# supplies
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend problems "$net: $message" }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
verdict supplies $problems

# signal inputs
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} { lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
  }
}
verdict inputs $problems

if {$failures} { exit 1 }
