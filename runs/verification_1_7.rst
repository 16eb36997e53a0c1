Verification of the long-window derivative (release 1.7)
========================================================

The long-window derivative holds 1024 samples in each lane's reference
window, so its testbench runs come from the reference model at that depth.
The model takes the depth as ``generate.py --window 1024``, and ``make
model-long`` writes the derivative's runs into ``tests/cases/long``. They are
the base product's thirteen runs, of which ``window`` and ``reset_ref`` take
the derivative's own cases after their earlier checks, and one run of its
own, ``full_wrap``, which lasts 33,016 frames and is therefore not one of
sign-off's twelve. The long-lag case is also written at 512 words into
``tests/cases/long_lag_base``, where the base product must end it in
``window_error``. The figures that the cases hold the RTL to are those of
the specification, section Long-window derivative. The expected results
come from the model alone, and the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames before, after
     - New case (mark in the log)
     - Planted fault that fails it (``make ...``)
   * - ``window``
     - 1,050, 2,840
     - long lag (``long_lag``), bound of the window check (``long_bounds``)
     - window address bit 9 dropped, bound at 1022, bound at 1020
       (``check-long-cases``)
   * - ``reset_ref``
     - 1,400, 2,640
     - start-up fill after ``rst_ref_n`` alone (``long_fill``)
     - ``full`` after 512 slots (``check-long-cases``)
   * - ``full_wrap``
     - new, 33,016
     - ``full`` holds the check past 32,768 slots (``full_wrap``)
     - ``full`` never set (``check-long-cases``)
   * - ``window`` at 512 words, base RTL
     - 1,050, 2,510
     - long lag, which must end in ``window_error``
     - base check passing ``d_lo`` up to 600, data without
       ``window_error`` (``check-long-lag-base``)
   * - the other eleven
     - unchanged
     - none
     -

The window depth
----------------

At 1024 words the model's window check bounds ``d_lo`` by
``WINDOW_WORDS - 3`` (1021), sets ``full`` at ``S_first + WINDOW_WORDS`` and
takes a window word as overwritten ``WINDOW_WORDS`` slots after its write.
It reads ``TAPS`` and ``WINDOW_WORDS`` from ``rtl/pcc_pkg_long.sv``, stops if
the package gives another depth, and names the depth in the second line of
every file. At the default of 512 words ``make check-base-cases`` still
writes all thirteen runs at both grades byte for byte as committed.

Eleven of the thirteen runs at 1024 words hold the same stimulus, expected
outputs and reads as at 512 words, and differ only in the second line,
because none of them reads further back than 27 slots. ``window`` takes its
too-long lag as ``WINDOW_WORDS + 88`` slots, 1112 at 1024 words, so that it
still lies past the written window (600 in the base run). In ``window`` and
``reset_ref`` the first 1,050 and 1,400 rows of ``lanes_in.hex`` and
``lanes_out.hex`` are those of the same runs written at 1024 words without
the cases, ``ref.hex`` begins with that run's file, and every event of it
but ``end`` is in the new ``events.txt``.

The new self-test ``test_long_window`` of ``make model-test`` runs the model
alone at 1024 words. A lag that gives ``d_lo`` = 1021 passes from slot 1021
on and one that gives 1022 never passes. With the deliberate fault
``base_window_bound`` (the bound left at 509) the test fails with ``d_lo =
1021 never passes``. ``make model-test`` passed its 14 tests and 8 guards.

Long lag
--------

From frame 1,050 of ``window``, behind ``rst_dsp_n``, the loop seeds at 200
slots with ``LOOP_DRIFT0`` = -0xB800 and ``KP_T`` = ``KI_T`` = 0. The lag
then grows by exactly 0.71875 slot a frame, and every echo's delay grows at
the same rate, so each echo stays on its lane's main tap. The seed is in
frame 1,073 and the first outputs come in frame 1,080. The lag passes the
base window's reach of 491 slots about 404 frames after the seed, where the
base product's outputs end (frame 1,478), and it is about 982 slots when
``LOOP_CTRL`` disables the loop.
``LOOP_CTRL`` then seeds it again at 990 slots, with ``LOOP_DRIFT0`` and
``LOOP_FREQ0`` at 0 and no lane samples around it, so that no state depends
on the frame in which ``LOOP_CTRL`` arrives. At 990 slots lanes 0, 1 and 3
stop for 1, 2 and 30 frames and lane 2 is reset, so that each refill reads
back from that lag.

