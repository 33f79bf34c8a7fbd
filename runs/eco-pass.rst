========
eco-pass
========

Run eco-pass is the flow of commit cf37ac8 from the ECO stage to the whole
sign-off, restarted from the routed database of run relay-pass (commit
99a4ab8), at eleven threads::

   make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

Every stage up to the detailed route has the same inputs in both commits: make
found their stamps unchanged and kept run relay-pass's databases. The ECO
stage, the final stage and the whole sign-off ran on commit cf37ac8. The clone
had an empty HOME. The commit that records the run rewords one comment of the
block's ECO file and changes no code.

The change
==========

Until this run the ECO stage made threshold swaps only, since a cell that
changes a net needs a detailed route of its own. It now decides on the
extracted wires of the routed layout, in this order, and each step reads the
timing that the steps before it left:

1. Threshold swaps on the paths that miss setup, as before (cells whose
   outputs have less than 25 ps of hold slack keep their threshold).
2. Slew: a net whose loads read more than 300 ps at SS (the limit less 20 ps)
   drives its loads over half the limit through a ``BUFx4`` standing halfway
   from the nearest of them to their middle; a clock net with a register
   clock pin over 70 ps at SS does the same for its pins over 56 ps with a
   ``BUFx4f``.
3. Port registers: each register on a port path of clk whose clock latency
   at SS (midway between early and late, as the port budgets count it) lies
   more than 48 ps before the mean over every register of clk takes a delay
   cell at its clock pin, where its own paths leave room.
4. Useful skew: each register that misses setup by less than a 10 ps margin
   takes a delay cell (``BUFx2``, ``HB1xp67``, ``HB2xp67`` or ``HB3xp67``) at
   its clock pin, three at most in three rounds, within the room that the
   setup slack of the paths that it launches and the hold slack of its data
   pins other than SI leave; port registers keep their clock.
5. Threshold swaps a second time, on the paths under the 10 ps margin.
6. Hold in func and then in shift: each endpoint under a 10 ps goal at any
   corner takes an ``HB1xp67`` or ``HB2xp67`` in front of its pin where the
   setup slack of the pin (in func, and in the mode) leaves 30 ps, in up to
   four rounds.

The apply session makes the swaps, puts each new cell in front of its pins in
the order decided, legalises the new cells only, runs an incremental global
route for the nets that they split, takes the wires off every net and routes
the block again in detail on the route stage's guides and the new ones.

Three findings shaped it:

- After an inserted cell the timer's clock network was out of date: in a
  trial, setup read -525.3 ps after the first round of clock cells and
  -19.5 ps after the third. Each step now reads the mode's constraints again
  before it reads the timing.
- In shift the scan enable holds the clock gates' test enables at 1, and the
  timer then passes no clock edge through them, so the registers behind them
  were untimed in the flow's sessions (a trial found no path through
  ``scan_in_gate_9`` into ``pipe.p2_read[127]_reg``, which sign-off times at
  -19.4 ps). The shift step holds the gates' test enable pins at 0, which
  keeps the clock through them, with the scan inputs' gates and the
  flip-flops' scan select as in shift. A trial that freed ``scan_en`` instead
  timed its own paths into every scan select pin and put 1,067 delay cells in
  front of them.
- The port registers' own mean clock latency (354.1 ps at SS on run
  relay-pass's layout) is not the mean that the budgets count from: that is
  the mean over every register of clk, 370.4 ps, as at sign-off. Against the
  first the step found no early register.

The extraction now runs in a session of its own, and the decision session
reads the constraints before the extracted wires, in the sign-off run's order.

An incremental detailed route
-----------------------------

The apply session first kept every other wire and took the route stage's
guides off the nets that it had not split, so that the router would route the
split nets only. On run relay-pass's routed database, with two delay cells at
the scan inputs of chains 9 and 14 at eight threads, track assignment took 12
wires only, but the router's first pass still ran over the whole block (50%
after 18 min, 36.9 GB, 924 violations) and then stopped::

   [ERROR DRT-1231] Pin lines.entries\[2\].line\[75\]_reg/SE does not have access point

on a net that no cell had touched. The router takes up the nets of each of
its windows in the first pass, and a net without a guide cannot be routed
again. The apply session therefore takes the wires off every net and routes
the block again on the guides, which costs about as much as the route stage.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - ECO extraction
     - 1 min
     - the routed wires of run relay-pass's layout, written as SPEF
   * - ECO decision
     - 25 min
     - 1,595 cells to SLVT (1,428 in the first swap, the rest after the
       clock cells), 4 nets and 2 clock nets split for slew, 343 port
       registers with a ``BUFx2`` at their clock pin (1 without room),
       133 clock cells for useful skew on 68 registers (9 picks without
       room), 799 hold cells in func and 25 in shift; 1,306 cells in all
   * - ECO apply
     - 2 h 37 min
     - the new cells legalised (largest move 4.4 um), every wire taken off
       and the block routed again in detail: 0 violations after the eighth
       pass, 959,046 um of wire, peak 41.9 GB
   * - final
     - 2 min
     - database, DEF, netlists, SPEF and GDS
   * - sign-off run
     - 46 min, then 15 min of own checks
     - SIGNOFF OPEN (below)

