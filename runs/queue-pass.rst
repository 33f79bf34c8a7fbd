==========
queue-pass
==========

Run queue-pass is the full flow from a clean clone of the repository, with
the AXI write queue in the RTL, the designed clock tree and the ECO stage
split as in record eco-extraction, at eleven threads::

   make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

It started on commit 6d22203 and was restarted once, after global placement,
on commit b59d941, so that make read the new stage rules. Synthesis, the
floorplan and global placement have the same inputs in both commits, and make
kept them; every later stage ran on b59d941, which is the commit of this run.
The clone had an empty build folder and an empty HOME.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 3 min
     - 83,695 cells
   * - floorplan
     - 1.5 min
     - the fixed outline, die 393.660 x 131.220 um
   * - global placement and scan
     - 16 min
     -
   * - placement
     - 3 min
     - setup -36.2 ps, TNS -0.21 ns, 54% utilization (ideal clocks)
   * - clock tree
     - 15.5 min
     - setup -40.5 ps (TNS -0.21 ns), hold +5.5 ps after 8,133 hold buffers,
       worst clock pin slew 58.0 ps, 57% utilization
   * - global route
     - 23.5 min
     - overflow 0; before repair setup -310.1 ps (TNS -103.9 ns) and hold
       -43.5 ps (TNS -4.99 ns); after it setup -142.6 ps (TNS -6.27 ns) and
       hold -15.8 ps (TNS -0.18 ns), with 442 hold buffers
   * - detailed route
     - 2 h 21 min
     - 0 violations after the fourth pass and the router's guide and stubborn
       tile passes, 951,601 um of wire, peak 40.0 GB
   * - ECO stage
     - 5.5 min in two sessions
     - 2,232 cells to SLVT; the routed shapes (5,373,828) unchanged in the
       edited and the final database
   * - final
     - 1.5 min
     - database, DEF, netlists, SPEF and GDS

Global route
============

The slew repair after the last incremental route (commit b59d941) found 99
nets over the limit with its 20% margin and put 122 buffers on 97 of them.
The victim buffer's word-gate enables, 537 ps in run tree-pass, are no longer
in the global route's slew report. Eighteen inputs of clock leaf buffers are
(up to 386.6 ps at SS against 320 ps). They hang on the clock net
``clknet_3_5_0_clk``, whose ``BUFx12`` driver at x = 243.5 um drives 15
``BUFx8`` leaf buffers as far as x = 364.2 um. The tree builder placed the
branch buffer at one end of its loads, and ``repair_design`` does not touch
clock nets.

The worst setup path at global route, -142.6 ps, runs from
``pipe.p2_read[242]_reg`` through the tag compare to
``pipe.p3_line_load_reg``. It starts behind the gated branch of
``pipe.p2_gate.gate_8``, which is clocked 100 ps later than the free register
that captures it, and its first stage carries a hold buffer
(``HB4xp67``, 92.7 ps) that the hold repair after the tree put at the driver
for another load.

Routed timing
=============

The ECO stage's own report on the extracted wires (``reports/eco_before.txt``
and ``reports/eco_timing.txt``), func:

.. list-table::
   :header-rows: 1

   * - corner
     - setup before the swap
     - setup after it
     - hold before the swap
     - hold after it
   * - SS
     - -133.9 ps, TNS -23.25 ns, 786 endpoints
     - -110.3 ps, TNS -2.42 ns, 73 endpoints
     - -7.1 ps, 5 endpoints
     - -20.7 ps, 6 endpoints
   * - TT
     - +109.4 ps
     - +109.3 ps
     - -8.2 ps, 6 endpoints
     - -13.2 ps, 7 endpoints
   * - FF
     - +162.3 ps
     - +162.2 ps
     - -16.4 ps, 37 endpoints
     - -16.4 ps, 40 endpoints

