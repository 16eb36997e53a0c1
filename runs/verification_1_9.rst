Verification of the access at the link's return (release 1.9)
==============================================================

Release 1.8 made the register file send the settings to the ``clk_dsp`` side
after ``rst_dsp_n`` by a settings transfer once the link is up, ahead of any
waiting access. An access that waited when the link came up therefore made
two round trips, the transfer's and then its own, and a read whose setup
phase ended just after the release, or up to 3.5 ``pclk`` cycles before it,
completed in the 17th to 20th cycle of its access phase. The specification
bounds every access that needs the ``clk_dsp`` side to 16 cycles. Release 1.7
answered the same reads within 14 cycles.

Cause and mend
--------------

In rtl/pcc_apb_regs.sv ``remote_issue`` was held off while
``settings_pending``. A waiting access first waited for the link (up to six
cycles after a setup phase just after the release, and up to nine for one
begun in the reset), then for the whole round trip of the settings, and only
then sent its own request. The same held wherever settings were owed when
the link came up, such as a settings write made while the link was down
after ``presetn``.

Commit d266d3c lets a waiting access leave at the first edge at which the
link is free, with the owed settings in the same request. The register file
holds a flag with the operation (``hold_copy_q``, no reset, like the held
operation). The ``clk_dsp`` side copies the settings at the start of any
request that carries them and executes the access in the next cycle, so the
access sees them. The settings leave at the same ``pclk`` edge as before,
alone or with an access, and the copy lands in the same ``clk_dsp`` cycle, so
no seed moves and the model's copy rule stands. A settings transfer with no
access waiting is unchanged.

The cases
---------

Sign-off still takes twelve runs a configuration, so both cases go at the end
of present runs, after their earlier checks, as releases 1.6 and 1.8 added
theirs. Every earlier line of both runs and all eleven other runs are byte
for byte the same (``make check-base-cases``, ``make check-long-data``).

.. list-table::
   :header-rows: 1

   * - Run
     - Frames before, after
     - New case (mark in the log)
   * - ``reset_dsp``
     - 1,640, 2,340
     - ten ``rst_dsp_n`` pulses of about 0.5 us, each released 14.3 ns before
       the ``clk_dsp`` edge that begins frame 0, with the loop at a lag of 20
       slots and a sample in every lane in every frame, and one read in each
       that starts while the reset is asserted, under ``maxwait 16``
       (``access_at_release``)
   * - ``reset_apb``
     - 1,100, 1,160
     - a ``LOOP_CTRL`` write in the first cycle after ``presetn``, owed while
       the link is down, and a ``LOOP_STATUS`` read behind it under
       ``maxwait 16`` (``owed_settings``)

The generator searches for frames in which a ``pclk`` edge lies within 0.5 ns
of each wanted setup end, so the ``LOOP_STATUS`` read's setup phase ends
4.67 ns after the release at the base grade and 4.29 ns at the fast grade.
A new scenario call, ``read_at_release``, stops the run unless the link is
up by the ninth cycle of the read's access phase, and compares only the bits
that hold from the link's return to the 16th cycle. The model self-test
``guard_link_hold`` shows it stopping a read at four cycles before the
release, which on the RTL ends with PSLVERR, and passing one at 3.5.

Cycles to completion, as the bench prints them, on release 1.8's bridge
files and on d266d3c, with the setup phase's end counted in ``pclk`` cycles
before the release. The release 1.8 figures come from copies of the runs
with ``maxwait 64``.

