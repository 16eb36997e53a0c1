Verification of the reset mends (release 1.8)
=============================================

Release 1.8 mends three faults of release 1.7's RTL around the resets: the
settings copy that the ``clk_dsp`` side took in its first cycle after
``rst_dsp_n`` without a handshake, a short ``rst_ref_n`` whose fall the loop
never saw, and ``presetn`` under a crossing access, which loaded the register
file's reset values into the ``clk_dsp`` side. The reference model follows
the mended behaviour, every run is written again from it, and each fault has
a new case in one of the present runs. Sign-off still takes twelve runs a
configuration, so each case is merged into a run after that run's own
checks, behind ``rst_dsp_n`` and a fresh start of the model, as release 1.6
added its cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames before, after
     - New case (mark in the log)
     - Fault of release 1.7 that fails it
   * - ``reset_dsp``
     - 1,440, 1,640
     - ``LOOP_LAG`` landing as the ``clk_dsp`` side leaves ``rst_dsp_n``
       (``settings_race``)
     - settings copied in the first cycle after ``rst_dsp_n``
   * - ``reset_ref``
     - 1,400, 1,740 (derivative: 2,640, 2,980)
     - ``rst_ref_n`` low for 4.5 ns while the reference goes on
       (``short_ref``)
     - the loop reads the crossed lock in phase 8 alone
   * - ``reset_apb``
     - 800, 1,100
     - ``FRAME_COUNT`` read cut by ``presetn`` (``presetn_cut``)
     - ``presetn`` resets the held operation under the request

The seed after rst_dsp_n
------------------------

The mended ``clk_dsp`` side asks for the settings after its reset, and the
APB side sends them by a settings request once the link is up. The model
holds the reset settings until that copy and applies it at the start of
frame 2 of the new grid. It computes the copy's window from the link rule
(66 to 95 ns after the start of phase 6 of frame 0 with ``pclk`` at 20 ns)
and stops if the window reaches phase 8 of frame 0 or of frame 1, so the
frame is derived and not assumed. At both grades the loop now seeds in phase
8 of frame 1, one frame and one slot later than before. On the mended RTL
before the model change, ``make bench`` failed six runs at the base grade,
each at its first seed after ``rst_dsp_n``:

.. code-block:: text

   ERROR 58623.100 ns: APB rd 0x01c (events line 51): got 0x01c50000 slverr 0, expected 0x01c40000 under mask 0xffffffff slverr 0
   ERROR 59023.100 ns: APB rd 0x020 (events line 52): got 0x00000002 slverr 0, expected 0x00000001 under mask 0xffffffff slverr 0
   bench: 6 of 12 runs failed

.. list-table::
   :header-rows: 1

   * - Run (base grade)
     - ``LOOP_SEED`` before, after
     - ``LOOP_SEED_FRAME`` before, after
   * - ``reset_dsp``, first ``rst_dsp_n``
     - 0x01C4_0000, 0x01C5_0000
     - 1, 2
   * - ``apb``
     - 0x062A_0000, 0x062B_0000
     - 1, 2
   * - ``stamps``
     - 0x01EB_0000, 0x01EC_0000
     - 1, 2
   * - ``latency``
     - 0x01EC_0000, 0x01ED_0000
     - 1, 2
   * - ``main_taps``
     - 0x03C8_0000, 0x03C9_0000
     - 1, 2

Every lane's first output after such a seed moves a frame with it. The
written data that this explains:

* ``make model``, ``make model-fast`` and ``make model-long`` wrote
  ``reset_dsp``, ``reset_lane``, ``apb``, ``stamps``, ``latency`` and
  ``main_taps`` again at both grades and at 1024 words, and ``window`` at
  1024 words and in tests/cases/long_lag_base. The other runs are byte for
  byte as before. The generated files say so in their first line.
* The long-lag and bound cases of ``window`` start their echo delay ramps at
  the seed, now frame 2 of their grid.
* The planted case ``test_release_late`` of ``make bench-cases`` now expects
  the first ``out_valid`` after the release at frame 1131 in frame 1140
  (1139 before).
* The drift case of ``latency`` ends with ``drift_end`` -2067 at the base
  grade and -2062 at the fast grade (-2076 and -2058 before).