.. list-table::
   :header-rows: 1

   * - Check
     - Derivative (1024 words)
     - Base product (512 words)
   * - ``LOOP_STATUS`` at lags of 400, 600 and 900 slots
     - 0x13, 0x13, 0x13
     - 0x13, 0x15, 0x15
   * - ``LOOP_STATUS`` at 990 slots and at the end of the case
     - 0x13, 0x13
     - 0x15, 0x15
   * - lane outputs in the case, all compared bit for bit
     - on every lane through the growing lag, and within 16 frames of each
       of the four refills
     - none once the lag has passed 491 slots

The generator checks this plan before it writes the run and prints
``window_ok held at lags up to 990 slots, 4 refills`` at 1024 words and
``the long-lag case ends with LOOP_STATUS 0x15`` at 512 words.

Bound of the window check
-------------------------

From frame 2,510 of ``window`` three parts follow, each behind
``rst_dsp_n`` with the loop gains, drift and frequency at 0, so that the
seed frame of each part is fixed by the reset. A ``LOOP_LAG`` of
0x03E9_4000 (1001.25 slots) gives an integer position of ``Sw - 1002`` and
``d_lo`` = 1021, and one of 0x03EA_4000 (1002.25) gives ``d_lo`` = 1022.

.. list-table::
   :header-rows: 1

   * - Part
     - ``LOOP_STATUS``
     - Lane outputs
   * - ``d_lo`` = 1021
     - 0x13
     - every lane bit-exact, to frame 2,573
   * - ``d_lo`` = 1022
     - 0x11, ``window_error`` not set
     - none, with samples presented
   * - ``d_lo`` = 1021 with ``LOOP_DRIFT0`` = -0x400 (the lag grows by 1/64
       slot a frame)
     - 0x15, then 0x11 after a W1C write
     - bit-exact until the frame in which ``d_lo`` reaches 1022 while the
       loop runs (last output in frame 2,755), none after it

Start-up fill after ``rst_ref_n`` alone
---------------------------------------

From frame 1,400 of ``reset_ref``, behind ``rst_dsp_n``, the lanes run at
the run's lag of 8 slots. ``LOOP_LAG`` is then written with 0x03E9_4000,
which takes effect at the next seed, and ``rst_ref_n`` alone is asserted in
mid-traffic. The reference restarts on carrier 2 (``S_first`` = 1), and the
loop seeds at the new lock with ``LOOP_SEED`` 0xFC17_C000. The check passes
only once ``S`` reaches ``S_first + 1021``, and every lane's first output
comes 1,030 frames after the seed, in frame 2,548. ``LOOP_STATUS`` reads
0x11 at 48 and 1,004 frames after the seed and 0x13 at 1,064.

``full`` at 1024 slots
----------------------

``full`` changes ``window_ok`` only where the term ``L - S_first`` reads
negative while the other two terms pass. Until the window has filled that
happens only while the check must fail anyway, and after it only once the
16-bit difference wraps, 32,768 slots after the lock. The point at which
``full`` is set between those two is not seen at any port. Two cases cover
the two ends:

* ``long_fill`` fails if ``full`` is set before the window has filled, as
  the base product's 512 slots would set it.
* ``full_wrap`` fails if ``full`` is not set by 32,768 slots. The lanes
  take samples to frame 300 and are bit-exact, the reference ends in frame
  400, and the input stays locked and counts on. From frame 32,837
  ``L - S_first`` reads negative, and ``LOOP_STATUS`` must read 0x13 60
  frames before and 30 and 120 frames after that frame. The run's files end
  with its last sample and output (33 KiB in all), and the testbench takes
  every later frame as one with neither.

