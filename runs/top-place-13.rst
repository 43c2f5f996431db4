Timing repair at global route
=============================

Variant ``clk2`` took the tree database of ``clk1`` (top-place-12) through global route with the flow's repair
after it switched on (``SKIP_INCREMENTAL_REPAIR=0``): ``repair_design`` and ``repair_timing`` with global-route
parasitics, then incremental global route. It ran on four threads beside the detailed routes of top-route-7 and
top-route-8 and was stopped after 1,280 iterations of setup repair, so it wrote no database.

Global route parasitics read the top about 200 ps worse than placement parasitics (-260.8 ps against -87.1 ps
at SS, top-place-12), because the ordering unit's wires come out longer than placement foresaw. Repair after
the tree, with placement parasitics, cannot see that. With the global routes, the first ``repair_design`` found
313 slew violations and inserted 516 buffers, which left the worst slack as it was. ``repair_timing`` over the
worst 5% of the 4,130 failing endpoints (206) then gave:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Resized
     - Buffers inserted
     - Worst setup
     - TNS of the failing endpoints
   * - 0
     - 0
     - 0
     - -260.8 ps
     - -385,400 ps
   * - 200
     - 171
     - 25
     - -92.0 ps
     - -194,173 ps
   * - 400
     - 339
     - 46
     - -70.4 ps
     - -129,012 ps
   * - 800
     - 670
     - 75
     - -51.0 ps
     - -80,611 ps
   * - 1,280 (stopped)
     - 1,014
     - 133
     - -36.1 ps
     - -36,089 ps

The area stayed within 0.1%. The first 200 iterations took about 20 minutes and the later ones were slower on the
loaded machine (about 2 hours 10 minutes in all). Most moves resize gates on the long wires of the ordering
unit (``u_order.u_tags`` and ``u_order.u_advance`` endpoints), and the same kind of path that is worst at global
route in ``clk1`` (``u_order.u_advance.a3_word[6]`` through an AND4x1 driving 20.6 fF into
``u_order.u_tags.waiting[0][249]``).

The repair at global route was not in the committed flow for either routed top of this round, and hold repair at
global route (which the same step runs after setup) was not reached. The figures are global-route estimates;
detailed route and extraction were not run on this variant.
