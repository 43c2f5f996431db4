Top placement on the reworked RTL
=================================

The top was synthesized and placed at commit 724b72b, which holds the area rework and the timing fixes that
top-place-1 called for: clamp enable copies kept as kit flops, the enqueue's done lookup one cycle earlier,
``srq_ready`` and ``tmd_ready`` off the data selects, and the slices' free slots registered on arrival. ORFS was
called directly with four threads on the placed slice abstract (``synth``, ``do-floorplan``, ``do-place``).

The flow's synthesis gave 56,863 cells, of which about 7,200 are buffers, 16,368 flops and 414 clock gates,
against 86,561 cells in top-place-1. Placement used 38.7% of the core for standard cells.

Placement read -995.4 ps WNS and -2,976 ns TNS, worse than top-place-1. Every one of the worst endpoints is a
``tmd_hdr`` or output FIFO bit behind a clamp of slice 3::

   u_clamp3.g_group[8].u_isolate/QN (SDFHx1)       80.3
   _72106_/Y (OR2x2)          slew 9164.3 ps        109.3
   u_clamp3.g_bit[268].u_and/Y (AND2x2)            1358.0
   ...
   u_dispatch_out.tmd_hdr[108]/D                   1748.5 arrival, 858.0 required

The clamp registers are now separate and sit beside their gates, so the isolation enable itself is short. The
9.2 ns slew comes from the other input of the OR gate, ``scan_en``. The flow's SDC held ``scan_en`` at 0 by case
analysis, and the resizer leaves a constant net unbuffered, so the 16,000 scan enable pins hung on one net whose
slew the timer still carried into every clamp. Setup repair after detailed placement made no progress on it and
was stopped at -716 ps after 450 iterations.

The flow's mode now leaves ``scan_en`` free with the parser's budget, as the slice's flow mode does, so the net is
buffered and timed. Sign-off's modes still hold it by case analysis. The next placement is top-place-3.

.. list-table::
   :header-rows: 1

   * - Item
     - top-place-1
     - top-place-2
   * - cells at synthesis
     - 86,561
     - 56,863
   * - WNS at placement
     - -606.0 ps
     - -995.4 ps
   * - cause of the worst path
     - merged clamp enable register
     - unbuffered ``scan_en`` slew through the clamp OR gate

Not checked: hold, global route, the clock tree and the fast corner.
