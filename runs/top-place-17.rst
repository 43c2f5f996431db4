Resistance-aware global route on the top of RTL change 5
=======================================================

Global route of top-place-16 put long critical nets on M2 and M3. On top-place-15 the wire from slice 2's clamps to
``tmd_hdr[43]`` ran 118 um on M2 along the row channel and 146 um on M3 up the east edge. Placement parasitics
read such nets 150 to 330 ps faster than global-route parasitics did. M7 over the slices was far from full: its
use over slices 0 and 1 was 35 to 73% in 10 um columns, and 15.9% over the die.

This run takes the tree database of top-place-16 (RTL change 5, commit a327bbd, the tree ECO done) and repeats
global route and the repair stage with ``global_route -resistance_aware``, which moves the timing-critical nets to
the less resistive upper layers. Everything else is the committed flow. It ran on four threads beside a detailed
route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS, global-route parasitics
     - top-place-16
     - top-place-17 (resistance-aware)
   * - overflow, extra rounds, time
     - 0, 10, 12 min
     - 0, 10, 22 min
   * - M2, M3, M5 and M7 use
     - 31.8%, 39.4%, 24.4%, 15.9%
     - 30.6%, 36.5%, 17.5%, 20.1%
   * - wire length
     - 1,365,144 um
     - 1,341,738 um
   * - setup before repair
     - -229.4 ps, TNS -164,615 ps
     - -59.1 ps, TNS -38,264 ps
   * - hold before repair
     - -91.1 ps
     - -11.5 ps
   * - setup after ``repair_design``
     - -166.4 ps, TNS -167,190 ps
     - -100.2 ps, TNS -48,137 ps
   * - hold after the repair stage
     - -22.8 ps
     - +9.5 ps
   * - failing setup endpoints before and after the stage
     - not counted, 2,467
     - 1,636, 1,717

Failing endpoints by class, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - Class
     - before repair
     - after the repair stage
   * - ``u_order.u_tags``
     - 941, -59.1 ps
     - 945, -63.8 ps
   * - ``u_order.u_context``
     - 540, -49.4 ps
     - 440, -44.6 ps
   * - ``u_dispatch_out.tmd_hdr``
     - 17, -20.3 ps
     - 186, -100.2 ps
   * - ``u_order.u_advance``
     - 31, -50.9 ps
     - 31, -50.6 ps

Findings
--------

Resistance-aware routing takes most of the gap between the two parasitic estimates away at no cost in overflow.
Setup before repair improves by 170 ps and its TNS by three quarters, and hold before repair by 80 ps. The flow
takes the option (``GLOBAL_ROUTE_ARGS``).

``repair_design`` then makes the dispatch header bits worse, from -20.3 to -100.2 ps. The worst path after it runs
from ``u_slice2/out_valid`` through its clamp to a ``BUFx6f`` and a ``BUFx12f`` that the repair placed, whose wire
reads 156.8 ps, and a buffer tree of 69 loads into 256 header flops::

     1   32.8   21.1   29.1  751.1 v place19719/Y (BUFx6f_ASAP7_75t_SL)
     1   10.3   29.7  156.8  907.9 v place19718/Y (BUFx12f_ASAP7_75t_SL)
    69   45.6   57.3   46.0 1086.3 v place19033/Y (BUFx10_ASAP7_75t_L)

The nets that the repair changes are routed again by the incremental global route. A second run of the repair
stage on the same routed database, with ``grt::set_resistance_aware 1`` set before it, gave the same -100.2 ps,
so the incremental route is not the cause on its own. The guides of the new buffers' nets were not read. Leaving
the crossing nets out of ``repair_design`` at this stage, or sizing their repeaters in the row channel by hand, is
the next thing to try.

Not done
--------

The run was not detail-routed, so the setup after extraction is not known. The guides of the repaired nets were not
read. Setup repair at global route stayed off.
