include = ["signoff/fkh.limits.toml", "signoff/fkh.bumps.toml"]
design = "eco/design.json"

# Release 1.2: the key SRAM port clock gates as an ECO on release 1.1's routed database
# (Makefile targets eco-gates and signoff). The design is the frozen RTL with eco/*.patch
# applied in build/eco/rtl; synth is the flow's synthesis of that RTL.

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["res_data[410]", "res_data[411]", "res_data[412]", "res_data[413]", "res_data[414]", "res_data[415]", "res_data[416]", "res_data[417]", "res_data[418]", "res_data[419]", "res_data[420]", "res_data[421]", "res_data[422]", "res_data[423]", "res_data[424]", "res_data[425]", "res_data[426]", "res_data[427]", "res_data[428]", "res_data[429]", "res_data[430]", "res_data[431]", "res_data[432]", "res_data[433]", "res_data[434]", "res_data[435]", "res_data[436]", "res_data[437]", "res_data[438]", "res_data[439]", "res_data[440]", "res_data[441]", "res_data[442]", "res_data[443]", "res_data[444]", "res_data[445]", "res_data[446]", "res_data[447]"]
reason = "bits 410 to 447 of the result word are reserved and always 0, as the interface defines them"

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

# Release 1.1's final database is the start: ports, pin shapes, pin order, outline and the
# place of every start cell are kept. Added cells (the gates, their tie cells and any repair
# buffer) change none of these, and sign-off fails an except entry that matches no change, so
# only the six removed leaf buffers are listed, by name. Every other start cell, the bank SRAMs'
# own clock buffers among them, stays frozen.
[frozen]
start = "build/fkh/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["sram_clock_buffer_6", "sram_clock_buffer_7", "sram_clock_buffer_8", "sram_clock_buffer_9", "sram_clock_buffer_10", "sram_clock_buffer_11"]
reason = "the six leaf buffers that clocked both ports of a key SRAM, and nothing else, are removed; their input nets now feed the new port clock gates"

# A bank SRAM clock buffer that moves must fail frozen.
[[fault]]
name = "moved_bank_clock_buffer"
build = "openroad -exit -no_init tests/faults/move_bank_clock_buffer.tcl"
fails = "frozen"

# A read gate that opens one cycle late must fail the bench.
[[fault]]
patch = "tests/faults/read_gate_late.patch"
build = "make eco-rtl"
fails = "bench"
