Slice placement, first run on the slice RTL
===========================================

The slice was synthesized and placed on its designed floorplan with ``make slice-place`` at commit c016349 (four
threads, slow corner, scan flops swapped in, clock gates kept, 5% derates, 10% on the SRAMs, 27 ps setup
uncertainty, ideal clocks).

Synthesis gave 23,441 cells against the planned 24,000 at ``CONTEXTS`` = 256, so ``CONTEXTS`` stays at 256 for the
slice. The core is sized for 53% utilization with the scan flops counted, which gave a die of 144.18 um square.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Instances
     - Utilization
   * - global placement
     - +195.9
     - 0
     - 25,863
     - 53.2%
   * - detailed placement
     - +187.0
     - 0
     - 25,863
     - 53.2%

The worst setup path runs from the registered ``in_valid`` into the free list's per-bank free set::

   Startpoint: write_valid$_SDFF_PN0_
   Endpoint: u_free_list.available[246]$_SDFF_PN1_
   worst slack max 187.03
   clk period_min = 721.97 fmax = 1385.10

An earlier bring-up of the same floorplan on the RTL of that morning found the free list's allocation loop
(``available`` through a prefix OR and the bank choice) at 20 logic levels and +81 ps. The free list was rewritten
as a binary tree before this run, which removed it.

Hold was not repaired at this stage. The worst hold miss is at a bank's write data pin (-6.4 ps at the fast corner
against the macro's 50 ps hold time), which the clock tree stage must cover by clocking the banks early.

Not checked here: clock tree, routing, IR drop and the shift mode.

The floorplan check (``make floorplan-check-slice``) was seen to fail on two bad inputs. On a copy of the placed
design written as DEF with ``g_bank[0]`` turned from FN to N, it exits 1 with
``MISS g_bank\[0\]... in R0 has its pins facing west, towards the spine (east)``. On this run's own database it
first exited 1 with ``MISS every supply pin on a supply net (5112 not)``: the resizer's buffers had no supply
connection in the placed database. Placement repair now ends with ``global_connect``, and the check passes on the
placed slice built by CI.