Runs on the derivative's RTL
----------------------------

``make long-bench`` builds the testbench on the derivative's RTL (the file
list and ``PCC_LONG_WINDOW`` of designs/tridymite_pcc_long.json, the kit's
model of the 1024x32 SRAM) and ran the thirteen runs of ``tests/cases/long``
one after another. All thirteen passed with no mismatch and no other error.
The RTL of both levels' descriptions is the same file list, so one bench
runs both.

.. list-table::
   :header-rows: 1

   * - Run
     - Valid outputs
     - Seconds
   * - ``workload``
     - 16,932
     - 4.0
   * - ``reset_dsp``
     - 4,872
     - 1.0
   * - ``reset_ref``
     - 5,088
     - 1.8
   * - ``reset_apb``
     - 2,748
     - 0.6
   * - ``reset_lane``
     - 5,591
     - 1.5
   * - ``ref_gap``
     - 3,312
     - 1.1
   * - ``window``
     - 6,192
     - 2.1
   * - ``apb``
     - 10,079
     - 2.0
   * - ``stamps``
     - 5,278
     - 1.1
   * - ``latency``
     - 7,019
     - 1.5
   * - ``ref_lost``
     - 364
     - 0.4
   * - ``main_taps``
     - 6,449
     - 1.4
   * - ``snapshot_sat``
     - 25,116
     - 5.1
   * - ``full_wrap`` (``make check-long-cases``)
     - 912
     - 21.6

``make check-long-lag-base`` passed ``window`` of ``tests/cases/long_lag_base``
on the base RTL in 1.7 s.

Run lengths in sign-off
-----------------------

The derivative's configurations take the twelve runs of the base
configurations from ``tests/cases/long``. ``signoff run ... --only
lock,design,bench -j 4`` passed at both levels, the bench check in 16 s at
each (16 s and 13 s for the base configurations in the same session). The
budget is 40 s for the twelve runs. Each run was then repeated three times,
one after another, with the binary that sign-off had built, and the table
gives the median of the simulator's own wall time. Single runs varied by up
to a factor of two between repetitions, so only the sums are firm.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Twelve runs
     - ``window``
     - ``reset_ref``
     - ``workload``
   * - ``pcc_lane``
     - 9.8 s
     - 0.33 s
     - 0.44 s
     - 1.85 s
   * - ``pcc_lane_long``
     - 10.9 s
     - 0.91 s
     - 0.91 s
     - 1.79 s
   * - ``tridymite_pcc``
     - 7.3 s
     - 0.31 s
     - 0.44 s
     - 1.88 s
   * - ``tridymite_pcc_long``
     - 10.8 s
     - 1.47 s
     - 1.34 s
     - 2.52 s

In the project's own build (``make long-bench``, table above) the lane's
twelve runs took 23.2 s and the top's 18.5 s. ``full_wrap`` took 21.6 s
there, which is why it stays outside sign-off's runs.

