# core clock
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models are characterized at the typical corner only, so their delays carry 10%
# instead of 5%, and their setup and hold times grow by 10% in both checks.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Functional mode holds the scan enable low, which selects the data input of every scan flop,
# opens no clock gate and leaves the SRAM enables to the logic.
set_case_analysis 0 [get_ports scan_en]

# drive and load
# A timing view leaves the clock port without a driving cell, which its user supplies.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# descriptor link
set_input_delay {*}$outside -max 410 [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$outside -min 0 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$outside -max 360 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# result link
set_input_delay {*}$outside -max 410 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 360 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]

# scan pins
# Only the tester drives and reads these, in shift mode. Here they get half the core period so
# that no endpoint is left unconstrained.
set_input_delay {*}$outside -max 455 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The scan outputs are read only by the tester in shift mode and are left open in
# functional use, so their paths are not timed here.
set_false_path -to [get_ports {scan_out[*]}]
# The scan inputs reach only the SI pins of the first flop in each chain, which scan_en at 0
# deselects, so their paths are not timed here either.
set_false_path -from [get_ports {scan_in[*]}]

# reset
# rst_n is asynchronous. Its fall clears both synchronizer stages at once, and the internal reset
# they drive reaches every register and SRAM input that takes it, and it gates desc_ready and
# res_valid low. OpenSTA times a path through a clear pin only with the
# variable below set, so it is set here for every tool that reads these constraints.
set ::sta_preset_clear_arcs_enabled 1

# Every path from rst_n is bounded to one core period: to both stages' clear pins, and through
# their clear arcs to each endpoint of the internal reset, so that assertion takes effect
# within a cycle. Release is retimed by the synchronizer, so there is no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# desc_ready and res_valid fall with rst_n. The bound less their 360 ps output delay leaves
# 549 ps to the ports, so no transfer completes at a clk edge that the fall of rst_n leads by
# one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {desc_ready res_valid}]
