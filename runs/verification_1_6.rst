Verification closure (release 1.6)
==================================

Release 1.6 keeps release 1.5's RTL and layout and extends the testbench
where release 1.5's function had never run: the timing loop as a
second-order loop, the accesses around a lane reset, the test-mode reset,
the frame counter's wrap, the cases of a review of release 1.5's changes and
the lane at 24 and 32 taps. Sign-off still takes twelve runs a
configuration, so each new case is merged into a present run, after that
run's present checks and behind a release of ``rst_dsp_n`` and a fresh start
of the model. The earlier part of every changed run is byte for byte the run
of release 1.5, every check that a run made before is still made, and the
``workload`` run is unchanged, so its power figures stand. No new case
failed on release 1.5's RTL, and the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames before, after
     - New case
     - Planted fault that fails it (``make ...``)
   * - ``workload``
     - 5,400, 5,400
     - none
     - 
   * - ``latency``
     - 520, 2,020
     - second-order timing loop, drift refills
     - drift broadcast held at its seed, drift held at 0, two data faults
       (``check-drift-cases``)
   * - ``reset_lane``
     - 1,000, 1,660
     - accesses in phases 10 and 11 of frame ``F - 1``, ``SNAP_DATA`` in
       phases 7 and 8 of ``F - 2``
     - lane open in phases 10 and 11, waiting read kept, acknowledge a
       cycle late (``bench-cases``)
   * - ``reset_dsp``
     - 1,100, 1,440
     - 4.2 ns ``rst_dsp_n`` pulses in test mode, first ``out_valid``
     - test-mode release one edge late (``bench-cases``)
   * - ``stamps``
     - 1,300, 1,680
     - stamps across the frame counter's wrap
     - unsigned stamp comparison (``bench-cases``)
   * - ``apb``
     - 1,610, 3,000
     - ``LANE_CMD`` executed in phases 6 to 11, ``FRAME_COUNT`` in 7 to 9
     - writes executed in any phase, phase 7 held (``check-review-cases``)
   * - ``main_taps``
     - 1,000, 1,860
     - main taps 1, 14, 15, 31, MU around stops, full-scale products,
       ``LOOP_POSITION`` and ``LOOP_PHASE`` reads
     - main tap 14 decoded as 13, drain cut, replica product wrapping at
       2^29 (``check-review-cases``)
   * - the other six
     - unchanged
     - none
     - 

``make bench-taps`` runs workload, stamps, reset_lane and main_taps at 24
and 32 taps against the model (section Testbench at 24 and 32 taps).
The figures below come from the runs named in each section, on release
1.5's RTL and netlists; the release run's figures are in
runs/release_1_6.rst.

Second-order timing loop in the latency run
-------------------------------------------

Up to release 1.5 every run wrote ``LOOP_GAIN_T`` with ``KI_T`` = 0 and left
``LOOP_DRIFT0`` at 0, and every echo delay was constant, so the drift ``D``
was 0 in every frame of every run. The drift's update, its broadcast on
``loop_drift`` and the refill extrapolation
``P(F - i) = P_F - i * (0x0001_0000 + D_F)`` (specification, section Delay
line and refill) were never tested with any other value, and top mutant 105
of the release 1.5 draw (``phase == 4'd7`` stuck at 0 in the enable of the
drift's broadcast register, runs/mutants.rst) survived.

Sign-off runs at most twelve runs a configuration, and all twelve are taken,
so the loop's drift is tested in a second part of the ``latency`` run. The
second part follows the first part's last output, behind ``rst_dsp_n`` in
frame 520 and a fresh start of the model on the new frame grid. A fault that
only the second part finds therefore leaves the first part's checks judged.
The first 520 frames of every file of the run are those of release 1.5, byte
for byte, at both grades.

.. list-table::
   :header-rows: 1

   * - Part
     - Frames
     - Scenario
     - Checks
   * - loop latency (release 1.5, unchanged)
     - 0 to 519
     - a step of +1500 on I in lane 0 from sample 411, loop gains of 32767,
       lane 1's echo on tap 0 with main tap 1
     - every lane output bit-exact, ``LOOP_SEED`` and ``LOOP_SEED_FRAME``,
       ``loop_latency_cycles`` (20, limit 24) against ``lanes_out_nostep.hex``
   * - second-order timing loop (new)
     - 520 to 2019
     - ``KI_T`` = 200, ``KP_T`` = 6000, ``LOOP_DRIFT0`` = -1024 (16.16
       samples a frame), every echo's delay rising by 2048 a frame (1/32
       sample), three stops with restarts of 2, 1 and 6 frames, two of 40
       and 15 frames and three lane resets once the drift has left its seed,
       then 60 frames without lane input
     - every lane output bit-exact, reads of ``LOOP_DRIFT0``,
       ``LOOP_GAIN_T``, ``LOOP_GAIN_P`` and ``LOOP_FREQ0`` before
       ``rst_dsp_n`` and of ``LOOP_DRIFT0`` and ``LOOP_GAIN_T`` after it, the
       new seed and seed frame, ``LOOP_STATUS`` at the end
       (running, ``window_ok``, no ``window_error``), two exact
       ``LOOP_POSITION`` reads, ``drift_end`` and ``drift_refills``

