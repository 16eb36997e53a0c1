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
  ended without an answer. The direct writes of these six entries were
  therefore dead logic at 16 taps. Release 1.2 (commit 7ce143d) generates a
  direct write only for an entry that ``TAPS`` can write, which at 16 taps
  leaves out entries 1, 4, 7, 10, 13 and 16, so this mutant no longer exists.

Release 1.2
-----------

The register clock gates of release 1.2 (commit 7ce143d) rewrote much of the
lane, so both levels have a new draw, and the mutant numbers below are not
those of the sections above. On that RTL, which commit dacff20 still holds,
the check passed its bars at both levels with the eleven runs, and six lane
mutants survived. A twelfth run, ``main_taps``, catches lane 15. No test
within the testbench's rules was found for the other five, nor for the three
survivors of the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - All caught
     - Control caught
     - Surviving, all
     - Surviving, control
   * - lane
     - eleven
     - 26 of 30
     - 18 of 20
     - 13, 15, 23, 26
     - 103, 104
   * - lane
     - twelve, with ``main_taps``
     - 27 of 30
     - 18 of 20
     - 13, 23, 26
     - 103, 104
   * - top
     - eleven
     - 29 of 30
     - 18 of 20
     - 20
     - 99, 103
   * - top
     - twelve, with ``main_taps``
     - 29 of 30
     - 18 of 20
     - 20
     - 99, 104

Each row comes from ``signoff run signoff/NAME.toml --only mutants -j 4`` on
the working tree of commit dacff20 with the new run added, the commit that
adds this section. For the rows of eleven runs the ``+test=main_taps`` entry
was taken out of both design descriptions. Lines and branches were not run.
Sign-off proved lane 91 (control) and top 12, 19 (all) and 90 (control)
equivalent and set top 96 (control) aside, and drew others in their place.
At the top no mutant is first caught by the new run, and the figures do not
change. The top's control mutants drawn after the one set aside came out in
another order in the twelve-run check, so the same ``!sweeping`` mutant is
103 in one row and 104 in the other. A first version of ``main_taps``,
without lane 0's last two changes, gave the same figures at both levels.

Caught by the new run
~~~~~~~~~~~~~~~~~~~~~

The mutants of the lane's draw sit in ``u_lane0``, and before this run lane 0
had main tap 12 in every run. The main taps 1 and 15 of ``latency`` and
``ref_gap`` are those of lanes 1 to 3. ``main_taps`` gives every lane its own
main tap and MU, with its echo on that tap, and then moves lane 0 through
main taps 1, 7, 31 (taken as 15), 0 (taken as 1), 2, 15, 5, 10 and 8 while
the loop runs, with MU 0 in frames 411 to 492. Lane 0's prompt tap is thus
caught in every phase of the replica's read but phase 5, which main tap 12
covers in the other runs. Each ``LANE_CFG`` write reaches the ``clk_dsp``
side early in a frame, and the lane takes it at the next frame start. In
sign-off's bench check (``--only design,bench``) the run takes 0.25 s of the
twelve runs' 5.0 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run and what fails
   * - lane 15
     - ``pcc_lms.sv`` line 210, bit 3 of the phase stuck at 0 in the tap
       number of the replica's read
     - ``main_taps``: in phases 8 to 11 the number of phases 0 to 3 is used,
       which matches no tap, so taps 0 to 7 are never caught as the prompt
       tap. Lane 0's ``corr_prompt`` and ``corr_coef`` keep stale values at
       main taps 1 to 7, and the loop's phase error and lane 0's reference
       power differ from the model. The outputs differ from frame 248 on
       (lane 1 first, 1,342 mismatches), and the run also fails from a start
       of all zeros and of random values.

Still surviving
~~~~~~~~~~~~~~~

The reasons below were worked out from the RTL and the specification and
were not proved by a tool. Sign-off's proofs showed none of these mutants
equivalent, and their logs were not traced further. For lane 26 the proof
reported a difference in its first cycle, from its own start of zeros.

* Lane 13 (``pcc_lms.sv`` line 463, ``update_live[1]`` stuck at 1): the same
  change as lane 12 of the release 1.0 draw, and the reason given for it
  above still holds.