Settings race in reset_dsp
--------------------------

After its earlier checks, with the loop at a lag of 8 slots, ``ENABLE`` set
and the reference locked, ``rst_dsp_n`` is asserted again. A write of
``LOOP_LAG`` with 20 slots lands in the register file at a ``pclk`` edge
within one ``clk_dsp`` period after the first ``clk_dsp`` edge at which the
``clk_dsp`` side is out of reset. The generator searches the reset frame for
such an edge and keeps it 1 ns from both ``clk_dsp`` edges. The run reads
``LOOP_SEED`` and ``LOOP_SEED_FRAME`` 30 frames after the new grid.

.. list-table::
   :header-rows: 1

   * - Grade
     - New grid
     - Write lands after the edge
     - Mended RTL and model
     - Release 1.7
   * - base
     - frame 1462
     - 7.37 ns
     - seed 0x0576_0000 in frame 1464, count 2
     - seed 0x0581_0000 (lag of 8 slots), count 1, 528 mismatches
   * - fast
     - frame 1463
     - 4.37 ns
     - seed 0x0577_0000 in frame 1465, count 2
     - seed from the lag of 8 slots, 524 mismatches

Short rst_ref_n in reset_ref
----------------------------

After its earlier checks, behind ``rst_dsp_n`` and at a lag of 20 slots,
``rst_ref_n`` is low for 4.5 ns from the middle of phase 7 of frame ``F``,
with the reference going on without a pause. The crossed lock falls in phase
9 of ``F``. At the base grade a ``clk_ref`` edge lies in the middle of phase
8, 4.2 ns after the pulse ends, so the input locks again early and the
crossed lock is back in phase 7 of ``F + 1``. It reads 1 in both phase-8
cycles around the pulse. The mended loop stops in phase 8 of ``F + 1`` and
seeds again in phase 8 of ``F + 2``. The run reads ``LOOP_STATUS`` 10 and 100
frames after ``F``, and ``LOOP_SEED`` and ``LOOP_SEED_FRAME`` 40 frames after.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``F``
     - Lock back
     - Mended RTL and model
     - Release 1.7
   * - base
     - 1572
     - phase 7 of 1573
     - seed 0xFFED_0000 in frame 1575 (count 0x99), no output from 1576 to
       1619, every lane again from 1620, ``LOOP_STATUS`` 0x11 then 0x13
     - ``LOOP_STATUS`` 0x35 at both reads, the old seed and count 1 kept,
       336 mismatches
   * - fast
     - 1573
     - phase 9 of 1574
     - seed in frame 1576, every lane again from 1622
     - passes, because the lock reads 0 in phase 8 of 1574
   * - base, 1024 words
     - 2812
     - phase 7 of 2813
     - seed in frame 2815, every lane again from 2860
     - not run

The pulse of 4.5 ns from phase 8 into phase 9 that first showed the fault
cannot give this case on the bench's clocks. A probe on the mended RTL at
the base grade put the crossed lock's fall in cycle 18875 (phase 10) and its
return in cycle 18887, phase 10 of ``F + 1``, as the model does, so release
1.7 would also stop there. Working through the model's crossing rules for
pulses of 4.2, 4.5, 6, 10 and 17 ns, with starts in steps of 0.01 cycle over
a frame, shows that the lock can stay high in every phase 8 only if it falls
in phase 9, that is with a pulse that starts in phase 7 and ends before the
``clk_ref`` edge in phase 8, and only at the base grade. At the fast grade
the ``clk_ref`` edges lie in phases 7 and 10, and no pulse of 4.2 ns or more
can do it, so there the case checks the stop and the new seed but does not
fail release 1.7.

The model needed two changes for the case. A new lock overwrites only the
window addresses that it has written (from address 0), not the whole window,
so the lanes may read the old lock's words in ``F + 1``. The crossing margin
also lets two changes through that cannot move a frame: any change near a
phase-8 sample that follows a fall more than four cycles before it, and a
fall of the lock in the cycle after the sample.

presetn cut in reset_apb
------------------------

