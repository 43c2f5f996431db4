Bench limits for throughput and head advance
============================================

The workload and single_flow runs of the testbench now fail at the figures of the requirements: fewer than 2,000
headers in the 2,000-cycle window of the workload run (one a cycle, ``headers_per_kcycle`` 1000), and a head
advance above 4 cycles in the single_flow run. The design meets both. The RTL is unchanged.

Cause
-----

The workload run failed only below 1,500 headers in its window (750 per 1,000 cycles), and the single_flow run
only above 12 cycles of head advance. The figures 1,000 and 4 were held by the goals check of the whole sign-off
alone, which runs outside CI. CI runs lock, design, bench and mutants, and a mutant counts as caught only when a
bench run fails. A change that cost up to a quarter of the throughput, or let a flow's next head wait 5 to 12
cycles, would therefore have passed CI and the mutation check.

Change
------

Both limits are bench constants, ``WINDOW_CYCLES`` = 2000 (the window, and the headers it must carry) and
``ADVANCE_CYCLES`` = 4. The failure messages give the count, the round trip and the limit. Two plusargs exist for
showing the limits fail by hand, and no sign-off run passes them:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Plusarg
     - Effect
   * - ``+workload_trip=N``
     - the workload run answers every lookup after ``N`` cycles instead of 900 x ``CONTEXTS`` / 256
   * - ``+advance_stall``
     - in the single_flow run, ``tmd_ready`` is low at the edge four cycles after the first measured dispatch,
       where the flow's next head is due

The workload run is already at the tolerated round trip of the chosen ``CONTEXTS`` (Champagne-PPB specification,
section Budgets). A copy of the bench that logged each response found every one of the 3,221 lookups answered
exactly 900 cycles after its request was taken, so the engine's credits delay none of them.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make sim``, twelve runs
     - 12 of 12 end in ``BENCH PASS``, ``headers_per_kcycle`` 1000 (2,000 headers in the window),
       ``head_advance_cycles`` 4. Every log equals that of the bench before the change, apart from Verilator's
       closing lines.
   * - sign-off ``lock,design,bench``, top
     - SIGNOFF PARTIAL with 2 of 2, 14 of 14 and 16 of 16 items, bench 43 s (14.6 s of runs),
       ``bench_headers_per_kcycle=1000``, ``bench_head_advance_cycles=4``
   * - sign-off ``lock,design,bench``, slice
     - SIGNOFF PARTIAL with 2 of 2, 14 of 14 and 15 of 15 items, the same figures
   * - sign-off ``mutants``, top
     - pass in 508 s, 27 of 30 caught over all modules (one more proved equivalent) and 20 of 20 in control
       logic, survivors ``room_two`` of the ready FIFO stuck at 1, ``u_clamp2.pass[0]`` stuck at 1 and
       ``u_slice2.action_valid`` stuck at 1

The mutation figures equal those of RTL change 5. The previous mutants record gave 28 of 30 and 20 of 20 with two
survivors, on the RTL before RTL changes 3 to 5. No mutant of this draw was caught by either limit. Every one
caught in the workload run failed on another check first.

Bad inputs
----------

After ``make sim``, each case was run with the bench binary it builds::

   build/sim/Vppb_tb +test=workload +workload_trip=1100 +period_ns=0.909
   FIGURE headers_per_kcycle 909
   BENCH FAIL 1818 headers in 2000 cycles at a round trip of 1100, one a cycle required (test workload, cycle 4522)

   build/sim/Vppb_tb +test=single_flow +advance_stall +period_ns=0.909
   FIGURE head_advance_cycles 5
   BENCH FAIL head advance took 5 cycles, at most 4 allowed (test single_flow, cycle 2570)

The same two cases pass on a copy of the bench with the old limits put back (``BENCH PASS`` with 909 and 5).
The workload run holds one header a cycle up to a round trip of 1,009 cycles and fails from 1,010 on:

.. list-table::
   :header-rows: 1

   * - Round trip (cycles)
     - Headers in the window
     - ``headers_per_kcycle``
     - Result
   * - 900
     - 2,000
     - 1000
     - pass
   * - 1,009
     - 2,000
     - 1000
     - pass
   * - 1,010
     - 1,996
     - 998
     - fail
   * - 1,100
     - 1,818
     - 909
     - fail

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Before
     - After
   * - workload run fails below
     - 1,500 headers in 2,000 cycles (750 per 1,000)
     - 2,000 headers in 2,000 cycles (1,000 per 1,000)
   * - single_flow run fails above
     - 12 cycles
     - 4 cycles
   * - ``+workload_trip=1100``
     - pass, 1,818 headers
     - fail, 1,818 headers
   * - ``+advance_stall``
     - pass, 5 cycles
     - fail, 5 cycles

Not run
-------

Coverage, gate-level simulation and the whole sign-off were not run with the changed bench, nor was ``make
test``. The throughput limit judges the block at the tolerated round trip alone. The block keeps one header a
cycle up to 1,009 cycles, so a change that used up most of that margin of 109 cycles would still pass.
