==========
third-pass
==========

Run third-pass is the ECO stage's third pass of commit 54afe04 on the routed
database of run second-pass, and the flow from there to the whole sign-off,
the release run and the hand-off views. Its first and second passes are run
second-pass's (the first that of run drive-pass, commit 0388ec8; the second
commit d5dacf3's): the run's build folder is a copy of run second-pass's,
whose stamps up to the detailed route equal commit 54afe04's (each was
compared before the start). Commit 54afe04 changes the ECO stage's files, so
``make build/ctx_cache/eco.stamp`` and ``make build/ctx_cache/eco2.stamp``
brought the first two passes' stamps to them and their databases were kept
newer than the stamps: neither pass ran again. Then make's own targets ran,
``make build/ctx_cache/5_5_eco.odb`` and ``make build/ctx_cache/6_final.gds``
at eleven threads, and beside each other:

1. ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``;
2. ``signoff run signoff/ctx_cache.toml --release -j 4 --out
   build/signoff/release``;
3. ``make -o build/ctx_cache/6_final.gds handoff FLOW_THREADS=2``, and
   ``make handoff-check`` once step 1 had written its report.

The clone had an empty HOME and the locked limits beside it, and stayed at
commit 54afe04 throughout. Its pending list is empty: commit cee3f30 took the
setup row off once a decision of the third pass had read +10.6 ps. A
``make signoff`` from a clean checkout of that commit runs all three passes
itself, the first with that commit's ECO stage file rather than commit
0388ec8's, and each of the first two with a full detailed route.

A detailed route that keeps the untouched wires
===============================================

Run second-pass's four setup misses came from its detailed route, which
takes every net's wires off and routes the block again: it lengthened a wire
that no edit had touched by 14.2 ps. Commit 209197f kept the wires (and the
guides) of every net that the edits did not touch, took the wires off the
30 nets that they did, and, where the router stopped on a pin without access
point (DRT-1231), took that net's wires off too and started the route again,
as 'signoff help closing' describes for an ECO on a routed block. Its trial
(kept-trial) ran the apply session of run second-pass's second pass on the
same database at eleven threads:

- pin access took 3.7 minutes at each start, and each start walked the whole
  block, as record eco-pass had found;
- the first start stopped after 20% of the first pass on
  ``misses.data_slots[1].data[115]_reg/D``, the second after 40% on
  ``misses.data_slots[0].data[195]_reg/D``: data pins of the miss table's
  data slots, 70 um and more from any new cell, on nets (``enqueue_data``)
  that no edit had touched. A separate session that ran ``pin_access`` on the
  same database found preferred access points on both pins, so the stops do
  not follow from the access points that pin access writes;
- the third start ended its first pass after 34 min 40 s with 3,776
  violations (metal spacing: 1,318 on M1 and 2,215 on M2; 53 shorts), spread
  over the block rather than at the new cells, at 41.4 GB, and its second
  pass had mended 90 of them after 20 minutes, walking the block at the same
  pace.

It was stopped as not converging: at that pace the route would have taken
longer than the full route of run second-pass (3 h 28 min). Commit eafd665
takes the apply session back to routing every net again, with the finding in
its comment.

The third pass
==============

Every gate on the four failing paths was SLVT already: the second pass had
swapped them. What the wires left is a few picoseconds, and a threshold swap
keeps a cell's footprint and pins, so it needs no new route and moves no
wire. Commit 843d6fb adds a third pass (``ECO_PASS=3``, ``5_4_eco.odb`` to
``5_5_eco.odb``, which the final stage now takes) whose decision only swaps:

- the cells on the setup paths under 10 ps at SS go to their SLVT twins, in
  rounds, as in the other passes (``swap_rounds``), within the SLVT share;
