# Champagne-PPB

Champagne-PPB is the header parking buffer of one forwarding pipe of a router ASIC. A header from the parser is
parked in one of four slices while the external search engine resolves its key, and leaves for the traffic
manager in per-flow order, rewritten with the returned action (next-hop MAC, egress port, VLAN, DSCP, TTL and an
incremental IPv4 checksum). It is built in ASAP7 for 1.1 GHz at two levels: the slice partition `ppb_slice`,
placed four times, and the top level `ppb_top` with the ordering pipeline, six SRAMs, the register ring and the
isolation clamps of slices 2 and 3, which sit on the switchable rail VDD_SW.

![routed slice](runs/ppb_slice_routed.png)

*The routed slice (run slice-route-5, signed off): four header banks in two mirrored columns facing the logic spine, the
action store above them on the east edge, all pins on the north edge. The placed top of top-place-19 is in
`runs/ppb_top_placed.png`, an earlier placed slice in `runs/ppb_slice_placed.png`, and `runs/ppb_top_units.png`
shows a placed top by unit (top-place-9).*

![routed top](runs/ppb_top_routed.png)

*The routed top of top-route-13 (RTL change 6, from synthesis with the tree ECO's clock branches and spread windows), on the signed-off slice; the flavour ECO of top-eco-3b changed no shape of it: the band with the top's logic and SRAMs across
the north, the four slices below it, the row channel between the slice pairs and the column channel between the
east and west slices. The M7 crossings from slices 2 and 3 run over slices 0 and 1.*

## Targets and results

Every figure below was measured by the run named beside it (see `runs/runs.csv` and the run records under
`runs/`), at the commit given. The slice is signed off on main: its whole sign-off on slice-route-5 ends SIGNOFF PASS
(28 passed), and so does the slice rebuilt from an empty build folder at 6ab4703 (signoff-slice-5), with the same
figures. The top is not signed off. Its latest layout is top-eco-3b (signoff-top-11): top-route-13 with the flavour ECO on its
routed database, which `make top-final` builds from synthesis with the committed flow at 20707cf. Release 1.0 (commit dfa88fc) was run through
`signoff run --release` at both levels, and both runs fail (signoff-slice-4, signoff-top-5). The slice fails only on its `VDD` drop over the workload's sustained window, 0.314% against its 0.3% share. The top's routed layout
(top-route-8) misses setup by 328.0 ps at SS in the ordering unit, hold by 43.8 ps at FF, the slew limit at
1,450 pins and the IR share on every rail (`VDD` 4.09%), and keeps 5,002 router violations and 67 LVS shorts.
Its final netlist proves equal to the synthesised one and passes the bench from every start.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput, full rate, all slices on | 1,000 headers per 1,000 cycles | 1,000; the workload run fails below 2,000 headers in its 2,000-cycle window, and fails with 909 at a round trip of 1,100 | bench-limits-1, signoff-slice-5 (bench) | 9bf2295, 6ab4703 |
| next resolved head eligible after a dispatch | at most 4 cycles | 4 (dispatch to dispatch); single_flow fails above 4, and fails with 5 when `tmd_ready` is low one cycle | bench-limits-1, signoff-slice-5 (bench) | 9bf2295, 6ab4703 |
| testbench runs on the RTL | all pass | 12 of 12 with RTL change 6 (SLICE_STATUS read in every ring cycle of a core reset and of a power-on reset) | `make sim`, rtl-change-6 | c997063 |
| gate-level runs of the top, random and all-ones starts | all pass | sign-off `gatesim` 24 of 24 on the synthesized and the routed netlist of top-route-8; every run failed on top-route-7, whose tail table was clocked from a gated net | signoff-top-5, top-route-7 | dfa88fc, 4b04fb7 |
| coverage of lines and branches | 90% | top 99.9% and 99.6%, slice 100% and 100% | `make test` (coverage) | 9850809 |
| mutants caught (all, control) | 85% of 30, 70% of 20 | 27 of 30 (one more equivalent) and 20 of 20 at the top with RTL change 6, survivors the ready FIFO's `room_two` stuck at 1 (no port stimulus can show it, rtl-change-3), one clamp enable stuck open on a slice 2 scan output that the RTL slice ties low, and slice 2's action write enable stuck at 1; 86.7% and 90.0% at the slice | `make test` (CI), rtl-change-6, signoff-slice-2 | c997063, 61435d0 |
| slice cells at first synthesis | planned 24,000 | 23,436 at `CONTEXTS` = 256 | signoff-slice-2 | 61435d0 |
| top cells of its own at synthesis | planned 15,000, corrected at RTL freeze to 50,000 logic cells (cell setting 100,000) | 86,561 at first synthesis, 56,863 after the area rework, 57,631 now; sign-off's size check passes | top-place-1, top-place-2, `signoff run --only size` | aec25b8, 724b72b, d9db933 |
| slice utilization | 53% | 55.7% placed with the repair cells (53.2% in slice-place-1) | signoff-slice-2 | 61435d0 |
| slice setup WNS, SS, `func` | not negative | +82.95 ps, the same when rebuilt from an empty build folder | slice-route-5, signoff-slice-5 (sign-off, recorded) | f1146b8, 6ab4703 |
| slice hold WNS, FF | not negative | +8.3 ps, the same when rebuilt | slice-route-5, signoff-slice-5 (sign-off, recorded) | f1146b8, 6ab4703 |
| slice slew | 320 ps | worst 293.9 ps at SS and 203.1 ps at FF (322.0 ps at FF on slice-route-4, one net of fanout 92) | slice-route-5, slice-route-4 | f1146b8, f449214 |
| slice routing and DRC | no marker | 0 router markers, no DRC marker beyond the stock classes, no LVS short or open, also when rebuilt | slice-route-5, signoff-slice-5 (sign-off) | f1146b8, 6ab4703 |
| SLVT share of cells | at most 28% | 6.7% in the routed slice, 11.0% in the routed top of top-eco-3b (10.4% before its flavour ECO), 8.4% over the block | `scripts/check_targets.py` (signoff-top-11) | 20707cf |
| top setup WNS, SS, `func` | not negative | top-eco-3b: -126.0 ps at SS over 716 endpoints; top-route-13 (RTL change 6, tree ECO): -126.0 ps at SS over 721 endpoints, the ready FIFO's read pointer into the advance unit, -59.0 ps after the repair at global route; top-route-12: -167.0 ps over 514; top-route-11: -166.1 ps over 1,280; release 1.0 (top-route-8): -328.0 ps | signoff-top-11, signoff-top-10, signoff-top-9, signoff-top-8, signoff-top-5 | 20707cf, e81888b, 6ab4703, 96c8263, dfa88fc |
| top hold WNS, SS and FF | not negative | top-eco-3b: met in every mode and corner, worst +2.8 ps at FF; top-route-13: met at SS and TT, -0.2 ps at FF on 1 endpoint in every mode (a flow-table register on a split leaf); top-route-12: met in every mode and corner; top-route-11: -1.9 ps at FF on 6 endpoints; release 1.0 (top-route-8): -39.0 ps at SS and -43.8 ps at FF | signoff-top-11, signoff-top-10, signoff-top-9, signoff-top-8, signoff-top-5 | 20707cf, e81888b, 6ab4703, 96c8263, dfa88fc |
| top slew | 320 ps | top-eco-3b: 194 pins over at SS, worst 541.9 ps, 137 at TT and 134 at FF; top-route-13: 363 pins over at SS, worst 556.7 ps, 148 at TT and 139 at FF; top-route-12: 367, 191 and 188; top-route-11: 283, 115 and 119; 1,450 pins at SS on top-route-8 | signoff-top-11, signoff-top-10, signoff-top-9, signoff-top-8, signoff-top-5 | 20707cf, e81888b, 6ab4703, 96c8263, dfa88fc |
| top routing and DRC | no overflow, no marker | top-eco-3b and top-route-13 (the same metal): 0 overflow, 6,287 router markers after six passes, 6,317 traced by sign-off, `drc` 3 of 18 rule items; top-route-12: 7,501 markers, `drc` 3 of 19; top-route-11: 8,227 markers; top-route-8 (release): 5,002 | signoff-top-10, signoff-top-9, signoff-top-8, signoff-top-5 | e81888b, 6ab4703, 96c8263, dfa88fc |
| M1 to M3 spacing over the whole die, short edges included | no two edges closer than 18 nm | top: 383 gaps on the GDS of top-eco-3b, as on top-route-13 (3 on M1, 125 on M2, 255 on M3), each inside one of the router's spacing markers, which sign-off's deck and windows do not report; slice: none, on the slice of signoff-slice-5 rebuilt from synthesis | `scripts/metal_gaps.py` (signoff-top-11, top-route-13, metal-gaps-1) | 20707cf, e81888b, 66a5f19 |
| top layout against netlist | no short or open | 120 shorts, no open (top-eco-3b, as on top-route-13); 134 on top-route-12; 170 on top-route-11; 67 on top-route-8 | signoff-top-10, signoff-top-9, signoff-top-8, signoff-top-5 | e81888b, 6ab4703, 96c8263, dfa88fc |
| channels between slices | at most 10 um | 9.996 um (columns), 9.990 um (rows) in the routed top of top-eco-3b | `scripts/check_targets.py` (signoff-top-11) | 20707cf |
| keep-out, 35 x 35 um, no cells or M1 to M7 | held | no cell, pin, signal or supply shape on M1 to M7 in it in the routed top of top-eco-3b | `scripts/check_targets.py` (signoff-top-11) | 20707cf |
| static IR, slice share | 0.3% at the workload's power | `VDD` 0.199% and `VSS` 0.199% over the workload's sustained window at 38.89 mW (0.314% on `VDD` in release 1.0) | slice-route-5, slice-irw-1 | f1146b8, 343acc7 |
| static IR, top share, per rail | 2.1% at the workload's power | top-eco-3b, sustained window (233.3 mW): VDD 4.15%, VDD_SW 2.61%, VSS 3.39%, stack-up 4.15%, 2.81%, 3.39% against 2.4%; top-route-13 (233.2 mW): VDD 4.13%, VDD_SW 2.61%, VSS 3.38%; `func_half` VDD 2.55%, VSS 2.81% (the same on top-eco-3b); top-route-12: VDD 4.12%, VDD_SW 2.61%, VSS 3.33%, stack-up 4.12%, 2.81%, 3.33% against 2.4%, `func_half` VDD 2.55%, VSS 2.81%; top-route-11: VDD 3.82%, VSS 3.67%, `func_half` VDD 2.55%, VSS 2.78%; top-route-8: 4.09%, 2.59%, 3.54% | signoff-top-11, signoff-top-10, signoff-top-9, signoff-top-8, signoff-top-5, `scripts/ir_stackup.py` | 20707cf, e81888b, 6ab4703, 96c8263, dfa88fc |
| scan shift through every chain | every chain shifts | 8 of 8 chains of the routed slice, 49 of 49 of the routed top of top-eco-3b (16,494 of 16,525 flops on chains, 31 excluded, the clamps' 18 isolation registers among them) | `scripts/scan_shift.py` (signoff-top-11) | 20707cf |
| no control output unknown after reset, no clamp output unknown while `rst_n` is low (four-state) | none | none, on the RTL's synthesis and on the routed top of top-eco-3b, also with `VDD_SW` off and `clk` starting 100 ns after power-up; the same case fails on the RTL before RTL change 6 | `scripts/reset_four_state.py` (rtl-change-6, signoff-top-11) | 20707cf |
| final-netlist simulation with slices 2 and 3 unknown | slices 0 and 1 match, nothing unknown passes a clamp, slices resume | met on the routed top of top-eco-3b with the routed slice, both trees kept and nothing forced, from random and all-ones starts, each with `VDD_SW` on and off at power-up; scan outputs 16 to 18 and 24 to 26 unchecked while the clamps are open after the power cycle | `scripts/final_netlist_sim.py` (signoff-top-11) | 20707cf |
| flat timing across both levels | not negative | on the routed top of top-eco-3b and the routed slice with their extracted parasitics: func setup -125.9 ps at SS over 716 endpoints, hold met, worst +2.8 ps at FF (top-route-13: hold -0.2 ps at FF on 1 endpoint; top-route-12: -167.0 ps, hold met) | `scripts/flat_timing.py` (signoff-top-11, signoff-top-10, signoff-top-9) | 20707cf, e81888b, 6ab4703 |
| slice clocks against the top's registers | within 30 ps | -27.0 to -7.1 ps at SS and -25.7 to +1.5 ps at FF on the routed top of top-eco-3b | `scripts/check_targets.py` (signoff-top-11) | 20707cf |
| every output of slices 2 and 3 clamped as the UPF names it, nothing else on it | all 556 | 556 of 556 on the routed top of top-eco-3b, each gate enabled by the unbuffered net that its UPF strategy names (top-route-8 would fail the check now: repair had split every group over 2 to 5 nets) | `scripts/clamp_list.py` (signoff-top-11) | 20707cf |
| at-speed capture of the final netlist | controls of slices 2 and 3 loaded by scan, capture as the netlist computes | the patterns pass on the routed top of top-eco-3b, the clamps' isolation registers off the chains and loading from the isolation synchronizer | `scripts/capture_sim.py` (signoff-top-11) | 20707cf |
| hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, UPF | `make handoff` writes them from the routed databases (slice-route-3 and top-route-8, neither signed off) in about 9 minutes | `make handoff` | dfa88fc |
| landing checks (CI) | about 20 minutes | 12 of 12 steps on a clean clone of afc7375 in 26 minutes, and on 20707cf (the flavour ECO and the net-split stage) in 29 minutes, beside the top's sign-off; 12 of 12 on e81888b (the tree ECO's clock branches and spread windows) in 28 minutes, beside the top's layout; 12 of 12 on f834c30 (the metal-gap self-test added) in 30 minutes | `bash .ci/run` | afc7375, 20707cf, e81888b, f834c30 |

## Build and test

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD
flow scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Python 3 with the `klayout` module, and rumur
for the Murphi models.

| Command | What it does |
|---|---|
| `make test` | the landing checks: the self-test of the metal-gap check (`scripts/metal_gaps.py`), then two lanes: lock, design and bench at both levels, mutants at the top and coverage at both levels in one; the slice flow to placement, floorplan check, early sign-off at both levels in the other |
| `make sim` | every bench run on the RTL with Verilator, without the sign-off command |
| `make model` | the Murphi models of the search protocol and the ordering pipeline (outside CI) |
| `make vectors` | the rewrite vectors from the reference model |
| `make slice-place`, `make slice-final`, `make slice-views-final` | the slice to placement, to GDS, and the routed slice's views that the top is built against (LEF, slow and fast Liberty, GDS) |
| `make top-place`, `make top-cts` | top synthesis, placement and clock tree against the slice's views from global route |
| `make top-eco` | the ECO stage on the top's tree database: slice reset flops, clock ports, macros on the tracks, power grid, core reset tree |
| `make top-grt` | global route, then the repair stage with global-route parasitics (`flow/ppb_top/grt_repair.tcl`: slew and capacitance, setup by buffer removal, sizing and pin swaps in at most 500 iterations, scan-input hold and hold) |
| `make top-final`, `make top-views` | top global and detailed route (six passes), the flavour ECO on the routed database (`flow/ppb_top/eco_vt.tcl`, also `make top-eco-vt`) and GDS against the routed slice's views, and the top's hand-off views |
| `make top-eco-split`, `make top-eco-route` | ECO stages on the routed top outside `top-final` and CI: net splits (`flow/ppb_top/eco_split.tcl`, run at 20707cf, top-eco-3) and clock branches with timing repair (`flow/ppb_top/eco_clocks.tcl`, run at 75b40b6, top-eco-2), each rerouted in place by `flow/common/eco_route.tcl` |
| `make handoff` | the hand-off files of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, UPF) in `build/handoff/`, from the routed databases as they stand |
| `make` | every level to GDS and the hand-off views |
| `make signoff` | `make`, then the whole `signoff run` of both levels, the scan shift and four-state reset simulations and the project's other checks, the metal-gap check on both GDS files among them (`scripts/run_signoff.sh`); it takes hours and runs outside CI |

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

