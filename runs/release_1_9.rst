Release 1.9 sign-off
====================

Release 1.9 lets a crossing access that waits when the bridge's link comes
up carry the settings owed to the ``clk_dsp`` side in its own request, so that
it completes within 16 ``pclk`` cycles of the start of its access phase
(d266d3c; cause, cases and cycle counts in runs/verification_1_9.rst). The
change is in two files of the top. The lanes' RTL is unchanged, so both
lanes keep release 1.7's layouts, and both tops are laid out again from the
same flow. No ECO was needed, so none is carried.

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean
checkout of commit a288646 with an empty build folder, on 8 threads. It ran
from 20:48 to 22:46 (118 minutes, beside CI for its first 13 minutes) and
exited 2. All six configurations gave SIGNOFF PASS with the release bars,
and every project check of the base product passed at both grades and failed
on its planted case. Two project checks failed:

* ``check-lockstep-long-case``: the derivative's planted lockstep case runs
  ``reset_apb``, which the new owed-settings case lengthens, and its
  committed list still held the loop differences' edge counts of the shorter
  run (14,252, 15,048 and 15,035 a lane against 16,797, 17,593 and 17,580
  seen). 8292ed4 takes the counts that scripts/check_lockstep_long.py
  ``--write-seen`` wrote from this run, with every cause kept. At 8292ed4,
  in the same build folder, ``make check-lockstep-long-case`` passed:

  .. code-block:: text

     PASS check_lockstep_long_case the planted read address failed against the committed list, a missing line, a changed count and an extra line, and passed its own list

* ``make PRODUCT=long measure-clocks``: the mean ``clk_dsp`` arrival at the
  derivative's lane port registers is 4.400 ns as printed, under the
  project's floor of 4.4 ns by less than 0.5 ps (below). Its ``make measure``
  therefore stopped before the lane's utilization, which was run in the same
  build folder afterwards (51.91%, pass). Every later check of the derivative
  ran and passed.

  .. code-block:: text

     FIGURE clk_dsp_lane_port_mean_ns 4.400
     PASS insertion: clk_dsp reaches every flop and SRAM, lanes included, in 4.343 to 4.655 ns, limit 5.1 ns
     FAIL lane_port_mean: mean arrival at the lanes' port registers 4.400 ns, window 4.4 to 5.1 ns
     PASS skew_clk_dsp: 0.312 ns across the spine and all lanes, limit 0.7 ns

The checkout of the release run had no lock folder beside it, so sign-off's
lock check was not applicable in its six runs (29 and 30 checks passed,
against 30 and 31 in release 1.8). ``signoff lock`` and ``signoff run
signoff/NAME.toml --only lock`` for each of the six configurations passed in
the working tree at 8292ed4, on the same files.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (typical)
     - Mutants, all and control
   * - ``pcc_lane``
     - SIGNOFF PASS, release, 29 passed
     - +1.082, +0.083 (release 1.8: the same)
     - 18.63 mW (the same)
     - 27 of 30, 18 of 20 (the same)
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release, 30 passed
     - +1.532, +0.086 (+1.160, +0.078)
     - 90.16 mW (90.21)
     - 29 of 30, 17 of 20 (the same)
   * - ``pcc_lane_fast``
     - SIGNOFF PASS, release, 29 passed
     - +0.146, +0.083 (the same)
     - 20.94 mW (the same)
     - 27 of 30, 18 of 20 (the same)
   * - ``tridymite_pcc_fast``
     - SIGNOFF PASS, release, 30 passed
     - +0.597, +0.086 (+0.225, +0.078)
     - 101.33 mW (101.39)
     - 29 of 30, 17 of 20 (the same)
   * - ``pcc_lane_long``
     - SIGNOFF PASS, release, 29 passed
     - +0.129, +0.077 (the same)
     - 18.84 mW (the same)
     - 27 of 30, 18 of 20 (the same)
   * - ``tridymite_pcc_long``
     - SIGNOFF PASS, release, 30 passed
     - +0.873, +0.062 (+0.666, +0.062)
     - 91.06 mW (91.06)
     - 29 of 30, 17 of 20 (the same)

