==============
eco-extraction
==============

Run tree-pass's GDS failed ``drc`` and ``lvs``, which the detailed route
had reported clean (record tree-pass): 18 shapes of the database were missing
from the GDS, and the sampled windows held markers that run clean-pass did not
have (``V1.M2.EN.2`` 30,306, ``M3.S.6`` 3,178, ``M2.S.6`` 426, ``V1.S.3`` 20,
``M4.S.2`` 6, ``M2.S.2`` 1). This record traces them to the ECO stage and
shows the mended stage on the same routed database (run tree-pass-eco2).

Diagnosis
=========

The DEF of each database was written and counted (``RECT`` lines are the
router's patch shapes, ``VIA12 VIA23`` a via stack from M1 to M3 with no M2
wire between):

.. list-table::
   :header-rows: 1

   * - database
     - patch shapes (``RECT``)
     - stacks ``VIA12 VIA23``
   * - ``5_2_route.odb`` (detailed route)
     - 170,976
     - 0
   * - ``5_route.odb`` (with filler)
     - 170,976
     - 0
   * - ``5_route.odb`` after ``extract_parasitics`` in the same session
     - 1,867
     - 35,067
   * - ``6_final.def`` of run tree-pass
     - 1,867
     - 35,067
   * - ``6_final.def`` of run tree-pass-eco2
     - 170,976
     - 0

The ECO stage extracted the routed layout in its own session and then wrote
that session's database as ``5_3_eco.odb``. The extraction re-encodes the
wires of the database that it runs on: it dropped the patch shapes and
rewrote the via stacks. One marker read in the GDS, ``V1.M2.EN.2`` at
(73.800, 101.862) um, is such a stack on an ``XNOR2x2`` pin: the V1 cut has
only the two vias' 28 x 18 nm M2 pads, and the patch that gave it its M2
enclosure is gone. Run clean-pass had no ECO stage, and its final stage
extracts only after writing the database and the DEF.

Mend
====

- ``flow/stages/eco.tcl`` times the extracted layout and decides the edits,
  and writes no database. It writes the cells whose master changed to
  ``5_3_eco_edits.txt``.
- ``flow/stages/eco_apply.tcl`` reads the routed database, makes those edits
  (masters of the same footprint only) and writes ``5_3_eco.odb``.
- The route stage records the number of routed shapes of ``5_route.odb``
  (``flow/lib/wires.tcl``). The ECO stage checks the database before and after
  the edits against it, and the final stage checks ``5_3_eco.odb`` before it
  writes anything.

The check failed on the bad input: run on run tree-pass's old
``5_3_eco.odb`` against the record of its ``5_route.odb`` it stopped with::

   Error: bad.tcl, 4 wires: the final database has 954246 routed shapes where the detailed route left 5110108

Run tree-pass-eco2
==================

The mended ECO and final stages, and then ``signoff run --only drc,lvs``,
were run on run tree-pass's routed database (``5_route.odb``, RTL b953d6e) at
four threads. The stage's timing and edits are unchanged, since they come
from the same extracted session: 3,569 cells to SLVT, SS setup -85.1 to
-74.0 ps (TNS -30.8 to -4.9 ns), TT +47.7 ps, FF +104.4 ps, hold -50.2,
-44.5 and -40.9 ps. The log lines::

   wires: the routed database keeps the 5110108 routed shapes of the detailed route
   eco_apply: 3569 cells changed master
   wires: the edited database keeps the 5110108 routed shapes of the detailed route

The sign-off lines::

   PASS  lvs          7 of 7 items passed, 196 s
   PASS  drc          3 of 3 items passed, 1016 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
           note: 79623 markers lie in 18 rules that stock blocks break too, and are not judged

The ECO stage took 6.5 minutes at four threads in two sessions. Only the
``drc`` and ``lvs`` checks were run on this layout; the rest of its sign-off
is that of record tree-pass.
