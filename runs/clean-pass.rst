==========
clean-pass
==========

One whole ``make signoff`` from a clean clone of the repository, with the
frozen RTL and the flow of run first-pass and the bench case
``ecc_tag_bypass`` added since. It was made to show that the committed files
alone rebuild the design to a GDS and run the whole sign-off command and the
own checks, and to write ``runs/signoff.csv`` for the record check. The clone
had an empty build folder and an empty HOME, and the run was::

   make signoff FLOW_THREADS=12 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

Run next-trial-2 (runs/closure-probes.rst) ran beside it at three threads
during the placement, the tree, the global route and most of the detailed
route.

Stages
======

Every stage was built from nothing: no database, stamp or netlist was there
at the start. The times are the wall times between the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures, func at SS with the flow's parasitics
   * - synthesis
     - 3 min
     - 82,045 cells, 23,488 um2
   * - floorplan
     - 2 min
     - die 393.660 x 131.220 um, core 380.700 x 126.900 um
   * - placement with setup repair
     - 22 min
     - WNS +0.5 ps, TNS 0
   * - clock tree and its repairs
     - 42 min
     - setup -144.7 ps (TNS -1.80 ns), hold -81.7 ps (TNS -19.1 ns);
       80 delay buffers, 14,171 hold buffers
   * - global route and setup repair
     - 18 min
     - no overflow; setup -248.3 ps (TNS -23.7 ns), hold -185.5 ps (TNS
       -54.0 ns); design area 27,308 um2, 57%
   * - detailed route and filler
     - 1 h 45 min
     - violations after each pass 37,394, 5,406, 4,215, 111, 11 and 0;
       peak 40.5 GB; 671,494 filler cells
   * - final netlist, parasitics and GDS
     - 2 min
     - no orphan cell in the final layout
   * - sign-off run
     - 48 min
     - 2,906 s with eleven jobs, the routing check last

Each figure above equals the one of run first-pass, and the routed layout
picture drawn in the final stage is byte for byte the one committed from run
first-pass (``doc/images/final.png``). The flow therefore repeats exactly at
these thread counts.

Sign-off
========

The excerpts of the report are in ``runs/clean-pass-reports.txt``, written by
``scripts/excerpts.py`` (worst paths by mode and corner, every check and
figure, and the congestion table). The verdict was::

   SIGNOFF FAIL ctx_cache (not signed off): 24 passed; failed: record; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure in the report equals the one of run first-pass except two: the
bench's simulation time, and the control mutants, 18 of 20 caught where run
first-pass caught 17, since the new bench case catches the mutant of
``from_ahead`` that survived there. The six survivors are the six listed in
runs/rtl-checks.rst. Coverage stayed at 98.48% of lines and 98.34% of
branches.

The only failed check was record: with ``--record`` the run wrote its
sixteen main figures to ``runs/signoff.csv`` and compared none, so the
pending row that stood for the missing record had nothing under it, and the
command asks for the row to be removed. It has been. The misses of rtl,
slack, clocks and electrical are the ones already listed in
``signoff/pending``, with the same figures.

With ``runs/signoff.csv`` in place and that row removed, the sign-off command
was run once more on the same layout, in the same clone, with eight jobs and
without ``--record`` (run clean-pass-recheck, 3,109 s, beside a dry run of the
landing test). Its figures equal the ones above apart from the bench's
simulation time, the record check passed 18 of 18 items, and the verdict
was::

   SIGNOFF OPEN ctx_cache (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
==========

The own checks ran after the sign-off run as the other parts of ``make
signoff``, and all passed on the final netlist and layout: the scan shift
simulation through all 16 chains (lengths 1,013 and 1,014 in clk, 87 in pclk;
456 s), the four-state simulation (608 cycles, no unknown control output
after reset), and the layout check (die 393.660 x 131.220 um, aspect 3.0;
starting utilization 51.87%, final 56.53%; SLVT 2,734 of 102,571 cells,
2.67%). Each failed on its planted fault: a swapped scan stage in chain 5, an
unknown ``axi_rready`` after reset, and an SLVT share of 30%, a 2.4:1 die and
a starting utilization of 48.97%. ``make signoff`` ended with "failed:
signoff-run", the record check above, after 4 h 19 min in all.

What the run settled
====================

The run reached a GDS and the full sign-off report in both modes (func and
shift) from a clean checkout, and every miss stands in ``signoff/pending``
with its figure. The design is not signed off: setup misses by 185.4 ps and
hold by 192.4 ps at SS, with the clock slew, port skew, slew, capacitance and
rtl misses beside them. runs/closure-probes.rst gives their causes and what
the next pass takes.
