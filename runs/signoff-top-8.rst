Sign-off of top-route-11
========================

The routed top of top-route-11 was run through ``signoff run signoff/ppb_top.toml -j 10 --record`` at commit
96c8263, in a checkout of its own whose build folder held that top and the slice of slice-route-5, whose whole run
(SIGNOFF PASS) stands in the same folder. The own checks ran beside it on three jobs, and the ``func_half`` IR run
(``signoff run signoff/ppb_top_half.toml --only power,ir --out build/signoff/top.half -j 2``) on two. The top's run
ended in 65 minutes, ``drc`` last (3,858 s)::

   SIGNOFF FAIL ppb_top (not signed off): 22 passed; failed: clocks; open: routing, ir, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed only on its pending row (``nothing fails under the pending row ppb_top:clocks: remove the row``):
the port register skew and the clock slew now pass, and the row was removed. The run renewed the top's figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-11; top-route-10 in brackets)
   * - lock, size, placement, design, structure, bench, equiv, coverage, crossings, grid, macros, gatesim (24 of
       24), power, parasitics, corners, rtl, exceptions, constrained, sdc, mutants, levels, goals
     - pass
     -
   * - clocks
     - pass but for its pending row
     - port register skew and clock slew within their limits (top-route-10: skew 118.8 ps on 2 port registers)
   * - slack
     - open
     - func setup -166.1 ps at SS over 1,280 of 35,406 endpoints (-200.5 ps, 2,424), from ``_91829_`` to
       ``u_order.u_advance.a1_pending_len[1]``; func_half -166.1 ps over 1,066; hold -1.9 ps at FF over 6
       endpoints in ``u_search_rsp``'s arrival words, in every mode (top-route-10: hold met)
   * - electrical
     - open
     - 283 pins over 320 ps at SS, 115 at TT, 119 at FF, worst 568.3 ps at ``place20052/A`` (316, 122, 89;
       868.5 ps)
   * - lvs
     - open
     - 170 shorts, no open (164)
   * - routing
     - open
     - 4 of 37 rule items pass, 8,244 violations (8,041)
   * - drc
     - open
     - 3 of 18 rule items pass (266 M4.S.2, 60 M5.S.2, 55 V4.S.1-2-3, 39 M4.AUX.3 and others)
   * - ir
     - open
     - VDD 3.82% at ``place21873`` (10.2, 309.2 um), VDD_SW 2.61% at the pins of slice 3, VSS 3.67% at
       ``place21479`` (80.6, 309.4 um) against 2.1% (3.67%, 2.61%, 3.71%)
   * - ``func_half`` ir (``ppb_top_half``, 223.9 mW)
     - open
     - VDD 2.55% at slice 1's pins, VSS 2.78% at the tail table, against 2.1%; VDD_SW off (its figure repeats
       func's)

Own checks on the same databases (``scripts/run_signoff.sh``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift of the top
     - pass, 347 s
   * - four-state reset of the routed top
     - pass, 322 s
   * - clamp list against the UPF
     - pass, 26 s
   * - at-speed capture
     - pass, 2,047 s
   * - flat timing
     - fail: func and func_half setup -166.1 ps at SS (1,252 and 1,067 endpoints); hold -1.9 ps at FF in func and
       func_half (7 endpoints), -1.3 ps in shift (1 endpoint)
   * - physical targets
     - fail: the head table's clock pins +5.1 ps and the tail table's +16.0 ps after the register mean at SS
       (+6.2 and +16.7 ps at FF), where the SRAMs must be early
   * - IR stack-up of both levels
     - fail: VDD 3.82%, VDD_SW 2.81% (slice 3), VSS 3.67% against 2.4%
   * - final-netlist simulation with slices 2 and 3 unknown
     - still running when this record was written; its result is not recorded here

The drop maps of the top (``runs/ir_top_VDD.png``, ``runs/ir_top_VSS.png``) were drawn from this run's instance
voltages by ``scripts/drop_map.py``. Both rails peak in the band's south rows over the ``in_hdr`` pin field of
slice 0, the same rows that carry the router's markers. The power recorded by this run was not examined.

The worst setup path is now the advance unit's pending length, whose clock arrives about 143 ps later at its launch
than at its capture flop (top-place-19): the tree's spread, not the logic, is the cause. The crossing from slice 2
to the dispatch header bits, which led top-route-10, no longer leads.
