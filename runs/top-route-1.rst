Top placement and clock tree against the slice's tree-built views
=================================================================

The top was synthesized and placed against the slice's views from global route (`views_early`, clock tree built,
written one corner a session), and its tree was built against the routed slice's views of slice-route-3. Four
threads throughout. The run found three faults in the top's constraints and two in the top's tree step, and it
ended after hold repair of the tree step, so the top is neither routed nor signed off.

Constraints before the tree
---------------------------

Every arc of a tree-built slice view counts the slice's own insertion delay (326 to 348 ps at SS, 117 to 206 ps
at FF). With ideal clocks at the top, every path out of a slice read about 330 ps short, and placement repair
started from -307 ps over 10,431 endpoints. A first fix put +330 ps of ideal latency on the top's registers; that
moved every port path by the same amount against its ideal external edge (`srq_valid` then led at -86 ps). The
fix that stands puts -330 ps on the slice clock pins and -60 ps on the SRAM clock pins, so the top's registers
and ports keep the ideal edge (specification, section Timing).

The flow's own mode leaves `scan_en` free for hold repair of the shift paths. It had kept the parser's 320 ps
budget for `scan_en`, whose paths to the slices' scan enables then read -373 ps with the slices clocked early.
`scan_en` settles over a slow cycle and is never timed at speed, so its setup paths are now left to the sign-off
modes. The `clk` chains' `scan_out` ports have no functional path in `func` and `func_half`.

Placement restarted at detailed placement with that exception appended to the floorplan's constraints, and ended
at -53.0 ps setup WNS in the flow mode (TNS -337 ps), with 66,207 standard cells (10,671 um2) at 38.9% of the
area outside the macros.

.. code-block:: none

   worst slack max -53.01
   tns max -337.09

The floorplan check of the placed top passes (`scripts/check_top_floorplan.py`).

Tree
----

The tree step first stopped on two faults of the hook: the project root was not exported to the top's hooks, and
the register files' clocks are `rclk` and `wclk`, not `clk`. The tree then balanced the slices against the
top's registers by the views' insertion delay: the slice pins are reached at about 360 ps and the top's latest
register at 761 ps at SS.

.. code-block:: none

   761.26 source latency u_order.u_advance.dsp_valid[3]$_SDFF_PP0_/CLK ^
  -360.02 target latency u_slice3/clk ^
   worst slack max -275.36
   worst slack min -143.81

Setup repair after the tree works mostly on clock-gate enables, whose gates are clocked ahead of their flops by
the gated branch. Over all 3,158 failing endpoints it went from -278 ps to -119 ps in 25 minutes; with the worst
5% as the bound it ran 35 minutes to -116 ps; with a bound of 40 moves it ran past 190 moves at -183.5 ps. Each
run was stopped. The tree step now repairs hold only, and setup is left to an ECO on the routed top.

Hold repair found 3,267 failing endpoints at FF, the worst -143.8 ps before repair. After 1,000 moves (2,033
buffers) the worst was still -120.1 ps at the write data of a context-table SRAM, whose clock joins a leaf net
78 um from its driver. After 4,490 moves (7,669 buffers, 0.6% more area) it was -76.8 ps at the same pin, with a
hold TNS of -3.5 ns. Stopping the flow's make did not stop the OpenROAD process, which went on and ended the repair
after 6,075 seconds with 8,697 buffers and a worst hold slack of +8.3 ps over both corners (flow mode, placement
parasitics). The tree step's database (`4_cts.odb`) holds that result, and setup is unchanged at -275.4 ps.

.. code-block:: none

   [INFO RSZ-0046] Found 3267 endpoints with hold violations.
         1030 |  0 |  2033 |  0 | +0.2% | -120.091 | -30901.596 | u_order.u_context.g_slice[3].u_sram.u_macro/wd_in[24]
         4490 |  0 |  7669 |  0 | +0.6% |  -76.787 |  -3491.120 | u_order.u_context.g_slice[3].u_sram.u_macro/wd_in[24]
   [INFO RSZ-0032] Inserted 8697 hold buffers.
   Took 6075 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 5 -hold -verbose
   worst slack max -275.36
   worst slack min 8.27

Not run: global and detailed routing of the top, its GDS, its hand-off views, its whole sign-off, flat timing and
the final-netlist simulation on routed netlists.

What closure must work on next
------------------------------

* The context-table SRAMs hang on one leaf net up to 78 um from its driver; each SRAM needs the leaf nearest to
  it among those that also clock its writers, as in the slice.
* Clock-gate enables: the gates are clocked ahead of their flops by the gated branch, and about 3,000 enable
  paths fail by up to 280 ps after the tree.
* The top's registers are clocked up to 400 ps after the slice pins, against the slice's 330 ps: the tree
  overshoots the balance.
* Setup repair on this design must be bounded in time, since neither `-repair_tns` nor `-max_iterations` stopped
  it.
