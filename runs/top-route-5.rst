Top clock tree and route on the corrected floorplan
===================================================

The placed top of top-place-6 was given its clock tree, the ECO stage on the tree database (grid built again,
ports placed), global route and detailed route, on eight threads, at the flow files of commit 92bc179. The tree
was built against the routed slice's views.

Clock tree
----------

The tree builder puts the registers on a tree of their own (``clk_regs``) and the slices, SRAMs and clock gates
on the upper tree, and balances the register tree against the slices' insertion by a chain of 13 delay buffers.
The registers are clocked at 754.3 ps on average at SS. The six SRAMs joined tree nets chosen by their arrival,
60 ps ahead of the register mean::

   clock tree: register mean 753.4 ps over 15998 registers, SRAM target 693.4 ps
   clock tree: u_order.u_context.g_slice\[0\].u_sram.u_macro clk on clknet_leaf_82_clk, driver at 692.2 ps (target 693.4), 13.3 um away
   clock tree: u_order.u_context.g_slice\[2\].u_sram.u_macro clk on clknet_6_7__leaf_clk_regs, driver at 713.4 ps (target 693.4), 8.3 um away
   clock tree: u_order.u_enqueue.u_tail.u_macro wclk on delaynet_8_clk, driver at 684.7 ps (target 693.4), 13.2 um away

The tree builder takes a slice's insertion as the mean of the minimum and maximum clock tree paths of its view
(118 and 283 ps at SS), so the slice pins came out 46 ps early against the slices' 283 ps. One delay buffer at
each slice pin, of the drive that came nearest among four tried, brought them in step::

   slice clocks: register mean 754.3 ps, slice insertion 283.0 ps
   slice clocks: u_slice0 clk 425.8 ps -> 468.7 ps with 1 buffers, registers +2.5 ps from the slice's
   slice clocks: u_slice1 clk 432.6 ps -> 487.0 ps with 1 buffers, registers -15.8 ps from the slice's
   slice clocks: u_slice2 clk 426.6 ps -> 470.5 ps with 1 buffers, registers +0.8 ps from the slice's
   slice clocks: u_slice3 clk 422.4 ps -> 462.7 ps with 1 buffers, registers +8.6 ps from the slice's

A first attempt with one drive (BUFx4) a step overshot by up to 46 ps, since one buffer added 37 to 84 ps.

Timing after the tree (flow mode, placement parasitics)::

   worst slack max -347.58
   tns max -497527.88
   worst slack min -109.77

The worst setup paths end at clock-gate enables. The clock gate of ``u_ingress.u_spare_gate`` stands on the
upper tree and is clocked at 495 ps, 259 ps before the registers that launch its enable (754 ps), and the enable
logic itself takes 867 ps with the gate's 103 ps setup. The gated registers are in step with the others only
because their gate is that early. This is the fault that the clock plan's rule (each clock gate beside its
registers, timed against a clock no earlier than theirs) addresses, and the tree as built does not meet it.

Hold repair after the tree found 4,169 endpoints missing hold by up to 110 ps and placed about 20 buffers a
minute, so it was stopped and this run was made with ``TOP_HOLD_REPAIR=0`` (the flow's default repairs). At FF
the worst hold path runs from a register under a clock gate (clocked at 353 ps) to a clamp isolation register in
the row channel (555 ps), whose leaf buffer alone takes 104 ps to reach the channel. The gated subtrees and the
register tree differ by up to 200 ps at FF.

On the placement without rows in the column channel (variant ``colch``, the floorplan as now committed) a tree
built with ``-balance_levels`` came out exactly as the builder's default on the same placement (run top-place-7
below): register mean 844.3 ps, slice clocks within 8 ps, setup -512.6 ps and hold -191.2 ps. The option changes
nothing here. On that placement the worst enable is the ingress head gate's (-512.6 ps); the next are the flow
table's head gates at about -260 ps.

Global route
------------

After the ECO stage (grid built again with the nine ``VSS`` joints, ports placed clear of the grid, clamps left
where they were), global route ran its 30 rounds in 5,255 s and ended with congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1079411        318583           29.51%             0 /  0 /  0
   M3             1393032        531143           38.13%             0 /  2 / 24
   M4             1118380        380295           34.00%             2 /  0 / 374
   M5             1062485        280121           26.36%             0 /  1 / 31
   M6              791490        173347           21.90%             2 /  0 / 1004
   M7             2077418        364547           17.55%             1 /  1 / 22
   Total          7522216       2048036           27.23%             5 /  4 / 1455

The congestion report puts 1,381 of the 1,455 overflows in horizontal tiles over the north slices at x = 120 to
180 um, beside the column channel, and 48 in the channel itself. They are the nets of the ordering logic that the
placer put into the column channel (see top-place-6), which have no horizontal layer over the slices. The band is
clear.

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-4
     - top-route-5
   * - global-route overflow
     - 275,751 (three rounds)
     - 1,455 (30 rounds)
   * - setup after the tree, flow mode
     - -245.4 ps
     - -347.6 ps
   * - slice clocks against the top's registers, SS
     - 100.0 to 106.6 ps late (routed)
     - -15.8 to +8.6 ps (placement parasitics)
   * - hold buffers after the tree
     - 9,251
     - none (repair not run)

Detailed route was not started: the flow's rule is to route only with no overflow and setup within about 5% of
the period, and this tree is 347.6 ps short. The floorplan now leaves the column channel without rows, which a
trial measured at 2,162 against 5,989 overflows after three rounds; it has not been built through the tree and
global route yet. The routed picture and sign-off of the earlier layout (top-route-4, signoff-top-2) remain the
latest of a routed top.
