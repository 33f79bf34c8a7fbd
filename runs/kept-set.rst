========
kept-set
========

The flow of commit b9b6d68 from synthesis on, in a clean clone with an empty
build folder, at ten threads up to global route. Its RTL is that of run
enable-pass with the poisoned victim kept in its way (commit 65895a4) and the
fill and return into a set of kept lines (commit b9b6d68, record
function-repairs). The flow scripts are those of run enable-pass.

Stages
======

.. list-table::
   :header-rows: 1

   * - figure
     - run enable-pass
     - run kept-set
   * - cells at synthesis
     - 83,363
     - 84,197
   * - floorplan, share of the core before taps
     - 51.9%
     - 52.0%
   * - setup after placement (SS, ideal clocks)
     - +16.3 ps
     - -41.1 ps, TNS -563.8 ps (``victims.choice_taken[1]_reg`` to
       ``axi.write_entries[0].line[29]_reg``)
   * - clock stage, setup before repair
     - -171.4 ps, 1,164 endpoints
     - -142.5 ps, 1,889 endpoints
   * - clock stage, register arrivals mean / p95 / max
     - 428.2 / 454.2 / 516.3 ps
     - 407.8 / 433.7 / 514.5 ps
   * - clock stage, end: setup / hold
     - +19.5 / +9.4 ps
     - -35.2 / -63.0 ps (hold at ``pipe.p2_buffer_match[3]_reg/SI``)
   * - hold buffers at the clock stage
     - 8,995
     - 8,875
   * - global route, setup before / after repair
     - -178.1 / +0.2 ps
     - -382.2 / -148.8 ps
   * - global route, hold after repair
     - -17.8 ps
     - -19.6 ps
   * - global route, overflow
     - none
     - none (29.6% of the routing resources used)
   * - cells and SLVT share after global route
     - 97,659, 1.36%
     - 100,413, 5.45%

The placed design is doc/images/kept-set-place.png, drawn by the placement
stage (flow/lib/picture.py): the twelve SRAM macros in red in their row, the
standard cells around them and the supply straps in blue.

Stage times: synthesis 163 s, floorplan 109 s, global placement 1,148 s,
placement 462 s, clock tree 1,555 s, and global route about 60 minutes, most
of it in the setup repair.

A late register
===============

Every one of the worst setup paths at global route starts at
``pipe.p2_buffer_match[3]_reg``, whose clock arrived at 595.8 ps at SS against
a mean of 440.0 ps for all registers (report ``grt_timing.txt``):

