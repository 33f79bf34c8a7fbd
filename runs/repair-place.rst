============
repair-place
============

The flow of commit 620e0ec, with the function repairs of review rows PC-4 to
PC-7, from synthesis through placement (``make place``, ``FLOW_THREADS=4``, a
clean clone with an empty build folder). The clock tree stage was started
twice and stopped both times, and no later stage was run. The figures are from
the stage reports.

.. list-table::
   :header-rows: 1

   * - figure
     - commit b8f5d6d (run relay-pass's stages, repeated)
     - commit 620e0ec
   * - cells at synthesis
     - 83,695
     - 82,545
   * - cell area at synthesis, macros included
     - 23,756.8 um2
     - 23,581.6 um2
   * - floorplan, share of the core before taps
     - 52.1%
     - 51.7%
   * - setup after placement (SS, ideal clocks)
     - -36.2 ps, TNS -207.3 ps
     - +6.4 ps, TNS 0
   * - overflow of the placement's trial global route
     - 0
     - 0 (960,817 um)

The figures for commit b8f5d6d come from a run of that commit to the detailed
route in the same session, whose placement and clock tree repeated run
relay-pass's figures to 0.1 ps. The repairs take out the resend marks of the
victim buffer and the tag-clear candidate of the P0 compares, and add the
return of buffered contexts, the drain of miss entries and the hold of port
accesses behind a joining access. The paths through them were not read one by
one. Timing after the clock tree and the route is not known for this RTL.

The clock tree stage's setup repair started from a worse state than that of
commit b8f5d6d, and was stopped before it ended:

::

   commit b8f5d6d:    0* ... -122.399   -76859.3   -18409.4   1333 | misses.data_slots\[6\].words\[5\].gate.gate_1/ENA
   commit 620e0ec:    0* ... -224.700   -91745.8  -113051.8   3878 | misses.data_slots\[14\].words\[6\].gate.gate/ENA

The worst endpoints of both are the enables of the clock gates of the miss
table's data slots. The miss table changed in two ways that reach them: the
drained entry of rule 9 adds a term to its compares, and the reset of its
registers no longer acts as their enable. Which of the two lengthened the
paths is not known, since the paths were not read one by one.

The run of commit b8f5d6d went on to the detailed route, which was stopped by
the kernel's out-of-memory killer after 2 h 58 min with 38.7 GB in use, while
testbench compiles ran beside it, so this session has no routed database.
