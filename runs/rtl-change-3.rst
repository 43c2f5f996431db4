Late signals out of the ordering and search queue gate enables
==============================================================

This is the third RTL change after the freeze at 521e684, and it goes on from the second. Its reason is the top's
timing after the tree. Run rtl2b (commit 3994e0c, placement parasitics, SS, no repair after the tree) missed
setup by 160.2 ps with a TNS of -155,362 ps over 3,670 endpoints. Its worst classes, from the endpoint count of
rtl-change-2 (count, worst slack in ps)::

   setup u_order.u_advance -> u_order.u_ready icg.ENA                              129   -160.2
   setup u_ingress -> u_search_req.g_entry[1] icg.ENA                                8   -137.3
   setup u_clamp2.g_group[8] -> u_dispatch_out D                                   161   -126.6
   setup u_order.u_enqueue -> u_order.u_flows icg.ENA                              127   -126.3
   setup u_order.u_advance -> u_order.u_ready D                                     18   -104.3
   setup u_ingress -> u_search_req.g_entry[2] icg.ENA                                8    -96.6
   setup u_ring.u_ctrl_sync -> u_search_rsp.g_entry[7] icg.ENA                       4    -96.4
   setup srq_ready -> u_search_req D                                               182    -94.1

Cause
-----

Four groups of clock gates took an enable that settles late in the cycle. Each entry gate of the ready-flow FIFO
took its write, which counted the advance push of A3, and that push comes from the 1,024-to-1 select of the next
done bit. The gates of the flow counts and pending heads took a decode of the E2 and A3 flows, and the pending
heads also took the empty test, a 128-to-1 read of the counts. The request queue's entry gates took the
ingress pop, and the response queue's entry gates took the drop rules, which read ``slice_off`` from the ring's
control synchronizer on the far side of the die. A gate is clocked about 83 ps ahead of its registers and its
enable needs 75 to 88 ps of setup at SS, so such an enable loses about 160 ps against a flop's data input.

The write pointer, phase and level of the ready-flow FIFO (the 18 flops of the D class) added the advance push
into a sum of three pushes, so the late bit went through a whole adder.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``ppb_order_ready_fifo``
     - A flow is at most once in the FIFO, so the entry at the write pointer is always free, the next one while
       the level is at most 127 and the one after while it is at most 126. These entries are loaded with their
       phase words in every cycle in which they are free, and the pushes only advance the pointer. The gates
       take the write pointer's decode and the registered level. The pointer, phase and level are summed from
       the wake and enqueue pushes with and without the advance push, and ``advance_valid`` picks one.
   * - ``ppb_order_flows``
     - A one-hot row decode of 128 flops is registered from E1 and A2 and equals the E2 and A3 writes of the
       next cycle. It clocks the count rows (with reset, as before). A pending-head row is loaded on every row
       write while its valid bit is 0, because the row is not read until the bit is set, and only the valid bit
       takes the empty test.
   * - ``ppb_order_enqueue``, ``ppb_order_advance``, ``ppb_order``
     - ``e1_valid``, ``e1_flow``, ``a2_valid`` and ``a2_flow`` are brought out to the flow tables.
   * - ``ppb_search_req``
     - The entry at the write pointer is loaded in every cycle in which the queue has room, and ``req_push``
       only moves the pointer and the count.
   * - ``ppb_search_rsp``
     - Every arrival is written into the first free entry, and the drop rules only decide whether its valid
       bit is set. The gates take ``arrival_valid`` and the valid bits, all flops.