The latest routed top is top-eco-3b: top-route-13 (RTL change 6 laid out from synthesis with the flow of e81888b, on
the slice rebuilt in the same build folder, signoff-slice-5) with the flavour ECO of 20707cf on its routed database.
The ECO put the drivers of 424 nets near the slew limit in SLVT and ten flops on short hold paths in RVT, and moved no
shape. Its sign-off (signoff-top-11) ends SIGNOFF OPEN with no failed check: setup -126.0 ps at SS over 716
endpoints, hold met at every corner, 194 slew pins at SS, 137 at TT and 134 at FF, 6,287 router markers, 120 LVS
shorts, and IR `VDD` 4.15%, `VDD_SW` 2.61% and `VSS` 3.39%; `clocks` and `levels` pass. Where the rows below give
older figures, `signoff/pending` and the run records carry the newer ones.

Release 1.0 is commit dfa88fc, tagged `v1.0`. It is not signed off. Its release runs fail at both levels:
the slice on `ir` alone (signoff-slice-4), the top on routing, ir, drc, lvs, slack, clocks, electrical and levels
(signoff-top-5), and its recorded runs end SIGNOFF OPEN (slice) and SIGNOFF FAIL on levels (top). Every miss
stands in `signoff/pending` with its figures and cause; the rows were rewritten with the figures of these runs
after the tag. The routed top of the
release is top-route-8 (RTL change 3, flow of dfa88fc). Main has moved on since by RTL changes 4 to 6 and the
flow changes that the run records give, up to top-eco-3b. The figures above come from the commits that
each row names, up to afc7375 (CI, top-eco-3c), 20707cf (CI, top-eco-3a and 3b, signoff-top-11), e81888b (top-route-13, signoff-top-10) and 6ab4703 (top-route-12, signoff-top-9,
signoff-slice-5), and the slice's metal-gap figure (metal-gaps-1) from 66a5f19. The trace of
top-route-12's clock misses and the first two ECO runs (top-eco-1) come from commits 4773362 and e531a69, and
the two later ECO runs (top-eco-2) from f1ce041 and 75b40b6. The net-split ECO on the routed top ran at 20707cf
(top-eco-3a) and afc7375 (top-eco-3c).