After its earlier checks, the run writes every setting again, since its
``presetn`` left the register file at reset values, and starts afresh behind
``rst_dsp_n`` at a lag of 20 slots with every lane's MU at 12. A read of
``FRAME_COUNT`` starts, and ``presetn`` is asserted in the middle of the
``clk_dsp`` cycle after the second ``clk_dsp`` edge that follows the
``pclk`` edge that ends the setup phase. The request toggle has then crossed
and the ``clk_dsp`` side has not taken it. ``presetn`` is held for two
``pclk`` cycles and no access follows for ten frames. The event ``rd_cut``
in the testbench starts the read and leaves it at the first ``pclk`` edge
with ``presetn`` low, and the lockstep bench drops the reference's copy of
it. The run reads ``LOOP_STATUS`` 10 and 60 frames after the cut,
``LOOP_SEED_FRAME`` and ``LOOP_LAG`` (back at 0x0008_0000).

.. list-table::
   :header-rows: 1

   * - Grade
     - Cut read
     - ``presetn`` after the toggle
     - Mended RTL and model
     - Release 1.7
   * - base
     - frame 972
     - 18.33 ns
     - every lane gives output on, ``LOOP_STATUS`` 0x13
     - ``LOOP_STATUS`` 0x10, first mismatch in frame 975 with
       ``out_valid`` 0, 356 mismatches
   * - fast
     - frame 975
     - 15.83 ns
     - the same
     - ``LOOP_STATUS`` 0x10, first mismatch in frame 978 with
       ``out_valid`` 0, 344 mismatches

A first placement at 10.2 ns after the toggle did not fail release 1.7 at
either grade, and the loop ran on. By release 1.7's RTL the ``clk_dsp``
side takes the cut request as a settings copy only when ``presetn`` comes
after the toggle has passed both synchronizer flip-flops and before the
request starts, so the case is placed by the ``clk_dsp`` edges and not by a
fixed delay.

The cases on release 1.7
------------------------

``make bench-cases-1-7`` builds the bench from the RTL with
``pcc_apb_regs.sv``, ``pcc_regs_dsp.sv`` and ``pcc_fusion_loop.sv`` taken
from release 1.7's commit. Release 1.7 seeds a frame earlier after every
``rst_dsp_n``, so on the committed runs it fails already in their earlier
parts. The goal therefore writes the three runs with the model's
``settings_at_release`` fault, which takes the settings at the release as
release 1.7 does. Their first 1,440, 1,400 and 800 rows are byte for byte
release 1.7's committed runs. Each run must pass up to its mark and then
fail on the line given, and the goal fails if a run passes. It passed in
26 s:

.. code-block:: text

   ERROR 155163.100 ns: APB rd 0x01c (events line 107): got 0x05810000 slverr 0, expected 0x05750000 under mask 0xffffffff slverr 0
   PASS bench_case_1_7_reset_dsp failed in its case settings_race and nowhere before it
   ERROR 164943.100 ns: APB rd 0x024 (events line 72): got 0x00000035 slverr 0, expected 0x00000011 under mask 0x0000001f slverr 0
   PASS bench_case_1_7_reset_ref failed in its case short_ref and nowhere before it
   ERROR 102443.100 ns: APB rd 0x024 (events line 87): got 0x00000010 slverr 0, expected 0x00000013 under mask 0x0000001f slverr 0
   PASS bench_case_1_7_reset_apb failed in its case presetn_cut and nowhere before it
   PASS bench_cases_1_7 all 3 runs failed their new cases on release 1.7's RTL

In the ``settings_at_release`` runs the written lag acts from frame 0 of the
new grid, so the model expects the seed 0x0575_0000 there, and release 1.7
gives 0x0581_0000 from the old lag. With only ``pcc_apb_regs.sv`` and
``pcc_regs_dsp.sv`` from release 1.7, ``reset_ref`` passed and the goal
failed, as it must:

.. code-block:: text

   PASS reset_ref     1.7 s
   FAIL bench_case_1_7_reset_ref the run passed on release 1.7's RTL

Model self-tests
----------------

``make model-test`` passed 16 tests and 11 guards in 3 to 5 s. The new tests
and guards, each seen to fail on its fault or bad input:

