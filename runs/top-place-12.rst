Hold repair without the scan-input stall, and timing read at global route
=========================================================================

Variant ``clk1`` took the placed top of ``rtl8`` (RTL change 3, flow of commit 8efc840, setup repair after the
tree switched off) through the tree, hold repair, the tree ECO and global route, on four threads, with the flow
of commit 4b04fb7. That commit puts a delay cell in front of every scan input that misses hold by less than the
10 ps margin, in rounds, before hold repair and again after it (``scan_hold_buffers`` in
``flow/ppb_top/register_clocks.tcl``). A cell is HB4xp67 where the input misses by 36 ps or more at the fast
corner, otherwise HB1xp67.

Cause
-----

Hold repair on ``rtl8`` (the same tree, no delay cells) stood at -22.742 ps on
``u_search_rsp.g_entry[2].word[19]$_DFF_P_/SI`` from iteration 1,810 on, with TNS flat at -725.8 ps, adding one
buffer an iteration::

   1810 |  1 | 2581 | 0 | +0.2% | -22.742 | -725.804 | u_search_rsp.g_entry[2].word[19]$_DFF_P_/SI
   2590 |  1 | 3325 | 0 | +0.3% | -22.742 | -723.128 | u_search_rsp.g_entry[2].word[19]$_DFF_P_/SI

It was stopped there. ``rtl7`` had ended the same way at the 5% buffer cap (3,458 buffers, -32.5 ps on scan
inputs). The stalled endpoints are scan inputs driven by the previous flop of the chain, with about 800 ps of
setup slack, which the repair never buffered. Why it does not is not known; the delay cells go in ahead of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step (clk1, SS setup, hold over both corners, placement parasitics)
     - Worst setup
     - Worst hold
     - Cells added
   * - after the tree and the clock steps
     - -87.04 ps
     - -86.14 ps
     - 
   * - scan-input delay cells, rounds 0 to 3
     - 
     - scan inputs under the margin: 1,609 (worst -68.8 ps), 228, 15, 0
     - 1,852
   * - hold repair (RSZ-0064 after 1,161 endpoints)
     - -87.06 ps
     - -15.19 ps (``u_search_rsp.arrival_tag[17]``, TNS -491.6 ps)
     - 1,895
   * - scan-input delay cells after repair
     - 
     - no scan input under 0 ps
     - 0

The post-tree script took 16 min 47 s, against 3,116 s for ``rtl7``. Global route ran without overflow after 15
extra rounds (18 min 21 s with pin access; 26.91% usage, 1,343,519 um of wire).

Global route parasitics
-----------------------

Read with the global routes (``estimate_parasitics -global_routing``, SS), the same database misses setup by
260.8 ps (TNS -413,435 ps) and hold by 35.0 ps (``u_ingress.g_entry[1].word[154]``; scan inputs of
``u_search_rsp`` at -33.7 ps). The worst setup endpoint, ``u_order.u_tags.waiting[0][249]``, reads -50.8 ps with
placement parasitics and -260.8 ps with the global routes. Its path starts at ``u_order.u_advance.a3_word[6]``
and has 20 cells; the loss is in long wires that placement did not foresee::

   3  20.6  233.6  134.0   959.7 ^ _72096_/Y (AND4x1_ASAP7_75t_SL)
                   245.7   30.0   989.7 ^ _72241_/B (NAND2x1_ASAP7_75t_SL)
   2  40.1   46.4   25.7  1287.4 v place17472/Y (BUFx6f_ASAP7_75t_SL)
                   214.3   70.4  1357.8 v place17471/A (BUFx3_ASAP7_75t_SL)

The setup gate after the tree was therefore read against placement parasitics that are about 200 ps optimistic
in the ordering unit. Detailed route of ``clk1`` was started all the same, on eleven threads, to give the
current RTL a routed top for sign-off (top-route-7).

Port registers at the register mean (not kept)
----------------------------------------------

A trial on ``rtl8``'s tree database (``port_clocks_align``, ``TOP_PORT_CLOCKS = 1``) moved the early port
registers to the register mean. After the slice branches the free registers average 482.1 ps and the gated ones
489.5 ps at SS, so the spread lies within each tree. 73 buffers on leaf nets took the early port registers from
352 (worst -31.6 ps on the late arrival) to none, with 418 late ones left (worst +46.2 ps). Worst setup went from
-75.0 to -84.3 ps and hold from -95.0 to -101.5 ps. The setup check launches an input from the reference
register's late arrival and captures at the early one, and a leaf that gives up its early loads runs faster for
the rest (``u_dispatch_out.tmd_hdr[23]``). The option stays in the flow, off. The trial ran without the SRAM
clock step, so its figures are not those of a full tree stage.

Not measured
------------

Setup repair after the tree was off, as in top-place-11. Hold after detailed route is in top-route-7.
