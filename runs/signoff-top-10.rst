Sign-off of top-route-13
========================

The routed top of top-route-13 (RTL change 6, flow of e81888b) was run through ``signoff run signoff/ppb_top.toml
-j 8 --record`` (``scripts/run_signoff.sh`` with ``SIGNOFF_STEPS=top`` and ``RECORD=1``) at commit e81888b, in the
build folder that holds it and the rebuilt slice of signoff-slice-5, with signoff 1.6d. The own checks ran beside
it, each in a ``scripts/run_signoff.sh`` of its own, and the ``func_half`` IR run and the checks that read sign-off's
results after it. The run took 1 h 29 min::

   SIGNOFF FAIL ppb_top (not signed off): 21 passed; failed: clocks, levels; open: routing, ir, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-13; top-route-12 in brackets)
   * - lock, size, placement, design, structure, grid, bench, crossings, equiv, coverage, parasitics, corners,
       power, macros, gatesim, rtl, exceptions, constrained, sdc, mutants, goals
     - pass
     -
   * - clocks
     - fail
     - 24 of 25 items pass: port register skew and clock-pin slew at every corner (port register skew 60.7 ps at
       SS on 2 port registers, clock slew 70.9 ps at TT on 5 clock pins). The 25th item fails because the pending
       row ``ppb_top:clocks`` covers nothing; the row is removed.
   * - slack
     - open
     - func setup -126.0 ps at SS over 721 of 35,378 endpoints (-167.0 ps, 514), from
       ``u_order.u_ready.read_ptr[0]`` to ``u_order.u_advance.a1_pending_len[6]``; func_half -126.0 ps over 486;
       hold -0.2 ps at FF on 1 endpoint in every mode, ``u_order.u_enqueue.e2_len[1]`` to
       ``u_order.u_flows.g_head[110].word[11]`` (met)
   * - electrical
     - open
     - 363 pins over 320 ps at SS, 148 at TT, 139 at FF, worst 556.7 ps at ``place21982/A`` (367, 191, 188;
       541.6 ps)
   * - lvs
     - open
     - 120 shorts, no open (134)
   * - routing
     - open
     - 4 of 37 rule items pass (4 of 40), 6,317 violations (7,505)
   * - drc
     - open
     - 3 of 18 rule items pass (3 of 19): 176 M4.S.2, 42 M6.S.2, 32 M5.S.2, 22 M4.AUX.3, 18 M4.S.1, 13 M6.AUX.3,
       12 M6.S.1, 6 V3.S.2, 3 V3.W.1, 2 each of M5.AUX.3, M7.S.2 and V3.S.1 (270 M4.S.2, 74 M5.S.2, 36 M6.S.2, 33
       M4.AUX.3, 24 M4.S.1)
   * - levels
     - fail
     - the build folder held no sign-off run of the slice, so no run of its own had judged the slice's GDS (passed)
   * - ir
     - open
     - VDD 4.01% at ``place20742`` (10.2, 309.2 um), VSS 3.02% at ``place20519`` (45.7, 309.4 um); VDD_SW passes
       at 0.00% (4.12%, 3.33%, 2.61%)

In this run sign-off's power check gave each of the four slices 0 W (its ``instances.tsv``), and the top's power
came to 77.7 mW against 233.0 mW in signoff-top-9. Sign-off takes each slice copy's power from the slice's own
sign-off run under the build folder ('signoff help levels'), and this build folder, rebuilt on a new machine, held
none; the same gap fails ``levels``. ``VDD_SW`` feeds only slices 2 and 3, so its drop reads 0.00% and passes, and
the ``VDD`` and ``VSS`` figures leave out the slices' own current, so they do not compare with signoff-top-9's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - M1 to M3 gaps over the whole die (``scripts/metal_gaps.py``)
     - fail, 383 gaps under 18 nm (3 on M1, 125 on M2, 255 on M3), each on a router spacing marker (top-route-13)
   * - scan shift (``scripts/scan_shift.py``)
     - pass, 49 chains over 1,073 cycles, 16,494 of the top's 16,525 flops on chains and 31 excluded, 8 slice
       chains of 5,429 flops (437 s)
   * - four-state reset (``scripts/reset_four_state.py``)
     - pass, 8 of 8 cases as expected (596 s)
   * - final-netlist simulation (``scripts/final_netlist_sim.py``)
     - pass, random and all-ones starts, each with ``VDD_SW`` on and off at power-up (3,516 s)
   * - clamp list (``scripts/clamp_list.py``)
     - pass, 556 of 556 gates clamped as the UPF asks (46 s)
   * - at-speed capture (``scripts/capture_sim.py``)
     - pass (2,411 s)
   * - flat timing (``scripts/flat_timing.py``)
     - fail, func setup -125.9 ps at SS over 721 endpoints, func_half over 485; hold -0.2 ps at FF on 1 endpoint in
       func and func_half (1,331 s)
   * - physical targets (``scripts/check_targets.py``)
     - pass, 0 misses: head table -29.1 and -29.7 ps, tail table -27.5 ps against the register mean at SS (-20.4,
       -21.0 ps at FF), context SRAMs -29.0 to -32.6 ps, slices -27.0 to -7.1 ps at SS and -25.7 to +1.5 ps at FF
       from the top's registers, SLVT 10.4% of the top's cells, channels 9.996 and 9.990 um, keep-out empty (260 s)
   * - IR stack-up (``scripts/ir_stackup.py``)
     - fail, VDD 4.01% and VSS 3.02% against 2.4%, from this run's top figures, which leave out the slices' power

The ``func_half`` IR run (``signoff run signoff/ppb_top_half.toml --only power,ir``) was started after the main run
and stopped, since without the slice's own run it would leave out the slices' power too. A sign-off run of the
slice (``signoff run signoff/ppb_slice.toml``, not recorded) then ran in the same build folder and ended SIGNOFF PASS
(29 passed), and the top's ``levels``, ``power`` and ``ir`` checks and the ``func_half`` run were started again after
it, each with an ``--out`` of its own. With the slice's run in place the top's power reads 233.2 mW, ``levels``
passes, and ``ir`` reads ``VDD`` 4.13% (28.9 mV at ``place20742``), ``VDD_SW`` 2.61% (18.3 mV at slice 3's pins) and
``VSS`` 3.38% (23.7 mV at ``place20519``), against 4.12%, 2.61% and 3.33% on top-route-12. ``func_half`` reads
``VDD`` 2.55% at slice 1's pins and ``VSS`` 2.81% at the tail table (2.55% and 2.81%; 2.78% on top-route-11). The
IR stack-up was not run again on these figures.