The RTL was frozen at 521e684 (specification, section RTL freeze); the six changes since have their reasons in
`runs/rtl-change-1.rst` (the slice reset flops cleared at once by `rst_n`), `runs/rtl-change-2.rst` (no input port
reaches a clock-gate enable), `runs/rtl-change-3.rst` (no late signal reaches a clock-gate enable in the ordering
unit and the search queues) and `runs/rtl-change-4.rst` (the ready inputs are the last select before the port
registers; after release 1.0) and `runs/rtl-change-5.rst` (the flow counts of E2 and A3 read one stage early and
registered, which took the flow-count class at global route from 1,230 failing endpoints to 46 in top-place-16) and
`runs/rtl-change-6.rst` (`SLICE_STATUS` bits [7:0] taken from the counter snapshot, the clamps' isolation registers
set at once by `rst_n`, and the UPF's isolation strategies on the clamps' enable nets; each for a test that failed
before it). The locked limits at RTL freeze correct the top's cell setting to 100,000 and add
die-area goals of 127,000 um2 (top) and 21,000 um2 (slice).

Closed:

- Ports, clocks, resets, modes and the 26 SRAM macros are fixed as the plan names them, with own simulation models
  of the four macro types.
- The specification, interface, integration notes, ordering schedule, models and review table are in `doc/`.
  The specification derives the corrected floorplan (band on the routed cell area, grid by layer, tracks over
  the slices), and the review table carries rows 18 to 21 for it.
