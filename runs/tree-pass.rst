=========
tree-pass
=========

Run tree-pass is the full flow from a clean checkout with the clock tree of
``flow/ctx_cache/clock.tcl``, on the RTL of commit b953d6e (before the AXI
write queue) and, from the ECO stage on, the flow files of the commits named
below, at eleven threads
(``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11``). Every stage up to the
detailed route ran unchanged from b953d6e. The ECO stage failed three times
and was mended after each (commits 2a18794, 90c2c7e and 52ba6fc), and make
restarted from it each time, because the inputs of the earlier stages had not
changed. The fourth try, with the flow of 52ba6fc, passed, and so did the
final stage. The sign-off run (``--record``) was still running when this
record was written, and the checks that it had finished are listed below.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 3 min
     - 81,498 cells
   * - floorplan
     - 1 min
     - 52% utilization in the fixed outline
   * - global placement and scan
     - 16 min
     -
   * - placement
     - 5 min
     - setup -25.1 ps, TNS -1.36 ns (ideal clocks)
   * - clock tree
     - 42 min
     - 232 gates become 325, 32 clock nets split, worst clock pin slew
       58.7 ps at SS and FF, 9,069 hold buffers
   * - global route
     - 29 min
     - overflow 0, 97,036 cells
   * - detailed route
     - 2 h 20 min
     - 0 violations after six passes, 926,650 um of wire, peak 39.8 GB

Timing
======

Func, with the flow's parasitics up to global route and the kit's extraction
rules after the detailed route. The routed figures are the ECO stage's own
report before its edits (``reports/eco_before.txt``), which reads the wires
before the constraints as sign-off does. On clean-pass's layout that report
agreed with sign-off within 0.6 ps (record eco-stage), and on tree-pass's
final layout within 1.4 ps (section Sign-off, as far as it ran).

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS, worst / TNS
     - hold at SS, worst / endpoints
   * - after the clock tree's repairs
     - -123.5 ps / -7.69 ns
     - -25.9 ps
   * - global route, before repair
     - -299.4 ps / -259.3 ns
     - -64.9 ps
   * - global route, after repair
     - -91.9 ps / -32.4 ns
     - -40.3 ps
   * - routed and extracted
     - -85.1 ps / -30.8 ns, 1,221 endpoints
     - -46.5 ps, 2 endpoints
   * - clean-pass, sign-off
     - -185.4 ps / -23.0 ns, 900 endpoints
     - -192.4 ps, 1,492 endpoints

At TT the routed setup slack is +46.0 ps and at FF +103.7 ps. Hold at TT is
-41.6 ps (2 endpoints) and at FF -42.3 ps (3 endpoints). The worst routed
paths were:

::

   setup SS  -85.1  pipe.p3_control[40]_reg -> misses.pointer[3]_reg
   hold  SS  -46.5  axi_wready -> axi.axi_wvalid_reg/D

Register arrivals at global route span 394.2 to 479.5 ps (p5 to p95), with the
latest at 533.0 ps. The setup TNS has grown from the tree to global route,
and the classes behind it were not sorted in this run.

ECO stage
=========

The first try stopped in ``repair_design``:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer20701/Y'
   and net 'net20700' at grid (241965, 111435): found route to 1 pins, expected 3

The routes that the incremental global route reads back from the wires miss
pins on some nets. The setup repair had already been kept to sizing and pin
swaps for the same reason (commit dfccf88), and ``repair_design`` was taken
out of the stage (commit 2a18794), so slew and capacitance rest on the repairs
at global route. Before it stopped, the stage swapped 3,569 cells to SLVT
(6.0% of 97,095 cells), which took the worst setup path at SS from -85.1 to
-74.0 ps, resized 7 cells, swapped pins on 98, and added one hold buffer. It
could not repair the hold miss at ``axi.axi_wvalid_reg/D`` within its margin.

In the second try, the 382 nets left without wires went to the detailed
route in the same session as the timer and three corners' parasitics. The
session grew to 46.5 GB within five minutes of the route's first pass and was
stopped before the machine ran out of memory, and the detailed route moved
to a session of its own (commit 90c2c7e).

In the third try that session alone grew to 45.3 GB. Its first pass ended
after 27 minutes with the wires of 3,087 nets that the ECO had not touched
reported broken, and the route stopped:

::

   Error2: bp.y() >= ep.y()( 14625 66303 ) ( 14625 66303 )
   Error: checkConnectivity break, net axi_rdata[115]

The incremental detailed route of this OpenROAD does not serve this layout,
so the ECO stage now makes only changes that keep every pin in place, the
threshold swap, and stops if an edit has moved a pin (commit 52ba6fc). Sizing
and hold buffers after the detailed route would need the whole layout routed
again from its guides, about 2 h 15 min here.

The fourth try swapped 3,569 cells to SLVT (6.0% of 97,095) and timed the
unchanged wires:

.. list-table::
   :header-rows: 1

   * - corner
     - setup worst / TNS / endpoints
     - hold worst / endpoints
   * - SS
     - -74.0 ps / -4.88 ns / 143
     - -50.2 ps / 2
   * - TT
     - +47.7 ps
     - -44.5 ps / 2
   * - FF
     - +104.4 ps
     - -40.9 ps / 6

Sign-off, as far as it ran
==========================

``signoff run signoff/ctx_cache.toml -j 11 --record`` on the final layout.
Checks that had finished:

::

   PASS  size, structure, design, equiv, crossings, bench, coverage, grid,
         placement, mutants, gatesim, power, parasitics, corners, macros, ir
   FAIL  lvs          6 of 7: 18 wires, vias or pins of the database missing from the GDS (M2)
   FAIL  drc          2 of 9: the same 18 shapes, and M2.S.2 (1), M2.S.6 (426), M3.S.6 (3,178),
                      M4.S.2 (6), V1.M2.EN.2 (30,306), V1.S.3 (20) in 112 of 560 windows
   FAIL  rtl          7 of 9: nothing fails under the rows for registers and macros any more
   FAIL  electrical   7 of 14: slew, 94 pins over 320 ps at SS, worst 630 ps at
                      victims.entries[2].words[5].gate.gate/ENA; capacitance passes
   OPEN  slack        35 of 42: setup func SS -75.0 ps (145 endpoints, TNS -4.99 ns),
                      axi_wready to axi.write_words[5].gate.gate/ENA; hold -51.6, -45.4 and
                      -40.7 ps at SS, TT and FF in both modes, axi_wready to axi.axi_wvalid_reg/D

Sign-off's setup and hold at SS came within 1.4 ps of the ECO stage's own
report (-75.0 against -74.0 ps, -51.6 against -50.2 ps). The rtl and equiv
checks pass on the final layout with the synthesis change of record
closure-1, with 24 of 48,165 compare points resting on random cycles.

The DRC and LVS failures are new against clean-pass, whose GDS had none of
them. The detailed route reported no violation, and the ECO stage only
swapped cells to their SLVT twins of the same footprint, so the cause lies
between the routed database and the GDS or in the route itself. It was not
traced in this run.

Not run
=======

The rest of the sign-off run, and the project's own checks on the final
layout (scan shift, four-state simulation, layout check). The write queue (record
write-queue-tree) is not in this run.