The worst setup path after the swap is still ``pipe.p2_read[228]_reg`` to
``pipe.p3_line_load_reg``. The swap made hold worse at SS and TT: the worst
hold path after it is the scan path from ``pipe.p1_data[173]_reg``, which the
swap made SLVT (clock to QN 58.2 ps), to the SI pin of
``lines.entries[6].line[194]_reg``. The swap picks cells from failing setup
paths only and does not look at the hold slack of the cells' other paths.

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF, from the clone at commit b3405f1, whose design and flow files are
those of b59d941 and whose pending list no longer holds the DRC and LVS rows
that record eco-extraction closed. A first start of it from b59d941 was
stopped after six minutes, because those two stale rows would have failed
``drc`` and ``lvs`` with nothing under them. The verdict::

   SIGNOFF OPEN ctx_cache (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is on the pending list. The open items:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - -110.3 ps, 73 of 32,691 endpoints, TNS -2.42 ns: 56
       ``pipe.p3_tag_word`` registers, 13 other P3 registers of the pipeline
       (line load, drop ways, respond select and others) and 4 write inputs of
       ``data.ways[*].low`` macros; TT and FF pass
   * - hold, both modes
     - SS -20.7 ps (6 endpoints), TT -13.2 ps (7 and 8), FF -16.4 ps (40 and
       42). At SS and TT all are SI pins of scan paths
       (``misses.data_slots``, ``lines.entries``, ``pipe.p3_tag_word``). At
       FF, 24 are write data inputs of ``data.ways[3].high.macro`` from
       ``pipe.p3_data`` and the rest SI pins
   * - electrical slew, both modes
     - 46 pins over 320 ps at SS, 34 at TT, 57 at FF: the inputs of the 16
       leaf buffers on ``clknet_3_5_0_clk`` (375.7 ps at SS), scan-enable pins
       of clock gates (``lines.entries[*]``, ``misses.data_slots[*]``,
       ``pipe.response_gate``; 370.4 ps at TT) and logic pins up to 359.7 ps
   * - clock pin slew at TT
     - 4 of 15,552 clock pins over 60 ps, worst 91.9 ps at
       ``pipe.p3_tag_flip[14]_reg/CLK``
   * - port skew, clk at SS
     - 68.9 ps against 56 ps, 346 of 2,426 port registers over, earliest
       ``fills.slots[1].data[181]_reg`` at 307.4 ps against a mean of
       376.3 ps; TT passes

The worst setup path in sign-off, ``pipe.p2_read[228]_reg`` to
``pipe.p3_line_load_reg``, is launched through ``clknet_3_5_0_clk``: the
leaf buffer ``clkbuf_leaf_90_clk`` takes 197.2 ps behind that net's slow
edge, and the launch register behind ``pipe.p2_gate.gate_9`` is clocked at
472.4 ps against 307.3 ps at the capturing free register, 165 ps against
the path. It carries no hold buffer; the hold buffer of section Global route
is on the global route's worst path only.

The flow's own routed timing agreed with sign-off: setup -110.3 ps and hold
-20.7 ps at SS, -13.2 ps at TT and -16.4 ps at FF in both. ``drc`` (112 of 560
windows) and ``lvs`` pass, and so do ``rtl`` and ``equiv``. The figures that
``--record`` wrote are in ``runs/signoff.csv``; short excerpts of the reports
are in ``runs/queue-pass-reports.txt``.

Own checks
==========

``make signoff`` went on to the project's own checks on the final layout, and
each passed and failed on its planted fault:

- scan shift simulation: 16 chains of 87 to 1,031 flip-flops pass
  (316 s); the fault that swaps two SI pins in chain 5 fails it;
- four-state simulation: 608 cycles, no unknown output after reset; the
  fault fails it (``axi_rready`` unknown in cycle 312);
- layout check: 3:1 outline in the fixed die, 52.47% at the floorplan,
  57.15% at the end, 4,792 SLVT cells of 100,052 (4.79%); its four faults
  fail it.

The last line was ``make signoff: every part passed``.

Next steps
==========

These follow from the paths above and were not tried in this run:

- Place the hold buffers that the repair after the tree adds at the
  hold-critical load, not at a driver shared with a long setup path.
- Put the branch buffer of ``clknet_3_5_0_clk`` among its loads, or split the
  net, and bound the length of the tree's branch nets as the leaves are
  bounded. This net also sets the worst setup path's launch.
- Give the P2 registers behind ``pipe.p2_gate`` a tap nearer the free
  registers' arrival, or move the tag compare's first stage ahead of the
  register.

Probe queue-pass-eco3
=====================

After the release, the ECO stage's swap was made to keep a cell at its
threshold when any of its outputs has less than 25 ps of hold slack at any
corner (``flow/ctx_cache/eco.tcl``). It also counts the SLVT share without the
filler cells, which the routed database holds and which had made the stage's
own count 761,334 cells. The ECO and final stages and ``signoff run --only
slack,electrical`` were run again on run queue-pass's routed database, at four
threads, in a separate build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - queue-pass (release 1.0)
     - queue-pass-eco3
   * - cells swapped to SLVT
     - 2,232
     - 1,777 (663 picks kept for their hold slack)
   * - setup at SS, func
     - -110.3 ps, 73 endpoints, TNS -2.42 ns
     - -114.6 ps, 81 endpoints, TNS -2.83 ns
   * - hold at SS
     - -20.7 ps, 6 endpoints
     - -7.1 ps, 5 endpoints
   * - hold at TT
     - -13.2 ps, 7 endpoints
     - -8.2 ps, 6 endpoints
   * - hold at FF
     - -16.4 ps, 40 endpoints
     - -16.4 ps, 37 endpoints

The figures are the ECO stage's own report on the extracted wires. The
sign-off run on the probe's final layout (``--only slack,electrical``) read
the same within 0.1 ps: setup -114.58 ps, hold -7.09, -8.19 and -16.43 ps,
and the same 46, 34 and 57 slew pins. The guard gives back
4.3 ps of setup for 13.6 ps of hold at SS; the hold left at SS and TT is the
repair's before any swap, and at FF the macro write data and scan paths that
need hold buffers after route.
