RTL change 6
============

This is the sixth RTL change after the freeze at 521e684.

SLICE_STATUS from the counter snapshot
--------------------------------------

This part changes ``ppb_ring_counters`` and ``ppb_ring_station``. It moves no cycle at the block's ports. Its
reason is the failure of the core_reset and ring_reset runs in the bench below, which reads ``SLICE_STATUS`` in
every ``ring_clk`` cycle of a core reset.

Cause
~~~~~

The interface document (section Register ring) has bits [7:0] of ``SLICE_STATUS`` refreshed in the same way as the
counter copies, from one snapshot of one ``clk`` cycle, and kept at the last snapshot while the core is in reset. The
specification (section Clocks) takes the ``clk`` copies of the controls to the ring with the header counters, by the
toggle request and acknowledge and a holding register that is stable while it is sampled.

The RTL did neither. ``ctrl_clk``, the output of ``u_ctrl_sync``, passed ``u_status_sync`` (two flops per bit on
``ring_clk``) into ``ctrl_seen``, and ``slice_status`` was loaded from it in every ring cycle. A core reset sets
``ctrl_clk`` to 0xF0 (the ``RESET_VALUE`` of ``u_ctrl_sync``) at its first ``clk`` edge and holds it there until
cycle 4 after the release, so ``SLICE_STATUS`` showed that value about two ring cycles into every core reset. With
SLICE_CTRL at 0x0000000F and a core reset of 400 ns, the reads gave 0x10F twice and then 0x1F0, where 0x10F is
expected throughout. In a power-on reset whose core reset outlasts the ring reset they gave 0x1F0, where 0x100 is
expected, because the ring reset clears the copies and no snapshot is taken while the core is in reset.

The eight bits also crossed one by one. They change together in one ``clk`` edge at the start and at the end of a
core reset, and the crossing is bounded to 909 ps, so a ``ring_clk`` edge inside that spread can load for one ring
cycle a value that the ``clk`` side never held (0xCF, say). Zero-delay simulation does not show this. The crossing
list in ``signoff/ppb_top.common.toml`` named ``u_ring.u_ctrl_sync.sync_out`` as a synchroniser into ``ring_clk``,
so the crossing check accepted the path.

Change
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``ppb_ring_counters``
     - A new input ``ctrl`` (8 bits, ``clk``) is taken into the snapshot with the counters (``SNAP_W`` grows by
       8), and a new output ``ctrl_copy`` is loaded with the ring-side copies.
   * - ``ppb_ring_station``
     - ``ctrl_clk`` drives ``ctrl``. ``SLICE_STATUS`` reads ``{core_rst_seen, copy_valid ? ctrl_copy : 0}``.
       ``core_rst_seen`` is the old bit 8, the synchronized core reset registered on ``ring_clk`` and cleared by
       the ring reset. ``u_status_sync`` and ``slice_status`` are removed.
   * - sign-off crossing list
     - ``u_ring.u_ctrl_sync.sync_out`` is no longer a synchroniser source. The copies cross with
       ``u_ring.u_counters.snapshot`` under the qualified entry, whose reason now names them.
   * - top flow settings
     - ``*u_status_sync.meta*`` is taken out of ``SCAN_EXCLUDE``, since the flops are gone.
   * - testbench
     - A task reads ``SLICE_STATUS`` in consecutive ring cycles and compares every answer. The core_reset run
       checks its existing read in the long core reset, and ends with a 400 ns core reset at full rate that reads
       ``SLICE_STATUS`` in each of 34 ring cycles (0x10F expected) and in the 8 cycles after it ([7:0] = 0x0F). The
       ring_reset run ends with a power-on reset whose core reset lasts 30 ring cycles beyond the ring reset, read
       in each of the 24 cycles between (0x100 expected).

A snapshot is never taken in a core reset, because ``request_sync`` and ``acknowledge`` are held at 0. After the
release ``ctrl_clk`` leaves 0xF0 at the edge that releases ``request_sync`` (cycle 4), one edge before the first
capture, so no snapshot holds 0xF0. After ``rst_n`` rises, bit 8 is still set in reads at the first three ring
edges and clear from the fourth. In the core_reset run the reads at the second and third edge gave 0x10F and
the next six 0x00F, with the kept snapshot and then the first new one. After the power-on reset of the ring_reset
run they gave 0x100 twice and then 0x0F3. The first copy after the release reaches the register read at the
fourth or fifth ring edge, depending on the phase of the two clocks.

