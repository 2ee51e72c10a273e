# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![routed design, run r13](runs/img/r13_route_small.png)

Routed design of run r13, the release run of commit cf0969a: three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge.

## Status

**Release 1.0 is commit cf0969a (tag `release-1.0`), and its verdict is SIGNOFF OPEN. The design is not signed off.** Run r13 ran `SIGNOFF_RECORD=1 RUN_NAME=r13 make signoff NUM_THREADS=12` once, uninterrupted, on a fresh clone of cf0969a with an empty build folder (`runs/r13_release.rst`): 26 checks passed and every timing check is met. The one open item is the VSS IR drop, 2.85% against 2.4%, listed in `signoff/pending`. Every own check passed. SIGNOFF OPEN is not SIGNOFF PASS, and `signoff run --release`, which bars every open item, was not run because it cannot pass with that row listed.

- Run r13 reproduced run r12 exactly. The sign-off figures agree to the last digit, and the layout pictures are identical.
- Run r11 was the last clean run before the flavour stage (`runs/r11_closure_pass.rst`). It gave SIGNOFF FAIL on one scan hop's hold (`u_reorder.readback[189]` to `u_config.table_entries[238]/SI`, -7.3 ps at FF), whose wire the ECO's last full data route had made short. Commit dadcc63 added the stage after the ECO that mends such a miss by the next slower threshold flavour of the same footprint, without routing (`runs/r12_vt_hold.rst`).

The RTL is frozen at commit a325570, and commit 27fb1b5 changed it once after the freeze, cycle-exact and proved so, because sign-off's `rtl` check could not read its register arrays. The outline is frozen at a core of 247.536 x 155.52 um (die 251.856 x 159.84 um, 40,256.7 um2).

