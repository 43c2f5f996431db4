Clock gates beside their registers
==================================

The tree of top-place-7 missed setup by 512.6 ps at the ingress head gate. This record follows the cause and the
new tree through trials on the placed top of top-place-7 (variant ``icg``) and one placement of the committed
floorplan (variant ``ring2``, commit 87920bf), on four threads.

Cause
-----

The 414 clock gates of the RTL feed 12,171 of the top's 16,000 registers (the ingress head and spare gates 442
each, the ring station's copy and snapshot gates 292 each, the twelve dispatch entry gates 281 each, the five
search request gates 178 each, the eight search response gates 81 each, the flow table's 256 gates 11 to 24). The
tree builder built a subtree under each gate and hung the gate on an upper tree, balanced by the subtree's
delay, so the gate was clocked ahead of the registers that launch its enable: the ingress head gate at 517.8 ps
against 842.5 ps at its launching register (327 ps), a flow head gate with 24 registers at 639.6 ps against
844.5 ps (204 ps). The register tree itself reached 844 ps through 17 delay buffers in series, which balanced it
against the slices (slice pin plus 283 ps inside). An endpoint count on that tree (placement parasitics, SS) gave
6,395 failing setup endpoints, most of them gated registers clocked about 140 ps before the register mean
(dispatch entries, flow counts), and 2,730 failing hold endpoints.

What changed (flow/ppb_top, commit 87920bf)
-------------------------------------------

- ``clock_gates.tcl``: before the resizer, every gate with more than 24 registers is copied once for each group of
  nearby registers (29 gates into 331 copies; 745 gates in all), each copy sized for its group (ICGx2 or ICGx3)
  and placed at the group's centre.
- The tree is built on the clock roots only (``-clk_nets {clk ring_clk}``), so nothing is built below a gate.
- After the build each gate leaves the builder's gate tree for a leaf net of the registers' tree clocked 60 ps
  ahead of the registers without a gate, at most two gates a leaf net; the gate tree's 95 buffers are removed.
- The slice clock pins take branches of two or three buffers of their own from the clock port; the tree is
  delayed at its root while a slice is late, and delay buffers follow at a pin that is early.
- Setup repair runs after the tree (``TOP_SETUP_REPAIR``, the worst 5% of the failing endpoints).

Trials on the placement of top-place-7
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result (SS, placement parasitics)
   * - gates copied, tree on the roots only, slices left on the builder's gate tree
     - register mean 472 ps; slice pins at 406 to 602 ps, so the slices' registers came 217 to 413 ps after the
       top's; worst setup -494.0 ps, TNS -1,321,078 ps
   * - slices on branches from the port, gates joined to leaf nets 20 ps ahead of the register mean, no limit per
       net
     - slices within 6 ps of the register mean after 4 root delay buffers and 1 to 4 pin buffers; one leaf net
       took 99 loads and slewed at 436 ps; worst setup -549.3 ps at an ingress head gate copy behind it
   * - as above, 60 ps ahead of the registers without a gate, two gates a leaf net
     - worst setup -402.9 ps, hold -172.5 ps

Placement of the committed floorplan (ring2)
--------------------------------------------

Floorplan and placement ran from the synthesis of top-place-7. The ring station's region held only 12 of its 992
cells, because the floorplan step replaces the rest after the floorplan script adds them (since fixed: the region
is made after the scan flops are swapped). Detailed placement's improvement step stopped on the region
(DPL-0400) with its edges on the row and site grid as well, so the region is taken off before the resizer. The
ring station ended in the band east of the third SRAM pair (x = 185 to 232 um), not in the row channel.

Placement (ideal clocks), after the resizer's repair::

   worst slack max -119.82
   tns max -172468.94

against -38.5 ps and -273.5 ps in top-place-7: the gate copies put the enables' fanout over a wider area.

