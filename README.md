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
`runs/`), at the commit given. Neither level is signed off. The slice passed every check (SIGNOFF PASS in
signoff-slice-2 and signoff-slice-3) while its power was averaged over the whole workload run; taken over the
workload's sustained window, as sign-off is now configured, its `VDD` drop is 0.314% against its 0.3% share
(slice-irw-1), and that is its one open item. The top's first routed layout on the corrected floorplan
(top-route-6, 422.01 um die) keeps 5,217 router violations, misses setup by 302.4 ps and hold by 326.7 ps (hold
was not repaired), and drops 5.04% on `VDD` against 2.1% over the sustained window (signoff-top-4); its layout,
timing, logic and LVS checks were run in parts, without `drc` (signoff-top-3). The RTL (RTL changes 2 and 3), the clock
tree and the hold repair have moved on since that route and are measured only up to the tree or global route
(top-place-9, top-place-10, top-place-11, rtl-change-2, rtl-change-3).

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput, full rate, all slices on | 1,000 headers per 1,000 cycles | 1,000 | signoff-slice-2 (bench) | 61435d0 |
| next resolved head eligible after a dispatch | at most 4 cycles | 4 (dispatch to dispatch) | signoff-slice-2 (bench) | 61435d0 |
| testbench runs on the RTL | all pass | 12 of 12 | `make sim`, `make test` | eabb07b |
| gate-level runs of the top, random and all-ones starts | all pass | every run on the synthesized and the routed final netlist (0 of 12 before the RTL change) | signoff-top-2, rtl-change-1 | 6f0f7cb, f965d17 |
| coverage of lines and branches | 90% | top 99.9% and 99.6%, slice 100% and 100% | `make test` (coverage) | 9850809 |
| mutants caught (all, control) | 85% of 30, 70% of 20 | 27 of 30 (one more equivalent) and 20 of 20 at the top, with one new survivor that no port stimulus can show (rtl-change-3); 86.7% and 90.0% at the slice | `make test`, signoff-slice-2 | eabb07b, 61435d0 |
| slice cells at first synthesis | planned 24,000 | 23,436 at `CONTEXTS` = 256 | signoff-slice-2 | 61435d0 |
| top cells of its own at synthesis | planned 15,000, corrected at RTL freeze to 50,000 logic cells (cell setting 100,000) | 86,561 at first synthesis, 56,863 after the area rework, 57,631 now; sign-off's size check passes | top-place-1, top-place-2, `signoff run --only size` | aec25b8, 724b72b, d9db933 |
| slice utilization | 53% | 55.7% placed with the repair cells (53.2% in slice-place-1) | signoff-slice-2 | 61435d0 |
| slice setup WNS, SS, `func` | not negative | +86.4 ps | signoff-slice-2 | 61435d0 |
| slice hold WNS, FF | not negative | +4.6 ps | signoff-slice-2 | 61435d0 |
| slice routing and DRC | no marker | 0 router markers, no DRC marker beyond the stock classes | signoff-slice-2 | 61435d0 |
| SLVT share of cells | at most 28% | 6.6% in the routed slice, 11.6% in the routed top of top-route-6, 8.5% over the block | `scripts/check_targets.py` | 87920bf |
| top setup WNS, SS, `func` | not negative | routed on the corrected floorplan: -283.2 ps at SS over 6,839 endpoints (ordering unit) and -84.5 ps at TT over 148 with the slice's typical view (-302.4 and -215.0 ps with its slow view derated 10%); after the tree, placement parasitics, before repair: -512.6 ps (top-place-7, clock gates 327 ps ahead of their registers), -195.2 ps with the gates copied (ring3b), -160.2 ps with no input port on a gate enable (rtl2b), -87.1 ps with no late signal on a gate enable (rtl3); old band routed: -534.8 ps | signoff-top-4, signoff-top-3, top-place-7, top-place-9, rtl-change-2, rtl-change-3, signoff-top-2 | 87920bf (layout), 292057d, 298857a, 1f67f68, 3994e0c, eabb07b, 6f0f7cb |
| top hold WNS, SS and FF | not negative | routed, hold not repaired: -326.7 ps at SS, -287.9 ps at FF (2,707 endpoints); after the copied gates' tree, placement parasitics at SS: -81.0 ps before repair (ring3b), -5.8 ps on one scan input after about 1,800 hold buffers (ring7), -32.5 ps on scan inputs after 3,458 on the current RTL (rtl7); old band routed after 9,251 hold buffers: -124.6 / -81.7 ps | signoff-top-3, top-place-9, top-place-10, top-place-11, signoff-top-2 | 87920bf, 1f67f68, 4b922d3, effd451, 6f0f7cb |
| top slew | 320 ps | 2,119 pins over at SS, worst 780.5 ps (1,416 pins, 754 ps in the old band) | signoff-top-3, signoff-top-2 | 87920bf, 6f0f7cb |
| top routing and DRC | no overflow, no marker | corrected floorplan: global route without overflow (0 after 13 rounds in top-place-8, 0 after 8 on the current RTL in top-place-11, 116 in top-place-7, 275,751 in the old band); 5,217 router violations after six passes (3,304 of them M5 end-of-line keep-out at the slices' pin edges, 1,008 shorts); sign-off `routing` and `drc` see signoff-top-3 | top-place-8, top-place-11, top-route-6, signoff-top-3 | 87920bf, effd451 |
| top layout against netlist | no short or open | 75 shorts, no open (546 shorts and 2 opens in the old band) | signoff-top-3, signoff-top-2 | 87920bf, 6f0f7cb |
| channels between slices | at most 10 um | 9.996 um (columns), 9.990 um (rows) in the routed top of top-route-6 | `scripts/check_targets.py` | 87920bf |
| keep-out, 35 x 35 um, no cells or M1 to M7 | held | no cell, pin, signal or supply shape on M1 to M7 in it in the routed top of top-route-6 | `scripts/check_targets.py` | 87920bf |
| static IR, slice share | 0.3% at the workload's power | 0.314% on `VDD` over the workload's sustained window (0.286% averaged over the whole run) | slice-irw-1, signoff-slice-2 | 343acc7, 61435d0 |
| static IR, top share, per rail | 2.1% at the workload's power | routed, sustained window: VDD 5.04%, VDD_SW 2.43%, VSS 4.82% (2.70%, 2.43% and 3.01% over the whole run); stack-up of both levels 5.04%, 2.75% and 4.82% against 2.4%; `func_half`: VDD 2.71%, VSS 2.94% (VDD 11.29% in the old band) | signoff-top-4, ir-half-1, `scripts/ir_stackup.py` | 87920bf (layout), 292057d, 2847400 |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed slice, 49 of 49 of the routed top of top-route-6 (16,360 of 16,381 flops on chains, 21 excluded) | `scripts/scan_shift.py` | 87920bf |
| no control output unknown after reset (four-state) | none | none, on the RTL's synthesis and on the routed top of top-route-6 | `scripts/reset_four_state.py` | 87920bf |
| final-netlist simulation with slices 2 and 3 unknown | slices 0 and 1 match, nothing unknown passes a clamp, slices resume | met on the routed top of top-route-6 with the routed slice, both trees kept and nothing forced, from an all-ones start (seed 1; random starts on top-route-4 only); scan outputs 16 to 18 and 24 to 26 unchecked while the clamps are open after the power cycle | `scripts/final_netlist_sim.py` | 87920bf |
| flat timing across both levels | not negative | on the routed top of top-route-6 (hold not repaired) and the routed slice with their extracted parasitics: func setup -283.2 ps at SS over 6,656 endpoints, hold -326.7 ps at SS and -287.9 ps at FF | `scripts/flat_timing.py` | 87920bf |
| slice clocks against the top's registers | within 30 ps | slices on branches of their own from the clock port: -7.6 to +11.5 ps at SS after the tree (placement parasitics; 100 to 107 ps in the old band) | top-place-9 | 1f67f68 |
| every output of slices 2 and 3 clamped, nothing else on it | all 556 | 556 of 556 on the routed top of top-route-6 (279 reached a buffer first in the old band) | `scripts/clamp_list.py` | 87920bf |
| at-speed capture of the final netlist | controls of slices 2 and 3 loaded by scan, capture as the netlist computes | four patterns pass on the routed top of top-route-6 (and of top-route-4); 25,887 chain flops launch no transition in them | `scripts/capture_sim.py` (capture-2, capture-1) | 87920bf, 745dd7f |
| hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, UPF | `make handoff` writes them from the routed databases: 10.5 minutes on the slice of slice-route-3 and the top of top-route-6 (neither signed off); the slice's typical view lies between its slow and fast ones in every table value | `make handoff` | f87f879 |
| landing checks (CI) | about 20 minutes | 12.4 minutes on a clean clone of effd451 (11 of 11 steps); 17.4 to 22 minutes before | `bash .ci/run` | effd451, a953645 |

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
| `make slice-place`, `make slice-final`, `make slice-views-final` | the slice to placement, to GDS, and the routed slice's views that the top is built against (LEF, slow and fast Liberty, GDS) |
| `make top-place`, `make top-cts` | top synthesis, placement and clock tree against the slice's views from global route |
| `make top-eco` | the ECO stage on the top's tree database: slice reset flops, clock ports, macros on the tracks, power grid |
| `make top-final`, `make top-views` | top global and detailed route (six passes) and GDS against the routed slice's views, and the top's hand-off views |
| `make handoff` | the hand-off files of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, UPF) in `build/handoff/`, from the routed databases as they stand |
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

