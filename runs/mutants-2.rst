Mutants at the top, the two survivors
=====================================

Sign-off's mutation check of the top leaves two survivors, the same in signoff-top-2 and in mutants-1c. No
stimulus at the ports can show either of them in an RTL simulation.

- 21: ``u_clamp2.pass[0]`` stuck at 1 at pin B of ``u_clamp2.g_bit[5].u_and``. Bit 5 of the clamp bus is chain 5
  of slice 2, which leaves on ``scan_out[21]``, and not an ``out_hdr`` bit as mutants-1 states. The slice RTL ties
  its chain outputs to 0 because the chains are stitched after the floorplan, and the mutation check flattens the
  top, so the other input of that gate is the constant 0. On silicon the gate would pass the unknown chain output
  of a switched-off slice.
- 26: write enable of slice 2's action store macro stuck at 1. Every dispatch read then also writes the latest
  response's action into the slot being read. The macro reads before it writes, and that slot is written by its
  next response before it is dispatched again, so no header leaves with a wrong action. The only stimulus that
  would show it, a second response for one request or a tag that the block did not issue, is outside the
  contract with the engine (Champagne-PPB interface document, section Requests that meet).

Checks added
------------

Every check is written from the specification (Champagne-PPB specification, sections Power intent and Slice) and
the interface document (sections Slice power sequences and Scan).

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Where it runs
   * - ``scan_out`` bits of slice *s* (``8s`` to ``8s + 7``) are 0 while its isolation enable is set, from eight
       cycles after the write that sets it
     - all twelve
     - sign-off bench and ``make sim``
   * - VDD_SW off: after the power-down sequence of slices 2 and 3, every output of both slices takes a new random
       value at each ``clk`` edge for about 1,040 cycles, while slices 0 and 1 carry the traffic and the
       scoreboard, counters and ``scan_out`` are checked as usual
     - half
     - ``make sim``
   * - every write to an action store carries the slot and action of a response applied to that slice, and every
       applied response is written by the end of the run
     - all twelve
     - ``make sim``
   * - the enable pin of every clamp gate of slice *s* is low while its isolation enable is set
     - all twelve
     - ``make sim``

The last three need probes inside the design, bound by module name from ``tb/ppb_tb_probes.sv`` into
``ppb_slice``, ``fakeram_256x64`` and ``AND2x2_ASAP7_75t_R``. Sign-off's design check refuses them (run
mutants-2a)::

   FAIL  design       13 of 14 items passed, 28 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/ppb_tb_probes.sv:97 bind
           ppb_slice, tb/ppb_tb_probes.sv:98 bind fakeram_256x64, tb/ppb_tb_probes.sv:99 bind AND2x2_ASAP7_75t_R

The probe file is therefore left out of the bench lists in ``designs/``, and only ``make sim``, which compiles
every file in ``tb/``, binds it. The bench prints which case it is in::

   INFO probes bound: 4 action stores, 556 clamp gates, 2 switched supplies
   INFO no probes bound: action store writes, clamp gates and the switched supply not checked

Once any probe is bound, the bench fails unless all of them are (4 action stores, 278 clamp gates per switched
slice and 2 switched supplies). Verilator is two-state, so random values stand in for the unknowns of an unpowered
slice. The four-state case stays with the final-netlist simulation.

Bad inputs
----------

