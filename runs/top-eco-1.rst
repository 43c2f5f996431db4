ECO on the routed top of top-route-12
=====================================

The routed top of top-route-12 missed figures that top-route-11 had met: sign-off's port register skew and clock
slew, the head and tail tables' clock offsets, the slew count, the setup WNS and two IR figures (signoff-top-9).
This ECO repairs the clock tree at its cause and repairs hold, setup and slew on the routed database, with the
stage ``make top-eco-route`` (``flow/common/eco_route.tcl`` sourcing ``flow/ppb_top/eco_clocks.tcl``). The routed
database of top-route-12 was its input, and no earlier stage was run again.

Cause
-----

The tree nets of top-route-12 were traced from each missing pin to the clock port on the extracted database, with
sign-off's parasitics, at SS and TT.

The port register ``u_ingress.skid_count[0]`` sits below ``clknet_6_14_0_clk_regs``. That net drives nine leaf
buffers and, since the tree was built, the read and write clock pins of both the head table and the tail table.
Each of those pins loads the net with 25 fF, four times the rest of its load, so its slew was 148 ps at SS where the
neighbouring nets read 23 to 28 ps. The stage below it took 73 ps in place of about 38 ps, so all nine leaves were
late. The tables on the same net were late too, by 14.4 and 25.0 ps after the register mean. The SRAMs had been
joined after the build to the tree net whose driver was closest to the register mean less 60 ps, weighed against
the stub, and that choice ignored the load that the SRAM pins add to the net. Each pin was joined on its own, so
all four came to one net.

.. code-block:: none

   clknet_leaf_81_clk_regs   BUFx12  fanout 12  driver at 629.7 ps  input slew 155.1 ps  output slew  23.5 ps
   clknet_6_14_0_clk_regs    BUFx12  fanout 13  driver at 556.6 ps  input slew  25.4 ps  output slew 147.8 ps
   clknet_4_3_0_clk_regs     BUFx12  fanout  4  driver at 484.5 ps  input slew  27.8 ps  output slew  23.9 ps

The clock slew misses at TT (70.9 ps on ``u_order.u_flows.g_head[94].word[2]``) lie on a different cause. The leaf
``clknet_1_0__leaf_u_order.u_flows.g_head[94].u_gate.gated_clk`` of a flow-table clock gate drives 14 registers
spread over 38 by 19 um, and its far end reads 76.8 ps at SS although its driver's output reads 38.7 ps. Nine more
gated leaves of the flow table are spread the same way and read 55 to 66 ps at SS.

Fix
---

