RTL change 6
============

This is the sixth RTL change after the freeze at 521e684.

SLICE_STATUS from the counter snapshot
--------------------------------------

This part changes ``ppb_ring_counters`` and ``ppb_ring_station``. It moves no cycle at the block's ports. Its
reason is the failure of the core_reset and ring_reset runs in the bench below, which reads ``SLICE_STATUS`` in
every ``ring_clk`` cycle of a core reset.

Cause
~~~~~

The interface document (section Register ring) has bits [7:0] of ``SLICE_STATUS`` refreshed in the same way as the
counter copies, from one snapshot of one ``clk`` cycle, and kept at the last snapshot while the core is in reset. The
specification (section Clocks) takes the ``clk`` copies of the controls to the ring with the header counters, by the
toggle request and acknowledge and a holding register that is stable while it is sampled.

The RTL did neither. ``ctrl_clk``, the output of ``u_ctrl_sync``, passed ``u_status_sync`` (two flops per bit on
``ring_clk``) into ``ctrl_seen``, and ``slice_status`` was loaded from it in every ring cycle. A core reset sets
``ctrl_clk`` to 0xF0 (the ``RESET_VALUE`` of ``u_ctrl_sync``) at its first ``clk`` edge and holds it there until
cycle 4 after the release, so ``SLICE_STATUS`` showed that value about two ring cycles into every core reset. With
SLICE_CTRL at 0x0000000F and a core reset of 400 ns, the reads gave 0x10F twice and then 0x1F0, where 0x10F is
expected throughout. In a power-on reset whose core reset outlasts the ring reset they gave 0x1F0, where 0x100 is
expected, because the ring reset clears the copies and no snapshot is taken while the core is in reset.

The eight bits also crossed one by one. They change together in one ``clk`` edge at the start and at the end of a
core reset, and the crossing is bounded to 909 ps, so a ``ring_clk`` edge inside that spread can load for one ring
cycle a value that the ``clk`` side never held (0xCF, say). Zero-delay simulation does not show this. The crossing
list in ``signoff/ppb_top.common.toml`` named ``u_ring.u_ctrl_sync.sync_out`` as a synchroniser into ``ring_clk``,
so the crossing check accepted the path.

Change
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``ppb_ring_counters``
     - A new input ``ctrl`` (8 bits, ``clk``) is taken into the snapshot with the counters (``SNAP_W`` grows by
       8), and a new output ``ctrl_copy`` is loaded with the ring-side copies.
   * - ``ppb_ring_station``
     - ``ctrl_clk`` drives ``ctrl``. ``SLICE_STATUS`` reads ``{core_rst_seen, copy_valid ? ctrl_copy : 0}``.
       ``core_rst_seen`` is the old bit 8, the synchronized core reset registered on ``ring_clk`` and cleared by
       the ring reset. ``u_status_sync`` and ``slice_status`` are removed.
   * - sign-off crossing list
     - ``u_ring.u_ctrl_sync.sync_out`` is no longer a synchroniser source. The copies cross with
       ``u_ring.u_counters.snapshot`` under the qualified entry, whose reason now names them.
   * - top flow settings
     - ``*u_status_sync.meta*`` is taken out of ``SCAN_EXCLUDE``, since the flops are gone.
   * - testbench
     - A task reads ``SLICE_STATUS`` in consecutive ring cycles and compares every answer. The core_reset run
       checks its existing read in the long core reset, and ends with a 400 ns core reset at full rate that reads
       ``SLICE_STATUS`` in each of 34 ring cycles (0x10F expected) and in the 8 cycles after it ([7:0] = 0x0F). The
       ring_reset run ends with a power-on reset whose core reset lasts 30 ring cycles beyond the ring reset, read
       in each of the 24 cycles between (0x100 expected).

A snapshot is never taken in a core reset, because ``request_sync`` and ``acknowledge`` are held at 0. After the
release ``ctrl_clk`` leaves 0xF0 at the edge that releases ``request_sync`` (cycle 4), one edge before the first
capture, so no snapshot holds 0xF0. After ``rst_n`` rises, bit 8 is still set in reads at the first three ring
edges and clear from the fourth. In the core_reset run the reads at the second and third edge gave 0x10F and
the next six 0x00F, with the kept snapshot and then the first new one. After the power-on reset of the ring_reset
run they gave 0x100 twice and then 0x0F3. The first copy after the release reaches the register read at the
fourth or fifth ring edge, depending on the phase of the two clocks.

