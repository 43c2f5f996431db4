Mutants at the top
==================

The sign-off mutation check was run three times with ``signoff run signoff/ppb_top.toml --only mutants -j 4``.
Each run draws 30 mutants over all modules and 20 in control logic and needs 26 and 14 of them caught.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - All
     - Control
     - Time
   * - mutants-1a
     - before the area rework
     - 27 of 30 (3 proved equivalent)
     - 14 of 20
     - 993 s
   * - mutants-1b
     - after the area rework
     - 27 of 30
     - 18 of 20
     - 600 s
   * - mutants-1c
     - after the area rework, bench answering the survivors
     - 28 of 30 (1 proved equivalent)
     - 20 of 20
     - 502 s

The first run failed before drawing anything, because the bench drove ring frames at the ring clock's edge and
the netlist simulation took the write frame with the previous frame's read data::

   BENCH FAIL ring frame returned as c00150504201, expected c00100000033 (test workload, cycle 119)

The bench now drives ring frames one nanosecond after the edge.

Survivors of mutants-1b and the test that now catches each:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New test
   * - ``parked_copy[19]`` stuck at 0
     - exact ``HDR_IN``, ``HDR_OUT`` and ``PARKED`` reads while headers are parked (drain_refill)
   * - ready-flow FIFO ``pushes == 2'd3`` inverted at entry 53
     - traffic manager ready 10% of the time over 128 ready flows (random)
   * - slice 3 free list ``eligible[turn + 2'(step)]`` stuck at 0
     - refill one bank at a time in a changing bank order (drain_refill)

Two survivors remain, and no rule of the specification makes them visible at the ports in RTL simulation:

- ``u_clamp2`` pass of group 5 stuck at 1. That group carries only ``out_hdr`` bits of slice 2, which the dispatch
  multiplexer reads only while ``out_valid`` of slice 2 is 1, and that bit lies in another group. A powered-off
  slice is not modelled in RTL simulation.
- ``u_slice2`` action store write enable stuck at 1. The macro reads before it writes, so a dispatch still reads
  the right action and overwrites only the slot just dispatched, which the next response rewrites before its next
  dispatch.
