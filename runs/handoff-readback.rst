=========
handoff-1
=========

The hand-off views of the layout of run clean-pass, built by ``make handoff``
and read back by ``make handoff-check``. The final stage's files of clean-pass
(``6_final.odb``, ``6_final.gds``, ``6_final.v`` and the rest) were linked
read only into an empty build folder of a checkout at the current flow, and
the sign-off run's ``report.json`` into ``build/signoff/ctx_cache/``. The
checkout's flow has since changed synthesis and split global placement into a
stage of its own, so the stamps of clean-pass no longer match and make would
rebuild the flow. The views were therefore built with the final stage's GDS
taken as it is::

   make -o build/ctx_cache/6_final.gds handoff FLOW_THREADS=2
   make handoff-check FLOW_THREADS=2
   make handoff-check-fault FLOW_THREADS=2

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - time
   * - GDS
     - ``ctx_cache.gds``
     - the final stage's stream, with the platform's layer map, copied
     - under 1 s
   * - netlist
     - ``ctx_cache.v``
     - the final scan-inserted netlist, copied
     - under 1 s
   * - abstract
     - ``ctx_cache.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the obstruction
       taken off M9
     - 12 s
   * - timing model and parasitics
     - ``ctx_cache_SS.lib``, ``ctx_cache_SS.spef``
     - one OpenROAD session: extraction with the kit's rules, then
       ``write_timing_model`` under the func SDC without the clock ports'
       driving cell
     - 140 s
   * -
     - ``ctx_cache_TT.lib``, ``ctx_cache_TT.spef``
     - as SS
     - 134 s
   * -
     - ``ctx_cache_FF.lib``, ``ctx_cache_FF.spef``
     - as SS
     - 138 s
   * - constraints
     - ``ctx_cache_func.sdc``, ``ctx_cache_shift.sdc``
     - the committed SDC of each mode, copied
     - under 1 s

``make handoff`` took 7 min 5 s in all. The SPEF of each corner equals the
sign-off run's ``parasitics/CORNER.spef`` byte for byte below its header,
because ASAP7 has one set of extraction rules and the via resistances are
already in the final database.

Changes to the hand-off rule
============================

The rule of run first-pass wrote the models from the committed SDC and copied
the final stage's one SPEF for every corner. Five items changed.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - SPEF
     - ``6_final.spef`` copied for each corner
     - extracted in each corner's own session
   * - clock ports
     - the SDC's BUFx4 driving cell on ``clk`` and ``pclk``, which the
       writer counts into every arc
     - a run-time copy of the func SDC with ``set_driving_cell`` on
       ``[all_inputs -no_clocks]``; the data inputs keep the driver, so each
       arc is written at that input slew
   * - clock gates
     - the kit's sequential Liberty, whose ICG clock arc carries a ``when``
       condition under which OpenSTA passes no edge through a gate whose
       enable is held
     - run-time copies without that condition on the clock arc, as sign-off
       reads them
   * - model area and supplies
     - area 26,850 um2 (the cells), ``VDD`` and ``VSS`` as plain inputs
     - area 51,656.065 um2 (the die), ``VDD`` and ``VSS`` as pg pins with a
       ``voltage_map`` at the corner's supply
   * - abstract
     - an obstruction over all of M9, which covers the supply pins
     - obstructions on M1 to M8 and the implant layers, and on M9 only the
       35 supply straps

Read-back
=========

The abstract and each model were read as a macro in an OpenROAD session of
their own, with the block instantiated in a wrapper whose ports are the
netlist's, under the func SDC. The SDC's three paragraphs that name the
block's own registers (the APB crossings and the core reset) are left out in
the wrapper, because with those cells missing their exceptions would widen to
every path into a clock. The model's arcs already carry the block's derates,
so the instance is given a derate of 1.0. Every figure below is from run
handoff-1.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - nominal conditions of the model
     - 0.63 V, 100 C
     - 0.7 V, 25 C
     - 0.77 V, 0 C
   * - signal pins in the abstract, the model and the netlist
     - 1,860
     - 1,860
     - 1,860
   * - area of the abstract and the model (um2)
     - 51,656.065
     - 51,656.065
     - 51,656.065
   * - timing arcs
     - 2,471
     - 2,471
     - 2,471
   * - clock to output, setup, hold, clock tree
     - 849, 810, 808, 4
     - 849, 810, 808, 4
     - 849, 810, 808, 4
   * - clk tree arcs, min and max rise (ps)
     - 360.2, 603.7
     - 274.2, 483.7
     - 221.7, 415.4

The 1,860 signal pins are 868 inputs and 992 outputs. In the abstract 1,026
lie on the north edge, 710 on the south, 90 on the west and 34 on the east,
all on M4 and M5. The supply pins are 17 VDD and 18 VSS straps on M9. Every
pin of the netlist is in both views, and no other pin is. The GDS has the top
cell ``ctx_cache`` alone, an outline of 393.660 x 131.220 um equal to the
abstract's, and the platform's layer numbers of M1 to M9 and V0 to V8.