* Lanes 23 and 104 (``pcc_lane.sv`` line 78, the parity's next value
  inverted, and ``frame_start`` inverted as its condition): both give one
  function, in which the parity toggles at every lane clock edge without
  ``frame_start`` and holds at the edge with it. Both parities are 0 while
  ``rst_n`` is asserted, and exactly one of them toggles at every later
  edge, so the mutant's parity is the true one inverted after an odd number
  of edges since the reset. The parity is used only in ``next_index``, which
  compares the parity stored in a queue slot by a Farrow start with the
  parity twelve edges later. The start loads the slot at the edge that ends
  its cycle, and the Farrow's ten-stage and the rotator's three-stage valid
  chains never stall, so ``write_index`` takes the entry at the twelfth edge
  after that, a cycle before the rotated sample arrives. Twelve is even, so
  every comparison and every write is unchanged. A stopped lane clock stops
  the chains and the edge count together, and ``rst_n`` clears the chains and
  the queue pointers with the parity.
* Lane 26 (``pcc_lms.sv`` line 296, ``phase == 4'd11`` inverted in the late
  catch of entry ``TAPS``): at main tap 15 the late sample is ``delay[16]``,
  and the mutant catches it in phases 0 to 10 instead of phase 11. At 16
  taps no start writes entry 16 directly. The shift alone loads it, at the
  edge that ends phase 11, and the main tap register loads at the same edge,
  so the catch of phase 10 holds the value that phase 11 would catch, and the
  filter's ``corr_late`` takes the same value at the frame start. Phase 11
  follows phase 10 in every frame except while a reset lane waits for its
  first ``frame_start``, and the lane drives ``corr_late`` only from the
  third frame start after a reset. ``main_taps`` runs lane 0 at main tap 15
  in frames 411 to 492 and 651 to 732 with valid outputs, and the mutant
  survives it.
* Lane 103 (``pcc_lane.sv`` line 268, ``stage1_valid`` never reset): the
  register is behind the plan gate, which is open while the lane's reset is
  asserted, and its next value is then 0 because ``stage1_held`` is reset.
  The first lane clock edge in reset therefore clears it. Every reset that
  the interface allows has such an edge. In functional mode the lane's
  synchronizer releases ``rst_n`` only at the second ``clk_lane`` edge after
  ``rst_lane_n`` rises, and the lane clock runs through the reset: the lane
  reset command keeps it running through its frame, and ``rst_dsp_n`` opens
  every lane gate. In test mode the lane gates are forced open, and the
  specification (section Frame timing) defines the release by a ``clk_dsp``
  edge at which ``rst_dsp_n`` is low. Only a test-mode pulse of ``rst_dsp_n``
  that falls and rises between two edges would leave the old value, and the
  specification gives no result for such a pulse.
* Top 20 (``pcc_refwin.sv`` line 21, ``write_valid`` of lane 1's window never
  reset): if ``rst_ref_n`` falls between the ``clk_ref`` edge that registers
  a sample for lane 1 and the next edge, the mutant writes that word at the
  next edge instead of dropping it. After that the register follows the
  lane's ``ref_valid``, which is 0 in reset. Before ``loop_valid`` falls the
  lanes read at least two slots behind that word. After the release the
  input locks again with ``S`` at 0, and the window check keeps every read at
  a slot written since the lock, so the word is written again before any
  read can reach its address. No output depends on it.
* Top 99 (``pcc_regs_dsp.sv`` line 395, line 347 in the release 1.0 draw, a
  power read on every operation): the reason given above still holds.
* Top 104 (``pcc_fusion_power.sv`` line 332, ``!sweeping`` stuck at 1 in the
  load of a power read request): a ``POWER_DATA`` read that reaches the
  estimator during the clearing sweep after ``rst_dsp_n`` is answered at once
  with 0 as before, but it also leaves a request pending. That request is
  served in the first cycles after the sweep, and the register engine,
  which no longer waits for a power read, ignores its acknowledge. Only a
  second power read that executes within a few cycles of the sweep's end
  could take that acknowledge, a few ``clk_dsp`` cycles early, and it would
  return the same data, since the sweep has just written 0 to every word and
  the first power window closes more than 128 frames later. The specification
  bounds the completion of such a read but does not fix its cycle, so the
  testbench has no cycle to check, and no run reads ``POWER_DATA`` during the
  sweep.

Release 1.5
-----------