Each case was run with ``make sim BUILD=/var/cache/ppb-h-tests/bad/NAME`` on a mutated copy of ``rtl/`` in that
folder, with ``RTL_FILES`` pointing at the copy. The copies stay in the build folder. Each is the one edit given in
the table, made in ``u_clamp2`` or in the action store of ``u_slice2`` alone, and the first three are mutants of
sign-off's draw applied by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Bad input
     - Bench
     - Result
   * - mutants-2k
     - mutant 21: pin B of ``u_clamp2.g_bit[5].u_and`` tied to 1
     - all probes
     - 12 of 12 runs fail at cycle 70: ``clamp gate ppb_tb.dut.u_clamp2.g_bit[5].u_and.clamp_probe open while
       slice 2 is isolated``
   * - mutants-2l
     - mutant 21
     - clamp gate check switched off in a copy of the probe file
     - half fails and the other 11 pass: ``scan_out 20 of slice 2 passes its clamp while isolated (test half,
       cycle 2057)``
   * - mutants-2m
     - mutant 26: ``we_in`` of slice 2's action store macro tied to 1
     - all probes
     - 12 of 12 fail at the first dispatch from slice 2, for example ``action store of slice 2 written at slot 1
       with 8468b46d18adfb45, which no applied response carries (test half, cycle 1133)``
   * - mutants-2n
     - pin B of ``u_clamp2.g_bit[268].u_and`` (``out_valid`` of slice 2) tied to 1
     - clamp gate check switched off
     - half stops on the RTL assertion ``slice output without a dispatch`` in ``ppb_dispatch_out`` at 1,866 ns,
       the other 11 pass
   * - mutants-2o
     - the same, built with ``--no-assert``
     - clamp gate check switched off
     - 12 of 12 pass
   * - mutants-2p
     - clean RTL
     - probe file without the ``AND2x2_ASAP7_75t_R`` bind
     - 12 of 12 fail at cycle 97: ``0 clamp gates found for slice 2, 278 expected``

A random ``out_valid`` from a switched-off slice reaches no port and no counter, because the dispatch output takes
a slice's header by the dispatch schedule (``SLICE_LATENCY`` cycles after the dispatch), and ``out_valid`` only
qualifies it. Of the clamped outputs, only the chain outputs reach a port while the slice is off, so the random
outputs of the half run see a stuck clamp group only where it carries ``scan_out`` bits. The clamp gate check sees
every group.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command (``--out`` under ``/var/cache/ppb-h-tests``)
     - Result
   * - mutants-2a
     - top ``--only lock,design,bench``, probe file in the bench list
     - design fails (``bench/inside``), bench 16 of 16
   * - mutants-2b to mutants-2e
     - top ``--only lock,design,bench``, ``--only mutants`` and ``--only coverage``, slice ``--only
       lock,design,bench``
     - all four fail. The bench runs of mutants-2b and mutants-2e ended with failures such as ``response for
       slot 0 of slice 0 never written to its action store``, because the end check of the action stores ran
       with no probe bound. mutants-2c and mutants-2d failed on the same bench, and their logs were replaced by
       the reruns. The end check now runs only with the probes bound.
   * - mutants-2f
     - top ``--only lock,design,bench``
     - PASS, 16 of 16 bench items, ``headers_per_kcycle`` 1000, ``head_advance_cycles`` 4
   * - mutants-2g
     - ``make sim BUILD=/var/cache/ppb-h-tests/sim``
     - 12 of 12 pass with every probe bound, 1,931 action store writes matched in the half run
   * - mutants-2h
     - top ``--only mutants``
     - PASS in 574 s, survivors 21 and 26
   * - mutants-2i
     - top ``--only coverage``
     - PASS, lines 99.85%, branches 99.58%
   * - mutants-2j
     - slice ``--only lock,design,bench``
     - PASS, 15 of 15 bench items

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-top-2)
     - After (mutants-2h, mutants-2i)
   * - mutants caught, all
     - 28 of 30 (93.3%), 1 equivalent replaced
     - 28 of 30 (93.3%), 1 equivalent replaced
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - survivors
     - 21, 26
     - 21, 26
   * - coverage, lines and branches
     - 99.85%, 99.58%
     - 99.85%, 99.58%
   * - mutants 21 and 26 applied by hand, ``make sim``
     - not caught
     - caught in every run

Open
----

Both survivors remain in sign-off, because its bench may not look inside the design and none of the probes is
bound there. The flattened netlist of its mutation check keeps the clamp gates and the action store macros as
named instances, so those two probes should bind there if that were allowed. The slice supply would not, since
the slices are flattened. The ``scan_out`` check is the only new check that sign-off runs, and there it can only
pass, because the slice is simulated by its RTL, which has no chains. It has effect only with the random outputs
of ``make sim``. The probes were not run on netlists, and gate-level runs of the changed bench were not made.
The bad inputs were made by hand in the RTL and are not sign-off's own mutated netlists.