Nothing changes at the ports, so the Champagne-PPB interface document stands, and no latency changes. Every row
of the latency table (Champagne-PPB specification, section Latency) stands. An assertion in the flow tables
checks in every cycle that the registered row decode equals the E2 and A3 writes.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check, at eabb07b
     - Result
   * - ``make sim``, twelve runs
     - 12 of 12 end in ``BENCH PASS`` with the figures of main: ``headers_per_kcycle`` 1000,
       ``head_advance_cycles`` 4, 3,221 headers in 6,357 cycles in the workload run
   * - sign-off ``lock``, ``design``, ``bench``
     - pass
   * - sign-off ``coverage``
     - pass, lines 99.9% (700 of 701), branches 99.6% (251 of 252), the same ready FIFO branch uncovered
   * - sign-off ``mutants``
     - pass, 27 of 30 (one more proved equivalent by the tool) and 20 of 20, with the two survivors of
       mutants-2 and one new survivor, described below
   * - ``top-synth`` step, against the early views of a slice placed from the same checkout
     - pass in 666 s with the slice's placement, 58,837 cells and 412 clock gates
   * - ``early-top`` step, early sign-off on that synthesis
     - pass (lock, exceptions, constrained, sdc), with the notes of a netlist run (scan outputs not yet
       driven, no slice Liberty in this work folder)
   * - four-state reset simulation (``scripts/reset_four_state.py``) on the RTL's own synthesis
     - pass in 228 s, no control output unknown after any of the three power-on reset cases, and the three
       cases without a full reset show unknowns as expected

The draw put six mutants on lines that this change wrote (the row decode, the phase sum with the advance
push, a response queue gate enable and three ready FIFO gate enables), and five were caught. The new survivor
is ``room_two`` of the ready FIFO stuck at 1, which loads the entry after the write pointer
even when the FIFO holds all 128 flows. That entry is then the one at the read pointer, and the word loaded
into it is the advance word ``a3_flow``. No stimulus at the ports can show the mutant, because that word is
always the head's own flow. A1 to A3 load the FIFO head in every cycle whether or not it is popped, and a FIFO
that holds every flow has had no pop in the three cycles before, since a flow popped then would still be in A1
to A3. The bench reaches a full FIFO in the random run, in the phase with the traffic manager mostly stalled. A
probe added to a copy of the design for this check only counted 3,940 cycles there with the level at 128 and no
pop, and in none of them did the loaded word differ from the head. The same probe found 141 cycles at level 127
in which the word that ``room_three`` stuck at 1 would load differs from the head, so that mutant would change
the head in the bench.

``make model`` was not run, because the Murphi models describe the tables and their ports cycle by cycle and
not how the entries are clocked, and neither changes.

Timing and area
---------------

rtl3 ran the committed top flow from synthesis through the tree with setup and hold repair off after the tree,
on four threads and against the routed slice's views, as rtl2b did. Figures are at SS with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - rtl2b (3994e0c)
     - rtl3 (eabb07b)
   * - placed, worst setup
     - -56.2 ps
     - -56.7 ps
   * - placed, setup TNS
     - -12,437 ps
     - -161 ps
   * - placed, failing setup endpoints after repair
     - 1,440
     - 7
   * - tree, worst setup
     - -160.2 ps
     - -87.1 ps
   * - tree, setup TNS
     - -155,362 ps
     - -88,040 ps
   * - tree, failing setup endpoints
     - 3,670
     - 3,092
   * - tree, worst hold
     - -73.5 ps
     - -86.2 ps
   * - tree, failing hold endpoints
     - 1,484
     - 1,272

The worst placed endpoint of both runs is ``u_slice3/scan_in``, which this change does not touch. The worst
hold paths of rtl3 run from ``prs_hdr`` into the ingress skid, which is unchanged, and hold was not repaired.
The classes of rtl3 after the tree, from the same endpoint count::

   setup failing endpoints 3092
   setup tmd_ready -> u_dispatch_out D                                             182    -87.1
   setup u_slice0 -> u_dispatch_out D                                               10    -73.6
   setup srq_ready -> u_search_req D                                               180    -71.3
   setup u_order.u_advance -> u_order.u_flows D                                    656    -69.3
   setup u_order.u_advance -> u_order.u_tags D                                     509    -61.9
   setup u_order.u_enqueue -> u_order.u_tags D                                     514    -56.9
   setup u_order.u_enqueue -> u_order.u_context D                                  902    -53.6
   setup u_order.u_enqueue -> u_order.u_advance D                                   18    -45.7
   setup u_slice2 -> u_dispatch_out D                                               20    -41.9
   setup u_order.u_advance -> u_order.u_ready D                                     17    -39.1
   ...

