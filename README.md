# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![routed design, run r08](runs/img/r08_route_small.png)

Routed design of run r08 (flow of commit 6fa67f3): three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge. Run r09's layout differs only by the ECO's cells.

## Status

The design is not signed off, and release 1.0 has not been made. The latest run, r09, ran `SIGNOFF_RECORD=1 make signoff` once, uninterrupted, on a clean clone of commit 9e07992 with an empty build folder (`runs/r09_closure_pass.rst`). It gave SIGNOFF FAIL with 24 checks passed: setup misses by 15.4 ps on two endpoints, hold at FF by 8.6 ps on 420 descriptor inputs (by 3.4 ps at TT), clock slew at TT reaches 71.8 ps on five pins, and VSS IR drop is 2.84% against 2.4% (listed in `signoff/pending`). Port skew, which r08 missed, now passes at every corner. Commit 4d06b80 answers the three timing misses in the flow (a second ECO round with an incremental route, the descriptor inputs' hold repaired with sign-off's margin, leaves split above 40 um); no run has taken it through yet. The RTL is frozen at commit a325570, and commit 27fb1b5 changed it once after the freeze, cycle-exact and proved so, because sign-off's `rtl` check could not read its register arrays. The outline is frozen at a core of 247.536 x 155.52 um (die 251.856 x 159.84 um, 40,256.7 um2).

