=========
eco-stage
=========

The ECO stage (``flow/stages/eco.tcl`` with the block's steps in
``flow/ctx_cache/eco.tcl``) runs between detailed route and finish. It times
the routed layout with parasitics extracted as at sign-off, swaps cells on
failing setup paths to SLVT, repairs setup, hold, slew and capacitance, and
routes the changed nets again incrementally. Runs eco-trial and eco-swap
tried it on the routed database of run clean-pass.

Flow timing against sign-off
============================

On the final layout of run clean-pass the sign-off run read -185.4 ps of
setup at SS in func, while the flow's own timing of the same layout (the
threshold-swap probe of runs/closure-probes.rst) read -203.7 ps. The cause is
the order in which a session reads the constraints and the parasitics.

The port budgets count from the clock arrival at one register, the one
nearest the mean arrival, which ``at_mean_arrival`` picks while the SDC is
read. The sign-off session reads the SPEF first and picks
``port1.head_entry[17]_reg/CLK``. The flow's sessions read the SDC before any
parasitics are loaded, so the latencies are those of unloaded wires, and the
pick is ``victims.entries[3].data[203]_reg/CLK``. That register sits behind a
clock gate and is clocked 18.3 ps later once the extracted wires are loaded,
so every input that counts from it arrives 18.3 ps later. The worst path
(``axi_wready`` to the enable of ``axi.write_words[0].gate.gate``) starts at
such an input.

The gap was reproduced with the frozen SDC on ``6_final.odb`` of run
clean-pass and the SPEF of its sign-off run, one session per case:

.. list-table::
   :header-rows: 1

   * - session
     - register picked for clk
     - its arrival at SS
     - setup WNS / TNS at SS
   * - SS, SDC read before the SPEF
     - ``victims.entries[3].data[203]_reg/CLK``
     - 498.4 ps
     - -203.7 ps / -25.62 ns
   * - SS and FF, SDC read before the SPEF
     - ``victims.entries[3].data[203]_reg/CLK``
     - 498.4 ps
     - -203.7 ps / -25.62 ns
   * - SS, SPEF read before the SDC (as sign-off)
     - ``port1.head_entry[17]_reg/CLK``
     - 480.1 ps
     - -185.4 ps / -23.03 ns
   * - SS and FF, SPEF read before the SDC
     - ``port1.spare_entry[96]_reg/CLK``
     - 480.7 ps
     - -185.9 ps / -23.10 ns

The sign-off run's constraints as read name the same register::

   set_input_delay 0.560000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {port1.head_entry[17]_reg/CLK}] [get_ports {axi_wready}]

With the SPEF read first and one corner a session, every sign-off figure of
run clean-pass was reproduced exactly: setup -185.4 ps and hold -192.4 ps at
SS, setup -61.4 ps and hold -166.8 ps at TT, setup +5.2 ps and hold -151.9 ps
at FF. The other candidates were ruled out. The flow's SPEF
(``6_final.spef``) and the sign-off run's SS, TT and FF SPEF files differ only
in their date line, so extraction plays no part. Derates, drivers, loads and
propagated clocks come from the same SDC in both sessions. Loading several
corners in one session moves the pick to a register that is nearest the mean
at every corner, which costs 0.5 ps at SS.

The stages from the clock tree on (``cts.tcl``, ``grt.tcl``) still read the
SDC before any parasitics are estimated, so their port budgets also count
from a register picked on unloaded wires. The ECO stage reads the extracted
SPEF first, and again after the SDC, as sign-off does.

The stage
=========

The stage loads SS, TT and FF in one session, extracts the routed layout with
the kit's rules (its SPEF equals the sign-off run's but for the date line),
reads it with ``read_spef -corner`` for each corner, and reports timing at
each corner. It then removes the fillers, starts the incremental global
route, and runs the block's steps in this order:

#. Cells on every failing setup path, clock tree cells and clock gates
   excepted, are swapped from LVT to their SLVT twins, which have the same
   footprint and pins, in up to six rounds and never beyond a quarter of the
   cells.
#. ``repair_timing -setup``, capped at 200 iterations.
#. ``repair_timing -hold`` with the kit's HB delay cells allowed.
#. ``repair_design`` for slew and capacitance.

The global route is ended and started again after each step, for the reason
given under the faults below. Cells that were
there before and kept their width are locked during ``detailed_placement``,
every net whose pins changed or moved loses its wires, and the global route
is ended. That also takes the wires off every net that it saw change, the
swapped cells' nets included, so the detailed route runs whenever a net is
left without wires, before the fillers go back. The stage then writes
``5_3_eco.odb``, which finish now reads, extracts it again and reports timing
at each corner.

Runs
====

Run eco-trial ran the whole stage at three threads on the routed database of
run clean-pass. The swap, the repairs and the placement went through in about
17 minutes at about 9.5 GB:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - threshold swap, six rounds
     - 2,947, 163, 95, 50, 25 and 12 cells, 3,292 in all; SLVT 6,026 of
       102,571 cells (5.87%)
   * - setup repair
     - 54 cells sized up, pins swapped on 89, 2 cloned; buffering failed on
       the ``axi_wready`` nets (RSZ-0075)
   * - hold repair
     - 4,035 buffers (``Inserted 4035 hold buffers``), hold +5.0 ps at every
       corner by the resizer's own count, with the new nets not yet routed
   * - slew and capacitance
     - 23 buffers on 39 nets
   * - placement
     - 4,060 cells added and legalized (max displacement 16.2 um), 8,255 nets
       to route again

The detailed route then started a whole-die pass, as it does however few
nets changed. Pin access took 11 minutes, and in the 0th iteration the
process grew by about 2.5 GB a minute. It was stopped at 21.3 GB, under 10%
into that iteration, because the run was held to 20 GB. No layout came out of
run eco-trial, so the figures above are the resizer's estimates only.