The new reset of the core_reset run comes after the run's own end checks. Placed in the middle of the run it
changed the random traffic that follows, and mutant 4 of sign-off's draw (bit 0 of the index in ``slot[i + 1]``
inverted in the link queue of slice 2) went uncaught in run b25am. The core_reset run catches it on main, and does
again with the reset at the end (b25am2).

Verification
~~~~~~~~~~~~

The folders are under ``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make sim`` on the RTL before the change, new bench
     - core_reset and ring_reset fail, the other 10 pass::

          BENCH FAIL SLICE_STATUS 000001f0 in the core reset with SLICE_CTRL 0000000f (test core_reset, cycle 1791)
          BENCH FAIL SLICE_STATUS 000001f0 at read 2 of 24 in the core reset after the ring reset, expected 00000100
          (23 reads differ) (test ring_reset, cycle 6412)
   * - the same, with the check of the existing read taken out of a copy of the bench
     - ``BENCH FAIL SLICE_STATUS 000001f0 at read 3 of 34 in the core reset, expected 0000010f (32 reads differ)
       (test core_reset, cycle 7820)``, answers ``10f x2 1f0 x32``
   * - ``make sim`` after the change
     - 12 of 12 end in ``BENCH PASS``. The logs of the other ten runs equal those of main apart from Verilator's
       closing lines, and those of core_reset and ring_reset equal main's up to their new resets
   * - sign-off ``lock``, ``design``, ``bench`` (b25a)
     - pass, 2 of 2, 14 of 14 and 16 of 16 items, ``headers_per_kcycle`` 1000, ``head_advance_cycles`` 4, all
       runs 11.6 s
   * - sign-off ``mutants`` (b25am2)
     - pass, 27 of 30 (one more proved equivalent) and 20 of 20 (497 s), survivors 1, 21 and 26 as in RTL
       change 5
   * - sign-off ``coverage`` (b25ac)
     - pass, lines 99.86% (713 of 714), branches 99.63% (267 of 268), the same ready FIFO branch uncovered
   * - ``copy_valid`` left out of the ``SLICE_STATUS`` read, ``make sim``
     - ring_reset fails (``SLICE_STATUS 0000015b at read 1 of 24 in the core reset after the ring reset, expected
       00000100``), core_reset passes
   * - mutant 4 made by hand for each of the five indices, built with ``--no-assert``
     - indices 1 and 2 are caught by core_reset with the bench of main and with this bench (``flow 75: header 1819
       rewritten wrongly``), and by no run with the reset in the middle of the run

The two bad inputs were made by hand in copies of ``rtl/`` in the build folder and are not sign-off's own mutated
netlists. Run b25am was the mutation check on the bench with the reset in the middle of the run: 26 of 30 (one
more proved equivalent) and 20 of 20, survivors 1, 4, 21 and 26.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (718629f)
     - After
   * - ``SLICE_STATUS`` in a 400 ns core reset, SLICE_CTRL 0x0F
     - 0x10F twice, then 0x1F0
     - 0x10F in all 34 reads
   * - ``SLICE_STATUS`` between the ring and the core release of a power-on reset
     - 0x100 once, then 0x1F0
     - 0x100 in all 24 reads
   * - bits [7:0] across the crossing
     - eight synchronizers, one per bit
     - one snapshot of one ``clk`` cycle
   * - flop bits in ``ppb_ring_station`` (Yosys ``proc``, ``flatten``)
     - 990
     - 982
   * - mutants caught, all and control
     - 27 of 30, 20 of 20 (RTL change 5)
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.86%, 99.63% (RTL change 5)
     - 99.86%, 99.63%

Not run
~~~~~~~

The top was not synthesized, placed or routed with this change, so sign-off's crossing check, which needs the final
netlist, has not judged the new entry, and the skew case is argued from the structure alone. Gate-level and
final-netlist simulation, equivalence, the scan shift, four-state reset and capture simulations were not run. A
``SLICE_STATUS`` read after a power-on reset whose core reset outlasts the ring reset can return 0x000 for one
ring cycle, when bit 8 has cleared and the first copy has not yet arrived. The interface allows this, since the
copies read 0 until the first refresh, but the bench's phase of the two clocks does not reach it.

Clamps closed from rst_n, and the isolation signals of the UPF
---------------------------------------------------------------

This part changes ``ppb_clamp`` and the two clamps in
``ppb_top``, and moves no cycle at the ports. Its reason is two failing tests, both added for it (4004e69) and run
on the own synthesis of the RTL of 718629f: the four-state reset simulation's case ``half_clock_late`` and the
final-netlist simulation's power-up with ``VDD_SW`` off.

