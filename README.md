# Champagne-PPB

Champagne-PPB is the header parking buffer of one forwarding pipe of a router ASIC. A header from the parser is
parked in one of four slices while the external search engine resolves its key, and leaves for the traffic
manager in per-flow order, rewritten with the returned action (next-hop MAC, egress port, VLAN, DSCP, TTL and an
incremental IPv4 checksum). It is built in ASAP7 for 1.1 GHz at two levels: the slice partition `ppb_slice`,
placed four times, and the top level `ppb_top` with the ordering pipeline, six SRAMs, the register ring and the
isolation clamps of slices 2 and 3, which sit on the switchable rail VDD_SW.

![routed slice](runs/ppb_slice_routed.png)

*The routed slice (run slice-route-3): four header banks in two mirrored columns facing the logic spine, the
action store above them on the east edge, all pins on the north edge. The placed slice, and the placed and routed
top on the corrected floorplan (top-route-6), are in `runs/ppb_slice_placed.png`, `runs/ppb_top_placed.png` and
`runs/ppb_top_routed.png`; `runs/ppb_top_units.png` shows a placed top by unit (top-place-9).*

## Targets and results

Every figure below was measured by the run named beside it (see `runs/runs.csv` and the run records under
`runs/`), at the commit given. The slice is signed off (SIGNOFF PASS in signoff-slice-2 and again in
signoff-slice-3). The top is not signed off. Its first routed layout on the corrected floorplan (top-route-6,
422.01 um die) keeps 5,217 router violations, misses setup by 302.4 ps and hold by 326.7 ps (hold was not
repaired), and its drop is over the share on every rail; its layout, timing, logic and LVS checks were run in
parts, without `drc` (signoff-top-3). The clock tree and floorplan have moved on since that route (top-place-9).

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput, full rate, all slices on | 1,000 headers per 1,000 cycles | 1,000 | signoff-slice-2 (bench) | 61435d0 |
| next resolved head eligible after a dispatch | at most 4 cycles | 4 (dispatch to dispatch) | signoff-slice-2 (bench) | 61435d0 |
| testbench runs on the RTL | all pass | 12 of 12 | `make test` | f965d17 |
| gate-level runs of the top, random and all-ones starts | all pass | every run on the synthesized and the routed final netlist (0 of 12 before the RTL change) | signoff-top-2, rtl-change-1 | 6f0f7cb, f965d17 |
| coverage of lines and branches | 90% | top 99.9% and 99.6%, slice 100% and 100% | `make test` (coverage) | 9850809 |
| mutants caught (all, control) | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 at the top; 86.7% and 90.0% at the slice | `make test`, signoff-slice-2 | 9850809, 61435d0 |
| slice cells at first synthesis | planned 24,000 | 23,436 at `CONTEXTS` = 256 | signoff-slice-2 | 61435d0 |
| top cells of its own at synthesis | planned 15,000, corrected at RTL freeze to 50,000 logic cells (cell setting 100,000) | 86,561 at first synthesis, 56,863 after the area rework, 57,631 now; sign-off's size check passes | top-place-1, top-place-2, `signoff run --only size` | aec25b8, 724b72b, d9db933 |
| slice utilization | 53% | 55.7% placed with the repair cells (53.2% in slice-place-1) | signoff-slice-2 | 61435d0 |
| slice setup WNS, SS, `func` | not negative | +86.4 ps | signoff-slice-2 | 61435d0 |
| slice hold WNS, FF | not negative | +4.6 ps | signoff-slice-2 | 61435d0 |
| slice routing and DRC | no marker | 0 router markers, no DRC marker beyond the stock classes | signoff-slice-2 | 61435d0 |
| SLVT share of cells | at most 28% | 6.6% in the routed slice, 11.6% in the routed top of top-route-6, 8.5% over the block | `scripts/check_targets.py` | 87920bf |
| top setup WNS, SS, `func` | not negative | routed on the corrected floorplan: -302.4 ps at SS over 6,981 endpoints (slice 2 to the dispatch output), -215.0 ps at TT; after the tree, placement parasitics: -512.6 ps (top-place-7, clock gates 327 ps ahead of their registers), -195.2 ps before repair with the gates copied (ring3b); old band routed: -534.8 ps | signoff-top-3, top-place-7, top-place-9, signoff-top-2 | 87920bf, 298857a, 1f67f68, 6f0f7cb |
| top hold WNS, SS and FF | not negative | routed, hold not repaired: -326.7 ps at SS, -287.9 ps at FF (2,707 endpoints); after the copied gates' tree, placement parasitics: -81.0 ps before repair (ring3b); old band routed after 9,251 hold buffers: -124.6 / -81.7 ps | signoff-top-3, top-place-9, signoff-top-2 | 87920bf, 1f67f68, 6f0f7cb |
| top slew | 320 ps | 2,119 pins over at SS, worst 780.5 ps (1,416 pins, 754 ps in the old band) | signoff-top-3, signoff-top-2 | 87920bf, 6f0f7cb |
| top routing and DRC | no overflow, no marker | corrected floorplan: global route without overflow (0 after 13 rounds in top-place-8, 116 in top-place-7, 275,751 in the old band); 5,217 router violations after six passes (3,304 of them M5 end-of-line keep-out at the slices' pin edges, 1,008 shorts); sign-off `routing` and `drc` see signoff-top-3 | top-place-8, top-route-6, signoff-top-3 | 87920bf |
| top layout against netlist | no short or open | 75 shorts, no open (546 shorts and 2 opens in the old band) | signoff-top-3, signoff-top-2 | 87920bf, 6f0f7cb |
| channels between slices | at most 10 um | 9.996 um (columns), 9.990 um (rows) in the routed top of top-route-6 | `scripts/check_targets.py` | 87920bf |
| keep-out, 35 x 35 um, no cells or M1 to M7 | held | no cell, pin, signal or supply shape on M1 to M7 in it in the routed top of top-route-6 | `scripts/check_targets.py` | 87920bf |
| static IR, slice share | 0.3% at the workload's power | 0.286% | signoff-slice-2 | 61435d0 |
| static IR, top share, per rail | 2.1% at the workload's power | routed: VDD 2.70%, VDD_SW 2.43%, VSS 3.01%; stack-up of both levels 2.70%, 2.72% and 3.01% against 2.4% (VDD 11.29% in the old band) | signoff-top-3, `scripts/ir_stackup.py` | 87920bf |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed slice, 49 of 49 of the routed top of top-route-6 (16,360 of 16,381 flops on chains, 21 excluded) | `scripts/scan_shift.py` | 87920bf |
| no control output unknown after reset (four-state) | none | none, on the RTL's synthesis and on the routed top of top-route-6 | `scripts/reset_four_state.py` | 87920bf |
| final-netlist simulation with slices 2 and 3 unknown | slices 0 and 1 match, nothing unknown passes a clamp, slices resume | met on the routed top of top-route-6 with the routed slice, both trees kept and nothing forced, from an all-ones start (seed 1; random starts on top-route-4 only); scan outputs 16 to 18 and 24 to 26 unchecked while the clamps are open after the power cycle | `scripts/final_netlist_sim.py` | 87920bf |
| flat timing across both levels | not negative | on the routed top of top-route-6 (hold not repaired) and the routed slice with their extracted parasitics: func setup -283.2 ps at SS over 6,656 endpoints, hold -326.7 ps at SS and -287.9 ps at FF | `scripts/flat_timing.py` | 87920bf |
| slice clocks against the top's registers | within 30 ps | slices on branches of their own from the clock port: -7.6 to +11.5 ps at SS after the tree (placement parasitics; 100 to 107 ps in the old band) | top-place-9 | 1f67f68 |
| every output of slices 2 and 3 clamped, nothing else on it | all 556 | 556 of 556 on the routed top of top-route-6 (279 reached a buffer first in the old band) | `scripts/clamp_list.py` | 87920bf |
| at-speed capture of the final netlist | controls of slices 2 and 3 loaded by scan, capture as the netlist computes | four patterns pass on the routed top of top-route-4; 25,775 chain flops launch no transition in them | `scripts/capture_sim.py` (capture-1) | 745dd7f |
| landing checks (CI) | about 20 minutes | 17.4 and 20.5 minutes on a clean clone, same checks; 22 minutes on a953645 beside a sign-off run | `bash .ci/run` | f14264a, a953645 |

## Build and test

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD
flow scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Python 3, and rumur
for the Murphi models.

| Command | What it does |
|---|---|
| `make test` | the landing checks, in two lanes: lock, design and bench at both levels, mutants at the top and coverage at both levels in one; the slice flow to placement, floorplan check, early sign-off at both levels in the other |
| `make sim` | every bench run on the RTL with Verilator, without the sign-off command |
| `make model` | the Murphi models of the search protocol and the ordering pipeline (outside CI) |
| `make vectors` | the rewrite vectors from the reference model |
| `make slice-place`, `make slice-final`, `make slice-views-final` | the slice to placement, to GDS, and its routed hand-off views (LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make top-place`, `make top-cts` | top synthesis, placement and clock tree against the slice's views from global route |
| `make top-eco` | the ECO stage on the top's tree database: slice reset flops, clock ports, macros on the tracks, power grid |
| `make top-final`, `make top-views` | top global and detailed route (six passes) and GDS against the routed slice's views, and the top's hand-off views |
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

The figures above come from commits up to 1f67f68, as each row names. The RTL was frozen at 521e684
(specification, section RTL freeze); the one change since, the slice reset flops cleared at once by `rst_n`, has
its reason in `runs/rtl-change-1.rst`. The locked limits at RTL freeze correct the top's cell setting to 100,000
and add die-area goals of 127,000 um2 (top) and 21,000 um2 (slice).

Closed:

- Ports, clocks, resets, modes and the 26 SRAM macros are fixed as the plan names them, with own simulation models
  of the four macro types.
- The specification, interface, integration notes, ordering schedule, models and review table are in `doc/`.
  The specification derives the corrected floorplan (band on the routed cell area, grid by layer, tracks over
  the slices), and the review table carries rows 18 to 21 for it.
- The Python reference model and its rewrite vectors, and the Murphi models of the search protocol and of the
  ordering pipeline (`make model`, no error found; each review fix switched off gives its counterexample).
- The whole RTL at full size with `CONTEXTS` = 256. The testbench passes all twelve runs on it, and sign-off's
  lock, design, bench, mutants and coverage checks pass at both levels in CI, which takes about 17 to 21 minutes
  in two lanes. The top's size now passes sign-off's size check (57,631 cells).
- Constraints for `func`, `func_half` and `shift` at both levels, and the UPF for the two domains. `signoff run
  --early` ends with no failure (SIGNOFF PARTIAL) at both levels in CI.
- The slice is routed to GDS with no marker and signed off: `signoff run signoff/ppb_slice.toml` gives SIGNOFF
  PASS in both modes at SS, TT and FF (signoff-slice-2, repeated in signoff-slice-3).
- The corrected top floorplan: a 113.67 um band at 33.7% of its rows, SRAM pairs under the bump columns, the
  clamps of slices 2 and 3 beside their pins (no slice output reaches anything but its clamp), a grid in one
  piece on every rail (the cause of the cut-off `VSS` rails was two domain grids that never met), the ring
  station held above the column channel during global placement, and global route without overflow (ring2 in
  top-place-8, ring3 in top-place-9; 275,751 overflows in the old band, 116 in top-place-7). Global route had read
  the slice's M6 obstruction as blocking M7 as well; the top now routes globally without it and blocks M6 over
  the slices itself.
- The top's clock tree: every clock gate with more than 24 registers is copied for each group of nearby
  registers (745 gates from 414), the slices are held off the build and get buffered branches from the clock
  port, and the SRAMs join the tree 60 ps ahead of the registers. Setup after the tree went from -512.6 ps
  (top-place-7, the ingress head gate 327 ps ahead of its registers) to -195.2 ps before repair (ring3b in
  top-place-9), hold from -191.3 to -81.0 ps, and the slices' registers are within 12 ps of the top's at SS.
- The final-netlist simulation passes on the routed netlists with their clock trees and nothing forced; the
  epoch flop's unknown is four-state pessimism, shown from the netlist (`runs/final-sim-1.rst`). The at-speed
  capture simulation and the clamp list are new own checks, and `make signoff` runs them.
- The Makefile's slice views are file targets, so naming one top stage on a built tree no longer rebuilds the top
  from synthesis.

Open (the misses stand in `signoff/pending` with their figures):

- The top is not signed off. Its routed layout of top-route-6 was built before the last tree change and without
  hold repair; its `drc`, and the port register skew and clock slew of `clocks`, were not measured. The next
  layout takes the placement of top-place-9 through its tree (setup -179.7 ps after repair, hold -81.0 ps before
  repair) with hold repair.
- Setup: the worst paths are the slice outputs to the dispatch output registers at the east end (a 410 ps clock
  to output inside the slice and about 300 um of route) and the ingress head gate's enable (`prs_valid` through
  the skid's push and pop logic to the gate copies). Both need the RTL or the floorplan to change, with the
  report's path as the reason; neither has been changed.
- Clock gates stand beside their registers but are clocked about one gate delay and one buffer (83 ps on
  average) ahead of them, so an enable is timed against an earlier clock than its launching registers by that
  much. Moving the gates onto the registers' tree (`TOP_CLOCK_GATES_JOIN = 1`) measured worse and is off.
- Hold after the tree was not repaired in any routed run; setup repair after the tree takes 20 to 60 minutes.
- Routing: 5,217 router violations after six passes, 3,304 of them M5 end-of-line keep-out where the top's wires
  meet the slices' M5 pins along their north edges, and 1,008 shorts, most against the `VDD` rails in the band.
- IR: VDD 2.70%, VDD_SW 2.43%, VSS 3.01% against the 2.1% share on the routed top; the stack-up misses 2.4% on
  every rail.
- The ECO stage on the routed database (`make top-eco-route`, `flow/common/eco_route.tcl`) repairs, legalizes and
  reroutes globally, but detailed route did not converge on the routed slice (`runs/eco-route-1.rst`), so
  `top-final` does not depend on it.
- Own checks on the routed top of top-route-6: physical targets, scan shift, four-state reset, the clamp list and
  the final-netlist simulation pass; flat timing fails with the timing above; the at-speed capture simulation was
  not finished on it.
- Two mutants survive sign-off's bench, which may not reach inside the design; the own RTL simulation's probes
  catch both (`runs/mutants-2.rst`).
- One branch of the ready FIFO, for a response already done at the enqueue's last stage, is not reached from the
  ports; the Murphi model of the pipeline covers that alignment.
- Hand-off views, IR and clamp results for release 1.0 wait for a signed-off top.
