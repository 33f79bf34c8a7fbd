# ctx_cache

`ctx_cache` is one slice of the connection-context staging cache of a 400 Gb/s DPU: the cache behind
the packet pipelines of one 200 Gb/s port. It holds 1,024 contexts of 224 bits, four-way
set-associative over 256 sets, answers lookups and updates from two request ports at a fixed hit
latency of five cycles, and fetches and writes back contexts in host memory over an AXI4 master. It
is built flat on ASAP7 at 893 MHz with twelve SRAM macros under the memory release that withdraws
the 256x256 shape, so each way's line sits on a low and a high `fakeram_256x128` macro beside a
`fakeram7_256x34` tag macro.

![placed layout](doc/images/placed.png)

The picture is the placed database of the run placement-repair (runs/placement-repair.rst), drawn by `flow/lib/picture.py`.

## Status

The design is **not signed off**, and the RTL is not yet declared frozen. The RTL, the testbench,
the protocol models, the constraints of both modes and every flow stage to a GDS are in place. The
frozen-candidate netlist (one clock gate per word) has reached global route; a trial of the later
stages reached a GDS on the earlier netlist (runs/route-trial.rst). No `make signoff` run exists yet.

| item | state |
|---|---|
| specification, interface, review table | written (`doc/`); every review finding has a row and a covering run |
| protocol models | `make model` passes; `make model-faults` finds each of the eight counterexamples with its fix switched off |
| testbench, coverage | all twelve runs pass; 98.5% of lines and 98.3% of branches (`signoff run --only coverage`) |
| mutants | 26 of 30 and 18 of 20 control mutants caught (bars 26 and 14); six survivors stay, listed in runs/rtl-checks.rst |
| logic checks on the placed database | size, structure and crossings pass |
| clock tree and global route | built with repair (runs/clock-tree-2.rst): setup -168.6 ps, hold -49.5 ps at global route |
| detailed route, GDS | trial only: two router markers at the stacked tag macros, 462 deck markers from the supply stacks; floorplan fixes written up but not built |
| own checks | scan shift through all 16 chains and the four-state simulation pass on the placed netlist and RTL, and each fails on its planted fault; the layout check (outline, utilization, SLVT) passes on the placed database |
| RTL freeze | not declared |

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, func at SS with 5% OCV and 34 ps uncertainty | 1.120 ns, setup slack >= 0 | WNS -168.6 ps, TNS -47.9 ns at global route | clock-tree-2 |
| hold, at every corner | slack >= 0 | -49.5 ps at global route (SS and FF loaded) | clock-tree-2 |
| hit latency | at most 5 cycles | 5 | rtl-checks, rtl-checks-2 (workload run of the bench) |
| access rate, all-hit lookups on both ports | at least 1,000 per 1,000 cycles | 1,000 | rtl-checks |
| packet rate, one packet in eight missing, 200-cycle round trip | at least 333 per 1,000 cycles | 363 | rtl-checks |
| cells | about 50,000 (estimate) | 82,424 at the first synthesis (DEPTH 16); 81,854 at DEPTH 12 | first-synthesis, placement-repair |
| outline | 3:1, long edges north and south, 52% | die 393.660 x 131.220 um, 52% at the floorplan | placement-repair |
| SLVT share | at most 25% of cells | 2.65% of 112,123 cells at global route | clock-tree-2 |
| signal layers | M1 to M7 | flow limited to M2 to M7; not routed yet | placement-repair |
| static IR drop | at most 3% per rail | not run | |
| scan | full scan, 16 chains | 16 chains (15 clk, 1 pclk); the shift simulation passes on the placed netlist | clock-tree-2 (placement) |

## Build and test

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, `$PDK_ROOT`),
Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The
protocol models need rumur (Debian package `rumur`).

| command | what it does |
|---|---|
| `make test` | the landing test that CI runs: unit benches, `signoff run signoff/ctx_cache.toml --only lock,design,bench,coverage,mutants`, the four-state simulation and its fault, synthesis, floorplan and placement with their checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | one flow stage each, saved under `build/ctx_cache/` and redone only when the hash of its inputs changes (`FLOW_THREADS=8`, `DEPTH=12` by default) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route with filler, and the final database, netlist, parasitics and GDS |
| `make handoff` | the abstract LEF, a timing model for each corner, netlist, parasitics and SDC (not yet run) |
| `make signoff` | the whole `signoff run` on the final layout, then the scan shift simulation, the four-state simulation and the layout check, each also on a planted fault |
| `make model`, `make model-faults` | the Murphi models of the protocol, and each fix switched off |
| `tests/unit/run` | unit benches of the SEC-DED codes, the skid buffer, the register file and the APB crossing |

`build/` is expected to be a link to a cache folder; the flow creates it if it is missing.

## Documents

The specification, the interface, the review table, the integration notes and the macro map are in
`doc/`. `runs/runs.rst` is the table of runs, with a record of each run that decided something.
