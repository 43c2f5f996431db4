Routed top of RTL change 3, SRAM clocks on the ungated tree
===========================================================

Variant ``clk3`` took the tree database of ``clk1`` (top-place-12) through the tree ECO of commit dfa88fc,
which found the tail table's two clock pins below a clock gate and joined them again to the ungated tree::

   clock tree: u_order.u_enqueue.u_tail.u_macro rclk is on clknet_0_u_order.u_flows.g_head\[66\].u_gate.gated_clk, below a clock gate
   clock tree: register mean 588.7 ps over 16128 registers, SRAM target 528.7 ps
   clock tree: u_order.u_enqueue.u_tail.u_macro rclk on clknet_6_16_0_clk_regs, driver at 539.2 ps (target 528.7), 12.8 um away

then through global route, detailed route on thirteen threads with the flow's six passes, fill and GDS. Its
results were copied to the ``base`` variant for sign-off (signoff-top-5). Detailed route was started outside the
setup gate (global route parasitics read -260.8 ps at SS on the same placement, top-place-12). Hold was repaired
after the tree with placement parasitics only (-15.2 ps left there).

Global route ran without overflow after its extra rounds, in 11 min 11 s (26.96% usage).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 61,773
     - 16.6 min
   * - 1
     - 23,398
     - 17.7 min
   * - 2
     - 21,113
     - 10.9 min
   * - 3
     - 7,753
     - 8.5 min
   * - 4
     - 5,875
     - 5.1 min
   * - 5
     - 5,002
     - 3.7 min

The stage took 3,945 s (peak 26.0 GB). The router's count after the last pass, by layer::

   Viol/Layer      M1   M2   V2   M3   V3   M4   V4   M5   V5   M6
   CutSpcTbl        0    0    0    0   31    0   15    0    1    0
   EOL              0   65    0   24    0   17    0    3    0    1
   Metal Spacing    3   27    0  105    0    8    0    5    0    1
   Recheck          1   15    0    7    0    2    0    4    0    1
   Short            0  136   10  556    1   26    0    4    0    0
   eolKeepOut       0  246    0   88    0   94    0 3502    0    3

The route is that of top-route-7 within the router's run-to-run spread: 3,502 M5 end-of-line keep-out markers at
the slices' pin edges and 556 shorts on M3. The wire is 1,183,150 um with 1,053,497 vias.
