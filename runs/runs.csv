run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,ppb_slice,c016349,placement,+187.0,0,not run,not run,not run,10737,23441,first placement of the slice RTL on the designed floorplan (slow corner; scan flops and clock gates in; ideal clocks)
top-trial-0,ppb_top,-,placement,-697.9,-2722390,not run,not run,not run,94303,59819,floorplan trial with a port-compatible stand-in netlist; decided the registered clamp enables
top-place-1,ppb_top,5946785,placement,-606.0,-1463500,-12.2,not run,not run,95682,63639,first placement of the real top RTL (aec25b8 read -608.7 ps with the band overfull); grid fixed by row clearance at the slices; worst paths from the merged clamp enable registers and the unregistered srq_ready and tmd_ready; slice outputs not judged (view clock tree path)
slice-route-1,ppb_slice,e1f115e,clock tree,+139.1,0,+14.7,not run,not run,11343,29431,BUFx12 tree with M5 clock wires; SRAM clocks on leaf nets of the register tree; setup at the slow corner in func mode and hold at the fast corner after repair (placement parasitics); 3353 hold buffers
slice-route-1,ppb_slice,f4e5bf4,global route,+109.1,0,+14.7,0,not run,11374,29855,global-route parasitics; flow mode (scan_en free) +5.2 ps; 424 more hold buffers; cells without taps and fill
top-place-2,ppb_top,724b72b,placement,-995.4,-2976370,not run,not run,not run,95729,64377,reworked RTL (56863 cells at synthesis); worst paths through the clamp OR gate with the unbuffered case-analysed scan_en (9.2 ns slew); setup repair stopped at -716 ps
top-place-3,ppb_top,e0f6d0d,placement,-42.2,-38421,-8.5,not run,not run,95771,64544,scan_en left free in the flow and setup repair after detailed placement; func mode -42.2 ps (flow mode with scan_en paths -70.8 ps); worst endpoints in the ordering unit
slice-route-2,ppb_slice,14049bc,placement,+194.1,0,not run,not run,not run,not measured,23441,scan chains grouped by clock gate; flow mode (scan_en free); ideal clocks
slice-route-2,ppb_slice,14049bc,clock tree,+82.5,0,+14.9,not run,not run,not measured,27765,1580 hold buffers (3353 in slice-route-1); flow mode; cells before repair with taps
slice-route-2,ppb_slice,14049bc,global route,+17.3,0,+15.0,0,not run,not measured,29482,M2 and M3 adjusted to 0.5 and 0.35; flow mode; cells with taps
slice-route-2,ppb_slice,14049bc,routed (sign-off),+108.3,0,+6.2,0,3,11161,29482,func mode at SS and FF from signoff-slice-1; 3 M4 spacing markers at stacked SRAM pins; 85 min detailed route on 8 threads
slice-route-3,ppb_slice,61435d0,placement,+183.0,0,not run,not run,not run,not measured,23441,SRAMs four rows apart; slew margin 20%; flow mode; ideal clocks
slice-route-3,ppb_slice,61435d0,clock tree,+45.3,0,+14.8,not run,not run,not measured,27694,1991 hold buffers; flow mode; cells before repair with taps
slice-route-3,ppb_slice,61435d0,global route,+30.9,0,+15.0,0,not run,not measured,29844,flow mode; cells with taps
slice-route-3,ppb_slice,61435d0,routed (sign-off),+86.4,0,+4.6,0,0,11189,29844,SIGNOFF PASS (signoff-slice-2); 60 min detailed route on 8 threads
top-route-1,ppb_top,15fca18,placement,-53.0,-337,not run,not run,not run,10671,66207,slice views from global route; slice pins at -330 ps ideal latency; flow mode with scan_en setup left to sign-off modes; area and cells are standard cells
top-route-1,ppb_top,9850809,clock tree,-275.4,-123565,+8.3,not run,not run,not measured,not measured,routed slice views; setup repair stopped three times; hold repair ended after 6075 s with 8697 buffers (-143.8 ps before it); flow mode; both corners
top-route-2,ppb_top,faef5ea,global route,not measured,not measured,not measured,266004,not run,not measured,not measured,slice abstract with its pin band open; clock nets without double spacing; three rounds with congestion allowed; stock route not converging after 15 of 30 rounds (over 50000 overflows)
top-route-2,ppb_top,ce37adf,finished without signal wires (sign-off),not timed,not timed,not timed,266004,43574,11904,74329,signoff-top-1; detailed route had stopped on DRT-0255 at the tail table's pins
top-route-2,ppb_top,ee7b024,detailed route (stopped),not measured,not measured,not measured,266004,268850,not measured,not measured,SRAMs on the M4 and M5 tracks; stopped on DRT-0255 at the ring_clk port after 51 min and 60% of the first pass; 8 threads
top-route-3,ppb_top,e9c387f,global route,not measured,not measured,not measured,265635,not run,not measured,not measured,ECO on the tree of top-route-1: RTL change 1 (three slice reset flops); clock ports inside the die; SRAMs on the tracks; grid built again; 33 ports moved off the grid's edge pads; 8 threads
top-route-3,ppb_top,e9c387f,detailed route (stopped),not measured,not measured,not measured,265635,275982,not measured,not measured,stopped on DRT-0255 at the ring_clk port (64 nm wide between two M7 tracks) after 49 min and 60% of the first pass; 1000 slice pins off the M5 tracks (DRT-0419); 8 threads
top-route-4,ppb_top,fd9e1c6,placement,-30.0,-132,not run,not run,not run,not measured,57641,synthesis of the RTL with the change of rtl-change-1 (57641 cells); floorplan with the clock ports inside the die and the SRAMs on the tracks; flow mode; ideal clocks; cells at synthesis; 4 threads
top-route-4,ppb_top,fd9e1c6,clock tree,-245.4,-276227,+8.6,not run,not run,not measured,not measured,9251 hold buffers in 3675 s (-141.9 ps before); flow mode; both corners; 67 min on 4 threads
top-route-4,ppb_top,56cdb5c,global route,not measured,not measured,not measured,275751,not run,not measured,not measured,after the ECO stage in place (grid built again; ports off the grid's edge pads; clock ports on M7 tracks; slices on the M5 tracks); 8 threads
top-route-4,ppb_top,6f0f7cb,detailed route (two passes),not measured,not measured,not measured,275751,286740,not measured,not measured,651074 violations after the first pass and 286740 after the second (107294 shorts and 119689 end-of-line keep-out); 131 min on 8 threads; peak 27.7 GB
top-route-4,ppb_top,6f0f7cb,routed (sign-off),-534.8,-2165260,-124.6,275751,26608,11950,74251,signoff-top-2 (SIGNOFF FAIL); func setup at SS and hold at SS; 81.7 ps hold miss at FF; DRC markers outside the stock classes on 236 of 1178 windows; every signal net connected; 546 shorts in the layout trace; VSS rails of the always-on rows off the grid
clamp-list-1,ppb_top,2cd8a28,routed (clamp list),not run,not run,not run,not run,not run,not measured,not measured,every output of slices 2 and 3 has its own AND2 clamp enabled by its group's isolation register and scan_en on VDD; 279 of 556 outputs reach a placement repair buffer ahead of their clamp (CLAMP LIST FAIL)
capture-1,ppb_top,745dd7f,routed (capture simulation),not run,not run,not run,not run,not run,not measured,not measured,four launch-off-capture patterns on the routed top and slice; loaded and captured state and every known shifted-out bit equal to a zero-delay evaluation; controls of slices 2 and 3 known in both cycles (CAPTURE PASS in 1430 s on 4 threads)
final-sim-1,ppb_top,fed83bb,final-netlist simulation,not run,not run,not run,not run,not run,not measured,not measured,routed top of top-route-4 with the routed slice and both clock trees kept (flops 50 ps clock to output); flops started random and all ones; nothing forced; pass with 6 of 6 self-tests caught; 2845 headers in and a core reset in mid-traffic; 868 s on 4 threads
mutants-2a,ppb_top,2cd8a28,design and bench (sign-off),not run,not run,not run,not run,not run,not run,not run,probe file in the bench list; design fails on bench/inside (three binds); bench 16 of 16; 80 s on 4 threads
mutants-2b,ppb_top,2cd8a28,design and bench (sign-off),not run,not run,not run,not run,not run,not run,not run,probes not bound; every bench run fails at the end check of the action stores; 71 s on 4 threads
mutants-2c,ppb_top,2cd8a28,mutants (sign-off),not run,not run,not run,not run,not run,not run,not run,same bench as mutants-2b; fails; 143 s on 4 threads
mutants-2d,ppb_top,2cd8a28,coverage (sign-off),not run,not run,not run,not run,not run,not run,not run,same bench as mutants-2b; fails; 81 s on 4 threads
mutants-2e,ppb_slice,2cd8a28,design and bench (sign-off),not run,not run,not run,not run,not run,not run,not run,same bench as mutants-2b; every bench run fails at the end check of the action stores; 59 s on 4 threads
mutants-2f,ppb_top,366e777,design and bench (sign-off),not run,not run,not run,not run,not run,not run,not run,PASS; bench 16 of 16; headers_per_kcycle 1000; head_advance_cycles 4; design 26 s and bench 78 s on 4 threads
mutants-2g,ppb_top,366e777,make sim,not run,not run,not run,not run,not run,not run,not run,12 of 12 runs pass with the probes bound (4 action stores; 556 clamp gates; 2 switched supplies); 116 s on 4 threads
mutants-2h,ppb_top,366e777,mutants (sign-off),not run,not run,not run,not run,not run,not run,not run,PASS; 28 of 30 (1 equivalent replaced) and 20 of 20; survivors 21 and 26 as before; 578 s on 4 threads
mutants-2i,ppb_top,366e777,coverage (sign-off),not run,not run,not run,not run,not run,not run,not run,PASS; lines 99.85% and branches 99.58%; 113 s on 4 threads
mutants-2j,ppb_slice,366e777,design and bench (sign-off),not run,not run,not run,not run,not run,not run,not run,PASS; bench 15 of 15; 80 s on 4 threads
mutants-2k,ppb_top,366e777,make sim (bad input),not run,not run,not run,not run,not run,not run,not run,mutant 21 by hand (pin B of u_clamp2.g_bit[5].u_and tied to 1); 12 of 12 runs fail on the clamp gate probe
mutants-2l,ppb_top,366e777,make sim (bad input),not run,not run,not run,not run,not run,not run,not run,mutant 21 by hand with the clamp gate check off; half fails on scan_out 20 of slice 2 while isolated; 11 pass
mutants-2m,ppb_top,366e777,make sim (bad input),not run,not run,not run,not run,not run,not run,not run,mutant 26 by hand (we_in of slice 2's action store tied to 1); 12 of 12 runs fail on the action store probe
mutants-2n,ppb_top,366e777,make sim (bad input),not run,not run,not run,not run,not run,not run,not run,pin B of u_clamp2.g_bit[268].u_and (out_valid of slice 2) tied to 1; clamp gate check off; half stops on the RTL assertion in ppb_dispatch_out; 11 pass
mutants-2o,ppb_top,366e777,make sim (bad input),not run,not run,not run,not run,not run,not run,not run,as mutants-2n with --no-assert; 12 of 12 pass (the random out_valid reaches no port or counter)
mutants-2p,ppb_top,366e777,make sim (bad input),not run,not run,not run,not run,not run,not run,not run,clean RTL with the clamp probe not bound; 12 of 12 runs fail on the probe count (0 clamp gates for slice 2)
top-place-5,ppb_top,7b36cbe,floorplan to placement,not measured,not measured,not run,not run,not run,not measured,not measured,corrected floorplan (422.01 um die; 113.67 um band); stopped by PDN-0179 between SRAMs 2 um apart; a port box one unit off; global placement at density 0.42 diverged (20% overflow)
top-place-6,ppb_top,7b36cbe,placement,-34.4,-417.5,not run,not run,not run,10577,61142,corrected floorplan at density 0.55; setup in flow mode (ideal clocks); power grid check passes on all three rails; grid estimate VDD 2.60% VDD_SW 2.66% VSS 2.33% at the slices
top-place-6,ppb_top,7b36cbe,global route trial,not measured,not measured,not run,195245,not run,10577,61142,placed database without tree; three rounds; 124394 of the overflow on M7 over the slices
top-place-6,ppb_top,7b36cbe,global route trial,not measured,not measured,not run,5989,not run,10577,61142,the same with the slice abstract's M6 obstruction left out for global route and M6 blocked over the slices by region adjustment
top-place-6,ppb_top,436958e,global route trial,not measured,not measured,not run,2162,not run,not measured,not measured,variant without rows in the column channel beside slices 0 and 1 (placed at -38.5 ps); three rounds
top-route-5,ppb_top,92bc179,clock tree,-347.6,-497527.9,-109.8,not run,not run,not measured,not measured,tree against the routed slice's views; slice clocks within 16 ps of the register mean at SS; SRAMs 60 ps ahead; hold repair not run (TOP_HOLD_REPAIR=0); clock gates up to 259 ps ahead of their enables' registers
top-route-5,ppb_top,92bc179,global route,not measured,not measured,not run,1455,not run,not measured,not measured,after the ECO stage; 30 rounds in 5255 s; 1381 of the overflow horizontal over the north slices beside the column channel; detailed route not started
top-place-7,ppb_top,298857a,placement,-38.5,-273.5,not run,not run,not run,10555,60653,committed floorplan without column-channel rows; ring station placed in the row channel
top-place-7,ppb_top,298857a,clock tree,-512.6,-396197.5,-191.3,not run,not run,not measured,not measured,slice clocks within 8 ps of the register mean at SS; worst at the ingress head gate; hold not repaired (TOP_HOLD_REPAIR=0)
top-place-7,ppb_top,298857a,global route (round 10),not measured,not measured,not run,895,not run,not measured,not measured,congestion report of round 10 after the ECO stage; overflow around the ring station in the row channel
top-place-7,ppb_top,298857a,global route trial,not measured,not measured,not run,205,not run,not measured,not measured,variant with the ring station fenced above the column channel (detailed placement improvement failed with DPL-0400 after legalization); three rounds on the legalized database
top-place-7,ppb_top,298857a,global route,not measured,not measured,not run,116,not run,not measured,not measured,after the ECO stage; 30 rounds; M6 76 and M4 38; detailed route not started (setup gate)
top-place-8,ppb_top,87920bf,clock tree trial,-494.0,-1321078,not measured,not run,not run,not measured,not measured,variant icg: placement of top-place-7 with the clock gates copied and the tree on the clock roots; slices left on the gate tree came 217 to 413 ps late
top-place-8,ppb_top,87920bf,clock tree trial,-402.9,not measured,-172.5,not run,not run,not measured,not measured,variant icg: slices on branches from the port; gates on leaf nets 60 ps ahead of the free registers at most two a net
top-place-8,ppb_top,87920bf,placement,-119.8,-172469,not run,not run,not run,not measured,not measured,variant ring2: committed floorplan placed again with the clock gates copied (745 gates); ring station region held 12 cells; ring station in the band east of the third SRAM pair
top-place-8,ppb_top,87920bf,clock tree,-209.3,-356902,-218.5,not run,not run,not measured,not measured,variant ring2 after setup repair (1230 s); worst slice 2 to tmd_hdr; gated registers 98 ps after the free ones; hold not repaired (TOP_HOLD_REPAIR=0)
top-place-8,ppb_top,87920bf,global route,not measured,not measured,not run,0,not run,not measured,not measured,variant ring2 after the ECO stage; 13 rounds in 736 s on eight threads
top-route-6,ppb_top,298857a,detailed route trial,not measured,not measured,not run,116,57627 then 18098,not measured,not measured,variant drt7: global route of top-place-7 detail-routed on six threads to measure the router; pass 0 took 48 min and pass 1 50 min; stopped in pass 2 when ring2 reached zero overflow
top-place-9,ppb_top,3cee4c9,placement,-81.1,-14291,not run,not run,not run,not measured,not measured,variant ring3: ring station region holding its 992 cells in global placement
top-place-9,ppb_top,5eb28dc,clock tree,-310.0,-196760,-197.5,not run,not run,not measured,not measured,variant ring3: gates moved onto the registers' tree at any level 75 ps ahead; after setup repair; hold not repaired
top-place-9,ppb_top,5eb28dc,global route,not measured,not measured,not run,0,not run,not measured,not measured,variant ring3 after the ECO stage; 21 rounds in 1925 s on four threads
top-place-9,ppb_top,1f67f68,clock tree trial,-195.2,-167381,-81.1,not run,not run,not measured,not measured,variant ring3b: builder's subtrees under the copied gates with the slices held off the build; no setup or hold repair
top-route-6,ppb_top,87920bf,detailed route,not measured,not measured,not run,0,5217,not measured,not measured,variant ring2 detail-routed on eleven threads in six passes (7305 s); 3304 M5 end-of-line keep-out markers at the slices' pin edges and 1008 shorts left; copied to base
signoff-top-3,ppb_top,87920bf,sign-off in parts,-302.4,not measured,-326.7,0,5217,not measured,not measured,layout timing lvs and logic parts without drc; grid passes; lvs 75 shorts no open; ir VDD 2.70% VDD_SW 2.43% VSS 3.01%; slew 2119 pins; hold not repaired; clamp list 556 of 556
top-place-9,ppb_top,1f67f68,clock tree,-179.7,-101457,-35.2,not run,not run,not measured,not measured,variant ring4: ring3b with setup repair (3640 s) and hold repair stopped at 2165 buffers; no global route
ir-half-1,ppb_top,87920bf,power and ir (func_half),not measured,not measured,not run,not run,not run,not measured,not measured,signoff/ppb_top_half.toml on top-route-6: the half run with VDD_SW off (1865 to 2808 ns) at 211.3 mW; VDD 2.71% VSS 2.94% (slices 2 and 3 at 0 W leave it unchanged); VDD_SW not meaningful with the rail off; func over its workload window reads VDD 5.04% VSS 4.81%
slice-irw-1,ppb_slice,61435d0,power and ir (func window),not measured,not measured,not run,not run,not run,not measured,not measured,routed slice of slice-route-3 with power counted over the workload window (2111 to 3929 ns) named by the testbench's figures: 38.64 mW against 36.23 over the whole run; VDD 0.314% at input84 on the north edge over the 0.3% share; VSS 0.281%; whole run repeated at 0.286% and 0.281%
signoff-top-4,ppb_top,87920bf,power and ir (sustained window),not measured,not measured,not measured,not run,not run,not measured,not measured,"top-route-6 read from a checkout of 292057d: power 220.3 mW over 2111 to 3929 ns; VDD 5.04% VSS 4.82% at the inbound header buffers over slice 0 pins (57.9 309.2); VDD_SW 2.43%; stack-up 5.04/2.75/4.82%"
top-place-10,ppb_top,4b922d3,clock tree and hold repair,-195.2,-167381,-5.8,not run,not run,not measured,not measured,"ring6: the helper's hold repair stalled at -35.2 ps after 3310 buffers; ring7: direct hold repair on ring3b's tree reached TNS -5.8 ps (one scan input) at about 1800 buffers, stopped in the margin phase at 2677 buffers without a database"
top-place-11,ppb_top,effd451,global route,-160.4,-155406,-32.5,0,not run,not measured,70919,"rtl7: current RTL synthesis to global route, setup repair off, 3458 hold buffers; global route 0 overflow in 224 s; setup gate not met so no detailed route"
rtl2b,ppb_top,3994e0c,clock tree,-160.2,-155362,-73.5,not run,not run,11725,67461,"RTL change 2 (no input port on a clock-gate enable): synthesis to the tree, no repair after it; placed -56.3 ps"
rtl3,ppb_top,eabb07b,clock tree,-87.1,-88040,-86.2,not run,not run,11683,67559,"RTL change 3 (no late signal on a clock-gate enable in the ordering unit and search queues): synthesis to the tree, no repair after it; placed TNS -161 ps"
eco-route-2,ppb_slice,50c39ab,ECO route (stopped),+81.0,0,+4.4,not run,1814,not measured,not measured,"before repair (extracted, flow mode); copy of the routed slice of slice-route-3 with HOLD_SLACK_MARGIN = 8 on 4 threads; 13 hold buffers; parasitics extracted in a session of their own (in-session extraction had rewritten every wire: 491809 violations at 30% of the first pass, now 685); 1830 violations after the first pass (21 min) and 1814 after the second (21 min), all but one M1 and M2 metal spacing; stopped in the third pass after 49 min; no database written"
clk1,ppb_top,4b04fb7,global route,-260.8,-413435,-35.0,0,not run,not read,71316,"RTL change 3 from rtl8's placement; delay cells on 1,852 scan inputs ahead of hold repair (1,895 buffers, repair ended at -15.2 ps with placement parasitics); figures with global-route parasitics at SS (placement parasitics: -87.1 ps setup); 0 overflow after 15 extra rounds"
top-route-7,ppb_top,4b04fb7,detailed route,not read,not read,not read,0,4934,not read,not read,"clk1's global route detail-routed on 11 threads in 4,833 s (six passes: 61,832 -> 4,934 router violations; 3,505 M5 end-of-line keep-out at the slices' pin edges, 649 shorts); its netlist clocks the tail table from a gated net (equivalence and every gate-level bench run fail), superseded by top-route-8"
clk2,ppb_top,4b04fb7,global route (stopped),-36.1,-36089,not read,0,not run,not read,not read,"clk1's tree with repair at global route (SKIP_INCREMENTAL_REPAIR=0): 516 slew buffers, then setup repair over 206 of 4,130 failing endpoints from -260.8 ps (TNS -385,400 ps), stopped after 1,280 iterations (1,014 resized, 133 buffers); no database written"
top-route-8,ppb_top,dfa88fc,detailed route,see signoff-top-5,see signoff-top-5,see signoff-top-5,0,5002,not read,not read,"clk1's tree with the tail table joined again to the ungated tree, global route (0 overflow, 11 min), detailed route on 13 threads in 3,945 s (61,773 -> 5,002 router violations: 3,502 M5 end-of-line keep-out at the slices' pin edges, 733 shorts)"
signoff-slice-4,ppb_slice,dfa88fc,sign-off (release candidate),+86.4,0,+4.6,not run,0,not read,23436,"slice-route-3: recorded run SIGNOFF OPEN (ir), release run SIGNOFF FAIL on ir alone (VDD 0.314% against 0.3% over the sustained window, 38.635 mW)"
signoff-top-5,ppb_top,dfa88fc,sign-off (release candidate; not finished),-328.0,-525900,-43.8,0,not finished,not read,71306,"top-route-8: equiv and gatesim pass; setup -328.0 ps SS and -32.0 ps TT, hold -39.0 ps SS and -43.8 ps FF; slew 1,450 pins; port skew 55.6 ps; IR VDD 4.09% VDD_SW 2.59% VSS 3.54%; lvs 67 shorts; drc not finished at landing, so no verdict"
top-place-14,ppb_top,3f27576,global route (repair at global route),-162.1,-139550,-30.0,0,not run,not read,not read,"r11: RTL change 4 (rtl10's placement), tree with scan-input delay cells (2,057) and 3,031 hold buffers (-104.1 ps setup after it), core reset tree rebuilt (-60.2 ps), global route 0 overflow in 18 min; repair at global route from -305.9 / -98.6 ps: 439 slew buffers (-162.1 ps), 581 scan-input delay cells and 490 hold buffers (-30.0 ps hold); setup repair at global route stopped twice without a database (unbounded: -77.8 ps after 1,030 iterations; five passes an endpoint, r11b: -125.9 ps after 435)"
slice-route-4,ppb_slice,f449214,detailed route and sign-off (not recorded),+98.0,0,+10.9,0,0,not read,not read,"staggered port buffers and a second M5 strap pair midway: VDD 0.207% and VSS 0.215% at clkbuf_leaf_58_clk (from 0.314% and 0.281%); whole sign-off SIGNOFF FAIL on electrical alone (11 pins at FF up to 322 ps against 320 ps on one net of fanout 92) besides the stale ir row; rebuilt from a clean build folder at 4 and 8 threads with the same slew pins"
slice-route-5,ppb_slice,f1146b8,detailed route and sign-off (recorded),+82.95,0,+8.3,0,0,20788,not read,"fanout bound of 32 for repair (844 buffers on 165 nets in global placement); whole sign-off SIGNOFF PASS ppb_slice (28 passed), slew at FF 203.1 ps (was 322.0), VDD 0.199% and VSS 0.199%, 38.89 mW; 0 router markers after eight passes in 129 min on 8 threads; built from synthesis at 4 and 8 threads"
top-place-15,ppb_top,7a40df0,global route (repair at global route),-193.0,-180458,-15.1,0,not run,not read,not read,"RTL change 4 on the views of slice-route-5, from synthesis, four threads, two variants: a (committed flow) -72.6 ps after the tree, -352.4 ps before and -193.0 ps after repair_design at global route, hold -15.1 ps after the repair stage; b (TOP_MAX_FANOUT = 32) -157.7 ps after the tree with a third of the TNS, -340.8 and -193.0 ps at global route, not taken; worst class at global route: dispatch header bits from slice 2, one 350 um wire read at 180.0 ps by placement and 512.8 ps by global route"
top-place-16,ppb_top,a327bbd,global route (repair at global route),-166.4,-166743,-22.8,0,not run,not read,not read,"RTL change 5 on the views of slice-route-5, from synthesis, four threads, committed flow: -109.0 ps after the tree (TNS -62,344 ps), -229.4 ps before and -166.4 ps after repair_design at global route (top-place-15 a: -352.4 and -193.0 ps); failing endpoints 2,467 against 3,647, flow-count class 1,230 to 46; worst class now the dispatch header bits from slice 2"
top-place-17,ppb_top,a327bbd,global route (repair at global route),-100.2,-48128,+9.5,0,not run,not read,not read,"tree database of top-place-16, global route with -resistance_aware: 0 overflow in 22 min, M7 use 15.9% -> 20.1%; setup before repair -59.1 ps (top-place-16: -229.4 ps), hold -11.5 ps (-91.1 ps); repair_design then takes the dispatch header bits from -20.3 to -100.2 ps (buffers on the crossing from slice 2 routed again incrementally); hold +9.5 ps after the stage; option taken into the flow"
top-route-9,ppb_top,8faa99d,detailed route and sign-off (recorded),-243.4,not read,-8.5,0,8269,not read,not read,"variant a of top-place-15 (RTL change 4, flow of 7a40df0, views of slice-route-5) routed on ten threads in 4 h 8 min, 8,269 router markers after six passes (3,559 M5 end-of-line keep-out, 2,302 shorts); sign-off: setup -243.4 ps at SS, met at TT, hold -8.5 ps at FF only, 582 slew pins at SS, 49 LVS shorts, VDD 3.64% and VSS 3.04%; SIGNOFF OPEN, 21 passed (signoff-top-6)"
top-place-18,ppb_top,a327bbd,global route (repair at global route),-60.9,-6086,not run,0,not run,not read,not read,"repair stage of top-place-17 again on its unrepaired database with setup repair limited to buffer removal, sizing and pin swaps (two passes, worst 5%): -100.2 ps after repair_design, -60.9 ps and TNS -6,086 ps by iteration 493, then no change for over 400 iterations; stopped, no database written, hold step not run; the stage takes the repair bounded to 500 iterations"
top-place-19,ppb_top,eca98bb,global route (repair at global route),-95.1,-1822,+10.0,0,not run,not read,not read,"ring station region 8 um up the band and 100 um wide, so no ring cell stands in the rows above the slices' pins (153 in top-place-16); setup repair at global route by buffer removal, sizing and pin swaps bounded to 500 iterations: -83.7 ps after the tree, -98.6 ps before repair, -95.1 ps after the stage with TNS -1,822 ps over 116 endpoints (top-place-17: -100.2 ps, -48,128 ps, 1,717); hold +10.0 ps; 0 overflow; worst path the advance unit's pending length, launched 143 ps after its capture clock"
top-route-10,ppb_top,25c433d,detailed route and sign-off (recorded),-200.5,-135800,+0.0 (met),0,8085,not read,not read,"repaired global-route database of top-place-17 (RTL change 5, resistance-aware global route, flow of 4b8ba6f) routed on ten threads in 3 h 12 min, 8,085 router markers after six passes; sign-off: setup -200.5 ps at SS over 2,424 endpoints, hold met everywhere, 316 slew pins at SS, 164 LVS shorts, VDD 3.67%, VDD_SW 2.61%, VSS 3.71%; levels passes with the slice run in the same folder; SIGNOFF FAIL on the stale levels pending row, 21 passed (signoff-top-7)"
top-place-20,ppb_top,f38b938,global placement (stopped),not run,not run,not run,not run,not run,not read,not read,"ring station region narrowed to x = 150 to 200 um: GPL-0301 at once, the placer counts 1,230 of its 1,323 um2 as fixed instances for 325 um2 of ring cells; the region stays 100 um wide"
top-route-11,ppb_top,96c8263,detailed route and sign-off (recorded),-166.1,-42040,-1.9,0,8227,not read,not read,"repaired global-route database of top-place-19 (RTL change 5, flow of eca98bb, bounded setup repair at global route, ring region up the band) routed on twelve threads in 3 h 25 min against the slice abstract with its pins joined (f38b938): 8,227 router markers (top-route-10: 8,085), the slices' M5 end-of-line class gone (3,686 to 0) and shorts 1,858 to 3,492 over the in_hdr pin fields; sign-off: setup -166.1 ps at SS over 1,280 endpoints, hold -1.9 ps at FF, 283 slew pins at SS, 170 LVS shorts, VDD 3.82%, VDD_SW 2.61%, VSS 3.67%; clocks pass; SIGNOFF FAIL on the stale clocks pending row, 22 passed (signoff-top-8)"
signoff-slice-5,ppb_slice,6ab4703,sign-off (recorded),+82.95,0,+8.3,0,0,20788,23436,"slice rebuilt from 718629f in an empty build folder on a fresh machine (THREADS=4, ROUTE_THREADS=8, 80 min, detailed route 61 min); whole sign-off SIGNOFF PASS ppb_slice (28 passed), every recorded figure equal to slice-route-5"
top-route-12,ppb_top,6ab4703,synthesis to GDS and sign-off (recorded),-167.0,-8645,+1.5,0,7501,not read,not read,"RTL change 6 (SLICE_STATUS from the counter snapshot, clamp isolation registers set by rst_n, 18 clamp enable nets kept for the UPF) from synthesis with the committed flow (THREADS=8, ROUTE_THREADS=12) on the rebuilt slice of signoff-slice-5, 2 h 41 min: -80.2 ps after the tree, -79.1 and -78.2 ps before and after the repair at global route, 0 overflow; 7,501 router markers after six passes in 1 h 33 min; sign-off SIGNOFF FAIL on clocks (2 port registers 60.7 ps skew, 5 clock pins 70.9 ps slew at TT), open routing, ir, drc, lvs, slack, electrical, 22 passed; setup -167.0 ps over 514 endpoints, hold met, 367 slew pins at SS, 134 LVS shorts, VDD 4.12%, VSS 3.33% (signoff-top-9)"
top-eco-1a,ppb_top,4773362,ECO on the routed top (stopped),not read,not read,not read,not read,not read,not read,not read,"ECO stage on top-route-12's routed database (twelve threads): 15 clock buffers (SRAM pins on shared tree nets, long gated leaves), 6 hold buffers, setup repair -157.8 to -36.8 ps in its own reading (200 iterations), 150 slew buffers; detailed route stopped in its second pass on DRT-1231 (a pin of an untouched scan-enable net); no database written"
top-eco-1b,ppb_top,e531a69,ECO on the routed top (stopped),not read,not read,not read,not read,5567,not read,not read,"the same ECO with every signal net routed again on its kept guides (fourteen threads): setup repair -157.8 to -41.5 ps in its own reading (176 iterations), 173 cells added, 889 resized; 5,567 router markers after six passes in 1 h 27 min (top-route-12: 7,501); stopped at its marker test without writing the database, because its script was edited while it ran (top-eco-1)"
top-eco-2a,ppb_top,f1ce041,ECO on the routed top (set aside),-889.2,-329219,-85.8,not read,5367,not read,not read,"ECO stage on top-route-12's routed database (fourteen threads), each late SRAM on a BUFx12 of its own fed early in the tree, ten leaf splits, 13 hold buffers, 160 iterations of setup repair (-55.6 ps in its own reading), 150 slew buffers, every signal net routed again, 2 h 7 min; 5,367 router markers; the stage's own extraction read setup -889.2 ps (repair_design had buffered a long wire with HB1xp67, since the session set no dont-use list) and hold -85.8 ps (split leaves rerouted with 2.4 to 2.9 times their wire); no sign-off, set aside (top-eco-2)"
top-eco-2b,ppb_top,75b40b6,ECO on the routed top and sign-off (set aside),-395.2,not read,-55.1,not read,4838,not read,not read,"ECO stage on top-route-12's routed database (fourteen threads) with the dont-use list set, the same 13 clock buffers, 13 hold buffers, 60 iterations of setup repair (-87.8 ps in its own reading), 152 slew buffers, 24,385 touched and neighbouring nets rerouted, 1 h 41 min; 4,838 router markers; sign-off (stopped after clocks, not recorded): port register skew passes, clock slew 197.4 ps at TT on 21 pins, setup -395.2 ps at SS over 394 endpoints (a slew buffer legalised 152 um into the row channel), hold -55.1 ps at SS and -66.6 ps at FF on a flow-table leaf whose parent net was rerouted with 40.8 fF, 336, 204 and 193 slew pins, 130 LVS shorts, VDD 4.12%, VSS 3.31%; set aside, top-final does not take the stage (top-eco-2)"
metal-gaps-1,ppb_slice,66a5f19,GDS check,not read,not read,not read,not read,0,not read,not read,"scripts/metal_gaps.py on the GDS of the slice of signoff-slice-5 rebuilt from synthesis in an empty build folder (THREADS=4 ROUTE_THREADS=8, 0 router markers): no gap under 18 nm on M1 to M3 over the whole die, 53 s; the top's GDS was not measured, since its rebuild did not end within the run (metal-gaps-1)"
top-route-13,ppb_top,e81888b,tree ECO to GDS and sign-off (recorded),-126.0,-19130,-0.2,0,6287,not read,not read,"the tree of the rebuild from synthesis in metal-gaps-1 (RTL change 6), then make top-final (THREADS=8, ROUTE_THREADS=14) from the tree ECO on, 4 h 15 min: the head and tail tables on BUFx12s of their own, 56 leaf nets over 40 ps at SS split, 10,597 cells of 103 windows over 70% cell area padded by a site a side; setup -90.1 ps at global route and -59.0 ps after its repair; 68,217 to 6,287 router markers over six passes (3 h 5 min); sign-off: setup -126.0 ps at SS over 721 endpoints, hold -0.2 ps at FF on 1, clocks passes, 363, 148 and 139 slew pins, 120 LVS shorts, VDD 4.13%, VDD_SW 2.61%, VSS 3.38% (IR run again once the slice's own sign-off run was in the build folder); 383 gaps under 18 nm on M1 to M3, each on a router spacing marker (top-route-13, signoff-top-10)"
top-eco-3a,ppb_top,20707cf,ECO on the routed top (stopped),not read,not read,not read,not read,not read,not read,not read,"net-split ECO (make top-eco-split, fourteen threads) on top-route-13's routed database: 9 nets of 37 to 72 sinks with 7 to 39 over the slew limit each got a BUFx12f for their far half, 1,323 nets rerouted; detailed route stopped 12 minutes into its first pass at a pin without access point on an untouched scan-enable net (DRT-1231, u_order.u_tags.done[2][131] SE), writing nothing (top-eco-3)"
top-eco-3b,ppb_top,20707cf,flavour ECO on the routed top and sign-off (recorded),-126.0,-18980,+2.8,0,6287,not read,72833,"make top-eco-vt (eight threads) on top-route-13's routed database, then the finish stage: 424 drivers of nets within 20 ps of the slew limit to SLVT, 10 flops of paths under 4 ps of hold slack from LVT to RVT, no cell moved and no wire changed, 5.3 min; sign-off SIGNOFF OPEN (23 passed, none failed): setup -126.0 ps at SS over 716 endpoints, hold met (+2.8 ps at FF), 194, 137 and 134 slew pins, clocks passes, 120 LVS shorts, VDD 4.15%, VDD_SW 2.61%, VSS 3.39%; 383 gaps under 18 nm as on top-route-13 (top-eco-3, signoff-top-11)"
top-eco-3c,ppb_top,afc7375,ECO on the routed top (stopped),not read,not read,not read,not read,20193,not read,not read,"the net-split ECO of top-eco-3a again (eight threads, a build variant of its own) with the scan-enable net of its stop routed again as well (ECO_ROUTE_EXTRA_NETS=net22755): the first pass ended at 20,193 violations in 40 minutes (the routed database held 6,287 markers); 11 minutes into the second pass it stopped at another untouched scan-enable pin without access point (DRT-1231, u_order.u_flows.g_count[79].word[1] SE), writing nothing (top-eco-3)"
