# Champagne-PPB

Champagne-PPB is the header parking buffer of one forwarding pipe of a router ASIC. A header from the parser is
parked in one of four slices while the external search engine resolves its key, and leaves for the traffic
manager in per-flow order, rewritten with the returned action (next-hop MAC, egress port, VLAN, DSCP, TTL and an
incremental IPv4 checksum). It is built in ASAP7 for 1.1 GHz at two levels: the slice partition `ppb_slice`,
placed four times, and the top level `ppb_top` with the ordering pipeline, six SRAMs, the register ring and the
isolation clamps of slices 2 and 3, which sit on the switchable rail VDD_SW.

![routed slice](runs/ppb_slice_routed.png)

*The routed slice (run slice-route-3): four header banks in two mirrored columns facing the logic spine, the
action store above them on the east edge, all pins on the north edge. The placed slice, the placed top on the
corrected floorplan (top-place-7) and the routed top in the old 65 um band (top-route-4) are in
`runs/ppb_slice_placed.png`, `runs/ppb_top_placed.png` and `runs/ppb_top_routed.png`.*

## Targets and results

Every figure below was measured by the run named beside it (see `runs/runs.csv` and the run records under
`runs/`), at the commit given. The slice is signed off (SIGNOFF PASS in signoff-slice-2 and again in
signoff-slice-3). The top is not signed off. Its last routed layout (top-route-4, in the 65 um band) keeps
286,740 router violations and fails its whole sign-off (signoff-top-2). The top on the corrected floorplan
(422.01 um die) has been placed, given its tree and globally routed (top-place-6, top-route-5), but not yet
detail-routed or signed off.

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
| top setup WNS, SS, `func` | not negative | -30.0 ps placed (flow mode, ideal clocks); -245.4 ps after the tree (flow mode); -534.8 ps routed, 9,129 of 34,793 endpoints (clock-gate enables first); corrected floorplan: -34.4 ps placed, -347.6 ps after the tree (clock-gate enables) | top-route-4, signoff-top-2, top-place-6, top-route-5 | fd9e1c6, 6f0f7cb, 92bc179 |
| top hold WNS, SS and FF | not negative | +8.6 ps after the tree and 9,251 hold buffers (flow mode); routed -124.6 ps at SS (166 endpoints) and -81.7 ps at FF (709 endpoints); corrected floorplan after the tree: -109.8 ps at SS over 4,169 endpoints, not repaired | top-route-4, signoff-top-2, top-route-5 | fd9e1c6, 6f0f7cb, 92bc179 |
| top slew | 320 ps | 1,416 pins over at SS, worst 754 ps at a slice 3 clamp gate | signoff-top-2 | 6f0f7cb |
| top routing and DRC | no overflow, no marker | 275,751 global-route overflows; 286,740 router violations after two detailed-route passes (107,294 shorts); every signal net connected, 117,689 router-rule markers in the tiles sign-off checked, 26,608 DRC markers outside the stock classes on 236 of 1,178 windows, none of them V6 spacing; corrected floorplan: 1,455 global-route overflows after 30 rounds (top-route-5), 116 without rows in the column channel (top-place-7), detailed route not run | top-route-4, signoff-top-2, top-route-5, top-place-7 | 56cdb5c, 6f0f7cb, 92bc179, 298857a |
| top layout against netlist | no short or open | 546 shorts and 2 opens traced in the GDS (VDD_SW port to slice 2, VSS of slice 2) | signoff-top-2 | 6f0f7cb |
| channels between slices | at most 10 um | 9.996 um (columns), 9.990 um (rows) in the routed top, after the slices moved onto the M5 tracks | `scripts/check_targets.py` | 6f0f7cb |
| keep-out, 35 x 35 um, no cells or M1 to M7 | held | no cell, pin, signal or supply shape on M1 to M7 in it in the routed top | `scripts/check_targets.py` | 6f0f7cb |
| static IR, slice share | 0.3% at the workload's power | 0.286% | signoff-slice-2 | 61435d0 |
| static IR, top share, per rail | 2.1% at the workload's power | VDD 11.29% (79 mV at the tail table SRAM); VDD_SW and VSS not measured, since neither is in one piece (VSS rails of the always-on rows do not reach the straps); corrected grid, estimate at placement: VDD 2.60%, VDD_SW 2.66%, VSS 2.33%, worst at the slices | signoff-top-2, top-place-6 | 6f0f7cb, 7b36cbe |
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

The figures above come from commits up to 15fccf4, as each row names. The RTL was frozen at 521e684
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
  piece on every rail (the cause of the cut-off `VSS` rails was two domain grids that never met), and global
  route with 116 overflows where the old band had 275,751 (top-place-7). Global route had read the slice's M6 obstruction as
  blocking M7 as well; the top now routes globally without it and blocks M6 over the slices itself.
- The slice clock pins are set after the tree so that the slices' registers and the top's are within 16 ps at SS
  (100 to 107 ps apart in top-route-4), and the SRAMs join the tree 60 ps ahead of the registers.
- The final-netlist simulation passes on the routed netlists with their clock trees and nothing forced; the
  epoch flop's unknown is four-state pessimism, shown from the netlist (`runs/final-sim-1.rst`). The at-speed
  capture simulation and the clamp list are new own checks, and `make signoff` runs them.
- The Makefile's slice views are file targets, so naming one top stage on a built tree no longer rebuilds the top
  from synthesis.

Open (the misses stand in `signoff/pending` with their figures):

- The top on the corrected floorplan is not detail-routed, so none of its sign-off has run. The floorplan now also
  leaves the column channel beside slices 0 and 1 without rows (a trial cut the global-route overflow from 5,989
  to 2,162). Taken through the tree and global route (top-place-7), it ends with 116 overflows, around the ring
  station, which the placer put in the row channel. A fence for the ring station cut a trial to 205 overflows
  after three rounds (2,162 without), but detailed placement then stopped on the fence (DPL-0400); no fence holds
  the band's tiers or the ring station yet.
- Setup after the tree is -347.6 ps (top-route-5) and -512.6 ps (top-place-7), flow mode. The clock gates stand on the upper tree, up to 259 ps ahead of
  the registers that launch their enables, and the tree delays the register tree by 13 buffers to meet the
  slices. The clock plan's rule (each gate beside its registers, no earlier than them) is not met by the tree
  builder as used.
- Hold after the tree: 4,169 endpoints up to 110 ps short (top-route-5, 191 ps in top-place-7); repair placed
  about 20 buffers a minute and was not run. The gated subtrees and the register tree differ by up to 200 ps at FF.
- IR: the grid estimate at placement reads 2.60% (`VDD`), 2.66% (`VDD_SW`) and 2.33% (`VSS`) against the 2.1%
  share, worst at the slices; sign-off `ir` and the stack-up have not run on the new grid.
- The routed figures of top-route-4 (routing, DRC, LVS, slew, clock skew) stand until a routed top replaces it.
- Two mutants survive sign-off's bench, which may not reach inside the design; the own RTL simulation's probes
  catch both (`runs/mutants-2.rst`).
- One branch of the ready FIFO, for a response already done at the enqueue's last stage, is not reached from the
  ports; the Murphi model of the pipeline covers that alignment.
- Hand-off views, IR and clamp results for release 1.0 wait for a signed-off top.
