# Champagne-PPB

Champagne-PPB is the header parking buffer of one forwarding pipe of a router ASIC. A header from the parser is
parked in one of four slices while the external search engine resolves its key, and leaves for the traffic
manager in per-flow order, rewritten with the returned action (next-hop MAC, egress port, VLAN, DSCP, TTL and an
incremental IPv4 checksum). It is built in ASAP7 for 1.1 GHz at two levels: the slice partition `ppb_slice`,
placed four times, and the top level `ppb_top` with the ordering pipeline, six SRAMs, the register ring and the
isolation clamps of slices 2 and 3, which sit on the switchable rail VDD_SW.

![routed slice](runs/ppb_slice_routed.png)

*The routed slice (run slice-route-3): four header banks in two mirrored columns facing the logic spine, the
action store above them on the east edge, all pins on the north edge. The placed slice and the placed top are in
`runs/ppb_slice_placed.png` and `runs/ppb_top_placed.png`.*

## Targets and results

Every figure below was measured by the run named beside it (see `runs/runs.csv` and the run records under
`runs/`), at the commit given. The slice is signed off (SIGNOFF PASS in signoff-slice-2). The top is not: it
is finished from global route without signal wires, and its first whole sign-off run fails (signoff-top-1).

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput, full rate, all slices on | 1,000 headers per 1,000 cycles | 1,000 | signoff-slice-2 (bench) | 61435d0 |
| next resolved head eligible after a dispatch | at most 4 cycles | 4 (dispatch to dispatch) | signoff-slice-2 (bench) | 61435d0 |
| testbench runs on the RTL | all pass | 12 of 12 | `make test` | f965d17 |
| gate-level runs of the top, random and all-ones starts | all pass | 12 of 12 on the synthesized netlist after the RTL change; 0 of 12 before it, and 0 of 12 on the final netlist built before it | rtl-change-1, signoff-top-1 | f965d17, ce37adf |
| coverage of lines and branches | 90% | top 99.9% and 99.6%, slice 100% and 100% | `make test` (coverage) | 9850809 |
| mutants caught (all, control) | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 at the top; 86.7% and 90.0% at the slice | `make test`, signoff-slice-2 | 9850809, 61435d0 |
| slice cells at first synthesis | planned 24,000 | 23,436 at `CONTEXTS` = 256 | signoff-slice-2 | 61435d0 |
| top cells of its own at first synthesis | planned 15,000 (size check bound 45,000 logic cells) | 86,561 at first synthesis, 56,863 after the area rework, 58,454 now (51,430 logic cells) | top-place-1, top-place-2, signoff-top-1 | aec25b8, 724b72b, ce37adf |
| slice utilization | 53% | 55.7% placed with the repair cells (53.2% in slice-place-1) | signoff-slice-2 | 61435d0 |
| slice setup WNS, SS, `func` | not negative | +86.4 ps | signoff-slice-2 | 61435d0 |
| slice hold WNS, FF | not negative | +4.6 ps | signoff-slice-2 | 61435d0 |
| slice routing and DRC | no marker | 0 router markers, no DRC marker beyond the stock classes | signoff-slice-2 | 61435d0 |
| SLVT share of cells | at most 28% | 6.6% in the routed slice, 11.9% in the finished top, 8.7% over the block | `scripts/check_targets.py` | b77f179 |
| top setup WNS, SS, `func` | not negative | -53.0 ps placed (flow mode, ideal clocks); -275.4 ps after the tree (flow mode); not timed by sign-off, since the top has no signal wires | top-route-1, signoff-top-1 | 15fca18 to 9850809, ce37adf |
| top hold WNS, FF | not negative | -143.8 ps after the tree before repair, +8.3 ps after 8,697 hold buffers (flow mode, both corners); not timed by sign-off | top-route-1 | 9850809 |
| top routing and DRC | no overflow, no marker | 266,004 global-route overflows; detailed route stops (DRT-0255) at 60% of its first pass with 268,850 violations; on the top without signal wires 43,574 DRC markers outside the stock classes, 18,781 (V6 spacing) after the GDS merge fix | top-route-2, signoff-top-1, `drc` alone | faef5ea to ee7b024, ce37adf, 4b7947d |
| channels between slices | at most 10 um | 9.95 um (columns), 9.9 um (rows) | top-place-1 | 5946785 |
| keep-out, 35 x 35 um, no cells or M1 to M7 | held | no cell, wire or pin in it in the finished top (no signal wires) | `scripts/check_targets.py` | b77f179 |
| static IR, slice share | 0.3% at the workload's power | 0.286% | signoff-slice-2 | 61435d0 |
| static IR, top share, per rail | 2.1% at the workload's power | not measured: slices 2 and 3 were on VDD in the layout, so sign-off's drop analysis cannot run | signoff-top-1 | ce37adf |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed slice, 49 of 49 of the finished top | `scripts/scan_shift.py` | 9e8cceb |
| no control output unknown after reset (four-state) | none | none, on the RTL's synthesis and on the finished top | `scripts/reset_four_state.py` | 9e8cceb |
| final-netlist simulation with slices 2 and 3 unknown | slices 0 and 1 match, nothing unknown passes a clamp, slices resume | met on the finished top with the routed slice, with the search epoch flop forced to 0 at power-on and ideal clocks; 11 scan outputs stay unknown in func mode | `scripts/final_netlist_sim.py` | 9e8cceb |
| flat timing across both levels | not negative | on the finished top (placement estimates, no signal wires) with the routed slice: func setup -249.3 ps at SS over 3,100 endpoints, hold -8.1 ps at SS and -2.2 ps at FF | `scripts/flat_timing.py` | b77f179 |

