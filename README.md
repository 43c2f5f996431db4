# Champagne-PPB

Champagne-PPB is the header parking buffer of one forwarding pipe of a router ASIC. A header from the parser is
parked in one of four slices while the external search engine resolves its key, and leaves for the traffic
manager in per-flow order, rewritten with the returned action (next-hop MAC, egress port, VLAN, DSCP, TTL and an
incremental IPv4 checksum). It is built in ASAP7 for 1.1 GHz at two levels: the slice partition `ppb_slice`,
placed four times, and the top level `ppb_top` with the ordering pipeline, six SRAMs, the register ring and the
isolation clamps of slices 2 and 3, which sit on the switchable rail VDD_SW.

![routed slice](runs/ppb_slice_routed.png)

*The routed slice (run slice-route-3): four header banks in two mirrored columns facing the logic spine, the
action store above them on the east edge, all pins on the north edge. The placed slice, the placed top and the
routed top (top-route-4) are in `runs/ppb_slice_placed.png`, `runs/ppb_top_placed.png` and
`runs/ppb_top_routed.png`.*

## Targets and results

Every figure below was measured by the run named beside it (see `runs/runs.csv` and the run records under
`runs/`), at the commit given. The slice is signed off (SIGNOFF PASS in signoff-slice-2 and again in
signoff-slice-3). The top is not: it is detail-routed with 286,740 router violations left (top-route-4), and its
whole sign-off run on that layout fails (signoff-top-2).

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
| SLVT share of cells | at most 28% | 6.6% in the routed slice, 10.3% in the routed top, 8.1% over the block | `scripts/check_targets.py` | 6f0f7cb |
| top setup WNS, SS, `func` | not negative | -30.0 ps placed (flow mode, ideal clocks); -245.4 ps after the tree (flow mode); -534.8 ps routed, 9,129 of 34,793 endpoints (clock-gate enables first) | top-route-4, signoff-top-2 | fd9e1c6, 6f0f7cb |
| top hold WNS, SS and FF | not negative | +8.6 ps after the tree and 9,251 hold buffers (flow mode); routed -124.6 ps at SS (166 endpoints) and -81.7 ps at FF (709 endpoints) | top-route-4, signoff-top-2 | fd9e1c6, 6f0f7cb |
| top slew | 320 ps | 1,416 pins over at SS, worst 754 ps at a slice 3 clamp gate | signoff-top-2 | 6f0f7cb |
| top routing and DRC | no overflow, no marker | 275,751 global-route overflows; 286,740 router violations after two detailed-route passes (107,294 shorts); every signal net connected, 117,689 router-rule markers in the tiles sign-off checked, 26,608 DRC markers outside the stock classes on 236 of 1,178 windows, none of them V6 spacing | top-route-4, signoff-top-2 | 56cdb5c, 6f0f7cb |
| top layout against netlist | no short or open | 546 shorts and 2 opens traced in the GDS (VDD_SW port to slice 2, VSS of slice 2) | signoff-top-2 | 6f0f7cb |
| channels between slices | at most 10 um | 9.996 um (columns), 9.990 um (rows) in the routed top, after the slices moved onto the M5 tracks | `scripts/check_targets.py` | 6f0f7cb |
| keep-out, 35 x 35 um, no cells or M1 to M7 | held | no cell, pin, signal or supply shape on M1 to M7 in it in the routed top | `scripts/check_targets.py` | 6f0f7cb |
| static IR, slice share | 0.3% at the workload's power | 0.286% | signoff-slice-2 | 61435d0 |
| static IR, top share, per rail | 2.1% at the workload's power | VDD 11.29% (79 mV at the tail table SRAM); VDD_SW and VSS not measured, since neither is in one piece (VSS rails of the always-on rows do not reach the straps) | signoff-top-2 | 6f0f7cb |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed slice, 49 of 49 of the routed top (16,360 of 16,381 flops on chains, 21 excluded) | `scripts/scan_shift.py` | 6f0f7cb |
| no control output unknown after reset (four-state) | none | none, on the RTL's synthesis and on the routed top | `scripts/reset_four_state.py` | 6f0f7cb |
| final-netlist simulation with slices 2 and 3 unknown | slices 0 and 1 match, nothing unknown passes a clamp, slices resume | met on the routed top of top-route-4 with the routed slice, both clock trees kept and nothing forced, from random and all-ones starts (seeds 1 and 2); scan outputs 16 to 18 and 24 to 26 unchecked while the clamps are open after the power cycle | `scripts/final_netlist_sim.py` (final-sim-1) | fed83bb |
| flat timing across both levels | not negative | on the routed top and slice with their extracted parasitics: func setup -534.8 ps at SS over 9,191 endpoints, hold -117.7 ps at SS and -76.0 ps at FF | `scripts/flat_timing.py` | 6f0f7cb |
| slice clocks against the top's registers | within 30 ps | after the tree of the corrected floorplan, the slice pins plus their 283 ps insertion are within 16 ps of the register mean at SS (placement parasitics; 100 to 107 ps in top-route-4) | top-route-5 | 92bc179 |
| every output of slices 2 and 3 clamped, nothing else on it | all 556 | on the routed top of top-route-4, 279 of 556 outputs reach a placement buffer ahead of their clamp; on the placed top of the corrected floorplan, none | `scripts/clamp_list.py` (clamp-list-1), top-place-6 | 2cd8a28, 7b36cbe |
| at-speed capture of the final netlist | controls of slices 2 and 3 loaded by scan, capture as the netlist computes | four patterns pass on the routed top of top-route-4; 25,775 chain flops launch no transition in them | `scripts/capture_sim.py` (capture-1) | 745dd7f |
| landing checks (CI) | about 20 minutes | 17.4 and 20.5 minutes on a clean clone, same checks | `bash .ci/run` | f14264a |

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
| `make top-final`, `make top-views` | top global and detailed route (two passes) and GDS against the routed slice's views, and the top's hand-off views |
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

