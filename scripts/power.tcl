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

# standard cells are every group but the macros
report_power -digits 5 > $out/${run}_power.txt
set rows [dict create]
set file [open $out/${run}_power.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set rows $group $total
  }
}
close $file
foreach group {Total Macro Pad} {
  if {![dict exists $rows $group]} { error "report_power has no $group row" }
}
set total [dict get $rows Total]
set macro [dict get $rows Macro]
set standard [expr {$total - $macro - [dict get $rows Pad]}]
set file [open $out/${run}_power.csv w]
puts $file "run,total_w,macro_w,standard_cell_w"
puts $file [format "%s,%.6e,%.6e,%.6e" $run $total $macro $standard]
close $file