.. list-table::
   :header-rows: 1

   * - Read
     - Setup ends
     - Base, 1.8 / 1.9
     - Fast, 1.8 / 1.9
     - Derivative, 1.8 / 1.9
   * - ``LOOP_STATUS``
     - 4.4 ns after
     - 17 / 11
     - 15 / 10
     - 17 / 11
   * - ``FRAME_COUNT``, ``LANE_DISCARD`` lane 1
     - 1 cycle
     - 17 / 13
     - 17 / 12
     - 17 / 13
   * - ``LOOP_SEED_FRAME``, ``LANE_CMD`` lane 2
     - 2 cycles
     - 18 / 14
     - 18 / 13
     - 18 / 14
   * - ``LATE_STATUS``, ``ID``
     - 3 cycles
     - 19 / 15
     - 19 / 14
     - 19 / 15
   * - ``LANE_STATE`` lane 0, ``LOOP_STATUS``
     - 3.5 cycles
     - 19 / 15
     - 19 / 14
     - 19 / 15
   * - ``POWER_DATA``
     - 3.5 cycles
     - 20 / 16
     - 20 / 15
     - 20 / 16
   * - ``LOOP_STATUS`` after ``presetn`` (``reset_apb``)
     - owed write
     - 13 / 7
     - 11 / 6
     - 13 / 7

Every pulse seeds the loop at frame count 2 on both RTLs, with the same seed
values. The present ``ID`` read in the first ``pclk`` cycle after an earlier
release in ``reset_dsp`` now completes after 9 cycles instead of 14.

The cases on release 1.8
------------------------

``make bench-cases-1-8`` builds the bench with rtl/pcc_apb_regs.sv and
rtl/pcc_regs_dsp.sv of commit 221c34d and runs ``reset_dsp`` from the
committed runs at the base grade. It requires the run to pass up to the mark
``access_at_release`` and to fail after it on the 16-cycle bound:

.. code-block:: text

   SUMMARY 0 mismatches (lanes 0 0 0 0), 1 other errors, 31 of 62 APB accesses done, longest 15 pclk cycles
   PASS bench_case_1_8_reset_dsp failed in its case access_at_release and nowhere before it
   PASS bench_cases_1_8 all 1 runs failed their new cases on release 1.8's RTL

The goal was also seen to fail when given the runs without the new case (the
run passed on release 1.8) and when given a wrong mark.

The read after ``presetn`` never exceeds the bound on release 1.8: a sweep of
240 timings a grade (24 frames, ten release offsets) gave 11 to 13 cycles at
the base grade and 11 to 12 at the fast grade. The case stays in
``reset_apb`` to guard the bound, and ``reset_apb`` is not among the runs of
``bench-cases-1-8``. At the fast grade release 1.8 completes the first
``LOOP_STATUS`` read in 15 cycles, and the run fails from the
``FRAME_COUNT`` read on. ``bench-cases-1-8`` runs the base grade only.

Lockstep
--------

With the new case, ``make check-lockstep`` failed on ``reset_dsp`` with four
APB reads that the references, which held release 1.8's bridge, answered
later. The mend patch now runs to d266d3c (``make lockstep-mends``, range
11fe339 to d266d3c). With it ``check-lockstep`` (26 runs), ``check-lockstep-long``
and ``check-lockstep-case`` pass.

Commands and results
--------------------

On d266d3c with the new runs, each passed: ``make model-test`` (16 tests and
12 guards), ``make check-base-cases``, ``make check-long-data``, ``make
bench`` at both grades, ``make PRODUCT=long bench``, ``make long-bench``,
``make bench-cases``, ``make bench-cases-1-7`` (its three runs still fail in
their release 1.8 cases and nowhere before) and ``make bench-cases-1-8``.
The release run of release 1.9 (runs/release_1_9.rst) runs all of them
again with the netlist runs.

What failed or was not run
--------------------------

* The mend leaves no margin for a ``POWER_DATA`` read whose setup phase ends
  3.5 cycles before the release: it completes in the 16th cycle at the base
  grade. A ``SNAP_DATA`` read in the same place took 16 cycles at both grades
  in a probe. ``SNAP_DATA`` is not in the case, because after ``rst_dsp_n``
  the model has no written snapshot word to give.
* The runs are zero-delay. The bound rests on the synchronizers' two stages
  and the clock ratio of the testbench (``pclk`` at 50 MHz).
* The read after ``presetn`` does not fail release 1.8, as above.
