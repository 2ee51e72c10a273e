# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![routed design, run r08](runs/img/r08_route_small.png)

Routed design of run r08 (flow of commit 6fa67f3): three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge.

## Status

The design is not signed off. The latest run, r08 (a clean clone of commit 4e86f1a, flow finished at commit 6fa67f3, `runs/r08_closure_pass.rst`), gave SIGNOFF FAIL with 23 checks passed. Its misses are small and each stands in `signoff/pending` with its figure: setup misses by 0.2 ps on one endpoint, hold at FF by 7.0 ps on three scan-chain SI pins, port skew at SS by 1.5 ps, and VSS IR drop is 2.84% against 2.4%. Release 1.0 has not been made. The RTL is frozen at commit a325570, and commit 27fb1b5 changed it once after the freeze, cycle-exact and proved so, because sign-off's `rtl` check could not read its register arrays. The outline is frozen at a core of 247.536 x 155.52 um (die 251.856 x 159.84 um, 40,256.7 um2).

Figures below come from run r08's sign-off unless the row says otherwise.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup, func (SS / TT / FF) | slack not negative | -0.2 / +149.0 / +216.0 ps | 6fa67f3, r08 sign-off |
| hold, func (SS / TT / FF) | slack not negative | +7.8 / -0.9 / -7.0 ps (three SI pins) | 6fa67f3, r08 sign-off |
| setup, shift (SS) | slack not negative | +900.4 ps | 6fa67f3, r08 sign-off |
| hold, shift (SS / TT / FF) | slack not negative | +7.8 / -0.9 / -7.0 ps, the same SI pins; every path from `scan_en` and `scan_in` meets | 6fa67f3, r08 sign-off |
| port skew | within 45.5 ps of the mean arrival | 47.0 ps at SS (16 of 1,073 over), 34.1 at TT, 30.4 at FF | 6fa67f3, r08 sign-off |
| clock slew (TT) | at most 60 ps | 50.1 ps, none over (104 ps in r06) | 6fa67f3, r08 sign-off |
| data slew | at most 320 ps | 288 ps worst, none over (454 ps in r06) | 6fa67f3, r08 sign-off |
| latency without bank contention | at most 13 cycles | 11 cycles | 6fa67f3, r08 sign-off, bench `latency` |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 | 6fa67f3, r08 sign-off, bench `workload` |
| rate on one flow | 250 keys per 1,000 cycles | 250 | 6fa67f3, r08 sign-off, bench `single_flow` |
| instances | 100,000 at most (plan about 50,000) | 56,740 synthesized, 69,261 placed with taps, buffers and trees | 6fa67f3, r08 |
| outline | 1.6:1 at 52% utilization; die at most 40,257 um2 | core 247.536 x 155.52 um; 50.3% | 6fa67f3, r08 |
| cell and macro area | | 9,328.9 um2 cells, 214.7 um2 taps, 9,831.4 um2 macros | 6fa67f3, r08 |
| global route overflow | 0 | 0 | 4e86f1a, r08 |
| detailed route and DRC | no violation | 0 router markers; the DRC deck passes | 6fa67f3, r08 sign-off |
| rtl, equiv, LVS, routing, placement, grid, structure, crossings, gatesim | pass | pass | 6fa67f3, r08 sign-off |
| static IR drop | at most 2.4% at measured full load | VDD 2.32% (14.6 mV), VSS 2.84% (17.9 mV) | 6fa67f3, r08 sign-off |
| power, workload at SS | | 86.3 mW in sign-off, of which 62.8 mW macros | 6fa67f3, r08 sign-off |
| coverage | 90% of lines and branches | 332 of 332 lines, 125 of 125 branches | 6fa67f3, r08 sign-off |
| mutants | sign-off bars | 30 of 30, 20 of 20 in control logic (two set aside by sign-off's rule) | 6fa67f3, r08 sign-off |

The project's own checks on r08's routed netlist, run by `make signoff` after the sign-off run, all passed:

| check | specification | measured | commit, run |
|---|---|---|---|
| idle and quarter-load power | at most 15% and 40% of full load (standard cells) | 9.8% (2.30 mW) and 33.4% (7.84 mW) of 23.48 mW | 6fa67f3, r08, `make power-reports` |
| SRAMs enabled while idle | none | none | 6fa67f3, r08, `scripts/idle_sram.py` |
| flops behind clock gates | at least 92% | 97.85% (8,242 of 8,423) | 6fa67f3, r08, `scripts/cell_shares.tcl` |
| SLVT cells | at most 35% | 0.76% (529 of 69,261) | 6fa67f3, r08, `scripts/cell_shares.tcl` |
| scan chains | 16, balanced within one flop | 16; the shift simulation passes on the routed netlist (1,118 shift cycles) | 6fa67f3, r08, `scripts/scan_shift.sh` |
| four-state reset simulation | no control output unknown after reset | passes | 6fa67f3, r08, `scripts/xcheck.sh` |
| floorplan and scan targets | as the specification sets them | every item passes | 6fa67f3, r08, `scripts/check_floorplan.tcl` |
| hand-off views | each read back in its consuming tool; the checks fail on broken copies | every view reads back; every broken copy is rejected | 6fa67f3, r08, `make views views-bad liberty-budget-bad` |

SRAM power and every timing path through an SRAM rest on the kit's abstract, typical-only SRAM views, so those figures are estimates. The hand-off views of r08 (GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners, SDC of both modes) were built by `make views` and each read back; `doc/integration.rst` gives the integration notes, `runs/power_reports.rst` the three power reports, and `runs/img/ir_VDD.png` and `runs/img/ir_VSS.png` the IR maps.

Closed:
- The whole RTL at full size, one module per file. `scripts/equiv_rtl.sh` proves the one change after the freeze against the frozen units in CI.
- The testbench with its sequential reference model. All ten runs pass in sign-off, on the RTL, the synthesized and the routed netlist.
- The make-driven flow from synthesis to GDS with content-hash restarts: scan swap and stitch, the `scan_en` tree, the clock tree with the SRAM lead, repair at SS and FF in both modes after the tree and at global route, detailed route, the ECO stage on extracted wires, fill, extraction, the stream, and the hand-off views with their read-back checks.
- Issue classes closed in r08: the `rtl` check, shift-mode hold from `scan_en`, clock slew and data slew (`runs/t07_*.rst`).
- CI: sign-off's lock, design, bench, mutants and coverage; lint; the RTL equivalence proof and its bad case; the four-state check; the flow through global placement with its checks; `signoff run --early`; the floorplan and scan check; every own check against its bad input.

Open (each in `signoff/pending` or below):
- Setup -0.2 ps and hold -7.0 ps (FF) after the ECO. The ECO repaired both on the routed wires, and its route, which routes every wire again from the guides because the incremental route stalled, moved the slack back. A repair round after the ECO route is the next step.
- Port skew at SS, 47.0 ps against 45.5 ps on 16 port registers. The tree stage's leaf splits lightened port-register leaves that the tree builder had balanced; the splits should leave the port registers' branch alone.
- IR drop on VSS, 2.84% against 2.4%, at the clock buffer of the eastmost key SRAM. Centring the key row on a bump column met the map but cost 107 ps of setup (run r07), so the row stays at the east edge; four floorplan trials are in `runs/t07_ir_floorplan.rst`.
- The `record` check: runs/signoff.csv still holds r06's figures. The next run with `SIGNOFF_RECORD=1 make signoff` writes r08's successor.
- `make signoff` has not yet run once, uninterrupted, from a clean checkout: r08 was restarted twice after fixes that it showed.
- Lint still needs `-Wno-MULTIDRIVEN` for `u_reorder.work` and `u_reorder.slot_bank`, packed vectors written per slot from eight group-clock processes.
- Two mutants are set aside by sign-off's rule and caught by no test: the readback-select term in `fkh_config` and the scan-enable term of the key SRAM write. Both show only while `scan_en` is high, and a reset must follow scan use, so no port test can show them (the `reset` run now applies that sequence).
- The key SRAMs are clocked from the ungated root, which the abstract SRAM view charges at about 5.9 mW each in idle. The standard-cell idle ratio does not count it.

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
