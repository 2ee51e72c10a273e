# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![routed design of release 1.2, run r16](runs/img/r16_eco_route_small.png)

Routed design of release 1.2, from run r16 of commit 0e0c094: three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge.

## Status

**Release 1.2 is signed off at commit 777375d by run r17, a clean, uninterrupted `make signoff` from an empty build folder. It rebuilt release 1.1, ran the key SRAM clock gate ECO on its routed database, and gave SIGNOFF PASS in both configurations: `fkh` (release 1.1, 28 checks passed) and `fkh_eco` (release 1.2, 30 checks passed). Every own check of both passed.** Its record is `runs/r17_release.rst`; `runs/signoff.csv` holds its figures under both names. The hand-off views of release 1.2 are those that `make eco-views` writes from the ECO's database at commit 777375d or later.

Commit 777375d has the RTL, patch and layout of 0e0c094 (tag `release-1.2`); r17's layout pictures are pixel for pixel those of run r16 of 0e0c094. Two of its checks:
- `frozen` lists under `except` exactly the six removed key SRAM leaf buffers, by name, so every other release 1.1 cell, the bank SRAM clock buffers among them, must keep its place. The fault `moved_bank_clock_buffer`, a bank SRAM clock buffer moved two sites on a copy of the ECO's database, fails it (r17).
- The fall of `rst_n` to `desc_ready` and `res_valid` is timed in both modes at every corner, against one core period less the 360 ps output budget in func. The hand-off SDC and both timing models carry the path. In r17 it takes at most 467.0 ps at SS, so the fall of `rst_n` must lead a clock edge by 909 ps, as signed off, for no transfer to complete at that edge (827.0 ps at r17's figures).

Release 1.2 figures (r17, sign-off unless an own check is named), against release 1.1 as r17 rebuilt it:

| item | release 1.1 (r17) | release 1.2 (r17) |
|---|---|---|
| setup func SS / TT / FF | +14.9 / +155.7 / +220.7 ps | +14.9 / +155.7 / +220.4 ps |
| hold func and shift SS / TT / FF | +10.3 / +11.1 / +6.2 ps | +10.1 / +10.9 / +5.7 ps |
| setup shift SS / TT / FF | +173.7 / +380.2 / +491.1 ps, the fall of `rst_n` to a register against its 909 ps bound | +173.7 / +380.2 / +491.1 ps |
| key SRAM clock pin arrival, FF early / SS late | | within 1.5 ps / 5.1 to 8.2 ps later (`flow/eco_gates_report.tcl`) |
| gate enable setup at SS | | read 41.7 ps and more, write 356.6 ps and more |
| power with SRAM views, idle / quarter / full load (own check) | 39.42 / 48.73 / 71.76 mW | 3.77 / 22.00 / 70.90 mW |
| key SRAMs in idle (own check `key_sram_idle`) | 36.29 mW | 0.77 mW, the views' leakage |
| standard-cell idle and quarter ratios (own check) | 9.9% and 33.5% of 23.90 mW | 9.3% and 33.1% of 23.90 mW |
| static drop VDD / VSS | 2.18% / 2.06% | 1.78% / 1.72% |
| frozen | | 24 cells added, 6 removed (listed), 1 resized, 0 moved, 205 nets rerouted |
| router markers | 0 after each route | 0 after the ECO route's sixth pass |
| bench | 975, 250, 11 cycles | 975, 250, 11 cycles |
| scan: key SRAM clock edges in 1,000 shift cycles (own check) | 6,000 a port kind | none |
| fall of `rst_n` to `desc_ready` / `res_valid`, SS / TT / FF (own check `reset_paths`) | 461.0 / 329.0 / 253.8 ps and 466.9 / 334.6 / 257.7 ps, against 549 | 461.0 / 329.0 / 253.8 ps and 467.0 / 334.7 / 257.8 ps, against 549 |

Run r16 (`runs/r16_release.rst`, commit 0e0c094) and, for release 1.2, trial t17 (`runs/t17_eco_trial.rst`, commit f5df8ff on r15's build folder) gave the same figures in every row but shift-mode setup, since their constraints did not time the fall of `rst_n`.

**Release 1.1 is commit 5b4d55a (tag `release-1.1`). Run r15, a clean, uninterrupted `make signoff` of that commit, gave SIGNOFF PASS (28 checks passed), and every own check passed.** Its record is `runs/r15_release.rst`.

Release 1.0 is commit cf0969a (tag `release-1.0`), with the verdict SIGNOFF OPEN on the VSS static drop (run r13, `runs/r13_release.rst`). Release 1.1 changed, from e878b5c to 5b4d55a:
- The locked limits count each SRAM once, at its view's own power. Release 1.0's final database then reads VDD 2.21% and VSS 2.63% with the centred bump array (`runs/t10_bump_offset.rst`).
- The bump array moved to a south-west bump centre of (38.428, 17.420) um, chosen from sign-off's drop maps in seven trials. On release 1.0's database this gives VDD 2.18% and VSS 2.03%, so the key SRAM row stays where it is.
- The tree stage gives each moved bank gate a feed buffer, and splits a leaf whose registers stand on both sides of an SRAM. Run r14 of e878b5c had failed sign-off's clock slew on one register pin of such a leaf (67.7 ps at TT, `runs/r14_release_candidate.rst`).
- The flavour stage holds input-port hold paths to 21 ps and adds delay cells where swaps cannot mend hold. In r15 it found nothing to mend.

The RTL is frozen at commit a325570, and commit 27fb1b5 changed it once after the freeze, cycle-exact and proved so, because sign-off's `rtl` check could not read its register arrays. The outline is frozen at a core of 247.536 x 155.52 um (die 251.856 x 159.84 um, 40,256.7 um2).

Figures below come from run r15 (commit 5b4d55a, release 1.1, SIGNOFF PASS), but for shift-mode setup, which comes from run r17 (commit 777375d), whose constraints time the fall of `rst_n`. Run r16 (commit 0e0c094) rebuilt release 1.1 from an empty build folder at the same thread count and gave the same figure in each row that it was compared in: sign-off's setup, hold, skew, slew, IR, power and area, its 18 recorded figures, and the own power, cell share and clock gate slew checks. Release 1.0's figures are in `runs/r13_release.rst`.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup, func (SS / TT / FF) | slack not negative | +14.9 / +155.7 / +220.7 ps | 5b4d55a, r15 sign-off |
| hold, func (SS / TT / FF) | slack not negative | +10.3 / +11.1 / +6.2 ps | 5b4d55a, r15 sign-off |
| setup, shift (SS / TT / FF) | slack not negative | +173.7 / +380.2 / +491.1 ps (least of setup and recovery; the worst path is the fall of `rst_n` to a register, against its 909 ps bound) | 777375d, r17 sign-off |
| hold, shift (SS / TT / FF) | slack not negative | +10.3 / +11.1 / +6.2 ps | 5b4d55a, r15 sign-off |
| port skew | within 45.5 ps of the mean arrival | 24.7 ps at SS, 20.7 at TT, 19.7 at FF | 5b4d55a, r15 sign-off |
| clock slew (TT) | at most 60 ps | 29.7 ps (8,423 register pins) | 5b4d55a, r15 sign-off |
| clock gate CLK slew (TT) | at most 60 ps (own check) | 48.2 ps (93 gate pins) | 5b4d55a, r15, `scripts/gate_clock_slew.tcl` |
| data slew | at most 320 ps | none over (worst 318.0 ps at SS) | 5b4d55a, r15 sign-off |
| latency without bank contention | at most 13 cycles | 11 cycles, worst of the isolated descriptors of every kind | 5b4d55a, r15 sign-off, bench `latency` |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 | 5b4d55a, r15 sign-off, bench `workload` |
| rate on one flow | at least 250 keys per 1,000 cycles | 250 on lookup hits, which write back | 5b4d55a, r15 sign-off, bench `single_flow` |
| instances | 100,000 at most (plan about 50,000) | 56,740 synthesized, 70,214 placed with taps, buffers and trees | 5b4d55a, r15 |
| outline | 1.6:1 at 52% utilization; die at most 40,257 um2 | core 247.536 x 155.52 um; 50.5% | 5b4d55a, r15 |
| cell and macro area | | 9,405.3 um2 cells, 9,831.4 um2 macros | 5b4d55a, r15 |
| detailed route and DRC | no violation | 0 router markers; the DRC deck passes | 5b4d55a, r15 sign-off |
| rtl, equiv, LVS, routing, placement, grid, structure, crossings, gatesim | pass | pass | 5b4d55a, r15 sign-off |
| static IR drop | at most 2.4% at measured full load | VDD 2.18% (13.8 mV), VSS 2.06% (13.0 mV) | 5b4d55a, r15 sign-off |
| power, workload at SS | | 71.9 mW in sign-off, of which 47.9 mW macros (the views' own power) | 5b4d55a, r15 sign-off |
| coverage | 90% of lines and branches | 100% of lines and branches | 5b4d55a, r15 sign-off |
| mutants | sign-off bars | 100%, and 100% in control logic (two set aside by sign-off's rule) | 5b4d55a, r15 sign-off |

The project's own checks of r15, run by `make signoff` after the sign-off run, all passed. Each ran on r15's routed netlist or its databases, except the four-state reset simulation, which simulates the RTL:

| check | specification | measured | commit, run |
|---|---|---|---|
| idle and quarter-load power | at most 15% and 40% of full load (standard cells) | 9.9% and 33.5% of 23.90 mW | 5b4d55a, r15, `make power-reports` |
| SRAMs enabled while idle | none | none | 5b4d55a, r15, `scripts/idle_sram.py` |
| flops behind clock gates | at least 92% | 97.85% (8,242 of 8,423) | 5b4d55a, r15, `scripts/cell_shares.tcl` |
| SLVT cells | at most 35% | 0.80% (559 of 70,214) | 5b4d55a, r15, `scripts/cell_shares.tcl` |
| scan chains | 16, balanced within one flop | 16; the shift simulation passes on the routed netlist | 5b4d55a, r15, `scripts/scan_shift.sh` |
| four-state reset simulation | no control output unknown after reset | passes, in Icarus on Yosys's elaboration of `rtl/` (for release 1.2, of the patched copy in `build/eco/rtl`) | 5b4d55a, r15, `scripts/xcheck.sh` |
| floorplan and scan targets | as the specification sets them | every item passes | 5b4d55a, r15, `scripts/check_floorplan.tcl` |
| hand-off views | each read back in its consuming tool; the checks fail on broken copies | every view reads back; every broken copy is rejected | 5b4d55a, r15, `make views views-bad liberty-budget-bad` |

SRAM power and every timing path through an SRAM rest on the kit's abstract, typical-only SRAM views, so those figures are estimates. `doc/integration.rst` gives the integration notes, with the bump offset, IR and power figures of run r15. `runs/power_reports.rst` holds the three power reports of run r15. `runs/img/ir_VDD.png` and `runs/img/ir_VSS.png` are the IR maps of run r15. The hand-off views of release 1.0 keep the centred bump array; those of release 1.1 have the offset array.

Closed:
- The whole RTL at full size, one module per file. `scripts/equiv_rtl.sh` proves the one change after the freeze against the frozen units in CI.
- The testbench with its sequential reference model. All ten runs pass in sign-off, on the RTL, the synthesized and the routed netlist.
- The make-driven flow from synthesis to GDS with content-hash restarts: scan swap and stitch, the `scan_en` tree, the clock tree with the SRAM lead and the port register balance, repair at SS and FF in both modes after the tree and at global route, detailed route, the ECO in two rounds on extracted wires, the hold stage by threshold flavour, fill, extraction, the stream, and the hand-off views with their read-back checks.
- Closed in sign-off: the `rtl` check, shift-mode hold from `scan_en`, data slew (r08), port skew (r09), setup, hold and clock slew (r11, r12, r13 and r15 from clean checkouts), and the static IR drop on both rails (r14, r15).
- Clean uninterrupted `make signoff` runs from empty build folders: r09, r11, r13, r14, r15, r16 and r17, each recorded in runs/signoff.csv in its turn (the file holds r17's figures, under `fkh` and `fkh_eco`).
- The ECO's placement and the reset timing, run r17 (commit 777375d): `frozen` names the six removed buffers and the fault `moved_bank_clock_buffer` fails it; both modes' constraints turn on the clear arc search and bound the fall of `rst_n` to `desc_ready` and `res_valid`; the hand-off SDC sets the search again, the Liberty read-back requires the arc within its bound (`liberty-reset-bad` shows it failing without the arc), and the own check `reset_paths` reports the path in both modes at SS, TT and FF (`reset-paths-bad` shows it failing without the search).
- Release 1.2 (tag `release-1.2`, commit 0e0c094) with run r16: SIGNOFF PASS of `fkh` and of `fkh_eco`, and every own check of both passing. The ECO:
  - `eco/key_sram_clock_gates.patch` gives each key SRAM port a clock gate on its access enable, which already carries the inverse of `scan_en`; `make eco-rtl` applies it to a copy of the frozen RTL in `build/eco/rtl`, and `make eco-synth` synthesizes that copy for sign-off's equivalence check.
  - `flow/eco_gates.tcl` removes the six leaf buffers that clocked only a key SRAM, feeds the twelve gates (ICGx3, chosen for arrival) from the net above, ties their test enables low, swaps one cell to SLVT for the read enables' setup, locks every start cell and legalizes the new ones. `flow/eco_gates_route.tcl` routes the touched nets until no router marker is left (any marker left must be among the router's own 216 on release 1.1's database, `flow/eco_base_markers.tcl`). Fill, the flow's final stage and the stream follow in `build/eco`.
  - Review findings D1 to D3 each have their test or run (D1 and D2 in r16, D3 in r17) and a row in `doc/design_review.rst`: D2 and D3 are met, D1 is met at FF with the shortfall at SS listed under Open.
- Release 1.1 (tag `release-1.1`, commit 5b4d55a) with run r15: SIGNOFF PASS, every own check passing, hold at FF 6.2 ps in both modes, the worst clock gate CLK slew 48.2 ps at TT. r16 rebuilt it from 0e0c094 with the same figures.
- Release 1.0 (tag `release-1.0`, commit cf0969a) with run r13, a release with the listed VSS miss, not a signed-off release.
- CI: sign-off's lock, design, bench, mutants and coverage; for release 1.2, the bench on the patched RTL, the scan clock count and its bad case, the four-state run, the configuration and the read-gate fault (sign-off's `faults`, from a copy of the configuration without `moved_bank_clock_buffer`, which needs the ECO's routed database and runs in `make signoff`), and the key SRAM idle check on its bad input; lint; the RTL equivalence proof and its bad case; the four-state check; the flow through global placement with its checks; `signoff run --early`; the floorplan and scan check; every own check against its bad input.

Open:
- The delay-cell route of the flavour stage (`flow/eco_vt_route.tcl`) has not run to its end: r14, r15 and r16 needed no delay cell, and the trial on r13's database was stopped after its second pass.
- The flavour stage times func mode only, so a shift-only port hold path under 5 ps would not be mended by it. None occurred in r15 or r16 (shift hold at FF 6.2 ps in release 1.1, 5.7 ps in release 1.2).
- Lint still needs `-Wno-MULTIDRIVEN` for `u_reorder.work` and `u_reorder.slot_bank`, packed vectors written per slot from eight group-clock processes.
- Two mutants are set aside by sign-off's rule and caught by no test: the readback-select term in `fkh_config` and the scan-enable term of the key SRAM write. Both show only while `scan_en` is high, and a reset must follow scan use, so no port test can show them (the `reset` run now applies that sequence).
- D1 is met at FF, where hold at the SRAM inputs is decided, but not to the plan's "within a few picoseconds" at SS: the gate size was chosen with the new nets read without wire, so after routing the key SRAM clock pins arrive 5.1 to 8.2 ps later than in release 1.1 at SS (worst SRAM read path slack 236.4 ps against 242.4).
- Release 1.1's final database shows the router 216 markers that its own routes ended without. Run r16 read them: each is a spacing of 18 to 27 nm (one box 18 by 8 nm) next to a gated clock tree net, which meets the kit's 18 nm that sign-off's DRC deck checks and misses the clock tree's non-default rule of twice the spacing (36 nm on M1 and M2). Why the router's own routes end without them was not found. The ECO route clears them in release 1.2.

Noticed and left:
- The worst data slew, 318.0 ps at SS against 320 (r15, t17 and r16), is the output of scan flop `u_toeplitz.partial[288]` (SDFHx1), which drives an 80 um wire (21.5 fF) to its one functional load `_84905_` while sitting beside its scan neighbour; the path has 412 ps of setup slack. Found by reading r15's database; nothing was changed.
- Hold at FF falls from 6.2 to 5.7 ps in the ECO on the descriptor port path `desc_data[559]` to `u_ingress.in_desc[559]`, which the ECO does not touch. Reading both FF hold reports of r16: the input delay is budgeted from a reference register at the mean register clock arrival (sign-off's `at_mean_arrival`); the mean is 214.1 ps at FF in both, but the register picked changed and arrives 0.3 ps earlier in the ECO, for a reason not looked into (`u_reorder.second[241]` at 198.7 ps against `u_config.table_entries[97]` at 199.0 ps); the capture clock arrives 0.3 ps later, from the wire of `clkbuf_0_u_ingress.input_clk` (10.7311 fF against 10.7096 fF) that the ECO route moved. The data path is unchanged. Nothing was changed (`runs/r16_release.rst`, section Hold at FF).

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture), Python 3 with NumPy (for the IR pictures), rumur (Debian package, for `make model` only) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

    scripts/run_checks.sh

It takes about fifteen minutes at four threads. `.ci/run` installs what is missing and runs it.

## Make targets

`make synth`, `floorplan`, `scan`, `place`, `repair`, `detail`, `cts`, `cts-repair`, `grt`, `route`, `eco`, `eco-vt`, `fill`, `final`, `gds` (each restarts from the stage whose inputs changed), the hand-off views `views` (`gds-view`, `lef`, `liberty-ss`, `liberty-ff`, `netlist`, `spef-ss`, `spef-ff`, `sdc-func`, `sdc-shift`, each read back in the tool that consumes it), `power-reports`, `ir-maps` and `pin-map`, the views' bad-input checks `views-bad`, `liberty-budget-bad` and `liberty-reset-bad`, the report of the fall of `rst_n` to the flow control outputs `reset-paths` and its bad case `reset-paths-bad`, `signoff` (the whole sign-off run and the own checks on the final database), and `ci`, `early`, `check-floorplan`, `check-floorplan-bad`, `scan-shift` and `model`. For release 1.2: `eco-rtl`, `eco-synth`, `eco-gates` (the ECO stages in `ECO_DIR`, default `build/eco`, from release 1.1's final database), `eco-views`, `signoff-base` and `signoff-eco` (the two halves of `signoff`, which now signs off release 1.1 and then the ECO), `eco-scan-clock`, `eco-scan-clock-bad` and `eco-scan-clock-netlist`. `BUILD_DIR` (default `build/fkh`, which sign-off reads) and `NUM_THREADS` (default 4) are set on the command line, and `ROUTE_LOCK` names a lock file that keeps detailed routes one at a time on a shared machine. A pass from an empty build folder to the sign-off verdict took 3 h 21 min on 12 threads in run r13, 3 h 46 min in run r14 (9 minutes of it waiting for the route lock) 3 h 8 min in run r15 (to the last own check), 5 h 23 min in run r16, which rebuilt release 1.1 (3 h 18 min to the stream, with ECO routes of 57 and 56 minutes on that machine), ran the release 1.2 ECO and signed off both (to the last own check), with about 30 GB in detailed routing, and 5 h 15 min in run r17, which did the same (3 h 20 min to the stream). A delay-cell route in the flavour stage adds about 50 minutes where it runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAMs and the ICG cells |
| `tb/` | testbench, reference model, four-state, scan shift and power-dump benches |
| `model/` | Murphi models of the bank ordering protocol |
| `eco/` | patches of the release 1.2 ECO to the frozen RTL, and its design description |
| `doc/` | specification, interface, design review and integration notes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | test command, CI flow checks and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for the project |
| `tests/faults/` | faults that sign-off plants (the read gate opened a cycle late, a bank SRAM clock buffer moved) |