Sign-off's coverage of the derivative passed at both levels with these runs:
the lane at 99.86% of lines and 99.52% of branches, the top at 99.57% and
99.38%. Its mutants (sign-off's default draw) passed at both levels, and
every survivor is a change that survives in the base product too
(Surviving mutants, the survivors of release 1.6).

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Survivors
   * - lane
     - 27 of 30
     - 19 of 20
     - 10 (``test_mode`` of the reset synchronizer's bypass stuck at 0), 12
       (``update_live[1]`` stuck at 1), 26 and 105 (the parity of
       ``pcc_lane.sv`` line 78)
   * - top
     - 29 of 30
     - 17 of 20
     - 19 (``write_valid`` of lane 1's window never reset), 100
       (``op_q == OpReadPower`` stuck at 1), 103 (``update_live[0]`` of lane
       1 stuck at 1), 105 (``!sweeping`` stuck at 1)

Planted faults
--------------

Each new check was seen to fail once. ``make check-long-cases`` first writes
the derivative's runs and the base long-lag run again with the model and
compares them with the committed files, then runs ``window``, ``reset_ref``
and ``full_wrap`` on the RTL, and then each planted fault: a sed script in
tests/cases on a copy of one RTL file, with the bench built on that copy.
The fault's run must fail between the mark that starts its case and the next
mark, with nothing before, with an output mismatch or, for ``full_wrap``, a
``LOOP_STATUS`` read. ``make check-long-lag-base`` does the same for the
base product and also requires the data to end the case with
``window_error`` set. The whole of ``make check-long-cases BENCH_THREADS=4``
took 182 s and ``make check-long-lag-base`` 26 s.

.. list-table::
   :header-rows: 1

   * - Script (tests/cases)
     - Fault
     - What failed
   * - ``long_window_alias.sed``
     - bit 9 of both window addresses dropped in ``pcc_sram_2p1024x32``, so
       the window holds 512 words
     - ``window`` in ``long_lag``, from frame 1,507, where the lag reaches
       512 slots: 3,863 mismatches, ``out_data`` f5df6a against f5af6a first
   * - ``long_bound_1022.sed``
     - the check passes ``d_lo`` up to ``WINDOW_WORDS - 2``
     - ``window`` in ``long_bounds``: the 1022 part gives outputs (272
       mismatches from frame 2,615) and ``LOOP_STATUS`` 0x13 against 0x11,
       and the drift part sets no ``window_error``
   * - ``long_bound_1020.sed``
     - the check passes ``d_lo`` up to ``WINDOW_WORDS - 4``
     - ``window`` in ``long_bounds``: the 1021 part gives no output (400
       mismatches from frame 2,518) and ``LOOP_STATUS`` 0x11 against 0x13
   * - ``long_full_512.sed``
     - ``full`` set after 512 slots
     - ``reset_ref`` in ``long_fill``: outputs from frame 2,039, 509 frames
       early (2,260 mismatches), and ``LOOP_STATUS`` with ``window_ok`` 1,004
       frames after the seed
   * - ``long_full_never.sed``
     - ``full`` never set
     - ``full_wrap``: ``LOOP_STATUS`` 0x15 against 0x13 at both reads after
       frame 32,837, and no error before
   * - ``long_lag_base_bound_600.sed``
     - the base product's check passes ``d_lo`` up to 600
     - base ``window`` in ``long_lag``: outputs from frame 1,479, after the
       base model's last in frame 1,478, until the lag passes 582 slots (508
       mismatches)
   * - ``long_lag_base_no_error.sed``
     - the case's last ``LOOP_STATUS`` read expects 0x11, on a copy of
       ``events.txt``
     - the goal refuses the data: ``the long-lag case does not end in
       window_error (LOOP_STATUS 00000011 under mask 0000001f)``

These commands gave the figures:

.. code-block:: sh

   make model-long
   make model-test
   make check-base-cases
   make long-bench BENCH_THREADS=4
   make check-long-cases BENCH_THREADS=4
   make check-long-lag-base BENCH_THREADS=4
   signoff run signoff/pcc_lane_long.toml --only lock,design,bench -j 4 --out build/signoff-h1/lane
   signoff run signoff/tridymite_pcc_long.toml --only lock,design,bench -j 4 --out build/signoff-h1/top
   signoff run signoff/pcc_lane_long.toml --only coverage -j 4 --out build/signoff-h1/lane_cov
   signoff run signoff/tridymite_pcc_long.toml --only coverage -j 4 --out build/signoff-h1/top_cov
   signoff run signoff/tridymite_pcc_long.toml --only mutants -j 4 --out build/signoff-h1/top_mut
   signoff run signoff/pcc_lane_long.toml --only mutants -j 4 --out build/signoff-h1/lane_mut

Not run
-------

The derivative's runs were not run on its netlists, nor in the four-state
simulator, and the planted faults ran on the RTL only. ``full_wrap`` is not
a sign-off run, so sign-off's mutants and coverage do not count it. The
point at which ``full`` is set between the fill and 32,768 slots is not
observable and is not tested. The slot count's own wrap at 65,536 slots is
not reached by any run.
