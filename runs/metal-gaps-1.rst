M1 to M3 spacing over the whole die
===================================

The kit allows no two M1, M2 or M3 edges closer than 18 nm, whatever their lengths, since its rules for edges
of 36 nm or less ask for 25 to 31 nm. The flow's KLayout deck, which sign-off's ``drc`` check runs at both levels,
writes each of M1.S.1, M2.S.1 and M3.S.1 as a space check at 18 nm followed by
``not_interacting(edges.with_length(0..36.nm))``, so every marker that touches a short edge is dropped, and the
rules for short edges drop the markers that touch a long one. A gap under 18 nm between a short edge and a long
one, as beside a line end, a via's pad or a jog, is therefore reported by none of them. Sign-off also reads the deck on a sample of the die's 10 um windows
(a fifth of them at the top), which ``--seed`` draws anew.

The GDS of top-route-12 breaks these rules outside sign-off's default windows: M1.S.1 at (78.215, 329.597) and
(86.746, 332.983) um, M2.S.1 at (84.411, 338.931) um and M3.S.1 at (14.841, 331.536), (33.561, 348.399),
(87.165, 343.464), (77.841, 342.027) and (86.747, 346.124) um, with more expected near them.

The check
---------

``scripts/metal_gaps.py`` reads the whole GDS (drawn and pin shapes of M1, M2 and M3, merged, hierarchical), and
reports every pair of edges closer than 18 nm, measured between the edges themselves, with its place, its gap,
whether it touches an edge of 36 nm or less (the markers that the deck drops) and whether it lies inside a slice.
It fails on any such gap, and fails when it cannot read the layout or finds a layer empty. Its self-test
(``tests/cases/metal_gaps_cases.txt``) draws a clean case, six bad ones (long edges, wire ends, a line end, a pin
shape, a corner and a gap inside a slice) and a layout without M3, and runs in the landing checks. The sign-off
steps (``scripts/run_signoff.sh``) run it on the GDS of both levels.

.. code-block:: none

   self-test clean: ok, wanted pass, got pass
   self-test line_end: ok, wanted fail, got fail (... M2: 1 marker under 18 nm, 1 of them touching an edge of 36 nm or less ...)
   self-test no_m3: ok, wanted error, got error (no M3 layer (30/0) in the layout)
   METAL GAPS SELF-TEST PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Gaps under 18 nm on M1, M2, M3
     - Time
   * - the kit's gcd design through the stock flow (two threads), as a stock reference
     - 0, 0, 0
     - 1 s
   * - the slice of signoff-slice-5, rebuilt from synthesis in an empty build folder (``make slice-final
       slice-views-final THREADS=4 ROUTE_THREADS=8``, 0 router markers)
     - 0, 0, 0
     - 53 s
   * - the top (top-route-12)
     - not measured; see below
     -

The slice holds no gap under 18 nm. At 26 nm on the same GDS the check finds 1,037,701 pairs, all of 18.0 nm and
more: the legal gaps of 18 to 25 nm between long edges and the stock cells' own short-edge classes, which shows
that it reads every shape.

The top's GDS was not measured. This machine's build folder started empty, and the top's rebuild from synthesis
(2 h 41 min in top-route-12, twice that at this machine's routing speed, where the slice's detailed route took
2 h against 61 min) did not end in the time of this run. Up to global route it repeats top-route-12 exactly, so
the places above belong to the layout that the committed flow builds:

.. code-block:: none

   after the tree     worst slack max -80.22, worst slack min -21.56   (top-route-12: -80.2 ps, -21.6 ps)
   global route       total overflow 0, worst slack max -79.12         (top-route-12: 0, -79.1 ps)

The faults at the places above stand as a miss in ``signoff/pending``, with no count.

Cause
-----

Every place lies in the band's south rows at x = 14 to 88 um, y = 329 to 349 um, over slice 0's ``in_hdr`` pin
field, where top-route-12's detailed route stopped after six passes with 1,066 markers. The placed top of the
rebuild (3_place.odb, read with OpenROAD) puts the flow table's head registers and their multiplexers, the
ingress entries and the advance unit there, at 54% to 79% cell area in a 5 by 5 um box around each place. Four
of the eight places (14.841, 86.746, 86.747 and 87.165 um) lie inside a VSS strap of M7 (x = 14.728 to 15.272 and
86.728 to 87.272 um), where the M2 rails climb to M7 through via stacks, the class of top-route-12's 1,197 M3
shorts with the supply.

The routed slice, whose router ended with no marker, has no gap under 18 nm, and neither has the stock block.
This points to the markers that the top's detailed route leaves as the cause, rather than a rule that the router
does not know. It was not checked against the router's report, which this machine does not hold, so the gaps
close with the routing miss only as far as that reasoning goes.

Not run
-------

- ``metal_gaps.py`` on the top's GDS, and sign-off's ``--only drc`` on it.
- A layout change for the routing miss (a lower density in the band's rows over the pin fields, or more router
  passes): none was run.