- The Python reference model and its rewrite vectors, and the Murphi models of the search protocol and of the
  ordering pipeline (`make model`, no error found; each review fix switched off gives its counterexample).
- The whole RTL at full size with `CONTEXTS` = 256. The testbench passes all twelve runs on it, and sign-off's
  lock, design, bench, mutants and coverage checks pass at both levels in CI.
- Constraints for `func`, `func_half` and `shift` at both levels, and the UPF for the two domains. `signoff run
  --early` ends with no failure (SIGNOFF PARTIAL) at both levels in CI.
- The slice is signed off on main: `signoff run signoff/ppb_slice.toml` on slice-route-5 ends SIGNOFF PASS (28
  passed). Its port buffers are staggered over three rows, its grid has a second M5 strap pair midway
  (slice-route-4), and repair keeps every buffered net at or under 32 loads (slice-route-5). Rebuilt from committed
  files in an empty build folder, it signs off again with the same figures (signoff-slice-5).
- The corrected top floorplan with global route free of overflow on every placement since top-place-8. The top
  is built from synthesis to GDS by `make top-final` with the committed flow: 2 h 41 min for top-route-12 on a
  faster machine; for top-route-13, 1 h 1 min from synthesis to the tree and 4 h 15 min from the tree ECO to GDS;
  the flavour ECO and the finish stage of top-eco-3b add 10 minutes.
