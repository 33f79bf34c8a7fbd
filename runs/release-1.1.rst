===========
release-1.1
===========

Release 1.1 of ctx_cache is the layout of run third-pass, at commit 54afe04
(record third-pass). It is signed off: the sign-off run gave SIGNOFF PASS,
and so did the release run. Three steps ran on it, in the same clone and
build folder, once the final stage had written the layout:

1. ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``,
   which gave SIGNOFF PASS and then ran the project's own checks, which
   passed (record third-pass);
2. ``signoff run signoff/ctx_cache.toml --release -j 4 --out
   build/signoff/release``, beside the sign-off run of step 1;
3. ``make -o build/ctx_cache/6_final.gds handoff FLOW_THREADS=2``, beside
   the two, then ``make handoff-check`` and ``make handoff-check-fault`` once
   step 1 had written its report.

The layout was not built by one ``make signoff`` from a clean checkout: the
ECO stage's first two passes are those of run second-pass, which the run's
build folder kept (record third-pass). The RTL, the constraints, the sign-off
configuration and the files of the third pass and the final stage are commit
54afe04's.

Release 1.0 (record release-1.0, run queue-pass, commit b59d941) was not
signed off; release 1.1 replaces it.

Release run
===========

The release run judges every check with nothing allowed open. It took 78
min at four cores beside the sign-off run, and its verdict was::

   SIGNOFF PASS ctx_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the sign-off run's (all 97 but the RTL simulation's run
time): setup +10.6 ps and hold +2.6 ps (worst
over both modes and the three corners), 100,715 cells, IR drop 2.52%, and the
record check passed on all 18 figures against ``runs/signoff.csv`` as the
sign-off run of step 1 had written it. The configuration lists no fault, so
the release's fault check had nothing to run.

Hand-off views
==============

``make handoff`` built every view from the final database in 11 min 43 s at
two threads beside the two sign-off runs: the GDS, the final netlist, the
abstract LEF, and one Liberty model and one SPEF for each of SS, TT and FF,
each corner in an OpenROAD session of its own (225 to 233 s each), and the
SDC of both modes.

``make handoff-check`` read them back in 870 s and ended with
"handoff-check: every part passed":

- GDS: 393.660 x 131.220 um, 42 layers;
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
     - +10.6
     - +18.2
   * - func TT
     - +141.2
     - +9.1
   * - func FF
     - +196.1
     - +2.6
   * - shift SS
     - +5,356.7
     - +18.2
   * - shift TT
     - +5,466.0
     - +9.1
   * - shift FF
     - +5,521.5
     - +2.6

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
     - 443.3
     - -266.4
     - 475.1
     - -205.0
     - 487.9
     - -172.1
   * - request ready and response outputs
     - -33.0
     - 456.3
     - 152.6
     - 337.4
     - 247.8
     - 268.6
   * - AXI inputs
     - 446.1
     - -281.9
     - 461.9
     - -211.1
     - 458.3
     - -174.8
   * - AXI outputs
     - -281.0
     - 511.8
     - -65.6
     - 374.7
     - 53.0
     - 294.6
   * - APB inputs
     - 5,445.8
     - 26.8
     - 5,532.2
     - 12.4
     - 5,575.1
     - 2.9
   * - APB outputs
     - 5,442.7
     - 192.8
     - 5,517.8
     - 136.1
     - 5,560.3
     - 102.8

The same ports timed on the final netlist with its parasitics under the
block's own constraints, where the budgets count from the mean register
arrival, pass at every corner in both modes (worst setup +22.4 ps at the
AXI inputs at SS in func, worst hold +19.1 ps at the AXI inputs at FF).

``make handoff-check-fault`` ran the read-back on bad copies of the views, and
each failed as expected::

   PASS corner: FAIL corner SS: the model's nom_voltage is 0.77, and the kit's SS library gives 0.63
   PASS pins: FAIL lef_pins TT: 3 ports of the netlist have no pin: axi_rready, rsp0_data[0], scan_out[3]
   PASS missing: FAIL views TT: build/ctx_cache/handoff_fault/missing/ctx_cache_TT.lib does not exist
   PASS missing: FAIL handoff_timing func TT: build/ctx_cache/handoff_fault/missing/ctx_cache_TT.spef does not exist
   PASS figure: FAIL handoff_timing func SS: setup slack 10.6 ps is 10.0 ps from sign-off's 20.6 ps, more than 5.0 ps

Not run
=======

The models were not compared path by path with flat timing of the netlist
in this release; record handoff-1 found them 5.5 to 72.9 ps more optimistic
than flat timing on run clean-pass's layout, so hold across the block's inputs
is to be judged by flat timing at the top. ``make model`` and ``make
model-faults`` were not run on this commit.
