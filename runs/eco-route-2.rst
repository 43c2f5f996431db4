ECO stage on the routed slice, second round
===========================================

The ECO stage on the routed database (``flow/common/eco_route.tcl``) was run again on a copy of the routed slice
of slice-route-3 (its ``5_route.odb`` and ``5_route.sdc``), in a work folder and flow variant of its own, with the
slice's flow configuration on four threads. The hold margin was raised to 8 ps on the command line, the smaller
of the two cases of eco-route-1. Repair did the same work as there::

   eco route: before worst setup slack 81.0 ps, worst hold slack 4.4 ps
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco route: 13 cells added, 0 resized, 0 removed
   eco route: wires of 16 nets removed

Cause
-----

The stage extracted the parasitics before repair in the same session as the router. ``extract_parasitics``
rewrites the wire of every net it extracts into ordered paths, and ``detailed_route`` then reads the untouched
nets as a different layout. The routed slice was written to DEF before and after an extraction and nothing else.
The wires shrank from 39.5 MB of DEF (642,908 path statements) to 22.4 MB (86,511). The router's own checker
(``drt::check_drc``) on a 30 um square of the core (40 to 70 um on both axes) found 35 markers before the
extraction and 47,755 after it, among them 10,000 each of shorts, rect-only and min-area markers. The shorts are
signal wires against the ``VDD`` rails on M2. This explains why eco-route-1's count did not follow the size of
the change. With the extraction taken out of the router's session, the first pass read 685 violations at 30%
instead of 491,809.

The guides were ruled out first. The routed database keeps the global route guides of all 28,929 nets, and the
router lays track assignment over every one of them (238,240 wires, as in the slice's full route). With the
guides of the 28,900 untouched nets cleared before the router, track assignment fell to 265 wires, but the first
pass still read 491,838 violations at 30%, so the guides were left in place.

Fix
---

The parasitics before repair are extracted in an OpenROAD session of their own, which the stage starts on the
same script with ``ECO_ROUTE_EXTRACT=1``. It reads the routed database, extracts and writes
``5_route_eco_before.spef`` (the same size as the slice's ``6_final.spef``), which the stage reads for each corner.
The stage now writes the routed database before the extraction for its after figures, so the database keeps the
router's wires. The old order had also written the rewritten wires into ``5_route.odb``. The stage reports its run
time with the other figures on its last line.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-route-1 (8 ps)
     - eco-route-2 (8 ps)
     - slice-route-3 (full route)
   * - threads
     - 4
     - 4
     - 8
   * - router pin access
     - 3 min 42 s
     - 2 min 44 s
     - 2 min 00 s
   * - first pass, violations at 30%
     - 491,809
     - 685
     - 2,035
   * - first pass, violations after it
     - not reached
     - 1,830
     - 10,297
   * - first pass, time and memory
     - stopped at 8 min, 14.5 GB
     - 21 min, 14.3 GB peak
     - 13 min 31 s, 13.3 GB peak
   * - second pass, violations after it
     - not reached
     - 1,814
     - 1,614
   * - second pass, time
     - not reached
     - 20 min 50 s, 15.2 GB peak
     - 20 min 21 s

Detailed route
--------------

The router's first pass still routes the whole slice again, from track assignment over the guides of every net,
and it takes about as long as a first pass of the full route would on four threads. After it, every class of violation the
full route leaves was gone except metal spacing on M1 and M2 (964 and 849 markers), which the second pass did
not reduce::

   [INFO DRT-0199]   Number of violations = 1814.
   Viol/Layer          M1     M2     M3
   Metal Spacing      964    849      1

The third pass began at 1,814, and the run was stopped after 49 minutes, 10% into that pass, because the next
passes would have run far past the time set for a trial. No database was written. The database before the router (buffers
placed, 16 wires removed, fillers out) has no M1 marker under ``drt::check_drc``, so the M1 and M2 markers come
from the router's new wires against something it does not rip up. The router alone, started on that database
with the stage's arguments, repeated the first pass exactly (685 at 30%, 1,830 after it). That run was meant to
write the markers' report after its second pass, but it was stopped 30 minutes in, before the report.

Open and unchecked
------------------

The stage does not yet end with a routed database. The first cause is removed, and the open one is the 1,813
M1 and M2 spacing markers that the router leaves after its first pass. Their report (which shapes and nets they
join) and a fix for them are the next step. Each pass over the slice costs about 21 minutes on four threads,
so a round that converges in two or three passes would take about an hour there.

The 30 ps case was not run again, and no after figures (setup, hold, markers) exist for either case. Nothing was
run at the top. A run there would take the same fix through the common script, but it first needs the open
markers removed on the slice. The top's first pass took 35 minutes on eleven threads in top-route-6 (peak
25 GB), so an ECO round there would need eight threads and that much free memory. ``top-eco-route`` stays out of ``top-final``.