Port slack of the models
------------------------

The worst setup and hold slack of each interface in the wrapper, in ps. The
budgets count from the clock edge at the block's pin, so the inputs read the
whole insertion delay as hold lost and the outputs as setup lost.

.. list-table::
   :header-rows: 1

   * - interface
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - request inputs
     - 515.8
     - -338.4
     - 539.5
     - -263.8
     - 548.7
     - -224.4
   * - request ready and response outputs
     - -133.5
     - 542.1
     - 59.4
     - 397.2
     - 170.0
     - 313.1
   * - AXI inputs
     - 297.5
     - -337.7
     - 309.2
     - -249.4
     - 311.8
     - -205.4
   * - AXI outputs
     - -331.7
     - 555.2
     - -144.9
     - 409.4
     - -34.7
     - 324.8
   * - APB inputs
     - 5,367.2
     - -24.6
     - 5,475.2
     - -23.5
     - 5,529.0
     - -23.8
   * - APB outputs
     - 5,467.3
     - 190.6
     - 5,535.4
     - 133.8
     - 5,574.0
     - 100.5

The flat netlist gives the same interfaces against the mean arrival at the
registers (clk 451.2, 340.1 and 276.8 ps, pclk 68.1, 50.7 and 40.7 ps at SS,
TT and FF). Once that arrival is allowed for, every model figure is more
optimistic than the flat one: by 5.5 to 32.6 ps on setup, on output hold and
on the hold of the APB inputs, and by 35.2 to 72.9 ps on the hold of the
request and AXI inputs. At SS the request inputs have 39.9 ps of hold flat,
and 112.8 ps in the model once the 451.2 ps are added. The cause was not
traced path by path. Hold across the block's
inputs must therefore be judged by flat timing at the top, not by the models
alone.

Netlist timing against sign-off
-------------------------------

The final netlist with each corner's SPEF, timed in OpenROAD one mode and
corner a session with the committed SDC, as sign-off times it. The check
fails when a figure is more than 5 ps from the sign-off run's
``report.json``.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup here (ps)
     - setup in sign-off (ps)
     - hold here (ps)
     - hold in sign-off (ps)
     - time
   * - func SS
     - -185.4
     - -185.4
     - -192.4
     - -192.4
     - 112 s
   * - func TT
     - -61.4
     - -61.4
     - -166.8
     - -166.8
     - 101 s
   * - func FF
     - 5.2
     - 5.2
     - -151.9
     - -151.9
     - 93 s
   * - shift SS
     - 5,277.8
     - 5,277.8
     - -192.4
     - -192.4
     - 97 s
   * - shift TT
     - 5,409.0
     - 5,409.0
     - -166.8
     - -166.8
     - 104 s
   * - shift FF
     - 5,476.0
     - 5,476.0
     - -151.9
     - -151.9
     - 94 s

Every figure is within 0.1 ps of sign-off's. The SPEF leaves 1,587 drivers
unannotated, all on nets without a load: 1,508 dummy loads of the clock tree,
40 unused read outputs of the tag macros, 38 inputs that the logic does not
read and one placement buffer. ``make handoff-check`` took 10 min 20 s and
ended with "handoff-check: every part passed".

Faults
======

``make handoff-check-fault`` ran the read-back on bad copies of the views,
and each failed as expected::

   PASS corner: FAIL corner SS: the model's nom_voltage is 0.77, and the kit's SS library gives 0.63
   PASS pins: FAIL lef_pins TT: 3 ports of the netlist have no pin: axi_rready, rsp0_data[0], scan_out[3]
   PASS missing: FAIL views TT: build/ctx_cache/handoff_fault/missing/ctx_cache_TT.lib does not exist
   PASS missing: FAIL handoff_timing func TT: build/ctx_cache/handoff_fault/missing/ctx_cache_TT.spef does not exist
   PASS figure: FAIL handoff_timing func SS: setup slack -185.4 ps is 10.0 ps from sign-off's -175.4 ps, more than 5.0 ps

The first is the FF model renamed as the SS one, the second an abstract
without three pins, the third and fourth the TT corner left out, and the last
a sign-off figure moved by 10 ps.

Not run
=======

``make handoff`` after a normal ``make final`` was not run, because that
rebuilds the flow with a detailed route. The GDS is not streamed again, and
its read-back checks the top cell, the outline and the layer numbers only, so
its DRC and LVS rest on the sign-off run of clean-pass. The read-back checks
that each pin touches an edge, not that it is on its interface's edge, which
the floorplan check holds on the placed design. The models are of the func
mode only, and their port slack is reported, not judged against a bar.
