=================
placement-repair
=================

The RTL of timing-round-2 at DEPTH 12, through the project's flow (``make
synth floorplan place``, eight threads), with setup repair at the slow corner
added to the placement stage and SLVT cells allowed in it. This is the run that
the README quotes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (buffers and ties included)
     - 81,854
   * - synthesized area, macros included
     - 23,490 um2
   * - die / core
     - 393.660 x 131.220 um / 380.700 x 126.900 um
   * - utilization at the floorplan / after placement
     - 52% / 53%
   * - macro row
     - x 82.026 to 311.646 um
   * - cells after placement and SLVT share
     - 83,716, 795 SLVT (0.95%)
   * - func WNS / TNS at SS
     - -37.8 ps / -137.5 ps
   * - trial global route overflow
     - 0 (usage 23.0% over M2 to M7)
   * - scan chains
     - 15 in clk of 1,013 or 1,014 flip-flops, one in pclk

Setup repair took WNS from -144 ps (b2 of timing-round-2, same RTL, no repair)
to -37.8 ps, inside the 56 ps (5% of the period) that the placed trial allows.
Worst path, from the placement report:

::

   Startpoint: axi_wready (input port clocked by clk)
   Endpoint: axi.axi_awid[0]_reg
       560.0  560.0 ^ input external delay
      ...  place15190/Y (BUFx12f_ASAP7_75t_SL) -> place15188/A   63.0 of wire
      ...  place13264/Y (BUFx12f_ASAP7_75t_SL) -> _130153_/A      53.9 of wire
                 1094.6   data arrival time
                 1056.7   data required time
                  -37.8   slack (VIOLATED)

The remaining failures all start at AXI handshake inputs (``axi_wready``,
``axi_bvalid``) and cross the block from the south-east pins to the write
queue; the P3 outcome paths of timing-round-2 were repaired. Hold was not
judged: there is no clock tree yet.
