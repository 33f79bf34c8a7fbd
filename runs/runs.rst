====
Runs
====

Each row is one run of the flow that decided something. Timing is func at the
slow corner (SS) with 5% OCV and 34 ps setup uncertainty, from placement
parasitics up to the clock tree; hold is not judged before the clock tree.
Overflow is from the trial global route of the placement stage. Area is cell
area from synthesis, macros included, up to placement, and the design area at
the stage reached after that. Cell counts include the buffers that ABC inserts.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - DEPTH
     - stage reached
     - cells
     - area (um2)
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
   * - first-synthesis
     - core units as first written, pool of 24
     - 16
     - synthesis
     - 82,424
     - 23,502
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - first-placement
     - as first-synthesis
     - 16
     - placement
     - 82,401
     - 23,565
     - -0.567
     - -508.9
     - not run
     - 0
     - not run
   * - timing-round-1
     - counters, P2 compares, replay ID, table compares, pool counts
     - 16
     - placement
     - 87,966
     - 24,365
     - -0.354
     - -200.7
     - not run
     - not run
     - not run
   * - depth-12
     - as timing-round-1
     - 12
     - synthesis
     - 80,528
     - 23,265
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - timing-round-2 (b2)
     - write-back pick a cycle ahead, fill index held, room counts, error log
     - 12
     - placement
     - 81,854
     - 23,490
     - -0.144
     - -38.0
     - not run
     - not run
     - not run
   * - placement-repair
     - as timing-round-2
     - 12
     - placement with setup repair
     - 81,854
     - 23,490
     - -0.038
     - -0.138
     - not run
     - 0
     - not run
   * - clock-tree-1
     - as timing-round-2
     - 12
     - clock tree, stopped before repair
     - not counted
     - n/a
     - -0.295
     - -30.66
     - not run
     - not run
     - not run
   * - clock-tree-2
     - one clock gate per word (frozen)
     - 12
     - global route with repair (detailed route stopped)
     - 112,123
     - 28,067
     - -0.169
     - -47.87
     - -0.050
     - 0 (global route)
     - not run
   * - route-trial
     - as timing-round-2
     - 12
     - GDS, trial without repair after the tree
     - not counted
     - n/a
     - -0.382
     - not read
     - -0.271
     - 0 (global route)
     - 2 router, 462 deck
   * - first-pass
     - as clock-tree-2 (frozen)
     - 12
     - GDS and the whole sign-off run
     - 102,571
     - 27,308
     - -0.185
     - -23.03
     - -0.192
     - 0 (global route), 0 router
     - pass (sampled windows)
   * - next-trial
     - as first-pass (frozen); synthesis without FSM recoding, arrays mapped
       first; tree of probe v5 (runs/closure-probes.rst)
     - 12
     - clock tree repair, stopped after 95 minutes
     - 81,498
     - 23,462
     - -0.025 (placement)
     - -1.36 (placement)
     - not run
     - not run
     - not run
   * - next-trial-2
     - as next-trial; tree of probe v3, no cloned gates
     - 12
     - clock tree, hold repair stopped after 50 minutes
     - 81,498
     - 23,462
     - -0.161 (tree, after repair)
     - -12.5 (tree, endpoints)
     - -0.165 (tree, before repair)
     - not run
     - not run
   * - clean-pass
     - as first-pass (frozen)
     - 12
     - GDS and the whole sign-off run, from a clean checkout
     - 102,571
     - 27,308
     - -0.185
     - -23.03
     - -0.192
     - 0 (global route), 0 router
     - pass (sampled windows)
   * - handoff-1
     - as first-pass (frozen)
     - 12
     - hand-off views of the clean-pass layout, read back
     - 102,571
     - 27,308
     - -0.185 (read back)
     - not read
     - -0.192 (read back)
     - n/a
     - n/a
   * - ci-1
     - as next-trial; the landing test, with the scan stitching fix of
       record ci
     - 12
     - global placement with scan stitching
     - 81,498
     - 23,462
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ci-2
     - as ci-1, without the stitching fix
     - 12
     - global placement; the floorplan and scan check failed on chain 15
     - 81,498
     - 23,462
     - not run
     - not run
     - not run
     - not run
     - not run
   * - tree-clones
     - as next-trial; clock gates cloned by location, hold repaired with
       delay cells (record closure-1)
     - 12
     - global route; stopped in its setup repair
     - 81,498
     - 27,127 (tree)
     - -0.144 (tree); -0.404 (global route, before repair)
     - -12.4 (tree); -286.6 (global route, before repair)
     - -0.051 (tree, 9,143 hold buffers); -0.119 (global route)
     - 0
     - not run
   * - unit-regions
     - as tree-clones, with the units held to the ends of the macro row
     - 12
     - placement; legalization failed on 685 cells (DPL-0036)
     - 81,498
     - 23,462
     - not reached
     - not reached
     - not reached
     - not run
     - not run
   * - write-guide
     - as tree-clones, with the AXI write registers guided to their pins
     - 12
     - clock tree; stopped in its repair
     - 81,498
     - 25,991 (placement)
     - -0.073 (placement); -0.343 (tree, before repair)
     - -27.8 (placement)
     - not reached
     - not run
     - not run
   * - rtl-checks-3
     - as first-pass (frozen); bench cases for the mutant survivors
     - 12
     - RTL checks (lock, design, bench, coverage, mutants): hit latency 5,
       1,000 accesses and 363 packets per 1,000 cycles, 98.65% of lines and
       98.55% of branches, mutants 29 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-trial
     - as first-pass (frozen)
     - 12
     - ECO stage on the routed layout of run clean-pass, stopped in the
       incremental detailed route at 20 GB
     - 106,631
     - not measured
     - -0.174 (resizer, new nets unrouted)
     - -2.67 (resizer, endpoints)
     - +0.005 (resizer, new nets unrouted)
     - not run
     - not run
   * - eco-order
     - as first-pass (frozen)
     - 12
     - ECO stage as committed, stopped at the start of the incremental
       detailed route
     - 106,631
     - not measured
     - as eco-trial
     - as eco-trial
     - as eco-trial
     - not run
     - not run
   * - eco-swap
     - as first-pass (frozen)
     - 12
     - ECO stage, threshold swap only, on the routed layout of run
       clean-pass; finish and sign-off slack and electrical
     - 102,571
     - 27,308 (footprints kept)
     - -0.185
     - -4.27
     - -0.179
     - not run (wires unchanged)
     - not run
   * - tree-balance
     - as tree-clones; free registers balanced, port registers bounded, gate
       clusters bounded (record closure-1)
     - 12
     - global route, with repairs and the incremental route
     - 97,220
     - 27,202
     - -0.137 (global route)
     - -20.9 (global route)
     - -0.059 (global route)
     - 0
     - not run
   * - tree-split
     - as tree-balance, with long clock nets split (record closure-1)
     - 12
     - clock tree
     - not counted
     - 27,108
     - -0.124 (tree)
     - -7.7 (tree)
     - -0.026 (tree, 9,069 hold buffers)
     - 0
     - not run
   * - rtl-checks-4
     - as first-pass, with the AXI write queue and the registered write
       response (record write-queue)
     - 12
     - RTL checks (lock, design, bench, coverage, mutants): hit latency 5,
       1,000 accesses and 363 packets per 1,000 cycles, 98.67% of lines and
       98.58% of branches, mutants 29 of 30 and 20 of 20
     - 79,625 (generic cells, run write-queue-count)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - write-queue-review
     - as rtl-checks-4, with the queue load case in the bench (record
       write-queue-review)
     - 12
     - bench and input cones: hit latency 5, 1,000 accesses and 363 packets
       per 1,000 cycles, write channel inputs end at registers only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - write-queue-tree
     - as write-queue-review, on the flow of tree-split (record
       write-queue-tree)
     - 12
     - clock tree
     - 83,695 (synthesis)
     - 27,483
     - -0.041 (tree)
     - -0.2 (tree)
     - +0.006 (tree, 8,133 hold buffers)
     - 0
     - not run
   * - rtl-checks-5
     - as write-queue-review, at commit 18a1d4d
     - 12
     - RTL checks (lock, design, bench, coverage, mutants): hit latency 5,
       1,000 accesses and 363 packets per 1,000 cycles, 98.67% of lines and
       98.58% of branches, mutants 29 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - tree-pass
     - as tree-split, with the ECO stage of the commits named in record
       tree-pass
     - 12
     - detailed route, ECO stage stopped three times and mended
     - 97,095 (routed)
     - 27,192 (global route)
     - -0.085 (routed, flow's extraction)
     - -30.8 (routed, flow's extraction)
     - -0.047 (routed, 2 endpoints)
     - 0
     - 0 (detailed route)
   * - tree-pass-eco2
     - as tree-pass; the ECO and final stages of commit b59d941 on its
       routed database (record eco-extraction)
     - 12
     - final layout; ``drc`` and ``lvs`` only
     - 97,095 (routed)
     - n/a
     - -0.074 (flow's extraction, after the SLVT swap)
     - -4.9 (flow's extraction)
     - -0.050 (flow's extraction, 2 endpoints)
     - n/a
     - drc and lvs pass at sign-off (112 of 560 windows)
   * - queue-pass
     - the AXI write queue, at commit b59d941 (record queue-pass)
     - 12
     - final layout and the whole sign-off (SIGNOFF OPEN)
     - 83,695 (synthesis), 99,930 before detailed route
     - 27,612 (global route)
     - -0.110 (sign-off, SS)
     - -2.42 (sign-off, SS)
     - -0.021 (sign-off, SS), -0.016 at FF
     - 0
     - 0 (detailed route); drc and lvs pass at sign-off
   * - release-1.0
     - as queue-pass (record release-1.0)
     - 12
     - ``signoff run --release`` (SIGNOFF FAIL: slack, clocks, electrical)
       and the hand-off views built and read back
     - as queue-pass
     - as queue-pass
     - -0.110 (release run, SS)
     - -2.42 (release run, SS)
     - -0.021 (release run, SS)
     - n/a
     - drc and lvs pass in the release run
   * - queue-pass-eco3
     - as queue-pass; the ECO stage with the hold guard on its swap, on
       run queue-pass's routed database (record queue-pass)
     - 12
     - final layout; ``slack`` and ``electrical`` only
     - as queue-pass
     - n/a
     - -0.115 (sign-off, SS)
     - -2.83 (sign-off, SS)
     - -0.007 (sign-off, SS), -0.016 at FF
     - n/a
     - not run
   * - relay-pass
     - as queue-pass; the clock tree buffers left at one end of their loads
       moved to them, at commit 99a4ab8, restarted from run queue-pass's
       placement (record relay-pass)
     - 12
     - final layout and the whole sign-off (SIGNOFF OPEN)
     - 99,349 in the final layout
     - 27,550 (global route)
     - -0.103 (sign-off, SS)
     - -1.41 (sign-off, SS)
     - -0.007 (sign-off, func, FF), -0.019 in shift at FF
     - 0
     - 0 (detailed route); drc and lvs pass at sign-off
   * - queue-pass-eco-insert
     - as queue-pass; hold delay cells placed and routed by the ECO stage on
       run queue-pass's routed database (record relay-pass)
     - 12
     - ECO stage, stopped in its detailed route, which routed the whole block
       again
     - as queue-pass
     - n/a
     - -0.115 (flow's extraction, SS)
     - -2.83 (flow's extraction, SS)
     - +0.005 (flow's extraction, before the route)
     - n/a
     - not run
   * - relay-pass-grt-skew
     - as relay-pass; useful skew and hold last at global route, from run
       relay-pass's tree database (record relay-pass)
     - 12
     - global route, three forms, each stopped at a repair with EST-0104
     - as relay-pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
   * - relay-pass-grt-shift-hold
     - as relay-pass; a second hold repair under the shift constraints at
       global route, from run relay-pass's tree database (record relay-pass)
     - 12
     - global route; nothing to repair
     - as relay-pass
     - 27,550 (global route)
     - -0.123 (global route, SS)
     - -3.28 (global route, SS)
     - +0.003 in func, +0.004 in shift (global route)
     - 0
     - not run
   * - relay-pass-eco-incremental
     - as relay-pass; two hold delay cells at the scan inputs of chains 9 and
       14, with a detailed route that kept every other wire and took the
       route stage's guides off the nets that no cell split, on run
       relay-pass's routed database (record eco-pass)
     - 12
     - ECO stage's detailed route, stopped by DRT-1231 half-way through its
       first pass
     - as relay-pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 924 at half of the first pass
   * - eco-pass-trials
     - as relay-pass; the ECO stage's decision session alone, in five trial
       forms on run relay-pass's routed database (record eco-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - -0.019 to -0.026 (flow's extraction, SS, before the route)
     - n/a
     - +0.0004 in func at FF (flow's extraction, before the route)
     - n/a
     - not run
   * - eco-pass
     - as relay-pass; the ECO stage with slew buffers, clock delay cells for
       port registers and useful skew, a second threshold swap, hold cells in
       func and shift and a second detailed route, at commit cf37ac8,
       restarted from run relay-pass's routed database (record eco-pass)
     - 12
     - final layout and the whole sign-off (SIGNOFF FAIL on two pending rows
       whose clock items now pass; slack and electrical open)
     - 100,655 in the final layout
     - 27,442 (final layout, cells and macros)
     - -0.015 (sign-off, SS)
     - -0.021 (sign-off, SS)
     - -0.003 at FF in func and in shift, 1 endpoint each (sign-off)
     - n/a
     - 0 (ECO stage's detailed route); drc and lvs pass at sign-off
   * - sizing-trial
     - as relay-pass; the ECO stage's decision session with the sizing step,
       the wire estimates and the 280 ps slew bar, at commit 502374e, on run
       relay-pass's routed database, stopped after its func hold step
       (record early-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - -0.013 (flow's extraction, SS, before the route)
     - n/a
     - +0.0004 in func at FF (flow's extraction, before the route)
     - n/a
     - not run
   * - early-clock-probe
     - as eco-pass; the early clock step alone in a timing session on run
       eco-pass's final layout with the flow's SPEF (record early-pass)
     - 12
     - timing session; no edit kept
     - as eco-pass
     - n/a
     - -0.002 (flow's SPEF, SS)
     - n/a
     - -0.005 at the scan inputs that the hold step serves (flow's SPEF)
     - n/a
     - not run
   * - early-pass
     - as relay-pass; the ECO stage with wire estimates, a 280 ps slew bar,
       early clocks for launching registers, sizing and a ``BUFx2`` hold
       pick, at commit 1a96864, restarted from run relay-pass's routed
       database (record early-pass)
     - 12
     - final layout and the whole sign-off (SIGNOFF FAIL on the hold row
       whose items now pass; setup and slew open)
     - 100,706 in the final layout
     - 27,446 (final layout, cells and macros)
     - -0.014 (sign-off, SS)
     - -0.041 (sign-off, SS)
     - passes at every corner in both modes, worst +0.003 at FF (sign-off)
     - n/a
     - 0 (ECO stage's detailed route); drc and lvs pass at sign-off
   * - rows-trial
     - as early-pass, with rows of buffers taken out, at commit 33a7322; the
       ECO stage's decision session alone on run relay-pass's routed
       database (record early-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - -0.001 (flow's extraction, SS, before the route)
     - -0.001 (flow's extraction, SS, before the route)
     - +0.009 at FF (flow's extraction, before the route)
     - n/a
     - not run
   * - drive-first
     - as early-pass, with slew buffers by load and spanning-tree wire
       estimates, at commit edb1a77, restarted from run relay-pass's routed
       database (record drive-pass)
     - 12
     - ECO decision, then the apply session stopped with GRT-0703 when it
       took rows of buffers out; no route
     - as relay-pass
     - n/a
     - -0.013 (flow's extraction, SS, before the route)
     - -0.015 (flow's extraction, SS, before the route)
     - +0.000 at FF (+0.4 ps; flow's extraction, before the route)
     - n/a
     - not run
   * - levels-trial
     - as drive-first, with the early clock over two buffers of a branch and
       sizing of 20 ps stages, at commit 0c75732; the ECO stage's decision
       session alone on run relay-pass's routed database (record drive-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - -0.009 (flow's extraction, SS, before the route)
     - -0.011 (flow's extraction, SS, before the route)
     - +0.000 at FF (+0.4 ps; flow's extraction, before the route)
     - n/a
     - not run
   * - room-trial
     - as levels-trial, with hold room made for useful skew, at commit
       c1fe150; the ECO stage's decision session alone on run relay-pass's
       routed database (record drive-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - -0.002 (flow's extraction, SS, before the route; +0.011 before the
       hold cells)
     - -0.002 (flow's extraction, SS, before the route)
     - +0.000 at FF (+0.4 ps; flow's extraction, before the route)
     - n/a
     - not run
   * - side-hold-probe
     - as room-trial, with func hold cells where the short paths leave the
       long one (the step of commit 9d1ba3c on commit b44b568); the ECO
       stage's decision session alone on run relay-pass's routed database,
       stopped after the func hold cells (record drive-pass)
     - 12
     - ECO decision session up to the func hold cells; no route
     - as relay-pass
     - n/a
     - -0.002 (flow's extraction, SS, before the route)
     - n/a
     - +0.010 (the goal; flow's extraction, before the route)
     - n/a
     - not run
   * - drive-pass
     - as room-trial (commit 0388ec8, whose ECO stage file is commit
       c1fe150's; room-trial's decision, then the apply session and the
       rest), restarted from run relay-pass's routed database (record
       drive-pass)
     - 12
     - final layout and the whole sign-off (SIGNOFF FAIL: setup, hold and
       one clock pin's slew open; slew passes)
     - 100,701 in the final layout
     - 27,447 (final layout, cells and macros)
     - -0.0075 (sign-off, SS)
     - -0.018 (sign-off, SS)
     - -0.003 at FF in both modes, 2 endpoints; SS and TT pass (sign-off)
     - n/a
     - 0 (ECO stage's detailed route); drc and lvs pass at sign-off
   * - cost-trial
     - as drive-pass, with hold-cell costs from the routed layouts, a setup
       floor of 10 ps after each hold cell, a higher hold goal where the
       stage changes the clock, clock slew bars of 66 and 60 ps and sizing
       after hold (the first pass of commit d5dacf3, before its clock slew
       restriction and pass files); the ECO stage's decision session alone
       on run relay-pass's routed database (record second-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - +0.011 (flow's extraction, SS, before the route)
     - 0 (flow's extraction, SS, before the route)
     - +0.010 at FF (the goal; flow's extraction, before the route)
     - n/a
     - not run
   * - cost6-trial
     - as cost-trial, with a setup floor of 6 ps (record second-pass)
     - 12
     - ECO decision session; no route
     - as relay-pass
     - n/a
     - +0.011 (flow's extraction, SS, before the route)
     - 0 (flow's extraction, SS, before the route)
     - +0.010 at FF (the goal; flow's extraction, before the route)
     - n/a
     - not run
   * - pass2-first
     - the ECO stage's second pass with the first pass's slew margin and
       clock slew step, on run drive-pass's routed database (record
       second-pass)
     - 12
     - ECO decision session, stopped in the useful-skew step; no route
     - as drive-pass
     - n/a
     - -0.0508 after the slew step (flow's extraction, SS; -0.0075 before
       the edits)
     - n/a
     - -0.046 after the slew step (flow's extraction; -0.003 at FF before
       the edits)
     - n/a
     - not run
   * - pass2-decision
     - the ECO stage's second pass of commit d5dacf3 on run drive-pass's
       routed database (record second-pass)
     - 12
     - ECO decision session; no route
     - as drive-pass
     - n/a
     - +0.010 (flow's extraction, SS, before the route; -0.0075 before the
       edits)
     - 0 (flow's extraction, SS, before the route)
     - +0.005 at FF (the goal; flow's extraction, before the route)
     - n/a
     - not run
   * - second-pass
     - the ECO stage's second pass of commit d5dacf3 (pass2-decision's
       decision, then the apply session and the rest) on run drive-pass's
       routed database, whose first pass is commit 0388ec8's (record
       second-pass)
     - 12
     - final layout and the whole sign-off (SIGNOFF FAIL: setup open, and
       the stale hold row)
     - 100,715 in the final layout
     - 27,448 (final layout, cells and macros)
     - -0.0065 (sign-off, SS)
     - -0.015 (sign-off, SS)
     - passes in both modes at every corner, worst +0.0026 at FF (sign-off)
     - n/a
     - 0 (ECO stage's detailed route); drc and lvs pass at sign-off
   * - kept-trial
     - the ECO stage's apply session of commit 209197f, which keeps the
       wires of every net that the edits do not touch, with the second
       pass's decision of run second-pass on run drive-pass's routed
       database (record third-pass)
     - 12
     - ECO apply session, stopped in the detailed route's second pass
     - as drive-pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,776 after the first pass of the detailed route (metal spacing on
       M1 and M2), after two stops on DRT-1231
   * - pass3-noreg
     - the ECO stage's third pass of commit 843d6fb (threshold swaps only,
       registers kept) on run second-pass's routed database (record
       third-pass)
     - 12
     - ECO third pass; stopped in the final stage
     - as second-pass
     - n/a
     - -0.0066 (flow's extraction, SS, 81 swaps; -0.0065 before them)
     - -0.013 (flow's extraction, SS)
     - +0.0026 at FF, unchanged (flow's extraction)
     - n/a
     - no route
   * - pass3-hold25
     - as pass3-noreg, with registers swapped too and a hold margin of
       25 ps at the swapped cells (commit 05e9a83; record third-pass)
     - 12
     - ECO third pass's decision session; stopped after the swaps
     - as second-pass
     - n/a
     - -0.0066 (flow's extraction, SS, 84 swaps, 25 picks kept for their
       hold slack)
     - n/a
     - n/a
     - n/a
     - no route
   * - pass3-exactbar
     - as pass3-hold25, with a hold margin of 10 ps at the swapped cells
       (commit 3c5d131; record third-pass)
     - 12
     - ECO third pass; stopped in the final stage
     - as second-pass
     - n/a
     - +0.0106 after 109 swaps, then -0.0066 once the hold bar had put
       the 20 registers among them back (flow's extraction, SS)
     - -0.013 (flow's extraction, SS)
     - +0.0026 at FF, unchanged to 0.1 ps (flow's extraction)
     - n/a
     - no route
   * - third-pass
     - the ECO stage's third pass of commit 54afe04 (threshold swaps
       only, no route) on run second-pass's routed database, whose first
       two passes it keeps (record third-pass)
     - 12
     - final layout, the whole sign-off (SIGNOFF PASS), the release run and
       the hand-off views
     - 100,715 in the final layout
     - 27,448 (final layout, cells and macros)
     - +0.0106 (sign-off, SS)
     - 0 (sign-off, SS)
     - passes in both modes at every corner, worst +0.0026 at FF (sign-off)
     - n/a
     - no new route; drc and lvs pass at sign-off
   * - release-1.1
     - as third-pass (record release-1.1)
     - 12
     - ``signoff run --release`` (SIGNOFF PASS) and the hand-off views built
       and read back
     - as third-pass
     - as third-pass
     - +0.0106 (release run, SS)
     - 0 (release run, SS)
     - passes, worst +0.0026 at FF (release run)
     - n/a
     - drc and lvs pass in the release run
   * - repair-place
     - the function repairs of record function-repairs (commit 620e0ec)
     - 12
     - placement; the clock tree was stopped in its setup repair (-224.7 ps
       before it)
     - 82,545 at synthesis
     - 23,582 (synthesis)
     - +0.0064
     - 0
     - not judged
     - 0
     - not run
   * - enable-pass
     - every function repair, with the clock-gate enables kept short
       (commit 6810888; flow of commit 5995cec)
     - 12
     - detailed route; timed on its extracted wires, before any ECO edit
     - 83,363 at synthesis, 97,659 after global route
     - 27,319 (global route)
     - -0.0245 (extracted, SS)
     - -0.590 (extracted, SS)
     - -0.0099 at FF, 8 endpoints (extracted)
     - 0
     - no marker left by the detailed route; drc not run
   * - kept-set
     - every function repair, the poisoned victim kept in its way and the
       fill and return into a set of kept lines (commit b9b6d68)
     - 12
     - global route
     - 84,197 at synthesis, 100,413 after global route
     - 27,705 (global route)
     - -0.1488 (global route)
     - -113.9 (global route)
     - -0.0196 (global route)
     - 0
     - not run
   * - kept-set, clock trial
     - as run kept-set, with far registers fed beside their leaf (flow of
       commit 030cef6, on run kept-set's placement)
     - 12
     - global route
     - 100,388 after global route
     - 27,687 (global route)
     - -0.2152 (global route)
     - -148.3 (global route)
     - -0.0160 (global route)
     - 0
     - not run
   * - kept-set, P3 decision
     - the decision to keep a poisoned victim taken in P3 (commit 380e930;
       flow of commit fd4c16d)
     - 12
     - global route
     - 83,501 at synthesis
     - 27,592 (global route)
     - -0.2264 (global route)
     - -122.8 (global route)
     - -0.0189 (global route)
     - 0
     - not run

   * - gate-pass
     - the fill slot's valid from registers and the P1 clock gates enabled
       whenever a source waits (commit 4a2ce64)
     - 12
     - global route, before its setup repair ended
     - 83,889 at synthesis, 88,823 after the clock stage's setup repair
     - 27,382 (clock tree)
     - -0.2974 (global route, before repair)
     - -202.3 (global route, before repair)
     - -0.0942 (global route, before repair)
     - 0
     - not run
   * - gate-pass, repair trial
     - as run gate-pass, with the clock stage's setup repair run without
       clock reconvergence pessimism removal (not kept in the flow)
     - 12
     - global route, before its repair
     - 88,726 after the clock stage's setup repair
     - 27,364 (clock tree)
     - -0.1831 (global route, before repair)
     - -124.9 (global route, before repair)
     - -0.0657 (clock tree)
     - not read
     - not run