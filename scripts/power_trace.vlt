`verilator_config
// trace the slice only: the bench's own variables are not needed for power
tracing_off -file "tb/fkh_tb.sv"
tracing_off -file "tb/fkh_model_pkg.sv"
