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

The figures of fe7b78a come from ``signoff run --only
lock,design,bench,gatesim,coverage,mutants,record`` on that commit, at both
levels, all passing.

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

Still surviving
---------------

No test within the testbench's rules was found for these four. The reason
of each was worked out from the RTL and the coverage of the runs, not proved
by a tool.

* Lane 12 (``pcc_lms.sv`` line 358, ``update_live[1]`` stuck at 1): the
  extra writes go to the ring slots of taps 16 to 23, which do not exist at
  16 taps, and always add a step of 0, because the step chosen three phases
  earlier is the constant 0 under the same condition. The lane's phase never
  wraps without ``frame_start`` (that branch of ``pcc_lane.sv`` is never
  taken). A non-zero unused slot would still reach no port: the replica
  multiplies it by 0, and the correlator's coefficient is taken only at the
  main tap, which is at most 31.
* Lane 92 (``pcc_lms.sv`` line 56, ``sample_valid`` stuck at 1 in the
  ``pending`` load): ``pending`` is never written by the design (lines 56
  and 57 are uncovered in every run). Its value enters ``delay[0]`` at the
  frame edge, and that entry is read only in phase 11, after the frame's
  own sample has been written there directly. A refill rewrites the whole
  line before any valid read.
* Lane 99 (``pcc_snapshot.sv`` line 64, the address loaded when there is no
  request): the top holds the snapshot address steady from a cycle before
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