.. code-block:: text

   474.6 ^ wire21025/Y (BUFx16f_ASAP7_75t_SL)
   546.0 ^ clkbuf_macro_4_7/Y (BUFx8_ASAP7_75t_L)
   595.7 ^ clkbuf_split_2921054/Y (BUFx8_ASAP7_75t_L)
   595.8 ^ pipe.p2_buffer_match[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
   ...
  -148.8   slack (VIOLATED)   endpoint pipe.p1_data[193]_reg

The tree builder had left the register on a branch net. The clock stage moves
such a register to the nearest buffer on that net, which was the buffer that
the stage had added for the clock pin of ``data.ways[3].high.macro``, and a
further buffer then took it off that buffer's net because it lay more than
40 um away. Two buffers behind the branch made it late by about 100 ps at the
clock stage, where its scan input also kept the stage's hold repair at
-63.0 ps.

Commit c345164 keeps the registers off the macros' buffers. Its clock stage,
run on the same placement, still left the register at 504.2 ps and hold at
-52.6 ps: it now sat behind the leaf buffer ``clkbuf_leaf_114_clk_regs``
(BUFx16f, 31 loads, 55.7 ps) and the split buffer behind it (42.5 ps). Its
global route was stopped before its repair. Commit 030cef6 feeds the split
buffer where the leaf buffer is fed, so that registers far from their leaf
keep the leaf's level. Its clock stage and global route ran on the same
placement at twelve threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run kept-set, commit b9b6d68
     - commit 030cef6
   * - clock stage, register arrivals mean / p95 / max
     - 407.8 / 433.7 / 514.5 ps
     - 407.9 / 435.0 / 477.9 ps
   * - clock stage, end: setup / hold
     - -35.2 ps, TNS -4,293.6 ps / -63.0 ps
     - -33.3 ps, TNS -535.7 ps / -30.2 ps
   * - global route, register arrivals max
     - 595.8 ps (``pipe.p2_buffer_match[3]_reg``)
     - 577.5 ps (``axi.load_slot_reg``)
   * - global route, setup before / after repair
     - -382.2 / -148.8 ps
     - -552.0 / -215.2 ps
   * - global route, hold after repair
     - -19.6 ps
     - -16.0 ps
   * - cells and SLVT share after global route
     - 100,413, 5.45%
     - 100,388, 4.37%

The clock stage gained, and the late register was gone, but on global-route
parasitics a free register (``axi.load_slot_reg``) still arrived 133 ps after
the mean of 444.7 ps. Its clock path was not read, and it is left open.

The worst paths of commit 030cef6 at global route ran from the data read in
P2 through the decoders of the four codewords (about 480 ps) into the tag
words and write enables of P3:

.. code-block:: text

   443.6 ^ pipe.p2_read[166]_reg/CLK
   519.5 v pipe.p2_read[166]_reg/QN
   1002.6 v place12711/Y         (after the syndrome and double-error trees)
   1676.6 v pipe.p3_tag_word[47]_reg/D
   -215.2   slack (VIOLATED)

Since commit 65895a4 the decision to keep a poisoned victim in its way
depended on those decoders in P2 and selected the tag writes there, which
the RTL of run enable-pass did not do. Commit 380e930 takes the decision in
P3 from the victim's registered poison flag and the buffer's registered
count, which already holds the victim taken at the edge before, and drops
the access's array writes there, so that the decoders feed only registers
again. The sign-off command's RTL checks pass on a clean clone of commit
380e930 in 587 s at four cores: hit latency 5 cycles, 1,000 accesses and 363
packets per 1,000 cycles, coverage 98.98% of lines (1,260 of 1,273) and
98.86% of branches (522 of 528), with the same points uncovered as in record
function-repairs, and mutants 30 of 30 and 20 of 20 in control logic.

The flow of commit 380e930
==========================

The flow of commit fd4c16d, whose RTL is that of commit 380e930, ran from
synthesis on in a clean clone with an empty build folder at eleven threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run kept-set (commit b9b6d68)
     - commit 380e930
   * - cells at synthesis
     - 84,197
     - 83,501
   * - setup after placement (SS, ideal clocks)
     - -41.1 ps, TNS -563.8 ps
     - +14.7 ps, TNS 0
   * - clock stage, setup before repair
     - -142.5 ps, 1,889 endpoints
     - -128.4 ps, 2,293 endpoints
   * - clock stage, register arrivals mean / p95 / max
     - 407.8 / 433.7 / 514.5 ps
     - 402.5 / 425.2 / 475.9 ps
   * - clock stage, end: setup / hold
     - -35.2 ps, TNS -4,293.6 ps / -63.0 ps
     - -30.5 ps, TNS -871.4 ps / +8.7 ps
   * - hold buffers at the clock stage
     - 8,875
     - 612
   * - global route, setup before / after repair
     - -382.2 / -148.8 ps
     - -321.7 / -226.4 ps
   * - global route, hold after repair
     - -19.6 ps
     - -18.9 ps
   * - global route, overflow
     - none
     - none (28.7% of the routing resources used)

The decoder path no longer leads, but the worst paths at global route run
again from the P2 buffer-match registers (``pipe.p2_buffer_match[5]_reg``)
to the P1 data registers (``pipe.p1_data[178]_reg``, -226.4 ps), with the
latest register clock at 529.6 ps against a mean of 435.6 ps. Those paths
were not read further before this record was written, and no detailed route
was started, since timing is far from met.
