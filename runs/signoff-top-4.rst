Sign-off of top-route-6 with the sustained workload window and the slice's typical view
======================================================================================

Two changes to the sign-off configuration were judged on the routed top of top-route-6 (commit 87920bf, hold
not repaired), read only, from a checkout of commit 292057d:

- The power check counts the workload's activity only between the bench's ``workload_start_ns`` and
  ``workload_end_ns`` figures (2,111 to 3,929 ns of 5,778 ns). Averaged over the whole run, reset and the
  1,024-cycle quiet period before the first request diluted the power, and most of all the power of the cells
  that switch with every header.
- The slice is timed at the typical corner with its own typical view, written from the routed slice one corner
  a session, in place of its slow view under the 10% derate of a single-view macro.

Power and IR
------------

::

   signoff run signoff/ppb_top.toml --only power,ir --out build/signoff/top.irw -j 3

.. code-block:: none

   PASS  power        4 of 4 items passed, 264 s
           note: activity is counted from 2111 to 3929 ns of the run's 5778.22
   OPEN  ir           0 of 3 items passed, 506 s
           fail drop/VDD: 5.0444 % (at most 2.1), 35.3 mV at place22778 (57.888, 309.15)
           fail drop/VDD_SW: 2.4316 % (at most 2.1), 17 mV at u_slice3 (227.082, 82.167)
           fail drop/VSS: 4.816 % (at most 2.1), 33.7 mV at place22520 (57.51, 309.42)
   figures: power_mw=220.27

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (signoff-top-3)
     - Sustained window (this run)
   * - power
     - 209.4 mW
     - 220.3 mW
   * - ``VDD`` drop
     - 2.70%, 18.9 mV at (57.9, 309.2)
     - 5.04%, 35.3 mV at (57.9, 309.2)
   * - ``VDD_SW`` drop
     - 2.43%
     - 2.43% (the slices count with their own run's power in both)
   * - ``VSS`` drop
     - 3.01%, 21.1 mV at (134.9, 385.6)
     - 4.82%, 33.7 mV at (57.5, 309.4)
   * - stack-up of both levels, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 2.70% / 2.72% / 3.01%
     - 5.04% / 2.75% / 4.82%

The total power rises by 5% only, but the drop almost doubles at one place. Both rails peak at the south rows
of the band above the pins of slice 0, where the repeaters and hold buffers of the inbound header bus stand.
That bus goes to every slice and toggles with every header, so these cells draw about twice their whole-run
average in the window. The drop maps ``runs/ir_top_VDD.png`` and ``runs/ir_top_VSS.png`` are now those of this
run. The stack-up (``scripts/ir_stackup.py --top-dir build/signoff/top.irw/ir --slice-dir
build/signoff/slice.irw/ir``) takes the slice's own windowed drop from slice-irw-1 and misses 2.4% on every
rail.

Within 5 um of the worst point, sign-off's instance powers and the voltage report place 358 cells drawing
0.67 mW, about four times the die's mean density. 110 of them are BUFx2 and BUFx3 repeaters from placement's
repair, in the two rows at the band's south edge (y = 309.1 to 309.7 um), and each of the eight strongest drives
one bit of ``in_hdr`` to ``u_slice1`` and ``u_slice3`` together (for example ``place22471`` on bit 70,
``place23023`` on bit 76). The shared bus of slices 1 and 3 leaves the ingress unit at the west end, and its
repeater chains start in these rows above slice 0's pins. The fix lies in the placement of the per-slice ingress
registers near each slice's pins (so that the chains do not start in one place) or in denser straps over these
rows; neither was tried.

Timing with the slice's typical view
------------------------------------

::

   signoff run signoff/ppb_top.toml --only timing --out build/signoff/top.timing7 -j 3

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-3 (slow view at TT, 10% derate)
     - This run (typical view, 5% derate)
   * - func setup, SS
     - -302.4 ps, 6,981 endpoints
     - -283.2 ps, 6,839 endpoints
   * - func setup, TT
     - -215.0 ps, 1,712 endpoints
     - -84.5 ps, 148 endpoints
   * - func_half setup, TT
     - not read
     - -13.9 ps, 6 endpoints
   * - func hold, SS / TT / FF
     - -326.7 / -303.9 / -287.9 ps
     - -326.7 / -303.9 / -287.9 ps
   * - slew over 320 ps, SS / TT / FF
     - 2,119 / 1,127 / 1,071 pins
     - the same

The worst setup path at SS is now inside the ordering unit::

   fail setup/func/SS: -0.28317 ns, u_order.u_advance.a3_flow[0]$_DFF_P_/QN to
       u_order.u_flows.g_count[13].word[10]$_DFF_P_/D; 6839 of 35124 endpoints miss
   fail setup/func/TT: -0.084475 ns, u_slice2/out_valid to u_dispatch_out.tmd_hdr[238]$_DFF_P_/D; 148 of 35124

The slice's slow view is no longer derated by 10%, so the paths through a slice gain at SS too, and the worst at
SS moves from the slice 2 output to the ordering unit. Hold was not repaired on this layout and is unchanged.
The part took 51 minutes on three jobs. ``sdc``, ``constrained``, ``exceptions``, ``corners`` and
``parasitics`` pass. ``clocks`` gives the first figures of the corrected floorplan, on the tree of top-route-6
(clock gates moved onto the registers' tree, which the committed flow no longer does)::

   fail port_skew/func/SS/clk: 0.1232 ns (at most 0.04545), u_ingress.head_word[292]$_DFF_P_/CLK at 0.6639,
       mean 0.5407; 355 of 1470 port registers over
   fail port_skew/func/TT/clk: 0.10872 ns; 310 of 1470 port registers over
   fail port_skew/func/FF/clk: 0.098778 ns; 244 of 1470 port registers over
   fail slew/func/TT: 207.21 ps (at most 60), u_ingress.spare_word[189]$_DFF_P_/CLK; 3956 of 16381 pins over

The port registers' skew was 104.2 ps at SS on 1,017 registers in the old band (signoff-top-2): fewer registers
are over, by more. The clock slew at TT is much worse (109.4 ps on 62 pins before). The worst pin is behind a
copy of the ingress spare gate, and on this tree each copied gate drives its registers with no buffer below it,
which points at the gates' drive; this was not traced further. Both wait for a routed top of the committed tree.