The committed stage was run once more on the same database (run eco-order)
to confirm its final order up to the detailed route. It repeated the steps of
run eco-trial figure for figure and counted 15,730 nets without wires
(``eco: 15730 nets without wires``), the 8,255 above and the swapped cells'
nets. It was stopped as the detailed route began, since that route had
already shown that it does not fit in 20 GB.

Run eco-swap ran a copy of the stage with the steps after the threshold swap
left out and the incremental global route started after the swap, on the same
database, in 12 minutes at 10.3 GB. A swap between twins keeps every pin, so
every net kept its wires and the copy skipped the detailed route. The finish stage and the sign-off checks slack and electrical followed
on its database. Its DEF differs from that of run clean-pass in the masters of
3,292 instances, 773 of them scan flip-flops and none a clock buffer or clock
gate.

.. list-table::
   :header-rows: 1

   * - func, flow timing (three corners in one session)
     - run clean-pass
     - run eco-swap
   * - setup at SS, WNS / TNS / endpoints
     - -186.0 ps / -23.11 ns / 901
     - -186.0 ps / -4.32 ns / 116
   * - hold at SS
     - -192.4 ps / -31.75 ns / 1,492
     - -179.4 ps / -32.75 ns / 1,520
   * - setup at TT
     - -61.7 ps / -0.27 ns / 7
     - -61.7 ps / -0.27 ns / 7
   * - hold at TT
     - -166.8 ps / -43.88 ns / 2,149
     - -160.2 ps / -44.61 ns / 2,173
   * - setup at FF
     - +5.0 ps
     - +5.0 ps
   * - hold at FF
     - -151.9 ps / -56.34 ns / 2,981
     - -147.4 ps / -57.10 ns / 3,047
   * - SLVT cells
     - 2,734 (2.67%)
     - 6,026 (5.87%)

The sign-off run on the layout of run eco-swap (``--only slack,electrical``,
three jobs, 17 minutes) agreed with the stage's own figures within 0.6 ps
and read::

   fail setup/func/SS: -0.18543 ns (at least 0), axi_wready to axi.write_words[0].gate.gate/ENA; 114 of 32033 endpoints miss, by 4.267 ns in all
   fail hold/func/SS: -0.1794 ns (at least 0), pipe.p3_read_line[58]_reg/QN to pipe.p2_buffer_match[1]_reg/SI; 1520 of 32029 endpoints miss, by 32.75 ns in all

.. list-table::
   :header-rows: 1

   * - func, sign-off
     - run clean-pass
     - run eco-swap
   * - setup at SS, WNS / TNS / endpoints
     - -185.4 ps / -23.0 ns / 900
     - -185.4 ps / -4.27 ns / 114
   * - setup at TT
     - -61.4 ps
     - -61.4 ps / -0.27 ns / 7
   * - hold at SS
     - -192.4 ps
     - -179.4 ps / -32.75 ns / 1,520
   * - hold at TT
     - -166.8 ps
     - -160.2 ps / -44.61 ns / 2,172
   * - hold at FF
     - -151.9 ps
     - -147.4 ps / -57.10 ns / 3,047
   * - slew pins over 320 ps at SS / TT / FF
     - 121 / 37 / 32
     - 119 / 37 / 32
   * - capacitance, shift
     - 1 pin over
     - 1 pin over

The swap cut the setup TNS at SS by four fifths and left the worst path
where it was. Its cells were SLVT already, and its slack is set by the wire
from ``axi_wready`` across the die and back, so it needs the victim buffer
placed at the east end. Hold moved little. The worst hold slack rose by 5 to
13 ps and the hold TNS fell by about 1 ns at each corner, since faster cells
on setup paths also shorten some hold paths.

Faults found on the way
=======================

Each of these stopped or spoiled an attempt of the stage, and the committed
stage holds the fix.

* ``repair_timing -setup -sequence vt_swap,sizeup`` on the routed layout
  printed no progress after its first iteration for 11 minutes. The swap is
  therefore done by the stage itself, from the failing paths.
* A swap made while the incremental global route was running cost the
  swapped cells' nets their wires when the global route ended. The first
  attempt of run eco-swap wrote a SPEF of 95,243 nets instead of 103,012, and
  the copy that made run eco-swap starts the incremental global route after
  the swap. The committed stage keeps the swap inside it, because of the next
  fault, and routes those nets again.
* ``repair_timing -setup`` stopped with RSZ-0074 (``found route to 1 pins,
  expected 2``) on net ``_066306_`` of the ``axi_wready`` path, whose global
  route as read from the database is incomplete. This happened with the swap
  inside or outside the incremental global route, and not once the global
  route had been ended and started again after the swap, which routes that
  net afresh. The global route is therefore brought up to date after each
  step.
* ``repair_timing -hold`` stops with RSZ-0060 when it reaches its buffer limit,
  as it did in a trial with a limit of 1%. The limit is 10%.
* ``repair_design`` stopped with RSZ-3006 on the enable of a clock gate that
  the stage had marked dont-touch. The clock tree cells are released before
  that repair, which leaves clock nets alone.

What failed or was not run
==========================

The incremental detailed route did not run to its end, and the stage as
committed has not run in full. Run eco-swap ran a copy of it with the repairs
left out, and runs eco-trial and eco-order ran it up to the detailed route. The repairs after
the swap have no routed layout and no sign-off figures. At this size the detailed route needs more memory than 20
GB, as the full route of run clean-pass (40.5 GB) suggested. The stage counts
the nets left without wires before the detailed route, but not after it, and
the routing, drc and lvs checks were not run on the layout of run eco-swap. The other stages still
read the SDC before their parasitics, so their port budgets keep the gap of
about 18 ps described above.