- The top's clock tree: clock gates copied for each group of at most 24 nearby registers, the slices on
  buffered branches from the clock port, the SRAMs ahead of the registers on the ungated tree, the head and tail
  tables each on a buffer of its own, and no leaf spread beyond what its driver reaches at 40 ps with placement
  parasitics. Sign-off's `clocks` check passes on top-eco-3b: port register skew and clock-pin slew at every
  corner (signoff-top-11, as on top-route-13 in signoff-top-10). Every physical target passes there too, the head
  and tail tables' clock pins 29.1 to 29.7 and 27.5 ps ahead of the register mean at SS among them
  (`scripts/check_targets.py`, signoff-top-11).
- Top hold: met in every mode and corner on top-eco-3b, worst +2.8 ps at FF (signoff-top-11). The flavour ECO
  slowed one flop of each path under 4 ps by a flavour, and keeps the synchronizers' flops as they are.
- The bench fails below one header a cycle in the workload run and above four cycles of head advance in the
  single_flow run, and each limit was seen to fail on a bad input (bench-limits-1).
- `SLICE_STATUS` bits [7:0] come from the counter snapshot; the clamps of slices 2 and 3 close as soon as `rst_n`
  is low, before `clk` runs; the UPF names the 18 enable nets of the clamps, which the flow keeps unbuffered
  (RTL change 6). Sign-off's crossing check passes the new entries.
