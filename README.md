# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![placed design, run r02](runs/img/place_small.png)

Detailed placement of run r02 (commit 740b42d): three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow through global routing have run. The first pass (run r03) stitched the scan chains, built the clock tree and routed globally with no overflow, but detailed routing had not finished when this commit was made, so there is no routed database, GDS or whole sign-off run yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock (SS, 0.63 V, 100 C, 5% OCV) | 909 ps, setup WNS no worse than -45 ps at placement | WNS +6.2 ps, TNS 0, placed, ideal clocks | 740b42d, r02 |
| setup after the tree | WNS no worse than 0 | +3.2 ps after repair (placement parasitics); -209.8 ps at global route, not repaired | c8de06e, r03 |
| hold at FF | met after the tree | +6.6 ps after repair; -22.6 ps at global route | c8de06e, r03 |
| SRAM clock lead at FF | positive, planned hold margin | negative at every SRAM (-16 to -75 ps); hold met by buffers | c8de06e, r03 |
| latency without bank contention | at most 13 cycles | 11 cycles (bench `latency`) | c8de06e, bench |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 (bench `workload`, six banks) | c8de06e, bench |
| rate on one flow | 250 keys per 1,000 cycles | 250 (bench `single_flow`) | c8de06e, bench |
| instances | about 50,000 planned | 60,458 after synthesis at six banks; 71,436 cells placed | fcf55ef r01; 740b42d r02 |
| outline | 1.6:1 at 52% utilization | trial core from 52% at 1.6:1; 52.9% after the tree and repair | c8de06e, r03 |
| global route overflow | 0 | 0 on M2 to M7 (23.7% usage) | c8de06e, r03 |
| scan chains | 16, balanced within one flop | 16 of 520 or 521 flops; own shift simulation passes on the global-route netlist | c8de06e, r03 |
| static IR drop | 2.4% at measured full load | not run | |
| idle and quarter-load power | at most 15% and 40% of full load | not run | |
| flops behind clock gates | at least 92% | 97.8% on the placed database (before the tree) | 740b42d, r02 |
| SLVT cells | at most 35% | 2.1% placed | 740b42d, r02 |
| coverage, mutants | 90% lines and branches; sign-off bars | lines 313 of 313, branches 116 of 116; mutants 29 of 30 and 19 of 20 | ca5a86b, signoff `--only mutants,coverage` |

Closed (issues of the trial netlist and of the second plan review):
- The whole RTL at full size, one module per file: `fkh`, `fkh_pkg`, `fkh_ingress`, `fkh_gather`, `fkh_normalize`, `fkh_toeplitz`, `fkh_config`, `fkh_dispatch`, `fkh_bank` (`NUM_BANKS` = 6, set from the first synthesis, see `runs/r01_first_synthesis.rst`), `fkh_reorder` and the SRAM, clock-gate and synchronizer wrappers.
- `doc/interface.rst`, `doc/specification.rst`, `doc/design_review.rst`, and the two Murphi models under `model/` (`make model`, outside CI).
- The testbench `tb/fkh_tb.sv` with its sequential reference model `tb/fkh_model_pkg.sv`: all ten runs pass in `signoff run --only bench`, including the directed cases of a signature collision, an insert with state 0 and an epoch write behind queued hits, and the Toeplitz verification rows in `tests/cases/`.
- The four-state reset simulation (`scripts/xcheck.sh`, Icarus on the RTL as elaborated by Yosys, because Icarus cannot read every construct of the RTL), which fails without reset as it must.
- Constraints for `func` and `shift`, and the make-driven flow from synthesis through scan stitching, the clock tree and global routing, with content-hash restarts.
- CI: sign-off's lock, design, bench and mutants; lint; the four-state check; the flow through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies; `signoff run --early` on the placed database; the floorplan and scan check, and every own check against its bad input.

Open:
- Mutant survivors (29 of 30 caught overall, 19 of 20 in control logic, at ca5a86b): the reset term of bank 0's credit counter in `fkh_dispatch` changes nothing at any output, because the counter's update overrides it whenever the slice is out of reset, but sign-off's prover cannot model the design's memories and leaves it a survivor. The scan-enable term of the key SRAM write in `fkh_key_sram` shows only at the macro pins while `scan_en` is high, where the interface defines no result, so no bench test can see it.
- `signoff/pending` is empty: both of its earlier rows (the false path to `scan_out` and the unstitched chains) pass since the chains are stitched. The functional constraints now also carry a commented false path from `scan_in`, whose only endpoints are the first flops' scan inputs.
- The rest of the first full pass: detailed routing, fill, the final database, GDS, SPEF, the hand-off views and a whole `signoff run` (make targets `route`, `fill`, `final`, `gds`, `views` exist; `final` and the views have not run on a routed database). Setup at global route (-209.8 ps, bank compare to write-back word, bank results across the block into the retire unit) and FF hold at global route (-22.6 ps) are not repaired.
- The clock tree does not yet give the SRAMs their planned clock lead: every SRAM is clocked after the registers that drive it (runs/r03), and the output-buffer registers sit about 56 ps from the mean port arrival against the 45 ps allowance.
- Power from the three power runs: `scripts/power.sh` builds the bench with a dump wrapper (`tb/fkh_power_dump.sv`), but a trial on the RTL wrote a value change dump that held only the bank hierarchy, so no power figure has been made yet. Also open: the sign-off IR check with the bump feed points (a pre-route estimate gave 14.7 mV on VDD and 15.0 mV on VSS against 15.1 mV), RTL freeze with the derived outline.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture), rumur (Debian package, for `make model` only) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

    scripts/run_checks.sh

It takes about ten minutes at four threads. `.ci/run` installs what is missing and runs it.

## Make targets

`make synth`, `floorplan`, `scan`, `place`, `repair`, `detail`, `cts`, `cts-repair`, `grt`, `route`, `fill`, `final`, `gds` (each restarts from the stage whose inputs changed), the views `lef`, `liberty`, `netlist`, `spef`, `sdc` and `views`, and `ci`, `early`, `check-floorplan`, `check-floorplan-bad`, `scan-shift` and `model`. `BUILD_DIR` (default `build/fkh`) and `NUM_THREADS` (default 4) are set on the command line.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAMs and the ICG cell |
| `tb/` | testbench, reference model, four-state, scan shift and power-dump benches |
| `model/` | Murphi models of the bank ordering protocol |
| `doc/` | specification, interface and design review |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | test command, CI flow checks and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written for the project |
