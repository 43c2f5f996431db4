Routed top of RTL change 3
==========================

The global route of ``clk1`` (top-place-12: RTL change 3, flow at commit 4b04fb7, zero overflow) was
detail-routed on eleven threads with the flow's six passes, filled and streamed to GDS (``do-finish do-gds``).
It is the first routed top since top-route-6 and the first of RTL change 3. Its results were copied
to the ``base`` variant for sign-off (signoff-top-5). Detailed route was started outside the setup gate: global
route parasitics read -260.8 ps at SS (top-place-12).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it (top-route-7)
     - Time
     - top-route-6
   * - 0
     - 61,832
     - 22.6 min
     - 60,984
   * - 1
     - 22,286
     - 24.9 min
     - 24,256
   * - 2
     - 20,904
     - 11.3 min
     - 23,074
   * - 3
     - 7,497
     - 8.6 min
     - 8,594
   * - 4
     - 5,684
     - 5.5 min
     - 6,261
   * - 5
     - 4,934
     - 3.8 min
     - 5,217

The stage took 4,833 s (peak 24.9 GB), against 7,305 s for top-route-6 on the same thread count. The router's
count after the last pass, by layer::

   Viol/Layer      M1   M2   V2   M3   V3   M4   V4   M5   V5   M6
   CutSpcTbl        0    0    0    0   34    0   14    0    1    0
   EOL              0   51    0   27    0   27    0    3    0    0
   Metal Spacing    3   23    0  130    0    9    0    3    0    0
   Recheck          1   22    0   11    0    5    0    5    0    1
   Short            0  116    7  497    0   20    2    6    0    1
   eolKeepOut       0  207    0   89    0  114    0 3505    0    0

As in top-route-6, most markers are M5 end-of-line keep-out where the top's wires end at the slices' M5 pins
along their north edges (3,490 of the 3,505 lie at y = 150 to 160 um or 300 to 310 um), and shorts on M3 (497). The wire is 1,180,957 um with 1,052,311 vias. Fill and
GDS took about 3 minutes.

Functional failure of this netlist
----------------------------------

Sign-off of this route (first attempt at commit 80ed8b4, stopped) found the final netlist wrong. The equivalence
check reported the tail table's clocks::

   FAIL  equiv   5 of 6 items passed
         fail macros: 2 of 1892 macro inputs differ from the synthesised netlist:
         u_order.u_enqueue.u_tail.u_macro/rclk, u_order.u_enqueue.u_tail.u_macro/wclk

and every gate-level bench run on the final netlist failed (for example ``flow 5: header 47 left ahead of header
1`` in single_flow, ``slot 0 of slice 0 given to header 1152 while header 928 awaits its response`` in workload).
The final-netlist simulation saw an unknown on ``scan_out[39]`` from cycle 1,175. The tree script had joined the
tail table's two clock pins to ``clknet_0_u_order.u_flows.g_head[66].u_gate.gated_clk``, a net below a clock gate,
because it took any buffered clock net as a candidate::

   clock tree: u_order.u_enqueue.u_tail.u_macro rclk on clknet_0_u_order.u_flows.g_head\[66\].u_gate.gated_clk,
   driver at 538.2 ps (target 527.7), 4.9 um away

Commit dfa88fc keeps the SRAM joins on nets that reach the clock port through buffers alone, and the tree ECO
moves a pin that a tree database left below a gate. This route is superseded by top-route-8.
