source flow/common.tcl
open_stage $build_dir/6_final.odb 1 FF
read_spef $build_dir/6_final.spef

# hold at the fast corner, alone in its session
hold_report 6_final_ff

# SRAM clock lead
# The lead is the launching register's clock arrival less the SRAM's, taken from the worst
# hold path into each SRAM.
set report [open $report_dir/6_final_ff_sram_lead.txt w]
puts $report [format "%-40s %9s %9s %8s %9s" sram launch_ps sram_ps lead_ps hold_ps]
foreach sram [get_cells -filter "ref_name =~ fake*" *] {
  set inputs [get_pins -of_objects $sram -filter "direction == input && name !~ *clk"]
  sta::redirect_string_begin
  report_checks -path_delay min -to $inputs -format full -digits 1
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text]
  set slack ""
  regexp {([-0-9.]+)\s+slack} $text -> slack
  if {[llength $latencies] < 4} continue
  set launch [lindex $latencies 1]
  set capture [lindex $latencies 3]
  puts $report [format "%-40s %9.1f %9.1f %8.1f %9s" [get_full_name $sram] $launch $capture \
    [expr {$launch - $capture}] $slack]
}
close $report
