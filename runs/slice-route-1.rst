Slice clock tree and routing, first run
=======================================

The placed slice (``3_place.odb``, +187 ps at the slow corner with ideal clocks) was taken through the clock tree,
global routing and detailed routing with ``make slice-cts``, ``make slice-grt`` and ``make slice-final`` (four
threads, both corners loaded, 15 ps hold margin). The slice inputs are those of commit c016349. The hooks were run
at e1f115e (tree), f4e5bf4 (global route) and aec25b8 (detailed route), which changed nothing that the slice reads.

The tree is built from BUFx12 (LVT) with clock wires estimated at the resistance of M5. The five SRAM clock pins are
taken off the clock before the build and joined afterwards to the leaf net nearest each pin among those that drive
clock gates. The SRAMs are then clocked about one gate and its branch ahead of the registers that write them. The
port budgets are read again against the built tree, and setup and hold are repaired with the new buffers legalized
in the same step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, func (ps)
     - Setup WNS, flow (ps)
     - Hold WNS, fast (ps)
     - Overflow
     - Cells
     - Area (um2)
     - SLVT
   * - placement (ideal clocks)
     - not run
     - +187.0
     - -6.4
     - not run
     - 24,093
     - 10,737
     - 7.0%
   * - tree, before repair
     - not run
     - +37.2
     - -43.6
     - not run
     - 26,078
     - 11,099
     - not measured
   * - tree, after repair
     - +139.1
     - +12.4
     - +14.7
     - not run
     - 29,431
     - 11,343
     - 6.4%
   * - global route
     - +109.1
     - +5.2
     - +14.7
     - 0
     - 29,855
     - 11,374
     - 6.3%

Cells are standard cells without taps and fill, area includes the SRAMs and taps, and TNS is 0 in every row
with a positive WNS. The flow's own mode leaves ``scan_en`` free so that the shift paths get hold repair. Its worst
paths are ``scan_en`` into the clock gates' SE pins through the enable's buffer tree, which the ``func`` mode holds
at 0, so the ``func`` column is the one that sign-off will see::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_bank[2].u_bank.g_entry[0].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                                 12.4   slack (MET)
   Startpoint: load_l3_off[4]$_DFF_P_
   Endpoint: u_rewrite.extract_ipv4$_DFF_P_
                                109.1   slack (MET)   (func, global route)

The tree gives a mean insertion delay of 316 ps at the slow corner and 182 ps at the fast one, with the 5,429
registers spread over 59 ps and 44 ps (global-route parasitics). ``report_clock_skew`` prints 220 ps, which is the
gap between an ungated register and a clock gate's clock pin, not a skew between registers. The SRAMs are clocked
50 to 123 ps ahead of the mean at the slow corner and 23 to 61 ps at the fast one, so only 19 hold buffers landed
on SRAM write-data pins. The tree step inserted 3,353 hold buffers in all, and global routing 424 more. Of the
first 3,353, 2,215 drive scan inputs and 780 are further buffers in the same chains: the shift paths between
neighbouring flops of different gated branches carry the hold repair.

.. code-block:: none

   [INFO RSZ-0046] Found 2513 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3353 hold buffers.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1939662        510448           26.32%             0 /  0 /  0

Detailed routing did not finish. It took about 30 minutes a pass on four threads, left 13,461 markers after the
first pass and 2,455 after the first optimization pass, mostly end-of-line keep-out on M2, and was stopped in the
second optimization pass. A second start from the global-route database was also stopped before its first pass
ended. The final database, the GDS, the routed views and the whole sign-off run wait for a finished detailed
route.

Stage times: tree 2 min 25 s, global route 6 min 2 s, detailed routing stopped after 80 minutes.

Not checked here: detailed-route DRC, extracted timing, IR drop, DRC and LVS of the GDS.
