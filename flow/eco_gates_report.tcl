# Key SRAM clock pins and their gates at one corner, in a session of its own: clock arrival
# (late and early) at each SRAM clock pin and at the gate that drives it, the worst setup and
# hold slack into each gate's enable, and the worst hold slack into each key SRAM's inputs.
# It serves release 1.1's database (no gates) and the ECO's alike.
# usage: DB=... SPEF=... CORNER=SS|FF OUT=... openroad flow/eco_gates_report.tcl
source flow/common.tcl
open_stage $::env(DB) 1 $::env(CORNER)
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
puts $out "corner $::env(CORNER), database $::env(DB)"
puts $out [format "%-40s %9s %9s %-32s %9s %9s %9s %9s" sram_pin late_ps early_ps driver \
  drv_in_late drv_in_early ena_setup ena_hold]

proc slack_of {pins delay} {
  set ends [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
  if {![llength $ends]} { return "-" }
  format %.1f [get_property [lindex $ends 0] slack]
}

foreach sram [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set name [get_full_name $sram]
  foreach port {wclk rclk} {
    set pin [get_pins $name/$port]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set cell [get_cells -of_objects $driver]
    set clock_in [lindex [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"] 0]
    set enable [get_pins -quiet [get_full_name $cell]/ENA]
    set setup [expr {[llength $enable] ? [slack_of $enable max] : "-"}]
    set hold [expr {[llength $enable] ? [slack_of $enable min] : "-"}]
    puts $out [format "%-40s %9.1f %9.1f %-32s %9.1f %9.1f %9s %9s" $name/$port \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      "[get_full_name $cell] ([get_property $cell ref_name])" \
      [get_property $clock_in arrival_max_rise] [get_property $clock_in arrival_min_rise] $setup $hold]
  }
}

puts $out ""
puts $out [format "%-40s %9s %9s" sram input_setup input_hold]
foreach sram [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set inputs [get_pins -of_objects $sram -filter "direction == input && name !~ *clk"]
  puts $out [format "%-40s %9s %9s" [get_full_name $sram] [slack_of $inputs max] [slack_of $inputs min]]
}
close $out
