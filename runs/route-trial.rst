===========
route-trial
===========

A trial of the stages after placement, run on the trial netlist of
placement-repair with the tree of clock-tree-1 (macro hookup corrected) and no
repair after the tree: global route, detailed route with eight threads, filler,
GDS and parasitics (``flow/stages/grt.tcl``, ``route.tcl`` and ``finish.tcl``,
with the repair steps of the global-route stage left out). Its sign-off run
took the layout, deck and timing groups only. It was made to find every class
of layout fault early, not to judge timing.

Global route needed 23 extra iterations and ended with no overflow (26.4% of
M2 to M7 in use). Detailed route took about 1 h 40 min and 36 GB; the first
four iterations were most of it (41,000, 5,900, 4,400 and 106 markers), and two
markers stayed to the end.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - placement, grid, macros, lvs, corners, constrained, exceptions, sdc
     - pass
     -
   * - routing
     - 2 M4 spacing markers
     - the top pin of each lower tag macro, whose upper neighbour abuts it
   * - drc
     - 407 M6.W.2, 55 V7.M7.EN.1
     - the supply stacks from M5 straight to M8 leave M6 and M7 pads as tall
       as the M8 strap
   * - clocks
     - 32 clock pins over 60 ps at TT, worst 203 ps
     - registers left on branch nets of the tree
   * - parasitics
     - 27 nets unannotated
     - scan nets named after their instances (fixed since)
   * - slack, electrical
     - setup -382 ps, hold -271 ps, 911 slew pins at SS
     - no repair after the tree in this trial

The fixes that follow from it: a gap of 2.16 um between the stacked tag
macros, straps on M7 with stacks M6 to M7 and M7 to M8 in place of the M5 to
M8 stack, and the clock-tree stage's move of branch registers to leaves. The
first two are floorplan changes that were not yet built or checked when this
record was written.
