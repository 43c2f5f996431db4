At-speed capture on the routed top of the corrected floorplan
=============================================================

``scripts/capture_sim.py`` (method in capture-1) was run on the routed top of top-route-6, the first routed
layout of the corrected floorplan (commit 87920bf, hold not repaired), with the routed slice of slice-route-3,
on two threads. Its self-tests (three faulty chain and reference cases) had passed on the same top before, so
this run left them out::

   python3 scripts/capture_sim.py --design build/ppb_top/results/asap7/ppb_top/base/6_final.odb \
       --block build/ppb_slice/results/asap7/ppb_slice/base/6_final.odb --jobs 2 --skip-self-test

.. code-block:: none

   178524 cells, 38097 flops, 38076 on 49 chains, 1829 clock gates, 26 SRAMs
   unknown in every pattern: 250 chain flops (behind SRAM outputs), never changed: 25887
   chain flops on other clocks than clk, which hold through the capture: 370
   flops off the chains, set by the reference's shift edges: 21
   CAPTURE PASS (2634 s)

Each simulation loaded all 38,097 flops as the reference did, and the 32 control probes of slices 2 and 3 were
known and equal to the reference in both the launch and the capture cycle of every pattern.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Chain flops captured known
     - Changed at launch
     - Changed at capture
     - Bits shifted out and compared
   * - on
     - 35,986 of 38,076
     - 2,311
     - 1,777
     - 35,986, all equal
   * - off
     - 36,767
     - 3,388
     - 1,497
     - 36,767, all equal
   * - turning
     - 36,395
     - 3,008
     - 2,129
     - 36,395, all equal
   * - random
     - 37,460
     - 2,810
     - 1,908
     - 37,460, all equal

The copied clock gates (1,829 gates in the netlist against 1,498 in top-route-4) do not change the result. As in
capture-1, 25,887 chain flops launch no transition in any of the four patterns, and the 250 chain flops behind
SRAM outputs capture an unknown in every pattern, so these patterns show the control path and the capture
mechanics, not transition coverage. The routed top of top-route-7 (hold repaired) was not simulated in this
record.
