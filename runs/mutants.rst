Surviving mutants
=================

Sign-off's mutant check draws 30 mutants at each level and 20 control
mutants, and runs the ten testbench runs on each. After the first full
pass, at commit 2c50c49, seven mutants survived every run although both
levels passed the bars (26 of 30 and 14 of 20). Each was read against the
RTL and the specification, and three got better tests at commit fe7b78a.

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Lines
     - Branches
   * - lane, 2c50c49
     - 29 of 30
     - 17 of 20
     - 99.56%
     - 99.12%
   * - lane, fe7b78a
     - 29 of 30
     - 18 of 20
     - 99.56%
     - 99.34%
   * - top, 2c50c49
     - 29 of 30
     - 18 of 20
     - 99.29%
     - 98.72%
   * - top, fe7b78a
     - 30 of 30
     - 19 of 20
     - 99.29%
     - 98.95%
   * - lane, 6dc5052 without ``pending``
     - 28 of 30
     - 19 of 20
     - not run
     - not run
   * - top, 6dc5052 without ``pending``
     - 30 of 30
     - 19 of 20
     - not run
     - not run
   * - lane, release 1.0 (95f4129)
     - 28 of 30
     - 19 of 20
     - 99.85%
     - 99.55%
   * - top, release 1.0 (95f4129)
     - 30 of 30
     - 19 of 20
     - 99.41%
     - 99.07%

The figures of fe7b78a come from ``signoff run --only
lock,design,bench,gatesim,coverage,mutants,record`` on that commit, at both
levels, all passing. The rows of 6dc5052 come from ``signoff run --only
design,bench,mutants -j 4`` at each level on commit 8d202f5 with the
``pending`` register removed from ``pcc_lms.sv``, the content of commit
6dc5052, all passing. The last two rows come from the whole sign-off runs of
release 1.0 (runs/release_1_0.rst), which drew the same mutants. Removing
the register took one site out of the lane's list, so the lane's draw is a
new one: its mutant 12 is the same change as before, lane 99 is now
numbered 98, and mutant 20 is new to the draw. The top's figures and its
survivor are the same as at fe7b78a.

Caught by the new tests
-----------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run and what fails
   * - top 19
     - the ``pclk`` reset synchronizer bypassed in functional mode
     - ``reset_apb``: the read right after the ``presetn`` release completes
       after one ``pclk`` cycle, where the interface description (Where
       requests meet) requires exactly two
   * - top 110
     - lane 1 takes ``LANE_CFG.MU`` in every cycle, not at the frame start
     - ``reset_apb``: lane 1's residuals differ from frame 206 on, since the
       new step size is used a frame early
   * - lane 96
     - the lane's reset synchronizer not bypassed in test mode
     - ``reset_dsp``: lanes 0 and 1 give ``out_valid`` during the
       ``rst_dsp_n`` pulse with ``test_mode`` at 1 (frame 752)

Each new check was run once on a bad input and failed: an expected access
length of three cycles, the test-mode frame grid moved by two cycles, and a
model that applies the step size a frame early.

Removed with the register
-------------------------

Lane 92 (``pcc_lms.sv`` line 56, ``sample_valid`` stuck at 1 in the load of
``pending``) no longer exists. Finding C3 of the design review asked
whether any input loads ``pending``, which was meant to hold a rotated
sample that reaches the delay line before its own frame has started. The
register was never loaded by any input that the interface allows, so it was
removed as dead logic.

The load needs a write whose entry is -1. Only a lane's own sample is
queued with entry -1, and it is started in phase 0, or in phase 8 in the
frames after the first of a refill. The resampler and rotator take exactly
13 lane cycles, so the sample arrives in phase 1 or 9 of the next frame,
after exactly one ``frame_start``, and is written to entry 0. Refilled
samples are queued with entries of 1 and more. The lane's frame count
cannot slip either, because ``frame_start`` comes in phase 11 of every
frame, the gate closes only after the edge that begins phase 11 of a
drained lane, and it opens with the edge that begins phase 0. The input
sample path (``in_valid``, ``cfg_run``) does not reach the delay line at
all, so the phase in which a sample is presented cannot load the register.
This includes sample ``F`` of a restart at frame ``F`` presented in phase 11
of frame ``F - 1``.

