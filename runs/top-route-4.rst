Top built from synthesis with the RTL change, routed
====================================================

The top was built again from synthesis of the current RTL (with the change of rtl-change-1) to GDS, against the
slice's views from global route up to the tree and the routed slice's views from the ECO stage on. The floorplan
already had the clock ports inside the die, the SRAMs on the tracks, slices 2 and 3 on VDD_SW and the grid's
stacks at a 78 nm cut pitch. The ECO stage on the tree database (`flow/ppb_top/eco_tree.tcl`, run in place)
changed no flop here; it built the grid again, moved the ports off the grid's edge pads, centred the clock ports
on an M7 track and moved the slices onto the M5 tracks (top-route-3). Synthesis, floorplan, placement and the
tree ran on four threads, global and detailed route on eight.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 5 min
     - 57,631 cells besides the 10 macros (58,454 before the RTL change), of them 16,352 DFFHQNx1, 11 DFFASRHQNx1, 414 ICGx1
   * - floorplan, placement
     - 15 min
     - setup -30.0 ps after placement repair (flow mode, ideal clocks; -53.0 ps in top-route-1)
   * - tree with hold repair
     - 67 min
     - 9,251 hold buffers in 3,675 s; hold -141.9 ps before, +8.6 ps after; setup -245.4 ps (flow mode, both
       corners; top-route-1: 8,697 buffers, +8.3 ps, -275.4 ps)
   * - ECO stage
     - 1 min
     - 40 and then 2 ports moved off the grid's edge pads; clock ports on M7 tracks at x = 150.032 and 149.968 um;
       slices moved 6 to 12 nm across
   * - global route
     - 11 min
     - 275,751 overflows after three rounds with congestion allowed
   * - detailed route, two passes
     - 131 min
     - 651,074 violations after the first pass, 286,740 after the second; peak memory 27.7 GB
   * - fill, extraction, GDS
     - 4 min
     - 6_final.odb, 6_final.spef (1,050,801 RC segments), 6_final.gds with the slice's hand-off GDS

The hold repair again spent most of its time on the write data of the context-table SRAMs (worst endpoint
`u_order.u_context.g_slice[2].u_sram.u_macro/wd_in[27]` at -123.4 ps over 2,400 iterations): those SRAMs are
clocked late (see physical targets), and each has 50 ps of input hold.

Global route
------------

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              696426        272165           39.08%            10 /  2 / 21227
   M3              846681        468917           55.38%             2 /  8 / 44432
   M4              732469        355473           48.53%            11 /  1 / 23182
   M5              650554        354504           54.49%             2 /  6 / 57392
   M6              545217        252185           46.25%             7 /  2 / 12907
   M7              437545        257222           58.79%             1 /  7 / 116611
   Total          3908892       1960466           50.15%            33 / 26 / 275751

Detailed route
--------------

No pin was reported off the tracks (no DRT-0419), and both passes went past the `ring_clk` port. The end
iteration of 1 gives two passes (iterations 0 and 1), not the one that the configuration's comment had said.

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 286740.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      2      0      3      0      1      0      1      0     11      0      0
   CutSpcTbl            0      0      0      0   5032      0   4321      0   4661      0   7537      0
   EOL                  0   4632      0   4022      0   3677      0   2152      0    666      0    432
   Metal Spacing      174   3040      0   6078      0   3004      0   3250      0   3530      0   1508
   Recheck             28    933      0    700      0    194      0     96      0     65      0      5
   Rect Only            0      0      0      0      0      0      0      0      0      0      0      2
   Short                0  14292   1092  28905    409  10513    266   4953    487  30990   7319   8068
   eolKeepOut           0  18574      0  11587      0  21357      0  16558      0  32902      0  18711
   Total wire length = 1164018 um.
   Total number of vias = 1344456.

.. list-table::
   :header-rows: 1

   * - Violation class
     - after the first pass
     - after the second pass
   * - short
     - 223,036
     - 107,294
   * - end-of-line keep-out
     - 248,259
     - 119,689
   * - cut spacing table (V3 to V6)
     - 81,901
     - 21,551
   * - metal spacing
     - 44,290
     - 20,584
   * - end of line
     - 26,230
     - 15,581
   * - recheck, corner spacing, other
     - 27,358
     - 2,041

The violations follow the global-route overflow: the band, where the top's logic stands four times denser in
wires than the plan sized it for, and M7 over the north slices, the only layer there, whose strap columns hold no
track and where no layer can jog a route sideways. The top is detail-routed but far from clean; the second pass
halved the count, and further passes were not run.

Finishing
---------

The flow's own drop analysis in the final report stopped on VSS:

.. code-block:: none

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, 154.971um) - (300.024um, 154.989um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

`check_power_grid -net VSS` fails the same way on the placed database of this run, before the ECO stage built the
grid again, and passes on VDD: the followpin rails of the always-on rows (the row channel, the column channel and
the band) do not reach the VSS straps. The cause is not yet found. The top's configuration now leaves the drop
analysis to sign-off (`PWR_NETS_VOLTAGES` and `GND_NETS_VOLTAGES` empty), whose `grid` check reports the same
cut-off shapes.

.. image:: ppb_top_routed.png
   :width: 50%
