Top ECO on the tree of top-route-1, routed
==========================================

The tree database of top-route-1 (`4_cts.odb`, built before the RTL change of rtl-change-1 and before the grid and
pin fixes of signoff-top-1) was changed by a scripted ECO stage (`flow/ppb_top/eco_tree.tcl`, commit e9c387f) and
routed again in a variant of its own, so that a routed top could be had without building the tree again. Global
and detailed route ran on eight threads. Detailed route stopped once more at the `ring_clk` port.

ECO stage
---------

.. code-block:: none

   eco: slice_rst_n\[1\]$_DFF_P_ -> slice_rst_n\[1\]$_DFF_PN0_ (reset net748, 1 chain successor(s) moved)
   eco: slice_rst_n\[2\]$_DFF_P_ -> slice_rst_n\[2\]$_DFF_PN0_ (reset net748, 1 chain successor(s) moved)
   eco: slice_rst_n\[3\]$_DFF_P_ -> slice_rst_n\[3\]$_DFF_PN0_ (reset net748, 1 chain successor(s) moved)
   eco: clk moved -0.4 um into the die
   eco: ring_clk moved 0.4 um into the die
   macro tracks: u_order.u_advance.u_head.u_macro moved by 22, -12 nm
   ...
   pins: 33 of 1194 port shapes moved clear of the power grid

* RTL change 1: the three slice reset flops (synthesis had merged the equal flops of slices 0 and 1) became
  `DFFASRHQNx1` on the same clock, data and output nets, reset by `rst_n` through its input buffer (the net that
  sets the core reset synchronizer), set tied high, and left their scan chains; each flop's successor on its chain
  took its scan input, found behind the repair buffers on its output.
* The clock ports moved wholly inside the die, the SRAMs onto the M4 and M5 tracks, and the grid was built again
  by the current grid script (slices 2 and 3 on VDD_SW, the M2 to M7 stacks at a 78 nm cut pitch).
* 33 ports touched the grid's pads on the die's edge or stood within a track of them (the top's followpin rail on
  the north edge joins every M7 strap by a stack whose M3 to M6 pads reach the edge); among them are the 28
  north-edge shorts with VDD of signoff-top-1. The grid script's last step (`flow/ppb_top/pins_grid.tcl`) now moves each such port along its
  edge by whole tracks to the nearest place a track clear of the grid and of the other ports.

Global route
------------

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              696627        267789           38.44%             7 /  2 / 17604
   M3              847184        467800           55.22%             1 /  9 / 43680
   M4              734984        370793           50.45%            10 /  2 / 23082
   M5              651022        366325           56.27%             1 /  5 / 61851
   M6              545232        258914           47.49%             6 /  2 / 11804
   M7              437545        237672           54.32%             1 /  6 / 107614
   Total          3912594       1969293           50.33%            26 / 26 / 265635

Global route took 707 s, with the same overflow as top-route-2 (266,004): the ECO changes nothing that the band's
congestion depends on.

Detailed route
--------------

.. code-block:: none

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_slice0/clk
       Completing 60% with 275982 violations.
       elapsed time = 00:34:36, memory = 19090.00 (MB).
   Failed to find a path between pin ring_clk and source aps:
   ( 495 362 6 ) (Idx) / ( 150032 3990 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net ring_clk in worker of routeBox ( 147630 0 ) ( 151620 3990 ).
   Elapsed time: 48:49.54[h:]min:sec. CPU time: user 21783.99 sys 424.35 (758%). Peak memory: 23201216KB.

With the port inside the die, detailed route still found no path to it. The port was 64 nm wide on M7 with its
centre at x = 149.990 um, between the M7 tracks at 149.968 and 150.032 um. M7 routes only on its tracks
(RIGHTWAYONGRIDONLY) and only in the widths of its width table (32, 160, 288, 416 and 544 nm), and the port's
global route is one gcell column of M7 from the die's edge to the tree's first buffer in the row channel. A wire
on either track stood partly outside the port, and no via was within the route, so the router had no legal path.
The `clk` port stood the same way.

The warning above names 1,000 slice pins (633 of `u_slice0` and 367 of `u_slice1` before the message limit): the
slices stood 6 to 12 nm off the top's M5 tracks, as the SRAMs had in top-route-2.

What followed
-------------

* The clock ports are centred on an M7 track and 0.16 um wide, a width of the table over three tracks
  (`pins_clock_on_track`, in the floorplan and the ECO stage; commit 40fabea).
* The slices move across by less than one M5 pitch onto the top's tracks (`macro_tracks_align ppb_slice x`, in the
  floorplan, before global route and in the ECO stage; commit 56cdb5c).
* This variant was not routed again: a top built from synthesis with the RTL change (top-route-4) had reached its
  tree by then and took these fixes through the ECO stage, which on it changes only the grid and the ports.
