Release sign-off of the slice
=============================

The routed slice of slice-route-3 (unchanged since signoff-slice-3) was signed off at commit dfa88fc, release
1.0, in two whole runs on two jobs each: ``scripts/run_signoff.sh`` with ``SIGNOFF_STEPS=slice`` and
``RECORD=1`` (``signoff run signoff/ppb_slice.toml --record``), then ``signoff run signoff/ppb_slice.toml
--release``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - recorded run
     - ``SIGNOFF OPEN ppb_slice (not signed off): 27 passed; open: ir``
     - 1,808 s
   * - release run
     - ``SIGNOFF FAIL ppb_slice (not signed off): 28 passed; failed: ir``
     - 1,929 s

Every check but ``ir`` passes in both, the record check of the release run among them (18 of 18 figures as
recorded). The one failure is the slice's ``VDD`` drop over the workload's sustained window::

   fail drop/VDD: 0.31357 % (at most 0.3), 2.19 mV at input84 (52.947, 142.83)

which is the figure of slice-irw-1. Its power over that window is 38.635 mW (36.227 mW had been recorded from a
whole-run average). Setup slack is +86.4 ps at SS and hold slack +4.6 ps at FF, as in signoff-slice-3.

The same runs at commit 80ed8b4, which differs from dfa88fc only in the top's tree scripts, gave the same
verdicts and figures. The first release run there also failed the record check, because it ran before the
recorded run had written the windowed power.