The figures above come from commits up to 8efc840, as each row names (records up to 73b9012). The RTL was frozen at 521e684
(specification, section RTL freeze); the three changes since have their reasons in `runs/rtl-change-1.rst` (the
slice reset flops cleared at once by `rst_n`), `runs/rtl-change-2.rst` (no input port reaches a clock-gate
enable) and `runs/rtl-change-3.rst` (no late signal reaches a clock-gate enable in the ordering unit and the
search queues). The locked limits at RTL freeze correct the top's cell setting to 100,000 and add die-area goals of
127,000 um2 (top) and 21,000 um2 (slice).

Closed:

- Ports, clocks, resets, modes and the 26 SRAM macros are fixed as the plan names them, with own simulation models
  of the four macro types.
- The specification, interface, integration notes, ordering schedule, models and review table are in `doc/`.
  The specification derives the corrected floorplan (band on the routed cell area, grid by layer, tracks over
  the slices), and the review table carries rows 18 to 21 for it.
- The Python reference model and its rewrite vectors, and the Murphi models of the search protocol and of the
  ordering pipeline (`make model`, no error found; each review fix switched off gives its counterexample).
- The whole RTL at full size with `CONTEXTS` = 256. The testbench passes all twelve runs on it, and sign-off's
  lock, design, bench, mutants and coverage checks pass at both levels in CI. The top's size passes sign-off's
  size check (57,631 cells; 58,837 at the synthesis of RTL change 3).
