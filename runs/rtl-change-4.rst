Ready inputs as the last select before the port registers
=========================================================

This is the fourth RTL change after the freeze at 521e684, and it goes on from the second and third with no
latency change. Its reason is the top's timing after the tree with RTL change 3. In run rtl8 (placement
parasitics, SS, no repair after the tree) the worst setup paths start at the two ready inputs and end at the port
registers that they hold::

   tmd_ready (in) -> u_dispatch_out.held[5] / tmd_hdr[23] D      -87.0 / -85.1 ps
   srq_ready (in) -> u_search_req.srq_key[128] D                  -71.3 ps  (many srq_key bits -50 to -61)

A typical path of rtl8 (incremental delay, time)::

    360.00  949.19  input external delay
     53.73 1005.96  input887/Y (BUFx2)            tmd_ready input buffer
     71.12 1077.07  _81928_/Y (NOR2x1)
     74.74 1151.82  _81929_/Y (AO21x2)
     58.96 1210.78  place18627/Y (BUFx10, fanout 49)
     95.25 1306.03  place18625/Y (BUFx2, fanout 16)
     88.18 1394.21  _84990_/Y (OR4x1)
     51.87 1446.08  _84991_/Y (OA21x2)
                    u_dispatch_out.tmd_hdr[23] D, required 1361.86, slack -84.25

Cause
-----

