Sign-off of top-eco-3b
======================

The routed top of top-eco-3b (top-route-13 with the flavour ECO of commit 20707cf, RTL change 6) was run through
``signoff run signoff/ppb_top.toml -j 8 --record`` (``scripts/run_signoff.sh`` with ``SIGNOFF_STEPS=top`` and
``RECORD=1``) at commit 20707cf, in the build folder that holds it, the rebuilt slice of signoff-slice-5 and the
slice's own sign-off run (SIGNOFF PASS), with signoff 1.6d. The own checks ran beside it, each in a
``scripts/run_signoff.sh`` of its own, and the ``func_half`` IR run and the checks that read sign-off's results after
it. The run took 1 h 26 min::

   SIGNOFF OPEN ppb_top (not signed off): 23 passed; open: routing, ir, drc, lvs, slack, electrical; not
   applicable: frozen, antenna, rebuilt, faults, record

No check fails; six stay open on their pending rows. The layout's metal is that of top-route-13: only the masters of
434 cells differ, so the routing, drc, lvs and metal-gap figures repeat signoff-top-10's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-eco-3b; top-route-13 of signoff-top-10 in brackets)
   * - lock, placement, size, design, structure, grid, crossings, bench, equiv, coverage, macros, gatesim, power,
       parasitics, corners, exceptions, constrained, clocks, sdc, rtl, mutants, levels, goals
     - pass
     - ``clocks`` 24 of 24 items (24 of 25: the stale pending row); ``levels`` with the slice's run in the build
       folder (failed: no slice run); power 233.3 mW (77.7 mW without the slices, 233.2 mW once they were in)
   * - slack
     - open
     - 61 of 63 items: func and func_half setup -126.0 ps at SS over 716 and 483 of 35,378 endpoints, from
       ``u_order.u_ready.read_ptr[0]`` to ``u_order.u_advance.a1_pending_len[6]`` (-126.0 ps, 721 and 486); hold
       met in every mode and corner, worst +2.8 ps at FF, +9.7 ps at TT and +17.0 ps at SS, on the scan input of
       ``u_ring.u_ctrl_sync.sync_out[5]`` (-0.2 ps at FF on 1 endpoint)
   * - electrical
     - open
     - 10 of 19 items: 194 pins over 320 ps at SS, 137 at TT, 134 at FF, in every mode, worst 541.9 ps at
       ``place21982/A`` (363, 148, 139; 556.7 ps)
   * - lvs
     - open
     - 120 shorts, no open (120)
   * - routing
     - open
     - 4 of 37 rule items pass, 6,317 violations (the same)
   * - drc
     - open
     - 3 of 18 rule items pass, with the same markers (176 M4.S.2, 42 M6.S.2, 32 M5.S.2, 22 M4.AUX.3, 18 M4.S.1,
       13 M6.AUX.3, 12 M6.S.1, 6 V3.S.2, 3 V3.W.1, 2 each of M5.AUX.3, M7.S.2 and V3.S.1); the deck ran on 267 of
       the die's 1,333 windows. No M1.S.1, M2.S.1 or M3.S.1 item is reported.
   * - ir
     - open
     - VDD 4.154% at ``place20742`` (10.2, 309.2 um), VDD_SW 2.610% at the pins of slice 3, VSS 3.387% at
       ``place20519`` (45.7, 309.4 um) (4.13%, 2.61%, 3.38% with the slices' power)

Against signoff-top-10, the flavour swaps meet hold at every corner, bring the slew pins at SS below top-route-11's
283, and leave ``clocks`` passing. The slew pins at TT and FF stay over
top-route-11's 115 and 119: the nets left over are those whose wire alone makes the slew (``runs/top-eco-3.rst``).
The 424 drivers put in SLVT raise the VDD drop by 0.02 points at the same cell.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass (411 s)
   * - four-state reset (``scripts/reset_four_state.py``, routed top)
     - pass (530 s)
   * - final-netlist simulation (``scripts/final_netlist_sim.py``)
     - pass, random and all-ones starts, each with ``VDD_SW`` on and off at power-up (2,923 s)
   * - clamp list (``scripts/clamp_list.py``)
     - pass (36 s)
   * - at-speed capture (``scripts/capture_sim.py``)
     - pass (1,770 s)
   * - physical targets (``scripts/check_targets.py``)
     - pass, 0 misses: SLVT 11.0% of the top's cells (10.4%) and 8.4% over the block; head and tail tables -29.1 to
       -29.7 and -27.5 ps against the register mean at SS; channels 9.996 and 9.990 um; keep-out empty
   * - flat timing (``scripts/flat_timing.py``)
     - fail, func setup -125.9 ps at SS over 716 endpoints (TNS -18,983.7 ps), func_half over 482; hold met in every
       mode, worst +2.8 ps at FF (-0.2 ps)
   * - IR stack-up (``scripts/ir_stackup.py``)
     - fail, VDD 4.154%, VDD_SW 2.809%, VSS 3.387% against 2.4%, the slices' power included
   * - metal gaps (``scripts/metal_gaps.py``)
     - fail, 383 gaps under 18 nm (3 on M1, 125 on M2, 255 on M3, closest 2.0 nm), as on top-route-13; self-test
       as expected

The ``func_half`` run (``signoff run signoff/ppb_top_half.toml --only power,ir --out build/signoff/top.half``, 223.7
mW) gives ``VDD`` 2.55% at the pins of slice 1 and ``VSS`` 2.81% at the tail table, against 2.1% (the same as on
top-route-13; 2.78% ``VSS`` on top-route-11).

CI (``.ci/run`` with an empty HOME) passed 12 of 12 steps on a clean clone of 20707cf in 29 minutes, beside this run.
