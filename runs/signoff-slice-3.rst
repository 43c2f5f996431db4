Slice sign-off, third whole run
===============================

`signoff run signoff/ppb_slice.toml -j 4 --record --out build/signoff/ppb_slice.whole3`, signoff 1.6d, at commit
3aaf952, on the routed slice of slice-route-3 (unchanged since signoff-slice-2). It repeats the whole run with the
bench as changed by the RTL change after freeze (both resets raised at time zero and lowered 50 ps later,
`runs/rtl-change-1.rst`), which the slice's gate-level runs share with the top.

Verdict: SIGNOFF PASS, 27 checks passed, 7 not applicable (frozen, antenna, rebuilt, levels, goals, faults, and
record, which was written by this run). The run took 1,286 s on four cores, most of it in `mutants`, `rtl`,
`drc` and `gatesim`, which ran side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS
     - +86.4 ps
   * - hold WNS, FF
     - +4.6 ps
   * - gate-level runs, synthesized and final netlist
     - 24 of 24 items, each from three random starts and all ones
   * - static IR drop, VDD and VSS (limit 0.3%)
     - 0.286%, 0.281%
   * - coverage of lines and branches
     - 100% (188 of 188), 100% (56 of 56)
   * - mutants caught, all and control
     - 26 of 30 (86.7%), 18 of 20 (90.0%)
   * - DRC
     - no marker beyond the stock classes (16,377 stock markers)
   * - power on the workload
     - 36.23 mW

Every figure equals signoff-slice-2's; the only change in `runs/signoff.csv` is the power figure's last digit
(36.2271 to 36.227 mW).