- Constraints for `func`, `func_half` and `shift` at both levels, and the UPF for the two domains. `signoff run
  --early` ends with no failure (SIGNOFF PARTIAL) at both levels in CI.
- The slice is routed to GDS with no marker and passed every check of its sign-off in both modes at SS, TT and
  FF (signoff-slice-2, signoff-slice-3), with its power averaged over the whole workload run.
- The corrected top floorplan: a 113.67 um band at 33.7% of its rows, SRAM pairs under the bump columns, the
  clamps of slices 2 and 3 beside their pins, a grid in one piece on every rail, the ring station held above the
  column channel during global placement, and global route without overflow (top-place-8, top-place-9).
- The top's clock tree: clock gates copied for each group of at most 24 nearby registers, the slices on
  buffered branches from the clock port, the SRAMs 60 ps ahead of the registers. Setup after the tree went from
  -512.6 ps (top-place-7) to -195.2 ps before repair (ring3b), -160.2 ps with RTL change 2 (rtl2b) and -87.1 ps
  with RTL change 3 (rtl3).
- Hold repair after the tree: called without the flow helper's TNS setting, which made it stall at -35.2 ps
  after 3,000 buffers (ring6), it brings hold from -81.0 ps to one scan input at -5.8 ps with about 1,800
  buffers (ring7, top-place-10).