Figures below come from run r13, the release run of commit cf0969a, unless the row says otherwise.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup, func (SS / TT / FF) | slack not negative | +4.7 / +129.9 / +205.0 ps | cf0969a, r13 sign-off |
| hold, func (SS / TT / FF) | slack not negative | +18.5 / +12.7 / +1.1 ps | cf0969a, r13 sign-off |
| setup, shift (SS / TT / FF) | slack not negative | +896.7 / +902.6 / +903.2 ps (least of setup and recovery) | cf0969a, r13 sign-off |
| hold, shift (SS / TT / FF) | slack not negative | +18.5 / +12.7 / +1.1 ps | cf0969a, r13 sign-off |
| port skew | within 45.5 ps of the mean arrival | 24.8 ps at SS, 18.5 at TT, 15.0 at FF | cf0969a, r13 sign-off |
| clock slew (TT) | at most 60 ps | 36.4 ps | cf0969a, r13 sign-off |
| data slew | at most 320 ps | none over (worst 261.2 ps at SS) | cf0969a, r13 sign-off |
| latency without bank contention | at most 13 cycles | 11 cycles | cf0969a, r13 sign-off, bench `latency` |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 | cf0969a, r13 sign-off, bench `workload` |
| rate on one flow | 250 keys per 1,000 cycles | 250 | cf0969a, r13 sign-off, bench `single_flow` |
| instances | 100,000 at most (plan about 50,000) | 56,740 synthesized, 71,453 placed with taps, buffers and trees | cf0969a, r13 |
| outline | 1.6:1 at 52% utilization; die at most 40,257 um2 | core 247.536 x 155.52 um; 50.8% | cf0969a, r13 |
| cell and macro area | | 9,494.8 um2 cells, 9,831.4 um2 macros | cf0969a, r13 |
| detailed route and DRC | no violation | 0 router markers; the DRC deck passes | cf0969a, r13 sign-off |
| rtl, equiv, LVS, routing, placement, grid, structure, crossings, gatesim | pass | pass | cf0969a, r13 sign-off |
| static IR drop | at most 2.4% at measured full load | VDD 2.35% (14.8 mV), **VSS 2.85% (18.0 mV), open** | cf0969a, r13 sign-off |
| power, workload at SS | | 87.1 mW in sign-off, of which 62.8 mW macros | cf0969a, r13 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | cf0969a, r13 sign-off |
| mutants | sign-off bars | 100%, and 100% in control logic (two set aside by sign-off's rule) | cf0969a, r13 sign-off |

The project's own checks on r13's routed netlist, run by `make signoff` after the sign-off run, all passed:

| check | specification | measured | commit, run |
|---|---|---|---|
| idle and quarter-load power | at most 15% and 40% of full load (standard cells) | 9.7% and 33.3% of 24.26 mW | cf0969a, r13, `make power-reports` |
| SRAMs enabled while idle | none | none | cf0969a, r13, `scripts/idle_sram.py` |
| flops behind clock gates | at least 92% | 97.85% (8,242 of 8,423) | cf0969a, r13, `scripts/cell_shares.tcl` |
| SLVT cells | at most 35% | 0.85% (606 of 71,453) | cf0969a, r13, `scripts/cell_shares.tcl` |
| scan chains | 16, balanced within one flop | 16; the shift simulation passes on the routed netlist | cf0969a, r13, `scripts/scan_shift.sh` |
| four-state reset simulation | no control output unknown after reset | passes | cf0969a, r13, `scripts/xcheck.sh` |
| floorplan and scan targets | as the specification sets them | every item passes | cf0969a, r13, `scripts/check_floorplan.tcl` |
| hand-off views | each read back in its consuming tool; the checks fail on broken copies | every view reads back; every broken copy is rejected | cf0969a, r13, `make views views-bad liberty-budget-bad` |

SRAM power and every timing path through an SRAM rest on the kit's abstract, typical-only SRAM views, so those figures are estimates. `doc/integration.rst` gives the integration notes and `runs/power_reports.rst` the three power reports, both from run r13's final database. `runs/img/ir_VDD.png` and `runs/img/ir_VSS.png` are the IR maps of run r13.

Closed:
- The whole RTL at full size, one module per file. `scripts/equiv_rtl.sh` proves the one change after the freeze against the frozen units in CI.
- The testbench with its sequential reference model. All ten runs pass in sign-off, on the RTL, the synthesized and the routed netlist.
- The make-driven flow from synthesis to GDS with content-hash restarts: scan swap and stitch, the `scan_en` tree, the clock tree with the SRAM lead and the port register balance, repair at SS and FF in both modes after the tree and at global route, detailed route, the ECO in two rounds on extracted wires, the hold stage by threshold flavour, fill, extraction, the stream, and the hand-off views with their read-back checks.
- Issue classes closed in sign-off: the `rtl` check, shift-mode hold from `scan_en`, data slew (r08), port skew (r09), setup, hold and clock slew (r11, r12, and r13 from a clean checkout).
- Clean uninterrupted `make signoff` runs from empty build folders: r09, r11 and r13, each recorded in runs/signoff.csv in its turn (the file now holds r13's figures, which equal r12's).
- Release 1.0 (tag `release-1.0`, commit cf0969a) with run r13, its record, and the views, power reports and IR maps built by that run. It is a release with the listed VSS miss, not a signed-off release.
- CI: sign-off's lock, design, bench, mutants and coverage; lint; the RTL equivalence proof and its bad case; the four-state check; the flow through global placement with its checks; `signoff run --early`; the floorplan and scan check; every own check against its bad input.

Open:
- IR drop on VSS, 2.85% against 2.4%, in `signoff/pending` with its analysis (`runs/t07_ir_floorplan.rst`, `runs/t09_closure.rst`). The top straps carry most of the drop and are at the densest the technology allows, and the project's model estimates about 2.2% with the specification's SRAM power instead of sign-off's count, which adds about 36 mW of key SRAM clock-pin power from the abstract views.
- The scan hop `u_reorder.readback[189]` to `u_config.table_entries[238]/SI` holds by 1.1 ps at FF, and only because its launching flop is now RVT, the slowest flavour. A full data route in the ECO can remove a detour on which a short hop's hold rests (29.6 ps on this hop in r11); the flavour stage cannot mend a hop whose driver is already RVT.
- The bank clock gates' own clock pins see up to 93.9 ps of slew at TT (`g_bank[3].u_bank.u_bank_gate.u_icg/CLK`, 69.4 ps at bank 0), in the flow's extraction of r12's final database (r13 repeats r12's sign-off figures and layout), which gives exactly sign-off's 36.4 ps at the register pins. Sign-off's clock-slew check judges register clock pins only, so these pins are not judged against 60 ps; their Liberty limit of 320 ps is met.
- Lint still needs `-Wno-MULTIDRIVEN` for `u_reorder.work` and `u_reorder.slot_bank`, packed vectors written per slot from eight group-clock processes.
- Two mutants are set aside by sign-off's rule and caught by no test: the readback-select term in `fkh_config` and the scan-enable term of the key SRAM write. Both show only while `scan_en` is high, and a reset must follow scan use, so no port test can show them (the `reset` run now applies that sequence).
- The key SRAMs are clocked from the ungated root, which the abstract SRAM view charges at about 5.9 mW each in idle. The standard-cell idle ratio does not count it.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture), Python 3 with NumPy (for the IR pictures), rumur (Debian package, for `make model` only) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

    scripts/run_checks.sh

It takes about ten minutes at four threads. `.ci/run` installs what is missing and runs it.

## Make targets

`make synth`, `floorplan`, `scan`, `place`, `repair`, `detail`, `cts`, `cts-repair`, `grt`, `route`, `eco`, `eco-vt`, `fill`, `final`, `gds` (each restarts from the stage whose inputs changed), the hand-off views `views` (`gds-view`, `lef`, `liberty-ss`, `liberty-ff`, `netlist`, `spef-ss`, `spef-ff`, `sdc-func`, `sdc-shift`, each read back in the tool that consumes it), `power-reports`, `ir-maps` and `pin-map`, the views' bad-input checks `views-bad` and `liberty-budget-bad`, `signoff` (the whole sign-off run and the own checks on the final database), and `ci`, `early`, `check-floorplan`, `check-floorplan-bad`, `scan-shift` and `model`. `BUILD_DIR` (default `build/fkh`, which sign-off reads) and `NUM_THREADS` (default 4) are set on the command line, and `ROUTE_LOCK` names a lock file that keeps detailed routes one at a time on a shared machine. A pass from an empty build folder to the sign-off verdict took 3 h 21 min on 12 threads in run r13, and 3 h 33 min to the end of the own checks (the main route 44 minutes, the two ECO routes 56 and 50), with about 30 GB in detailed routing.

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
