# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every pin at half the shift period, scan_en free
set synchronous_inputs [get_ports {desc_data[*] desc_valid res_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $synchronous_inputs
set_input_delay {*}$outside -min 0 $synchronous_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n is asynchronous. Its fall clears both synchronizer stages at once, and the internal reset
# they drive reaches every register and SRAM input that takes it, and it gates desc_ready and
# res_valid low. OpenSTA times a path through a clear pin only with the
# variable below set, so it is set here for every tool that reads these constraints.
set ::sta_preset_clear_arcs_enabled 1

# Every path from rst_n is bounded to one core period as in functional mode: to both stages'
# clear pins, and through their clear arcs to each endpoint of the internal reset. Release is
# retimed by the synchronizer, so there is no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# desc_ready and res_valid fall with rst_n. Their output delay is half the shift period here,
# so their bound is one shift period, which leaves 5,000 ps to the ports.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {desc_ready res_valid}]
