Slice rebuilt from a clean build folder
=======================================

The slice was built from commit 718629f in an empty build folder on a fresh machine (``make slice-final
slice-views-final THREADS=4 ROUTE_THREADS=8``), and its whole sign-off was run on it with ``--record`` at commit
6ab4703. The slice's sources, constraints and flow are the same at both commits; the later commits change the
top's RTL and the bench. The build took 80 minutes, of which detailed route took 61 minutes on 8 threads.

The result equals slice-route-5 in every recorded figure, and ``runs/signoff.csv`` did not change::

   figures: ... synth_cells=23436 die_area_um2=20788 ... cell_area_um2=4260 wire_length_um=3.2519e+05
   power_mw=38.893 period_ns=0.909 setup_slack_ns=0.08295 hold_slack_ns=0.008333 timed_endpoints=25074 ...
   SIGNOFF PASS ppb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-5
     - this build
   * - router markers after the last pass
     - 0
     - 0 (2, 2 and 0 in the last three passes)
   * - setup slack, SS
     - +82.95 ps
     - +82.95 ps
   * - hold slack, FF
     - +8.3 ps
     - +8.3 ps
   * - power over the sustained window
     - 38.89 mW
     - 38.893 mW
   * - slice abstract
     - 631 of 633 pins joined, 75 obstructions
     - the same

The bench check ran the tightened limits of bench-limits-1 and the SLICE_STATUS cases of RTL change 6, through
the top. The mutants check reported six survivors among its draws and passed its bars. The run took 1,170 s on
four jobs.
