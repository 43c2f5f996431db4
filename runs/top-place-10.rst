Hold repair after the copied gates' tree
========================================

The tree of commit 1f67f68 (each clock gate copied for at most 24 registers, the builder's own subtree under
each copy, the slices on branches of their own) leaves hold at -81.0 ps over 3,344 endpoints with placement
parasitics at SS (ring3b). The routed top of top-route-6 had no hold repair at all. These runs took the ring3
placement (commit 3cee4c9) through that tree with hold repair and without setup repair, on four threads.

Stall through the flow's helper (ring6)
---------------------------------------

``repair_timing_helper -hold`` passes the flow's ``-repair_tns 5`` (``TNS_END_PERCENT``, meant for setup). The
tree came out identical to ring3b's, which shows that the stage repeats exactly. The repair fell from -81.0 ps
to -35.2 ps in about 700 iterations and then stayed there, on a scan input whose gated clock reaches it about
130 ps after its launching flop's::

   Iteration | Resized | Buffers | ... |   WNS   |   TNS   | Endpoint
         800 |       1 |    1641 | ... | -35.242 | -10065.599 | u_order.u_flows.g_head[73].word[17]$_DFF_P_/SI
        1820 |       1 |    3018 | ... | -35.242 | -2802.728 | u_order.u_flows.g_head[73].word[17]$_DFF_P_/SI
        2140 |       1 |    3310 | ... | -35.242 | -2793.745 | u_order.u_flows.g_head[73].word[17]$_DFF_P_/SI

From the 3,000th buffer on it added a buffer an iteration with no change in TNS, and it was stopped after
3,310 buffers. ring4 (the same tree after setup repair) had stalled on the same endpoint.

Direct call (ring7)
-------------------

On the tree database of ring3b, ``repair_timing -hold -setup_margin 0 -hold_margin 10 -max_iterations 60``
without ``-repair_tns`` fell steadily (-12.0 ps with 1,051 buffers after 980 iterations, in a 15-minute trial).
``flow/ppb_top/post_cts.tcl`` now calls it so, with a buffer cap (``TOP_HOLD_BUFFER_PERCENT``). ring7 ran
that step on ring3b's tree database:

- With a cap of 2% the repair ended with an error (RSZ-0060) after 1,447 buffers at -5.8 ps and TNS -681 ps,
  and the error ended the stage without a database. The error is now caught and reported as a warning, and
  the cap is 5%.
- With 5%, TNS reached -5.8 ps, a single endpoint, after about 1,800 buffers. The repair then went on adding
  about one buffer an iteration for endpoints within the 10 ps hold margin.

The last endpoint is the same scan input. Its launching flop drives it directly, with 801 ps of setup slack
on the path, and the repair never buffers it; the cause was not found. In ``shift`` it is a hold path at the
10 ns shift clock, so it must be mended on the routed top, by an ``insert_buffer`` on that input in the ECO
stage.

The margin phase added about 33 buffers a minute. ring7 took the RTL before RTL change 2, and it was stopped at
2,677 buffers, still in that phase and without a database, so that the current RTL (variant rtl7, synthesis to
global route with this hold step and setup repair off) could have the cores. Neither ring6 nor ring7 was
routed.
