Slice to GDS, first whole run
=============================

The slice was rebuilt from synthesis at commit 14049bc with two changes from slice-route-1, both aimed at the
detailed route that had not finished there: the scan chains keep the flops of each clock gate together, and global
routing offers less of M2 and M3. Placement ran on four threads, the tree, global and detailed routing on eight. The
whole sign-off (`signoff run signoff/ppb_slice.toml`) was then run on the result.

Scan order and hold buffers
---------------------------

In slice-route-1 the chains were stitched by location only, so most shift hops ran between flops of different
gated branches. At the fast corner such a hop carries the skew between the branches, and 2,215 of the 3,353 hold
buffers of the tree step drove scan inputs. The stitch now groups the flops of a band by their clock net, walks the
groups in the band's order and each group row by row. The chains keep their lengths (678 and 679 flops).

.. code-block:: none

   [INFO RSZ-0046] Found 1400 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1580 hold buffers.

Routing
-------

Global routing leaves half of M2 and 35% of M3 to pin access (`flow/ppb_slice/global_route.tcl`). It ended with no
overflow at 40% use of M2 and 46% of M3. Detailed routing took 85 minutes on eight threads: 10,308 markers after
the first pass (mostly end-of-line keep-out on M2), 1,598 after the second, 5 after the tenth, and 3 from there to
the 64th iteration. The three are M4 spacing between the lowest output pin of an upper header bank or of the action
store, 0.05 um above its bottom edge, and the abutted macro below:

.. code-block:: none

   fail rules/Metal_Spacing/M4: 3 ... g_bank[2].u_bank.sram_hdr[0] and inst:g_bank[0].u_bank.u_sram.u_macro
        at 34.312 47.928 um, g_bank[3].u_bank.sram_hdr[0] and inst:g_bank[1].u_bank.u_sram.u_macro at 109.868
        47.928 um, inst:g_bank[3].u_bank.u_sram.u_macro at 126.364 94.728 um

The floorplan now stands stacked macros four rows (1.08 um) apart (commit after this run).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Markers
     - Standard cells
   * - placement, ideal clocks (flow mode)
     - +194.1
     - not run
     - not run
     - not run
     - not counted
   * - tree, after repair (flow mode)
     - +82.5
     - +14.9
     - not run
     - not run
     - 27,765 before repair
   * - global route (flow mode)
     - +17.3
     - +15.0
     - 0
     - not run
     - 29,482
   * - routed, flow's extraction (flow mode)
     - +54.9
     - +5.5
     - 0
     - 3
     - 29,482

Standard cells include taps. The flow mode leaves ``scan_en`` free, so its worst setup paths run from ``scan_en`` to
clock-gate enables, which sign-off's modes hold at a constant.

Sign-off
--------

The whole run's results by check are in `runs/signoff-slice-1.rst`.
