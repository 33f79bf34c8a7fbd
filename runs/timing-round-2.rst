==============
timing-round-2
==============

Six more RTL changes, judged placed in a copy of the flow at DEPTH 12 (run b2),
against the -354 ps of timing-round-1. No setup repair ran in these placements,
so the slack is that of the synthesized logic after electrical repair only.

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - change
     - after (ps)
   * - ``p2_tag_raw`` to ``p3_tag_word``
     - -354
     - bypassed tag words kept encoded; injection applied on the macro write only
     - -125
   * - ``victims.resend`` to ``axi.write_data``
     - -226
     - next write-back chosen a cycle ahead, selected one-hot from flops
     - better than -56
   * - ``fills.read_pointer`` to ``misses.state``
     - -192
     - the fill queue holds its beat's miss-table index
     - -57
   * - victim-buffer popcount to ``p1_data`` and the macro addresses
     - -158
     - registered room counts, indexed by the reserved count
     - -93
   * - ``registers.errlog_id_value``
     - -159
     - log event registered like the counters
     - better than -56
   * - ``port0.head_entry``
     - -105
     - pop as the last mux select
     - better than -56

::

   b2_placed: endpoints 20587, below -56: 287, below 0: 1062, tns -37961
     -144.4      4      -561  pipe.p3_line_drop_ways[*]
     -125.1     82     -7616  pipe.p3_tag_word[*]
     -106.7      3      -318  axi.axi_awid[*]

A third variant (b3), which made the P3 liveness a local register, placed worse
(-237.5 ps) and was reverted. Function was held exactly: a lockstep simulation
against the RTL of timing-round-1 over 6 million cycles found no difference at
any output, and all twelve testbench runs passed.

The remaining paths start at late AXI handshake inputs (560 ps of outside delay
plus about 250 ps of wire from the south-east pins) and in the data SEC-DED
double-error detection feeding the P3 outcome. Setup repair with SLVT available
was then added to the placement stage (run placement-repair).
