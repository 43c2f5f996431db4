At-speed capture on the routed top
==================================

The block is tested by launch-off-capture. The tester loads the chains at 100 MHz with ``scan_en`` at 1, lowers
``scan_en`` over a slow cycle, gives ``clk`` a launch and a capture pulse at 909 ps with ``ring_clk`` held, and
unloads the chains. The clamps, slice enables and slice resets of slices 2 and 3 come from the ``clk``
synchronizer of ``SLICE_CTRL`` (``u_ring.u_ctrl_sync``, both stages on chains), from the clamp isolation
registers and from the slice reset flops, which are off the chains. They must be set by the pattern in both
at-speed cycles (specification, section Test).

``scripts/capture_sim.py`` applies four patterns to the final netlists in Icarus Verilog
(``tb/capture/capture_tb.sv``) exactly as the tester would: 1,000 shift cycles of 10 ns, a 10 ns settle with
``scan_en`` at 0, two ``clk`` pulses 909 ps apart and 1,000 unload cycles. The same netlists are flattened and
evaluated with zero delay in two rails (known 1, known 0) from the liberty functions of every cell, with SRAM
outputs unknown. The evaluation starts from the loaded chains four shift edges before the end of the load, so
that the flops off the chains take their values as on the tester, and runs the two capture edges. The check
passes when the simulation loads every flop as the evaluation does, every control probe is known and equal in
both at-speed cycles, every flop the evaluation knows after capture holds the same value, and every known bit
shifts out as expected. The four patterns are random but for the controls: slices 2 and 3 on, off, turning
on and off across the two cycles, and one left random.

Run at commit 745dd7f on ``build/ppb_top/results/asap7/ppb_top/base/6_final.odb`` (top-route-4) and
``build/ppb_slice/results/asap7/ppb_slice/base/6_final.odb``, with the four simulations on four threads, in
1,430 s:

.. code-block:: none

   186625 cells, 38097 flops, 38076 on 49 chains, 1498 clock gates, 26 SRAMs
   simulation on: loaded state 38097 match, 0 differ, 0 unknown, 0 not known to the reference; launch-cycle controls
   32 match, 0 differ, 0 unknown, 0 not known to the reference; capture-cycle controls 32 match, 0 differ, 0 unknown,
   0 not known to the reference; captured state 36305 match, 0 differ, 0 unknown, 1792 not known to the reference;
   shift-out 36284 of 36284 known bits match
   CAPTURE PASS (1430 s)

.. list-table::
   :header-rows: 1

   * - Pattern
     - Chain flops captured known
     - Changed at launch
     - Changed at capture
     - Bits shifted out and compared
   * - on
     - 36,284 of 38,076
     - 3,123
     - 1,938
     - 36,284, all equal
   * - off
     - 36,919
     - 3,456
     - 2,205
     - 36,919, all equal
   * - turning
     - 37,051
     - 3,266
     - 1,457
     - 37,051, all equal
   * - random
     - 37,048
     - 3,047
     - 1,972
     - 37,048, all equal

The controls, as Q, in the launch cycle and the capture cycle:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Slice 2 clamps pass, enable, isolation, ``rst_n``
     - Slice 3 clamps pass, enable, isolation, ``rst_n``
   * - on
     - 1/1, 1/1, 0/0, 1/1
     - 1/1, 1/1, 0/0, 0/1
   * - off
     - 0/0, 0/0, 1/1, 0/0
     - 0/0, 0/0, 1/1, 1/0
   * - turning
     - 0/1, 0/1, 0/0, 0/1
     - 1/0, 1/0, 1/1, 0/0
   * - random
     - 0/1 and 1/1 by group, 0/0, 0/1, 1/0
     - 0/0 and 1/0 by group, 1/0, 1/0, 1/0

Every control takes both values in each cycle over the four patterns. Each clamp group's enable comes from its
own isolation register alone (``u_clamp2.g_group[0].u_isolate`` is chain 37, position 362 from ``scan_in``),
the enables and isolation bits from ``u_ring.u_ctrl_sync.sync_out[2..5]``, and each slice reset from its flop
``slice_rst_n[N]``, which loads ``sync_out[6]`` or ``sync_out[7]`` and the core reset synchronizer (held
released by ``rst_n``).

Slice resets in the launch cycle
--------------------------------

A slice reset flop is off the chains and is clocked by the last shift edge, so in the launch cycle it holds the
reset stage as it stood one shift edge before the end of the load. ``sync_out[7]`` (chain 40, position 133)
shifts straight into ``sync_out[6]`` (position 134), so slice 3's ``rst_n`` in the launch cycle is the
complement of slice 2's ``rst_n`` in the capture cycle. No pattern can hold both slices out of reset over both
at-speed cycles, which is why the "on" and "off" patterns leave slice 3 in reset in the launch cycle and slice 2
opposite in the capture cycle. The test generator must model the slice reset flops as clocked in the last
shift, and patterns that aim at both switched slices at once need another chain order (an unrelated flop
between the two reset stages).

First run
---------

The first run of the check failed on pattern "on": the simulation left
``u_order.u_ready.g_entry[9].word[3]`` and ``word[6]`` unknown after capture where the evaluation knew them.
Their clock gate's enable was unknown at the capture edge and their old and new values agreed, which the
evaluation took as known. The cell models give an unknown state for an unknown gated clock, as a tester's
simulator does, so the evaluation now does the same. These two flops, and two more, are now counted as
unknown, and the run above passes.

Self-test
---------

Each run first takes a control flop off its chain in the flattened netlist (its successor takes its scan input,
and it shifts its own output) and must fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``u_ring.u_ctrl_sync.sync_out[6]`` off its chain
     - fails: ``control flop u_ring.u_ctrl_sync.sync_out[6]$_SDFF_PP1_ is off its chain``
   * - ``u_clamp3.g_group[4].u_isolate`` off its chain
     - fails: ``control flop u_clamp3.g_group[4].u_isolate is off its chain``
   * - the same, with the chain check left out
     - fails in the evaluation: ``clamp enable 3.4 is unknown in the launch cycle`` in every pattern

The comparison with the simulation was seen to fail once, with ``--flip u_clamp2.g_group[3].u_isolate`` on
pattern "on" (the flop loaded with the other value than the evaluation expects), in 1,248 s:

.. code-block:: none

   CAPTURE FAIL in simulation: pattern on: loaded state of u_clamp2.g_group[3].u_isolate; pattern on: loaded state
   has 1 wrong and 0 unknown; pattern on: launch-cycle controls of clamp enable 2.3; pattern on: launch-cycle
   controls has 1 wrong and 0 unknown

What the patterns do not cover
------------------------------

* 213 chain flops are unknown after capture in every pattern, because they load from SRAM outputs (85 in
  ``u_order``, 128 in the slices' action load and rewrite). SRAM contents and their read and write paths are
  not tested by these patterns.
* 25,775 chain flops hold their loaded value through both edges in all four patterns, so they launch and
  capture no transition. Four patterns show the mechanism only and stand for no fault coverage.
* The 370 flops of the ``ring_clk`` chain are loaded and unloaded but capture nothing, since a pattern
  captures on one clock. The 21 flops off the chains are not loaded by the pattern.
* The simulation has no delays. It checks the sequence and the values, not the timing at 909 ps, which is the
  timing analysis of ``func`` (the routed top's setup is -534.8 ps at SS).
