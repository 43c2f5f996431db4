Slice reset flops cleared at power-on
=====================================

This is the first RTL change after the freeze at 521e684. Its reason is a failing test: sign-off's gate-level
simulation of the top's synthesized netlist (`signoff run signoff/ppb_top.toml --only
lock,design,bench,coverage,mutants,gatesim,size` at 3db90de) failed every bench run from the random starts and
from all ones, while the RTL runs, coverage and mutants passed.

.. code-block:: none

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: ppb_slice.sv:119: Assertion failed in
   ppb_tb.dut.u_u_slice2: in_valid without an advertised slot or in two consecutive cycles

Cause
-----

The gate-level simulation starts every flop and every undriven bench variable at a random value. The ``rst_n`` of
each slice comes from a flop in the top that is loaded from the core reset at each edge, so at the first clock
edge it still holds its power-up value. A slice that starts out of reset then checks ``in_valid``, also a random
flop, against its free list and fails its own assertion before the core reset has reached it. In RTL simulation
every flop starts at 0, which holds the slices in reset.

A change to the bench alone (the resets asserted with a falling edge before the first clock edge) left the
failure as it was, 0 of 12 runs, because the slice reset flops still take the edge before they take the reset.

Fix
---

The four slice reset flops in ``ppb_top`` are now cleared at once by ``rst_n``, as the reset synchronizers are
set by it, and they are released by the clock as before. They have no ASAP7 scan twin and join the reset
synchronizers off the chains (``SCAN_EXCLUDE``). The bench raises both resets at time zero and lowers them 50 ps
later, so that every flop with an asynchronous reset sees the edge whatever its power-up value. The specification
(sections Resets and Scan) says both.

.. list-table::
   :header-rows: 1

   * - Check, top
     - before
     - after
   * - gate-level simulation of the synthesized netlist
     - 0 of 12 runs
     - 12 of 12 runs
   * - bench on the RTL
     - 16 of 16 items
     - 16 of 16 items
   * - coverage
     - pass
     - pass
   * - mutants
     - pass (28 of 30, 20 of 20)
     - pass (28 of 30, 20 of 20)
   * - early sign-off of the synthesized netlist
     - no failure
     - no failure

The routed top of top-route-2 was built from the RTL before this change, so its gate-level simulation of the
final netlist still fails as above. The next top build takes the change from synthesis on.
