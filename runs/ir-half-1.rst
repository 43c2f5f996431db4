Static IR drop of the routed top in func_half
=============================================

``signoff/ppb_top_half.toml`` includes ``signoff/ppb_top.toml`` whole and only sets ``[power]``: mode
``func_half``, workload ``test=half``, activity counted from 1,865 to 2,808 ns. It was run on the routed top of
top-route-6 (flow at commit 87920bf, the ``base`` variant; the same ``6_final.odb``, sha256 f5874eed, as
signoff-top-3), with three jobs, in 13 minutes of wall time::

   signoff run signoff/ppb_top_half.toml --only power,ir --out build/signoff/top.half -j 3

``power`` passes (211.3 mW, 100% of 257,360 pins annotated, clk at 0.909 ns and ring_clk at 10 ns as the mode
signs them off). ``ir`` fails on every rail. No pending row covers the name ``ppb_top_half``, so the run ends
SIGNOFF FAIL. The routed database was only read.

The half run does not hold ``func_half`` throughout. It powers slices 2 and 3 up and sends traffic to all four
slices. Then it powers them down and turns ``VDD_SW`` off, and after that turns the rail on again and brings the
slices back. A copy of the bench with ``$display`` markers was built on the same flattened final netlist with
the same flags and seed (``+verilator+seed+1``), and its log matches the sign-off's apart from the markers.
It puts the supply off from 1,864.8 to 2,808.2 ns (cycles 2,051 to 3,089 of 5,202). In those 1,038 cycles
slices 0 and 1 sent out 529 headers (510 per 1,000 cycles), which is the half-port profile's full rate. The
window covers that stretch alone. If the bench or the half run changes, the times move.

.. list-table::
   :header-rows: 1

   * - Rail
     - func_half, supply-off window (this configuration)
     - func_half, whole half run (no window)
     - func, whole workload run (signoff-top-3)
     - func, workload window (2,111 to 3,929 ns)
   * - ``VDD``
     - 2.706%, 18.9 mV at place22778 (57.888, 309.15)
     - 2.376%, 16.6 mV at u_slice1 (227.082, 236.337)
     - 2.699%, 18.9 mV at place22778
     - 5.040%, 35.3 mV at place22778
   * - ``VDD_SW``
     - 2.432%, 17.0 mV at u_slice3 (227.082, 82.167), not meaningful
     - 2.432%, same
     - 2.432%, same
     - 2.432%, same
   * - ``VSS``
     - 2.941%, 20.6 mV at place16347 (134.595, 385.56)
     - 2.909%, 20.4 mV at wire26568 (134.946, 385.56)
     - 3.010%, 21.1 mV at wire26568
     - 4.812%, 33.7 mV at place22520 (57.51, 309.42)
   * - power
     - 211.3 mW
     - 207.3 mW
     - 209.4 mW
     - 220.3 mW

Sign-off counts each slice with the 36.23 mW of its own run, whatever the workload does. What that means for
each rail:

- ``VDD`` feeds only the top's cells and slices 0 and 1, so the off slices add nothing to it. 2.706% is the
  exact ``func_half`` figure within the tool's model. That model counts slices 0 and 1 at their own run's
  power, as in ``func``, and takes the SRAMs' power from estimates.
- ``VDD_SW`` feeds only the pins of slices 2 and 3 and no cell of the top. With the rail off, nothing flows and
  nothing drops. The 2.432% is the ``func`` figure repeated: it is the same in every run, because the slices'
  power does not move with the workload. It means nothing for ``func_half``.
- ``VSS`` includes the 72.5 mW of slices 2 and 3, so in principle it is an upper bound. Own check:
  ``ir/VSS.tcl`` from this run was repeated with ``u_slice2`` and ``u_slice3`` at 0 W and nothing else
  changed (one OpenROAD run, about 2 minutes). The worst drop stays at 20.585 mV at place16347, unchanged at
  µV resolution, because the worst point is in the band's north, far from the VDD_SW slices. Only at the VSS
  pins of slices 2 and 3 does the drop fall, from 14.8 mV to 0.01 mV. So 2.941% is also exact at its worst
  point. The same check on the whole half run also left its worst point unchanged (20.366 mV).

``scripts/ir_stackup.py --top-dir build/signoff/top.half/ir`` adds the slice's own 2.0 mV. On ``VDD`` the
worst point is still in the top's own cells (18.944 mV, 2.706%), and slice 1's pins read 18.633 mV (2.662%).
On ``VSS`` the worst is the top's cells at 20.585 mV (2.941%). The script's ``VDD_SW`` line (2.717%) does not
apply with the rail off.

In ``func_half``, ``VSS`` is the worst rail (2.94%), then ``VDD`` (2.71%). Both exceed the top's 2.1% share
and the 2.4% of both levels. The whole half run reads lower on ``VDD`` (2.38%), because most of it has all four
slices on below full rate, so it is not the ``func_half`` case. ``func`` is the worse profile. Its sign-off
figures average the whole workload run (5,778 ns, including reset and the quiet period). Over the run's own
steady window (``workload_start_ns`` to ``workload_end_ns``), ``func`` reads ``VDD`` 5.04% and ``VSS`` 4.81%.
The buffers around (58, 309) draw twice their whole-run average there (0.51 against 0.26 mW within 4 µm), and
the same cells draw 0.26 mW in the ``func_half`` window. That ``func`` window run used a configuration in the
build folder only, not a committed one.

Not analysed: the switching of ``VDD_SW`` itself (in-rush and the ramp on ``VDD_SW`` and ``VSS``), dynamic
drop, glitch power, the drop inside slices 0 and 1 at this activity (the slice's own run gives 0.286%,
signoff-slice-3), and the power-down and power-up stretches of the half run. The SRAM powers remain the
estimates of ``power.macro_mw``.
