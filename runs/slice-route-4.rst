Slice IR drop inside its share: staggered port buffers and a denser M5 grid
===========================================================================

The routed slice of slice-route-3 missed its 0.3% share of static IR drop on ``VDD`` over the workload's
sustained window (slice-irw-1)::

   fail drop/VDD: 0.31357 % (at most 0.3), 2.19 mV at input84 (52.947, 142.83)

Cause
-----

The worst point is the ``VDD`` followpin at y = 142.83 um, which is shared by the two rows along the north edge.
The port buffers are pulled under their pins after global placement, and at one pin every 0.192 um the
0.27 um wide ``BUFx2`` cells fill both edge rows. In the recorded slice 327 of the input buffers (382 uW) and
129 hold buffers stood in those two rows, against 18 in the third row. Every ``in_hdr`` buffer switches with
each header that the top sends to any slice.

That rail is fed only through a via stack from M2 to M5 at each M5 strap pair, 5.4 um apart. The stack has
three V2 cuts and two cuts each of V3 and V4, about 20 ohm, because the 0.018 um followpin allows no wider
array. Sign-off's current file gives 58 uA through the stack at x = 50.17 um on the edge rail and 9 uA on the
next ``VDD`` rail below. Of the 2.19 mV at ``input84``, about 1.3 mV is lost up to the strap's foot and the
rest along the rail midway between two straps.

Fix
---

Two changes were made, each committed on its own.

The port buffers are staggered. ``flow/ppb_slice/port_buffers.tcl`` places them in pin order in the first,
third and fifth row from the edge in turn, so that each of the top three ``VDD`` followpins carries about a
third of them. The pins, their order and the abstract's pin capacitance are unchanged, and a buffer moves at
most 1.1 um further from its pin. Rebuilt from placement, the edge rail fell to 1.4 mV, but the tree then
placed two ``BUFx12`` clock buffers (``clkbuf_2_1__f_clk_regs`` and ``clkbuf_leaf_11_clk``, 29 uW together)
across one ``VSS`` rail midway between straps, with a delay buffer beside them::

   fail drop/VSS: 0.33686 % (at most 0.3), 2.36 mV at clkbuf_2_1__f_clk_regs (63.126, 101.52)

This showed that the grid itself was the margin. A single leaf buffer of 28 uW
(``clkbuf_leaf_63_clk``) already read 1.8 mV, and ``VDD`` at the action store's SRAM read 2.00 mV.

The grid now has a second M5 pair midway between the others, so a followpin has a via stack every 2.7 um
(``flow/ppb_slice/pdn.tcl``). The midway pairs stop eight rows (2.16 um) below the core's north edge. The pins
stand on the free M5 tracks between the whole-pitch pairs, and they still run straight down to their
buffers. ``pdngen`` cuts the midway pairs at an M5 obstruction over each, and ``flow/ppb_slice/pdn_band.tcl``
(``POST_PDN_TCL``) removes those obstructions once the grid is built. M6, the supply pins and the die are
unchanged. The grid was judged before routing with OpenROAD's ``analyze_power_grid`` on the staggered
slice's routed database, with its grid rebuilt and sign-off's instance power from that run. Without the
midway pairs this read exactly sign-off's 2.00 and 2.36 mV. With them it read 1.38 and 1.40 mV, and on the new
global route 1.37 and 1.40 mV. The slice was then rebuilt from the grid step
(``make THREADS=4 ROUTE_THREADS=6 slice-final``).

Results
-------

Sign-off's power and IR checks on the new slice::

   drop/VDD pass 0.20714 % (at most 0.3), 1.45 mV at clkbuf_leaf_58_clk (94.338, 111.51)
   drop/VSS pass 0.21514 % (at most 0.3), 1.51 mV at clkbuf_leaf_58_clk (94.338, 111.78)

The edge rows now read at most 1.17 mV on ``VDD`` (``input105``) and 1.06 mV on ``VSS``. ``input84`` reads
0.89 mV.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3
     - staggered buffers only
     - staggered buffers, M5 pairs every 2.7 um
   * - ``VDD`` drop (limit 0.3%, 2.10 mV)
     - 0.314%, 2.19 mV at ``input84``
     - 0.286%, 2.00 mV at the action store's SRAM
     - 0.207%, 1.45 mV at ``clkbuf_leaf_58_clk``
   * - ``VSS`` drop
     - 0.281%, 1.97 mV at the action store's SRAM
     - 0.337%, 2.36 mV at ``clkbuf_2_1__f_clk_regs``
     - 0.215%, 1.51 mV at ``clkbuf_leaf_58_clk``
   * - power, workload window
     - 38.64 mW
     - 38.66 mW
     - 38.81 mW
   * - setup WNS, func, SS (sign-off)
     - +86.4 ps
     - not run
     - +98.0 ps
   * - hold WNS, FF (sign-off)
     - +4.6 ps
     - not run
     - +10.9 ps
   * - hold buffers from the tree step
     - 1,991
     - 1,584
     - 2,356
   * - placed cells (sign-off, no fill, decap or tap)
     - 28,087
     - not run
     - 28,489
   * - signal wire length
     - 296,672 um
     - 295,624 um
     - 300,390 um
   * - signal vias
     - 321,512
     - not run
     - 337,568
   * - router markers (detailed route time)
     - 0 (60 min, 8 threads)
     - 0 (57 min, 6 threads)
     - 0 (79 min, 6 threads)
   * - slew misses at FF
     - 0
     - not run
     - 11

The abstract's 635 pins are identical to those of slice-route-3. In the north band (above 142.78 um), M5 keeps
694 obstructions (12.87 um2) against 704 (13.06 um2), all of them pins and signal wires of the edge rows. M6
has no obstruction left in the band, where one signal wire (69.013 to 69.251 um) stood before. The grid adds
no shape to the band.

The slice's clock insertion, from the views' Liberty (rise and fall):

.. list-table::
   :header-rows: 1

   * - Path
     - slice-route-3
     - this run
   * - slow, latest
     - 283.0 and 307.7 ps
     - 299.5 and 322.9 ps
   * - slow, earliest
     - 117.7 and 127.1 ps
     - 151.7 and 163.8 ps
   * - fast, latest
     - 175.7 and 184.8 ps
     - 180.6 and 189.5 ps

The top's tree balances against the slice's insertion delay, so its registers will need about 15 ps more
delay at the slow corner once these views are used. ``report_clock_min_period`` in the views' sessions reads
806.2 ps slow and 546.7 ps fast (818.0 and 548.2 before).

Whole sign-off
--------------

``signoff run signoff/ppb_slice.toml`` on this database ends in::

   SIGNOFF FAIL ppb_slice (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Both drop items pass. The ``ir`` check fails only its ``pending/*`` item, because the row ``ppb_slice:ir`` in
the pending list no longer covers a failure. The row stays until these views are taken into the release. The
record check passes 18 of 18 figures. ``electrical`` fails on one net at the fast corner in both modes::

   fail slew/func/FF: 11 pins over; worst _33469_/A 0.322 ns (at most 0.32), _33901_/A 0.3218 ns (at most 0.32)

All 11 pins are loads of ``net4966``, which ``place4975`` (``BUFx10``) drives with a fanout of 92. Repair at
placement left it 2 ps over the limit after routing. It needs a split or a larger driver by ECO before the
slice can be signed off. No ECO was tried.

Not checked: the top on these views (its tree delay and routing against the unchanged pins), the top's drop
with the new slice grid, and the ``func_half`` window.
