source flow/settings.tcl
foreach file [concat [kit_liberty SS] [sram_liberty]] { read_liberty $file }
read_verilog $::env(NETLIST)
link_design fkh
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc timing_summary {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set findings [lsort [split [string trim [sta::redirect_string_end]] "\n"]]
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $findings]
}

# write
# write_sdc resolves every reference pin and collection, so the view reads without the
# helpers that the committed constraints source.
# write_sdc leaves out the clear arc search that the committed constraints turn on, without
# which no tool times rst_n to desc_ready and res_valid, so the view sets it again.
if {[info exists ::env(OUT)]} {
  write_sdc -no_timestamp -digits 4 $::env(OUT)
  if {$::sta_preset_clear_arcs_enabled} {
    set file [open $::env(OUT) a]
    puts $file "set ::sta_preset_clear_arcs_enabled 1"
    close $file
  }
  set file [open $::env(SUMMARY_FILE) w]
  puts $file [timing_summary]
  close $file
  exit
}

# read back: the worst setup and hold slack and the check_setup findings of the committed
# constraints
set file [open $::env(SUMMARY_FILE)]
lassign [read $file] setup hold findings
close $file
lassign [timing_summary] view_setup view_hold view_findings
if {abs($view_setup - $setup) > 0.1 || abs($view_hold - $hold) > 0.1 || $view_findings ne $findings} {
  puts [format "FAIL %s: worst setup %.1f and hold %.1f ps against %.1f and %.1f from the committed constraints" \
    $::env(SDC) $view_setup $view_hold $setup $hold]
  puts "check_setup findings of the view:\n[join $view_findings \n]\nof the committed constraints:\n[join $findings \n]"
  error "$::env(SDC) does not reproduce the committed constraints"
}
puts [format "PASS %s: worst setup %.1f ps and hold %.1f ps at SS, and %d lines of check_setup, as from the committed constraints" \
  $::env(SDC) $view_setup $view_hold [llength $findings]]