- the worst hold of each mode at each corner is read before and after the
  swaps, and may not fall under the lower of 5 ps (the second pass's goal)
  and its value before less 1 ps; where it does, the registers among the
  swaps keep their threshold, and if it is still under, the pass fails;
- the apply session makes the swaps in place and routes nothing: the
  recorded routed shapes are unchanged (5,426,013).

Its decision sessions, each on run second-pass's extracted wires:

.. list-table::
   :header-rows: 1

   * - session
     - setting
     - result at SS
   * - pass3-noreg (commit 843d6fb)
     - registers kept at their threshold
     - 81 swaps in one round; -6.6 ps (from -6.5 ps): every combinational
       cell of the four paths was SLVT already
   * - pass3-hold25 (commit 05e9a83)
     - registers swapped too, hold margin 25 ps at the swapped cells (the
       other passes' margin)
     - 84 swaps, 25 picks kept for their hold slack; -6.6 ps
   * - pass3-exactbar (commit 3c5d131)
     - hold margin 10 ps: an SLVT ``SDFHx1`` is 4 to 5 ps faster from clock
       to output at FF (29.9 against 26.2 ps rising at 8 fF), 10 to 13 ps at
       SS, and no route follows
     - 109 swaps in four rounds, +10.6 ps; but the hold bar was the value
       before the swaps, and the worst hold at FF moved from 2.60 to 2.58
       ps, so the 20 registers went back and the decision read -6.6 ps
   * - third-pass (commit 54afe04)
     - the bar less 1 ps
     - 109 swaps (20 registers among them), +10.6 ps; hold unchanged to
       0.02 ps in both modes at every corner (SS 18.24, TT 9.07, FF 2.60 to
       2.58 ps)

pass3-noreg and pass3-exactbar went on to the final stage and were stopped
there; pass3-hold25 was stopped after its swaps.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - ECO extraction, third pass
     - 1.4 min
     - the routed wires of run second-pass's layout, written as SPEF
   * - ECO decision, third pass (eleven threads)
     - 11.6 min
     - 109 threshold swaps (above); before them the flow read run
       second-pass's sign-off figures: setup -6.5 ps at SS on 4 endpoints,
       TNS -15.4 ps, hold +2.6 ps at FF
   * - ECO apply, third pass
     - 19 s
     - the swaps made in place; no cell moved and no wire changed
   * - final
     - 2.3 min
     - database, DEF, netlists, SPEF and GDS
   * - sign-off run (eight cores, beside the release run and the hand-off)
     - 60 min, then the own checks
     - SIGNOFF PASS (below)

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF::

   SIGNOFF PASS ctx_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run second-pass
     - run third-pass
   * - setup, func, SS
     - -6.5 ps, 4 endpoints, TNS -15.4 ps
     - +10.6 ps; passes
   * - setup, func, TT and FF
     - +141.2 ps, +196.1 ps
     - +141.2 ps, +196.1 ps
   * - setup, shift, SS
     - +5,356.7 ps
     - +5,356.7 ps
   * - hold, func and shift
     - SS +18.2 ps, TT +9.1 ps, FF +2.6 ps
     - SS +18.2 ps, TT +9.1 ps, FF +2.6 ps (2.585 ps, from 2.597 ps)
   * - slew, both modes
     - passes at every corner
     - passes at every corner
   * - clock pin slew at TT
     - passes, worst 52.3 ps
     - passes, worst 52.3 ps
   * - port skew of clk
     - pass (51.2 ps)
     - pass (51.2 ps)
   * - IR drop
     - 2.52%
     - 2.52%, within 3%
   * - leakage
     - 1.758 mW
     - 1.760 mW
   * - SLVT share (layout check)
     - 4.29% of 100,715 cells
     - 4.40% (4,430 of 100,715 cells)
   * - wire
     - 959,238 um (sign-off's count)
     - 959,238 um, unchanged

The worst setup path at SS now runs from ``victims.choice_taken[10]_reg`` to
``axi.write_entries[0].data[126]_reg`` (+10.6 ps); the four endpoints of run
second-pass read +10.6 to +13.4 ps. The flow's timing after the swaps and
sign-off's agree to 0.1 ps at every corner (setup +10.6 ps at SS, hold +2.6
ps at FF). The lock check compared the project's locked limits with the
files beside the clone and passed. drc and lvs pass on the GDS that the final
stage streamed from the swapped database, whose wires are those of run
second-pass.

After the sign-off run, ``make signoff`` ran the project's own checks on the
final layout: the scan shift simulation through all 16 chains, the
four-state simulation (608 cycles, no unknown sample) and the layout check
(outline, starting utilization 52.47%, final utilization 57.21%, SLVT 4.40%)
pass, and each fails on its planted fault. ``make signoff`` ended with "make signoff: every part
passed".

The release run (SIGNOFF PASS) and the hand-off views of the same layout are
in record release-1.1.

Not run, and what stays
=======================

- A ``make signoff`` from a clean checkout of commit 54afe04 has not been
  run. It would run the first two ECO passes with this commit's files, each
  with a detailed route of the whole block, and would give another layout,
  whose setup at SS the full routes move by some picoseconds (record
  second-pass); the third pass then takes what they leave under 10 ps to
  SLVT, registers included, within the SLVT share (4.40% of cells here, 25%
  allowed) and the hold bar.
- A detailed route that keeps the untouched wires did not converge on this
  block (above). The router's stops on untouched data pins were not traced
  to their cause.
- ``make model`` and ``make model-faults`` were not run on this commit.
