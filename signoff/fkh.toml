include = ["signoff/fkh.limits.toml", "signoff/fkh.bumps.toml"]
design = "design.json"

[files]
synth = "build/fkh/1_synth.v"
odb = "build/fkh/6_final.odb"
gds = "build/fkh/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fkh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fkh_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, asserted at once and released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

# bump feed points: signoff/fkh.bumps.toml
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
