RTL change 5 on the top, to global route
=======================================

The top was built from synthesis with RTL change 5 (commit a327bbd) on the views of slice-route-5, with the committed
flow and four threads, through the tree, the tree ECO, global route and the repair stage after it. It is compared
with variant ``a`` of top-place-15, which is the same flow on the RTL before the change. Nothing here was
detail-routed.

Results
-------

All figures are at SS. Failing endpoints are counted after the repair stage at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-15 ``a`` (RTL change 4)
     - top-place-16 (RTL change 5)
   * - cells of the top module at synthesis
     - 59,401
     - 58,365
   * - setup after placement (ideal clocks)
     - -80.9 ps, TNS -455.5 ps
     - -89.6 ps, TNS -249.6 ps
   * - setup after the tree, placement parasitics
     - -72.6 ps, TNS -94,513 ps
     - -109.0 ps, TNS -62,344 ps
   * - hold after the tree
     - -17.6 ps
     - -15.1 ps (1,899 scan-input delay cells, 2,372 hold buffers)
   * - global route
     - 0 overflow, 21 extra rounds, 28 min
     - 0 overflow, 10 extra rounds, 12 min
   * - setup before repair, global-route parasitics
     - -352.4 ps, TNS -217,000 ps
     - -229.4 ps, TNS -164,615 ps
   * - setup after ``repair_design``
     - -193.0 ps, TNS -176,523 ps
     - -166.4 ps, TNS -167,190 ps
   * - hold after the repair stage
     - -15.1 ps
     - -22.8 ps (394 scan-input delay cells, 1,404 hold buffers)
   * - failing setup endpoints
     - 3,647
     - 2,467
   * - flow-count class (``u_order.u_flows``)
     - 1,230, worst below -120 ps
     - 46

The failing endpoints by class after the repair stage, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - Class
     - top-place-15 ``a``
     - top-place-16
   * - ``u_order.u_context`` (context queues)
     - 924
     - 978, -139.0 ps
   * - ``u_order.u_tags``
     - 1,025, -193.0 ps
     - 946, -102.9 ps
   * - ``u_dispatch_out.tmd_hdr``
     - 47, -181.1 ps
     - 247, -166.4 ps
   * - ``u_order.u_flows``
     - 1,230
     - 46

Findings
--------

The change does what rtl-change-5 expected of it. The flow-count class, the largest at global route in
top-place-15, falls from 1,230 failing endpoints to 46, and the worst path after the tree no longer ends in a
flow-count word. The worst endpoints after the repair stage are now the dispatch header bits from slice 2's
isolation groups, whose wires cross slice 0 or 1 from the row channel (top-place-15). The context queues and the
tags unit follow. On the worst context-queue paths the launch clock stands about 160 ps after the capture clock
(the path's skew, derates included).

The tree was read in three ways on top-place-15 ``a`` for the same runs:

- The clock gates' branches are not early as a class. With placement parasitics, the mean arrival at the registers
  of each of the 689 gates on ``clk`` lies between 48.4 ps after and 36.3 ps before the register mean (587.5 ps),
  with a median of 6.2 ps after it. 93 gates are more than 15 ps early, 54 of them in the ready FIFO.
- ``clock_tree_synthesis -balance_levels`` built the same tree as without it on that placement.
- Global-route parasitics spread the arrivals further than placement parasitics did. For the flow-count words they
  run from 477.9 to 716.3 ps (median 621.5 ps), against 474.8 to 622.5 ps (median 594.7 ps) after the tree. Below
  the root delay chain (243.5 ps at SS) the registers' tree and the gates' tree share no buffer, so the 5% derates
  act on about 360 ps of each path's clock.

Not done
--------

The run was not detail-routed, so the setup after extraction is not known. Setup repair at global route stayed
off. No picture was made, since the placement differs from that of top-place-15 in the ordering unit alone.
