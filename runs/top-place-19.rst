Ring station off the slices' pin rows, and bounded setup repair at global route
===============================================================================

Of the 8,269 router markers of top-route-9, 3,610 lay in one 40 by 20 um window, and most of them in 28 by 9 um of
it (x = 158 to 186 um, y = 307 to 316 um): the band's first rows above the western pins of slice 1. Apart from the
supply nets and slice 1's pins, the markers there name the ring station's registers (``ring_out_data``,
``u_counters.snapshot`` and ``u_counters.hdr_in_copy``). Its region started two rows above the band's edge, and the
placer packed about 1,000 of its cells into x = 160 to 190 um, from the edge up to 34 um::

   top-route-9, ring station cells by 10 um column:   x150: 2   x160: 248   x170: 436   x180: 333
   by 4 um row above the band's edge:                 +0: 47  +4: 140  +8: 149  ...  +28: 109

This run moves the region 8 um up the band (30 rows) and widens it from 80 to 100 um (x = 100 to 200 um), still
below the SRAMs, and runs the repair stage with setup repair bounded as top-place-18 suggested (buffer removal,
sizing and pin swaps, two passes over the worst 5%, at most 500 iterations). It ran from placement on the
committed flow otherwise (RTL change 5, resistance-aware global route, views of slice-route-5), on four threads
beside a detailed route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - top-place-16 and 17
     - top-place-19
   * - ring station cells in the band's first 8 um
     - 153 (placed)
     - 0 (placed)
   * - setup and hold after the tree, placement parasitics
     - -109.0 ps (TNS -62,344 ps), -15.1 ps
     - -83.7 ps (TNS -49,818 ps), -25.0 ps
   * - global route overflow, time, wire length
     - 0, 22 min, 1,341,738 um
     - 0, 21 min, 1,334,160 um
   * - setup before repair, global-route parasitics
     - -59.1 ps, TNS -38,264 ps
     - -98.6 ps, TNS -36,708 ps
   * - after ``repair_design``
     - -100.2 ps, TNS -48,137 ps (204 buffers)
     - -98.6 ps, TNS -40,397 ps (185 buffers)
   * - after setup repair
     - not run
     - -95.1 ps, TNS -1,004 ps (1,707 cells resized, 1,528 of them to another threshold voltage)
   * - after the stage (hold repair, 229 buffers)
     - -100.2 ps, TNS -48,128 ps, hold +9.5 ps
     - -95.1 ps, TNS -1,822 ps, hold +10.0 ps
   * - failing setup endpoints after the stage
     - 1,717
     - 116
   * - stage time
     - about 20 min
     - 39 min

Failing endpoints after the stage, by unit: ``u_search_req`` 77 (worst -19.6 ps), ``u_order.u_advance`` 24
(-95.1 ps), ``u_order.u_tags`` 11 (-5.1 ps) and ``u_dispatch_out`` 4 (-5.4 ps). top-place-17 had 945 in the tags
unit, 440 in the context queues and 190 in the dispatch header bits.

Findings
--------

The bounded setup repair brings the failing endpoints from 1,836 to 116 and the TNS from -40,397 to -1,822 ps in
the stage's 39 minutes, so the flow keeps it. The worst path is one of the advance unit's pending-length bits, and
its clock is the cause more than its 16 cells of logic: it is launched at 616.3 ps and captured at 473.2 ps::

                      616.3  616.3   clock network delay (propagated)
                23.4    0.0  616.3 ^ _91829_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                      473.2 1382.2   clock network delay (propagated)
                             -95.1   slack (VIOLATED)

The ring station now stands clear of the slices' pin rows. Global route cannot show whether the markers over
slice 1 go with it. Its guides in the 28 by 9 um window are no fewer (1,509 nets against 1,243, and 3,284 M2
guides against 3,460), because other cells took the free rows. Only a detailed route can decide it.

The placed picture (``runs/ppb_top_placed.png``) shows the station in the region's eastern half, x = 150 to 200 um,
and the western half nearly empty, as in top-place-15 from x = 110 to 150 um. Between 8 and 34 um up the band,
x = 100 to 150 um holds no ring cell and 101 others (1% of its area), and x = 150 to 200 um holds 989 ring cells and
1,444 others (36%), so other cells stay out of the region although it is inclusive. A region of 50 um over x = 150 to 200 um would free about 1,700 um2 of the
band's south rows.

Not done
--------

The run was not detail-routed. The SLVT share after the threshold swaps was not measured (11.3% on top-route-8,
limit 28%). One pin stays over the slew limit after the stage (446.5 ps at ``_66863_/A1``).
