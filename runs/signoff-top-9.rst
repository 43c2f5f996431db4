Sign-off of top-route-12
========================

The routed top of top-route-12 (RTL change 6) was run through ``signoff run signoff/ppb_top.toml -j 10 --record``
(``scripts/run_signoff.sh`` with ``SIGNOFF_STEPS=top`` and ``RECORD=1``) at commit 6ab4703, in the build folder
that holds it and the rebuilt slice of signoff-slice-5. The own checks ran beside it, and the ``func_half`` IR run
(``signoff run signoff/ppb_top_half.toml --only power,ir``) after it. A first start of the run stopped at once,
because the slice's typical view had not been written in that folder (``make slice-views-final`` does not write
it; ``make all`` does). It was written and the run started again. The run took 33 minutes::

   SIGNOFF FAIL ppb_top (not signed off): 22 passed; failed: clocks; open: routing, ir, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed because it has no pending row: it passed on top-route-11 and its row was removed. Its two misses
now stand in ``signoff/pending``. The crossing check judged the new entries of RTL change 6 (the clamps'
isolation registers set by ``rst_n``, and the ``SLICE_STATUS`` copies crossing with the snapshot) and passed, 9 of
9 items. Gate-level simulation passed 24 of 24 on the synthesized and the routed netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-12; top-route-11 in brackets)
   * - lock, size, placement, design, structure, bench, equiv, coverage, crossings, grid, macros, gatesim, power,
       parasitics, corners, rtl, exceptions, constrained, sdc, mutants, levels, goals
     - pass
     -
   * - clocks
     - fail
     - port register skew 60.7 ps at SS on 2 of 1,467 port registers (``u_ingress.skid_count[0]``), clock slew
       70.9 ps at TT on 5 clock pins (``u_order.u_flows.g_head[94].word[2]``); (both passed)
   * - slack
     - open
     - func setup -167.0 ps at SS over 514 of 35,378 endpoints (-166.1 ps, 1,280), from
       ``u_order.u_ready.read_ptr[2]`` to ``u_order.u_advance.a1_pending_tag[9]``; func_half -167.0 ps over 434;
       hold met in every mode (-1.9 ps at FF over 6 endpoints)
   * - electrical
     - open
     - 367 pins over 320 ps at SS, 191 at TT, 188 at FF, worst 541.6 ps at ``place18742/A`` (283, 115, 119;
       568.3 ps)
   * - lvs
     - open
     - 134 shorts, no open (170)
   * - routing
     - open
     - 4 of 40 rule items pass, 7,505 violations (8,244)
   * - drc
     - open
     - 3 of 19 rule items pass (270 M4.S.2, 74 M5.S.2, 36 M6.S.2, 33 M4.AUX.3, 24 M4.S.1 and others)
   * - ir
     - open
     - VDD 4.12% at ``place20733`` (10.0, 309.2 um), VDD_SW 2.61% at the pins of slice 3, VSS 3.33% at
       ``place20519`` (45.7, 309.4 um) (3.82%, 2.61%, 3.67%)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass, 49 chains over 1,073 cycles, 16,494 of the top's 16,525 flops on chains and 31 excluded (the 18
       isolation registers among them), 8 slice chains of 5,429 flops
   * - four-state reset (``scripts/reset_four_state.py``)
     - pass, 8 of 8 cases as expected, ``half_clock_late`` (``VDD_SW`` off, ``clk`` from 100 ns) with no unknown
       clamp or control output, ``half_no_reset`` failing as meant
   * - final-netlist simulation (``scripts/final_netlist_sim.py``)
     - pass, random and all-ones starts, each with ``VDD_SW`` on and off at power-up (1,726 s)
   * - clamp list (``scripts/clamp_list.py``)
     - pass, 556 of 556 gates clamped as the UPF asks, each enabled by the net that its strategy names
   * - at-speed capture (``scripts/capture_sim.py``)
     - pass, the isolation registers off the chains and loading from the isolation synchronizer (1,154 s)
   * - flat timing (``scripts/flat_timing.py``)
     - fail, func setup -167.0 ps at SS over 513 endpoints, func_half over 429; hold met, worst +1.5 ps at FF
   * - physical targets (``scripts/check_targets.py``)
     - fail, head table clock +14.4 ps and tail table +25.0 ps after the register mean at SS (+7.3 and +18.0 ps at
       FF); the context SRAMs 15 to 17 ps early and the slices within 19.3 ps of the top's registers
   * - IR stack-up (``scripts/ir_stackup.py``)
     - fail, VDD 4.12%, VDD_SW 2.81%, VSS 3.33% against 2.4%

The ``func_half`` run (VDD_SW off over the half run's stretch, 223.6 mW) gives ``VDD`` 2.55% at the pins of slice 1
and ``VSS`` 2.81% at the tail table, against 2.1% (2.55% and 2.78% on top-route-11).

The random start of the final-netlist simulation, which stopped at cycle 1,138 on ``scan_out`` bit 40 in the
placed trial of RTL change 6, passes on this routed top. The cause of that unknown in the placed trial was not
traced.