No register holds the drift, so the testbench derives ``drift_end`` from the
last two ``LOOP_POSITION`` reads. They execute in known frames after the
last residual has left the loop, where the position moves by exactly
``0x10000 + D`` a frame. The testbench fails if the two reads are not whole
frames of one drift apart, if the drift is 0, or if it differs from the
``drift`` line that the model writes into ``events.txt``. It also fails if
no refill that started with a non-zero drift (the model's ``refill`` lines)
is followed by output within 16 frames and by no mismatch before that lane's
next refill. An output within 16 frames holds refilled samples in its
replica. The four refills at the seed do not count, because the lanes
receive their first samples 45 frames after the new grid.

Results
~~~~~~~

The RTL and the model agree, so neither was changed for this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - Fast grade
   * - frames of ``latency``
     - 2,020 (520 before, 1,500 added)
     - 2,020 (520 before, 1,500 added)
   * - rate of the echo delay
     - +2048 (16.16) a frame
     - +2048 (16.16) a frame
   * - ``drift_end``
     - -2076
     - -2058
   * - ``drift_refills``
     - 8, with drifts from -1473 to -1870
     - 8, with drifts from -1469 to -1864
   * - valid outputs compared
     - 7,019 (1,632 before)
     - 7,007
   * - ``latency`` run time in Verilator
     - 1.3 to 1.7 s (0.3 s before)
     - 1.6 s
   * - twelve runs, ``make bench``
     - 26.5 s wall time
     - 23.7 s wall time

These commands gave the figures:

.. code-block:: sh

   python3 model/generate.py latency
   python3 model/generate.py --out tests/cases/fast --period 7.7160 latency
   make check-drift-cases THREADS=4
   make bench THREADS=4
   make bench THREADS=4 BENCH_CASES=tests/cases/fast BENCH_PERIOD=7.7160
   make bench-all THREADS=4 BENCH_ALL_JOBS=4 -o build/flow/pcc_lane/1_synth.v -o build/flow/tridymite_pcc/1_synth.v
   signoff run signoff/tridymite_pcc.toml --only lock,design,bench,mutants -j 4 --out build/so_top
   signoff run signoff/tridymite_pcc_fast.toml --only lock,design,bench -j 4 --out build/so_top_fast_bench
   signoff run signoff/pcc_lane.toml --only lock,design,bench,mutants -j 4 --out build/so_lane

``make bench-all`` passed all 182 runs in 184 s, with release 1.5's netlists
of both levels from each start of their flops. A run of ``generate.py`` for
every run at both grades wrote the twelve other runs byte for byte as they
are committed, and ``make model-test`` passed.

The top's sign-off drew the drift broadcast mutant as number 105, as in
release 1.5 (``rtl/pcc_fusion_loop.sv:338: 'phase == 4'd7' stuck at 0``),
and ``test=latency`` caught it. The top's survivors are 19, 100, 104 and 106,
those of release 1.5 without 105. The lane's survivors are 10, 12, 26, 103
and 104, as in release 1.5. No new survivor appeared. An earlier run of the
same command, with the testbench before its last change, drew the same
mutants in another order from 103 on. It gave the drift broadcast mutant
number 104, caught it with ``test=latency`` and left the same four survivors.

Planted faults
~~~~~~~~~~~~~~

``make check-drift-cases THREADS=4`` runs ``latency`` on the RTL at both
grades and then on four planted faults at the base grade. Each must fail on
its own check. The two RTL faults must also leave the first part bit-exact,
with ``loop_latency_cycles`` at 20 and the first mismatch after the new grid.

.. list-table::
   :header-rows: 1

   * - Case (tests/cases)
     - Fault
     - Result
   * - ``latency_drift_broadcast_seed.sed``
     - the RTL's drift broadcast enabled only at the seed (the mutant above),
       on a copy of ``pcc_fusion_loop.sv``
     - first mismatch in frame 1250, all eight refills after lane commands
       mismatch
   * - ``latency_drift_held_zero.sed``
     - the RTL's drift register held at 0
     - ``drift_end is 0``, first mismatch in frame 591, all eight refills
       mismatch
   * - ``latency_refills_zero_drift.sed``
     - every ``refill`` line of ``events.txt`` with a drift of 0
     - ``drift_refills is 0``, and no other error
   * - ``latency_drift_wrong.sed``
     - the ``drift`` line of ``events.txt`` set to 1
     - ``drift_end -2076 differs from the model's 1``, and no other error

The model's own fault ``refill_without_drift`` also fails the run on the RTL
(``python3 model/generate.py --no-variants --fault refill_without_drift
--out build/drift/cases_fault latency``, then ``make bench-run
BENCH_CASES=build/drift/cases_fault TEST=latency``): 1,454 mismatches, the
first in lane 1 in frame 1259, and both position reads.

Not run
~~~~~~~

The four-state simulator passed ``latency`` at both grades (``make bench-sim
TEST=latency``), with the same figures. Sign-off's coverage and gate-level
simulation were not run, nor its mutants at the fast grade, and the planted
faults ran at the base grade only.

Lane reset accesses, test-mode reset, frame counter wrap and survivors
----------------------------------------------------------------------

Three runs of the testbench get new cases: ``reset_lane``, ``reset_dsp`` and
``stamps``. Each new case comes after every check that its run held before,
behind an ``rst_dsp_n`` release that starts the model afresh, so a fault
that a new case finds leaves the earlier checks judged as before. The
stimulus, expected outputs and reads of the earlier part of each run are
unchanged. For each run and grade the first 1000, 1100 or 1300 rows of
``lanes_in.hex`` and ``lanes_out.hex`` are byte for byte those of the run
before, ``ref.hex`` begins with the earlier file, and every event of the
earlier ``events.txt`` is still in the new one. The other ten runs
regenerate byte for byte at both grades (``make model``, ``make
model-fast``, ``git status`` lists only the three runs).

The RTL was not changed. Every new case passes on it at both grades.

reset_lane: the whole frame before a lane reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before, the run met each lane reset at frame ``F`` with one ``SNAP_DATA``
read placed in phases 0 to 9 of frame ``F - 1``. No run had an access in
phases 10 and 11 of that frame, so the model's reading of those phases
(``frame_status`` in model/scenario.py) had never been compared with the RTL.

From frame 1000 an ``rst_dsp_n`` pulse restarts the run, every lane arms a
snapshot while it has no samples (frames 1168 to 1180 at the base grade), and
lane 2's ``SNAP_ADDR`` is set to word 5. Eight lane resets follow, 40 frames
apart, each met by one access whose execute cycle ``X`` the generator places
exactly (``reset_meets_access`` in model/generate.py).

.. list-table::
   :header-rows: 1

   * - Lane
     - Access
     - ``X``, base grade
     - ``X``, fast grade
     - Expected and seen on the RTL
   * - 0
     - ``SNAP_DATA`` read
     - phase 10 of frame 1242 (reset at 1243)
     - phase 10 of 1243 (reset at 1244)
     - PSLVERR, data 0
   * - 1
     - ``SNAP_DATA`` read
     - phase 11 of 1283
     - phase 11 of 1284
     - PSLVERR, data 0
   * - 2
     - ``SNAP_CTRL`` arm
     - phase 10 of 1323
     - phase 10 of 1324
     - PSLVERR, and ``LANE_STATE`` 10 frames after the reset reads 0
       (running, no capture)
   * - 3
     - ``SNAP_CTRL`` arm
     - phase 11 of 1364
     - phase 11 of 1365
     - as lane 2
   * - 0
     - ``LANE_STATE`` read
     - phase 10 of 1405
     - phase 10 of 1405
     - 3 (reset)
   * - 1
     - ``LANE_STATE`` read
     - phase 11 of 1446
     - phase 11 of 1446
     - 3 (reset)
   * - 2
     - ``SNAP_DATA`` read, word 5
     - phase 7 of 1488 (``F - 2``, reset at 1490)
     - phase 7 of 1485 (reset at 1487)
     - answered, 0x0009_3FF9 at the base grade
   * - 3
     - ``SNAP_DATA`` read
     - phase 8 of 1529 (``F - 2``, reset at 1531)
     - phase 8 of 1527 (reset at 1529)
     - PSLVERR, data 0

The exact ``LANE_STATE`` read is new in the generator (``read(...,
exact=True)``, which takes the frame of the execute cycle). The run grew
from 1000 to 1660 frames.

reset_dsp: shortest test-mode reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification did not state how short a test-mode pulse of ``rst_dsp_n``
may be, nor when a lane leaves a test-mode reset. The RTL was read for it:
``pcc_reset_sync`` hands ``rst_n`` to its output when ``test_mode`` is 1,
``pcc_clock_reset`` drives every ``rst_lane_n`` from the ``rst_dsp_n`` port in
test mode, the lane's own ``pcc_reset_sync`` is bypassed the same way, and
every control flip-flop in the top and the lane has an asynchronous reset.
The lane rests in phase 11 after its reset and starts counting at the first
``frame_start``, which the top drives in phase 11 of frame 0. Section Clocks,
resets and modes of the specification now states the behaviour: a pulse
needs no ``clk_dsp`` edge, it must be low for at least 4.2 ns (the longest
reset-pin minimum pulse width of the slow library, 4.14 ns at its largest
slew, rounded up) and rise clear of the edges by the recovery and removal
times, and every lane leaves the reset with the top in the cycle in which
``rst_dsp_n`` rises, which is frame 0, phase 0. Section Frame timing says
the same of a pulse between two edges.

From frame 1100 the lanes get samples again, and two test-mode pulses of
4.2 ns follow (``test_reset_pulse`` in model/scenario.py):

* frame 1130: the pulse falls 1.5 ns after the edge that begins phase 0 and
  rises 5.7 ns after it, with no edge while it is low, while every lane
  holds valid samples. Frame 0 of the new grid is bench frame 1131.
* frame 1261: the pulse falls 2.0 ns before the edge that begins the frame
  and rises 2.2 ns after it. Frame 0 of the new grid is bench frame 1262.

After each, the bench checks every lane output against the model as always,
and a new event, ``first_valid K N G``, requires lane K's first
``out_valid`` after the grid that begins at N to come in phase 4 of frame G
(1139 and 1270 at both grades). A lane that takes its first ``frame_start``
at another edge puts that ``out_valid`` in another phase. The generator
refuses a pulse that rises within 1 ns of an edge, and a new guard of
``make model-test`` (``guard_test_pulse``) sees it stop on such a pulse. The
run grew from 1100 to 1440 frames.

stamps: frame counter wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~

From frame 1300 an ``rst_dsp_n`` pulse restarts the run, and ``FRAME_COUNT``
is loaded with 0xFFFF_FFA0, so that it wraps to 0 96 frames later (base
grade: load at frame 1423, count 0 at 1519). The load is taken where the last
count before the wrap can take a command in a known frame. Every lane has
samples throughout.

.. list-table::
   :header-rows: 1

   * - Lane
     - Stop command
     - Outcome, base grade (lane control section)
   * - 1
     - stamp 0x0000_0002, written at count 0xFFFF_FFBA
     - acts at count 2 (frame 1521), not late
   * - 2
     - stamp equal to the count of the frame that takes it (0xFFFF_FFD8,
       frame 1479)
     - lead -1, acts in the next frame, late
   * - 3
     - stamp 0x0000_0000, one past the count 0xFFFF_FFFF of the frame that
       takes it (1518)
     - lead 0, acts at count 0 (frame 1519), not late
   * - 0
     - stamp 0xFFFF_FFFF, taken after the wrap at count 0x0000_000C
     - lead -13, acts in the next frame, late

``LATE_STATUS`` reads 0 after the load and 0x5 after the four stops,
``LANE_CMD`` of lane 1 reads 0 and ``FRAME_COUNT`` reads 0x0000_00xx, and
every lane is restarted. The run grew from 1300 to 1680 frames.

Planted faults
~~~~~~~~~~~~~~

Each new check was seen to fail once, on a copy of the RTL with a fault
planted by a sed script in tests/cases, in the run at the base grade. The
goal ``make bench-cases`` builds each copy in build/bench/cases and requires
its run to fail with a given line (``BENCH_FAULT_LINE_*`` in mk/bench.mk).

.. list-table::
   :header-rows: 1

   * - Script
     - Fault
     - What failed
   * - ``bench_lane_open_late.sed``
     - ``pcc_lane_control`` closes the lane in phases 0 to 9 of frame
       ``F - 1`` only
     - ``reset_lane``: the reads in phases 10 and 11 were answered (lane 0
       got 0x00F6_8FCD), the two arms had no PSLVERR and started captures
       (``LANE_STATE`` 4)
   * - ``bench_read_in_flight_kept.sed``
     - the bridge does not end a waiting read when the lane's reset frame
       begins
     - ``reset_lane``: the phase 8 read of lane 3 never completed (64
       ``pclk`` cycles)
   * - ``bench_lane_ack_late.sed``
     - the snapshot acknowledges one cycle later
     - ``reset_lane``: the phase 7 read of lane 2 ended with PSLVERR
   * - ``bench_test_release_late.sed``
     - the test bypass of every ``pcc_reset_sync`` releases one edge late
     - ``reset_dsp``: every lane's first ``out_valid`` after both new pulses
       came in phase 5 (frames 1139 and 1270), and the earlier test-mode case
       failed too
   * - ``bench_unsigned_stamps.sed``
     - the stamp comparison of ``pcc_clock_reset`` unsigned
     - ``stamps``: ``LATE_STATUS`` read 0xE instead of 0x5 after the wrap
       cases, and the earlier wrap case failed too (lane 1 from frame 858)

``make bench-cases BENCH_THREADS=3`` passed all five in 1 min 34 s (the five runs failed, each on its new check).

Mutant survivors of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw is that of runs/mutants.rst (sign-off's default seed). The top's
control mutants came out in another order than in the release run: the
same set was drawn, ``locked_q`` of ``pcc_refin`` (caught) moved from 103 to
109, and the survivors 104, 105 and 106 of runs/mutants.rst are numbered 103,
104 and 105 here.

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Surviving, all
     - Surviving, control
   * - lane, release 1.5
     - 27 of 30
     - 18 of 20
     - 10, 12, 26
     - 103, 104
   * - lane, these runs
     - 27 of 30
     - 19 of 20
     - 10, 12, 26
     - 104
   * - top, release 1.5
     - 29 of 30
     - 16 of 20
     - 19
     - 100, 104, 105, 106
   * - top, these runs
     - 29 of 30
     - 16 of 20
     - 19
     - 100, 103 (104 before), 104 (105), 105 (106)

Top 105 of the release draw (104 here, the drift's broadcast enable) is the
other author's and was not worked on.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - lane 103 (``pcc_lane.sv:268``, ``stage1_valid`` never reset)
     - caught by ``reset_dsp``. With the reset lost, the register takes its
       next value at every edge of the plan gate, which is open in reset.
       The pulse without an edge leaves lane 0's ``stage1_valid`` at 1, so
       ``out_valid`` rises in frame 1133, and the first ``out_valid`` check
       expects it in 1139. The pulse across an edge does not catch it, which
       is why the specification's minimum width matters here.
   * - lane 10 (``pcc_reset_sync.sv:30``, ``test_mode`` stuck at 0 at the
       bypass select)
     - survives. In test mode the lane then leaves its reset two edges after
       ``rst_dsp_n`` rises, at the edge that begins phase 2 of frame 0,
       instead of at the rise. A lane out of reset does nothing before its
       first ``frame_start`` at the edge that begins frame 1 but load its
       frame-start registers, which load again at that edge, and the hold
       register of a sample presented in phases 0 or 1 of frame 0. That
       sample cannot give an output, because the history is empty after the
       reset. The first ``frame_start`` is the same edge for both, so the
       release is invisible at every port, also with the shortest pulses.
       The mutant passed ``reset_dsp`` with the new cases in a bench built on
       sign-off's mutated netlist.
   * - lane 12, top 104 (103 here) (``update_live`` stuck at 1)
     - survive. The reason of runs/mutants.rst holds: the extra writes put
       a slot's own value into the slot with a step of 0, so the function
       is unchanged.
   * - lane 26, lane 104 (``pcc_lane.sv:78``, the parity)
     - survive. The reason of runs/mutants.rst holds: the queue compares
       parities twelve edges apart, and twelve is even.
   * - top 19 (lane 1's ``write_valid`` never reset)
     - survives. A word written after ``rst_ref_n`` falls lies behind the
       window check until it is written again, so no read that the
       specification allows reaches it.
   * - top 100 (a power read on every operation)
     - survives. The extra read is answered within about 11 cycles, and no
       access can follow an APB round trip that soon.
   * - top 106, 105 here (``!sweeping`` stuck at 1)
     - survives. Only a second power read within a few cycles of the
       sweep's end could take the stale acknowledge, early and with the
       same data, and the specification fixes no cycle for it.

Bench time
~~~~~~~~~~

Sign-off's bench check (``--only lock,design,bench``) passed all runs of
every configuration. Its simulation time (``rtl_simulation_s``) and the
whole check, build included, were 11.4 s and 20 s for ``pcc_lane``, 10.2 s
and 19 s for ``tridymite_pcc``, 12.5 s and 22 s for ``pcc_lane_fast`` and
8.4 s and 20 s for ``tridymite_pcc_fast``, on a machine with a load average
of about 12 from other work, so the figures vary by a few seconds between
runs (the mutant runs' bench checks took 34 s and 42 s under more load).

Gate-level runs
~~~~~~~~~~~~~~~

``make -o build/flow/pcc_lane/1_synth.v -o build/flow/tridymite_pcc/1_synth.v
bench-all BENCH_ALL_TESTS="reset_dsp reset_lane stamps" BENCH_ALL_JOBS=4``,
on release 1.5's synthesized netlists copied from its release build, passed
all 42 runs (both grades, RTL and both netlist designs from unknown, ones
and random flop values) in 51 s. The other ten runs were not repeated at gate
level, since their data did not change.

What was run
~~~~~~~~~~~~

``make model``, ``make model-fast`` and ``make model-test`` (8 guards, 0
failures). ``make bench-run`` of all thirteen runs at the base grade and of
the three changed runs at the fast grade (``BENCH_CASES=tests/cases/fast
BENCH_PERIOD=7.7160``), all passing. ``make bench-cases BENCH_THREADS=3``.
``signoff run signoff/pcc_lane.toml --only lock,design,bench,mutants -j 3
--out build/so_lane`` and the same for ``signoff/tridymite_pcc.toml`` into
build/so_top.

``signoff run signoff/NAME.toml --only lock,design,bench -j 3`` for all four
configurations, after ``make grade-designs``. The lane's mutant run was made
before the bench's first ``out_valid`` error lines were made to print past
the error limit, a change of printing only.

Not run: the mutant check of the fast configurations, coverage, gate-level
sign-off, the whole ``make bench-all`` (only the three changed runs), and the
planted faults at the fast grade. Lane 10's reason and the survivors' reasons
rest on reading the RTL and on the simulations named above, not on a proof.

Testbench cases for the design review of release 1.5
----------------------------------------------------

A design review of release 1.5's changes, made from the documents alone,
raised four minor findings, M1 to M4, and proposed nine testbench cases, T1
to T9. The cases below are merged into two present runs,
``apb`` and ``main_taps``, because sign-off takes twelve runs a configuration
and all twelve are in use. Each new case comes after the run's present
checks, behind a ``rst_dsp_n`` and a fresh start of the model, so that a
fault it finds leaves the earlier checks judged as before. The RTL is not
changed.

The model follows the bridge's rule from the Tridymite-PCC interface,
section When status is sampled: a ``LANE_CMD`` or ``FRAME_COUNT`` write
executes only in phases 0 to 7, and one that would execute in phase 8 or
later waits for phase 0 of the next frame. An exact write of either
register (``exact=True`` in ``scenario.py``) is applied by that rule from the
cycle in which it executes. Windowed writes keep their old placement (see
Weaknesses).

Runs before and after
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Frames before, after
     - Present checks (unchanged)
     - New checks
   * - ``apb``
     - 1610, 3000
     - address errors, read-only writes, snapshots, lane accesses to
       stopped, stopping and reset lanes, power words; 26 reads
     - ``command_phases`` (T1): after ``rst_dsp_n`` in frame 1610, twelve
       stops and three ``FRAME_COUNT`` loads timed to the cycle; 158 reads
       in all
   * - ``main_taps``
     - 1000, 1860
     - main taps and MU per lane, twelve exact ``LANE_CFG`` writes; 7 reads
     - ``late_taps`` (T8, T7) after ``rst_dsp_n`` in frame 1000, and
       ``full_scale`` (T9, T2) after a second ``rst_dsp_n`` in frame 1417
       (1418 at the fast grade); 29 reads in all

The expected files of both runs are identical to the committed ones up to
the old last frame, at both grades: ``lanes_out.hex``, ``lanes_in.hex`` and
``ref.hex`` compared line by line, and the timed events up to the old
``end``. All thirteen runs, written again at both grades into build/model
with the final generator, match tests/cases and tests/cases/fast byte for
byte, so the other eleven runs are unchanged.

``apb``: lane commands timed to the cycle (T1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For lane 0 and then lane 2, a stop stamped for frame ``j + 1`` is written so
that its ``LANE_CMD`` write executes in each phase 6 to 11 of frame
``j - 1``. The stamp is written at least ten frames earlier. After each
stop the run reads ``LATE_STATUS``, ``LANE_STATE``, ``LANE_CMD`` and ``LANE_STAMP``,
clears a late bit and reads it again, restarts the lane 40 frames after its
stop and reads ``LANE_DISCARD``. The frame of each lane's last
``out_valid`` is checked by the output comparison. The table gives the base
grade's case (``tests/cases/apb/events.txt``).

.. list-table::
   :header-rows: 1

   * - Lane
     - Write phase
     - Stamp frame
     - Stop acts
     - Last ``out_valid``
     - ``LATE_STATUS``
   * - 0
     - 6, 7
     - 1679, 1754
     - 1679, 1754
     - 1680, 1755
     - 0
   * - 0
     - 8, 9, 10, 11
     - 1829, 1903, 1978, 2053
     - one frame later
     - 1831, 1905, 1980, 2055
     - 0x1
   * - 2
     - 6, 7
     - 2126, 2200
     - 2126, 2200
     - 2127, 2201
     - 0
   * - 2
     - 8, 9, 10, 11
     - 2275, 2350, 2425, 2499
     - one frame later
     - 2277, 2352, 2427, 2501
     - 0x4

Every stop leaves ``LANE_STATE`` at 2 and ``LANE_CMD`` at 0, and
``LANE_STAMP`` reads back the stamp. Then, three times, stops stamped
``V + 1`` are left pending on lanes 0 and 2 (``LANE_CMD`` reads 1 and
``LANE_STAMP`` ``V + 1``) while a ``FRAME_COUNT`` write of ``V`` executes in
phase 7, 8 or 9. From phase 7 the counter loads at the next frame, from
phases 8 and 9 a frame later, and in each case both stops act at the frame
that counts ``V + 1`` without a late bit. ``FRAME_COUNT`` is read back
under the mask ``0xFFFF_FF00``.

``main_taps``: late main taps and MU around stops (T8, T7)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The four lanes take ``MAIN_TAP`` 1, 14, 15 and 31 (31 is clamped to
``TAPS - 1`` below 32 taps) with the run's loop gains, so that a wrong
catch moves the loop and with it every lane's output. The echoes stay on
the run's taps (4.3, 7.3, ``TAPS - 0.7`` and 9.3), because the model's echo
delay is fixed for a run. Lane 1's MU changes at every exact ``LANE_CFG``
write that the bus allows, about one every four frames, around two stops
with restarts 14 frames later. At the base grade the first stop is at
frame 1137 with a new MU from 1138, which the last update takes, and the
second at 1237 with a new MU from 1239, the frame of the last ring writes
(fast grade: 1139 and 1140, 1238 and 1240). ``out_data`` after each restart
is compared bit for bit. ``LANE_CFG`` of every lane is read back, and
``LOOP_POSITION`` is read six times, each read timed to execute in one of
the phases 0, 4, 5, 6, 7 and 11, against the model's value for that phase
(the current frame's up to phase 6, the next frame's from phase 7).

``main_taps``: full-scale reference (T9, T2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before the second reset the loop gains are set to 0, ``LOOP_FREQ0`` to
``0x2000_0000`` and lane 0's MU to 1. The phase therefore steps 128/1024 of
a turn a frame from the seed. Carrier 0's reference is held at
(-2048, 2047), which the rotator turns into ``u_I`` = -2048 at the angle
128/1024, one frame in eight, and carrier 1 carries the model's full-scale
tone. Lane 0's coefficients run into both ends of their range and its
residuals clip. Lane 1 is stopped at frame 1584 and restarted at 1596
(fast: 1598), so that its refill takes phases from every quadrant. The
generator stops unless lane 0 rotates a sample to ``u_I`` = -2048 (54
times at each grade) and ends with a coefficient at -131,072 in I and in
Q. ``LOOP_PHASE`` is read in the same six phases as ``LOOP_POSITION``, so
that the steps of 0x2000_0000 show which frame's value each read returns.
A probe of the model (a script in the build folder, not kept) counted 192
replica products ``u_I (W_I + W_Q)`` at their largest value, 2^29, at each
grade.

Planted faults
~~~~~~~~~~~~~~

Each new check was seen to fail on a fault planted in a copy of the RTL by
a sed script in tests/cases. ``make check-review-cases`` (mk/review_cases.mk)
builds the bench on each copy, runs the case's run at the base grade, and
passes only if the run has an output mismatch between the ``MARK`` that
starts the case and the next one, and no failure before that ``MARK``. An
output mismatch is required, and not any error, because ``main_taps`` also
fails two ``LOOP_PHASE`` reads on the RTL as it stands (see Results). No
planted fault fails a present check. Each T1 sub-case failed on one of the
two ``apb`` faults: with writes in any phase, lane 2's stop from phase 8
comes a frame early without its late bit, and the loads from phases 8 and
9 make the pending stops late (``LATE_STATUS`` 1 and 5 for 0); with phase 7
held, the stops from phase 7 of both lanes and the load from phase 7 come a
frame late.

.. code-block:: sh

   make -j3 check-review-cases THREADS=1 BENCH_THREADS=1

.. list-table::
   :header-rows: 1

   * - Script
     - Fault
     - Run, case
     - First failure and what else failed
   * - review_command_any_phase.sed
     - ``command_open`` at 1: writes execute in any phase
     - ``apb``, ``command_phases``
     - lane 0 frame 1831 without ``out_valid``; lane 2 in phase 8 stops
       on time with no late bit; the loads in phases 8 and 9 make the
       pending stops late (``LATE_STATUS`` 1 and 5 for 0); 1245
       mismatches
   * - review_command_phase7_held.sed
     - writes held in phase 7 as well
     - ``apb``, ``command_phases``
     - lane 0 frame 1756 with ``out_valid`` after its stop; lane 2 at 2202
       and both lanes at 2606 (load in phase 7) the same; 1087 mismatches
   * - review_main_tap_14.sed
     - main tap 14 decoded as 13
     - ``main_taps``, ``late_taps``
     - lane 2 frame 1190, ``out_data`` 0xfd5003 for 0xfd4003; 218
       mismatches on all lanes, and all six ``LOOP_POSITION`` reads differ
   * - review_drain_cut.sed
     - the lane reports idle as soon as it stops running
     - ``main_taps``, ``late_taps``
     - lane 1 frame 1138, the last output before the stop missing; 212
       mismatches
   * - review_replica_product_30.sed
     - ``u_I (W_I + W_Q)`` wraps at 2^29
     - ``main_taps``, ``full_scale``
     - lane 0 frame 1452, ``out_data`` 0x1a7800 for 0x800800; 318
       mismatches, lane 0 only

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench THREADS=3 BENCH_THREADS=3``
     - 11 of 12 runs pass on the RTL at the base grade; ``apb`` passes
       (3000 frames, 10,079 outputs); ``main_taps`` (1860 frames) matches
       all 6,449 outputs and fails two ``LOOP_PHASE`` reads
   * - ``make bench-run TEST=... BENCH_CASES=tests/cases/fast BENCH_PERIOD=7.7160 THREADS=3 BENCH_THREADS=3``
     - ``apb`` passes; ``main_taps`` matches all 6,441 outputs and fails
       the same two reads
   * - ``make bench THREADS=3 BENCH_THREADS=3 BENCH_CASES=tests/cases/fast BENCH_PERIOD=7.7160``
       with ``BENCH_TESTS`` set to all thirteen runs
     - 12 of 13 pass at the fast grade, ``main_taps`` fails the two reads
   * - ``make bench-all THREADS=3 BENCH_THREADS=3 BENCH_ALL_JOBS=3 BENCH_ALL_TESTS="apb main_taps"``,
       netlists copied from build/flow to build/netlists and named by
       ``BENCH_LANE_NETLIST`` and ``BENCH_TOP_NETLIST``
     - ``apb`` passes in all 14 places (both grades, the RTL and each
       level's synthesized netlist from every flop start); ``main_taps``
       fails in all 14, each time on the two ``LOOP_PHASE`` reads alone,
       with 0 output mismatches
   * - ``make check-lockstep THREADS=3 BENCH_ALL_TESTS="apb main_taps" LOCKSTEP_JOBS=3 CHECKS_THREADS=1``
     - every port at every edge and every access equal to release 1.4.1
       in all four runs, so lanes 0 and 2 stop in the same frames as there
       and 1.4.1 returns the same ``LOOP_PHASE`` values; ``apb`` passes at
       both grades, ``main_taps`` fails at both by the bench's own verdict
       (the two reads)
   * - ``make bench-taps BENCH_TAPS="24 32" BENCH_TAPS_RUNS="main_taps" THREADS=3 BENCH_THREADS=3``
     - all outputs match at 24 taps (6,372) and 32 taps (6,310); the run
       fails on the same two ``LOOP_PHASE`` reads at both
   * - ``make -j3 check-review-cases THREADS=1 BENCH_THREADS=1``
     - all five planted faults fail their cases (table above), in 25 s
   * - ``make model-test``
     - 13 tests, a stimulus check and 7 guards, 0 failures

The RTL passed every new case but two reads. ``main_taps`` fails at both
grades, on the RTL, on both netlists and against release 1.4.1's reads
alike, on its ``LOOP_PHASE`` reads in phases 5 and 6:

.. list-table::
   :header-rows: 1

   * - Grade
     - Read (events line)
     - Executes in
     - Expected
     - Seen
   * - base
     - 199
     - phase 5 of frame 1651
     - 0x0000_0000
     - 0x2000_0000
   * - base
     - 201
     - phase 6 of frame 1659
     - 0x0000_0000
     - 0x2000_0000
   * - fast
     - 195
     - phase 5 of frame 1652
     - 0xE000_0000
     - 0x0000_0000
   * - fast
     - 197
     - phase 6 of frame 1658
     - 0xA000_0000
     - 0xC000_0000

Each seen value is the next frame's ``PH``. The Tridymite-PCC interface,
section Registers, gives ``LOOP_PHASE`` as taken like ``LOOP_POSITION``,
the current frame's value up to phase 6 and the next frame's from phase 7.
The RTL loads the phase register at the end of phase 4
(``nco_phase_enable`` in ``pcc_fusion_loop``, the same in release 1.4.1),
so a read returns the next frame's ``PH`` from phase 5. The reads in phases
0, 4, 7 and 11 pass, and so do all six ``LOOP_POSITION`` reads. This is the behaviour of release 1.4 as well, so the
interface description was the gap (the review's question Q4). It now gives
``LOOP_PHASE`` the next frame's value from phase 5, the model takes it so
(``PHASE_NEXT_PHASE`` in model/scenario.py), and with the runs written
again both ``apb`` and ``main_taps`` pass at both grades on the RTL
(``make bench`` at both grades after commit 060ef73). The table above is the
first run's, which found the gap.

The bench's own run times, read from ``make bench``, are 2.3 to 3.4 s for
``apb`` and 1.2 to 2.0 s for ``main_taps``, against 1.5 to 1.7 s and 1.0 to
1.2 s before. In the last ``make bench`` at each grade the twelve runs of
the top's configuration took 17.5 s (base) and those of the lane's
(``snapshot_sat`` for ``ref_lost``) 23.4 s (fast), within 40 s.

Findings and cases
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Covered by
   * - M1, Q1
     - ``apb``, ``command_phases``: the RTL follows the phase rule at every
       write phase, for both comparator pairs, and with ``FRAME_COUNT``
   * - M2
     - ``main_taps``, ``late_taps``: the ring at 16 taps across stops and
       restarts with MU changing; the wording of the turning edges in the
       change description is a documentation point and is not changed here
   * - M3, M4
     - none: the multiplier phase table and the flop count are
       documentation, and no port shows them
   * - T1
     - ``apb``, ``command_phases``
   * - T2
     - ``main_taps``, ``full_scale`` (lane 1), at 16 taps in the bench and at
       24 and 32 through ``bench-taps``; ``corr_*`` against release 1.4.1 in
       ``check-lockstep``
   * - T3
     - none: not done (see below)
   * - T4, T5, T6
     - not part of this work; ``full_scale`` does clip lane 0's residuals
       with MU 1, which touches Q5's gradient but reads no ``SNAP_DATA``
   * - T7
     - ``main_taps``, ``late_taps`` (lane 1)
   * - T8
     - ``main_taps``, ``late_taps``, with exact ``LOOP_POSITION`` reads;
       ``corr_*`` against release 1.4.1 in ``check-lockstep``
   * - T9
     - ``main_taps``, ``full_scale`` (lane 0)

Weaknesses and what was not done
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Windowed ``LANE_CMD`` and ``FRAME_COUNT`` writes still act at the frame
  after each end of their arrival window. By the phase rule, a window that
  reaches phase 8 can act a frame later. Applied to the windows, the rule
  stops ``workload`` at its variant check (first difference in frame 411 at
  the base grade, 415 at the fast grade), so those runs' placement rests on
  the bridge executing within phases 0 to 7, which the RTL does in every
  run but the model does not prove.
* MU cannot change every frame as the review asked. The model holds the bus
  for 18 ``pclk`` cycles an access, so one exact write fits about every four
  frames. The two stops take a new MU in the frame after the stop and in
  the frame after that.
* The drain check was tried with ``residual_valid`` and ``updating`` taken
  out of the lane's busy term, first ``updating`` alone and then both. The
  run passed both times, so T7 does not show that those terms are needed
  (the lane's other terms keep its clock). The planted drain fault cuts the
  drain earlier and loses the last output. No fault that loses only the ring
  writes of the last update was found to plant.
* The 2^29 product is counted by a probe that is not kept, not by the
  generator.
* T3 (loop ``ENABLE`` cleared in each phase 3 to 8) and a ``rst_ref_n`` or
  ``rst_dsp_n`` in phases 6 to 8 were not added. Settings writes are placed
  by window in the model, and the effect shows only on the lanes' loop pins
  against release 1.4.1.
* The model reads ``LOOP_POSITION`` and ``LOOP_PHASE`` as the running loop
  gives them; it does not model the frame before a seed, where the seed
  shows from phase 9, and no exact read is placed there.
* The planted faults run at the base grade only. ``bench-all`` ran the two
  changed runs only, and ``bench-taps`` ran ``main_taps`` only. The sign-off
  command was not run.

Testbench at 24 and 32 taps
---------------------------

The lane is synthesized, laid out and signed off at the package's 16 taps,
and every run of ``make bench`` and ``make bench-all`` uses that package. The
Tridymite-PCC specification accepts 16 to 32 taps, and the LMS replica filter
elaborates different logic at different tap counts. With ``M`` taps a group
and ``G`` live groups, the update follows the replica read by ``D`` phases
(specification, section Schedule), and the coefficient ring and the
correlator hold follow from them:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - ``M``
     - ``G``
     - ``D``
     - Ring slots
     - Correlator hold
     - Restart latency (frames)
   * - 16
     - 2
     - 8
     - 2
     - 9
     - no
     - 7
   * - 24
     - 2
     - 12
     - 6
     - 12
     - yes
     - 10
   * - 25
     - 3
     - 9
     - 3
     - 11
     - yes
     - 10
   * - 32
     - 3
     - 11
     - 6
     - 12
     - yes
     - 12

The full ring (24 and 32 taps) and the hold are never elaborated at 16 taps,
so no other run of the project simulates them. The restart latencies are the
bench's ``restart_latency_samples`` in ``workload``, the frames from a
restart to the lane's first output. The 16-tap figure is the one that the
model's description gives, and the others come from the runs below.

Running the bench at other tap counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run the bench at 24 and 32 taps with:

.. code-block:: sh

   make bench-taps BENCH_THREADS=3

For each tap count the goal makes a copy of ``rtl/pcc_pkg.sv`` with that
count through the Makefile's ``TAPS=N`` rule (into
``build/flow/tapsN/rtl/pcc_pkg.sv``), writes the model's runs with
``model/generate.py --taps N`` into ``build/taps_bench/tapsN/cases``, builds
the bench in Verilator against the package copy as ``make bench`` builds it,
and runs each run at the base grade (clk_dsp 8.6805 ns) through
``make bench-run``. ``rtl/`` and ``tests/cases`` are never written. The goal
is not part of CI or of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``BENCH_TAPS``
     - ``24 32``
     - tap counts, each from 16 to 32
   * - ``BENCH_TAPS_RUNS``
     - ``workload stamps reset_lane main_taps``
     - runs of ``model/generate.py``, one word each
   * - ``BENCH_TAPS_ROOT``
     - ``build/taps_bench``
     - output folder, one ``tapsN`` folder a count
   * - ``BENCH_TAPS_PLANT``
     - empty
     - sed script applied to a copy of every RTL file
   * - ``BENCH_THREADS``
     - 4
     - threads of the Verilator build

The four runs cover the sustained workload with 21 stops and restarts a lane
(``workload``), stamped stops and restarts, one across the frame counter's
wrap (``stamps``), the lane reset of each lane (``reset_lane``), and the main
tap moved through every replica phase but one (``main_taps``). ``main_taps``
is the only present run that reaches the correlator hold (see `Probes`_). A
new run, such as a case of the design review, is added by naming it in
``BENCH_TAPS_RUNS`` once the generator writes it.

Each run prints one line and the goal ends with a line per tap count. A run
passes only when ``make bench-run`` passes it, its log names its own case
folder and the base period, and the bench's ``SUMMARY`` line is present. The
goal fails, and every run of that count is reported as not run, when the
package copy, the model (a refusal included), the check that every stimulus
and expected file names the tap count, or the bench build fails. It also
fails when the bench's file list does not hold the package copy. The results
stand in ``build/taps_bench/results.txt``.

Results
~~~~~~~

The goal ran once from an empty ``build/taps_bench`` on release 1.5's RTL,
with ``make bench-taps THREADS=3 BENCH_THREADS=3``. It passed in 61 s, Verilator
builds and model runs included, and a second call, with both benches already
built, took 33 s. The run times are the wall time of each ``make bench-run``
call.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Run
     - Result
     - Frames
     - Outputs matched
     - Run time (s)
   * - 24
     - ``workload``
     - pass
     - 5400
     - 16,636
     - 4.4
   * - 24
     - ``stamps``
     - pass
     - 1300
     - 4,370
     - 1.8
   * - 24
     - ``reset_lane``
     - pass
     - 1000
     - 3,356
     - 1.4
   * - 24
     - ``main_taps``
     - pass
     - 1000
     - 3,508
     - 1.1
   * - 32
     - ``workload``
     - pass
     - 5400
     - 16,428
     - 4.7
   * - 32
     - ``stamps``
     - pass
     - 1300
     - 4,314
     - 1.7
   * - 32
     - ``reset_lane``
     - pass
     - 1000
     - 3,306
     - 1.0
   * - 32
     - ``main_taps``
     - pass
     - 1000
     - 3,468
     - 1.4

Every lane output matched the model, and the matched outputs equal the
model's valid outputs of each run. The bench printed these figures in
``workload``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 24 taps
     - 32 taps
   * - ``cycles_per_sample``
     - 12
     - 12
   * - ``restart_latency_samples``
     - 10
     - 12
   * - ``restarts_per_lane``
     - 21
     - 21

At 24 taps the first output after a restart comes in frame ``F + 10``, as the
specification gives (section Lane control), and both counts stay within the
16 samples of the stop and restart target. The ``apb`` run read ``ID`` as
``0x50430018`` at 24 taps, which confirms the bench's package.

All thirteen runs also passed at 24 and at 32 taps
(``make bench-taps THREADS=3 BENCH_THREADS=3 BENCH_TAPS_ROOT=build/taps_bench_all
BENCH_TAPS_RUNS="workload reset_dsp reset_ref reset_apb reset_lane ref_gap
window apb stamps latency ref_lost main_taps snapshot_sat"``), in 25.5 s and
25.9 s of runs, with ``loop_latency_cycles`` 20 at both counts. The four
default runs passed at 25 taps too (``BENCH_TAPS=25``), with a restart latency
of 10.

Planted case
~~~~~~~~~~~~

``make bench-taps-case`` runs ``workload`` at 24 taps on a copy of the RTL in
which ``tests/cases/bench_taps_ring_slot.sed`` makes the full ring write each
update into slot ``DUE - 2`` instead of ``DUE - 1``. It passes only when the
goal fails, the copy of ``pcc_lms.sv`` alone was changed, and the run's log
holds a lane mismatch, so that a build error or a model refusal does not
count. It passed in 24 s:

.. code-block:: text

   MISMATCH lane 0 frame 88 phase 4 (dsp cycle 1073, 9327.147 ns): out_valid 1 out_data 0b002a, expected 1 0af02a
   SUMMARY workload: frame 5400 at 562.6 us, 4 valid outputs matched (lanes 1 1 1 1)
   SUMMARY 16632 mismatches (lanes 4158 4158 4158 4158), 0 other errors, 362 of 362 APB accesses done, longest 7 pclk cycles
   PASS bench_taps_case the workload at 24 taps failed on the misplaced ring slot

Probes
~~~~~~

These were run by hand once and are not make goals.

.. list-table::
   :header-rows: 1

   * - Probe
     - Outcome
   * - The same sed script at 16 taps (``BENCH_TAPS=16
       BENCH_TAPS_RUNS=workload BENCH_TAPS_PLANT=tests/cases/bench_taps_ring_slot.sed``)
     - passed with 16,932 outputs, because 16 taps elaborate the short ring
       and not the changed lines
   * - The 16-tap bench against the 24-tap ``workload``
       (``make bench-run BENCH=build/taps_probe/bench16
       BENCH_CASES=build/taps_bench/taps24/cases TEST=workload``)
     - failed with 16,908 mismatches, the first in frame 76, where the
       16-tap lane gives its first output and the 24-tap model none yet
   * - The correlator hold removed at 24 and 32 taps (a sed script in the
       build folder that changes ``LIVE > 8`` to ``LIVE > 12``)
     - ``workload``, ``stamps`` and ``reset_lane`` passed, ``main_taps``
       failed at both counts (first mismatches in lane 0, frames 254 and
       261)
   * - ``BENCH_TAPS=40``, and a run name that the generator does not know
     - the goal failed with every run reported as not run, model stopped

The hold probe shows that the workload alone does not reach the hold. The
hold matters only when the early, prompt or late tap lies in a group that the
replica reads in phases 0 to 3 (taps 16 and up at 24 taps, 24 and up at 32).
The workload's main tap 12 is caught in phase 5 at 24 taps and in phase 7 at
32, and only ``main_taps`` moves a main tap to the last taps.

What was not run
~~~~~~~~~~~~~~~~

* The fast grade, at any tap count other than 16.
* Netlists at 24 or 32 taps. Only the RTL was simulated, in Verilator's two
  states, so unknown values at these counts are not checked.
* The design review's LMS, refill and correlator hold cases, which the
  generator does not yet write. ``main_taps`` stands in for the hold.
* Mutants and coverage at 24 and 32 taps.
* Tap counts other than 16, 24, 25 and 32.

A passing run shows that the RTL and the model agree at that tap count. The
model follows the specification's arithmetic, so a reading that both share
would not show here. The restart latency at 24 taps was checked against the
specification's text, and no other figure at these counts has a number in
the specification.