The top's survivors are release 1.8's under new numbers (runs/mutants.rst).
Sign-off excerpts of every configuration are in runs/excerpts/, written from
this run's build folder by ``make excerpts`` and, for the derivative, by
scripts/signoff_excerpts.py alone; their lock lines say where the lock was
compared.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - top, synthesized (base; derivative)
     - 21,886 cells, 351,877 um2; 22,030, 352,850
     - 21,963 cells, 352,487 um2; 21,758, 351,689
   * - ``clk_dsp`` insertion, base
     - 4.277 to 4.662 ns
     - 4.279 to 4.659 ns
   * - skew ``clk_dsp``, ``clk_ref``, ``pclk``, base, slow corner
     - 0.385, 0.223, 0.032 ns
     - 0.380, 0.242, 0.033 ns
   * - mean ``clk_dsp`` arrival at the lanes' port registers (base;
       derivative)
     - 4.482 ns; 4.365 ns
     - 4.504 ns; 4.400 ns
   * - insertion and skew ``clk_dsp``, derivative
     - 4.311 to 4.564 ns, 0.253 ns
     - 4.343 to 4.655 ns, 0.312 ns
   * - static drop at the bumps, VDD and VSS (base; fast; derivative)
     - 0.115%, 0.138%; 0.129%, 0.155%; 0.159%, 0.107%
     - 0.150%, 0.128%; 0.169%, 0.145%; 0.132%, 0.101%
   * - drop fed at the strap ends, VDD and VSS (base; derivative)
     - 0.129%; 0.166% (VDD alone)
     - 0.154%, 0.127%; 0.141%, 0.123%
   * - crossing nets at the slow corner (base)
     - 468, worst 0.474 ns
     - 483, worst 0.479 ns
   * - recovery and removal by reset pin class, flat
     - 168 rows, smallest +2.216 and +0.106 ns
     - 168 rows, smallest +2.345 and +0.136 ns
   * - drift at the end of ``latency`` (base; fast)
     - -2067; -2062
     - -2067; -2062
   * - netlist and RTL runs of ``bench-all`` (base; derivative)
     - all passed
     - 182 in 91 s; 91 in 55 s, all passed

The 1.8 column repeats runs/release_1_8.rst, which gives the strap-end drop
for the VDD net alone. The base top's worst register path at the slow corner
now runs inside the fusion correlator of lane 1 (``left_prompt`` to
``reference_power[30]``). The top's power is its own logic's change plus the
lanes' unchanged figures.

Layout runs before the release
------------------------------

* Both tops were synthesized and laid out from d266d3c (``make flow`` took
  2 min 37 s for the base product and 2 min 26 s for the derivative on 8
  threads, the lanes' layouts kept). The new
  settings flag ``hold_copy_q`` crossed without an entry, so the first
  sign-off of the base top failed its crossing check; d6351df lists it with
  the other held words.
* The three tops ran whole sign-offs with ``--record`` side by side. They
  read the lanes' reports of release 1.8, which the changed RTL and the
  lanes' GDS, written again, no longer matched, so their lvs and levels
  checks failed and their power counted the tops' own logic alone. Their
  DRC runs were stopped by the machine's memory (three runs of the top's
  DRC at once). runs/signoff.csv took their figures but power, which kept
  release 1.8's records (a288646); the release run's record check passed
  with them.

The derivative's port-register arrival
--------------------------------------

The trunk stage stopped at a placement estimate of 4.541 ns for the mean
arrival at the lanes' registers (six cells), and the routed top gives 4.400
ns at the port registers, 0.141 ns lower. As in release 1.8, about 0.058 ns of
that is the derivative lane's own offset between its port registers and the
middle of its range, and the rest is the routed trunk against its estimate.
The specification's limits are met (insertion at most 5.1 ns, skew 0.312 ns
against 0.7 ns). The floor is the project's, set so that a neighbour at the
planned 5.1 ns stays within the skew limit. The item stands in
signoff/pending. This release changes the bridge alone and keeps the trunk
stage as it was.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of a288646 in
803 s (13 min 23 s), beside the release run.

What was not run
----------------

The bench run times of each configuration were not measured again on a
quiet machine. The derivative's top was not laid out again with a larger
trunk margin. The fast grade's drop fed at the strap ends was not run, as
before.
