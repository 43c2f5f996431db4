ECO on the routed top of top-route-12, second attempt
=====================================================

This record follows ``runs/top-eco-1.rst``, which traced the clock misses of top-route-12 to their nets. The stage
(``make top-eco-route``, ``flow/common/eco_route.tcl`` with ``flow/ppb_top/eco_clocks.tcl``) was run twice more on
top-route-12's routed database, which was restored from a copy before each run.

SRAM clocks
-----------

The estimate in top-eco-1 showed that a buffer fed from the old driver's input brings the head and tail tables only
to the register mean. ``sram_clocks_buffer_early`` (``flow/ppb_top/sram_clocks_early.tcl``) now gives each SRAM that
is not at least 10 ps ahead of the mean a BUFx12 of its own, 2 um outside the macro beside its clock pins. The
buffer's input joins the ungated tree net whose driver arrival, plus the buffer's delay read on the SRAM's own pins
and 0.25 ps per um of stub, comes nearest the mean less 40 ps. Nets with a slice below them, or a driver slew over
40 ps, are not taken. On top-route-12 with sign-off's SS parasitics (a separate session, before any stub was
routed):

.. code-block:: none

   clock tree: register mean 568.6 ps, SRAM target 528.6 ps
   clock tree: u_order.u_advance.u_head.u_macro rclk/wclk on sram_clock_buffer_1 at (63.2, 377.1) from delaynet_17_clk, driver at 473.6 ps (slew 23.4), 10.6 um away, buffer 53.8 ps, estimate 530.1 ps (target 528.6)
   clock tree: u_order.u_enqueue.u_tail.u_macro rclk/wclk on sram_clock_buffer_2 at (85.8, 377.1) from clknet_leaf_36_clk, driver at 472.9 ps (slew 23.7), 24.1 um away, buffer 52.6 ps, estimate 531.6 ps (target 528.6)

=========================  ==================  =================
SRAM clock pin, SS          top-route-12        with the buffers
=========================  ==================  =================
head table rclk, wclk       +12.7, +11.5 ps     -41.3 ps
tail table rclk, wclk       +23.8 ps            -41.9 ps
context SRAMs 0 to 3        -28.5 to -33.6 ps   unchanged
=========================  ==================  =================

The four context SRAMs were already ahead of the mean and keep their nets. The BUFx12 takes 53 ps at SS with the
two 25 fF pins, about 30 ps more than the first estimate allowed.

Run top-eco-2a (commit f1ce041)
-------------------------------

The same SRAM buffers and ten leaf splits, 13 hold buffers, 160 iterations of setup repair (-55.6 ps in its own
reading), 150 slew buffers, then every signal net routed again on its kept guides on fourteen threads, in 2 h 7 min.
The router ended at 5,367 markers (7,501 before), and the database was written, but the stage's own extraction
read setup -889.2 ps and hold -85.8 ps:

.. code-block:: none

   eco route: setup -167.0 -> -889.2 ps, hold 1.5 -> -85.8 ps, 182 added, 1214 resized, router markers 7501 -> 5367, 127.1 min

Two causes were read off the extracted database.

* The stage's session loads no stage script of the flow, so the dont-use list was never set. ``repair_design``
  buffered a 68 fF wire with HB1xp67 (``wire28448``, 1,659 ps of slew), and the path through it from
  ``u_clamp2.g_group[7].u_isolate`` to ``u_dispatch_out.tmd_hdr[243]`` took 2.26 ns.
* The split leaves came out of the full reroute far longer than before. ``clknet_1_0__leaf`` of ``g_head[71]``
  kept eight of its fifteen pins but was routed with 230.5 um of wire where top-route-12 had 95.9 um, and its
  capacitance rose from 18.0 to 43.1 fF; ``g_head[94]``'s went from 97.6 to 278.1 um. The flop clock pins at the far
  end read 280 ps of slew at SS, and the registers there missed hold by up to 52 ps. The new far halves were routed
  short (34.9 and 39.0 um).

No sign-off was run on this database, and it was set aside.

Run top-eco-2b (commit 75b40b6)
-------------------------------

The stage now sets the flow's dont-use list, reroutes only the touched nets and the nets of every cell within 1 um
of a changed cell (the DRT-1231 stop of top-eco-1a was on such a pin), and bounds setup repair at 60 iterations.
The same 13 clock buffers and 13 hold buffers went in. Setup repair read -87.8 ps, 152 slew buffers followed, and
24,385 nets were routed again (19,039 of them beside VT-swapped or new cells) on fourteen threads, in 1 h 41 min.
Detailed route passed without a DRT-1231 stop and ended at 4,838 markers.

