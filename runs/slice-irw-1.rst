Static IR drop of the slice over the workload window
====================================================

The slice's power and static IR were run again on the routed slice of slice-route-3 (``6_final.odb``, sha256
e32e0664, as in signoff-slice-3), this time with the activity counted over the sustained workload alone. The
database was only read. Both checks ran with three jobs::

   signoff run signoff/ppb_slice.toml --only power,ir --out build/signoff/slice.irw -j 3

The workload run of the testbench (``+test=workload``) starts with reset, the power-up of slices 2 and 3 and the
1,024-cycle quiet period, and only then sends traffic. 300 cycles after the first header leaves, it notes the
time and counts headers over 2,000 cycles. At the end it prints the window::

   FIGURE headers_per_kcycle 1000
   FIGURE workload_start_ns 2111
   FIGURE workload_end_ns 3929

The slice is tested by the same testbench, with the slice standing as ``dut.u_slice0``, so both levels print
the same figures. Sign-off's ``[power]`` ``from_ns`` and ``to_ns`` accept the name of a figure as well as a
time. Both ``signoff/ppb_slice.toml`` and ``signoff/ppb_top.toml`` therefore name ``workload_start_ns`` and
``workload_end_ns``, and the window follows the testbench without a check of its own. The power check confirms
the window it used::

   PASS  power        3 of 3 items passed, 250 s
           note: activity is counted from 2111 to 3929 ns of the run's 5778.22
   FAIL  ir           1 of 2 items passed, 356 s
           fail drop/VDD: 0.31357 % (at most 0.3), 2.19 mV at input84 (52.947, 142.83)

The whole-run figures were repeated on the same database with the testbench as it now stands, using the former
configuration from a copy kept in the build folder (``build/signoff/slice.irw.whole``). They equal
signoff-slice-3's to the last digit, so the probes added to the testbench since then do not change the
workload's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (0 to 5,778 ns)
     - Workload window (2,111 to 3,929 ns)
   * - power
     - 36.23 mW
     - 38.64 mW
   * - SRAMs (estimates)
     - 31.52 mW
     - 31.61 mW
   * - clock, sequential and combinational cells
     - 4.71 mW
     - 7.03 mW
   * - ``VDD`` drop (limit 0.3%)
     - 0.286%, 2.00 mV at ``u_action_store.u_sram.u_macro`` (134.74, 118.03)
     - 0.314%, 2.19 mV at ``input84`` (52.947, 142.83)
   * - ``VSS`` drop (limit 0.3%)
     - 0.281%, 1.97 mV at ``u_action_store.u_sram.u_macro`` (134.74, 117.65)
     - 0.281%, 1.97 mV at the same place
   * - ``VDD`` drop at ``input84``
     - 1.12 mV
     - 2.19 mV, the worst point

The SRAMs take most of the slice's power, and their part hardly moves with the window, because half of it is
the fixed ``power.macro_mw`` estimate. The cells' power rises by half. The new worst point is the top row of
the slice (the die is 144.18 um high), where the ``in_hdr`` pins enter on M5 and their hold and input buffers
are placed along the edge. The top drives one ``in_hdr`` bus to all four slices, so these buffers switch with
every header and not only with the slice's own. In the window a header crosses every cycle, and the cells
within 4 um of ``input84`` draw 0.070 mW against 0.036 mW over the whole run. The drop there doubles, while
the drop at the action store's SRAM, the old worst point, stays at 2.00 mV.

``VDD`` exceeds the slice's 0.3% share by 0.1 mV (2.10 mV is the limit at 0.7 V), so the slice is no longer
signed off on IR. ``ppb_slice:ir`` stands in the pending list with these figures. ``VSS`` stays inside its
share. No fix was tried. The margin needed is small, and the hot spot is the edge row and the ingress buffers
rather than the SRAMs.

Not analysed: the top's drop over the same window (its routed database is being replaced, so ``ppb_top:ir``
and the ``static_ir`` stack-up keep their whole-run figures), ``func_half`` (its window is still set in
numbers, because the half run prints no figure for its supply-off stretch), the other testbench runs, dynamic
drop and glitch power. The SRAM powers remain estimates.
