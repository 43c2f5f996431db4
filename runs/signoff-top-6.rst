Sign-off of the top on the signed-off slice
==========================================

The routed top of top-route-9 (RTL change 4, flow of commit 7a40df0, views and GDS of slice-route-5) was run
through ``signoff run signoff/ppb_top.toml -j 10 --record`` at commit 8faa99d, the commit whose RTL it was built
from, in a checkout of its own whose build folder held that top and the slice of slice-route-5. The project's own
checks ran beside it on four jobs (``scripts/run_signoff.sh`` with the top's steps).

The recorded run ended in 69 minutes, ``drc`` last (4,108 s)::

   SIGNOFF OPEN ppb_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical,
   levels; not applicable: frozen, antenna, rebuilt, faults, record

It renewed the top's figures in ``runs/signoff.csv`` (power 79.07 mW against 232.1 mW on top-route-8, which was
not looked into). Of the own checks, at-speed capture, flat timing, the physical targets and the IR stack-up had
not ended or not started when this record was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-9)
     - top-route-8 (signoff-top-5)
   * - lock, size, placement, design, structure, bench, coverage, mutants, crossings, equiv, rtl, grid, macros,
       gatesim, power, parasitics, corners, sdc, constrained, exceptions
     - pass
     - the final netlist proves equal to the synthesised one, and the bench passes on the final netlist from three
       random starts and from all ones (24 of 24)
     - pass
   * - slack
     - open
     - func setup -243.4 ps at SS (4,125 of 35,360 endpoints), from ``u_clamp2.g_group[1].u_isolate`` to
       ``u_dispatch_out.tmd_hdr[43]``, and -237.2 ps in ``func_half`` (``u_advance.a3_flow[2]`` to the tags
       unit); setup met at TT; hold met at SS and TT, -8.5 ps at FF over 21 endpoints
       (``u_ring.u_counters.hdr_in[68]`` to ``snapshot[232]``), the same in every mode
     - setup -328.0 ps at SS, -32.0 ps at TT; hold -39.0 ps at SS, -43.8 ps at FF
   * - electrical
     - open
     - slew over 320 ps at 582 pins at SS (worst 614.1 ps at ``place20937/A``), 333 at TT, 320 at FF
     - 1,450 pins at SS, worst 882.3 ps
   * - lvs
     - open
     - 49 shorts, no open
     - 67 shorts
   * - routing
     - open
     - 4 of 36 rule items pass; 8,238 violations traced, 3,610 of them in the 40 by 20 um window at the band's
       south edge over the west end of slice 1 (x 160 to 200 um, y 300 to 320 um), where global route had its
       last horizontal overflow (top-place-15); the rest are mostly M5 end-of-line keep-out at the slices' pin
       edges
     - 604 shorts traced, 26 of 30 items fail
   * - drc
     - open
     - 3 of 18 rule items pass; markers outside the stock classes in M3 to M6 spacing and bends, for example 142
       of M4.S.2, 41 of M4.AUX.3 and 24 of M5.S.2, at (159 to 184, 311 to 316 um) and (160, 410 um)
     - 48 markers on the 267 windows drawn
   * - levels
     - open
     - "no run of its own has judged this GDS" for ``ppb_slice``, although the top holds the GDS of
       slice-route-5, whose whole run passed in another build folder
     - the top held the GDS of slice-route-3
   * - goals
     - pass
     - 3 of 3
     - not read
   * - clocks
     - open
     - port register skew 71.1 ps at SS (18 of 1,471 over 45.5 ps), 63.3 ps at TT, 58.4 ps at FF, at
       ``u_order.u_flows.g_head[21].word[21]``; clock slew 173.0 ps at TT on 20 of 16,511 pins
       (``u_order.u_flows.g_head[124].word[0]``)
     - port skew 55.6 ps at SS; slew 341.9 ps on 8 pins
   * - ir
     - open
     - VDD 3.64% (25.5 mV at ``place23929``, 10.7 by 309.2 um), VSS 3.04% (21.3 mV at ``_90893_``, 134.7 by
       387.2 um) against 2.1%; VDD_SW passes
     - VDD 4.09%, VDD_SW 2.59%, VSS 3.54%

Own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift of the top (``scripts/scan_shift.py``)
     - pass, 304 s
   * - four-state reset of the routed top (``scripts/reset_four_state.py``)
     - pass, 301 s
   * - final-netlist simulation with slices 2 and 3 unknown (``scripts/final_netlist_sim.py``)
     - pass, 1,963 s
   * - clamp list against the UPF (``scripts/clamp_list.py``)
     - pass, 29 s

The setup miss is now led by the crossing from slice 2's isolation groups to the dispatch header bits, the class
that global route took onto M2 and M3 (top-place-15), with the tags unit next. Hold after extraction is within
8.5 ps of closing, against -43.8 ps on top-route-8, since the repair stage at global route repairs hold with
global-route parasitics. The slew misses halved. The IR drop's peak stays at a buffer in the band's south rows over
the pins of slice 0.