.. code-block:: none

   eco route: setup -167.0 -> -395.2 ps, hold 1.5 -> -66.6 ps, 180 added, 1620 resized, router markers 7501 -> 4838, 100.6 min

The worst paths in a separate session on the stage's extracted parasitics, at SS:

* Setup, -395.2 ps, from slice 2's ``out_hdr[120]`` through its clamp to ``u_dispatch_out.tmd_hdr[120]``.
  ``repair_design`` buffered the net from the row channel to the band with ``wire28439`` (BUFx2), which
  legalisation placed at (201.9, 163.1) um in the row channel, 152 um from where repair put it over slice 2, where
  no row exists. It drives 68 fF of wire up to ``_67380_`` at (240.6, 310.2) um, and the AND-OR gate there takes
  606 ps with its input slew. The same net and displacement gave ``wire28448`` in top-eco-2a.
* Hold, -55.1 ps at SS (the stage read -66.6 ps over its corners), on the scan input of
  ``u_order.u_flows.g_head[105].word[0]``. The new far-half buffer of ``g_head[105]`` joined the gate's first
  tree net, which was rerouted with 40.8 fF of wire, so the remaining leaf driver came 135 ps later than before.

The rerouted clock nets are the common fault of both runs: the router took nets in the flow table's rows, where the
markers and the M3 shorts with the supply gather, on long detours. Splitting a leaf there does not shorten its
wire, and repair buffers over the slices come back to the channels. Neither is mended by this stage yet, so
``top-final`` does not take it (commit dee9453), and the committed flow still rebuilds top-route-12.

=============================  ==============  ==============  ==============
figure (stage's own reading)   top-route-12    top-eco-2a      top-eco-2b
=============================  ==============  ==============  ==============
setup WNS, SS and FF loaded    -167.0 ps       -889.2 ps       -395.2 ps
hold WNS                       +1.5 ps         -85.8 ps        -66.6 ps
router markers                 7,501           5,367           4,838
cells added, resized           none            182, 1,214      180, 1,620
run time                       none            2 h 7 min       1 h 41 min
=============================  ==============  ==============  ==============

Sign-off of top-eco-2b
----------------------

``make top-final`` wrote the GDS of top-eco-2b with the stage taken, and ``signoff run signoff/ppb_top.toml``
ran on it. It was stopped after its clocks check, before routing, drc and layout, and was not recorded. These
figures were read from its log:

=============================  ==============================  ==============================
check                          top-route-12 (signoff-top-9)    top-eco-2b
=============================  ==============================  ==============================
setup WNS at SS, ``func``      -167.0 ps, 514 endpoints        -395.2 ps, 394 endpoints
setup WNS at SS, ``func_half`` -167.0 ps, 434 endpoints        -190.5 ps, 122 endpoints
hold WNS                       met                             -55.1 ps SS, -66.6 ps FF
port register skew at SS       60.7 ps on 2 registers          passes
clock slew at TT               70.9 ps on 5 pins               197.4 ps on 21 pins
slew pins at SS, TT, FF        367, 191, 188                   336, 204, 193
LVS shorts                     134                             130
VDD, VDD_SW, VSS drop          4.12%, 2.61%, 3.33%             4.12%, 2.61%, 3.31%
=============================  ==============================  ==============================

The SRAM buffers did what they were for: the port register skew item passes again, since
``clknet_6_14_0_clk_regs`` no longer carries the tables. The clock slew item fails on the rerouted flow-table
leaves (worst ``u_order.u_flows.g_head[71].word[5]``). The worst slew pin is ``_67380_/B2`` at 1.207 ns, on the
wire of ``wire28439`` above. The own checks (scan,
reset, clamp list, final-netlist simulation, capture) and the ``func_half`` IR run were not run on this database.

Not done
--------

* A leaf split that keeps the rerouted nets short, for example by placing the new buffer on the original route
  or by holding the split leaves' parents unrouted only where the router has room.
* Keeping ``repair_design`` from putting buffers over the slices in the ECO, where no row exists.
* The VDD drop (4.12% against top-route-11's 3.82%) and the ``func_half`` VSS drop were not worked on. In a 60 by
  30 um box around the worst point the instance power is 3.16 mW at TT, of which 2.6 uW is leakage. Register clock
  pins, ``place`` repeaters and the register tree's BUFx12 buffers (``clkbuf_4_0_0`` and ``clkbuf_6_0_0`` to
  ``clkbuf_6_3_0`` among them) carry most of it, so a swap of threshold voltage cannot lower it.
