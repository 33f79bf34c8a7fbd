==========
relay-pass
==========

Run relay-pass is the flow of commit 99a4ab8 from the clock tree stage to the
whole sign-off, restarted from the placement database of run queue-pass
(commit b59d941), at eleven threads::

   make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record

Synthesis, the floorplan, global placement and placement have the same inputs
in both commits: make found their stamps unchanged and kept run queue-pass's
databases. The clock tree stage and every later stage ran on commit 99a4ab8,
whose clock file moves the clock tree buffers that the builder left at one end
of their loads. The clone had an empty HOME.

The change
==========

In run queue-pass the tree builder placed the branch buffers
``clkbuf_3_5_0_clk`` and ``clkbuf_3_7_0_clk`` on the macro
``data.ways[1].high.macro``, and the legaliser moved them to its west edge at
x = 243.5 um, while their 15 and 20 leaf buffers stand at x = 304 to 364 um.
On placement's wire estimate the leaf buffers' inputs saw up to 219 ps of slew
at SS, which made those leaves slow (``clkbuf_leaf_90_clk`` took 197 ps at
sign-off) and gave the 16 slew misses at the leaf inputs.

``relocate_branch_drivers`` in the flow's clock library moves each buffer
whose clock net shows more than 100 ps of slew at a load to the middle of its
loads, and puts a relay buffer half-way along its own input when that input
grows longer than 80 um. The block's clock file calls it after the tree is
built and before the free registers are balanced against the gated ones. In
this run it moved four buffers and added three relays::

   clock: clkbuf_3_5_0_clk moved from 243.5 70.5 to 345.8 62.4, 15 loads, input slew 195.5 ps
   clock: clkbuf_3_7_0_clk moved from 243.5 78.6 to 321.7 101.4, 20 loads, input slew 219.1 ps
   clock: clkbuf_4_11__f_clk_regs moved from 201.9 73.2 to 227.7 85.7, 7 loads, input slew 103.8 ps
   clock: wire21100 moved from 243.2 34.8 to 327.4 21.7, 7 loads, input slew 121.8 ps
   clock: 4 tree buffers moved to their loads, 3 relay buffers added

A first form, which moved every driver more than 30 um from the middle of its
loads (19 buffers, 5 relays), was tried on run queue-pass's tree database: it
moved trunk buffers too and raised the 95th percentile register arrival from
424.4 to 453.0 ps, so the slew criterion replaced it.

The tree stage's rule in ``flow/flow.mk`` did not list the block's clock file,
so a change to it alone would not have rebuilt the tree; it now does.

Probes beside the run
=====================

Hold cells after the route
--------------------------

The ECO stage was given hold delay cells in front of the pins that miss hold,
decided on extracted wires and placed and routed on the routed database in the
apply session (``global_route -start_incremental``, the cells, a legalisation
of the new cells only, the split nets' wires destroyed,
``global_route -end_incremental``, ``detailed_route``). On run queue-pass's
routed database the decision session put 129 delay cells (125 and 4 in two
rounds) and read hold +5.2 ps at SS, +7.4 ps at TT and +5.0 ps at FF on the
extracted wires, with setup unchanged at -114.6 ps. The detailed route that
followed, however, assigned tracks to every net of the block (469,709
vertical and 346,318 horizontal wires) and reached 10% of its first pass after
2 min 53 s at six threads, with 22 GB in use: it routes the whole block again,
which took 2 h 21 min in run queue-pass, and cannot run beside a detailed
route of its own size. The probe was stopped there, and the ECO stage keeps
its threshold swap only.

A second form swapped SLVT cells on the paths that miss hold back to LVT
where their setup slack allowed. On the same database it found none: the
cells of those paths are LVT already.

Useful skew and hold last at global route
-----------------------------------------