.. code-block:: none

   case half_clock_late: rst_n and ring_rst_n low for 140 ns, clk from 100 ns, VDD_SW off, outputs of slices 2
   and 3 unknown, 0 headers, 1200 cycles checked, unknown control or clamp output seen, expected pass: MISS (30 s)
     clamp outputs   unknown in 182 of 2464 samples, first at 10.100 ns (slice 2 bit 0)
   RESET FOUR-STATE FAIL: 4 cases did not give the expected result (260 s)

   main run, flops starting x, VDD_SW off at power-up: FAIL in 4 s
     XSIM FAIL value past the clamp of slice 2: bit 277 is x while isolated (cycle 0, phase 2)
   FINAL NETLIST SIMULATION FAIL in 508 s

The final-netlist run stopped at 1.5 ns, its first sample, 98.5 ns before the first ``clk`` edge.

Cause
~~~~~

The board powers up in the half-port profile with ``VDD`` on, ``VDD_SW`` off and both resets low, and ``clk`` may
not run until its PLL has locked. The 18 isolation registers of ``ppb_clamp`` (9 per slice) were ``DFFHQNx1``
with neither set nor clear, loaded with ``isolate | rst`` at a ``clk`` edge, so each held its power-up value until
the first edge. A register that comes up at 0 has ``QN`` at 1 and opens its 32 AND gates, and the floating
outputs of the unpowered slice (``free_valid``, ``free_slot``, ``out_valid``, ``out_hdr``, ``out_port``,
``scan_out``) then pass into the always-on top, with crowbar current in the gates and in what they drive. The
slice reset flops beside them have been cleared at once by ``rst_n`` since RTL change 1, for the same reason.
With ``clk`` running from power-up the window is shorter but still there: in the three ``power_on`` cases the
clamp outputs were unknown at the first sample after ``rst_n`` fell, 0.35 ns before the next edge.

The UPF named ``u_clamp2/isolate`` and ``u_clamp3/isolate``, sensed high, as the isolation signals. The top is
synthesized flat, so no netlist has that pin. On the RTL it is one register ahead of the gates' enable, which is
``~reg(isolate | rst) | scan_en``: the gates close a cycle after ``isolate`` rises, also close on a core reset
that ``isolate`` does not show, and open while ``scan_en`` is 1. The flow also buffered the real enables. In the
clamp list of top-route-8 (``runs/clamp-list.csv``) each of the 18 groups is split over 2 to 5 nets, and 390 of
the 556 gates are enabled by a repair buffer's copy.

Change
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Change
   * - ``ppb_clamp``
     - The isolation registers are ``DFFASRHQNx1`` kit cells, kept by name, with ``SETN`` on the new port
       ``arst_n`` and ``RESETN`` tied high. ``rst_n`` sets them at once, so the clamps are closed while it is low,
       with or without ``clk``. The clock releases them as before. At the release ``D`` still holds the core
       reset, which stays high for two more edges, so the set ends with no change of state.
   * - ``ppb_top``
     - ``arst_n`` of ``u_clamp2`` and ``u_clamp3`` is ``rst_n``.
   * - ``sim/cells``
     - Model of ``DFFASRHQNx1`` (set ahead of reset, as in the kit). The ``DFFHQNx1`` model goes, since no RTL
       uses the cell any more.
   * - ``upf/ppb_top.upf``
     - Written by ``scripts/write_upf.py`` from the RTL. One strategy per enable net, ``iso_sliceS_groupG``, with
       the slice outputs of its gates as elements (32, and 22 in group 8), isolation signal ``u_clampS.pass[G]``
       and sense low.
   * - ``flow/ppb_top/floorplan.tcl``
     - The 18 enable nets are marked do-not-touch before the floorplan's first repair, so no later repair
       buffers or renames them. The step stops if a clamp's enable is some other net.
   * - ``flow/ppb_top/config.mk``
     - ``*u_isolate`` joins ``SCAN_EXCLUDE``, because the kit has no scan flop with a set.
   * - ``signoff/ppb_top.common.toml``
     - Crossing entry ``rst_n`` to the isolation registers, scheme ``other``, with the reason above.
   * - ``constraints/ppb_top.sdc``
     - Comment only: ``rst_n`` also reaches the isolation registers, under the same 909 ps bound.
   * - ``scripts/clamp_list.py``
     - Each output of the switched domain must fall under exactly one strategy. Each isolation signal is looked
       up in the netlist and must be the enable of every gate its strategy covers, reach no other gate, and close
       the gate at its sense.
   * - ``scripts/capture_sim.py``
     - The isolation registers must be off the chains. A pattern loads them through the isolation synchronizer
       one shift edge before the load, as it does the slice reset flops.

