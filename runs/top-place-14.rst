RTL change 4 at global route, core reset tree and repair at global route
=======================================================================

Variant ``r11`` took the placed top of RTL change 4 (run rtl10 of rtl-change-4: the same RTL, synthesis and
placement scripts as main, four threads) through the tree with the flow of commit a10beb3: setup repair after the
tree off (``TOP_SETUP_REPAIR = 0``), delay cells on scan inputs and hold repair as before. The tree ECO then
rebuilt the core reset tree, global route ran, and the new stage ``flow/ppb_top/grt_repair.tcl`` repaired with
global-route parasitics. All figures are at SS with placement or global-route parasitics as named; nothing here
was detail-routed or extracted.

Tree
----

The tree step took 16 min 47 s. Delay cells went in front of 2,057 scan inputs in three rounds, and hold repair
added 3,031 buffers::

   scan hold pre: round 0, 1747 scan inputs under 10.0 ps of hold slack, worst -65.7 ps
   worst slack max -104.12
   worst slack min -20.99
   tns max -52758.05

Core reset tree
---------------

The worst setup paths after the tree end at the flow-count clock-gate enables and start at the core reset
synchronizer, which clears every unit synchronously. Placement buffered its net as a chain of stages with 38 to 74
loads each, so the reset passed six buffers and about 600 ps before the gate's NAND2::

   1   -   104.0   671.5 ^ u_core_reset_sync.stage[1]$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_L)
  10  30.7  60.3   731.8 ^ place26268/Y (BUFx5_ASAP7_75t_L)
  12  18.4 113.7   845.5 ^ place26265/Y (BUFx2_ASAP7_75t_L)
  52  44.9  91.4   936.9 ^ place26262/Y (BUFx5_ASAP7_75t_L)
  50  56.7 107.4  1044.3 ^ place26261/Y (BUFx5_ASAP7_75t_L)
  74  55.2 121.5  1165.8 ^ place26256/Y (BUFx5_ASAP7_75t_L)
  38  36.9 103.7  1269.5 ^ place26255/Y (BUFx3_ASAP7_75t_L)
   1   9.3  95.4  1364.9 v _76409_/Y (NAND2x1_ASAP7_75t_R)
                   1373.3 v u_order.u_flows.g_count[47].u_gate.u_icg/ENA   slack -94.7 ps

The tree is now rebuilt timing-driven from the synchronizer (``flow/ppb_top/reset_tree.tcl``, from the tree step
and once from the tree ECO for an existing tree). It replaced 50 buffers by 50, and the worst setup after the tree
went from -104.1 to -60.2 ps with every flow-count gate enable passing. Built in the repair step with global-route
parasitics instead, the synchronizer's net kept its old routes and read 1,262 fF (-8,869 ps), so the rebuild
stays ahead of global route.

Global route and repair at global route
---------------------------------------

Global route ran without overflow after 19 extra rounds (18 min 6 s, 27.08% usage, 1,364,122 um). Read with
its parasitics, the same database misses setup by 305.9 ps and hold by 98.6 ps (scan inputs of the dispatch
FIFO's entries). The repair stage works in a session of its own from the saved database and routes each change
incrementally; every net kept its guides.

.. list-table::
   :header-rows: 1

   * - Step (global-route parasitics, SS setup)
     - Worst setup
     - Setup TNS
   * - before repair
     - -305.9 ps
     - -175,685 ps
   * - repair_design (439 buffers on 305 nets over the slew limit)
     - -162.1 ps
     - -139,165 ps
   * - setup repair, unbounded, iteration 200 (about 5 minutes)
     - -77.8 ps
     - -118,131 ps
   * - setup repair, unbounded, iteration 1,030 (80 minutes)
     - -77.8 ps
     - -98,143 ps
   * - setup repair, five passes an endpoint (r11b), iteration 435 (50 minutes)
     - -125.9 ps
     - -80,721 ps

Unbounded, the repair over 158 of 3,176 failing endpoints fixed most of its gain in the first 200 iterations
and then slowed to about seven iterations a minute with the worst endpoint (``u_order.u_tags.waiting[3][114]``)
unchanged. With five passes an endpoint it took another order and stood on ``u_dispatch_out.tmd_hdr[40]``. Both
were stopped without a database. Setup repair at global route therefore stays off in the committed flow
(``TOP_GRT_SETUP_PASSES = 0``), and the stage repairs slew, capacitance, scan-input hold and hold.

The committed stage then ran on the same database (setup repair off, eight threads, about 7 minutes):

.. list-table::
   :header-rows: 1

   * - Step (global-route parasitics)
     - Worst setup, SS
     - Worst hold, both corners
   * - before repair
     - -305.9 ps
     - -98.6 ps
   * - repair_design, 439 buffers
     - -162.1 ps
     - -98.6 ps
   * - delay cells on 581 scan inputs in five rounds, then 490 hold buffers
     - -162.1 ps
     - -30.0 ps

Hold repair ended on its iteration cap at ``u_dispatch_out.g_entry[10].word[214]`` (-30.2 ps), and its buffers
left one input at 636.1 ps of slew (``place26418/A``), which a second ``repair_design`` would take. Detailed route
of this database was started on twelve threads at 09:19 and had not ended when these figures were written.

Not done
--------

A first repair on the database before the reset tree was rebuilt read -294.3 ps before and -159.7 ps after
``repair_design``, and its setup repair stood at -95.8 ps on the reset paths after 220 iterations; it was stopped
for the rebuild. The run did not reach detailed route with setup repair, and the gate (setup within about 5% of
the period at global route) is not met.
