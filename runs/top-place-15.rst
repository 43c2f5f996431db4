The top on the signed-off slice, with and without a fanout bound for repair
==========================================================================

Two variants of the top were built side by side from synthesis on the views of slice-route-5, each on four
threads, with the flow of commit 7a40df0 (RTL change 4), and taken through the tree, the tree ECO, global route
and the repair stage after it. Variant ``a`` is the committed flow (``make top-grt``). Variant ``b`` sets
``TOP_MAX_FANOUT = 32``, so that repair splits every net of more than 32 loads, as on the slice. Nothing here was
detail-routed or extracted.

Cause
-----

A first trial of the same flow on the slice's placement views, read with global-route parasitics, put a
``BUFx24`` driving 79 loads on the worst path into the tags unit (``u_order.u_tags.waiting[3][154]``), 115.8 ps
from its input to the last gate, and placement parasitics read that endpoint 91 ps kinder (-28.8 against
-120.0 ps). The placed top holds 612 signal nets of more than 32 loads and 53 of more than 64, all left by
placement repair, which judges them with placement parasitics alone. That trial's slice interface is not
comparable, since its views had no clock tree.

Results
-------

All figures are at SS, with the parasitics named. The failing endpoints are counted at global route
before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-14 (slice-route-3 views)
     - ``a``: committed flow
     - ``b``: fanout bound 32
   * - fanout violations and buffers in global placement
     - not read
     - none, 5,380 buffers on 1,454 nets
     - 420, 5,604 buffers on 1,602 nets
   * - setup after the tree and its ECO, placement parasitics
     - -60.2 ps
     - -72.6 ps, TNS -94,513 ps
     - -157.7 ps, TNS -31,157 ps
   * - hold after the tree, placement parasitics
     - -21.0 ps
     - -17.6 ps
     - -12.9 ps
   * - global route
     - 0 overflow, 19 extra rounds, 18 min
     - 0 overflow, 21 extra rounds, 48 min
     - 0 overflow, 19 extra rounds, 45 min
   * - setup before repair, global-route parasitics
     - -305.9 ps, TNS -175,685 ps
     - -352.4 ps, TNS -217,000 ps
     - -340.8 ps, TNS -254,463 ps
   * - hold before repair
     - -98.6 ps
     - -52.3 ps
     - -111.8 ps
   * - setup after ``repair_design``
     - -162.1 ps, TNS -139,165 ps
     - -193.0 ps, TNS -176,523 ps
     - -193.0 ps, TNS -143,961 ps
   * - hold after the repair stage
     - -30.0 ps
     - -15.1 ps (588 scan-input delay cells, 1,399 hold buffers)
     - -73.0 ps (637 and 1,280), setup -182.0 ps
   * - failing endpoints, first three classes
     - not counted
     - flow counts 1,154, tags 1,033, context queues 923
     - dispatch entries 1,660, tags 1,039, context queues 696

The two global routes ran side by side with the landing checks, which accounts for most of their time against
top-place-14's 18 minutes.

Findings
--------

The fanout bound is not taken. After the tree it cuts the TNS to a third and the failing endpoints from about
2,850 to 1,660, mostly in the flow-count class (632 to 13 endpoints), and hold improves. With global-route parasitics it reads the same
worst setup as the committed flow after ``repair_design`` and a worse TNS before it, and it moves the failures
into the dispatch entries. ``TOP_MAX_FANOUT`` stays 0.

In both variants the worst endpoints at global route are the dispatch header bits, on paths from the isolation
groups of slice 2, and placement parasitics read them far kinder. In variant ``a``, ``tmd_hdr[43]`` reads
-25.1 ps with placement parasitics and -352.4 ps with global-route parasitics. One net carries the difference::

   (global route)                                            (placement)
        59.6   70.5   58.7   998.3 v place21051/Y (BUFx3)       85.0   61.7   995.6
        12.8   87.4  512.8  1511.1 v place21050/Y (BUFx2)       52.6  180.0  1175.5

``place21051`` drives a single load over 59.6 fF of wire, about 350 um, from the row channel to the band. The
wire's delay is 180.0 ps with placement parasitics and 512.8 ps with global-route parasitics. Placement repair
saw no slew or capacitance miss on it and left it unbuffered. Its driver stands in the row channel at
(178.3, 163.4 um) and its load in the band at (227.7, 315.9 um). Global route did not cross slice 1 on M7 as
planned. Its guides run 118 um east on M2 along the row channel to x = 298 um, past the slices' east edge, then
146 um north on M3, and back west on M4 to M6, about 330 um on the two most resistive layers. Why global route
finds no way up to M7 in the row channel was not read before landing.

After the tree, the worst path of variant ``a`` shows a second cause. It runs from ``u_advance.a3_flow[1]``,
clocked at 595.0 ps, to a flow-count word behind its clock gate, clocked at 483.6 ps. After 37.0 ps of
reconvergence credit, 74 ps of skew stand against a path of 19 cells. Whether the tree leaves every gated
register of the ordering unit early in the same way was not measured.

The flow-count class is also deep in logic. In ``ppb_order_flows``, the count of the enqueued flow is selected
from 128 flows and tested for zero in the same cycle, which is about 10 of the 13 gate levels from ``e2_flow``
to the empty test (a yosys mapping of that module alone). The same read of ``a3_flow`` feeds the successor test
of the advance. Registering the empty test one stage earlier in E1, with an A3 decrement of the same flow folded
in, would leave one gate after the flops and change no cycle at the ports. This is the candidate for an RTL
change, with this record's paths as its reason. It was not made.

Not done
--------

Neither variant was detail-routed. The flow's setup repair at global route stays off. Flat timing, IR and
the pictures of a routed top were not made. The placed top of variant ``a`` is in ``runs/ppb_top_placed.png``.