Release 1.5 changes the LMS filter, the Farrow resampler, the rotator, the
lane's own logic, the subtractor (``SAT``), the fusion estimator, the clock
and reset controller and the reset synchronizer, so both levels have a new
draw and the numbers below are not those of the sections above. In the
release runs (runs/release_1_5.rst) both levels passed the bars at both
grades with the twelve runs of their configurations.

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Lines
     - Branches
     - Surviving, all
     - Surviving, control
   * - lane
     - 27 of 30
     - 18 of 20
     - 99.86%
     - 99.52%
     - 10, 12, 26
     - 103, 104
   * - top
     - 29 of 30
     - 16 of 20
     - 99.57%
     - 99.38%
     - 19
     - 100, 104, 105, 106

The fast configurations drew the same mutants and gave the same figures.
Sign-off proved one lane control mutant and two top mutants (all) and one
top control mutant equivalent, set top 97 (control) aside by its rule, and
drew others in their place. Every survivor lies in a unit that this release changed, except top
19 and 100. The testbench is locked in this release, so a survivor that a
better test would catch stays open, with the test that would catch it. The
reasons were worked out from the RTL and the specification and were not
proved by a tool.

* Lane 12 (``pcc_lms.sv`` line 616, ``update_live[1]`` stuck at 1 in the
  write enable) and top 104 (control, ``pcc_lms.sv`` line 311,
  ``update_live[0]`` of lane 1 stuck at 1): the same change as lane 13 of
  the release 1.2 draw on the new coefficient ring. The extra writes fall in
  the phases whose group holds no tap below ``TAPS``. The update's operand
  for such a group is the pad entry 0, three phases earlier, so the step is
  0 and the write puts the due slot's own value into the slot that the turn
  fills with that same value. No better test exists within the
  specification, since the function is unchanged.
* Lanes 26 and 104 (``pcc_lane.sv`` line 78, the parity's next value
  inverted, and ``frame_start`` inverted as its condition): lanes 23 and 104
  of the release 1.2 draw, on the same lines. The queue still takes each
  entry twelve edges after its start, because the Farrow and rotator of
  release 1.5 still deliver a sample 13 cycles after its start, so the
  reason given above still holds.
* Lane 103 (``pcc_lane.sv`` line 268, ``stage1_valid`` never reset): the
  same mutant as in the release 1.2 draw, and the reason above still holds.
