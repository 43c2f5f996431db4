ECO on the routed top of top-route-13 (top-eco-3)
=================================================

Two ECO stages were run on the routed database of top-route-13 (``5_route.odb``), to mend its last hold miss
(-0.2 ps at FF on one endpoint) and its slew pins (363 at SS, 148 at TT, 139 at FF in signoff-top-10) without a new
route from the tree. The first (top-eco-3a, net splits, rerouted) stopped in detailed route and wrote nothing. The
second (top-eco-3b, flavour swaps only) is taken by ``make top-final`` from commit 20707cf, and its layout was
signed off as signoff-top-11. A second run of the first (top-eco-3c) stopped the same way.

Where the slew pins are
-----------------------

The 364 pins over 320 ps in sign-off's SS report of signoff-top-10 were read against the routed database and
sign-off's SS parasitics (driver, fanout, and the length of wire on each layer from the DEF); 361 of them were
placed in a class, three were not read:

=====================================================  ======  =====  ============================================
class                                                  pins    nets   cause
=====================================================  ======  =====  ============================================
crossings over slices 0 and 1, routed on M7            104     100    about 150 um of M7, driven mostly by a BUFx2
                                                                      or BUFx3 in the row channel
crossings through the column channel on M3 or M5       91      84     about 150 um of M3 or M5 in the 10 um channel
                                                                      beside slice 0; a BUFx16f driver still gives
                                                                      380 to 430 ps at the far pin
nets of 37 to 72 sinks in the band                     152     9      wire spread over the band; two of them
                                                                      (net15515, BUFx24, 68 sinks; net22952, 59
                                                                      sinks) carry 61 of the pins at FF
short nets of flops and buffers                        14      7      weak drivers
=====================================================  ======  =====  ============================================

The first and last classes are limited by their drivers, the other two by their wire. A session on sign-off's parasitics and Liberty that
put each violating net's driver in SLVT read 363 -> 194 pins at SS, 148 -> 137 at TT and 139 -> 134 at FF (it read
sign-off's written SDC without its time unit, so its timing was not used, and port slews may differ): a swap of
flavour mends the first class at SS and little at the faster corners, where the wire classes remain.

top-eco-3a: net splits (commit 20707cf, ``make top-eco-split``)
---------------------------------------------------------------

``flow/ppb_top/eco_split.tcl`` through the ECO stage ``flow/common/eco_route.tcl``, with hold, setup and slew
repair left out (``ECO_REPAIR_HOLD=0``, ``ECO_SETUP_ITERATIONS=0``, ``ECO_REPAIR_DESIGN=0``) and three router
passes, on fourteen threads. Each net with 8 or more sinks, 4 of them over the limit, got a BUFx12f for the half of
its sinks beyond the middle of its longer side, fed from the driver's own input where the driver is a buffer:

.. code-block:: none

   eco split: 34 of 68 sinks of net15515 (39 over the slew limit) onto eco_split_buffer_1 at (63.5, 329.2) from net15518
   eco split: 30 of 59 sinks of net22952 (29 over the slew limit) onto eco_split_buffer_2 at (93.8, 324.6) from net22953
   ...
   eco split: 9 nets split
   eco route: 9 cells added, 0 resized, 0 removed
   eco route: 574 nets of neighbouring cells added
   eco route: wires of 1323 nets removed

Legalisation moved the nine buffers by at most 1.4 um. Detailed route's first pass swept the whole die (3 minutes
for each tenth on fourteen threads, 28 GB) and stopped 12 minutes in:

.. code-block:: none

   [ERROR DRT-1231] Pin u_order.u_tags.done\[2\]\[131\]$_DFF_P_/SE does not have access point

The pin belongs to a scan-enable net of 35 pins that the ECO did not touch, at (163.4, 389.1) um, 59 um from the
nearest new buffer; pin access had found an access point for every pin (``#stdCellPinNoAp = 0``). The stage wrote
nothing, and ``top-final`` does not take it.

A second run (top-eco-3c) at commit afc7375 named that net to be routed again as well (``ECO_ROUTE_EXTRA_NETS=net22755``, eight
threads, in a build variant of its own, after signoff-top-11). It passed that point: the first pass swept the die in
40 minutes and ended at 20,193 violations, against the 6,287 markers that the routed database held, since it rips up
and routes again every window where a marker stands. Eleven minutes into the second pass it stopped the same way on
another untouched scan-enable pin, ``u_order.u_flows.g_count[79].word[1]/SE``, and wrote nothing. Detailed route on
this database thus meets pins without access point wherever it rips up the scan-enable nets in the band; a split
needs those pins' access mended first, or a route from the tree with the splits made before it.

top-eco-3b: flavour swaps (commit 20707cf, ``make top-eco-vt``)
---------------------------------------------------------------

``flow/ppb_top/eco_vt.tcl``, on eight threads, with the flow's own extraction of the routed database and both of the
flow's corners loaded. It changes masters only between the ``_L``, ``_R`` and ``_SL`` flavours of one cell, which
share their layout, so no cell moves and no wire changes; the finish stage then wrote the GDS.

* Slew: the driver of every net with a pin within 20 ps of the 320 ps limit goes to SLVT: 424 of 430 drivers (the
  other six are clock cells or have no SLVT flavour).
* Hold: each endpoint under 4 ps of hold slack gets the one cell of its worst path, launching flop included, whose
  setup slack is largest (and at least 30 ps) made one flavour slower. Ten flops went from LVT to RVT. Clock cells
  and the flops of the synchronizers (``u_*_sync``) keep their flavour; so the scan input of
  ``u_ring.u_ctrl_sync.sync_out[5]``, whose only cell is the synchronizer's first flop, keeps +2.8 ps.

.. code-block:: none

   eco vt: before: 567 pins over the slew limit, worst setup -125.9 ps, worst hold -0.2 ps
   eco vt: 812 pins within 20 ps of the 320 ps slew limit
   eco vt: 424 of 430 drivers of those nets made SLVT
   eco vt: after the slew swaps: 358 pins over the slew limit, worst setup -125.9 ps, worst hold -0.2 ps
   eco vt: hold round 1, 11 endpoints under 4.0 ps, 10 cells made slower
   eco vt: after: 358 pins over the slew limit, worst setup -125.9 ps, worst hold 2.8 ps
   eco vt: 434 cells swapped; slew pins 567 -> 358, setup -125.9 -> -125.9 ps, hold -0.2 -> 2.8 ps, 5.3 min

The stage's slew counts are over both corners with the flow's extraction, which has no via resistance, so they are
higher than sign-off's per-corner counts; its setup and hold figures equal sign-off's on the same database. A first
version swapped ``u_ring.u_ctrl_sync.meta[5]`` too; it was run again with synchronizer flops kept, before the GDS was
written. ``do-finish do-gds`` then wrote ``6_final.odb`` and ``6_final.gds`` in 5 minutes. The swaps are listed in the
stage's report (``5_eco_vt.txt`` in the top's reports folder).

The sign-off of this layout is signoff-top-11.
