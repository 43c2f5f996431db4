Ring station fenced, and the builder's own gate subtrees
========================================================

The committed floorplan was placed again at commit 3cee4c9 (variant ``ring3``), with the ring station's region
made after the scan swap, so that it holds all 992 of its cells during global placement, and taken off before
the resizer. Its tree was built twice from the same placement: with the gates moved onto the registers' tree at
any level (ring3, commit 5eb28dc), and with the builder's own subtree under each copied gate and the slices held
off the build (ring3b without repair, ring4 with repair, commit 1f67f68). All ran on four threads at the slow
corner with placement parasitics. ``runs/ppb_top_units.png`` (``scripts/unit_map.py``) shows the ring3
placement by unit.

Placement
---------

The ring station stands in its region above the column channel (x = 155 to 190 um, in the band's first 34 um),
at 21.8% of the region. Placement, after the resizer's repair::

   worst slack max -81.07
   tns max -14290.64

against -119.8 ps and -172,469 ps in ring2, whose ring station was not held.

Tree with the gates on the registers' tree (ring3)
--------------------------------------------------

::

   clock gates: clk mean of the registers without a gate 492.6 ps, gate target 417.6 ps
   clock gates: 745 gates on leaf nets of the registers' trees (worst 90.7 ps from the target), 95 buffers of the gates' tree removed
   clock tree: register mean 589.1 ps over 15998 registers, SRAM target 529.1 ps
   worst slack max -332.57    (before setup repair)
   worst slack min -197.47
   worst slack max -310.04    (after setup repair, 1,828 s for the whole post-tree script)
   tns max -196759.91

Few nets of the registers' tree are clocked near the target, and at most two gates may join one, so some gates
came far ahead of it (an ingress head gate copy at 353 ps), while the gated registers still followed the free ones
by about the gates' own delay, which is 100 to 130 ps for ICGx2 and ICGx3 at SS rather than the 75 ps assumed.
The worst path is ``prs_valid`` to that gate copy.

Tree with the builder's own subtrees (ring3b, ring4)
----------------------------------------------------

With no gate above 24 registers, the subtree under each gate is one or two buffers, so the builder's balancing
puts each gate only its own delay and a buffer level ahead of its registers. The slices are held off the build
like the SRAMs, since on the tree they drew a chain of 17 delay buffers ahead of the registers (top-place-7), and
get their branches from the port afterwards. ring3b, without setup or hold repair::

   slice clocks: u_slice0 clk 222.0 ps -> 290.0 ps with 2 buffers, registers +11.5 ps from the slice's
   slice clocks: u_slice1 clk 215.8 ps -> 305.8 ps with 3 buffers, registers -4.4 ps from the slice's
   slice clocks: u_slice2 clk 300.6 ps -> 300.6 ps with 0 buffers, registers +0.8 ps from the slice's
   slice clocks: u_slice3 clk 294.4 ps -> 294.4 ps with 0 buffers, registers +7.0 ps from the slice's
   clock tree: register mean 584.4 ps over 15998 registers, SRAM target 524.4 ps
   worst slack max -195.24
   worst slack min -81.09
   tns max -167381.47

Clock arrivals at SS: the 745 gates 499.1 ps on average (359.4 to 540.9 ps), the 16,381 registers 582.3 ps
(10% and 90% points 568.3 and 600.9 ps).

Global route of ring3 (tree with the gates on the registers' tree, after the ECO stage, four threads): no
overflow after 21 rounds, in 1,925 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1085024        332914           30.68%             0 /  0 /  0
   M3             1399128        537372           38.41%             0 /  0 /  0
   M4             1118946        377304           33.72%             0 /  0 /  0
   M5             1067057        283084           26.53%             0 /  0 /  0
   M6              791595        221113           27.93%             0 /  0 /  0
   M7             2077418        343081           16.51%             0 /  0 /  0
   Total          7539168       2094868           27.79%             0 /  0 /  0

ring4 is ring3b with the flow's repairs after the tree (setup over the worst 5% of the failing endpoints, then
hold with a 10 ps margin)::

   repair_timing -setup ...: 3,640 s
   worst slack max -179.67
   tns max -101456.99
   repair_timing -hold ...: 2,165 buffers placed, hold -81.0 ps -> -35.2 ps (TNS -6,104 ps) when it was stopped
   at the end of this landing's time

Setup repair stalled on the ingress head gate copies (``prs_valid`` through the skid's push and pop logic,
about 740 ps from the port's budget to the gate) and on the slice outputs to ``tmd_hdr`` at the east end. Both
are logic depth or distance that the RTL or the floorplan has to change. ring4 did not reach global route.

.. list-table::
   :header-rows: 1

   * - After the tree (SS, placement parasitics)
     - top-place-7
     - ring2 (87920bf)
     - ring3 (5eb28dc)
     - ring3b / ring4 (1f67f68)
   * - worst setup before repair
     - -512.6 ps
     - -243.7 ps
     - -332.6 ps
     - -195.2 ps
   * - worst setup after repair
     - not run
     - -209.3 ps
     - -310.0 ps
     - -179.7 ps
   * - setup TNS after repair
     - -396,198 ps (no repair)
     - -356,902 ps
     - -196,760 ps
     - -101,457 ps
   * - worst hold before repair
     - -191.3 ps
     - -218.5 ps
     - -197.5 ps
     - -81.0 ps
