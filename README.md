# ctx_cache

`ctx_cache` is one slice of the connection-context staging cache of a 400 Gb/s DPU: the cache behind
the packet pipelines of one 200 Gb/s port. It holds 1,024 contexts of 224 bits, four-way
set-associative over 256 sets, answers lookups and updates from two request ports at a fixed hit
latency of five cycles, and fetches and writes back contexts in host memory over an AXI4 master. It
is built flat on ASAP7 at 893 MHz with twelve SRAM macros under the memory release that withdraws
the 256x256 shape, so each way's line sits on a low and a high `fakeram_256x128` macro beside a
`fakeram7_256x34` tag macro.

![routed layout](doc/images/final.png)

The picture is the routed database of the run first-pass (runs/first-pass.rst), drawn by
`flow/lib/routed_picture.py` in the final stage: signal wires by layer (M2 to M7) and the M9 supply
straps. Run clean-pass (runs/clean-pass.rst) rebuilt the design from a clean checkout and drew the
same picture byte for byte.

## Status

The design is **not signed off**. The RTL is frozen at the netlist of run first-pass (DEPTH 12), and
the outline is fixed with it: die 393.660 x 131.220 um (51,657 um2), core 380.700 x 126.900 um
(48,311 um2), 52% utilization at the floorplan. After freeze an RTL change needs a reason from a
sign-off report, a review row or a failing test.

Run clean-pass ran one `make signoff` from a clean checkout: it rebuilt the design from the RTL to a
GDS, ran the whole sign-off command in both modes (func and shift) and the project's own checks, and
repeated every stage figure of run first-pass. Lock, design, bench, coverage, mutants, size,
structure, crossings, equiv, gatesim, placement, macros, grid, routing, drc, lvs, corners,
parasitics, power, ir, constrained, exceptions, sdc and goals pass; slack, clocks, electrical and rtl
miss, each with its row in `signoff/pending`. Its verdict was SIGNOFF FAIL only because the pending
row for the missing record had nothing under it once the run wrote `runs/signoff.csv`; that row is
removed. The sign-off command run again on the same layout with the record in place (run
clean-pass-recheck) gave SIGNOFF OPEN: 25 checks pass, and rtl, slack, clocks and electrical stay open
on their pending rows.

| item | state |
|---|---|
| specification, interface, review table | written (`doc/`); every review finding has a row and a covering run |
| protocol models | `make model` passes; `make model-faults` finds each of the eight counterexamples with its fix switched off |
| testbench, coverage | all runs pass; 98.5% of lines and 98.3% of branches (run clean-pass) |
| mutants | 26 of 30 and 18 of 20 control mutants caught (bars 26 and 14) in run clean-pass; the six survivors are listed in runs/rtl-checks.rst |
| logic checks | structure, crossings, equiv and gatesim pass on the final netlist; the rtl check fails (4,159 registers differ from the RTL by its count), because synthesis recodes two state registers and widens three arrays so that the check can't pair them by name; a synthesis change that passed it in a probe waits for the next pass (runs/closure-probes.rst) |
| layout | routed with no router marker; drc (on the windows that the command samples), lvs, grid, macros, parasitics and routing pass; the kit has no antenna rules |
| timing | setup -185.4 ps and hold -192.4 ps at SS; clock pin slew, port skew and slew misses (signoff/pending); causes and the next pass in runs/closure-probes.rst |
| own checks | scan shift through all 16 chains, the four-state simulation and the layout check pass on the final layout, and each fails on its planted fault (run clean-pass) |
| hand-off | `make handoff` wrote the abstract, the SS, TT and FF timing models, netlist, parasitics and SDC of run first-pass |
| RTL freeze | declared at run first-pass |

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, func at SS with 5% OCV and 34 ps uncertainty | 1.120 ns, setup slack >= 0 | WNS -185.4 ps, 900 endpoints, TNS -23.0 ns | first-pass, clean-pass (sign-off) |
| hold, at every corner | slack >= 0 | -192.4 ps at SS, -166.8 ps at TT, -151.9 ps at FF | first-pass, clean-pass (sign-off) |
| hit latency | at most 5 cycles | 5 | clean-pass (bench) |
| access rate, all-hit lookups on both ports | at least 1,000 per 1,000 cycles | 1,000 | clean-pass (bench) |
| packet rate, one packet in eight missing, 200-cycle round trip | at least 333 per 1,000 cycles | 363 | clean-pass (bench) |
| cells | about 50,000 (estimate) | 82,045 at synthesis (DEPTH 12, the smallest allowed), 102,571 after the tree and repairs | first-pass, clean-pass |
| outline | 3:1, long edges north and south, 52% | die 393.660 x 131.220 um, 51.87% at the floorplan | first-pass, clean-pass |
| SLVT share | at most 25% of cells | 2.67% of 102,571 cells | first-pass, clean-pass (layout check) |
| signal layers | M1 to M7 | routed on M2 to M7; M8 and M9 carry supply straps only | first-pass, clean-pass (routing) |
| static IR drop | at most 3% per rail | 1.82% on VDD, 1.39% on VSS, fed at the M9 pins | first-pass, clean-pass (ir) |
| clock pin slew at TT | at most 60 ps | 126 pins over, worst 344.5 ps | first-pass, clean-pass (clocks) |
| scan | full scan, 16 chains | 16 chains (15 clk, 1 pclk); the shift simulation passes on the final netlist | first-pass, clean-pass |

The cell count stays far above the estimate with the sizing parameter at its smallest value, mostly
because of about 15,300 flip-flops; the design is neither padded nor cut to meet it.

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
| `make handoff` | the abstract LEF, a timing model for each corner (each written in a session of its own), netlist, parasitics and SDC, under `build/ctx_cache/handoff/` |
| `make signoff` | the whole `signoff run` on the final layout, then the scan shift simulation, the four-state simulation and the layout check, each also on a planted fault; every miss is listed in `signoff/pending` |
| `make model`, `make model-faults` | the Murphi models of the protocol, and each fix switched off |
| `tests/unit/run` | unit benches of the SEC-DED codes, the skid buffer, the register file and the APB crossing |

`build/` is expected to be a link to a cache folder; the flow creates it if it is missing.

## Documents

The specification, the interface, the review table, the integration notes and the macro map are in
`doc/`. `runs/runs.rst` is the table of runs, with a record of each run that decided something.
`runs/signoff.csv` is generated: `signoff run --record` wrote it in run clean-pass, and the record
check holds later runs to its figures.
