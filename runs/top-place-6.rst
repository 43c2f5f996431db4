Top placement on the corrected floorplan
========================================

The top was synthesized again and placed on the floorplan sized for its corrected count: a die of 300.024 x
422.01 um with a band of 113.67 um, the six SRAMs in back-to-back pairs under the bump columns at x = 75, 125
and 175 um, the 556 clamps of slices 2 and 3 placed in the row channel beside the slice outputs that they hold,
and a new grid (three M9 straps per bump column, M8 pairs every 8.1 um, M7 pairs every 12 um). ORFS ran
synthesis, floorplan and placement on eight threads at commit 7b36cbe's flow files (runs top-place-5a to 5d
stopped on the way, top-place-6 finished).

Stops on the way
----------------

- top-place-5a: pdngen stopped with PDN-0179 in the 2 um gaps between the SRAMs of a pair, where rows of 1 um
  kept followpin rails that no M7 strap reached. The pairs now stand 1 um apart, the two rows' halos, so no row
  is left between them.
- top-place-5b: a port on the north edge came out one database unit off its requested box (the die's height of
  422.01 um leaves the edge ports 69 nm deep). The port check now allows the rounding of one unit and checks
  the box as placed.
- top-place-5c and 5d: global placement at a target density of 0.42 stalled at 20% overflow and diverged (HPWL
  up 23 times in 5d, ``GPL-0324`` and a revert in 5c). At 0.55 the first placement converged at iteration 490;
  the timing-driven placement still reverted once to its snapshot at 19.5% overflow (``GPL-0999``), which
  detailed placement then legalized.
- The grid was checked on the floorplan database and showed only two of the three M9 straps of each column:
  pdngen drops a strap 1.2 um or 2 um from its neighbour, and keeps all three at 3 um. The ``VSS`` grids of the
  two domains met nowhere (each domain's grid stops 1 um short of the other's region), which is the cause of the
  2,000 cut-off ``VSS`` shapes of signoff-top-2. They are now joined on M9 across the edge of the switched
  domain, and ports are no longer moved off the grid when they are supply ports (which had moved a ``VDD_SW``
  and a ``VSS`` pin stub off their straps).

Result
------

::

   worst slack max -34.38
   tns max -417.54

``check_power_grid`` passes on ``VDD``, ``VDD_SW`` and ``VSS`` of the placed database, and no output of slices
2 and 3 reaches anything but its clamp.

.. list-table::
   :header-rows: 1

   * - Item
     - top-place-3 (65 um band)
     - top-place-6
   * - setup WNS, flow mode, placed
     - -70.8 ps
     - -34.4 ps (TNS -417.5 ps)
   * - standard cells, area
     - 61% of the band's rows
     - 61,142 cells, 10,577 um2, 33.7% of the band's rows, 30.7% of all rows
   * - power grid check
     - ``VSS`` fails
     - ``VDD``, ``VDD_SW`` and ``VSS`` pass

Global route trial
------------------

The placed database was global-routed as it stood, without the tree, in a variant of its own
(``do-5_1_grt`` with three congestion rounds), to judge the floorplan:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow, slice abstract as used
     - Overflow, abstract without M6 for global route
   * - M3
     - 16,337
     - 266
   * - M4
     - 2,584
     - 3,370
   * - M5
     - 48,578
     - 342
   * - M6
     - 1,840
     - 1,624
   * - M7
     - 124,394
     - 235
   * - total
     - 195,245
     - 5,989

With the abstract as used, the congestion report put almost all overflow over the north slices, in both
directions, and the band itself was nearly clear. Global route read M7 over the slices at a third of its
tracks: with the slices removed M7 had 3,069,488 tracks of capacity against 1,075,728, and with the power grid
removed it barely changed (1,210,487). A copy of the slice abstract without its M6 obstruction gave M7 its full
capacity, so global route treats a block's obstruction on its top layer as blocking the layer above too. Global
route now sees the slice without the M6 obstruction and has M6 taken out of its capacity over each slice, the
pin band aside, with a region adjustment. Detailed route gets the whole abstract back.

Grid estimate
-------------

``scripts/grid_estimate.tcl`` on the placed database, with the top's own 63.6 mW spread over its cells and SRAMs
by area, 36.2 mW for each slice (signoff-top-2, signoff-slice-3) and the bump pads as sources::

   VDD: worst drop 18.23 mV, 2.60% of 0.7 V, over the 2.1% share (66345 nodes)
   VDD_SW: worst drop 18.64 mV, 2.66% of 0.7 V, over the 2.1% share (2 nodes)
   VSS: worst drop 16.29 mV, 2.33% of 0.7 V, over the 2.1% share (66347 nodes)

The worst node of each rail is a slice, whose current the analysis draws at a single node (slice 1 for ``VDD``,
slice 3 for ``VDD_SW``, slices 0 and 2 for ``VSS``). Slices 1 and 3 lie midway between their rail's bump
columns, where slice 2 (under one) reads 1.3%. The worst cell of the band reads 2.2% (``u_ingress``, northwest
corner). signoff-top-2 read 11.29% for ``VDD`` on the old grid. The estimate is over the share, and the routed
top's sign-off is the measure.

Not checked here: hold, the clock tree, routing, and the tiers of the band (the placed picture shows the ordering
logic around the SRAMs and the dispatch logic in the east, but no fence holds them).

Column channel
--------------

The placer put 228 cells of the ordering unit into the column channel beside slices 0 and 1. Their nets leave the
channel sideways over the slices, where global route has no horizontal layer, and the remaining overflow of the
trial lay there. Two variants were placed from the same synthesis (variant ``colch``):

- a soft blockage over the channel: detailed placement failed (``DPL-0036``) on ring counter registers that
  global placement had left in the channel;
- no rows in the channel: placed at -38.5 ps, and the same three-round global route trial left 2,162 overflows
  against 5,989 (M4 1,122, M6 518, M2 356, M3 102, M5 37, M7 27).

The floorplan now leaves the column channel without rows. The tree and route of top-route-5 were built before
that change, with the rows.