The new reset of the core_reset run comes after the run's own end checks. Placed in the middle of the run it
changed the random traffic that follows, and mutant 4 of sign-off's draw (bit 0 of the index in ``slot[i + 1]``
inverted in the link queue of slice 2) went uncaught in run b25am. The core_reset run catches it on main, and does
again with the reset at the end (b25am2).

Verification
~~~~~~~~~~~~

The folders are under ``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make sim`` on the RTL before the change, new bench
     - core_reset and ring_reset fail, the other 10 pass::

          BENCH FAIL SLICE_STATUS 000001f0 in the core reset with SLICE_CTRL 0000000f (test core_reset, cycle 1791)
          BENCH FAIL SLICE_STATUS 000001f0 at read 2 of 24 in the core reset after the ring reset, expected 00000100
          (23 reads differ) (test ring_reset, cycle 6412)
   * - the same, with the check of the existing read taken out of a copy of the bench
     - ``BENCH FAIL SLICE_STATUS 000001f0 at read 3 of 34 in the core reset, expected 0000010f (32 reads differ)
       (test core_reset, cycle 7820)``, answers ``10f x2 1f0 x32``
   * - ``make sim`` after the change
     - 12 of 12 end in ``BENCH PASS``. The logs of the other ten runs equal those of main apart from Verilator's
       closing lines, and those of core_reset and ring_reset equal main's up to their new resets
   * - sign-off ``lock``, ``design``, ``bench`` (b25a)
     - pass, 2 of 2, 14 of 14 and 16 of 16 items, ``headers_per_kcycle`` 1000, ``head_advance_cycles`` 4, all
       runs 11.6 s
   * - sign-off ``mutants`` (b25am2)
     - pass, 27 of 30 (one more proved equivalent) and 20 of 20 (497 s), survivors 1, 21 and 26 as in RTL
       change 5
   * - sign-off ``coverage`` (b25ac)
     - pass, lines 99.86% (713 of 714), branches 99.63% (267 of 268), the same ready FIFO branch uncovered
   * - ``copy_valid`` left out of the ``SLICE_STATUS`` read, ``make sim``
     - ring_reset fails (``SLICE_STATUS 0000015b at read 1 of 24 in the core reset after the ring reset, expected
       00000100``), core_reset passes
   * - mutant 4 made by hand for each of the five indices, built with ``--no-assert``
     - indices 1 and 2 are caught by core_reset with the bench of main and with this bench (``flow 75: header 1819
       rewritten wrongly``), and by no run with the reset in the middle of the run

The two bad inputs were made by hand in copies of ``rtl/`` in the build folder and are not sign-off's own mutated
netlists. Run b25am was the mutation check on the bench with the reset in the middle of the run: 26 of 30 (one
more proved equivalent) and 20 of 20, survivors 1, 4, 21 and 26.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (718629f)
     - After
   * - ``SLICE_STATUS`` in a 400 ns core reset, SLICE_CTRL 0x0F
     - 0x10F twice, then 0x1F0
     - 0x10F in all 34 reads
   * - ``SLICE_STATUS`` between the ring and the core release of a power-on reset
     - 0x100 once, then 0x1F0
     - 0x100 in all 24 reads
   * - bits [7:0] across the crossing
     - eight synchronizers, one per bit
     - one snapshot of one ``clk`` cycle
   * - flop bits in ``ppb_ring_station`` (Yosys ``proc``, ``flatten``)
     - 990
     - 982
   * - mutants caught, all and control
     - 27 of 30, 20 of 20 (RTL change 5)
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.86%, 99.63% (RTL change 5)
     - 99.86%, 99.63%

Not run
~~~~~~~

The top was not synthesized, placed or routed with this change, so sign-off's crossing check, which needs the final
netlist, has not judged the new entry, and the skew case is argued from the structure alone. Gate-level and
final-netlist simulation, equivalence, the scan shift, four-state reset and capture simulations were not run. A
``SLICE_STATUS`` read after a power-on reset whose core reset outlasts the ring reset can return 0x000 for one
ring cycle, when bit 8 has cleared and the first copy has not yet arrived. The interface allows this, since the
copies read 0 until the first refresh, but the bench's phase of the two clocks does not reach it.
