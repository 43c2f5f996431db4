Sign-off of the routed top of top-route-6
=========================================

``signoff run signoff/ppb_top.toml`` was run on the routed top of top-route-6 (flow at commit 87920bf, copied to
the ``base`` variant) in four parts side by side, each with its own output folder and three jobs: ``--only
layout``, ``--only timing``, ``--only lvs`` and ``--only logic``. ``drc`` was left out, as it took 54 of 57
minutes of the last whole run; the function checks (lock, design, bench, coverage, mutants) run in CI and passed
there on b1b5ef9. Each part ends SIGNOFF PARTIAL, which is not a sign-off. The pending list was read as it stood
at the start (rows of top-route-4), so an open item below means that a check failed and a row covered it, not
that the row's figures hold.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-6)
     - top-route-4 (signoff-top-2)
   * - size, structure, equiv, crossings, rtl
     - pass
     - the copied clock gates prove equal to the synthesised netlist and to the RTL
     - pass
   * - placement, macros, power
     - pass
     -
     - pass
   * - grid
     - pass (only the stale pending row failed)
     - every supply pin on its net, each rail in one piece
     - VSS in pieces (2,000 pins), one VDD_SW stub
   * - lvs
     - open
     - 75 shorts, no open
     - 546 shorts, 2 opens
   * - ir
     - open
     - VDD 2.70% (18.9 mV at the north edge of slice 0), VDD_SW 2.43% (17.0 mV at slice 3), VSS 3.01%
       (21.1 mV in the band's north) against 2.1%
     - VDD 11.29%, others not measured
   * - slack
     - open
     - func setup -302.4 ps at SS (6,981 endpoints), -215.0 ps at TT; hold -326.7 ps at SS, -287.9 ps at FF
       (2,707 endpoints), not repaired
     - setup -534.8 ps, hold -124.6 / -81.7 ps
   * - electrical
     - open
     - 2,119 pins over 320 ps at SS, worst 780.5 ps
     - 1,416 pins, worst 754 ps
   * - corners, parasitics
     - pass
     -
     - pass

The worst setup path runs from slice 2's ``out_valid`` through its clamp to the dispatch output register
``tmd_hdr`` at the east end; in ``func_half`` (slices 2 and 3 off) it is a flow count update in the ordering unit
(-283.2 ps). Every worst hold path is a scan input of the ring station's counters, since hold was not repaired
(``TOP_HOLD_REPAIR=0``). Slew is worst at a clock pin of a ring station gate copy (696.2 ps), on the gates moved
onto the registers' tree, which the committed flow no longer does (TOP_CLOCK_GATES_JOIN = 0).

Stack-up of both levels (``scripts/ir_stackup.py --top-dir build/signoff/top.layout/ir``), at the workload's power,
against 2.4% per rail (3% at 1.25 times peak)::

   rail    part          top mV  slice mV  total mV  total %
   VDD     top cells     18.892     0.000    18.892    2.699
   VDD     u_slice0       7.813     1.999     9.812    1.402
   VDD     u_slice1      16.653     1.999    18.652    2.665
   VDD_SW  u_slice2       7.891     1.999     9.890    1.413
   VDD_SW  u_slice3      17.021     1.999    19.020    2.717
   VSS     top cells     21.073     0.000    21.073    3.010
   VSS     u_slice0      14.693     1.965    16.658    2.380
   ir_stackup: FAIL (3 misses)

The clamp list (``scripts/clamp_list.py``) passes on this top: 556 of 556 outputs of slices 2 and 3 clamped as
the UPF asks, none buffered ahead of its clamp (279 were on top-route-4).

Routing, from the layout part: none of the 67,636 signal nets is open; 766 shorts and 5,211 router-rule markers
remain, as the router left them (3,304 M5 end-of-line keep-out, 796 M3 shorts, most of them signal wires on the
``VDD`` rails).

Own checks on this top, run beside the sign-off parts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_targets.py``
     - pass, 0 misses: slices' registers -4.6 to +21.7 ps from the top's at SS and +2.5 to +16.6 ps at FF
       (within 30 ps; 100 to 107 ps on top-route-4), SLVT 11.6% in the top, channels 9.996 and 9.990 um, keep-out
       clear, top clock insertion 447.4 to 663.9 ps at SS
   * - ``scripts/scan_shift.py``
     - pass, 49 of 49 chains of the top (16,360 of 16,381 flops on chains)
   * - ``scripts/reset_four_state.py``
     - pass
   * - ``scripts/clamp_list.py``
     - pass, 556 of 556
   * - ``scripts/flat_timing.py``
     - fail, 8 misses: func setup -283.2 ps at SS (6,656 endpoints), hold -326.7 ps at SS and -287.9 ps at FF,
       shift hold -84.6 ps at SS and -164.2 ps at FF
   * - ``scripts/final_netlist_sim.py``
     - pass in 1,653 s, one run from an all-ones start (seed 1) with the power cycle of slices 2 and 3 mid-traffic;
       its six self-tests fail as they should
   * - ``scripts/capture_sim.py``
     - not finished when this record was written

The timing part's ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` checks had not ended when this record
was written, so the port register skew and clock slew of this top are not measured; the pending row
``ppb_top:clocks`` still carries the figures of top-route-4. ``drc`` was not run.