Tree::

   clock gates: clk mean of the registers without a gate 487.2 ps, gate target 427.2 ps
   clock gates: 745 gates on leaf nets of the registers' trees (worst 78.0 ps from the target), 95 buffers of the gates' tree removed
   slice clocks: u_slice0 clk 231.0 ps -> 299.0 ps with 2 buffers, registers +2.0 ps from the slice's
   slice clocks: u_slice1 clk 224.8 ps -> 292.6 ps with 2 buffers, registers +8.4 ps from the slice's
   slice clocks: u_slice2 clk 309.6 ps -> 309.6 ps with 0 buffers, registers -8.6 ps from the slice's
   slice clocks: u_slice3 clk 303.4 ps -> 303.4 ps with 0 buffers, registers -2.4 ps from the slice's
   clock tree: register mean 584.1 ps over 15998 registers, SRAM target 524.1 ps
   worst slack max -243.70     (before setup repair)
   worst slack min -218.45
   worst slack max -209.33     (after setup repair, 1,230 s, and legalization)
   tns max -356901.91

The worst setup path now runs from slice 2's ``out_valid`` through its clamp to the dispatch output register
``tmd_hdr`` at the east end (410 ps inside the slice, about 300 um of route), not through a clock gate.

Global route of ring2, after the ECO stage (grid built again, 15 of 1,192 port shapes moved clear of it), on
eight threads: no overflow after 13 rounds, in 736 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1084834        350626           32.32%             0 /  0 /  0
   M3             1399128        531208           37.97%             0 /  0 /  0
   M4             1118946        362676           32.41%             0 /  0 /  0
   M5             1067057        241563           22.64%             0 /  0 /  0
   M6              791595        213689           26.99%             0 /  0 /  0
   M7             2077418        355765           17.13%             0 /  0 /  0
   Total          7538978       2055527           27.27%             0 /  0 /  0

With the ring station out of the row channel the overflow of top-place-7 (116 after 30 rounds, around the ring
station) is gone.

.. list-table::
   :header-rows: 1

   * - Item (SS, placement parasitics)
     - top-place-7
     - ring2
   * - worst setup after the tree
     - -512.6 ps (ingress head gate)
     - -209.3 ps (slice 2 to ``tmd_hdr``), after setup repair
   * - setup TNS after the tree
     - -396,198 ps
     - -356,902 ps
   * - worst hold after the tree (not repaired)
     - -191.3 ps
     - -218.5 ps
   * - global-route overflow
     - 116 (30 rounds, 3,152 s)
     - 0 (13 rounds, 736 s)

Endpoints after the tree of ring2 (placement parasitics, SS): 4,951 fail setup, most of them gated registers
(dispatch entries 1,548 down to -159.7 ps, tag table 1,025, context 947, flow counts 430) and 2,799 fail hold, at
the gated registers that the ports and the free registers feed (ingress head and spare words down to -193.7 ps,
search response entries, ring counters down to -218.5 ps). The clock arrivals show why::

   gates         745   mean 527.2 ps
   free          4624  mean 507.7 ps   (registers that no gate feeds)
   gated        11757  mean 605.3 ps

The gates could only join leaf nets, whose drivers are clocked 490 to 520 ps, so they came after the free
registers rather than 60 ps ahead, and the gated registers 98 ps after the free ones. Commit 5eb28dc lets a gate
join any net of the registers' tree, 75 ps ahead of the free registers (the gates' mean delay here is 78 ps).

Detailed route of top-place-7 (trial)
-------------------------------------

To measure the router on the corrected floorplan, the global route of top-place-7 (116 overflows, tree of
top-place-7) was detail-routed on six threads (variant ``drt7``). Pass 0 took 48 minutes and left 57,627
violations, pass 1 took 50 minutes and left 18,098. The trial was stopped in pass 2 once ring2 had reached zero
overflow; its wires are not used.

Detailed route of ring2
-----------------------

Detailed route was started on ring2 although setup after the tree (-209.3 ps) is outside the 5% gate, because
the layout's sign-off checks that do not depend on timing (routing, layout against netlist, power grid, drop,
clamps) have not been run on any top of the corrected floorplan, and global route is clean. Timing goes on in
the placement of commit 5eb28dc (variant ``ring3``).
