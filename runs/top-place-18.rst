Setup repair at global route by sizing alone
============================================

In top-place-17 ``repair_design`` took the dispatch header bits from -20.3 to -100.2 ps with buffers on the
crossing from slice 2. This run repeats the repair stage on the same unrepaired global-route database (RTL change
5, commit a327bbd, resistance-aware global route), with setup repair switched on after ``repair_design`` and
limited to three moves: buffer removal, sizing up and pin swaps (``repair_timing -setup -sequence
unbuffer,sizeup,swap -max_passes 2``, over the worst 5% of the failing endpoints). The stage script was a copy of
the committed one with only that change. It ran on three threads beside a detailed route and a sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS, global-route parasitics
     - setup
     - TNS
     - failing endpoints
   * - before repair
     - -59.1 ps
     - -38,264 ps
     - not counted
   * - after ``repair_design`` (204 buffers on 145 nets)
     - -100.2 ps
     - -48,137 ps
     - 1,718
   * - setup repair, iteration 205
     - -61.4 ps
     - -13,859 ps
     - 1,207
   * - setup repair, iteration 455
     - -60.9 ps
     - -6,099 ps
     - 1,207
   * - setup repair, iterations 493 to 930
     - -60.9 ps
     - -6,086 ps
     - 1,207

The repair removed 3 buffers, resized 271 cells and swapped 37 pin pairs by iteration 493, and then changed nothing
for more than 400 iterations and at least 16 minutes. The first 493 iterations took about 25 minutes. It was
stopped there, so the run wrote no database and the hold step did not run.

Findings
--------

Sizing and buffer removal take back the 39 ps that ``repair_design`` cost and cut the TNS to a sixth of what it was
before any repair. The worst endpoint is now a dispatch header bit (``tmd_hdr[201]``), 1.8 ps below the worst slack
before any repair. The stage takes the repair with a bound of 500 iterations (``TOP_GRT_SETUP_ITERATIONS``), which ends
it near the point where it stalled here.

Not done
--------

No database was written, so hold after this repair and the routed result are not known. The bounded stage is first
run in top-place-19.
