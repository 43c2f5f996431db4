Slice sign-off, first whole run
===============================

`signoff run signoff/ppb_slice.toml -j 4` on the routed slice of slice-route-2 (inputs of commit 14049bc), both
modes (`func`, `shift`) at the SS, TT and FF corners. Verdict: SIGNOFF FAIL, 25 checks passed, 3 failed, 6 not
applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, gatesim, rtl, equiv, structure, crossings
     - pass
     - lines and branches 100%, mutants 86.7% and 90.0% of control
   * - size, placement, grid, macros, parasitics, corners, sdc, constrained, exceptions, clocks
     - pass
     - 23,436 cells at synthesis, utilization 55.6% with the repair cells
   * - slack
     - pass
     - setup +108.3 ps (func, SS), hold +6.2 ps (FF), shift setup +5,266 ps
   * - power, ir
     - pass
     - 36.26 mW (31.52 mW of it SRAMs), drop 0.290% against 0.3%
   * - drc, lvs
     - pass
     - no marker beyond the stock classes, every pin on its net (metal traced, no device extraction)
   * - routing
     - fail
     - 3 M4 spacing markers at the lowest pins of the upper SRAMs (see slice-route-2)
   * - electrical
     - fail
     - slew on the scan enable tree at the rewrite engine's output register, 0.357 ns at SS against 0.32 ns (43
       pins at SS, 45 at FF)
   * - record
     - error
     - runs/signoff.csv had no row for the slice yet
   * - frozen, antenna, rebuilt, levels, goals, faults
     - not applicable
     - nothing frozen, no antenna rules in the kit, no rebuilt view, no hardened block inside, no bounded goal, no
       planted fault

The clock reaches the registers at 0.299 ns on average at SS (0.173 ns at FF), with 73.5 ps of skew among them and
43.3 ps at the port registers.

Both failures are in the next slice run: the SRAMs stand apart, and repair aims 20% below the slew limit.
