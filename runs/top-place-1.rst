Top placement, first runs on the real netlist
=============================================

The top was taken from its synthesized netlist through floorplan, grid and placement on the placed slice
abstract (144.18 um square, signal pins on M5 along its north edge, supplies on M6). ORFS was called directly
with four threads and its stage targets (``do-floorplan``, ``do-place``). Timing is at the slow corner with scan
flops, clock gates, 5% derates, 10% on the SRAMs, 27 ps of setup uncertainty and ideal clocks, in ``func`` mode.

Two netlists were placed. The first is the RTL of commit aec25b8 (86,561 cells, 16,301 flops). The second is
the area-reduced RTL of commit 5946785 (56,361 cells, 16,319 flops), placed with the same scripts.

Grid
----

The first attempt stopped in the grid::

   [WARNING PDN-0178] Remaining channel (145.5300, 153.6210) - (154.4400, 154.7190) on M2 for nets: VDD
   [WARNING PDN-0178] Remaining channel (299.7000, 153.6210) - (300.0240, 154.9890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Two slices and the 10 um channel take 298.36 um of the 300.024 um die, so 0.81 um is left at the west edge and
0.86 um at the east edge. The lowest rows of the channel between the rows lay within the 0.5 um row halo of
slices 2 and 3. Tapcell cut them around the slices, which left row stubs beside the die edge and in the channel
between slices 2 and 3. Their rails carried no M7 strap, and no strap fits in 0.3 um, so pdngen could not repair
them.

Rows now keep the row halo, rounded up to two rows (0.54 um), clear of every slice's north and south edge. Only
the column between slices 0 and 1 continues through that clearance, from the channel between the rows into the
band. Every rail then spans the full die or the whole column and crosses M7 straps of its own net. The grid
builds without a channel warning for both netlists, and the floorplan check passes on both placed databases
(SRAMs in the band, keep-out free of cells and M1 to M7 shapes, pins by interface, cells only in the VDD rows).

Placement settings
------------------

The scan stitch stopped at the first placement::

   Error: global_place_skip_io.tcl, 17 scan: chain 32 has 995 flops, more than 800

The ports fix 16 chains on ``clk`` for the top's own flops, so each chain holds 995 or 996 of them with both
netlists. The limit is now 1,050. The ring chain holds 370 flops.

The routability mode of the global placer then read 74% of all tiles as overflowed, which is almost exactly the
share of the die under the slices, where M1 to M6 are blocked::

   [INFO GPL-0042] Number of overflowed tiles: 255808 (74.02%)
   [INFO GPL-0063] New Target Density:             0.8936

It kept inflating cells in the band towards a density of 0.89, so the run was stopped and the routability mode
turned off. Congestion must be judged at global route instead. The target density was raised from 0.62 to 0.72,
because the first netlist alone needed 0.68 of the free rows.

Area
----

The VDD rows (band, channel between the rows and column between slices 0 and 1) offer 20,159 um2, of which the
band holds about 16,200 um2.

.. list-table::
   :header-rows: 1

   * - Region
     - aec25b8 (um2)
     - 5946785 (um2)
   * - band
     - 11,293 (about 70%)
     - 9,945 (about 61%)
   * - column between slices 0 and 1
     - 925
     - 551
   * - channel between the rows
     - 884
     - 69
   * - all VDD rows
     - 13,102 (65%)
     - 10,565 (52%)

The first netlist did not fit the band. The placer moved 1,442 of the 2,048 done and waiting bits into the
column and the row channel, 150 to 200 um from the select logic that reads them. The reduced netlist fits the
band, and the channels hold little more than ring logic. Both are far above the plan's 15,000 cells and the
locked ceiling of 30,000 (95,648 and 63,629 placed instances, 2,802 of them tap and end cells).

Timing
------

.. list-table::
   :header-rows: 1

   * - Start -> end
     - aec25b8 (ps)
     - 5946785 (ps)
     - Cause
   * - ``u_order.u_enqueue.e2_tag`` -> ``u_order.u_tags.waiting``
     - -608.7 (936)
     - met
     - 1,024-to-1 select of ``done`` gating every waiting bit's enable in one cycle
   * - ``u_order.u_advance.a3_word`` -> ``u_order.u_ready``
     - -509.2 (911)
     - -77.2
     - select and push into the ready-flow FIFO in one cycle
   * - ``u_order.u_enqueue.e2_flow`` -> ``u_order.u_flows.pending_*``
     - -211.9 (3,330)
     - met
     - 128-way decode into the pending heads
   * - ``u_clamp2/3.isolate_copy[0]`` -> ingress, request queue, dispatch
     - -592.5 (3,246)
     - -606.0 (3,705)
     - one isolation register per slice drives every clamp
   * - ``srq_ready`` -> ``u_search_req.srq_key``
     - -89.9 (181)
     - -116.1 (179)
     - ready input not registered, enables the 179-bit request register
   * - ``tmd_ready`` -> ``u_dispatch_out``
     - met
     - -107.6 (21)
     - ready input not registered, enables the output register

Endpoint counts are in parentheses. The second netlist's RTL removed the three ordering paths. What remains is
RTL as well.

The clamp paths come from synthesis. ``ppb_clamp`` registers its enable once per group of 32 gates, but yosys
merged the copies, and the netlist drives ``u_clamp2.isolate_copy[1]`` and the others through buffers from
``isolate_copy[0]``. The ``(* keep *)`` on the ``isolate_copy`` wires keeps the wires, not the registers. One
register again drives the 278 clamps of a slice across the band::

   u_clamp2.isolate_copy[0]$_SDFF_PP1_/QN        65.2
   _71291_/Y (OR2x6, pass)                      105.5
   u_clamp2.g_bit[275].u_and/Y                  850.6
   ... free slot compare and steering, 13 levels ...
   u_ingress.head_word[94]/D                   1464.1 arrival, 858.1 required, -606.0 slack

Without the clamp and ready paths, the second netlist's worst endpoint is -77.2 ps (``a3_word`` into the ready
FIFO's clock gate enables), within reach of the timing repair after the clock tree.

Paths out of the slices are not judged by these runs. The slice's slow view carries a ``max_clock_tree_path``
of 1,091.5 ps and 849.6 fF on ``clk``, and with ideal clocks every clock-to-output arc comes out 1,091.5 ps early
(``u_slice2/out_valid`` at -923.6 ps). Corrected by that amount, ``free_slot`` to ``u_ingress.head_word`` reads
about +57 ps from slice 0, -45 ps from slice 1, -172 ps from slice 2 and -251 ps from slice 3, because the free
slot crosses from the slice's north edge to the west of the band and then runs through the steering logic in the
same cycle.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - First attempt
     - aec25b8
     - 5946785
   * - grid
     - PDN-0179, two channels
     - built
     - built
   * - WNS / TNS at placement
     - not reached
     - -608.7 ps / -2,657 ns
     - -606.0 ps / -1,464 ns
   * - failing endpoints
     - not reached
     - 10,326
     - 5,930
   * - hold (unrepaired)
     - not reached
     - -6.6 ps
     - -12.2 ps
   * - cell area in VDD rows
     - not reached
     - 13,102 um2 (65%)
     - 10,565 um2 (52%)

Not checked
-----------

Global route and congestion, clock tree, timing repair, the ``func_half`` and ``shift`` modes, the fast corner,
IR drop and the grid's own check were not run. Paths out of the slices wait for a slice view without the clock
tree path. The signoff early run times the slice by its slow view at the typical corner, with the 10% derate of
a single-view macro, because no typical view is written yet.

The top's floorplan check (``scripts/check_top_floorplan.py``) passes on the placed database. It was seen to fail
on the database before placement (``2_3_floorplan_tapcell.odb``), where it exits 1 with 28 misses: tie cells and
reset synchronizer flops still sat at their unplaced positions south of the row channel, outside the VDD region.
