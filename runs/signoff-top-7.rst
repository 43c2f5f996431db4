Sign-off of top-route-10
========================

The routed top of top-route-10 was run through ``signoff run signoff/ppb_top.toml -j 10 --record`` at commit
25c433d, in a checkout of its own whose build folder held that top and the slice of slice-route-5. The slice's
whole run (``signoff run signoff/ppb_slice.toml --record``) ran first in the same folder and ended ``SIGNOFF PASS
ppb_slice: 28 passed``. The own checks ran beside the top's run on three jobs.

The top's run ended in 60 minutes, ``drc`` last (3,584 s)::

   SIGNOFF FAIL ppb_top (not signed off): 21 passed; failed: levels; open: routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` failed only on its pending row: ``nothing fails under the pending row ppb_top:levels: remove the row``.
With the slice's run in the same build folder the level check passes, and the row was removed. The run renewed the
top's figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-10)
   * - lock, size, placement, design, structure, bench, coverage, mutants, crossings, equiv, rtl, grid, macros,
       gatesim (24 of 24), power, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     -
   * - levels
     - pass but for its pending row
     - the slice's run in the same folder judged the GDS that the top holds
   * - slack
     - open
     - func setup -200.5 ps at SS over 2,424 of 35,404 endpoints (``u_slice2/out_hdr[72]`` to
       ``u_dispatch_out.tmd_hdr[72]``), func_half -121.4 ps (``u_order.u_advance.a3_word[9]`` to
       ``u_order.u_tags.waiting[2][255]``); hold met everywhere
   * - electrical
     - open
     - slew over 320 ps at 316 pins at SS, 122 at TT, 89 at FF, worst 868.5 ps at ``_66804_/A1``
   * - clocks
     - open
     - port register skew 118.8 ps at SS, 80.8 ps at TT, 59.4 ps at FF on 2 of 1,469 port registers
       (``u_order.u_flows.g_head[54].word[2]``); clock slew passes
   * - lvs
     - open
     - 164 shorts, no open
   * - routing
     - open
     - 4 of 35 rule items pass, 8,041 violations (3,744 M5 end-of-line keep-out)
   * - drc
     - open
     - 3 of 18 rule items pass (126 M4.S.2, 16 M4.S.1, 16 M5.S.2, 11 M4.AUX.3 and others)
   * - ir
     - open
     - VDD 3.67% (``place21705``), VDD_SW 2.61% (pins of slice 3), VSS 3.71% (``clkbuf_leaf_348_clk_regs``)
       against 2.1%

Own checks on the same databases (``scripts/run_signoff.sh``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift of the top
     - pass, 286 s
   * - four-state reset of the routed top
     - pass, 338 s
   * - clamp list against the UPF
     - pass, 35 s
   * - at-speed capture
     - pass, 1,548 s
   * - final-netlist simulation with slices 2 and 3 unknown
     - pass, 1,940 s
   * - flat timing
     - fail: func setup -185.2 ps at SS (2,363 endpoints), func_half -121.4 ps; hold -6.2 ps at SS on 2 endpoints,
       -1.5 ps at FF in func and func_half and -3.5 ps in shift, on 4 endpoints each
   * - physical targets
     - fail: the head table's clock pins 8.9 ps after the register mean at SS and 5.8 ps at FF; the level
       alignment within 10.2 ps at both corners
   * - IR stack-up of both levels
     - fail: VDD 3.67%, VDD_SW 2.81% (slice 3), VSS 3.71% against 2.4%

Flat hold misses by up to 6.2 ps where sign-off, on the slice's Liberty, finds hold met, which is the margin the
slice's own hold figure (+8.3 ps at FF) had to cover. The power recorded by this run and the drop maps were not
examined, and ``func_half`` IR was not run on this route.
