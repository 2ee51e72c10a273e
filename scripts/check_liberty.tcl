set library $::env(LIB)
set period $::env(PERIOD_PS)
set arrival $::env(ARRIVAL_PS)
set input_budget $::env(INPUT_DELAY_PS)
set output_budget $::env(OUTPUT_DELAY_PS)
set tolerance $::env(TOLERANCE_PS)
set wrapper $::env(WRAPPER)

# wrapper around the model, with the final netlist's ports
set netlist [open $::env(NETLIST)]
set ports {}
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*(wire|\w+_ASAP7_75t_\w+|fake\w+)\s} $line]} {
    break
  }
}
close $netlist
if {![llength $ports]} { error "no ports found in $::env(NETLIST)" }
set file [open $wrapper w]
puts $file "module fkh_model_top ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  fkh u_fkh ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $file "endmodule"
close $file

read_liberty $library
read_verilog $wrapper
link_design fkh_model_top
foreach port $ports {
  if {![llength [get_pins -quiet u_fkh/$port*]]} { error "$library has no pin $port" }
}

# port budgets at the clock pin
# The notes give the budgets against the mean clock arrival at the block's registers, and the
# model's arcs start at its clock pin, so the arrival moves into the delays.
create_clock -name core_clk -period $period [get_ports clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup $::env(UNCERTAINTY_PS) [get_clocks core_clk]
set_input_delay -clock core_clk -max [expr {$arrival + $input_budget}] [get_ports {desc_data[*] desc_valid res_ready}]
set_output_delay -clock core_clk -max [expr {$output_budget - $arrival}] [get_ports {res_data[*] res_valid desc_ready}]
set_load $::env(LOAD_FF) [all_outputs]

# worst path from the descriptor data and to the result data
set failed 0
foreach {label option ports point} {input -from desc_data* startpoint output -to res_data* endpoint} {
  set paths [find_timing_paths -path_delay max $option [get_ports $ports] -sort_by_slack]
  if {![llength $paths]} { error "$library gives no $label arc on the data link" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set verdict [expr {$slack >= -$tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s: worst %s slack %.1f ps against the budget at %s (tolerance %.1f ps)" $verdict $library \
    $label $slack [get_full_name [get_property $path $point]] $tolerance]
}
if {$failed} { error "$library disagrees with the port budgets" }

# reset to the flow control outputs
# The output delays above hold the clock arrival back, which the bound gives back, so the arc
# is held to the port timing's rst_n bound less the output budget, as in the block's own timing.
set_max_delay [expr {$period - $arrival}] -from [get_ports rst_n] -to [get_ports {desc_ready res_valid}]
foreach port {desc_ready res_valid} {
  set paths [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $port]]
  if {![llength $paths]} { error "$library has no arc from rst_n to $port" }
  set slack [get_property [lindex $paths 0] slack]
  set verdict [expr {$slack >= -$tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s: rst_n to %s slack %.1f ps against one core period less the output budget (tolerance %.1f ps)" \
    $verdict $library $port $slack $tolerance]
}
if {$failed} { error "$library misses the rst_n bound" }
