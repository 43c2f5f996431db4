Input ports out of clock-gate enables
=====================================

This is the second RTL change after the freeze at 521e684. Its reason is the top's timing after the tree. Run
ring3b (commit 1f67f68, placement parasitics, SS, no repair after the tree) missed setup by 195.2 ps, and the
routed top of top-route-6 by 302.4 ps. An endpoint count over every failing endpoint of ring3b, by start unit,
end unit and pin kind, gave these classes at the top (count, worst slack in ps)::

   setup failing endpoints 3759
   setup prs_valid -> u_ingress.u_head_gate icg.ENA                                 32   -195.2
   setup srq_ready -> u_search_req.u_output_gate icg.ENA                             8   -173.6
   setup tmd_ready -> u_dispatch_out.g_entry[0] icg.ENA                             15   -161.1
   setup u_order.u_enqueue -> u_order.u_flows icg.ENA                              115   -151.2
   setup u_order.u_advance -> u_order.u_ready icg.ENA                              129   -150.7
   setup tmd_ready -> u_dispatch_out.g_entry[8] icg.ENA                             16   -147.9
   setup prs_valid -> u_ingress D                                                  411   -133.4
   setup prs_valid -> u_ingress.u_spare_gate icg.ENA                                32   -130.2

Cause
-----

Three handshake inputs reached clock-gate enables. The ingress skid's head and spare gates took the push
(``prs_valid`` and ``prs_ready``) together with the pop logic, and ``prs_valid`` also selected the head entry's
442 data inputs. The request queue's output gate took ``srq_ready``. The dispatch FIFO's entry gates took
``tmd_ready`` through the bypass test, because a header that could go straight to the ``tmd_*`` register was
not written into the FIFO. An input has 909 - 320 = 589 ps for setup and wire on the parser side and less on the
others, and a gate is clocked ahead of its registers and needs 75 to 88 ps of enable setup at SS, so these paths
failed first.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - ``ppb_ingress``
     - The skid is a two-entry FIFO with read and write pointers. The entry at the write pointer is written in
       every cycle in which ``prs_ready`` is 1, since it is free then, and a push only advances the pointer.
       ``prs_valid`` reaches the count, the write pointer and ``prs_ready``. The same-flow hold compares both
       entries and the read pointer picks the result, so the pop path gains no entry select.
   * - ``ppb_search_req``
     - The ``srq_*`` register has no clock gate. It loads when a request is waiting and ``srq_valid`` is 0 or
       ``srq_ready`` is 1, and holds through its multiplexer otherwise.
   * - ``ppb_dispatch_out``
     - Every arriving header is written into the FIFO entry at the write pointer, so the entry gates take only
       registers. A header that goes straight on to the ``tmd_*`` register advances both pointers and leaves
       its entry free. The ``tmd_*`` register has no clock gate, as for ``srq_*``.

The first version (commit c93dc9a, run rtl2a) kept gates on the two output registers, enabled whenever a word
was waiting, with the hold multiplexer behind them. Its output registers were clocked about 90 ps ahead of the
register mean, so ``srq_ready`` missed by 100.7 ps (181 endpoints) and ``tmd_ready`` by 35.2 ps (101
endpoints). The gates were taken off in commit 3994e0c (run rtl2b), on the reading that the gate copies made
the registers early. rtl2b shows that they are early without a gate too, as port registers are, so taking the
gates off gained nothing measurable there (-94.1 and -51.9 ps in rtl2b) and costs the clock power of 459 flops
that are now clocked in every cycle.

Nothing changes at the ports, so the Champagne-PPB interface document stands, and no latency changes. Every
row of the latency table (Champagne-PPB specification, section Latency) stands, and the twelve bench runs
print the same figures and the same header and cycle counts as before the change (``headers_per_kcycle``
1000, ``head_advance_cycles`` 4, 3,221 headers in 6,357 cycles in the workload run).

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check, at 3994e0c
     - Result
   * - ``make sim``, twelve runs
     - 12 of 12 end in ``BENCH PASS``
   * - sign-off ``lock``, ``design``, ``bench``
     - pass, 16 of 16 bench items
   * - sign-off ``coverage``
     - pass, lines 99.9% (694 of 695), branches 99.6% (241 of 242), the same ready FIFO branch uncovered
   * - sign-off ``mutants``
     - pass, 28 of 30 and 20 of 20, with the two survivors of mutants-2 (clamp scan bit and action store write
       enable of slice 2) and no new one. The draw took seven mutants in the changed units and all were caught.
   * - ``top-synth`` step, against the early views of a slice placed from the same checkout
     - pass in 786 s, 57,253 cells and 412 clock gates. The log's only warning is the stage report's
       wire-load estimate (EST-0027).
   * - four-state reset simulation (``scripts/reset_four_state.py``) on the RTL's own synthesis
     - pass, no control output unknown after either power-on reset case, and the three cases without a full
       reset show unknowns as expected

Timing and area
---------------