* Lane 10 (``pcc_reset_sync.sv`` line 30, ``test_mode`` stuck at 0 at the
  select of the synchronizer's test bypass): in test mode the lane then
  releases its reset two ``clk_lane`` edges after ``rst_lane_n`` rises
  instead of at once. Only ``reset_dsp`` runs in test mode, and the lane's
  reset follows ``rst_dsp_n`` there. The lanes lose their coefficients
  either way, and the two frames that the new grid cuts (765 and 766) are
  not checked, so the late release never reaches a checked output. A run
  that checks each lane's first outputs after a test-mode release, or a
  test-mode reset whose release the lane must see within the first frame,
  would catch it. It stays open.
* Top 19 (``pcc_refwin.sv`` line 21, ``write_valid`` of lane 1's window
  never reset) and top 106 (control, ``pcc_fusion_power.sv`` line 313,
  ``!sweeping`` stuck at 1 in the load of a power read request): top 20 and
  top 104 of the release 1.2 draw, and the reasons above still hold.
* Top 100 (control, ``pcc_regs_dsp.sv`` line 395, a power read on every
  operation): top 99 of the release 1.2 draw, and the reason of the release
  1.0 draw still holds.
* Top 105 (control, ``pcc_fusion_loop.sv`` line 338, ``phase == 4'd7``
  stuck at 0 in the enable of the drift's broadcast register): the lanes
  then see the drift of the seed (``LOOP_DRIFT0``) for as long as the loop
  runs, and not the drift that the loop updates. A lane uses the drift only
  to extrapolate the older samples of a refill (specification, section
  Delay line and refill), so the outputs differ only after a refill that
  starts once the loop's drift has moved away from its seed. Since the
  mutant survives, no run has a refill whose extrapolated positions differ
  with the two drifts in a checked output. A run that restarts a lane after the loop has pulled its drift
  away from ``LOOP_DRIFT0`` by a large integral gain would catch it. It
  stays open.

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, so the draw is release 1.5's. The
top's control mutants came out in another order, and in release 1.6's runs
release 1.5's top 104, 105 and 106 are numbered 103, 104 and 105 (the mutant
``locked_q`` of ``pcc_refin``, caught, moved from 103 to 109). The numbers
below are release 1.5's. The new runs (runs/verification_1_6.rst) catch two of
release 1.5's survivors. The figures are those of the release run
(runs/release_1_6.rst), the same at both grades.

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
   * - lane, release 1.6 (both grades)
     - 27 of 30
     - 19 of 20
     - 10, 12, 26
     - 104
   * - top, release 1.5
     - 29 of 30
     - 16 of 20
     - 19
     - 100, 104, 105, 106
   * - top, release 1.6 (both grades)
     - 29 of 30
     - 17 of 20
     - 19
     - 100, 104, 106

* Lane 103 (``stage1_valid`` never reset) is caught by ``reset_dsp``. With
  its reset lost the register takes its next value at every edge of its
  gate, which is open in reset, and a test-mode pulse of the specification's
  4.2 ns that holds no clock edge leaves lane 0's ``stage1_valid`` at 1, so
  ``out_valid`` rises six frames before the first output that the run
  checks. The pulse across an edge does not catch it.
* Top 105 (the drift's broadcast register held at its seed) is caught by
  ``latency``, whose second part pulls the drift away from ``LOOP_DRIFT0``
  and restarts and resets lanes after it: the first refill after the drift
  has moved differs (frame 1250 of the run).
* Lane 10 (``test_mode`` stuck at 0 at the bypass select of the lane's
  reset synchronizer) still survives, and the test that release 1.5's
  section named does not catch it. In test mode the lane then leaves its
  reset two edges after ``rst_dsp_n`` rises, at the edge that begins phase
  2 of frame 0. A lane out of reset does nothing before its first
  ``frame_start``, at the edge that begins frame 1, but load its
  frame-start registers, which load again at that edge, and the hold
  register of a sample presented in phases 0 and 1 of frame 0, which cannot
  give an output with the history empty after the reset. The late release
  is therefore invisible at every port, also with the shortest pulses. The
  mutant passed ``reset_dsp`` with its new cases in a testbench built on
  sign-off's mutated netlist.
* Lane 12 and top 104, lanes 26 and 104, top 19, top 100 and top 106 keep
  the reasons given above for release 1.5. They were read again against
  the RTL and the new runs; no run of the specification's inputs separates
  them from the design.

These reasons were worked out from the RTL, the specification and
simulation, and were not proved by a tool.

Release 1.7, long-window derivative
-----------------------------------

The derivative's configurations draw their mutants from the derivative's
RTL, which differs from release 1.6's only in the widths and bounds that
follow from ``WINDOW_WORDS`` and in its window wrapper, so the draw is
nearly release 1.6's. The figures are those of sign-off's mutants check of
``pcc_lane_long`` and ``tridymite_pcc_long`` on the derivative's runs in
tests/cases/long, in the release run of commit e7086d0
(runs/release_1_7.rst), and the same in the runs before it. In that release
run the base lane's control survivor that release 1.6 numbered 104 is
numbered 105, because the draw comes from each expression's text and the
window's widths are now written with ``WINDOW_BITS``; it is the same
mutant. The base top's survivors keep release 1.5's numbers 19, 100, 104
and 106.

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Surviving, all
     - Surviving, control
   * - lane, derivative
     - 27 of 30
     - 19 of 20
     - 10, 12, 26
     - 105
   * - top, derivative
     - 29 of 30
     - 17 of 20
     - 19
     - 100, 103, 105

Every survivor is one that the base product has, at the same place in the
RTL, and keeps the reason given above:

* lane 10, ``test_mode`` stuck at 0 at the bypass select of the lane's
  reset synchronizer (release 1.6's lane 10);
* lane 12, ``update_live[1]`` stuck at 1 in the LMS write enable, and top
  103, ``update_live[0]`` stuck at 1 in lane 1's LMS (release 1.6's lane 12
  and top 104 of release 1.5's numbering);
* lanes 26 and 105, the parity's next value inverted and ``frame_start``
  inverted as its condition (release 1.6's lanes 26 and 104);
* top 19, lane 1's window ``write_valid`` never reset;
* top 100, ``op_q == OpReadPower`` stuck at 1 in the power request;
* top 105, ``!sweeping`` stuck at 1 in the power request's load (release
  1.5's top 106).

The derivative's own logic (the tenth address bit, the bound of 1,021 and
``full`` at 1,024 slots) drew no surviving mutant. These reasons were read
from the RTL and the runs, and were not proved by a tool.

Release 1.8, mends of the bridge and the loop
---------------------------------------------

Release 1.8 changes three files of the top (``pcc_apb_regs.sv``,
``pcc_regs_dsp.sv`` and ``pcc_fusion_loop.sv``), so the top's draw comes
from new text. The lanes' RTL and draw are unchanged, but their runs are
written again for the mends (runs/verification_1_8.rst). The figures are
those of sign-off's mutants check in the runs with ``--record`` on commit
2766b6d and in the release run of commit c0c290a (runs/release_1_8.rst).

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Surviving, all
     - Surviving, control
   * - lane, both grades
     - 27 of 30
     - 18 of 20
     - 10, 12, 26
     - 95, 105
   * - lane, derivative
     - 27 of 30
     - 18 of 20
     - 10, 12, 26
     - 95, 105
   * - top, base grade
     - 29 of 30
     - 17 of 20
     - 20
     - 101, 104, 106
   * - top, fast grade and derivative
     - 29 of 30
     - 17 of 20
     - 20
     - 101, 105, 107

The lane's survivors 10, 12, 26 and 105 keep release 1.7's numbers and
reasons. Lane 95 is new (``pcc_lane.sv`` line 78, ``framed`` stuck at 1 in
the load of ``framed``): the lane's phase count runs from the first edge out
of reset instead of resting at 11 until the first ``frame_start``. Release
1.7 caught it after ``rst_dsp_n``, where the loop seeded in phase 8 of frame
0 and its broadcast met lanes that had not yet counted a frame. Release 1.8
seeds in phase 8 of frame 1, after every lane's first ``frame_start``, and
until then the ``clk_dsp`` side holds ENABLE at 0, so nothing that the lane
computes before its first frame is used. After a lane reset the lane's flops
leave reset at the edge that begins phase 11 of ``F - 1`` and the next edge
carries ``frame_start``, so ``framed`` differs in one cycle in which nothing
reads it. A case was built in ``reset_lane`` with lanes 1 and 3 reset at the
frame after a new seed; it passed on the RTL and, with the mutation added by
hand, on the mutant too (a probe in lane 1 showed both loading the same
states at the same edges), so it tells them apart no more than the others
and was not kept. No input that the specification allows is known to
separate this mutant from the design at the ports, which was worked out and
probed at the base grade, not proved.

The top's survivors are the four of release 1.7 under new numbers, and the
base and fast grades number two of them apart because each draws its own
replacements for the mutants set aside by rule:

* top 20, lane 1's window ``write_valid`` never reset (release 1.7's 19);
* top 101, ``op_q == OpReadPower`` stuck at 1 in the power request (100);
* top 104 or 105, ``update_live[0]`` stuck at 1 in lane 1's LMS (103);
* top 106 or 107, ``!sweeping`` stuck at 1 in the power request's load
  (105).

No mutant in the mended logic (the held settings, the settings request, the
taken request and the loop's kept fall of the lock) survived. These reasons
were read from the RTL and the check's notes, and were not proved by a tool.

Release 1.9, owed settings with a waiting access
------------------------------------------------

Release 1.9 changes two files of the top (``pcc_apb_regs.sv`` and
``pcc_regs_dsp.sv``), so the top's draw comes from new text again; the
lanes' draws and survivors are release 1.8's. The figures are those of
sign-off's mutants check in the release run of commit a288646
(runs/release_1_9.rst).

.. list-table::
   :header-rows: 1

   * - Level
     - All caught
     - Control caught
     - Surviving, all
     - Surviving, control
   * - lane, both grades and derivative
     - 27 of 30
     - 18 of 20
     - 10, 12, 26
     - 95, 105
   * - top, base grade
     - 29 of 30
     - 17 of 20
     - 20
     - 100, 103, 105
   * - top, fast grade and derivative
     - 29 of 30
     - 17 of 20
     - 20
     - 100, 104, 106

The top's survivors are release 1.8's four, one number lower in the control
draw: 100 is ``op_q == OpReadPower`` stuck at 1 (release 1.8's 101), 103 or
104 is ``update_live[0]`` stuck at 1 in lane 1's LMS, and 105 or 106 is
``!sweeping`` stuck at 1 in the power request's load. The draw put no
mutant on the settings flag (``hold_copy_q``) or on the copy that it enables;
the bridge's mutants drawn were ``ready_q`` inverted and the acknowledge's
link-down condition stuck at 0, both caught, and survivor 100. The cases of
runs/verification_1_9.rst fail release 1.8's bridge, which sends the flag's
requests apart.
