=====================================
first-synthesis and first-placement
=====================================

The first synthesis of the full RTL at 1.12 ns, LVT only with DEPTH 16, gave
82,424 cells and 23,502 um2 with the twelve macros (12,736 um2). About 8,600 of
the cells are buffers inserted by ABC. The count is 65% above the 50,000-cell
estimate of the plan. Flip-flops alone are 15,869 against the plan's 12,800,
mostly from the waiting pool and the line store.

The floorplan sized for 52% gave a die of 400.950 x 133.650 um with a core of
387.990 x 129.330 um at 51.82% utilization. The macro row spans 229.6 um with
14 um channels. Placement with scan flip-flops and clock gates read:

::

   worst slack max -566.8
   tns max -508921.4
   Startpoint: axi_bresp[0] (input port clocked by clk)
   Endpoint: registers.counter[1][94]_reg

The worst paths ran from the AXI write-response inputs, after their 560 ps of
outside delay, through the event decode into a 32-bit counter whose increment
was mapped as a ripple of about 30 OR3 cells. The next class ended at
``pipe.p3_tag_word`` from the P2 set compare and tag decode. The trial global
route on M2 to M7 had no overflow after its extra iterations.

The fix was in the RTL (run timing-round-1).