The global route stage was given a useful-skew step after its setup repair:
each register that still misses setup gets one delay cell (``BUFx2``,
``HB1xp67``, ``HB2xp67`` or ``HB3xp67``) at its clock pin, within the room
that its own paths leave (the setup slack of the paths that it launches and
the hold slack of its data pins other than SI), with the port registers left
out; and the hold repair moved to the end of the stage, after the last slew
repair, with a margin of 15 ps. Three forms were run from this run's tree
database, each at four to seven threads beside other runs of this record.
Each put its cells in (the second form's lines)::

   clock: BUFx2_ASAP7_75t_L delays a clock pin by 27.3 ps
   clock: HB1xp67_ASAP7_75t_L delays a clock pin by 29.3 ps
   clock: HB2xp67_ASAP7_75t_L delays a clock pin by 42.5 ps
   clock: HB3xp67_ASAP7_75t_L delays a clock pin by 56.4 ps
   grt: useful skew on 56 registers, 4 without room

and each then stopped at the slew repair after the next incremental round::

   [ERROR EST-0104] inconsistent parasitics state

The first form put the cells in with the global route's parasitics loaded; the
second on the placement estimate, a form that ran through in a session of its
own (global route, ``repair_design``, the step, two incremental rounds and
``repair_design``); the third added a ``repair_design`` between the setup
repair and the step. The cause in the tool was not found, and the step is not
in the flow. The figures of the step after its own incremental round were not
reached in the stage.

Hold repair under the shift constraints
---------------------------------------

After the sign-off run had shown the shift misses, the global route stage was
given a second hold repair under the shift constraints (``scan_en`` and
``scan_mode`` at 1, which opens the scan inputs' gates), with the same 5 ps
margin, and a report of hold under them at the end. From this run's tree
database, at six threads beside a CI run, it found nothing to repair::

   [INFO RSZ-0033] No hold violations found.

and the stage's figures equalled this run's (setup -123.2 ps, hold +2.8 ps in
func), with hold under the shift constraints at +4.2 ps. On the global
route's wires the scan inputs' paths pass; they lose more than 20 ps from
there to sign-off's extracted wires (-19.4 ps at FF). The repair with its 5 ps
margin changes nothing, and it is not in the flow.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - clock tree
     - 16.5 min
     - four buffers moved and three relays added (above); setup -52.3 ps
       (TNS -0.84 ns), hold +9.8 ps after 8,104 hold buffers, worst clock
       pin slew 65.7 ps at SS and FF, 57% utilization
   * - global route
     - 24 min
     - overflow 0; before repair setup -278.3 ps (TNS -66.1 ns) and hold
       -22.3 ps (TNS -0.24 ns); after it setup -123.2 ps (TNS -3.28 ns) and
       hold +2.8 ps, with 229 hold buffers
   * - detailed route
     - 2 h 19 min
     - 0 violations after the fourth pass and the router's later passes,
       958,352 um of wire, peak 39.5 GB
   * - ECO stage
     - 7 min in two sessions
     - 1,418 cells to SLVT, 472 picks kept for their hold slack; the routed
       shapes (5,393,186) unchanged in the edited and the final database
   * - final
     - 1.5 min
     - database, DEF, netlists, SPEF and GDS
   * - sign-off run
     - 46 min
     - SIGNOFF OPEN (below)

The route stage started 33 minutes after the global route had ended, so that
it ran alone on the machine.

Clock arrivals at SS, from the stage reports (``cts_arrivals.txt``,
``grt_arrivals.txt``), all registers of clk:

.. list-table::
   :header-rows: 1

   * - run, stage
     - mean
     - p5
     - p95
     - max
   * - queue-pass, tree (placement estimate)
     - 399.2 ps
     - 364.3 ps
     - 424.4 ps
     - 490.3 ps
   * - relay-pass, tree (placement estimate)
     - 397.5 ps
     - 364.4 ps
     - 426.1 ps
     - 490.3 ps
   * - queue-pass, global route
     - 429.2 ps
     - 381.2 ps
     - 494.9 ps
     - 554.1 ps
   * - relay-pass, global route
     - 422.9 ps
     - 384.3 ps
     - 460.0 ps
     - 528.2 ps

On placement's estimate the moved buffers change the arrivals little; on the
global route's wires the slow leaves of the two branches are gone, and the
95th percentile falls by 35 ps.

Routed timing
=============

The ECO stage's own report on the extracted wires, func:

.. list-table::
   :header-rows: 1

   * - corner
     - setup before the swap
     - setup after it
     - hold (unchanged by the swap)
   * - SS
     - -129.5 ps, TNS -10.34 ns, 518 endpoints
     - -102.9 ps, TNS -1.41 ns, 60 endpoints
     - +9.3 ps
   * - TT
     - +120.7 ps
     - +120.7 ps
     - -2.1 ps, 1 endpoint
   * - FF
     - +181.3 ps
     - +181.3 ps
     - -6.8 ps, 20 endpoints

The hold guard on the swap kept every hold figure where the route left it.

Sign-off
========

The sign-off run (``--record``) on the final layout, in both modes and at SS,
TT and FF::

   SIGNOFF OPEN ctx_cache (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is on the pending list.

.. list-table::
   :header-rows: 1

   * - item
     - run queue-pass
     - run relay-pass
   * - setup, func, SS
     - -110.3 ps, 73 endpoints, TNS -2.42 ns
     - -102.9 ps, 60 endpoints, TNS -1.41 ns
   * - hold, func
     - SS -20.7 ps, TT -13.2 ps, FF -16.4 ps
     - SS +9.3 ps, TT -2.1 ps (1 endpoint), FF -6.8 ps (20)
   * - hold, shift
     - as func
     - SS -12.8 ps (2), TT -16.5 ps (3), FF -19.4 ps (23)
   * - slew, every corner and mode
     - 46, 34 and 57 pins over 320 ps
     - 9 pins, all scan-enable inputs of clock gates, worst 368 ps at FF
   * - clock pin slew at TT
     - 4 of 15,552 pins over 60 ps, worst 91.9 ps
     - 7 pins, worst 106.6 ps at ``pipe.history0_line[86]_reg/CLK``
   * - port skew of clk at SS
     - 68.9 ps, 346 of 2,426 over 56 ps from the mean
     - 58.2 ps, 74 over; TT 39.8 ps and FF 30.0 ps pass
   * - IR drop
     - 2.28% (VDD)
     - 2.51%, within 3%

The worst setup path is now ``misses.replay_epoch_reg`` to
``pipe.p3_line_load_reg``: about 1,050 ps of logic between two registers of
the free tree, with the capturing register clocked 70.6 ps before the
launching one. The other 59 are pipeline P3 registers after the tag compare.

The hold misses in shift are the paths from ``scan_in[9]`` and
``scan_in[14]`` through their scan-enable gates (``scan_in_gate_9``, an AND
of the port and ``scan_en``) to the first registers of their chains. The flow
repairs hold with ``scan_en`` held at 0, which closes those gates, so the flow
never times these paths; in run queue-pass they happened to pass. In func the
worst hold path is the scan path from ``pipe.p2_read[150]_reg`` to the SI pin
of ``victims.entries[9].data[130]_reg``.

The slew misses are the scan-enable inputs of nine clock gates
(``pipe.p1_gate`` and ``lines.entries[*].gate``); the clock leaf buffer inputs
of run queue-pass pass. The causes of the slew misses and of the seven clock
pins over 60 ps at TT were not traced in this run.

Port skew
---------

On this run's tree database the port registers of clk (2,426, the same set as
sign-off's) lie between -35 and +51 ps of their mean of 389.2 ps at SS on
placement's estimate: at the early end the fill queue's gated data registers
(``fills.slots[*].data``, 353.8 to 389.9 ps) and ID registers, at the late
end the write queue's free line and ID registers (``axi.write_entries[*].line``
and ``awid``, up to 440.5 ps) and the response ID and op registers (426.5 to
430.4 ps). Sign-off's spread (58.2 ps at SS from the earliest,
``fills.slots[1].data[181]_reg``) is this spread widened by the routed wires.
The step that moves port registers to leaves near the mean moved 11 of them.

Next steps
==========

- Give the scan inputs' paths to their chains the hold that the route and
  the extraction take from them (over 20 ps, above), for example a larger
  margin in a hold repair under the shift constraints, whose setup slack is a
  whole shift cycle.
- Find why the global route stage's next repair stops with EST-0104 after
  the useful-skew step (above), or make the step at the tree stage.
- Move the fill queue's data registers later and the write queue's line
  registers earlier on the tree, toward the mean arrival.