No clock-gate enable fails any more. The worst enable slack of each changed group after the tree:

.. list-table::
   :header-rows: 1

   * - Class (setup after the tree)
     - rtl2b
     - rtl3
   * - ``u_order.u_advance`` to the ready FIFO gates
     - 129 endpoints, -160.2 ps
     - none failing, worst +93.2 ps
   * - ``u_order.u_enqueue`` to the flow gates
     - 127 endpoints, -126.3 ps
     - none failing, worst +57.0 ps
   * - ``u_ingress`` to the request queue gates
     - 32 endpoints, -84.6 to -137.3 ps
     - none failing, worst +277.2 ps
   * - ``u_ring.u_ctrl_sync`` to the response queue gates
     - 12 endpoints in the 41 worst classes, -35.5 to -96.4 ps
     - none failing, worst +331.5 ps
   * - ``u_order.u_advance`` to the ready FIFO flops
     - 18 endpoints, -104.3 ps
     - 17 endpoints, -39.1 ps

The worst path into the ready FIFO now ends at ``write_ptr`` and starts at the A3 context word, which
addresses the done select. The report's lines (fanout, cap, slew, delay, time)::

                      593.8  593.8   clock network delay (propagated)
     2    2.2   38.6   70.6  664.4 v u_order.u_advance.a3_word[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    4.3   33.7   81.8 1246.3 ^ _88302_/Y (AO22x2_ASAP7_75t_SL)
     1    0.8   14.5   26.0 1446.7 v _88482_/Y (OA21x2_ASAP7_75t_SL)
                      501.1 1410.1   clock network delay (propagated)
                             -39.1   slack (VIOLATED)

The class from ``u_order.u_advance`` into the count rows' data inputs (656 endpoints, -69.3 ps) was not among
rtl2b's 41 worst classes, and rtl2a had it at 1,384 endpoints and -160.6 ps on the same count logic. Its worst
path runs from ``a3_flow`` through the 128-to-1 count read and the decrement into a row clocked at 479.8 ps, 114
ps ahead of the launching register. That logic is unchanged, and its spread between runs is of the size
described in rtl-change-2 (up to about 100 ps on identical RTL). The classes that now lead (``tmd_ready`` and
``srq_ready`` into their output registers, slice outputs into the dispatch FIFO) are outside this change.

Synthesis gives 58,837 cells against 57,253 for rtl2b. The top's own logic has 16,511 flops (128 more, the
row decode) and 412 clock gates, as before. Placed and after the tree, the top's own cells without tap
cells, slices and macros compare as follows.

.. list-table::
   :header-rows: 1

   * - Top's own cells
     - rtl2b
     - rtl3
   * - placed
     - 63,190 cells, 10,927.9 um2
     - 63,310 cells, 10,887.6 um2
   * - after the tree
     - 67,461 cells, 11,725.4 um2
     - 67,559 cells, 11,682.5 um2

Clock power rises a little, because the request queue entry at the write pointer (177 flops) is clocked in
every cycle with room, and up to three ready FIFO entries of 7 flops each are clocked in every cycle. Power was
not measured.

Not measured
------------

Routing, sign-off timing with extracted parasitics, the fast corner, setup and hold repair after the tree,
gate-level and final-netlist simulation, equivalence, the scan shift simulation, flat timing and power were
not run on this change.
The figures come from a single placement and tree and carry the variation described in rtl-change-2.
``tmd_ready`` (-87.1 ps) and ``srq_ready`` (-71.3 ps) still miss at their output registers, which is open.
