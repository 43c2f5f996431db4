Flow counts read one stage ahead
================================

This is the fifth RTL change after the freeze at 521e684. It changes ``ppb_order_flows`` alone and moves no cycle
at its ports or at the top's. Its reason is the flow-count class of run top-place-15.

Cause
-----

In variant ``a`` of top-place-15 (the committed flow on the views of slice-route-5, SS, global-route parasitics
before repair) 1,154 setup endpoints fail in the flow-count rows (``u_order.u_flows.g_count[*].word``) and the
enqueue's empty test. The worst path of that class after the tree::

   u_advance.a3_flow[1]                    clocked at 595.0 ps
     A3 select of count over 128 flows
     a3_count - 1
   u_order.u_flows.g_count[93].word[8] D   clocked at 483.6 ps, 19 cells

The counts of the flows in E2 and A3 were selected out of the 128 rows in the E2 and A3 cycle itself. The select
of ``e2_flow`` fed ``e2_empty``, about 10 of the 13 gate levels from ``e2_flow`` to the empty test, and
``e2_count_next``. The select of ``a3_flow`` fed ``a3_successor`` and ``a3_count_next``. Both next counts go to
the D pins of every row.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``ppb_order_flows``
     - The count of ``e1_flow`` and that of ``a2_flow`` are selected out of the rows in E1 and A2 and registered
       as ``e2_count`` and ``a3_count`` (11 bits each). A read of a flow that the E2 or A3 of the same cycle
       writes takes the written value, the E2 value ahead of the A3 value as in the rows, and a read in reset
       gives 0. ``e2_empty``, ``a3_successor``, ``e2_count_next`` and ``a3_count_next`` take the registers. The
       E1 and A2 flow decoders are shared with the registered row decode. A new assertion compares each register
       with the row of its flow whenever the stage is valid.
   * - ``ppb_order``, ``ppb_order_enqueue``, ``ppb_order_advance``
     - unchanged

The registers are exact because the stage registers behind them have no stall, hold or enable. ``e2_valid``,
``e2_flow``, ``a3_valid`` and ``a3_flow`` are loaded from E1 and A2 at every edge, and reset clears only the valid
bits. The rows change only at the edge that loads the registers, by the writes that the forwarding takes, so each
register equals its flow's row in E2 and A3. The E2 write never meets an E1 read of its own flow while enqueues of
a flow are four cycles apart, and the A3 write never meets an A2 read of its own flow, since a flow is in the
advance once. Both are forwarded all the same, so that the read does not rest on these rules.

The E2 definition of an empty flow and every row of the latency table (Champagne-PPB specification, section
Latency) stand. The Ordering pipeline document describes the read in its sections Storage, Head advance,
Enqueue pipeline, Port schedule and Assertions.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check, at e0048e9
     - Result
   * - ``make sim``, twelve runs
     - 12 of 12 end in ``BENCH PASS`` with no ``$error``, and every log equals that of main apart from
       Verilator's closing lines (``headers_per_kcycle`` 1000, ``head_advance_cycles`` 4, 3,221 headers in 6,357
       cycles in the workload run)
   * - sign-off ``lock``, ``design``, ``bench``
     - pass, 2 of 2, 14 of 14 and 16 of 16 items (85 s)
   * - sign-off ``mutants``
     - pass, 27 of 30 (one more proved equivalent) and 20 of 20 (604 s), with the three survivors of RTL
       change 4 and no new one
   * - sign-off ``coverage``
     - pass, lines 99.86% (713 of 714), branches 99.63% (267 of 268), the same ready FIFO branch uncovered
   * - both registers against their rows in every cycle outside reset, valid or not, twelve runs
     - 12 of 12 end in ``BENCH PASS`` with no mismatch
   * - the A3 write not forwarded into the E1 read
     - the new assertion fails in the random run (1,464 ns) and the collide run (1,069 ns, a registered count of
       2 for flow 7 against the row's 1), and the workload and single_flow runs do not reach the case

The last two checks were run on copies of the module made for them alone, the first with the valid term taken
out of the new assertion. The three sign-off steps ran as ``make test`` (3 passed, 0 failed). The survivors are
``room_two`` of the ready FIFO stuck at 1, ``u_clamp2.pass[0]`` stuck at 1 and ``u_slice2.action_valid`` stuck at
1. One mutant of the draw fell on the new read (bit 3 of the E1 select inverted), and the single_flow run caught
it.

Depth
-----

The module was mapped alone with yosys 0.69, read by ``read_slang`` with assertions ignored as the flow reads it,
then ``synth -flatten`` and ``abc -D 909`` onto the ASAP7 RVT cells at SS with the flow's excluded cells. The
table counts cells on the longest path from a flop or an input port of the module, since the flow inputs come
from flops in the callers.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - main (8faa99d)
     - e0048e9
   * - count rows D (``g_count[*].word``)
     - 10 to 12 cells
     - 7 to 9 cells
   * - ``e2_empty``
     - 10
     - 6
   * - ``a3_successor``
     - 11
     - 3
   * - ``pending_valid`` D
     - 12
     - 8
   * - ``e2_count`` and ``a3_count`` D
     - none
     - 9
   * - flops
     - 4,736
     - 4,758
   * - combinational area
     - 779.8 um2
     - 789.3 um2

Mapped to plain two-input gates (``abc -g simple``) the rows' D take 12 to 20 gates instead of 18 to 26,
``e2_empty`` 10 instead of 17 and ``a3_successor`` 5 instead of 21.

The worst path to a row now starts at ``a3_flow`` or ``e2_flow``. It passes the compare of the two flows for the
same-flow case (3 cells), the increment with its select (5 cells) and the row's AND-OR::

   e2_flow[3] -> INVx1 -> AO22x1 -> OR4x1 -> OA211x2 -> AND3x1 -> AND2x2 -> NOR2x1 -> OA21x2 -> AO32x1
              -> g_count[*].word D

The 128-flow select now ends at the ``e2_count`` and ``a3_count`` registers, which are not behind a clock gate.

Not measured
------------

The top was not synthesized, placed or routed with this change, so the 1,154 failing endpoints, the clock of the
gated rows against the advance registers and the area at the top are not measured. Gate-level and final-netlist
simulation, equivalence, the scan shift simulation, the four-state reset simulation and the pipeline model were not
run. The compare of the two flows remains ahead of the row writes and of ``e2_empty``. It could be registered from
``e1_flow`` and ``a2_flow`` in the same way, which was not done.
