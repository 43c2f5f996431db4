Slice to GDS with the SRAMs apart, signed off
=============================================

The slice was rebuilt from synthesis at commit 61435d0 with the two fixes that slice-route-2 and its sign-off
called for: stacked SRAMs stand four rows (1.08 um) apart, and repair aims 20% below the slew limit and 10% below
the capacitance limit. Placement ran on four threads, the tree, global and detailed routing on eight
(`make slice-final`).

The gap removed the three M4 spacing markers at the lowest pins of the upper SRAMs. Detailed routing took 60 minutes
(85 in slice-route-2) and ended with no marker: 10,297 after the first pass, 1,614 after the second, 5 after the
tenth and 0 at the end. The slew margin put 411 more hold buffers into the tree step (1,991 against 1,580), since
repair now sizes for a lower slew, and removed every slew miss on the scan enable tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-2
     - slice-route-3
   * - setup WNS, func, SS (sign-off)
     - +108.3 ps
     - +86.4 ps
   * - hold WNS, FF (sign-off)
     - +6.2 ps
     - +4.6 ps
   * - router markers
     - 3
     - 0
   * - slew misses at SS
     - 43
     - 0
   * - standard cells with taps
     - 29,482
     - 29,844
   * - static IR drop (limit 0.3%)
     - 0.290%
     - 0.286%
   * - power, workload
     - 36.26 mW
     - 36.23 mW

The whole sign-off run on this database, with `--record`, ends in SIGNOFF PASS (`runs/signoff-slice-2.rst`).

The hold slack of 4.6 ps at the fast corner is less than the 4 to 6 ps by which a block's hold inside a flat
timing of the top can read worse than alone, so flat timing decides whether the slice needs a hold ECO.
