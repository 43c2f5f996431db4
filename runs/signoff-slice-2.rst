Slice sign-off, second whole run
================================

`signoff run signoff/ppb_slice.toml -j 4 --record` on the routed slice of slice-route-3 (inputs of commit 61435d0),
modes `func` and `shift` at the SS, TT and FF corners. Verdict: SIGNOFF PASS, 27 checks passed, 7 not applicable
(frozen, antenna, rebuilt, levels, goals, faults, and record, which was written by this run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS
     - +86.4 ps
   * - hold WNS, func and shift, FF
     - +4.6 ps
   * - setup WNS, shift, SS
     - +5,252.9 ps
   * - mean clock arrival at the registers, SS and FF
     - 271.5 ps, 157.6 ps
   * - skew among registers, at port registers
     - 56.3 ps, 27.3 ps
   * - utilization (placed, macros and repair cells in)
     - 55.7%
   * - placed cells, cells at synthesis, logic cells
     - 28,087, 23,436, 21,495
   * - power on the workload
     - 36.23 mW
   * - static IR drop (limit 0.3%)
     - 0.286%
   * - coverage of lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 86.7%, 90.0%
   * - DRC
     - no marker beyond the stock classes (16,377 stock markers)

Not judged by this run: flat timing of the slice inside the top, the slice's Liberty against its layout, and the
budgets between the levels. The SRAM timing views are typical only, so SRAM path figures are estimates.
