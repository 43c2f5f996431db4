Top sign-off, second whole run
==============================

`signoff run signoff/ppb_top.toml -j 8 --record`, signoff 1.6d, at commit 6f0f7cb, on the detail-routed top of
top-route-4 (two router passes, 286,740 violations left), all three modes at SS, TT and FF. Verdict: SIGNOFF FAIL, 11 checks passed, 9 failed only on their
pending rows, 9 open, 4 not applicable. The run took about 57 minutes on eight cores, most of it in `drc` (3,232
s, on 236 of 1,178 windows) and `routing` (2,499 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, placement, design, structure, bench, equiv, coverage, rtl, mutants, levels, goals
     - pass
     - the routed final netlist equals the synthesized one and the RTL register by register; mutants 28 of 30
       and 20 of 20 of control; the slice's own run passes (signoff-slice-3); 1,000 headers per 1,000 cycles and a
       head advance of 4 cycles
   * - gatesim, crossings, parasitics, corners, macros, power, exceptions, constrained, sdc
     - pass, but for their pending rows
     - each of these checks failed only on its row in the pending list, which nothing failed under any more; the
       rows are removed. Gate-level runs pass on the synthesized and the final netlist, every crossing is taken
       by a listed scheme, slices 2 and 3 reach VDD_SW, and extraction, power and the timing checks of the
       constraints run.
   * - size
     - open
     - 50,443 logic cells against 45,000 (57,641 at synthesis, 30,000 planned)
   * - slack
     - open
     - func setup -534.8 ps at SS over 9,129 of 34,793 endpoints, worst from `u_ingress.view_slot[15]` to the
       clock-gate enable of `u_search_req.g_entry[3]`; -140.7 ps at TT; output setup -72.2 ps at `tmd_valid`;
       hold -124.6 ps at SS (166 endpoints, worst from `u_slice1/free_slot[7]`), -51.7 ps at TT, -81.7 ps at FF
       (709 endpoints)
   * - electrical
     - open
     - 1,416 pins over the 320 ps slew limit at SS (worst 754 ps at a clamp gate of slice 3), 681 at TT, 617 at FF
   * - clocks
     - open
     - port register skew 104.2 ps at SS against 45.5 ps (1,017 of 1,474 port registers over); clock slew 109.4 ps
       at TT against 60 ps on 62 register clock pins
   * - routing
     - open
     - every one of 74,910 signal nets connected; 41 of 45 rule items fail, with 117,689 router-rule markers in
       the tiles checked (shorts, end-of-line keep-out, cut spacing tables, metal spacing, end of line)
   * - drc
     - open
     - 26,608 markers outside the stock classes on 236 of 1,178 windows, where the router left violations (M4
       horizontal spacing 6,472, M5 vertical spacing 4,241, M4 and M6 spacing, bends on M4 to M6); no V6 spacing
       marker, since the grid's 78 nm cut pitch; the GDS holds every wire, via and cell of the database
   * - lvs
     - open
     - 546 shorts (VDD with VSS and with signal nets among them), 2 opens: the VDD_SW port shape at the south
       edge does not reach `u_slice2/VDD`, and `u_slice2/VSS` does not reach the top's VSS
   * - grid
     - open
     - VSS: 2,000 pins and shapes cut off, the followpin rails of the always-on rows do not reach the VSS straps;
       VDD_SW: one M7 shape 32 nm tall at the south edge cut off
   * - ir
     - open
     - VDD 11.29% (79 mV at the tail table SRAM) against the top's 2.1% share; VDD_SW and VSS are not in one piece
   * - frozen, rebuilt, antenna, faults, record
     - not applicable
     - nothing frozen, no rebuilt view, no antenna rules in the kit, no planted fault; the record was written by
       this run (17 figures, among them 208.4 mW on the workload)

The timing figures rest on parasitics extracted from a route that still has 107,294 shorts, and the SRAM and
slice paths on typical-only or abstract views, so they are estimates of what closure faces, not of the design.

The grid's VSS fault was already in the floorplan's grid: `check_power_grid -net VSS` fails on the placed
database of top-route-4 (before the ECO stage built the grid again) and passes on VDD. The flow's final report
stopped on it once (`runs/top-route-4.rst`).
