==============
timing-round-1
==============

Five RTL changes, each judged first on the unplaced netlist and then placed in
a copy of the flow. The port behaviour was held cycle for cycle: all twelve
testbench runs and the unit benches passed before and after, and a lockstep
simulation of the old and new RTL over eight seeds and about 800,000 cycles,
with resets and full tables, found no difference at any output.

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - change
     - after (ps)
   * - ``axi_bresp`` to ``registers.counter``
     - -566.8
     - count events registered; each counter carries between two 16-bit halves
     - +151.3
   * - ``pipe.p2_control`` to ``pipe.p3_tag_word``
     - -451.9
     - set and ID compares of P2 made in P1 and registered
     - -354.4
   * - ``misses.current`` to ``misses.state``
     - -369.0
     - the replay's ID and state copied when its entry is chosen
     - -192.0
   * - ``pick_id`` to ``victims.valid``
     - -367.7
     - table compares made for every candidate, selected by the one-hot pick
     - -172.6
   * - ``pool_valid`` to macro ``addr_in``
     - -339.4
     - pool free counts kept in registers
     - -143.5

Placed WNS went from -0.567 to -0.354 ns and TNS from -508.9 to -200.7 ns, with
87,966 cells (+6.8%). The P2 outcome cone (tag decode, history select and the
tag write enable) remained the worst path. Hold was not run.
