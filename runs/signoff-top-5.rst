Release sign-off of the top
===========================

The routed top of top-route-8 (RTL change 3, flow at commit dfa88fc, copied to the ``base`` variant) was signed
off at commit dfa88fc, release 1.0, in two whole runs side by side on four jobs each:
``scripts/run_signoff.sh`` with ``SIGNOFF_STEPS=top`` and ``RECORD=1`` (``signoff run signoff/ppb_top.toml
--record``), and ``signoff run signoff/ppb_top.toml --release`` in a folder of its own. The pending list was read
as it stood at dfa88fc, with the rows of top-route-6, so "open" below means that a check failed and a row covered
it; the rows were rewritten with this run's figures afterwards. The verdicts::

   recorded run  SIGNOFF FAIL ppb_top (not signed off): 21 passed; failed: levels; open: routing, ir, drc, lvs,
                 slack, clocks, electrical  (3,900 s for drc, the last check)
   release run   SIGNOFF FAIL ppb_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks,
                 electrical, levels

The release run's record check passed, because the recorded run had written the top's figures to
``runs/signoff.csv`` minutes before it. The top's power over the sustained window is 232.1 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (top-route-8)
     - top-route-6 (signoff-top-3, signoff-top-4)
   * - lock, size, placement, design, structure, crossings, grid, parasitics, corners, macros, power, bench,
       coverage, rtl, gatesim, equiv
     - pass
     - the final netlist proves equal to the synthesised one and to the RTL, and the bench passes on the final
       netlist from three random starts and from all ones (24 of 24)
     - pass
   * - lvs
     - open
     - 67 shorts, no open
     - 75 shorts, no open
   * - ir
     - open
     - VDD 4.09% (28.6 mV at place22423, 10.1 by 309.2 um), VDD_SW 2.59% (18.2 mV at slice 3), VSS 3.54%
       (24.8 mV at place21988, 80.9 by 309.4 um) against 2.1%
     - VDD 5.04%, VDD_SW 2.43%, VSS 4.82%
   * - slack
     - open
     - func setup -328.0 ps at SS (4,598 of 35,360 endpoints), -32.0 ps at TT (203); hold -39.0 ps at SS (107),
       -36.3 ps at TT (258), -43.8 ps at FF (568), the same in ``func_half`` and ``shift``
     - setup -283.2 ps at SS, -84.5 ps at TT; hold -326.7 ps at SS, -287.9 ps at FF (not repaired)
   * - electrical
     - open
     - slew over 320 ps at 1,450 pins at SS (worst 882.3 ps), 749 at TT, 680 at FF; 2 outputs over 46.08 fF
     - 2,119 pins at SS, worst 780.5 ps
   * - routing
     - open
     - 604 shorts traced; 26 of 30 rule items fail with the router's markers (3,502 M5 end-of-line keep-out at
       the slices' pin edges)
     - 766 shorts, 5,211 markers
   * - clocks
     - open
     - port register skew 55.6 ps at SS (10 of 1,469 over 45.5 ps), 53.0 ps at TT, 50.1 ps at FF, at
       ``u_order.u_flows.g_head[49].word[7]``; clock slew 341.9 ps at TT on 8 of 16,511 pins, the ring reset
       synchronizers
     - 123.2 ps at SS (355 over); slew 207.2 ps on 3,956 pins
   * - exceptions, constrained, sdc (recorded run)
     - pass
     -
     - pass
   * - drc (recorded run)
     - open
     - 48 markers outside the stock classes on 267 of 1,333 windows: 34 M4.S.2, 6 M5.S.2, 2 M6.S.2, 5 V4 and
       1 V5 spacing, the printed ones near (35 to 40, 339 to 358 um); 323,322 markers in the 19 stock classes not judged
     - 26,608 markers (top-route-4)
   * - mutants, goals (recorded run)
     - pass
     -
     - pass
   * - levels (recorded run)
     - fail
     - the slice's report says FAIL (its release run, on ``ir``)
     - 

The worst setup path runs from ``u_order.u_advance.a3_word[4]`` to ``u_order.u_tags.waiting[3][248]``, the
class that global route first showed (top-place-12): long wires in the ordering unit that placement did not
foresee and that no repair after global route shortened. The worst hold paths are ``prs_key[128]`` into the
ingress skid at SS and the search response entries at FF, left by hold repair with placement parasitics (-15.2 ps
there). Both IR hot spots are placement buffers in the band's south rows above the pins of slice 0, where the
inbound header repeaters peaked in signoff-top-4; the drops are lower on this placement, and the difference was
not analysed.

In the recorded run the router-rule check of ``routing`` was killed for memory (exit -9) while both runs and the
own checks shared the machine; its other items and the release run's whole ``routing`` check ran.

Own checks
----------

``scripts/run_signoff.sh`` ran the project's own checks on the same databases at dfa88fc:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - final-sim
     - pass: random and all-ones starts, the power cycle of slices 2 and 3 mid-traffic, and the six self-tests
       each failing as they must
     - 1,038 s
   * - scan-top, reset-final, clamp-list
     - pass
     - 187, 178 and 15 s
   * - capture
     - pass
     - 986 s
   * - targets
     - fail: the tail table's clocks are 2.2 and 2.3 ps after the register mean at FF (must be early); all other
       targets pass, the slices within 30 ps of the top's registers at SS and FF
     - 121 s
   * - flat-timing
     - fail: func setup -328.0 ps at SS (4,559 endpoints), hold -49.1 ps at SS and -43.8 ps at FF, shift hold
       -43.1 and -43.6 ps
     - 553 s
   * - ir-stackup (run by hand once the recorded run's ``ir`` had ended)
     - fail: VDD 4.086%, VDD_SW 2.907%, VSS 3.541% of 0.7 V against 2.4% per rail
     - 

The first sign-off attempt on top-route-7 stopped at its functional failure (top-route-7). Two whole runs and
the own checks side by side needed more than the machine's 47 GB at that attempt, and a recorded run was killed
(out of memory); the runs above kept to four jobs each and two own-check lanes.