- RTL changes 2 and 3: the ingress skid is a pointer FIFO written while `prs_ready` is 1, the `srq_*` and `tmd_*`
  output registers hold by their multiplexer, the ready-flow FIFO and the search queues load their free entries
  while they may be written, and the flow table's gates take a row decode registered a cycle early, so no
  handshake input or late signal reaches a clock-gate enable; no latency changes and every bench figure stands.
- Sign-off counts power over the workload's sustained window (the bench's `workload_start_ns` and
  `workload_end_ns`), times the slice at TT with its own typical view, and has a `func_half` configuration for
  the half-port profile's IR (`signoff/ppb_top_half.toml`).
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both
  levels, with the UPF; the integration notes list the files.
- On the routed top of top-route-6: physical targets, scan shift (49 of 49 chains), four-state reset, the clamp
  list (556 of 556), the final-netlist simulation and the at-speed capture simulation pass.

Open (the misses stand in `signoff/pending` with their figures):

- Neither level is signed off. The slice's `VDD` drop is 0.314% against 0.3% over the sustained window, at the
  inbound header buffers along its north edge (slice-irw-1).
- The top has not been routed since top-route-6 (old tree, no hold repair, RTL before change 2). The current RTL
  and flow reach global route without overflow (rtl7, top-place-11), but setup after the tree (-160.4 ps) keeps
  the gate for detailed routing shut. `drc` has not been run on the corrected floorplan; on top-route-6 the port
  register skew is 123.2 ps at SS and the clock slew 207.2 ps at TT (signoff-top-4).
- Setup after the tree is -87.1 ps (rtl3, placement parasitics, before repair). The worst classes left are
  `tmd_ready` and `srq_ready` to their output registers, which are clocked about 90 ps early as port registers
  are, the advance stage to the flow-count rows (-69.3 ps, rows clocked 114 ps ahead of the launching register),
  and the slice outputs to the dispatch output registers (about 300 um). The current RTL has not been through
  global route since RTL change 3 (top-place-11 is of RTL change 2).
- One mutant of RTL change 3 survives (the ready FIFO's `room_two` stuck at 1): it rewrites the head entry of a
  full FIFO with the head's own flow, so no port stimulus can show it; the record gives the argument and a
  probe run, and no test was added.
- One scan input (`u_order.u_flows.g_head[73].word[17]`) keeps -5.8 ps of hold after the repair; its gated clock
  comes about 130 ps after its launching flop's, and the repair does not buffer it.
- Routing: 5,217 router violations after six passes on top-route-6, 3,304 of them M5 end-of-line keep-out at
  the slices' M5 pins along their north edges, and 1,008 shorts, most against the `VDD` rails in the band.
- IR over the sustained window: the top drops 5.04% on `VDD` and 4.82% on `VSS` at the inbound header buffers
  above the pins of slice 0, against 2.1%; the stack-up misses 2.4% on every rail. In `func_half` the top drops
  2.71% and 2.94%.
- The ECO stage on the routed database (`make top-eco-route`) does not yet route to the end, so `top-final` does
  not depend on it. Extraction in the router's session had rewritten every wire (491,809 violations at 30% of the
  first pass); with the extraction in a session of its own the first pass reads 685, but on the slice the route
  still stops at 1,814 M1 and M2 spacing markers after two passes (`runs/eco-route-2.rst`).
- Flat timing on top-route-6 fails with its setup and unrepaired hold.
- Two mutants survive sign-off's bench, which may not reach inside the design; the own RTL simulation's probes
  catch both (`runs/mutants-2.rst`).
- One branch of the ready FIFO, for a response already done at the enqueue's last stage, is not reached from the
  ports; the Murphi model of the pipeline covers that alignment.
- Release 1.0 is not tagged: no routed top of the current RTL exists, and the top is not signed off.
