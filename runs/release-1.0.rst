===========
release-1.0
===========

Release 1.0 of ctx_cache is the layout of run queue-pass, built from a clean
checkout of commit b59d941 (record queue-pass). Three steps ran on it, in the
same clone and build folder:

1. ``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record``,
   which built the layout and gave SIGNOFF OPEN (record queue-pass);
2. ``signoff run signoff/ctx_cache.toml --release -j 3 --out
   build/signoff/release``, beside the sign-off run of step 1;
3. ``make -o build/ctx_cache/6_final.gds handoff FLOW_THREADS=2``, then
   ``make handoff-check`` and ``make handoff-check-fault`` once step 1 had
   written its report.

The clone was at commit b3405f1 for steps 2 and 3 and for the sign-off run
of step 1. It differs from b59d941 only in records, the README and the
pending list, so the layout, the views and every checked file of the design
are those of b59d941.

The design is not signed off. Setup, hold and slew stay open, and the clock
pin slew and the port skew of clk; each has its row in the pending list with
its figure and cause.

Release run
===========

The release run judges every check with nothing allowed open, and took
68 min at three cores. Its verdict, as it came::

   SIGNOFF FAIL ctx_cache (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

It failed exactly the items that the sign-off run of step 1 left open, with
the same figures: setup -110.3 ps at SS in func (73 endpoints), hold -20.7,
-13.2 and -16.4 ps at SS, TT and FF in both modes, 46, 34 and 57 slew pins at
SS, TT and FF, 4 clock pins over 60 ps at TT (worst 91.9 ps) and the port
skew of clk at SS (68.9 ps against 56 ps). The record check passed on all 18
figures, against ``runs/signoff.csv`` as the sign-off run of step 1 wrote it.
The configuration lists no fault, so the release's fault check had nothing to
run.

Hand-off views
==============

``make handoff`` built every view from the final database in 7 min 23 s: the
GDS, the final netlist, the abstract LEF, and one Liberty model and one SPEF
for each of SS, TT and FF, each corner in an OpenROAD session of its own (141
to 146 s each), and the SDC of both modes.

``make handoff-check`` read them back in 561 s of parts and ended with
"handoff-check: every part passed":

- GDS: top cell ``ctx_cache``, 393.660 x 131.220 um, 42 layers;
- abstract and models, as a macro in a wrapper under the port budgets, at
  each corner: 1,860 pins (1,026 north, 710 south, 34 east, 90 west), area
  51,656.07 um2, 17 VDD and 18 VSS straps on M9, 2,471 arcs (849 clock to
  output, 810 setup, 808 hold, 2 clock tree paths each way);
- the final netlist with each corner's SPEF in OpenSTA, one mode and corner a
  session, against the sign-off run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func SS
     - -110.3
     - -20.7
   * - func TT
     - 108.9
     - -13.2
   * - func FF
     - 164.3
     - -16.4
   * - shift SS
     - 5,357.0
     - -20.7
   * - shift TT
     - 5,465.9
     - -13.2
   * - shift FF
     - 5,521.8
     - -16.4

Each figure is within the check's 5 ps of the sign-off run's.

The models' port slack in the wrapper, in ps. The budgets count from the clock
edge at the block's pin, so the inputs read the whole insertion delay as hold
lost and the outputs as setup lost; these figures are reported and not judged
against a bar.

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
     - 443.8
     - -269.7
     - 466.8
     - -209.5
     - 474.7
     - -174.3
   * - request ready and response outputs
     - -38.0
     - 452.0
     - 124.7
     - 334.0
     - 220.5
     - 265.2
   * - AXI inputs
     - 430.1
     - -299.6
     - 439.1
     - -227.4
     - 437.0
     - -187.9
   * - AXI outputs
     - -305.9
     - 507.3
     - -93.9
     - 370.5
     - 27.1
     - 291.4
   * - APB inputs
     - 5,445.6
     - 27.8
     - 5,531.5
     - 13.3
     - 5,574.9
     - 3.9
   * - APB outputs
     - 5,438.0
     - 192.4
     - 5,514.5
     - 135.7
     - 5,557.9
     - 102.5

``make handoff-check-fault`` ran the read-back on bad copies of the views, and
each failed as expected::

   PASS corner: FAIL corner SS: the model's nom_voltage is 0.77, and the kit's SS library gives 0.63
   PASS pins: FAIL lef_pins TT: 3 ports of the netlist have no pin: axi_rready, rsp0_data[0], scan_out[3]
   PASS missing: FAIL views TT: build/ctx_cache/handoff_fault/missing/ctx_cache_TT.lib does not exist
   PASS missing: FAIL handoff_timing func TT: build/ctx_cache/handoff_fault/missing/ctx_cache_TT.spef does not exist
   PASS figure: FAIL handoff_timing func SS: setup slack -110.3 ps is 10.0 ps from sign-off's -100.3 ps, more than 5.0 ps

Not run
=======

The models were not compared path by path with flat timing of the netlist
in this release; record handoff-1 found them 5.5 to 72.9 ps more optimistic
than flat timing on run clean-pass's layout, so hold across the block's inputs
is to be judged by flat timing at the top. ``make model`` and ``make
model-faults`` were not run on this commit.
