Top placement with scan_en left free in the flow
================================================

The netlist of top-place-2 (commit 724b72b, 56,863 cells at synthesis) was placed again after the flow's SDC
mode was changed to leave ``scan_en`` free with the parser's budget, and with setup repair after detailed
placement (``POST_DETAIL_PLACE_TCL``), at commit e0f6d0d's flow files. The synthesis results were reused, with
the new SDC copied in as ``1_synth.sdc``. ORFS ran ``do-floorplan`` and ``do-place`` on four threads.

``scan_en`` is now buffered like any other input, and the clamp paths are gone from the worst list. The resizer
stage read -163.4 ps. Setup repair after detailed placement brought the flow's mode, which also times the
``scan_en`` paths into the slices, to -70.8 ps::

   worst slack max -70.76
   tns max -73415.16

Timed in ``func`` mode, with ``scan_en`` held at 0 as sign-off holds it, on the same database with placement
parasitics and ideal clocks::

   worst slack max -42.21
   tns max -38420.83
   worst slack min -8.50

That is within 5% of the period. The worst ``func`` endpoints are all in the ordering unit, each about -40 ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count in the worst 60
   * - ``u_order.u_tags.waiting``
     - 25
   * - ``u_order.u_context`` link queue slots and words
     - 21
   * - ``u_order.u_advance.a1_pending_len`` and ``a1_pending_tag``
     - 9
   * - ready-flow FIFO and pending-head clock gate enables
     - 3

After repair the flow's worst path ran through the ``HDR_OUT`` counters, whose count pulses came from the far
slices straight into the 32-bit adders. The counters now register their pulses first (commit 521e684), which is
not in this run.

.. list-table::
   :header-rows: 1

   * - Item
     - top-place-2
     - top-place-3
   * - ``scan_en`` in the flow
     - held at 0, left unbuffered
     - free, buffered and timed
   * - WNS after the resizer
     - -995.4 ps
     - -163.4 ps
   * - WNS after repair, flow mode
     - -716 ps (stopped)
     - -70.8 ps
   * - WNS, func mode
     - not measured
     - -42.2 ps
   * - standard-cell share of the core
     - 38.7%
     - 38.9%

The floorplan check passes on this database (keep-out, channels, pin sides, slices). Hold is not repaired before
the clock tree (-8.5 ps at the slow corner's early paths). Not checked: the fast corner, ``func_half`` and
``shift``, global route and congestion, and the clock tree.
