source flow/settings.tcl
set out $::env(OUT_DIR)
set run $::env(RUN)

foreach file [concat [kit_liberty SS] [sram_liberty]] { read_liberty $file }
read_db $::env(ODB)
read_sdc constraints/fkh_func.sdc
source $platform_dir/setRC.tcl
if {$::env(SPEF) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
read_vcd -scope fkh_power_dump/bench/dut $out/$run.vcd

# every pin of the netlist must take its activity from the dump
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "report_activity_annotation gave no unannotated count"
}
set file [open $out/${run}_annotation.txt w]
puts $file [string trim $annotation]

# Activity propagation does not cross the clock-to-output arcs of the SRAMs, so their data
# outputs and the cells behind them keep no activity although the dump holds theirs.
# Those pins are counted here by the origin of the activity that report_power uses.
set origins [dict create]
foreach cell [get_cells *] {
  set kind [expr {[string match fake* [get_property $cell ref_name]] ? "macro" : "standard"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    dict incr origins "$kind [lindex [get_property $pin activity] 2]"
  }
}
dict for {key count} $origins { puts $file "output $key $count" }
close $file
if {$unannotated > 0} {
  error "$unannotated pins have no activity in $out/$run.vcd (see ${run}_annotation.txt)"
}

# power by group
sta::redirect_string_begin
report_power -digits 5
set report [sta::redirect_string_end]
set file [open $out/${run}_power.txt w]
puts $file $report
close $file
set rows [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set rows $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $rows $group]} { error "report_power has no $group row" }
}
set file [open $out/${run}_groups.csv w]
puts $file "group,internal_w,switching_w,leakage_w,total_w"
dict for {group values} $rows { puts $file [join [concat [string tolower $group] $values] ,] }
close $file

# standard cells are every group but the macros
set total [lindex [dict get $rows Total] 3]
set macro [lindex [dict get $rows Macro] 3]
set standard [expr {$total - $macro - [lindex [dict get $rows Pad] 3]}]
set file [open $out/${run}_power.csv w]
puts $file "run,total_w,macro_w,standard_cell_w"
puts $file [format "%s,%.6e,%.6e,%.6e" $run $total $macro $standard]
close $file

# SRAMs by the abstract view
# With the SRAM disabled, the view's internal power is what its clock pin draws.
set file [open $out/${run}_srams.csv w]
puts $file "master,count,internal_w,switching_w,leakage_w,total_w"
foreach master $sram_masters {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sums [lmap sum $sums value [sta::instance_power $cell [sta::cmd_scene]] { expr {$sum + $value} }]
  }
  puts $file [join [concat $master [llength $cells] $sums] ,]
}
close $file

