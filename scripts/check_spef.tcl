source flow/settings.tcl
foreach file [concat [kit_liberty $::env(CORNER)] [sram_liberty]] { read_liberty $file }
read_verilog $::env(NETLIST)
link_design fkh
read_spef $::env(SPEF)

# Every net that drives a load must have parasitics. Drivers without a load (the tree's dummy
# loads among them) have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { error "report_parasitic_annotation gave no count" }
set loaded {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
}
regexp {Found (\d+) partially unannotated drivers} $report -> partial
if {[llength $loaded] || $partial > 0} {
  error "[llength $loaded] loaded nets without parasitics ([lrange $loaded 0 9]), $partial partially annotated"
}
puts "PASS $::env(SPEF): read at $::env(CORNER) on the final netlist, every loaded net annotated ($count drivers without a load)"
