Top routed from the tree step of top-route-1
============================================

The top's database after the tree (`4_cts.odb` of top-route-1: hold repaired, setup -275.4 ps in the flow mode)
was taken to GDS against the routed slice's views of slice-route-3. Detailed route stopped twice, so the GDS holds
no signal wires. Global and detailed route ran on eight threads.

Slice pins without access
-------------------------

The first global route stopped in pin access on every slice:

.. code-block:: none

   [ERROR DRT-0073] No access point for u_slice0/clk (ppb_slice).
   [ERROR DRT-0073] No access point for u_slice2/clk (ppb_slice).

The message names only the first pin of each slice. `write_abstract_lef -bloat_occupied_layers` obstructs each
occupied layer with one box from the core to the die's north edge, and all 633 signal pins of the slice lie inside
that box on M5, so no pin could be reached. A small design holding one slice reproduced it, and the
exact abstract (`-bloat_factor 1`, 715,000 obstruction boxes, 30 MB) cleared it. Opening M5 alone was not enough:
the band must be open on M5 and M6.

The slice's views now keep the whole-core box below 142.78 um and the exact obstructions above it on M5 and M6
(`scripts/abstract_edge.py`, 705 boxes on M5 and 2 on M6). A master's obstructions cannot be replaced in the
database (`dbBox_destroy` leaves them in place), so before global route the top reads the routed abstract as a
library of its own and swaps the four slices onto it (`flow/ppb_top/slice_abstract.tcl`). Pin access then
completes.

Congestion
----------

With the stock 30 rounds, global route was not converging after 15 rounds, at about two minutes a round. Its
congestion report lists at most 20,000 gcell edges; those listed after rounds 5, 10 and 15 held 58,000, 54,000 and
59,000 overflows. After round 15 they lay in three places:

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal overflow
     - Vertical overflow
   * - band (top logic and SRAMs)
     - 21,400
     - 1,800
   * - over the north slices
     - 17,600
     - 17,700
   * - column between the north slices
     - 0
     - 500

Over the north slices only M7 is free. Its straps leave some gcell columns with no track, and no layer there can
jog a route sideways, so a south-slice bus bit that lands on a strap column overflows all the way up. The band
holds 66,207 placed standard cells and 8,697 hold buffers in about 20,000 um2 of rows beside its SRAMs, four times
the top logic that the plan sized it for. The top cannot route clean on this floorplan until it shrinks.

With congestion allowed, global route dropped the double spacing of the tree's nets a few at a time and restarted
its rounds each time. The rules now come off all 885 tree nets first, routing goes on after three rounds, and the
flow's incremental round after power recovery, which changes nothing here and lost the routes, is skipped
(`flow/ppb_top/pre_global_route.tcl`).

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              696600        269551           38.70%             7 /  1 / 17634
   M3              839078        465848           55.52%             1 /  8 / 45753
   M4              735234        369817           50.30%            11 /  1 / 23628
   M5              652044        366161           56.16%             1 /  5 / 60376
   M6              545367        259451           47.57%             8 /  1 / 11456
   M7              437545        239140           54.65%             1 /  6 / 107157
   Total          3905868       1969968           50.44%            29 / 22 / 266004

Detailed route
--------------

Detailed route stopped five minutes into its first pass, at 10% of the design, with the peak memory at 18 GB on
eight threads:

.. code-block:: none

   Failed to find a path between pin u_order.u_enqueue.u_tail.u_macro/wdata_in[2] and source aps:
   ( 622 637 5 ) (Idx) / ( 115710 330128 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net net22499 in worker of routeBox ( 111720 327180 ) ( 115710 331170 ).

All six failing nets end on the west pins of the tail table (`fakeregfile_128x64`, R0), and their guides cross the
macro on M6 from its logic in the east. Marking the tail table's 209 nets special, so that the router would skip
them, crashed it in the global router's guide merge (signal 11 in `grt::GlobalRouter::mergeSegments`).

Global route had warned on 1,001 SRAM pins that no track passes through their centre (DRT-0419). The SRAM pins are
24 nm squares on M4 at a 48 nm pitch; the floorplan places the SRAMs on the site grid, which leaves each pin centre
12 nm off the M4 tracks and off every M5 track. The slice places its SRAMs with `place_macro`, which puts them on
the track grid, and its global route gives no such warning. `flow/ppb_top/macro_tracks.tcl` now moves each SRAM by
less than a track pitch (4 to 22 nm in x, 12 nm in y) before global route, so that its pin centres lie on M4 and M5
tracks.

The first whole sign-off ran on the top finished from global route without signal wires (`runs/signoff-top-1.rst`):
every timing check stopped at extraction, and the run found the supply fault of slices 2 and 3, the missing
crossing entries and the reset fault that `runs/rtl-change-1.rst` answers.

With the SRAMs on the tracks, the same global route was repeated and detailed route ran its first pass without
stopping:

.. code-block:: none

   Completing 20% with 68794 violations.
   Completing 50% with 210320 violations.
   Completing 60% with 268850 violations.
   Failed to find a path between pin ring_clk and source aps:
   ( 495 362 6 ) (Idx) / ( 150032 3990 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net ring_clk in worker of routeBox ( 147630 0 ) ( 151620 3990 ).
   Elapsed time: 51:32.24[h:]min:sec. CPU time: user 21059.21 sys 439.06 (695%). Peak memory: 23525552KB.

It then stopped on the `ring_clk` port, an M7 pin on the south edge in the channel between slices 2 and 3, after 51
minutes and 60% of the pass with 268,850 violations open. `place_pin` takes the pin's centre, and the floorplan
had given it the die edge, so half of the pin (y from -0.4 to 0.4 um) stood outside the die; `clk` on the north
edge was placed the same way. The floorplan now puts both pins wholly inside the die. That change needs a new
floorplan and has not been routed yet. The top is therefore finished from global route, without signal wires,
and its sign-off judges a layout whose signal nets are open.

A synthesis mapped for delay (`SYNTH_ARGS` = -noabc, `ABC_AREA` = 1), placed in a separate work folder, gave 70,083
cells against 58,464 and stood at -56.6 ps after 2,667 moves of placement repair, against -53.0 ps with the stock
mapping, so it was not taken.

What the top needs next
-----------------------

* Shrink the top logic to what the band can route: about 58,000 cells at synthesis and 8,700 hold buffers against
  the 15,000 cells that the plan sized the band for. No router setting closes a four-fold overflow.
* Route the top again from a floorplan with the clock pins inside the die, to see whether detailed route then
  reaches `ring_clk`.
* Move the north-edge pins off the grid's M5 (28 shorts with VDD near x = 111 um).
* Setup after the tree is -275.4 ps in the flow mode, over clock-gate enables and paths of up to 22 cells in the ordering
  pipeline; hold was met after the tree with 8,697 buffers.