- On the routed top of top-eco-3b with the routed slice: sign-off's equiv, rtl and gatesim (24 of 24) checks
  pass, and so do the final-netlist simulation with `VDD_SW` on and off at power-up, the scan shift, the four-state
  reset, the at-speed capture and the clamp list against the UPF.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both
  levels, with the UPF, from the routed databases as they stand; the integration notes list the files.

Open (the misses stand in `signoff/pending` with their figures):

- The top is not signed off. Its latest layout is top-eco-3b (signoff-top-11, SIGNOFF OPEN), on the signed-off
  slice.
  Release 1.0 holds slice-route-3, so its release runs fail at both levels.
- Top setup: -126.0 ps at SS over 716 endpoints on top-eco-3b, from the ready FIFO's read pointer to the advance
  unit's pending length. The bounded setup repair at global route left -59.0 ps with global-route parasitics.
- Slew: 194 pins over 320 ps at SS (worst 541.9 ps), 137 at TT and 134 at FF on top-eco-3b; at TT and FF more than
  top-route-11's 115 and 119. The drivers of the nets left are in SLVT already: their wire makes the slew, on
  about 150 um crossings through the column channel beside slice 0 on M3 or M5, and on nets of 37 to 72 sinks in
  the band. Splitting the latter (`make top-eco-split`) stopped twice in detailed route on a pin without access
  point (DRT-1231), each time on a scan-enable net that the ECO had not touched (top-eco-3).
