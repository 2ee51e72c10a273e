source flow/settings.tcl
foreach file [concat [kit_liberty SS] [sram_liberty]] { read_liberty $file }
read_verilog $::env(NETLIST)
link_design fkh

# every scan flop of the netlist sits in one of the chains that the flow recorded
set chains 0
set chained 0
set file [open $::env(CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain\s+\d+\s+(\d+)} $line -> length]} {
    incr chains
    incr chained $length
  }
}
close $file
set scan_flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
set srams [llength [get_cells -filter "ref_name =~ fake*" *]]
set cells [llength [get_cells *]]
if {$chains != $scan_chains || $scan_flops != $chained} {
  error "$scan_flops scan flops against $chained in $chains chains"
}
puts "PASS $::env(NETLIST): linked, $cells instances, $srams SRAMs, $scan_flops scan flops in $chains chains"