The isolation registers were scan flops in the routed tops (``SDFHx1`` after the swap). ``DFFASRHQNx1`` is
slower from clock to ``QN`` by 6.0 ps rising and 10.8 ps falling at SS (20 ps input slew, 2.88 fF load) and
0.015 um2 larger. Its ``QN`` drives one OR gate.

Verification
~~~~~~~~~~~~

The "before" column is the RTL of 718629f with the tests of 4004e69, the "after" column 3220dfa. The own
syntheses are those of the scripts themselves (yosys 0.69, ASAP7 RVT).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - before
     - after
   * - four-state reset simulation, own synthesis
     - RESET FOUR-STATE FAIL, 4 of 8 cases wrong: ``half_clock_late`` (182 of 2464 clamp samples unknown from
       10.1 ns), ``power_on``, ``power_on_header``, ``power_on_short`` (2 samples each at 10.1 ns)
     - RESET FOUR-STATE PASS, 8 of 8 as expected, every clamp sample known in the four passing cases (269 s)
   * - final-netlist simulation ``--rtl``, flops starting x, ``VDD_SW`` on at power-up
     - pass (240 s)
     - pass (220 s), 2,845 headers in, 2,731 out
   * - the same, ``VDD_SW`` off at power-up, ``clk`` from 100 ns
     - fail at 1.5 ns
     - pass (197 s), 198 clamp samples of each slice before the first edge at 100.454 ns, 2,697 headers in,
       2,589 out
   * - its self-tests
     - 6 of 6 caught
     - 6 of 6 caught, FINAL NETLIST SIMULATION PASS in 627 s
   * - clamp list on the own synthesis, UPF of 718629f
     - 0 of 556: "isolation signal u_clamp2/isolate of iso_slice2 is no net of the netlist"
     - 0 of 556, the same
   * - clamp list on the own synthesis, generated UPF
     - 556 of 556 (the enable nets were there, the UPF did not name them)
     - 556 of 556, each group on its own net of 32 gates (22 in group 8); with group 8 of slice 3 pointed at
       ``u_clamp3.pass[7]``, 22 rows fail and the signal reaches 32 gates outside its strategy
   * - clamp list self-test
     -
     - 9 of 9: good netlist, unclamped output, wrong enable, missing clamp, missing signal, another group's
       signal, buffered enable, wrong sense, uncovered output
   * - ``scripts/write_upf.py --check``
     -
     - up to date; fails with one isolation signal edited
   * - ``make sim``, twelve runs
     -
     - 12 of 12 ``BENCH PASS`` (``headers_per_kcycle`` 1000, ``head_advance_cycles`` 4, 3,221 headers in the
       workload run)
   * - sign-off ``lock``, ``design``, ``bench``
     -
     - pass, 2 of 2, 14 of 14 and 16 of 16 items (46 s)
   * - sign-off ``coverage``, ``mutants``
     -
     - pass, lines 99.86% and branches 99.63% with the same ready FIFO branch uncovered (68 s), mutants 27 of 30
       and 20 of 20 (501 s) with the three survivors of RTL change 5

The RTL bench cannot show the fault. Verilator starts every flop at 0, which is ``QN`` = 0 and a closed clamp,
and it has no unknown value to pass. The RTL slice also ties ``scan_out`` low, so no port sees a slice output
through an open clamp before the first edge. The tests are therefore the own four-state and final-netlist
scripts, as the change to the slice reset flops was tested at gate level.

Flow trial to placement
~~~~~~~~~~~~~~~~~~~~~~~

The top was synthesized, floorplanned and placed with the committed flow at 3220dfa, in a work folder of its own
and against views written here from the slice's global-route database of the slice build in progress (its
``5_1_grt``, not a signed-off slice). It is a trial of the flow steps and not a run of the project's results.

.. code-block:: none

   floorplan: 556 clamp cells, 18 enable nets kept from repair
   scan: 16494 flops swapped, 1202.4 um2 added
   clamps: 556 clamps placed in the channel between the slice rows