- Routing: 6,287 router markers after six passes on top-route-13, whose metal top-eco-3b keeps. They gather over the slices' `in_hdr` pin fields
  (2,395 and 839 markers over the fields of slices 1 and 0), whose first rows in the band are packed with the
  drivers of 262 pins in 55 um, and in the band's rows under the M7 supply straps, where M3 meets the rails' via
  stacks (1,102 shorts with the supply). The tree ECO's spread of windows over 70% cell area did not clear them.
- LVS: 120 shorts, no open (top-eco-3b, as on top-route-13). `drc`: 3 of 18 rule items pass, with the markers in the same places.
- M1 to M3 spacing: the GDS of top-eco-3b, like that of top-route-13, has 383 gaps under the kit's 18 nm, 3 on M1, 125 on M2 and 255 on M3,
  each touching an edge of 36 nm or less and none inside a slice. Each lies inside one of the router's spacing
  markers on its layer, so they close with the routing miss; 213 lie under the band's M7 supply straps, 104 over
  slice 1's `in_hdr` field and 56 over slice 0's. Their places are in `runs/top-route-13-gaps.txt`. Sign-off does
  not report them (a tool item, below; its `drc` on this GDS again lists none); `scripts/metal_gaps.py` stands in.
- Tool item: sign-off's `drc` runs the flow's KLayout deck, whose M1.S.1, M2.S.1 and M3.S.1 rules drop every
  marker that touches an edge of 36 nm or less, and reads a sample of the die's 10 um windows. The pending row
  `metal_gaps` starts with `tool:`, and `scripts/metal_gaps.py` measures every gap on the whole GDS in its place.
- IR over the sustained window: `VDD` 4.15%, `VDD_SW` 2.61% and `VSS` 3.39% against 2.1% on top-eco-3b (4.13%,
  2.61% and 3.38% on top-route-13, 3.82% `VDD` on top-route-11), peaking in the band's south rows over slice 0's
  `in_hdr` pins at the die's west edge, about 60 um from the nearest `VDD` bump column; the stack-up of both levels
  (`scripts/ir_stackup.py`) reads 4.15%, 2.81% and 3.39% against 2.4%; `func_half` `VDD` 2.55% and `VSS` 2.81%
  (2.78% on top-route-11). No grid change was tried.
- Flat timing across both levels: setup -125.9 ps at SS over 716 endpoints, hold met, worst +2.8 ps at FF
  (top-eco-3b).
- The UPF has not been read by a power-aware tool; the clamp list checks its isolation signals against the
  netlist.
- The ECO stage on the routed top (`make top-eco-route`, `flow/common/eco_route.tcl` with
  `flow/ppb_top/eco_clocks.tcl`) stays outside `top-final` and CI. It last ran at 75b40b6, on top-route-12, and both
  databases that it wrote were set aside for setup and hold worse than that route's (top-eco-2). The tree ECO now
  makes the same clock branches before global route, so top-route-13 needs no routed ECO for them. On the slice the
  stage's route stopped at 1,814 M1 and M2 spacing markers (`runs/eco-route-2.rst`).
- One mutant of RTL change 3 survives (the ready FIFO's `room_two` stuck at 1); no port stimulus can show it
  (rtl-change-3). Two mutants survive sign-off's bench and are caught by the own RTL simulation's probes
  (`runs/mutants-2.rst`). One branch of the ready FIFO is not reached from the ports.
- The release runs were made on the build of dfa88fc, whose routed stages came from variant runs (clk1's tree,
  the tree ECO, route as clk3); a clean checkout rebuilds every stage with `make`, which takes about five hours
  and was not run for this release. The top's recorded run lost one router-rule item to memory (signoff-top-5).
  Since then both levels were built from an empty build folder (`make slice-final slice-views-final`, then `make
  top-final`) and signed off (signoff-slice-5, signoff-top-9), but `make signoff` has not been run as one command,
  and the hand-off views of these layouts were not written.