## Build and test

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD
flow scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Python 3, and rumur
for the Murphi models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design and bench at both levels, mutants at the top, coverage at both levels, slice flow to placement, floorplan check, early sign-off at both levels |
| `make sim` | every bench run on the RTL with Verilator, without the sign-off command |
| `make model` | the Murphi models of the search protocol and the ordering pipeline (outside CI) |
| `make vectors` | the rewrite vectors from the reference model |
| `make slice-place`, `make slice-final`, `make slice-views-final` | the slice to placement, to GDS, and its routed hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make top-place`, `make top-cts` | top synthesis, placement and clock tree against the slice's views from global route |
| `make top-final`, `make top-views` | top global route and GDS against the routed slice's views (detailed route is skipped, see Status), and the top's hand-off views |
| `make` | every level to GDS and the hand-off views |
| `make signoff` | `make`, then the whole `signoff run` of both levels, the scan shift and four-state reset simulations (`scripts/run_signoff.sh`); it takes hours and runs outside CI |

The test command is `make test`. Build output goes to `build/`, which should be a link to a folder outside the
checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `slice/`, `top/`, and wrappers in `lib/` |
| `sim/` | simulation models of the SRAM macros and of the two kit cells used in the RTL |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | rewrite vectors generated by the reference model |
| `constraints/`, `upf/` | constraints by mode for each level, and the power intent |
| `flow/` | ORFS configuration and Tcl hooks for each level, and the shared scan insertion |
| `scripts/` | floorplan checks and the test runner |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, ordering schedule, models and the review table |
| `runs/` | the table of runs, run records, pictures and report excerpts |

## Status

The figures above come from commits up to 4b7947d, as each row names. The RTL was frozen at 521e684
(specification, section RTL freeze); the one change since, the slice reset flops cleared at once by `rst_n`, has
its reason in `runs/rtl-change-1.rst`.

Closed:

- Ports, clocks, resets, modes and the 26 SRAM macros are fixed as the plan names them, with own simulation models
  of the four macro types.
- The specification, interface, integration notes, ordering schedule, models and review table are in `doc/`.
- The Python reference model and its rewrite vectors, and the Murphi models of the search protocol and of the
  ordering pipeline (`make model`, no error found; each review fix switched off gives its counterexample).
- The whole RTL at full size with `CONTEXTS` = 256. The testbench passes all twelve runs on it, and sign-off's
  lock, design, bench, mutants and coverage checks pass at both levels in CI. The top's final netlist equals its
  RTL register by register (`rtl` and `equiv` in signoff-top-1).
- Constraints for `func`, `func_half` and `shift` at both levels, and the UPF for the two domains. `signoff run
  --early` ends with no failure (SIGNOFF PARTIAL) at both levels in CI. The top's crossings are listed.
- The slice is routed to GDS with no marker and signed off: `signoff run signoff/ppb_slice.toml` gives SIGNOFF
  PASS in both modes at SS, TT and FF (signoff-slice-2), with its figures in `runs/signoff.csv`.
- The top reaches GDS (`make top-final`) and its whole sign-off has run once (signoff-top-1, SIGNOFF FAIL), with
  its figures in `runs/signoff.csv`.
- The scan shift, four-state reset and final-netlist simulations pass on the routed slice and the finished top,
  and `make signoff` runs them with flat timing, the physical targets and the IR stack-up.

Open (the misses stand in `signoff/pending` with their figures):

- The top is finished from global route, without signal wires (top-route-2). Its band holds four times the logic
  that the plan sized it for, and global route leaves 266,004 overflows. Detailed route stops on DRT-0255, first
  at SRAM pins that stood off the routing tracks, then at the `ring_clk` port, which stood half outside the die,
  after 60% of its first pass. Both are fixed in the floorplan scripts but not yet routed. Sign-off therefore
  cannot extract or time the top, and its power and drop are not measured.
- The top's first sign-off also found faults that are fixed in the scripts but not yet built into a layout:
  slices 2 and 3 on VDD instead of VDD_SW, SRAMs off the routing tracks, clock pins half outside the die, the
  slice reset at power-up (RTL), the grid's M2 to M7 via stacks with V6 cuts closer than the deck allows (18,781
  markers), and the GDS merge that doubled the kit cells and joined vias of one name (with the merge fixed, the
  slice matches its library in `lvs` and the M4 markers over the slices are gone from `drc`). Still open there:
  28 shorts of north-edge pins with the grid on M5.
- After the tree, setup is -275.4 ps in the flow mode, over clock-gate enables and paths of up to 22 cells in the
  ordering pipeline. Slices 2 and 3 are clocked 42 and 47 ps off the top's registers at SS against 30 ps, and the
  context-table SRAMs up to 93 ps after the register mean.
- The top's own cell count is above the plan (58,454 at synthesis against a planned 15,000). Nothing was padded or
  cut. The size check bound is 45,000 logic cells.
- The final-netlist simulation with slices 2 and 3 unknown passes only with the search epoch flop forced to 0
  during power-on reset (its mapped logic keeps an unknown in four-state simulation) and with the clock-tree
  buffers removed (no delays in the simulation). Eleven `scan_out` bits stay unknown in `func` mode until their
  chain's last flop is written.
- Two mutants survive without a port-visible effect in RTL simulation (a clamp group's enable stuck open, and a
  slice's action store write enable stuck on); see `runs/mutants-1.rst`.
- One branch of the ready FIFO, for a response already done at the enqueue's last stage, is not reached from the
  ports; the Murphi model of the pipeline covers that alignment.