rtl2a and rtl2b ran the committed top flow from synthesis through the tree with setup and hold repair off after
the tree, on four threads and against the routed slice's views, as ring3b did. ring3b took its placement from
ring3 (commit 3cee4c9), and the placement scripts have not changed since. Figures are at SS with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ring3 / ring3b
     - rtl2a (c93dc9a)
     - rtl2b (3994e0c)
   * - placed, worst setup
     - -81.1 ps
     - -62.1 ps
     - -56.3 ps
   * - placed, setup TNS
     - -14,291 ps
     - -13,576 ps
     - -12,437 ps
   * - tree, worst setup
     - -195.2 ps
     - -232.7 ps
     - -160.2 ps
   * - tree, setup TNS
     - -167,381 ps
     - -359,383 ps
     - -155,362 ps
   * - tree, failing setup endpoints
     - 3,759
     - 5,560
     - 3,670
   * - tree, worst hold
     - -81.1 ps
     - -70.0 ps
     - -73.5 ps
   * - tree, failing hold endpoints
     - 1,813
     - 1,983
     - 1,484

The classes of rtl2b after the tree, from the same endpoint count::

   setup failing endpoints 3670
   setup u_order.u_advance -> u_order.u_ready icg.ENA                              129   -160.2
   setup u_ingress -> u_search_req.g_entry[1] icg.ENA                                8   -137.3
   setup u_clamp2.g_group[8] -> u_dispatch_out D                                   161   -126.6
   setup u_order.u_enqueue -> u_order.u_flows icg.ENA                              127   -126.3
   setup u_order.u_advance -> u_order.u_ready D                                     18   -104.3
   setup u_ingress -> u_search_req.g_entry[2] icg.ENA                                8    -96.6
   setup u_ring.u_ctrl_sync -> u_search_rsp.g_entry[7] icg.ENA                       4    -96.4
   setup srq_ready -> u_search_req D                                               182    -94.1
   setup u_clamp3.g_group[8] -> u_dispatch_out D                                    45    -93.6
   ...
   setup tmd_ready -> u_dispatch_out D                                              44    -51.2

.. list-table::
   :header-rows: 1

   * - Class (setup after the tree)
     - ring3b
     - rtl2b
   * - ``prs_valid`` to a clock-gate enable
     - 64 endpoints, -195.2 ps
     - none
   * - ``prs_valid`` to a flop
     - 411 endpoints, -133.4 ps
     - none failing, worst +129.8 ps (``skid_count``)
   * - ``srq_ready`` to a clock-gate enable
     - 8 endpoints, -173.6 ps
     - none
   * - ``srq_ready`` to a flop
     - 4 endpoints, -32.5 ps
     - 182 endpoints, -94.1 ps
   * - ``tmd_ready`` to a clock-gate enable
     - 156 endpoints, -64.4 to -161.1 ps
     - none
   * - ``tmd_ready`` to a flop
     - not among the 41 worst classes
     - 44 endpoints, -51.2 ps (150 with a failing path from the port)

No input port reaches a clock-gate enable any more, and ``prs_valid`` passes with margin. ``srq_ready`` and
``tmd_ready`` still fail at their output registers, whose hold selects fan out to 178 and 281 flops. The
selects cannot be narrower, because every output flop must either load or hold on the ready of that cycle.
The worst paths show that these port registers are clocked at 477 and 486 ps, about 90 ps ahead of the
register mean of 573.1 ps from which the external delays are counted (the port register skew of the pending
list), and that synthesis put one gate before the select's buffer tree and two after it::

   srq_ready (in)  1080.6   input buffer 42.9   OA21x2 69.2   two buffers 90.5   OA211x2 86.3   AOI21x1 23.3
   data arrival 1421.6, required 1327.5, slack -94.1 (srq_tag[8], clocked at 476.8 ps)

The worst setup is now in the ordering unit, which this change leaves alone. Its classes moved by up to 106 ps
between rtl2a and rtl2b on the same ordering RTL (``u_order.u_enqueue`` to the flow gates -232.7 and -126.3
ps), because the gate copies of the tree land at different depths from one placement to the next. A single
tree therefore does not resolve changes of a few tens of picoseconds elsewhere in the top. The request queue's
entry gates behind the ingress pop (``u_ingress`` to ``u_search_req.g_entry``) went from -99.2 to -137.3 ps
although the logic of that path did not change, for the same reason, with the gate copy clocked 157 ps ahead of the
``view_slot`` register that starts the path.

The flow's synthesis gives 57,253 cells and 54,954.2 um2 for the whole design with the slices and macros, against
57,641 cells and 54,909.8 um2 for the RTL of 59df31f (main build folder, base variant), so the top's own
logic shrinks by 388 cells and grows by 44.4 um2. It has 16,383 flops (two more, the skid pointers) and 412
clock gates (two fewer). Placed and after the tree, the top's own cells without tap cells, slices and macros
compare as follows.

.. list-table::
   :header-rows: 1

   * - Top's own cells
     - ring3 / ring3b
     - rtl2b
   * - placed
     - 63,876 cells, 10,941.1 um2
     - 63,190 cells, 10,927.9 um2
   * - after the tree
     - 68,171 cells, 11,742.0 um2
     - 67,461 cells, 11,725.4 um2

The count stays far under the top's limit of 100,000 cells.

Not measured
------------

Routing, sign-off timing with extracted parasitics, the fast corner, setup and hold repair after the tree,
gate-level and final-netlist simulation, equivalence, the scan shift simulation and flat timing were not run
on this change, and no early sign-off was run on its netlist. The figures above come from single placements
and trees and carry the variation described above. ``srq_ready`` and ``tmd_ready`` still miss setup at their
output registers (-94.1 and -51.9 ps in rtl2b), which is open.
