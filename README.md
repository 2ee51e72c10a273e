# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![routed design, run r06](runs/img/r06_route_small.png)

Routed design of run r06 (flow of commit e8fcc5a): three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge.

## Status

The design is not signed off. The RTL is frozen at commit a325570, and the outline is frozen at a core of 247.536 x 155.52 um (die 251.856 x 159.84 um), derived in the specification from the routed areas of run r04. Two passes of the frozen RTL were routed and streamed with no router marker and taken through a whole `signoff run`. The latest, run r06 (flow of commit e8fcc5a, sign-off at commit a43f1a2, `runs/r06_flow_fixes.rst`), gave SIGNOFF FAIL with 22 checks passed. Every miss stands in `signoff/pending` with its figure. Run r05 (`runs/r05_frozen_pass.rst`) was the first whole run.

Figures below come from run r06 unless the row says otherwise.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup, func (SS / TT / FF) | slack not negative | +0.6 / +163.5 / +221.4 ps | e8fcc5a, r06 sign-off |
| hold, func (SS / TT / FF) | slack not negative | +7.6 / +0.5 / -6.1 ps (one SI pin) | e8fcc5a, r06 sign-off |
| setup, shift (SS) | slack not negative | +2,948.6 ps | e8fcc5a, r06 sign-off |
| hold, shift (SS / TT / FF) | slack not negative | -44.3 / -41.4 / -38.0 ps, `scan_en` to SE pins | e8fcc5a, r06 sign-off |
| port skew | within 45.5 ps of the mean arrival | 27.8 ps at SS, 16.9 at TT, 13.5 at FF | e8fcc5a, r06 sign-off |
| clock slew (TT) | at most 60 ps | 104 ps worst, 33 pins over (131 ps and 48 pins in r05) | e8fcc5a, r06 sign-off |
| data slew | at most 320 ps | 454 ps worst, 51 pins over at SS | e8fcc5a, r06 sign-off |
| SRAM clock lead at FF | positive, hold met at the SRAM pins | 13.1 to 55.0 ps; SRAM-pin hold +14.3 to +48.7 ps | e8fcc5a, r06 final report |
| latency without bank contention | at most 13 cycles | 11 cycles | ff455d7, bench `latency` |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 | ff455d7, bench `workload` |
| rate on one flow | 250 keys per 1,000 cycles | 250 | ff455d7, bench `single_flow` |
| instances | 100,000 at most (plan about 50,000) | 57,610 synthesized, 69,750 placed with taps, buffers and tree | e8fcc5a, r06 |
| outline | 1.6:1 at 52% utilization | core 247.536 x 155.52 um from r04's areas; 50.6% with the frozen RTL | 77e233c; r06 |
| cell and macro area | | 9,414.7 um2 cells, 214.7 um2 taps, 9,831.4 um2 macros | e8fcc5a, r06 |
| global route overflow | 0 | 0 (21.7% usage) | e8fcc5a, r06 |
| detailed route and DRC | no violation | 0 router markers; the DRC deck passes | e8fcc5a, r06 sign-off |
| LVS, routing, placement, grid, structure, equiv, crossings | pass | pass | e8fcc5a, r06 sign-off |
| static IR drop | at most 2.4% at measured full load | VDD 2.27% (14.3 mV), VSS 2.98% (18.7 mV) | e8fcc5a, r06 sign-off |
| power, workload at SS | | 84.71 mW total in sign-off; 23.78 mW of standard cells in the own runs | e8fcc5a, r06 |
| idle and quarter-load power | at most 15% and 40% of full load (standard cells) | 10.0% (2.37 mW) and 33.5% (7.97 mW) | e8fcc5a, r06, `scripts/power.sh` |
| SRAMs enabled while idle | none | none (12 SRAMs, 9 enables read) | e8fcc5a, r06, `scripts/idle_sram.py` |
| flops behind clock gates | at least 92% | 97.85% (8,242 of 8,423) | e8fcc5a, r06, `scripts/cell_shares.tcl` |
| SLVT cells | at most 35% | 0.67% (468 of 69,750) | e8fcc5a, r06, `scripts/cell_shares.tcl` |
| scan chains | 16, balanced within one flop | 16; own shift simulation passes on the routed netlist (1,118 shift cycles) | e8fcc5a, r06, `scripts/scan_shift.sh` |
| coverage | 90% of lines and branches | 336 of 336 lines, 125 of 125 branches | e8fcc5a, r06 sign-off |
| mutants | sign-off bars | 28 of 30, 19 of 20 in control logic | e8fcc5a, r06 sign-off |

