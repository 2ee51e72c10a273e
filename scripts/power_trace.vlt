`verilator_config
// Tracing any net of the slice makes Verilator try to localize the bench variables that drive
// its ports and stop with an internal error (V3Localize), so they are made public.
public_flat_rd -module "fkh_tb" -var "*"

// the slice only
tracing_off -scope "*"
tracing_on -scope "fkh_power_dump.bench.dut*"
