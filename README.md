# Titmouse-FKH

Titmouse-FKH is the flow-key extraction and hash slice of a stateful firewall ASIC. It takes one 640-bit header descriptor per cycle from the extension-chain walker, gathers the layer-4 fields, orders the two endpoints into a direction-free 320-bit key, hashes the key with a 352-bit Toeplitz secret, looks the flow up in six 256x128 bucket banks and returns key, hash, hit and connection handle in descriptor order on a 448-bit result link. It is hardened in ASAP7 as one flat block at 909 ps (1.1 GHz), with six bank SRAMs and six 64x64 key SRAMs.

![placed design, run r02](runs/img/place_small.png)

Detailed placement of run r02 (commit 740b42d): three mirrored bank pairs along the north edge, the key SRAMs in the south-east, the pins of both links on the south edge.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow through detailed placement exist. Clock tree, scan stitching, routing, GDS and the whole sign-off run are not done yet.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock (SS, 0.63 V, 100 C, 5% OCV) | 909 ps, setup WNS no worse than -45 ps at placement | WNS +6.2 ps, TNS 0, placed, ideal clocks | 740b42d, r02 |
| hold at FF | met after the tree | -22.5 ps before the tree, no hold repair yet | 740b42d, r02 |
| latency without bank contention | at most 13 cycles | 11 cycles (bench `latency`) | 740b42d, bench |
| sustained rate, random flows | at least 850 keys per 1,000 cycles | 975 (bench `workload`, six banks) | 740b42d, bench |
| rate on one flow | 250 keys per 1,000 cycles | 250 (bench `single_flow`) | 740b42d, bench |
| instances | about 50,000 planned | 60,458 after synthesis at six banks; 71,436 cells placed | fcf55ef r01; 740b42d r02 |
| outline | 1.6:1 at 52% utilization | core 247.10 x 155.52 um, 49.6% placed (trial, fixed at RTL freeze) | 740b42d, r02 |
| static IR drop | 2.4% at measured full load | not run | |
| idle and quarter-load power | at most 15% and 40% of full load | not run | |
| flops behind clock gates | at least 92% | 97.8% on the placed database (before the tree) | 740b42d, r02 |
| SLVT cells | at most 35% | 2.1% placed | 740b42d, r02 |
| coverage, mutants | 90% lines and branches; sign-off bars | lines 313 of 313, branches 116 of 116; mutants 29 of 30 and 19 of 20 | ca5a86b, signoff `--only mutants,coverage` |

Closed:
- The whole RTL at full size, one module per file: `fkh`, `fkh_pkg`, `fkh_ingress`, `fkh_gather`, `fkh_normalize`, `fkh_toeplitz`, `fkh_config`, `fkh_dispatch`, `fkh_bank` (`NUM_BANKS` = 6, set from the first synthesis, see `runs/r01_first_synthesis.rst`), `fkh_reorder` and the SRAM, clock-gate and synchronizer wrappers.
- `doc/interface.rst`, `doc/specification.rst`, `doc/design_review.rst`, and the two Murphi models under `model/` (`make model`, outside CI).
- The testbench `tb/fkh_tb.sv` with its sequential reference model `tb/fkh_model_pkg.sv`: all ten runs pass in `signoff run --only bench`, including the directed cases of a signature collision, an insert with state 0 and an epoch write behind queued hits, and the Toeplitz verification rows in `tests/cases/`.
- The four-state reset simulation (`scripts/xcheck.sh`, Icarus on the RTL as elaborated by Yosys, because Icarus cannot read every construct of the RTL), which fails without reset as it must.
- Constraints for `func` and `shift`, and the make-driven flow from synthesis to detailed placement with content-hash restarts.
- CI: sign-off's lock, design, bench and mutants; lint; the four-state check; the flow through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies; `signoff run --early` on the placed database; the floorplan and scan check, and every own check against its bad input.

Open:
- Mutant survivors (29 of 30 caught overall, 19 of 20 in control logic, at ca5a86b): the reset term of bank 0's credit counter in `fkh_dispatch` changes nothing at any output, because the counter's update overrides it whenever the slice is out of reset, but sign-off's prover cannot model the design's memories and leaves it a survivor. The scan-enable term of the key SRAM write in `fkh_key_sram` shows only at the macro pins while `scan_en` is high, where the interface defines no result, so no bench test can see it.
- `signoff/pending` lists the open items that CI meets: the functional false path to `scan_out` matches no path and the scan chains are not stitched, because stitching comes with the first full pass.
- The first full pass: scan stitching, the planned clock tree, routing, GDS, a whole `signoff run`, power from the three power runs (`scripts/power.sh`, written and not yet run), IR with the bump feed points, the scan shift simulation (`scripts/scan_shift.sh`, written and not yet run), RTL freeze and the hand-off views.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the design off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick (`convert`, for the layout picture), rumur (Debian package, for `make model` only) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

## Test command

    scripts/run_checks.sh

It takes about ten minutes at four threads. `.ci/run` installs what is missing and runs it.

## Make targets

`make synth`, `floorplan`, `scan`, `place`, `repair`, `detail` (each restarts from the stage whose inputs changed), `ci`, `early`, `check-floorplan`, `check-floorplan-bad` and `model`. `BUILD_DIR` (default `build/fkh`) and `NUM_THREADS` (default 4) are set on the command line.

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