The IR maps of both rails are `runs/img/r06_ir_VDD.png` and `runs/img/r06_ir_VSS.png`, drawn by `scripts/ir_picture.py` from the sign-off node voltages. The LEF and the Liberty views at SS and FF (each from a session with one corner loaded) were written for r05; the netlist, SPEF and SDC views are copies that `make views` makes. SRAM power and every timing path through an SRAM rest on the kit's abstract, typical-only SRAM views, so those figures are estimates.

Closed:
- The whole RTL at full size, one module per file, frozen at a325570 (`doc/specification.rst`, section Verification, RTL freeze). From the freeze on, an RTL change needs a reason from a report, a review or a failing test.
- The testbench with its sequential reference model. All ten runs pass in sign-off, on the RTL, the synthesized and the routed netlist (gatesim 20 of 20).
- The make-driven flow from synthesis to GDS with content-hash restarts: scan swap and stitch, the clock tree with the SRAM lead, repair at SS and FF after the tree and again at global route, detailed route, fill, extraction, the stream with the platform's layer map, and the hand-off views.
- `make signoff`, which runs the whole `signoff run` and the own checks on the final database (`scripts/signoff_level.sh`). It has not yet been run end to end from a clean checkout; its parts were run one by one on r05 and r06.
- CI: sign-off's lock, design, bench, mutants and coverage; lint; the four-state check; the flow through global placement with its checks; `signoff run --early`; the floorplan and scan check; every own check against its bad input.

Open (each in `signoff/pending` or below):
- Shift-mode hold from `scan_en` to the SE pins (-44.3 ps at SS). Functional mode holds `scan_en` at 0, so no repair sees these paths; they need the treatment that fixed the scan inputs in r06.
- One FF hold miss (-6.1 ps), 51 slew and 33 clock-slew violations after detailed routing. The flow repairs nothing on routed wires: an ECO on the routed r05 database was tried and its incremental detailed route diverged (1.6 million markers), see `runs/r05_frozen_pass.rst`.
- IR drop on VSS, 2.98% against 2.4%, at the east end of the key SRAM row. The grid or the bump phase must change in the next floorplan.
- `rtl`: sign-off cannot read the RTL's unpacked register arrays (a tool limitation). No own check stands in yet. A Yosys equivalence proof of the RTL against the synthesized netlist left 10,298 of 10,316 points unproven and was stopped; sign-off's `equiv` check covers the synthesized against the routed netlist.
- Mutant survivors: the readback-select term in `fkh_config` (kind 14 is malformed and never loads the readback register, so it shows only with `scan_en` high), the scan-enable term of the key SRAM write (seen only at the macro pins with `scan_en` high) and the credit reset in `fkh_dispatch` (overridden out of reset; the prover cannot model the RTL's memories).
- The power runs leave 142 standard-cell outputs and the SRAM data outputs without activity, because OpenROAD does not carry the dump's activity across the SRAMs' clock-to-output arcs, so full-load power reads slightly low.
- The key SRAMs are clocked from the ungated root, which the abstract SRAM view charges at about 5.9 mW each in idle. Their own clock gate would save it; the standard-cell idle ratio does not count it.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture), Python 3 with NumPy (for the IR pictures), rumur (Debian package, for `make model` only) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

    scripts/run_checks.sh

It takes about ten minutes at four threads. `.ci/run` installs what is missing and runs it.

## Make targets

`make synth`, `floorplan`, `scan`, `place`, `repair`, `detail`, `cts`, `cts-repair`, `grt`, `route`, `eco`, `fill`, `final`, `gds` (each restarts from the stage whose inputs changed), the hand-off views `views` (`gds-view`, `lef`, `liberty-ss`, `liberty-ff`, `netlist`, `spef-ss`, `spef-ff`, `sdc-func`, `sdc-shift`, each read back in the tool that consumes it), `power-reports`, `ir-maps` and `pin-map`, the views' bad-input checks `views-bad` and `liberty-budget-bad`, `signoff` (the whole sign-off run and the own checks on the final database), and `ci`, `early`, `check-floorplan`, `check-floorplan-bad`, `scan-shift` and `model`. `BUILD_DIR` (default `build/fkh`, which sign-off reads) and `NUM_THREADS` (default 4) are set on the command line, and `ROUTE_LOCK` names a lock file that keeps the ECO's detailed route apart from other routes on a shared machine. A pass from synthesis to GDS takes about 100 minutes on 12 threads and about 30 GB in detailed routing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAMs and the ICG cell |
| `tb/` | testbench, reference model, four-state, scan shift and power-dump benches |
| `model/` | Murphi models of the bank ordering protocol |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | test command, CI flow checks and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for the project |