Figures below come from run r09's sign-off (flow and sign-off at commit 9e07992) unless the row says otherwise.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup, func (SS / TT / FF) | slack not negative | -15.4 / +170.0 / +230.0 ps | 9e07992, r09 sign-off |
| hold, func (SS / TT / FF) | slack not negative | +4.5 / -3.4 / -8.6 ps (descriptor inputs) | 9e07992, r09 sign-off |
| setup, shift (SS) | slack not negative | +900.4 ps | 9e07992, r09 sign-off |
| hold, shift (SS / TT / FF) | slack not negative | +4.5 / -3.4 / -8.6 ps, the same descriptor inputs | 9e07992, r09 sign-off |
| port skew | within 45.5 ps of the mean arrival | 31.8 ps at SS, 30.1 at TT, 28.4 at FF (47.0 at SS in r08) | 9e07992, r09 sign-off |
| clock slew (TT) | at most 60 ps | 71.8 ps, 5 of 8,423 pins over (50.1 ps in r08) | 9e07992, r09 sign-off |
| data slew | at most 320 ps | none over | 9e07992, r09 sign-off |
| latency without bank contention | at most 13 cycles | 11 cycles | 9e07992, r09 sign-off, bench `latency` |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 | 9e07992, r09 sign-off, bench `workload` |
| rate on one flow | 250 keys per 1,000 cycles | 250 | 9e07992, r09 sign-off, bench `single_flow` |
| instances | 100,000 at most (plan about 50,000) | 56,740 synthesized, 69,168 placed with taps, buffers and trees | 9e07992, r09 |
| outline | 1.6:1 at 52% utilization; die at most 40,257 um2 | core 247.536 x 155.52 um; 50.3% | 9e07992, r09 |
| cell and macro area | | 9,323.7 um2 cells, 9,831.4 um2 macros | 9e07992, r09 |
| detailed route and DRC | no violation | 0 router markers; the DRC deck passes | 9e07992, r09 sign-off |
| rtl, equiv, LVS, routing, placement, grid, structure, crossings, gatesim | pass | pass | 9e07992, r09 sign-off |
| static IR drop | at most 2.4% at measured full load | VDD 2.32% (14.6 mV), VSS 2.84% (17.9 mV) | 9e07992, r09 sign-off |
| power, workload at SS | | 86.3 mW in sign-off, of which 62.8 mW macros | 9e07992, r09 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | 9e07992, r09 sign-off |
| mutants | sign-off bars | 100%, and 100% in control logic (two set aside by sign-off's rule) | 9e07992, r09 sign-off |

The project's own checks on r09's routed netlist, run by `make signoff` after the sign-off run, all passed:

| check | specification | measured | commit, run |
|---|---|---|---|
| idle and quarter-load power | at most 15% and 40% of full load (standard cells) | 9.8% and 33.4% of 23.45 mW | 9e07992, r09, `make power-reports` |
| SRAMs enabled while idle | none | none | 9e07992, r09, `scripts/idle_sram.py` |
| flops behind clock gates | at least 92% | 97.85% (8,242 of 8,423) | 9e07992, r09, `scripts/cell_shares.tcl` |
| SLVT cells | at most 35% | 0.81% (561 of 69,168) | 9e07992, r09, `scripts/cell_shares.tcl` |
| scan chains | 16, balanced within one flop | 16; the shift simulation passes on the routed netlist | 9e07992, r09, `scripts/scan_shift.sh` |
| four-state reset simulation | no control output unknown after reset | passes | 9e07992, r09, `scripts/xcheck.sh` |
| floorplan and scan targets | as the specification sets them | every item passes | 9e07992, r09, `scripts/check_floorplan.tcl` |
| hand-off views | each read back in its consuming tool; the checks fail on broken copies | every view reads back; every broken copy is rejected | 9e07992, r09, `make views views-bad liberty-budget-bad` |

SRAM power and every timing path through an SRAM rest on the kit's abstract, typical-only SRAM views, so those figures are estimates. `doc/integration.rst` gives the integration notes and `runs/power_reports.rst` the three power reports, both from run r08, whose layout r09 shares up to the ECO. `runs/img/ir_VDD.png` and `runs/img/ir_VSS.png` are the IR maps of run r09.

Closed:
- The whole RTL at full size, one module per file. `scripts/equiv_rtl.sh` proves the one change after the freeze against the frozen units in CI.
- The testbench with its sequential reference model. All ten runs pass in sign-off, on the RTL, the synthesized and the routed netlist.
- The make-driven flow from synthesis to GDS with content-hash restarts: scan swap and stitch, the `scan_en` tree, the clock tree with the SRAM lead and the port register balance, repair at SS and FF in both modes after the tree and at global route, detailed route, the ECO stage on extracted wires, fill, extraction, the stream, and the hand-off views with their read-back checks.
- Issue classes closed: the `rtl` check, shift-mode hold from `scan_en`, data slew (r08), port skew (r09). Clock slew closed in r08 and came back in r09 on one leaf.
- One uninterrupted `make signoff` from a clean checkout (r09), recorded in runs/signoff.csv.
- CI: sign-off's lock, design, bench, mutants and coverage; lint; the RTL equivalence proof and its bad case; the four-state check; the flow through global placement with its checks; `signoff run --early`; the floorplan and scan check; every own check against its bad input.

Open:
- Setup at SS, -15.4 ps on two endpoints in the Toeplitz hash. The ECO repaired it to +5.1 ps on the routed wires, and its route, which lays every data wire again, moved it back. Commit 4d06b80 added a second ECO round, and commit bd02e7e routes it from the guides and repairs setup with 12 ps of margin.
- Hold at FF (-8.6 ps, 420 endpoints) and TT (-3.4 ps) on the descriptor inputs. The port balance delays their registers by about 9 ps against the mean, and the flow's input reference differs from sign-off's one-corner reference by up to 13 ps. Commit 4d06b80 repairs them with 16 ps more margin; not yet run through.
- Clock slew at TT, 71.8 ps on five pins of one 53 um leaf. Commit 4d06b80 splits leaves over 40 um; not yet run through.
- IR drop on VSS, 2.84% against 2.4%, in `signoff/pending` with its analysis (`runs/t07_ir_floorplan.rst`, `runs/t09_closure.rst`). The top straps carry most of the drop and are at the densest the technology allows, and the project's model estimates about 2.2% with the specification's SRAM power instead of sign-off's count, which adds 36.4 mW of key SRAM clock-pin power from the abstract views.
- Run r10 (`SIGNOFF_RECORD=1 make signoff` on a clean clone of 4d06b80) has no verdict. After the first ECO round's route (0 markers) the flow read setup at +4.7 ps and FF hold at -4.0 ps on three endpoints; the second round changed 45 cells, and its incremental route stood at 589 and then 350 markers, stopped twice on DRT-1231 at pins of untouched nets, and its third attempt was cut by the end of the session. These are the flow's own reports, not sign-off figures. Commit bd02e7e therefore routes both ECO rounds from the guides with every data wire laid again, and repairs with 12 ps of setup and 8 ps of hold margin; run r11 takes it through from a clean clone.
- Release 1.0 and the hand-off views from a passing or final release run.
- Lint still needs `-Wno-MULTIDRIVEN` for `u_reorder.work` and `u_reorder.slot_bank`, packed vectors written per slot from eight group-clock processes.
- Two mutants are set aside by sign-off's rule and caught by no test: the readback-select term in `fkh_config` and the scan-enable term of the key SRAM write. Both show only while `scan_en` is high, and a reset must follow scan use, so no port test can show them (the `reset` run now applies that sequence).
- The key SRAMs are clocked from the ungated root, which the abstract SRAM view charges at about 5.9 mW each in idle. The standard-cell idle ratio does not count it.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture), Python 3 with NumPy (for the IR pictures), rumur (Debian package, for `make model` only) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

    scripts/run_checks.sh

It takes about ten minutes at four threads. `.ci/run` installs what is missing and runs it.

## Make targets

`make synth`, `floorplan`, `scan`, `place`, `repair`, `detail`, `cts`, `cts-repair`, `grt`, `route`, `eco`, `fill`, `final`, `gds` (each restarts from the stage whose inputs changed), the hand-off views `views` (`gds-view`, `lef`, `liberty-ss`, `liberty-ff`, `netlist`, `spef-ss`, `spef-ff`, `sdc-func`, `sdc-shift`, each read back in the tool that consumes it), `power-reports`, `ir-maps` and `pin-map`, the views' bad-input checks `views-bad` and `liberty-budget-bad`, `signoff` (the whole sign-off run and the own checks on the final database), and `ci`, `early`, `check-floorplan`, `check-floorplan-bad`, `scan-shift` and `model`. `BUILD_DIR` (default `build/fkh`, which sign-off reads) and `NUM_THREADS` (default 4) are set on the command line, and `ROUTE_LOCK` names a lock file that keeps detailed routes one at a time on a shared machine. A pass from synthesis to the sign-off verdict took two hours on 12 threads in run r09 and about 30 GB in detailed routing.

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
