Top with the tree ECO's clock branches and spread windows
=========================================================

The tree database of the rebuild in metal-gaps-1 (RTL change 6, the committed flow from synthesis, which repeats
top-route-12 through the tree) was taken on by ``make top-final THREADS=8 ROUTE_THREADS=14`` at commit e81888b,
in the same build folder, against the views of the rebuilt slice of signoff-slice-5. The stages from the tree ECO
on ran with the flow of that commit: the tree ECO 4 min, global route 29 min, the repair stage at global route
32 min, detailed route 3 h 5 min on fourteen threads, and the finishing stages 6 min. The same command from an
empty build folder builds this layout, since the tree ECO is a stage of ``top-final``. Its sign-off is
signoff-top-10.

What changed
------------

The tree ECO (``flow/ppb_top/eco_tree.tcl``) acts on the two causes that top-eco-1 traced on top-route-12,
before global route instead of on the routed database:

- ``eco_clocks.tcl`` runs there with placement parasitics. The head and tail tables, which the tree stage had
  joined to ``clknet_6_14_0_clk_regs`` beside nine leaf buffers, each get a BUFx12 of their own fed from
  ``delaynet_17_clk`` (``sram_clocks_buffer_early``, aiming 40 ps ahead of the register mean), and the 56 leaf
  nets with a sink over ``TOP_TREE_LEAF_SLEW_PS`` = 40 ps at SS are split in half, the half away from the driver
  on a BUFx12 fed from the driver's own input.
- The cells of every 5 um window over ``TOP_TREE_SPREAD_DENSITY`` = 70% cell area get one site of padding on each
  side for the ECO's legalisation: 103 windows and 10,597 cells, over slice 0's ``in_hdr`` field, slice 1's and
  the flow table.

.. code-block:: none

   clock tree: u_order.u_advance.u_head.u_macro rclk/wclk on sram_clock_buffer_1 at (63.2, 377.1) from delaynet_17_clk, driver at 491.4 ps (slew 24.3), 10.6 um away, buffer 53.8 ps, estimate 547.8 ps (target 547.1)
   clock tree: u_order.u_enqueue.u_tail.u_macro rclk/wclk on sram_clock_buffer_2 at (85.8, 377.1) from delaynet_17_clk, driver at 491.4 ps (slew 24.3), 23.3 um away, buffer 52.0 ps, estimate 549.2 ps (target 547.1)
   eco clocks: 56 leaf buffers added
   eco: 103 windows of 5 um over 70% cell area, 10597 cells
   total displacement      10225.5 u
   max displacement           13.1 u

Read on the tree database with placement parasitics at SS (``report_tree`` in a session of its own, before and
after the ECO; the clock branches were also run without the spread, in a variant folder of their own):

.. list-table::
   :header-rows: 1

   * - Figure
     - tree of top-route-12
     - clock branches
     - clock branches and spread windows
   * - head, tail table clock against the register mean
     - -1.6, +24.6 ps
     - -32.0, -29.6 ps
     - -32.4, -29.7 ps
   * - ``u_ingress.skid_count[0]`` against the mean
     - +49.3 ps
     - -21.4 ps
     - -21.6 ps
   * - clock pins over 40 / 44 / 50 ps
     - 374 / 133 / 7
     - 17 / 5 / 2
     - 18 / 5 / 2
   * - setup, TNS, hold
     - -80.2 ps, -20,661 ps, -15.2 ps
     - -76.2 ps, -8,675 ps, -15.7 ps
     - -88.8 ps, -9,730 ps, -15.7 ps
   * - 5 um windows over 70 / 80 / 90% cell area in the band
     - 103 / 42 / 12
     -
     - 109 / 34 / 1

The spread costs the worst path, from ``u_order.u_ready.read_ptr[2]`` to ``u_order.u_advance.a1_pending``,
about 12 ps before the repair at global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-route-13
   * - setup at global route, before and after the repair stage
     - -79.1 ps, -78.2 ps (TNS -1,350 ps)
     - -90.1 ps, -59.0 ps (TNS -953 ps), hold +6.0 ps after it
   * - global-route overflow
     - 0
     - 0
   * - router markers after pass 0 to 5
     - 69,643, 29,255, 27,801, 11,672, 8,541, 7,501
     - 68,217, 29,410, 27,547, 10,719, 7,692, 6,287
   * - markers over slice 1's ``in_hdr`` field (x = 160 to 200 um, y = 300 to 320 um)
     - 2,109
     - 2,395
   * - markers over slice 0's ``in_hdr`` field (x = 0 to 60 um, y = 308 to 360 um)
     - 1,066
     - 839
   * - M3 shorts with ``VDD`` or ``VSS``
     - 1,197
     - 1,102

Largest marker classes: M3 shorts 1,280 (1,102 with the supply), M2 shorts 1,011, M2 and M4 end-of-line keep-out
723 and 611, M4 shorts 390, M3 end-of-line keep-out 346, M3 spacing 269, M6 shorts 264. 2,963 markers lie in the
band away from the two fields, 90 below it.

M1 to M3 spacing
----------------

``scripts/metal_gaps.py`` on the GDS (the sign-off step ``metal-gaps``, 284 s):

.. code-block:: none

   M1: 3 markers under 18 nm, 3 of them touching an edge of 36 nm or less, 0 inside a ppb_slice, closest 9.0 nm
   M2: 125 markers under 18 nm, 125 of them touching an edge of 36 nm or less, 0 inside a ppb_slice, closest 8.0 nm
   M3: 255 markers under 18 nm, 255 of them touching an edge of 36 nm or less, 0 inside a ppb_slice, closest 2.0 nm
   METAL GAPS FAIL: 383 markers under 18 nm on M1 to M3 in ppb_top (284 s)

Each of the 383 gaps lies inside the box of one of the router's ``Metal Spacing`` markers on the same layer
(``5_route_drc.rpt``): 255 of the 269 on M3, 125 of the 135 on M2 and all 3 on M1. So the gaps are the spacing
markers that the router left after its sixth pass, and they close with the routing miss. 213 of them lie within
the x range of the band's M7 supply straps, where the M2 rails climb to M7 through via stacks (the straps cover
13% of the band's width); 104 lie over slice 1's ``in_hdr`` field and 56 over slice 0's. None lies inside a slice.
