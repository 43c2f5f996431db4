Top floorplan trial on a port-compatible netlist
===============================================

The top floorplan, grid and pin scripts were first run while the ordering unit was still being written, on a
netlist that had the top's ports and about 11,900 flops but not its function, and on a slice abstract of the
planned size. The run decided one RTL change, so it is recorded although its netlist was not the design.

Placement at the slow corner read -697.9 ps WNS and -2,722 ns TNS. Every one of the 40 worst endpoints was an
output FIFO bit behind a clamp of slice 3::

   u_ctrl_sync.sync_out[5] -> ppb_clamp pass (OR) -> 5-deep buffer tree, fanout 74 to 77
   -> u_clamp3.g_bit[130].u_and -> 4:1 dispatch mux -> ofifo[*][151]/D
   first net slew 4,306 ps, first buffer 515 ps

The cause is the design. One synchronizer output drove all 278 clamp gates of a slice, which are spread along
the 300 um row channel. The clamp now registers its isolation enable once per group of 32 gates, placed with the
gates. Isolation takes one more cycle, which the power sequence allows.

The 32-bit ``HDR_IN`` counters missed by 143 ps in the same run with wire-load estimates. The real counters are
checked in the first placement of the real top.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - clamp enable
     - one net, 278 loads
     - one register per 32 gates
   * - WNS at placement
     - -697.9 ps
     - judged on the real top