A one-off count in a scratch copy of the lane and the testbench confirmed
this in all ten runs with every sample presented in phase 0, 3, 7 (the
testbench's own) and 11. Over these 40 runs of four lanes the register was
loaded 0 times, the lane phase never wrapped without ``frame_start``, and
every direct write of a lane's own sample went to entry 0 in phase 1 or 9.
With phase 11 the lanes took the restart sample at the edge that begins
frame ``F`` at all 84 restarts of ``workload``, and every run still matched
the model bit for bit.

``delay[0]`` now keeps its value at the frame start instead of taking the
never-written ``pending``. The entry is read only in phase 11, after the
frame's own sample has been written to it. In a frame without that sample
the replica is not valid, and the old value moves down a line that a refill
rewrites before any valid read, so no output depends on it. The ten runs
of ``make bench`` gave logs identical to those before the change, and they
also passed with every register starting at all ones and at random values
(``+verilator+rand+reset+1`` and ``+2``).

Still surviving
---------------

No test within the testbench's rules was found for these four, which the
release 1.0 run drew again with the same numbers. The reason
of each was worked out from the RTL and the coverage of the runs, not proved
by a tool.

* Lane 12 (``pcc_lms.sv`` line 347, line 358 before commit 6dc5052, ``update_live[1]`` stuck at 1): the
  extra writes go to the ring slots of taps 16 to 23, which do not exist at
  16 taps, and always add a step of 0, because the step chosen three phases
  earlier is the constant 0 under the same condition. The lane's phase never
  wraps without ``frame_start`` (that branch of ``pcc_lane.sv`` is never
  taken). A non-zero unused slot would still reach no port: the replica
  multiplies it by 0, and the correlator's coefficient is taken only at the
  main tap, which is at most 31.
* Lane 98, numbered 99 before commit 6dc5052 (``pcc_snapshot.sv`` line 64,
  the address loaded when there is no request): the top holds the snapshot address steady from a cycle before
  the request until after the acknowledge, and the lane's clock runs through
  every allowed access, so the address loaded is the same. Only a testbench
  of the lane alone could move the address under a request, and the lane is
  tested where it stands in the top.
* Top 99 (``pcc_regs_dsp.sv`` line 347, a power read on every operation):
  the extra read is answered within about 11 ``clk_dsp`` cycles and ignored
  outside the wait for a power read. The next access needs an APB round trip
  of about 17 cycles or more, so the stale answer never meets a real power
  read, and the estimator's own SRAM accesses go first, so no stored word
  changes.
* Lane 20 of the draw without ``pending``, shown by sign-off as bit 4 of the
  write address of ``u_lms.delay`` inverted (``pcc_lms.sv`` line 66, the
  direct write of ``delay[13]`` sent to entry 29, which does not exist): at
  16 taps nothing is ever written directly to entry 13. A lane's own sample
  goes to entry 0. The two older samples that a refill beginning in frame
  ``F`` starts in frame ``F + a`` land at entries ``3a + 2`` and ``3a + 3``
  (``a`` from 0 to 4), and the newest one, started in frame ``F + 5``, at
  entry 6. Entries 1, 4, 7, 10, 13 and 16 are filled only by the shift. The
  one-off count above saw direct writes at entries 0, 2, 3, 5, 6, 8, 9, 11,
  12, 14 and 15 only. Sign-off's attempt to prove the mutant equivalent
  ended without an answer. The direct writes of these six entries are
  therefore dead logic at 16 taps. They are left in the RTL for now and
  stand here as an open point.
