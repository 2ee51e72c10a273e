source flow/settings.tcl
foreach file [concat [kit_liberty $::env(CORNER)] [sram_liberty]] { read_liberty $file }
read_verilog $::env(NETLIST)
link_design fkh
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# worst fall of rst_n to each flow control output
set failed 0
foreach port {desc_ready res_valid} {
  set paths [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $port]]
  if {![llength $paths]} { error "$::env(SDC) at $::env(CORNER): no path from rst_n to $port" }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s %s rst_n to %s: %.1f ps, slack %.1f ps" $verdict [file tail $::env(SDC)] $::env(CORNER) \
    $port $arrival $slack]
}
if {$failed} { error "the rst_n bound is missed" }