The apply session's last line counts the nets that the new cells split
(2,132); every net was routed again.

The ECO stage's own figures on the extracted wires of run relay-pass's
layout, func, before its edits and after them (before its second detailed
route; the nets that a new cell splits have no extracted wire in that
session):

.. list-table::
   :header-rows: 1

   * - corner
     - before the edits
     - after them
   * - SS setup
     - -129.5 ps, 519 endpoints
     - -14.8 ps, TNS -30.6 ps, 3 endpoints
   * - SS hold
     - +9.3 ps
     - +20.5 ps
   * - TT hold
     - -2.1 ps, 1 endpoint
     - +15.1 ps
   * - FF hold
     - -6.8 ps, 20 endpoints
     - +0.4 ps

Setup through the decision steps, SS: -102.9 ps after the first swap, -65.9,
-25.5 and -14.8 ps after the three rounds of clock cells, -14.8 ps after the
second swap. Hold fell to -57.7 ps with the clock cells, on scan paths into
the SI pins of the delayed registers, and the hold cells brought it to
+0.4 ps; 28 picks in func and 32 in shift were left for their setup slack.
Shift hold read -29.1 ps with the clock gates' test enables held at 0, and
+0.4 ps after 25 cells.

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF::

   SIGNOFF FAIL ctx_cache (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only because the pending list still held its two rows
(clock pin slew and port skew), whose items now pass:

   fail pending/slew/*: nothing fails under the pending row ctx_cache:clocks:slew/*: remove the row

The rows are removed in the commit that records this run; slack and
electrical stay open, each with its row.

.. list-table::
   :header-rows: 1

   * - item
     - run relay-pass
     - run eco-pass
   * - setup, func, SS
     - -102.9 ps, 60 endpoints, TNS -1.41 ns
     - -14.6 ps, 4 endpoints, TNS -20.5 ps
   * - setup, func, TT and FF
     - +121.3 ps, +181.6 ps
     - +141.4 ps, +198.4 ps
   * - hold, func
     - SS +9.3 ps, TT -2.1 ps (1 endpoint), FF -6.8 ps (20)
     - SS +7.5 ps, TT +3.0 ps, FF -3.1 ps (1)
   * - hold, shift
     - SS -12.8 ps (2), TT -16.5 ps (3), FF -19.4 ps (23)
     - SS +7.5 ps, TT +3.0 ps, FF -3.1 ps (1)
   * - slew, both modes
     - 9 pins at each corner, clock-gate scan enables, worst 368 ps at FF
     - 20 pins at SS, 17 at TT, 29 at FF, all on net18474, worst 338.7 ps
       at FF
   * - clock pin slew at TT
     - 7 of 15,552 pins over 60 ps, worst 106.6 ps
     - passes, worst 52.6 ps
   * - port skew of clk at SS
     - 58.2 ps, 74 of 2,426 over 56 ps
     - passes, 51.4 ps
   * - IR drop
     - 2.51%
     - 2.50%, within 3%
   * - cells in the final layout
     - 99,349
     - 100,655, 57.2% utilization

drc and lvs pass; the detailed route of the ECO stage left no violation.

The worst setup path runs from ``misses.replay_epoch_reg`` to
``pipe.p3_line_drop_reg`` through about 1,050 ps of logic, every cell of it
SLVT; the capturing register's clock passes the stage's ``HB1xp67`` and
``BUFx2`` (43.7 ps at sign-off), and the stage found no room for a third
cell. The ECO stage had read -14.8 ps on this path before its second route.
(This record first put the limit on the paths that the register launches; a
later timing session on this run's final layout and its flow SPEF, func at
SS, read 681.1 ps of setup slack on those paths and 42.6 ps of hold slack at
the register's data pin, from ``pipe.p2_control[16]_reg``, so the limit was
the data pin's hold slack, which the stage reads at every corner (record
early-pass).)

The hold miss is a scan path, ``pipe.p2_tag_raw[1]_reg`` to the SI pin of
``pipe.tag_history_double[0]_reg``, at FF in both modes; the stage's worst
hold at FF was +0.4 ps before its second route, with 28 picks in func and 32
in shift left for their setup slack.

The slew misses are all on the loads of ``net18474``, a net of 70 loads. In
the first decision trial, with a 280 ps bar, the stage split it (70 loads
over 140 ps); with the 300 ps bar of this run it read under the bar on run
relay-pass's wires, and the second detailed route slowed its far loads past
320 ps. The clock-gate scan-enable net of run relay-pass (``net30811``,
367.9 ps at SS in the stage) was split and passes.

Next steps
==========

- Slew: a bar with room for the second route (the 280 ps of the first trial
  split ``net18474``), or a second slew step after the route.
- Hold: a margin for the second route on the hold goal's picks that have
  little setup slack, or a hold step after the route on cells that need no
  new wire.
- Setup: more room for the P3 line registers' clock, by delaying the
  registers that they feed as well, or an earlier leaf for
  ``misses.replay_epoch_reg``; the path's logic is SLVT already.
- The ECO stage's second detailed route takes as long as the route stage
  (2 h 33 min at eleven threads here, peak 41.9 GB).