.. list-table::
   :header-rows: 1

   * - Test or guard
     - Fault or bad input, and what stopped it
   * - ``test_settings_copy``
     - ``settings_at_release``: the loop seeds in frame 322 (count 1),
       expected 323 (count 2)
   * - ``test_short_ref``
     - ``lock_fall_missed``: the loop seeds in frame 42, expected 303
   * - ``guard_window``
     - the 30 ns pulse at the frame whose next frame reads lane 0 at
       address 1: a window slot of epoch 0 already overwritten
   * - ``guard_settings_copy``
     - a 5 ns ``clk_dsp`` period: the copy can come at or after phase 8 of
       frame 1
   * - ``guard_copy_write``
     - a ``LOOP_LAG`` write as the settings request toggles
   * - ``guard_cut_read``
     - a cut read of ``ID``

The generator's three case checks were each seen to stop a run:
``check_short_ref`` on the pulse from phase 8 (the lock back in cycle 18887,
after phase 8 of ``F + 1``), ``check_settings_race`` with the settings taken
at the release (seed in frame 1463, expected 1464), and ``check_cut_read``
on the ``reset_apb`` run with one frame of expected output cleared by hand
(lane 0 gives no output in frame 977). A run written with a deliberate fault
runs no case check.

Commands and results
--------------------

Each of these ran on the mended RTL (commit a7c8110) with the data written
here, and passed. They were run again on commit a233bc5 with the same data,
with the same verdicts:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make model-test``
     - 16 tests, 11 guards, 0 failures
     - 6 s
   * - ``make model``, ``make model-fast``, ``make model-long``
     - 13, 13 and 15 runs written
     - 36 to 53 s each
   * - ``make bench``
     - 12 of 12 (``reset_dsp`` 1.1 s, ``reset_ref`` 1.2 s, ``reset_apb``
       0.7 s)
     - 42 s
   * - ``make bench BENCH_CASES=tests/cases/fast BENCH_PERIOD=7.7160``
     - 12 of 12
     - 44 s
   * - ``make PRODUCT=long long-bench``
     - 13 of 13
     - 34 s
   * - ``make bench-cases``
     - 5 planted faults failed
     - 85 s
   * - ``make bench-cases-1-7``
     - 3 runs failed in their cases on release 1.7
     - 24 s
   * - ``make check-drift-cases``
     - 4 planted faults failed
     - 35 s
   * - ``make check-review-cases``
     - 5 planted faults failed
     - 83 s
   * - ``make check-long-cases check-long-lag-base``
     - the runs are the model's, 6 planted cases failed
     - 223 s
   * - ``make check-base-cases``
     - all 13 runs at both grades written again byte for byte
     - 48 s

What failed or was not run
--------------------------

* ``make check-lockstep`` first failed on the mended RTL of commit
  a7c8110 against the unmended reference. In the four-state simulation each
  lane's ``snap_addr`` port read unknown from 353 ns on, and the three reset
  runs also differed in 64 signals and in 5 to 10 APB reads. The unknown
  came from the bridge: the held lane and data have no reset since the
  ``presetn`` mend, and a settings request loaded them into the
  ``clk_dsp`` side's taken request, whose data drive ``snap_addr``. Commit
  a233bc5 takes them only for requests other than settings. The other
  differences are the seed move and the new cases, which the reference now
  takes too: every lockstep reference applies the three-file mend as
  tests/cases/lockstep_reset_mends.patch. With both, ``make
  check-lockstep`` passed all 26 runs (51 s), ``check-lockstep-case`` and
  ``check-lockstep-sat-case`` passed, and ``check-lockstep-long`` passed
  with no difference at the ports. The planted case of
  ``check-lockstep-long-case`` runs ``reset_apb``, which is now longer, so
  its list tests/cases/lockstep_long_read_nine_bits.txt takes the new counts
  of the same 60 signals from ``--write-seen``, with the causes kept.
* The short ``rst_ref_n`` case does not fail release 1.7 at the fast grade,
  as given above.
* ``make bench-all``, ``make bench-taps``, the netlists and the sign-off
  command were not run with these commands. The release run of commit
  c0c290a ran them on this data, and each passed (runs/release_1_8.rst).
  The release 1.7 runs of
  ``make bench-cases-1-7`` are at the base grade only. At the fast grade,
  run by hand, ``reset_dsp`` and ``reset_apb`` failed in their cases and
  ``reset_ref`` passed.
