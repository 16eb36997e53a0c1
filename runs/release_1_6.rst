Release 1.6 sign-off
====================

Release 1.6 is the verification closure of release 1.5's RTL and layout. It
changes no file of rtl/, flow/ or constraints/, so ``make signoff`` rebuilds
release 1.5's netlists and routed levels, and it extends the testbench,
the views and the project's checks (runs/verification_1_6.rst,
runs/mode_views.rst, doc/design_review.rst, rows B1 to B9 and M1 to Q7). No
new case found a fault in the RTL, so no metal-only change was needed and
there is no release 1.6.1.

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean
checkout of commit aa62251 with an empty build folder, on 8 threads. It gave
SIGNOFF PASS with the release bars in all four configurations, and every
project check passed at both grades and failed on its planted case. It ran
while the whole sign-off of an earlier commit finished in another build
folder for its first ten minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (typical)
     - Mutants, all and control
   * - ``pcc_lane``
     - SIGNOFF PASS, release, 30 passed
     - +1.082, +0.083 (release 1.5: the same)
     - 18.63 mW (the same)
     - 27 of 30, 19 of 20 (release 1.5: 27, 18)
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release, 31 passed
     - +1.131, +0.060 (the same)
     - 91.17 mW (the same)
     - 29 of 30, 17 of 20 (release 1.5: 29, 16)
   * - ``pcc_lane_fast``
     - SIGNOFF PASS, release, 30 passed
     - +0.146, +0.083 (the same)
     - 20.94 mW (the same)
     - 27 of 30, 19 of 20
   * - ``tridymite_pcc_fast``
     - SIGNOFF PASS, release, 31 passed
     - +0.195, +0.060 (the same)
     - 102.47 mW (the same)
     - 29 of 30, 17 of 20

The top's worst ``shift`` setup slack is now +20.705 ns at the slow corner
(release 1.5: +22.240 ns), from ``rst_dsp_n`` to ``u_lane0/rst_lane_n``,
because the top's sign-off reads the lanes' view of both modes, which holds
the lane's reset paths through the test-mode bypass. Flat timing gives
+20.704 ns for the same path.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - twelve runs a configuration, run time together
     - 9 to 11 s
     - 9.2 to 12.4 s
   * - frames of the changed runs (latency, reset_lane, reset_dsp, stamps,
       apb, main_taps)
     - 520, 1,000, 1,100, 1,300, 1,610, 1,000
     - 2,020, 1,660, 1,440, 1,680, 3,000, 1,860
   * - ``bench_drift_end``, ``bench_drift_refills`` (base, fast)
     - 0 in every run (no such figure)
     - -2076 and 8, -2058 and 8
   * - coverage, lines and branches
     - lane 99.86% and 99.52%, top 99.57% and 99.38%
     - the same
   * - runs at 24 and 32 taps
     - none in make
     - ``make bench-taps``: five runs at each count pass
   * - recovery and removal, flat, by reset pin class
     - not tabulated
     - 168 rows, no negative slack (``make reset-timing``)
   * - top's ``shift`` timing of the lanes' reset paths
     - from the lane's own sign-off only
     - in the top's sign-off, through the view of both modes

The remaining figures (clocks, utilization, drop, crossings, base layers)
are those of the release's project checks below.

Project checks in the release run
---------------------------------

* Base layers: all 35 base layers of both levels' GDS equal the digests of
  release 1.5 in runs/base_layers/, and both levels' synthesized netlists
  and routed DEF equal those of release 1.5's release run byte for byte
  (compared by hand against that run's build folder, dates aside).
* ``make check-lockstep``: all 26 runs (thirteen at each grade) equal
  release 1.4.1's RTL at every port and edge and APB by transaction, the
  new cases included, in 48 s.
* ``make bench-all``: every run at both grades on the RTL and on both
  levels' netlists passed. ``make bench-taps``: five runs pass at 24 and at
  32 taps (12,620 frames each, 10 s of runs), and its planted ring slot
  fails.
* ``make reset-timing``: 168 rows, no negative slack; smallest recovery
  +2.810 ns (lane 0's ``rst_lane_n`` synchronizer, ``func``, slow corner,
  fast grade), smallest removal +0.172 ns (the top's ``presetn``
  synchronizer, ``shift``, fast corner). Sign-off's own smallest removal is
  +0.120 ns at the lane's ``rst_lane_n`` in ``shift`` (lane sign-off, fast
  corner). runs/excerpts/reset_timing.txt.
* ``make handoff`` and ``make check-mode-views``: every view of each mode
  and the view of both modes agree with their level and with flat timing
  within the bounds, in every mode they serve, at both grades.
* ``make measure``: ``clk_dsp`` insertion 4.271 to 4.774 ns, lane share
  0.880 to 1.210 ns, skew 0.504, 0.196 and 0.042 ns, lane utilization
  51.91%, all as in release 1.5. ``make check-crossings``: 501 nets, worst
  0.466 ns.
* ``make check-cases``: every check failed on its planted case, the new ones
  included (``bench-cases``, ``check-drift-cases``, ``check-review-cases``,
  ``reset-timing-case``, ``check-handoff-mode-case``,
  ``check-mode-views-case``).
* ``make check-area``, ``make derive-outline`` and the lane's ECO file case
  passed.

The run took 64 minutes and exited 0; runs/excerpts/ holds its report lines.

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 05d1110 took
792 s (13 min), with both levels' mutants side by side on four threads each.
It ran while a whole sign-off ran on 8 threads in another folder. On a
clean clone of commit 4d445c7, with the machine otherwise idle, it passed in
590 s (9.8 min).

What failed before
------------------

No release run failed. A whole ``make signoff`` started at commit 0689714 in the working folder,
which later commits changed while it ran, failed only sign-off's record check of both base configurations, because
the drift figures that the ``latency`` run now prints were not listed in
runs/signoff.csv (commit dc99417 adds them). Every other check of that run
passed.
