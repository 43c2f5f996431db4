Slice signed off: a fanout bound for repair clears the last slew miss
=====================================================================

The routed slice of slice-route-4 failed sign-off on one net at the fast corner in both modes::

   fail slew/func/FF: 11 pins over; worst _33469_/A 0.322 ns (at most 0.32), _33901_/A 0.3218 ns (at most 0.32)

Cause
-----

All 11 pins were loads of one net of fanout 92, driven by a ``BUFx10`` that repair inserted during placement.
Repair judged the net with placement and then global-route parasitics, aiming 20% below the slew limit
(``SLEW_MARGIN``), and the detailed route then read it 2 ps over. The synthesized slice has 22 signal nets of
more than 16 loads, 20 of them above 128 (enables, selects and the scan enable), and neither Liberty nor the
slice's constraints limit fanout, so repair left such nets as wide as the slew target allowed. A net of that
size spreads over much of the slice, and its routed wire strays furthest from the estimate.

Fix
---

Repair now keeps every buffered net at or under 32 loads. ``flow/ppb_slice/post_floorplan.tcl`` sets
``set_max_fanout`` from ``SLICE_MAX_FANOUT`` in the floorplan session, so the flow's SDC carries the bound to
placement, the tree and global route. The slice's own constraints, which sign-off reads, are unchanged. In
global placement, repair found 127 fanout violations and inserted 844 buffers on 165 nets. The slice was then
rebuilt from synthesis (``make slice-final slice-views-final THREADS=4 ROUTE_THREADS=8``).

Results
-------

The whole sign-off (``signoff run signoff/ppb_slice.toml -j 6 --record``) ends in::

   SIGNOFF PASS ppb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice-route-4
     - this run
   * - worst slew, FF
     - 322.0 ps at ``_33469_/A`` (11 pins over)
     - 203.1 ps at ``load_hdr[79]/SE``
   * - worst slew, SS
     - not read
     - 293.9 ps at ``_23423_/A1``
   * - setup WNS, ``func``, SS
     - +98.0 ps
     - +82.95 ps (bank 1 head to its SRAM's write data)
   * - hold WNS, FF
     - +10.9 ps
     - +8.3 ps (``write_hdr[194]`` into bank 0)
   * - ``VDD`` drop (limit 0.3%)
     - 0.207%
     - 0.199%, 1.39 mV at ``input210``
   * - ``VSS`` drop
     - 0.215%
     - 0.199%, 1.40 mV at bank 1's SRAM
   * - power, workload window
     - 38.81 mW
     - 38.89 mW
   * - wire length
     - 300,390 um
     - 325,188 um
   * - hold buffers from the tree step
     - 2,356
     - 1,745
   * - router markers
     - 0 (79 min, 6 threads)
     - 0 (129 min, 8 threads)
   * - port register skew, SS
     - not read
     - 25.3 ps (at most 45.5)

Global route used 33.4% of the resources without overflow. The detailed route started from 11,930 violations
and needed eight passes (2,183, 1,613, 38, 2, 2 and 0 after the passes that report), which took it from 79 to
129 minutes. Wire length grew by 8%, from the buffer trees and their wiring.

The slice's clock insertion, from the views' Liberty (rise and fall):

.. list-table::
   :header-rows: 1

   * - Path
     - slice-route-4
     - this run
   * - slow, latest
     - 299.5 and 322.9 ps
     - 311.6 and 344.4 ps
   * - slow, earliest
     - 151.7 and 163.8 ps
     - 145.7 and 158.3 ps
   * - fast, latest
     - 180.6 and 189.5 ps
     - 193.6 and 203.1 ps

Not checked: flat timing of both levels and the ``func_half`` window. The top was placed on these views in
top-place-15.