Synthesis maps each enable to an ``OR2x2_ASAP7_75t_SL`` driving the net ``u_clampS.pass[G]``, and the isolation
registers keep their names with ``SETN`` on ``rst_n``. The scan swap finds no flop left without a twin. In the
placed database the 18 nets are still marked and still drive their 32 (22) gates with no buffer, while repair
after global placement inserted 131 buffers elsewhere. The clamp list of ``3_place.odb`` passes with 556 of 556,
supplies checked.

.. list-table::
   :header-rows: 1

   * - Enable net, placed, SS, placement parasitics
     - Spread of its pins (HPWL)
     - Worst slew at its pins
   * - ``u_clamp2.pass[0]``
     - 76.9 um
     - 171.5 ps
   * - ``u_clamp3.pass[0]``
     - 74.5 um
     - 191.8 ps
   * - ``u_clamp2.pass[8]``, ``u_clamp3.pass[8]``
     - 30.0 um, 28.5 um
     - 95.6 ps, 92.1 ps
   * - the other 14
     - 7.7 to 25.4 um
     - 98.3 to 124.9 ps

Group 0 reaches from the slice's ``scan_out`` pins to the east end of ``out_hdr``. The worst setup path through
any clamp enable pin has +38.1 ps (to ``u_dispatch_out.tmd_hdr[146]``) with ideal clocks, against -67.6 ps for
the whole top at this stage. No driver was resized. ``rst_n`` reaches the ``SETN`` pins of the 18 registers
through its input buffer and five repair buffers in at most 502.0 ps, +391.2 ps against the 909 ps bound with
the recovery time.

The scan shift simulation of the placed trial with the slice's ``5_1_grt`` passes: 49 chains shifted over 1,072
cycles, 16,494 of the top's 16,533 flops on chains and 39 excluded, 18 of them by ``*u_isolate`` (255 s).

The at-speed capture script passes on the placed trial with the slice's ``5_1_grt``: its three self-test cases
fail as meant, each isolation register is found off the chains and loading from the isolation synchronizer, and
the four patterns match the reference in the launch-cycle and capture-cycle controls (32 of 32 each) and in
every known shifted-out bit (CAPTURE PASS, 2,218 s).

The final-netlist simulation of the placed trial passes from the all-ones start, with ``VDD_SW`` on (548 s) and
off at power-up (584 s, 198 clamp samples of each slice before the first edge). From the random start (seed 1)
both runs, and four of the six self-tests, stop at cycle 1,138 of phase 0 with ``scan_out`` bit 40 unknown. The
same placed trial built from the RTL of 718629f (old flow, old RTL, same slice views) fails the power-up with
``VDD_SW`` off at 1.5 ns, as the RTL does, and passes the run with ``VDD_SW`` on. A probe shows that the flop
behind bit 40, ``u_order.u_context.g_slice[1].u_queue.slot[2][0]``, turns unknown at 1,034 ns (cycle 1,137) in
both builds. In the old build it is not the last flop of a chain, so no port shows it. Its input cone holds
ordering-unit flops and the head and tail table reads, and no clamp or slice output. It was not traced further,
and the final-netlist simulation of the routed top of top-route-8 did not show it.

Not run
~~~~~~~

The top was not taken past placement. Not measured or not checked:

- the enable nets after the tree, the repair at global route and detailed route, and their slew with routed
  parasitics;
- the clamp list on a routed database, and the UPF read by any power-aware tool;
- the sign-off crossing entry, whose names match only in a final netlist;
- gate-level simulation, equivalence, and the four-state and final-netlist simulations of a routed top.

Layout and sign-off of both parts
---------------------------------

After both parts were merged, the top was laid out from synthesis with the committed flow (top-route-12) and
signed off (signoff-top-9). That run covers the items that the two parts left unrun above:

- the crossing check judged both new entries and passed, 9 of 9 items;
- gate-level simulation passed 24 of 24 on the synthesized and the routed netlist, and sign-off's equiv and rtl
  checks passed;
- the 18 clamp enable nets reached the routed netlist unbuffered, and the clamp list of the routed database
  passes 556 of 556 against the UPF;
- the four-state reset simulation (8 of 8 cases, ``half_clock_late`` among them), the final-netlist simulation
  from the random and all-ones starts with ``VDD_SW`` on and off at power-up, the scan shift and the at-speed
  capture pass on the routed top with the routed slice.

The UPF has still not been read by a power-aware tool. The top's timing, routing, IR and clock misses of that run
are those of the layout, not of this change, and stand in ``signoff/pending``.