Both output registers loaded when a word was waiting and the port's valid was 0 or its ready was 1 (``take`` in
``ppb_dispatch_out``, ``load`` in ``ppb_search_req``). Synthesis made that condition the registers' enable and
folded it into the word's own logic, so ``tmd_ready`` passed three gates before the select's buffer tree of about
300 flops and two after it. The count, read pointer and reservation count took the ready through their adders.
In the synthesized netlist of RTL change 3 (ideal clocks, slow corner, the flow's constraints) ``tmd_ready`` passed
nine cells to ``count[3]`` (NOR2, OR2, AO21, two AND3, INV, NAND2, XNOR2, AND2) and seven to nine cells to the
``tmd_*`` flops. The input budget leaves about 400 ps for this logic, and the port registers are clocked about
100 ps ahead of the register mean.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``ppb_late_select`` (new, library)
     - A 2:1 multiplexer of any width in a module with the ``keep_hierarchy`` attribute, which the flow's
       synthesis honours when it flattens the design. The kit has no multiplexer cell, so each bit is mapped to
       an AND2 and an AO21, with one inverter of the select for the module.
   * - ``ppb_dispatch_out``
     - The next ``tmd_*`` word for a ready of 1 is the FIFO or arrival word when one is waiting and the held
       word otherwise. For a ready of 0 it is the held word while ``tmd_valid`` is 1 and the same word as for a
       ready of 1 while it is 0. ``tmd_ready`` picks one of the two through ``ppb_late_select``. The valid flop,
       the count and the read pointer are formed and picked in the same way. Both sums of the reservation count
       ``held`` and both room tests for ``out_room`` are formed ahead of ``tmd_ready``, which picks one. The
       write pointer has no ready in it and is unchanged.
   * - ``ppb_search_req``
     - The same for the ``srq_*`` word, ``srq_valid``, the count and the read pointer, picked by ``srq_ready``.
   * - testbench
     - After every core reset the engine sends responses from ``rst_n`` falling to the end of cycle 1, which
       must earn no credit (described below).

The first version (commit ca623d7, run rtl9) selected with the register's load condition, the ready ORed with
the inverted valid, so the ready passed the OR gate before its tree. The attribute held on the first synthesis,
which kept the five select modules, each with its own statistics. After the tree ``tmd_ready`` no
longer failed, but ``srq_ready`` still missed by 68.3 ps at 168 endpoints, and the OR gate took 70.7 ps of that
path::

   500.0 1083.9  input external delay
    42.7 1129.3  input805/Y (BUFx2)
    70.7 1200.0  _84310_/Y (OR2x2, 19.3 fF)
    79.0 1279.0  u_search_req.u_word_select/place23030/Y (BUFx6f, fanout 38)
    70.8 1349.8  u_search_req.u_word_select/place23027/Y (BUFx3, fanout 24)
    32.3 1382.1  u_search_req.u_word_select/_468_/Y (AND2x2)
    23.3 1405.5  u_search_req.u_word_select/_469_/Y (AO21x2)
                 u_search_req.srq_key[64] D, clocked at 475.4 ps, slack -68.3

The second version (commit 7e10b82, run rtl10) takes the ready itself as the select and forms the choice for a
cleared valid from registers, as described in the table above.

Nothing changes at the ports, so the Champagne-PPB interface document stands. Every row of the latency table
(Champagne-PPB specification, section Latency) stands, and the twelve bench runs print the same figures, header
counts and cycle counts as on main.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check, at 2b89a0c
     - Result
   * - ``make sim``, twelve runs
     - 12 of 12 end in ``BENCH PASS``, and every log equals that of main apart from the line number of
       ``$finish`` (``headers_per_kcycle`` 1000, ``head_advance_cycles`` 4, 3,221 headers in 6,357 cycles in
       the workload run)
   * - sign-off ``lock``, ``design``, ``bench``
     - pass
   * - sign-off ``coverage``
     - pass, lines 99.9% (702 of 703), branches 99.6% (255 of 256), the same ready FIFO branch uncovered
   * - sign-off ``mutants``
     - pass, 27 of 30 (one more proved equivalent) and 20 of 20, with the three survivors of RTL change 3 and no
       new one
   * - ``top-synth`` step, against the early views of a slice placed from the same checkout
     - pass in 656 s, 60,471 cells and 412 clock gates, with the same warnings as for RTL change 3

The first mutant run, on the first version, drew a control mutant that the bench let through: the response register's
valid bit in ``ppb_search_rsp`` not cleared by the core reset. A response sampled at the end of cycle 1 then
counts as an arrival in cycle 2, is dropped in the quiet period and earns a credit, against the interface
document (section Reset behaviour). The bench never sent a response in that window, because its engine zeroes
its credits while ``rst_n`` is low and gets the first new one at cycle 18. The engine now sends responses
(random tags, its random sequence unchanged) at every edge while ``rst_n`` is low and in cycle 1, standing for an
engine that has not yet seen the reset. That mutant, built by hand, fails the four runs tried (workload, core_reset,
late_engine, headers) at their power-on reset (``credit pulse at edge 5 after reset release``), the original RTL passes every run with unchanged figures, and the mutant run
at 199e16c caught 20 of 20 control mutants. The draws took three mutants on lines that this change wrote (the
request count sum, the read pointer choice and the select of ``ppb_late_select``), and all were caught.

Timing and area
---------------

rtl9 and rtl10 ran the top flow of this branch from synthesis through the tree with setup and hold repair off
after the tree, on four threads and against the routed slice's views, as rtl3 did. The branch carries the flow
changes of main since then (scan input hold buffers, the port register option and the ECO route), which act
only with hold repair, the option or routing, so these runs take the flow of rtl3. Figures are at SS with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - rtl3 (eabb07b)
     - rtl9 (ca623d7)
     - rtl10 (7e10b82)
   * - placed, worst setup
     - -56.7 ps
     - -24.6 ps
     - -69.7 ps
   * - placed, setup TNS
     - -161 ps
     - -150 ps
     - -311 ps
   * - tree, worst setup
     - -87.1 ps
     - -88.5 ps
     - -104.1 ps
   * - tree, setup TNS
     - -88,040 ps
     - -53,620 ps
     - -53,631 ps
   * - tree, failing setup endpoints
     - 3,092
     - 2,317
     - 2,610
   * - tree, worst hold
     - -86.2 ps
     - -86.1 ps
     - -84.1 ps
   * - tree, failing hold endpoints
     - 1,272
     - 2,141
     - 1,638

The worst placed endpoint of all three runs is a scan input of ``u_slice3``. The worst setup after the tree is
outside the changed units in both new runs (``u_clamp2`` into the ``tmd_*`` register in rtl9,
``u_core_reset_sync`` into the flow count gates in rtl10), and the worst hold paths run from ``prs_*`` into the
ingress skid, as before. The changed classes after the tree, from the endpoint count of the record of RTL change 2,
with the failing paths from the two ready inputs summed:

.. list-table::
   :header-rows: 1

   * - Class (setup after the tree)
     - rtl3
     - rtl9
     - rtl10
   * - ``tmd_ready`` to ``u_dispatch_out``
     - 182 endpoints, -87.1 ps
     - none failing, worst +14.0 ps
     - 46 endpoints, -16.2 ps
   * - ``srq_ready`` to ``u_search_req``
     - 180 endpoints, -71.3 ps
     - 168 endpoints, -68.3 ps
     - 26 endpoints, -31.7 ps
   * - failing paths from ``tmd_ready`` and ``srq_ready``, TNS
     - 377 endpoints, -11,896 ps
     - 168 endpoints, -6,762 ps
     - 82 endpoints, -966 ps
   * - slices and clamps to ``u_dispatch_out``
     - 34 endpoints, -73.6 ps
     - 77 endpoints, -88.5 ps
     - 75 endpoints, -58.1 ps

The worst ``tmd_ready`` path of rtl10 has the input buffer, the select's inverter, one buffer and the AO21 of the
multiplexer, and the inverter's net takes most of it::

   360.0  948.4  input external delay
    44.2  997.7  input887/Y (BUFx12, fanout 52)
   210.2 1207.9  u_dispatch_out.u_word_select/_344_/Y (INVx11, fanout 26, 42.0 fF, slew 146.7)
   115.1 1323.0  u_dispatch_out.u_word_select/place26207/Y (BUFx2, fanout 19)
    42.2 1365.3  u_dispatch_out.u_word_select/_810_/Y (AO21x2)
                 u_dispatch_out.tmd_hdr[45] D, clocked at 492.4 ps, slack -16.2

The ready paths are now only buffering and one multiplexer, and what fails in them is wire and the early clock of
the port registers (96 ps ahead of the register mean in rtl10), which repair after the tree acts on. The setup TNS
fell by about 34,400 ps in both runs, of which the ready paths give 5,100 ps in rtl9 and 10,900 ps in rtl10. The
rest is the spread of the ordering classes from one tree to the next that the record of RTL change 2 describes.

The slices' data reach the ``tmd_*`` register through the choice of the next word and the multiplexer, one or two
gates more than the merged enable, so that class grew. Its worst path in rtl10 starts at a clamp's isolation flop
clocked at 630.2 ps and ends at a ``tmd_hdr`` flop clocked at 497.5 ps.

In the synthesized netlist (ideal clocks, slow corner, the flow's constraints) the cells from the ready input to
the flop, the synthesis buffers included, and the worst slack are these.

.. list-table::
   :header-rows: 1

   * - From, to
     - rtl3
     - rtl9
     - rtl10
   * - ``tmd_ready``, ``tmd_*``
     - 7 to 9, +218.1 ps
     - 5 to 6, +352.7 ps
     - 4 to 5, +369.7 ps
   * - ``tmd_ready``, valid, count, read pointer
     - 3 to 9, +201.1 ps
     - 5, +364.3 ps
     - 3, +378.6 ps
   * - ``tmd_ready``, ``held``, ``out_room``
     - 3 to 6, +227.8 ps
     - 3, +418.1 ps
     - 3, +397.4 ps
   * - ``srq_ready``, ``srq_*``
     - 5 to 6, +117.4 ps
     - 4 to 5, +235.5 ps
     - 3 to 4, +240.1 ps
   * - ``srq_ready``, valid, count, read pointer
     - 2 to 6, +152.6 ps
     - 4, +236.5 ps
     - 3, +239.7 ps

Synthesis gives 60,471 cells and 55,220.7 um2 for rtl10 against 58,837 cells and 55,032.3 um2 for rtl3 (59,142
cells for rtl9). The select modules hold 1,070 cells, and rtl10 adds the choice for a cleared valid ahead of
each of the 459 output word flops. The flop and clock gate counts do not change. Placed and after the
tree, the top's own cells without tap cells, slices and macros compare as follows.

.. list-table::
   :header-rows: 1

   * - Top's own cells
     - rtl3
     - rtl9
     - rtl10
   * - placed
     - 63,310 cells, 10,888 um2
     - 63,629 cells, 10,932 um2
     - 65,284 cells, 11,100 um2
   * - after the tree
     - 67,559 cells, 11,683 um2
     - 67,889 cells, 11,727 um2
     - 69,542 cells, 11,895 um2

Not measured
------------

Routing, sign-off timing with extracted parasitics, the fast corner, setup and hold repair after the tree,
gate-level and final-netlist simulation, equivalence, the scan shift simulation, the four-state reset
simulation, flat timing and power were not run on this change, and no early sign-off was run on its netlist. The
figures come from single placements and trees and carry the variation described in the record of RTL change 2. The tree classes ``tmd_ready`` (-16.2 ps, 46 endpoints) and ``srq_ready``
(-31.7 ps, 26 endpoints) of rtl10 and the slice data into the ``tmd_*`` register (-58.1 ps) remain open.
