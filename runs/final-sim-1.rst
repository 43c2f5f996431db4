Final-netlist simulation with the clock trees in place
======================================================

The final-netlist simulation (`scripts/final_netlist_sim.py`) runs the routed top of top-route-4 with the
routed slice in each of its four places. Slices 2 and 3 sit in a supply wrapper that makes every output, and
every input but the clock, unknown while ``VDD_SW`` is off. Until this run it passed only with the clock-tree
buffers taken out, with the search epoch flop forced to 0 during the power-on reset, and with seven
``scan_out`` bits left unchecked in ``func`` mode. It now takes both netlists as the databases give them, tree
included, and forces nothing.

.. code-block:: none

   python3 scripts/final_netlist_sim.py build/ppb_top/results/asap7/ppb_top/base/6_final.odb \
       build/ppb_slice/results/asap7/ppb_slice/base/6_final.odb --work /var/cache/ppb-h-final/final2 --jobs 4

The run was made at commit fed83bb, on the top database of 2026-12-21 03:55 and the slice database of
2026-12-21 06:21, with Icarus Verilog 13.0. It took 868 s on four threads, while four other simulations shared
the machine.

.. code-block:: none

   clock tree kept in the top: 2674 buffers, 0 inverters, 414 clock gates
   clock tree kept in the slice: 1323 buffers, 0 inverters, 271 clock gates
   clamp structure: 556 output bits of slices 2 and 3, each reaching only its own clamp gate
   main run, flops starting random: pass in 716 s
   main run, flops starting ones: pass in 710 s
   1 passed, 0 failed
   FINAL NETLIST SIMULATION PASS in 868 s

The same command with ``--seed 2`` also passes (646 s, 2,845 headers in, 2,727 out, 118 lost in the core reset,
6 of 6 self-tests caught). The same bench on both levels synthesized from the RTL (``--rtl`` at 8f38480, every flop starting unknown)
passes in 630 s with the same header counts in every phase, and catches all six bad inputs.

Clock trees
-----------

The kit's flop models change their output in the time step of the clock edge, without delay. A tree of
zero-delay buffers still orders the clock pins by evaluation order within that time step, so a flop behind a
deeper branch could take data that a flop on a shallower branch had already launched. The script therefore took
the tree's buffers out and tied every clock pin to its root. A check run outside the script, with the kit's
models, the tree kept, every flop starting unknown and the epoch flop forced as before, passes this bench with
the same header counts, so Icarus's evaluation order hid the race in this netlist. Nothing guaranteed that order.

The flops and clock gates are now simulated with the models in `sim/cells_timed/` in place of the kit's
sequential model file. Every flop updates its state after all clock events of the edge and shows it 50 ps
later, the kit's clock-to-QN of SDFHx1 at TT with a light load. Every other cell, clock buffers included, keeps
its kit model without delay. All clock pins therefore see their edge at the same time, and no flop can take
data launched at that edge, whatever order the simulator evaluates the tree in. The models of `sim/cells/`,
which the RTL bench uses, are unchanged.

