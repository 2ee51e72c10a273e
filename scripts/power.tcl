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

# standard cells are every group but the macros
report_power > $out/${run}_power.txt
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