``eco_clocks.tcl`` acts on every net with the same cause, with the extracted parasitics loaded. SRAM clock pins on
a tree net that has other sinks are moved to a BUFx12 of their own at their centroid, fed from the net that feeds
the old driver, so that the SRAMs keep the same clock and the other sinks lose the load. A leaf net with a sink over
55 ps at SS (sign-off's limit is 60 ps at TT, which reads about 8% below SS) is split at the middle of its longer
side, and the half away from its driver gets a BUFx12 fed from the driver's own input. The stage then repairs hold
with a 2 ps margin, setup for 200 iterations, and slew, and reroutes the nets whose pins changed.

.. code-block:: none

   eco clocks: SRAM clock pins, 4 of 13 sinks of clknet_6_14_0_clk_regs onto eco_clock_buffer_1 at (75.0, 377.1) from clknet_4_3_0_clk_regs
   eco clocks: SRAM clock pins, 1 of 9 sinks of clknet_6_28_0_clk_regs onto eco_clock_buffer_2 at (116.1, 386.7) from clknet_4_7_0_clk_regs
   eco clocks: SRAM clock pins, 1 of 13 sinks of clknet_6_30_0_clk_regs onto eco_clock_buffer_3 at (133.8, 386.7) from clknet_4_7_0_clk_regs
   eco clocks: SRAM clock pins, 1 of 16 sinks of clknet_6_54_0_clk_regs onto eco_clock_buffer_4 at (166.1, 386.7) from clknet_4_13_0_clk_regs
   eco clocks: SRAM clock pins, 1 of 14 sinks of clknet_6_59_0_clk_regs onto eco_clock_buffer_5 at (183.9, 386.7) from clknet_4_14_0_clk_regs
   eco clocks: long leaf, 6 of 11 sinks of clknet_1_1__leaf_u_order.u_flows.g_head[105].u_gate.gated_clk onto eco_clock_buffer_6 at (100.4, 379.0) from clknet_0_u_order.u_flows.g_head[105].u_gate.gated_clk
   eco clocks: long leaf, 6 of 11 sinks of clknet_1_1__leaf_u_order.u_flows.g_head[109].u_gate.gated_clk onto eco_clock_buffer_7 at (96.1, 376.2) from clknet_0_u_order.u_flows.g_head[109].u_gate.gated_clk
   eco clocks: long leaf, 6 of 11 sinks of clknet_1_1__leaf_u_order.u_flows.g_head[110].u_gate.gated_clk onto eco_clock_buffer_8 at (100.6, 374.9) from clknet_0_u_order.u_flows.g_head[110].u_gate.gated_clk
   eco clocks: long leaf, 6 of 11 sinks of clknet_1_1__leaf_u_order.u_flows.g_head[111].u_gate.gated_clk onto eco_clock_buffer_9 at (93.5, 367.8) from clknet_0_u_order.u_flows.g_head[111].u_gate.gated_clk
   eco clocks: long leaf, 6 of 11 sinks of clknet_1_1__leaf_u_order.u_flows.g_head[119].u_gate.gated_clk onto eco_clock_buffer_10 at (104.1, 372.6) from clknet_0_u_order.u_flows.g_head[119].u_gate.gated_clk
   eco clocks: long leaf, 7 of 11 sinks of clknet_1_1__leaf_u_order.u_flows.g_head[24].u_gate.gated_clk onto eco_clock_buffer_11 at (93.3, 367.5) from clknet_0_u_order.u_flows.g_head[24].u_gate.gated_clk
   eco clocks: long leaf, 6 of 13 sinks of clknet_1_0__leaf_u_order.u_flows.g_head[47].u_gate.gated_clk onto eco_clock_buffer_12 at (70.1, 325.5) from clknet_0_u_order.u_flows.g_head[47].u_gate.gated_clk
   eco clocks: long leaf, 7 of 13 sinks of clknet_1_0__leaf_u_order.u_flows.g_head[57].u_gate.gated_clk onto eco_clock_buffer_13 at (110.7, 340.6) from clknet_0_u_order.u_flows.g_head[57].u_gate.gated_clk
   eco clocks: long leaf, 7 of 14 sinks of clknet_1_0__leaf_u_order.u_flows.g_head[71].u_gate.gated_clk onto eco_clock_buffer_14 at (106.0, 334.6) from clknet_0_u_order.u_flows.g_head[71].u_gate.gated_clk
   eco clocks: long leaf, 7 of 14 sinks of clknet_1_0__leaf_u_order.u_flows.g_head[94].u_gate.gated_clk onto eco_clock_buffer_15 at (66.7, 336.0) from clknet_0_u_order.u_flows.g_head[94].u_gate.gated_clk
   eco clocks: 15 buffers added

First run
---------

The stage read the routed top as sign-off does, setup -167.0 ps and hold +1.5 ps, with the extracted parasitics.
The first run (commit 4773362, twelve threads) added the 15 buffers above, then 6 hold buffers, and took setup from
-157.8 ps to -36.8 ps in 200 iterations (27 minutes), as the repair itself reads it. Slew repair found 193
violations and inserted 150 buffers on 191 nets. In all 177 cells were added and 740 resized (703 of them a change
of threshold voltage), and the wires of 3,529 nets were removed. Detailed route ended its first pass with 36,254
violations, then stopped ten minutes into the second::

   [ERROR DRT-1231] Pin u_order.u_flows.g_head\[28\].word\[4\]$_DFF_P_/SE does not have access point

That net was not touched by the ECO, and why its pin had no access point in the second pass was not traced (the
router's pin access step works on unique instance patterns, 5,526 pins in this run). Its repair passes rip up
routed nets beside markers, and with 7,501 markers spread over the top such a net can be met in any pass. The stage
therefore now removes every signal wire after the incremental global route and routes the whole top again on its
kept guides (``ECO_ROUTE_ALL_WIRES``, commit e531a69), as a full route does. Setup repair is bounded at 160
iterations, where the first run read -42.6 ps.

Second run
----------

The second run (commit e531a69, fourteen threads) made the same 15 clock buffers and 6 hold buffers. Setup repair
ended after 176 iterations at -41.5 ps in its own reading, with 922 cells resized (857 of them a change of threshold
voltage), and slew repair inserted 149 buffers on 191 nets. In all 173 cells were added and 889 resized. Detailed
placement moved one cell by 153.1 um, which was not identified. The wires of all 69,579 signal nets were removed,
and detailed route took 1 h 27 min:

.. list-table::
   :header-rows: 1

   * - Router markers after pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-route-12 (full route, twelve threads, 1 h 33 min)
     - 69,643
     - 29,255
     - 27,801
     - 11,672
     - 8,541
     - 7,501
   * - second ECO run (fourteen threads, 1 h 27 min)
     - 68,926
     - 27,319
     - 26,105
     - 9,935
     - 6,663
     - 5,567

Fill was placed, and the stage then stopped at its marker test without writing the database::

   Error: eco_route.tcl, 260 missing operator at _@_
   in expression "...ter > $markers_lim_db _@_$::env(RESULTS_DIR)/5_..."

The stage's script had been edited while it ran, to correct a comment that shortened the file by 13 bytes.
The mangled text is the edited file read at the old offsets, 13 bytes late, so OpenROAD had not read the
whole script when it started. The router's report held 5,567 markers, under the limit of 8,227, so the test would have
passed. No routed database, sign-off or own check of this ECO exists. The timing after the ECO, the clock figures,
the slew count and the supply drop with the new buffers were never measured.

A third run needs about 2 h 20 min before sign-off and did not fit in the time left. ``top-final`` does not take
the stage until one of its runs writes a database (commit 4458370), so the committed flow still rebuilds
top-route-12, whose figures stand in ``signoff/pending`` and the README.

Supply drop
-----------

The worst ``VDD`` drop of top-route-12 stands where top-route-11's stood, at the band's south rows over slice 0's
``in_hdr`` pin field (``place20733``, 10.0 by 309.2 um, against ``place21873``, 10.2 by 309.2 um), and the top's
power over the workload's window is the same within 0.3% (233.0 against 233.6 mW). The 60 by 20 um box at x = 0
to 60 um, y = 300 to 320 um holds 4,087 cells and 3.06 mW, mostly the ``in_hdr`` repeaters (BUFx2 1.07 mW, BUFx3
0.65 mW, INVx4 0.54 mW) and the tree's buffers (0.47 mW). It lies 65 um from the nearest ``VDD`` bump column (x =
75 um), with no bump column west of it. The placement of top-route-11 was not kept, so which cells added the 2.1 mV
was not found. This ECO does not act on the drop.

Estimate of the clock branches
------------------------------

Since no ECO database was written, the clock branches alone were tried once more on the routed top in a session
of their own, with placement parasitics for every net before and after (``set_wire_rc -clock -layer M5``), not
extracted ones. The figures are offsets from the register mean:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS before
     - SS after
     - TT before
     - TT after
   * - ``u_ingress.skid_count[0]``
     - +52.5 ps
     - -13.8 ps
     - +34.7 ps
     - -9.9 ps
   * - head table ``rclk``
     - +1.6 ps
     - +3.1 ps
     - +1.0 ps
     - +0.9 ps
   * - tail table ``rclk``
     - +27.8 ps
     - +1.1 ps
     - +27.0 ps
     - -0.9 ps

The port register comes back among the others. The tables come to the register mean but not ahead of it, where
the target wants them, and their own clock slew stays 100 ps at SS (73.5 ps at TT), because one BUFx12 drives all
four of their pins from a net that reaches them no earlier than the other leaves. Each table needs a buffer of its
own fed higher in the tree. The gated leaves read under 55 ps with placement parasitics, so this estimate says
nothing about the leaf splits, which the stage picks from the extracted parasitics.
