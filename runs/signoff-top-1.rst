Top sign-off, first whole run
=============================

`signoff run signoff/ppb_top.toml -j 8 --record` at commit ce37adf, on the top of top-route-2 finished from global
route without signal wires (the first detailed route had stopped on DRT-0255), all three modes at SS, TT and FF.
Verdict: SIGNOFF FAIL, 11 checks passed, 16 failed, 2 open, 5 not applicable. The run took about 50 minutes
on eight cores, most of it in `drc` (40 minutes on 236 of 1,178 windows) and `rtl` (32 minutes).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, structure, equiv, rtl, placement, levels, goals
     - pass
     - lines 99.9%, branches 99.6%, mutants 28 of 30 and 20 of 20 of control; the final netlist equals the RTL
       register by register with `scan_en` at 0
   * - size
     - open
     - 51,430 logic cells against 45,000 (58,454 at synthesis, 30,000 planned)
   * - slack
     - open
     - not timed: extraction found no routed net
   * - parasitics, clocks, electrical, sdc, constrained, corners, exceptions, power
     - error
     - extraction found no routed net
   * - routing
     - fail
     - 74,872 of 74,998 signal nets open (no detailed route); 28 shorts of north-edge pins on M5 with VDD near x =
       111 um
   * - gatesim
     - fail
     - every run from the random starts and all ones: on the synthesized netlist a slice asserts on `in_valid` at
       the first clock edge (the cause and fix are in `runs/rtl-change-1.rst`); on the final netlist slice 2's
       header bank asserts a write skid overflow from seed 1, seed 3 and all ones
   * - crossings
     - fail
     - 318 crossings with no entry in either functional mode (the top's configuration listed none)
   * - macros
     - fail
     - the VDD pins of slices 2 and 3 reach no grid: they were on VDD, not VDD_SW
   * - grid, ir
     - error
     - `power.sources` names VDD_SW, which had no pin in the layout (same cause)
   * - drc
     - fail
     - 43,574 markers in four rules that stock blocks do not break: V6.S.1-2-3 18,781 (the grid's M2 to M7 via
       stacks), M4.W.3 19,138, M4.S.1 4,105 and M4.AUX.3 1,550 (over the slices); the slice cell differs from its
       library
   * - lvs
     - fail
     - the slice cell in the GDS is not drawn as in its library, so connections were not traced
   * - frozen, antenna, rebuilt, faults, record
     - not applicable
     - nothing frozen, no antenna rules in the kit, no rebuilt view, no planted fault, no earlier top figures

What followed from it:

* The SRAMs are moved onto the M4 and M5 tracks before global route, and detailed route then runs (top-route-2).
* Slices 2 and 3 are put on VDD_SW in the power grid script, which now stops if either is not.
* The four slice reset flops are cleared at once by `rst_n` (`runs/rtl-change-1.rst`).
* The top's configuration lists its crossings. Run alone on this layout, `crossings` finds every one of the 318
  taken by an entry.
* The slice cell differed from its library because the GDS merge doubled the shapes of every kit cell (read from
  the kit's GDS and again from the slice's) and joined router vias of one name and two sizes from the slice's GDS
  and the top's DEF. The top now merges a hand-off copy of the slice's GDS with its kit cells empty and its vias
  renamed (`scripts/gds_strip_library.py`). Run alone on the merged GDS, `lvs` finds the slice as drawn in its
  library and traces the top: 74,873 of 75,001 nets open, one short of VDD with three `srq_key` pins. Run alone on
  the same GDS, `drc` keeps only the 18,781 V6 markers: the M4 markers over the slices came from the joined vias.

* The grid's M2 to M7 via stacks had their V6 cuts 34 nm apart against the deck's 45 nm; they take a 78 nm cut
  pitch since 86b199c (46 nm apart on the tapcell database).

Not yet addressed: the north-edge pin shorts.