The tree's own delays and skew are not simulated, since no SDF is annotated. Timing stays with static timing
analysis (the routed top's hold misses of signoff-top-2 cannot show here).

Search epoch flop
-----------------

With every flop starting unknown (``--starts x``, otherwise the same bench), the run fails at the
first search request after the quiet period, because bit 17 of the tag, the epoch, is unknown.

.. code-block:: none

   XSIM FAIL unknown search request: tag Xe400 key 4048c6d0959774c3e2081afef8c5a75400000000 (cycle 1119, phase 0)

The flop's next-state logic in the routed netlist is the following (``epoch`` itself is the inverted ``QN``).

.. code-block:: none

   SDFHx1_ASAP7_75t_L \u_search_req.epoch$_SDFFE_PP0P_  (.CLK(clknet_leaf_149_clk_regs),
       .QN(_01892_), .D(_19913_), .SE(net25389), .SI(net24536));
   BUFx2_ASAP7_75t_L place24353 (.A(_01892_), .Y(net24335));
   OA21x2_ASAP7_75t_R _89923_ (.A1(net24335), .A2(_49973_), .B(_49974_), .Y(_19913_));
   AO21x1_ASAP7_75t_R _89921_ (.A1(net21488), .A2(net24338), .B(_49972_), .Y(_49973_));
   AND2x2_ASAP7_75t_R _89920_ (.A(net25045), .B(_17991_), .Y(_49972_));
   OAI21x1_ASAP7_75t_R _89922_ (.A1(net21488), .A2(_17991_), .B(net24335), .Y(_49974_));
   INVx4_ASAP7_75t_R _59329_ (.A(_00000_), .Y(_26877_));
   BUFx3_ASAP7_75t_L place21506 (.A(_26877_), .Y(net21488));
   BUFx3_ASAP7_75t_L place24356 (.A(_17954_), .Y(net24338));
   BUFx2_ASAP7_75t_L place25084 (.A(_00000_), .Y(net25066));
   BUFx5_ASAP7_75t_L place25063 (.A(net25066), .Y(net25045));

Here ``_00000_`` is ``QN`` of ``u_core_reset_sync.stage[1]``, so ``net21488`` is the core reset and
``net25045`` its inverse. ``net24338`` is ``QN`` of ``u_ring_reset_core_sync.stage[1]``, the inverted ring
reset in ``clk``, and ``_17991_`` is ``QN`` of ``u_search_req.rst_delayed``. During a power-on reset both
resets are 1, so ``_49973_`` is 0, ``_49974_`` equals ``epoch`` and ``D`` is ``~epoch & epoch``. That is 0
for either value of the flop, so the power-on reset does reach it, and the flop is cleared in the circuit. Four-state
simulation cannot resolve an unknown ANDed with its own inverse and keeps it unknown. This is simulation
pessimism, not a flop that no reset reaches, and no RTL change follows from it.

The bench now starts every flop of both netlists at a random value from the seed in one main run and at 1 in a
second, as sign-off's gate-level runs do, instead of forcing this one flop. The list of forced flops is gone.
Unknown state is still simulated where the specification asks for it: slices 2 and 3 lose their state while
``VDD_SW`` is off and are reset and powered up from unknown state. A top flop that no reset reaches would no
longer show as unknown here. `scripts/reset_four_state.py` still checks the control outputs from an unknown
start.

Scan outputs
------------

In ``func`` mode a ``scan_out`` bit shows the last flop of its chain. For the seven bits left unchecked before,
that flop is storage without a reset that no header had written by cycle 1,724.

=========  ====================================================================
Bits       Last flop of the chain
=========  ====================================================================
0, 8       ``u_offset_store.g_slot[146].stored[3]`` of slices 0 and 1
1, 9       ``u_offset_store.g_slot[196].stored[2]`` of slices 0 and 1
2, 10      ``u_offset_store.g_slot[220].stored[1]`` of slices 0 and 1
43         ``u_order.u_context.g_slice[2].u_queue.slot[2][12]`` of the top
=========  ====================================================================

Every bit is now checked from the first sample at which its last flop is known, since written storage never
becomes unknown again. For slices 2 and 3 the flop is read ahead of the clamp, because the clamp's 0 says
nothing about it, and the bits are released at the power-down and taken up again after power-up. From the
random and the all-ones starts, the 33 bits of slices 0 and 1 and of the top are checked from the first sample
after the power-on reset (cycle 97) to the end, and the 16 bits of slices 2 and 3 from their first power-up to
the power-down. After the power cycle, bits 16 to 18 and 24 to 26 (the same offset-store slots in slices 2 and
3) stay unknown to the end of the run and are not checked while their clamps are open. While the clamps are
closed they are checked to be 0.

Resets
------

The parser presents a header from before ``rst_n`` rises, and the bench checks that it transfers at the end of
cycle 3 after the reset, the first cycle the interface document allows (section Reset behaviour), and no
earlier. A core reset alone in mid-traffic follows the power-up phase. It clears the 114 headers parked at that
moment and leaves 79 lookups stale. No stale response reaches a header, every slice takes and dispatches
headers again after the quiet period, and the counters read over the ring match the bench after the drain. The power-down and power-up of slices 2 and 3 through ``SLICE_CTRL`` in mid-traffic are as
before.

.. code-block:: none

   INFO header 0 accepted in cycle 3 after the reset
   INFO cycle 4587: core reset released, 114 headers lost, 79 lookups stale
   INFO header 2300 accepted in cycle 3 after the reset
   INFO phase 4 (after power-up): steered 207 208 172 163, dispatched 202 207 144 136
   INFO phase 5 (after a core reset): steered 137 136 136 136, dispatched 137 136 136 136
   INFO 2845 headers in, 2731 out, 114 lost in the core reset, 111 forged or stale responses, 7099 cycles

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-top-2 (6f0f7cb)
     - this run (fed83bb)
   * - clock-tree buffers
     - taken out (2,674 in the top, 1,323 in the slice)
     - kept
   * - search epoch flop
     - forced to 0 during the power-on reset
     - not forced
   * - flop start
     - unknown
     - random, and all ones
   * - ``scan_out`` bits unchecked in ``func`` mode
     - 7 (0, 1, 2, 8, 9, 10, 43)
     - none before the power cycle, 6 of slices 2 and 3 after it (16 to 18, 24 to 26)
   * - header in cycle 3 after a reset
     - not checked
     - 2 of 2 (power-on reset, core reset)
   * - headers
     - 2,305 in, 2,305 out in 5,471 cycles
     - 2,845 in, 2,731 out, 114 lost in the core reset, in 7,099 cycles
   * - main run
     - pass in 719 s
     - pass in 716 s (random) and 710 s (ones)
   * - self-tests
     - 3 of 3 caught
     - 6 of 6 caught

Each self-test feeds the simulation a bad input and must see its own failure.

=================  ================================  ==============================================================
Self-test          Bad input                         Failure seen
=================  ================================  ==============================================================
extra_load         extra gate on u_slice2.out_valid  drives AND2x2_ASAP7_75t_R xsim_extra_load pin A, which is not
                                                     its clamp gate u_clamp2.g_bit[268].u_and
isolation_off      power-down without isolation      value past the clamp of slice 2: bit 277 is x while isolated
                                                     (cycle 2257)
wrong_vector       bit 100 of vector 3 flipped       flow 17: header 19 from slice 1 differs from reference
                                                     vector 3 (cycle 1188)
late_first_header  first header expected in cycle 2  header presented since rst_n rose not accepted in cycle 2
                                                     after the reset (cycle 95)
scan_unknown       bit 43 seen unknown after arming  unknown output: scan_out bit 43 is x, known since cycle 97
                                                     (cycle 1725)
headers_kept       records kept over the core reset  flow 88: header 2253 from before the core reset left after
                                                     it (cycle 5675)
=================  ================================  ==============================================================

Not checked
-----------

* The delays and skew of the clock trees, since the simulation has no SDF.
* The top from an unknown start, because of the epoch flop's pessimism above.
* ``scan_out`` bits 16 to 18 and 24 to 26 while the clamps are open after the power cycle.
* The cycle in which slices 2 and 3 take their first header after power-up, beyond their taking and
  dispatching headers in the 700 cycles that follow.
* A power-on reset and a ring reset alone in mid-traffic, which the RTL bench runs but this bench does not.
* Seeds other than 1 and 2.
