ECO stage on the routed slice
============================

The ECO stage on the routed database (``flow/common/eco_route.tcl``) was run on a copy of the routed slice of
slice-route-3 (its ``5_route.odb`` and ``5_route.sdc``) in a work folder of its own, with the slice's flow
configuration, on four threads. The slice meets timing, so the hold margin (15 ps in the slice's flow) was set on
the command line to force work, first to 30 ps and then to 8 ps.

The stage reads the constraints with the tree built and takes its parasitics from OpenRCX with the platform's
extraction rules, read once for each corner. Extraction is available for ASAP7 and is what the final report uses,
so no estimate from the routes was needed. Its figures before repair in the flow's mode are close to sign-off's
on the same database (setup +86.4 ps at SS in func, hold +4.6 ps at FF)::

   eco route: before worst setup slack 81.0 ps, worst hold slack 4.4 ps

Repair and legalization
-----------------------

Hold repair, setup repair, legalization of the new cells with every other cell locked, removal of the wires of
the nets they touch and the incremental global route all ran as intended in both runs. The hold repair's own table
ends at a worst hold slack of 28.8 ps for the 30 ps margin, with some endpoints left (RSZ-0064).

.. list-table::
   :header-rows: 1

   * - Figure
     - HOLD_SLACK_MARGIN = 30
     - HOLD_SLACK_MARGIN = 8
   * - endpoints under the margin
     - 6,230
     - 13
   * - cells added (hold buffers)
     - 5,477
     - 13
   * - cells resized or removed
     - 0
     - 0
   * - setup violations found
     - none
     - none
   * - hold repair time
     - 683 s
     - 6 s
   * - largest move in legalization
     - 5.4 um
     - 1.4 um
   * - nets whose wires were removed
     - 5,492
     - 16
   * - global route guides
     - 335,401 (307,294 before)
     - not counted
   * - router pin access
     - 5 min 33 s
     - 3 min 42 s
   * - router violations, first pass
     - 271,395 at 30%, 438,904 at 60% (35 min, 14.7 GB)
     - 491,809 at 30% (8 min, 14.5 GB)

Detailed route
--------------

Detailed route did not converge in either run. Its first pass reported hundreds of thousands of violations within
the first third of the die, where the slice's own full route (slice-route-3, eight threads) had 2,035 at 30% and
6,761 at the end of the pass. The count did not fall with the size of the change (13 buffers gave more than 5,477),
so it comes from the router's treatment of a database whose other nets keep their wires, not from the new cells.
Both runs were stopped by hand during the first pass, because the router's memory had grown to 14.7 GB and the
machine's free memory had fallen to 3 GB beside the long top runs. No database was written and ``5_route.odb`` of
the copy is unchanged.

The rest of the stage after detailed route (filler placement, global connection, a second extraction, the report
and the write-back with ``5_route_pre_eco.odb`` kept) was run once on the 8 ps case with the router left out, and
ran through::

   eco route: setup 81.0 -> 81.1 ps, hold 4.4 -> 8.3 ps, 13 added, 0 resized, router markers 0 -> 0

Those after-figures are not results, since the 16 nets were left without wires. The database written then holds
the extracted parasitics, 80 MB against 61 MB.

Open and unchecked
------------------

The stage has not yet ended with a routed database, so no run shows that it adds buffers, routes them and ends
without router violations, and no run time for the whole stage is known. For this reason ``top-eco-route`` is
not yet a prerequisite of ``top-final``. The next trial is to remove the wires of every net and keep the global
route guides, which routes the whole block again (about 60 minutes on eight threads for the slice).

Nothing was run at the top, with ``ECO_REPAIR_DESIGN = 1``, or through ``do-finish do-gds`` after the stage. The
Makefile targets were checked with ``make -n`` only.
