yosys -import
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# libraries
set ss_liberty [kit_liberty SS]
set flop_liberty [lindex [kit_liberty SS LVT] 0]
foreach file [concat $ss_liberty [sram_liberty]] {
  read_liberty -lib -overwrite $file
}
set dont_use {}
foreach pattern $dont_use_cells { lappend dont_use -dont_use $pattern }

# elaboration
# Arrays are kept as registers, because register files written through per-entry clock gates
# would otherwise become memories that memory_map cannot split by clock.
read_slang -j $::env(NUM_THREADS) --keep-hierarchy --no-implicit-memories --top fkh -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top fkh

# generic synthesis, hierarchy kept for the unit report
synth -top fkh -noabc
opt_clean -purge

# keep register names
splitnets
yosys rename -wire {t:$_*DFF*}
autoname {t:$_*DFF*}
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

# technology mapping
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set map_args {}
foreach file [kit_liberty SS $synth_flavors] { lappend map_args -liberty $file }
setundef -zero
abc -script [file normalize flow/abc_delay.script] -D $clock_period_ps -constr $build_dir/abc.constr \
  {*}$map_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
opt_clean -purge

# reports
set liberty_args {}
foreach file [concat $ss_liberty [sram_liberty]] { lappend liberty_args -liberty $file }
tee -q -o $report_dir/synth_hierarchy.txt stat {*}$liberty_args -top fkh
set units [lmap path [split [string trim [tee -q -s result.string select -list fkh/t:fkh_*]] "\n"] {
  string range $path 4 end
}]

flatten
opt_clean -purge
check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args

proc cell_names {args} {
  return [lmap path [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"] {
    string range $path 4 end
  }]
}

proc tally {names} {
  global units
  set counts [dict create top 0]
  foreach unit $units { dict set counts $unit 0 }
  foreach name $names {
    regsub {^\$flatten\\?} $name {} name
    set owner top
    foreach unit $units {
      if {[string first "$unit." $name] == 0} { set owner $unit; break }
    }
    dict incr counts $owner
  }
  return $counts
}

set all_cells [cell_names fkh/t:*]
set flops [cell_names fkh/t:DFF* fkh/t:SDF*]
set macros [cell_names fkh/t:fakeram* fkh/t:fakeregfile*]
set gates [cell_names fkh/t:ICG*]
set slvt [cell_names fkh/t:*_ASAP7_75t_SL]
set cells_by_unit [tally $all_cells]
set flops_by_unit [tally $flops]

set report [open $report_dir/synth_units.txt w]
puts $report [format "%-28s %8s %8s" unit cells flops]
foreach unit [lsort -dictionary [dict keys $cells_by_unit]] {
  puts $report [format "%-28s %8d %8d" $unit [dict get $cells_by_unit $unit] [dict get $flops_by_unit $unit]]
}
close $report

regexp {Chip area for module '\\fkh': ([0-9.]+)} [tee -q -s result.string stat {*}$liberty_args] -> total_area
set macro_area 0.0
foreach master $sram_masters {
  regexp {Chip area for module '\\fkh': ([0-9.]+)} [tee -q -s result.string stat {*}$liberty_args fkh/t:$master] -> area
  set macro_area [expr {$macro_area + $area}]
}
set standard_cells [expr {[llength $all_cells] - [llength $macros]}]
set logic_cells [expr {$standard_cells - [llength $flops] - [llength $gates]}]
set report [open $report_dir/synth_summary.txt w]
puts $report "instances       [llength $all_cells]"
puts $report "standard_cells  $standard_cells"
puts $report "flops           [llength $flops]"
puts $report "clock_gates     [llength $gates]"
puts $report "logic_cells     $logic_cells"
puts $report "macros          [llength $macros]"
puts $report [format "cell_area_um2   %.1f" [expr {$total_area - $macro_area}]]
puts $report [format "macro_area_um2  %.1f" $macro_area]
puts $report [format "slvt_share      %.3f" [expr {double([llength $slvt]) / $standard_cells}]]
close $report
if {[llength $slvt] > $slvt_share_limit * $standard_cells} {
  error "SLVT cells exceed [expr {int($slvt_share_limit * 100)}]% of the standard cells"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