The figures above come from commits up to 6f0f7cb, as each row names. The RTL was frozen at 521e684
(specification, section RTL freeze); the one change since, the slice reset flops cleared at once by `rst_n`, has
its reason in `runs/rtl-change-1.rst` and is in the routed top.

Closed:

- Ports, clocks, resets, modes and the 26 SRAM macros are fixed as the plan names them, with own simulation models
  of the four macro types.
- The specification, interface, integration notes, ordering schedule, models and review table are in `doc/`.
- The Python reference model and its rewrite vectors, and the Murphi models of the search protocol and of the
  ordering pipeline (`make model`, no error found; each review fix switched off gives its counterexample).
- The whole RTL at full size with `CONTEXTS` = 256. The testbench passes all twelve runs on it, and sign-off's
  lock, design, bench, mutants and coverage checks pass at both levels in CI. The routed top's final netlist
  equals its synthesized netlist and its RTL register by register, and passes every gate-level run
  (signoff-top-2).
- Constraints for `func`, `func_half` and `shift` at both levels, and the UPF for the two domains. `signoff run
  --early` ends with no failure (SIGNOFF PARTIAL) at both levels in CI. Every crossing of the routed top is taken
  by a listed scheme.
- The slice is routed to GDS with no marker and signed off: `signoff run signoff/ppb_slice.toml` gives SIGNOFF
  PASS in both modes at SS, TT and FF (signoff-slice-2, repeated with the changed bench in signoff-slice-3), with
  its figures in `runs/signoff.csv`.
- The top is built from synthesis to a detail-routed database and GDS (top-route-4), and its whole sign-off has
  run on it (signoff-top-2, SIGNOFF FAIL), with its figures in `runs/signoff.csv`. An ECO stage on the tree
  database (`flow/ppb_top/eco_tree.tcl`) brings an older tree up to the current RTL, grid and port placement.
- The scan shift, four-state reset and final-netlist simulations pass on the routed slice and the routed top, and
  `make signoff` runs them with flat timing, the physical targets and the IR stack-up.

Open (the misses stand in `signoff/pending` with their figures):

- Routing. The band holds four times the logic that the plan sized it for (57,631 cells at synthesis against a
  planned 15,000), and M7, the only layer over the north slices, has no track in its strap columns. Global route
  leaves 275,751 overflows, and two detailed-route passes leave 286,740 violations (107,294 shorts, 119,689
  end-of-line keep-outs). Sign-off's layout-against-netlist trace finds 546 shorts. The top must shrink, or its
  band grow, before it can route clean.
- Timing on that route: setup -534.8 ps at SS in `func` (clock-gate enables and paths of up to 22 cells in the
  ordering pipeline), hold -124.6 ps at SS and -81.7 ps at FF, 1,416 pins over the slew limit. The context-table
  SRAMs are clocked late, which cost about an hour of hold repair and 9,251 buffers after the tree.
- Power grid. The followpin VSS rails of the always-on rows do not reach the VSS straps (present since the
  floorplan's grid, cause not yet found), so VSS and VDD_SW are not in one piece and their drop is not measured;
  VDD drops 11.29% against its 2.1% share.
- The top's own cell count is above the plan (57,631 at synthesis, 50,443 logic cells against the size check's
  45,000). Nothing was padded or cut.
- The final-netlist simulation with slices 2 and 3 unknown passes only with the search epoch flop forced to 0
  during power-on reset (its mapped logic keeps an unknown in four-state simulation) and with the clock-tree
  buffers removed (no delays in the simulation). Seven `scan_out` bits stay unknown in `func` mode until their
  chain's last flop is written.
- Two mutants survive without a port-visible effect in RTL simulation (a clamp group's enable stuck open, and a
  slice's action store write enable stuck on); see `runs/mutants-1.rst`.
- One branch of the ready FIFO, for a response already done at the enqueue's last stage, is not reached from the
  ports; the Murphi model of the pipeline covers that alignment.
- The Makefile's level targets run the slice's view steps every time they are named, which makes the top's
  synthesis and every later stage out of date: from a clean checkout `make` and `make signoff` build each stage
  once, but naming a single top stage on a built tree rebuilds the top from synthesis. Single stages are run by
  name (`do-` targets of the flow) until the views become file targets.
