===================
ctx_cache macro map
===================

The hot store of ctx_cache holds 1,024 contexts in four ways of 256 sets. Each
line is four 64-bit SEC-DED codewords (224 context bits and 32 check bits), and
each way has a tag word of 24 bits in a 34-bit macro. The memory release
withdraws the 256x256 shape that held a whole line, so each way's line is now
split over a low and a high 256x128 macro. The pipeline reads all data and
tag macros together at the end of P0 and selects the way in P1, as before.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - old banking
     - new banking
   * - data macros per way
     - one 256x256 (codewords 0 to 3)
     - fakeram_256x128 low (codewords 0, 1) and high (codewords 2, 3)
   * - tag macros per way
     - one fakeram7_256x34
     - one fakeram7_256x34
   * - data macros
     - 4
     - 8
   * - tag macros
     - 4
     - 4
   * - macros in all
     - 8
     - 12
   * - data bits read per access
     - 4 x 256
     - 8 x 128
   * - way select
     - 4 macros into 224 bits
     - 8 macros into 224 bits

In the new banking the macros stand in one row along the south edge of the
core, in facing pairs that share a pin channel. From west to east::

   | L0 > < L1 | L2 > < L3 | T0 > < T2 | H0 > < H1 | H2 > < H3 |
                             T1 > < T3

   L  low data macro of a way  (fakeram_256x128, 16.72 x 84.0 um)
   H  high data macro of a way (fakeram_256x128, 16.72 x 84.0 um)
   T  tag macro of a way       (fakeram7_256x34, 8.93 x 42.0 um, two stacked)
   >< pins facing a common channel of at least 14 um

In the first placed run, with ``DEPTH`` = 16, the row spans x = 85.6 um to
315.3 um, 229.6 um with 14 um channels and 2 um between the backs of
neighbouring pairs.

The hit latency and the sustained access rate are the same as in the old
banking. The workload run of the testbench measures them on the new banking.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - specification
     - measured on the new banking
   * - hit latency
     - at most 5 cycles
     - 5 (run rtl-checks, DEPTH 12)
   * - sustained access rate
     - at least 1,000 accesses per 1,000 cycles
     - 1,000 (run rtl-checks, DEPTH 12)
