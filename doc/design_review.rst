Design review
=============

The plan was reviewed against the block implementation specification before
any RTL was written, by working concrete cases through it: budgets across
boundaries and corners, the floorplan's areas, the clock and power plans, and
the design's own hazards. Each finding below names its failing case, its
severity, the fix now in the specification, and the test or run that covers
it. R1 to R15 come from the first review of the plan, S1 to S6 from a second
one, C1 to C3 from a review of the first signed-off layout, F1 to F9 from
the review of the floorplan that replaced it, which had only the requirements
and the new floorplan chapter, H1 to H7 from a reading of release 1.0 as
chip integration would take it, with one clean release run of its sign-off,
P1 to P4 from the review of the release 1.2 power recovery plan, G1 to
G6 from a second review of that plan, which had only the requirements, the
plan and this specification's section on register clock gating, T1 to T5
from the review of the release 1.3 speed-grade plan, V1 to V5 from a
second review of that plan, which had only the requirements and the plan,
E1 to E8 from the review of the release 1.4 and 1.4.1 plan (spare cells
and a metal-only ECO in the lane), which had only the requirements and the
plan, A1 to A4 from the review of the release 1.5 plan (area recovery
re-spin), which had only the requirements and the plan, B1 to B9 from the
review of the release 1.6 plan (verification closure on release 1.5's
layout), and M1 to M4 and Q1 to Q7 from the review of release 1.5's
microarchitecture changes, which had only this specification, the interface
description and the change descriptions of the area record (runs/area_recovery.rst),
and worked its cases at 16, 24 and 32 taps. That review found no serious
fault. L1 to L7 come from the review of the release 1.7 plan (the long-window
derivative), which had only the requirements and the plan; the figures of
its first draft had been checked against the kit's views before (L1, L2).
D1 to D3 come from a reading of release 1.7's RTL around the resets and the
bridge, each worked cycle by cycle. Its questions (Q) were answered from the
RTL and the model. D4 comes from the same kind of reading of release 1.8's
bridge. A run named here is a testbench run (``+test=NAME``, data in
``tests/cases/NAME/``), a model self-test (``make model-test``), a flow or
script run, or a sign-off check. The status of each test is in the README's
table of results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The window read position had no fixed relation to the write count.
       With the reference starting 1 ms after reset the read trailed the
       write by 128 samples, a reset of one domain alone moved the lag for
       good, and a paused carrier shifted its own count.
     - serious
     - One slot count in the top's reference input is every lane's write
       address. The loop seeds from that count, crossed on the ungated
       ``clk_dsp``, minus ``LOOP_LAG``, at loop start and after either reset
       alone. The seed is readable.
     - ``ref_gap`` (late reference, 37-sample gap), ``reset_ref``,
       ``reset_dsp``, each bit-exact to the model with the seeds checked in
       ``LOOP_SEED`` and ``LOOP_SEED_FRAME``
   * - R2
     - SRAM words that were never written reached the SNR weights and the
       resampler. From an all-ones start each unwritten power word reads
       4.29e9 against a largest real sum of 2^30.
     - serious
     - A 256-cycle clearing sweep of both power SRAMs after ``rst_dsp_n`` and
       a fill count per lane. A lane's output stays invalid and its update
       off until the whole read span passes the window check.
     - sign-off's gate-level runs from three random starts and an all-ones
       start at both levels, and the four-state run with the SRAM models
       starting unknown (``make check-xstate``), which saw no unknown output
       once the window and history were valid
   * - R3
     - An APB access to a stopped or reset lane hung the bus, a one-cycle
       ``out_valid`` could freeze high when the gate closed, and a stopped
       lane could not count its discarded samples.
     - serious
     - The ``clk_dsp`` side of the bridge answers an access to a stopped,
       stopping or reset lane at once with PSLVERR and data 0. Settings are
       levels in the top. A stop waits for the lane's ``stat_idle``. Discards
       are counted in the top.
     - ``apb`` (PSLVERR within 16 ``pclk`` cycles, a read in the frame before a
       stop), ``reset_dsp`` (a read pending at ``rst_dsp_n``), the
       testbench's check that ``out_valid`` is 0 in every cycle of a stopped
       lane, ``LANE_DISCARD`` against the samples sent in ``workload``
   * - R4
     - A scan shift reset the lanes through the soft-reset flop, because
       only the synchronizers were bypassed in ``shift``.
     - serious
     - The test-mode mux sits after the AND (``rst_lane_n`` is ``rst_dsp_n``
       when ``test_mode`` is 1), and every reset that passes through logic is
       treated alike. The lane reset is a command, so no soft-reset flop
       stays low.
     - the scan shift simulation through all 20 chains (``make check-scan``)
       and the netlist query that every asynchronous reset pin traces to a
       reset port under ``test_mode`` = 1 (``make check-resets``), both
       passing on the routed netlists
   * - R5
     - A standard LMS does not fit in a 12-cycle frame: the last replica
       product, the residual and the first update of one sample need 13
       cycles.
     - serious
     - A delayed LMS. The replica of sample ``n`` uses the updates up to the
       residual of ``n - 2``, each tap updated six phases after its replica
       read.
     - the schedule in the specification for 16, 24 and 32 taps,
       ``workload`` with ``cycles_per_sample`` of 12 and bit-exact residuals
   * - R6
     - Five synchronizers on ``rst_ref_n`` could let one lane's window leave
       reset a ``clk_ref`` cycle late and stay a sample behind.
     - serious
     - ``rst_ref_n`` is synchronized once in the top, whose register drives
       every lane. The write address comes from the common slot count.
     - ``reset_ref`` with the release swept across one ``clk_ref`` period,
       all lanes bit-exact; the netlist query that each lane's
       ``rst_ref_n`` pin is driven by one ``clk_ref`` register, the
       reference input's synchronizer (``make check-resets``)
   * - R7
     - The south end of a 170 um spine could not hold both 256x32 SRAMs, the
       register file, the bridge and lane 3's correlators.
     - serious
     - A spine of about 250 um, one SRAM upright opposite lane 2 and one
       opposite lane 3. Global routing ran 335 tracks short over the upright
       SRAM opposite lane 2, so both stood in a strip below lane 3 until C1
       moved them into a spine of 320 um, in the gaps between the lanes' east
       pins.
     - the top's floorplan and global placement with density and overflow
       for each spine segment, the global route of both variants
       (runs/layout_first_pass.rst), and ``signoff run --early`` on the top
   * - R8
     - The loop table needed at least 24 multipliers, more than the top's
       12,000 cells allow.
     - serious
     - Eleven shared multipliers and a budget of 20 cycles that counts to the
       frame start at which the lanes take the state.
     - synthesis of ``pcc_fusion`` alone with cells and multipliers by module,
       and ``latency`` printing ``loop_latency_cycles``
   * - R9
     - A lane sized for 52% from the synthesized area reads 57 to 59% after
       repair.
     - serious
     - The core is sized as (1.2 x synthesized cell area + 230,370 um2) /
       0.52 and corrected from the measured placement.
     - the utilization script at global placement and on the routed lane,
       where the cells had grown by 1.20 (50.3% and 52.0% on the first
       layout, 50.28% and 51.94% in release 1.0)
   * - R10
     - ``TAPS`` cannot trim the cell count as planned: 16 to 24 taps change
       only storage, and 25 taps add a third multiply-accumulate pair.
     - serious
     - ``TAPS`` is set within 16 to 32 from the first synthesis. If the count
       is still off, the planned size is corrected in the specification.
     - lane syntheses at 16, 24 and 25 taps, recorded in ``runs/``
   * - R11
     - The loop budget ended mid-frame, and a position read across an update
       could be torn (100.9990 then 102.0005 read as 100.0005).
     - minor
     - The lanes register position and phase, integer and fraction together,
       with ``frame_start``. The budget counts to that edge.
     - ``latency`` (a step in lane 0, its effect in lane 1)
   * - R12
     - A write-count synchronizer on a gated lane clock was stale after a
       restart.
     - minor
     - The count crosses on the ungated ``clk_dsp`` in the top.
     - ``workload`` with stops of 1, 10, 100 and 600 frames, no window error,
       valid output within 16 frames
   * - R13
     - The lane's clock and reset pins on the west edge, 1,110 um from the
       gate, gave 0.69 ns of slew against a 150 ps limit.
     - minor
     - Clock and reset pins on the east edge, beside the gate.
     - the insertion and skew script, with latency and slew at each
       ``clk_lane`` pin (``make measure-clocks``)
   * - R14
     - The locked cell ceilings are twice the estimates.
     - minor
     - None. The ceilings allow for synthesis settings. The size is held by
       the 52% utilization, the outline and the placed count against 84,000.
     - ``signoff run --only size`` at both levels, the counts in the README
   * - R15
     - A late frame stamp and a reset with stamps pending were undefined.
     - minor
     - A passed stamp acts in the next schedulable frame and sets a
       ``LATE_STATUS`` bit. ``rst_dsp_n`` clears pending commands.
     - ``stamps``
   * - S1
     - The loop's error took the sign of each lane's echo phase: with
       ``h = -1`` the delay loop ran away, with ``h = j`` it saw nothing, and
       lanes at +1 and -1 cancelled.
     - serious
     - Each lane sends its main tap's coefficient, and the estimator
       multiplies both correlations by its conjugate before weighting. The
       two products fit in the correlator multipliers, and the residual now
       leaves the lane in phase 4, so the budget is 20 cycles.
     - model self-test of the error sign for echo phases +1, -1, +j and -j;
       ``workload`` with lanes at different echo phases, bit-exact
   * - S2
     - A carrier that paused left old words in its window, which the lane
       filtered and subtracted as echo.
     - serious
     - In every carrier's turn the reference input writes its window word,
       0 when the carrier has no valid sample.
     - ``ref_gap`` (37-sample gap in carrier 1) bit-exact, and a model
       self-test that the paused samples add nothing to the replica
   * - S3
     - Lane port timing took no account of the neighbours' clock latency, so
       a short tree could pass hold here and fail at the neighbours.
     - serious
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival``). The mean ``clk_dsp`` insertion delay at the
       port registers is held between 4.4 ns and the 5.1 ns ceiling, so that
       a neighbour planned for 5.1 ns stays within the 0.7 ns skew of the
       domain.
     - sign-off's port budget and skew checks; the insertion script against
       both bounds (``make measure-clocks``); flat timing of the top with
       its four routed lanes (``make check-flat-timing``)
   * - S4
     - The slot count was not aligned to the carrier rotation, so lanes could
       differ by one sample depending on where ``rst_ref_n`` was released.
     - serious
     - The reference input locks on the first valid sample, takes the
       rotation from its carrier, and advances the slot count after carrier
       3's turn.
     - ``reset_ref`` with the first valid sample on carriers 2, 1 and 3
   * - S5
     - The 32-bit frame counter wraps after 447 s, and a stamp across the
       wrap acted about 1,000 frames early.
     - serious
     - Stamps are compared by the signed 32-bit difference, with a lead of
       less than 2^31 frames. ``FRAME_COUNT`` can be loaded for the test.
     - ``stamps`` with the counter loaded near 2^32, and a model self-test
   * - S6
     - A restarted lane lacked the samples to refill its delay line within 16
       samples, and the older positions and phases were never defined.
     - serious
     - The loop broadcasts drift and frequency too. A restart refills the
       history from positions and phases extrapolated back from the restart
       frame, two refill samples per frame beside the current one.
     - ``workload`` (``restart_latency_samples``, bit-exact after every
       restart) and model self-tests of the refill positions and of the
       latency at 24 and 32 taps
   * - C1
     - The die was 1,440.48 x 5,515.02 um, 3.83 times as tall as wide, and the
       top's SRAMs stood in a strip below lane 3, about 2.7 mm from the middle
       of the spine, which also lengthened every full-height net.
     - serious
     - The lane became 1,262.88 x 1,190.70 um at the same core area and the
       spine 320.16 um wide, so the die is 1,623.36 x 4,864.86 um (3.00:1).
       Both SRAMs stand upright in the spine, in the gaps between the east
       pins of lanes 0 and 1 and of lanes 2 and 3, chosen from the spine's
       north-south traffic and the global routes of other places.
     - runs/floorplan_spine.rst; the floorplan check in CI, which holds the
       aspect ratio to 2.7 to 3.3 and every top SRAM in the spine and fails
       on ``tests/cases/floorplan_bad_top.tcl``; the whole sign-off
   * - C2
     - In ``shift`` the reset ports reached every reset pin directly, and both
       shift constraint files cut their hold, so no reset pin had a removal
       check in that mode at either level.
     - serious
     - In ``shift`` each reset port has input delays on the clock of the flops
       that it resets, as the scan ports do. A flow stage after the clock tree
       repairs hold against the shift constraints. Sign-off had read -0.063 ns
       of removal at the top's reset synchronizer before that stage, and
       release 1.0 has +0.098 ns at the top and +0.087 ns in the lane.
     - sign-off's slack check, recovery and removal in both modes at every
       corner (runs/excerpts/recovery_removal_*.txt)
   * - C3
     - The lane filter's ``pending`` register was loaded in no run, and a
       mutant of its load survived.
     - minor
     - No input that the interface allows writes delay entry -1, also a
       sample presented in phase 11 before a restart, so the register was
       dead logic and was removed.
     - every bench run with byte-identical logs; runs/mutants.rst
   * - F1
     - The trunk from the ``clk_dsp`` root to the farthest lane's gate is
       about 2.2 mm, which at the plan's 1.5 ns per 1,000 um of spine wire
       leaves no room under 5.1 ns if a lane takes its full share of 3.0 ns.
     - serious, does not hold as stated
     - The limit on the top's part is 5.1 ns less the lane's measured share,
       not less 3.0 ns. The lane's own tree takes under 1 ns, and the clock
       tree script adds trunk delay when the total falls short of 4.4 ns.
       The clock wire is a buffered tree on the upper layers, not the spine's
       logic route that the 1.5 ns figure budgets.
     - ``make measure-clocks`` in the release 1.0 run: ``clk_dsp`` reaches
       the ``clk_lane`` pins in 3.715 to 3.767 ns and every flop and SRAM in
       4.358 to 4.561 ns, with a lane share of 0.682 to 0.795 ns (slow
       corner); sign-off's clock and port budget checks
   * - F2
     - The reference SRAM stands between lanes 2 and 3, where the free spine
       carries 830 to 870 nets, and its bus to the power unit runs over 2 mm.
     - minor
     - The traffic was measured again on the layout as built: beside that
       SRAM at most 690 nets on 1,003 tracks, with no overflow. The bus
       is timed by sign-off, and its path meets setup.
     - runs/floorplan_spine.rst; sign-off's slack check
   * - F3
     - The west-pin budgets assume that each lane's mean clock arrival is
       within 0.25 ns of the block's, which no check bounds.
     - minor
     - Flat timing of the top with its four routed lanes times the west
       ports through the real arrivals of each lane.
     - ``make check-flat-timing``, both modes, slow and fast corners
   * - F4
     - The drop limits were given in millivolts at 1.20 V, while the block is
       specified at the slow corner's 1.08 V.
     - minor
     - The limits are shares of the supply at the corner of the analysis,
       the typical corner in sign-off, and the floorplan description gives
       the millivolts at both voltages.
     - sign-off's ir check at each level
   * - F5
     - The pin band was said to give nine tracks a layer for every pin.
     - minor
     - Corrected to about four and a half a layer, nine over the two pin
       layers.
     - the floorplan check's pin sides; sign-off's routing check
   * - F6
     - The lane's least core height was said to bind below about 81,000 um2
       of cells, where it binds below about 171,000 um2.
     - minor
     - Corrected.
     - none needed, the floor does not bind at 443,394 um2
   * - F7
     - Lanes are moved onto the row grid, so the channels are not all
       20.16 um.
     - minor
     - The floorplan description gives the channels as built: 18.90, 18.90
       and 22.68 um, each within 25 um, with three or four rows.
     - the floorplan check (``lanes``, ``keep_outs``)
   * - F8
     - Straps 18.9 um apart need not cross a 38.83 um supply band twice.
     - minor
     - The claim was replaced by what holds: at least one strap lies wholly
       over each band, and every SRAM supply pin shape carries a strap via.
     - the floorplan check (``sram_supply_pins``); sign-off's grid check
   * - F9
     - The loop's 24 cycles have no budget for the new distances, and lanes
       at different distances might take the update in different cycles.
     - minor, does not hold
     - The pipeline is fixed in the RTL, so distance costs no cycle, only
       setup slack, and every lane registers the broadcast at the same frame
       phase.
     - ``latency`` (``loop_latency_cycles`` of 20); sign-off's slack check
   * - H1
     - Every timing view was written on the layout tool's own extraction at
       nominal RC, while sign-off extracts with scaled capacitance (1.12 slow,
       0.88 fast). Flat timing gave +0.053 ns of hold into ``u_lane0`` where
       the top's sign-off on the lane's view gave +0.087 ns, and the views
       were up to 178 ps optimistic against flat timing.
     - serious
     - A flow stage extracts each routed level as sign-off does and scales
       it by corner, and every view, the hand-off SPEF and constraints, and
       the views' comparison read those files. The top was rebuilt on the new
       lane views.
     - ``make check-parasitics`` (equal to sign-off's SPEF), ``make
       check-views`` (every port and lane pin within 5 ps of flat timing,
       both modes, slow and fast), each with its failing case;
       runs/view_timing.rst
   * - H2
     - Both levels' drop was computed with every top strap fed, which says
       nothing about the chip (0.086% at the top, 0.063% in the lane).
     - serious
     - The lane is fed where the top's TopMetal2 straps land on its pins, and
       the top from a 200 um bump array, a feed that the integration notes
       require of the chip. The strap ends alone are run as the alternative,
       and the north and south edges alone are shown not to serve. No grid
       repair was needed.
     - sign-off's ir check at both levels, ``make ir-feed-edge`` and ``make
       ir-feed-north-south``, ``make check-feed`` with its failing case;
       runs/ir_feed.rst
   * - H3
     - The flow still built the strip floorplan of the spine SRAMs as a
       variant.
     - minor
     - The strip path was removed from the flow and the Makefile. Its
       history stays in runs/floorplan_spine.rst.
     - the floorplan check of the top (``spine_srams``)
   * - H4
     - The plan puts the loop at mid-height, and the placer put it and the
       bridge in the south half.
     - minor
     - The broadcast paths were read. Lane 0, the farthest, keeps +1.928 ns
       of setup, twice the top's worst, so the loop stays where the placer
       puts it, and the floorplan description gives the built placement.
     - ``make broadcast-paths`` with its failing case
   * - H5
     - The sign-off configuration gave every ``scan_*`` port 3.5 ns in
       ``func``, while the constraints budget the ``clk_ref`` chains at
       11 ns and the ``pclk`` chain at 9 ns (13 ns for the lane's
       ``clk_ref`` chain).
     - minor
     - Both configurations state the budgets by the domain of each chain.
     - sign-off's sdc check at both levels
   * - H6
     - The lane clock pulse check ran on the RTL with the gate cell's model
       only.
     - minor
     - The enable checks of the four latch-based lane gates are reported
       from sign-off's timing at the slow and fast corners, the smallest
       +0.802 ns of hold, which with the latch rules out a short pulse.
     - ``make gate-slack`` (every gate from release 1.2) with its failing
       cases; runs/stop_restart.rst
   * - H7
     - The lane's outline was derived from the synthesized area on every run
       and lay 456 um2 under its goal, so added cells would move the outline
       that the top was built against.
     - minor
     - The lane's outline is the fixed figure of the specification's section
       Outline, and the utilization is held to 52% against it.
     - the floorplan check (``outline``, ``utilization``) with its failing
       case, ``make measure-utilization``
   * - P1
     - The power goals rested on gating every enabled register. The input
       hold register (any phase), the Horner accumulator (three loads a
       frame) and the window-sample and rotator registers (two loads in a
       refill frame) fall outside a once-a-frame rule, which left about
       22.0 mW against a lane goal of 22.0 mW, and the block goal had no
       estimate for the top.
     - serious
     - Goals of 22.5 mW a lane and 115.0 mW for the block, 20% below
       release 1.1. Banks are admitted with at least 8 flops and an enable
       active in at most 3 of the 12 cycles of a frame, each enable timed
       from its source, after a bank-by-bank estimate from the release 1.1
       netlists and workload activity.
     - runs/power_recovery.rst (estimate and result); sign-off's power goal
       at both levels
   * - P2
     - The four-state argument for the gate latches was wrong in detail. A
       clock that starts high leaves every gate output unknown for its first
       high phase, and an enable decoded from the reset frame phase is 1,
       not 0, during reset.
     - minor
     - Every enable is known during reset, and gate outputs are judged from
       each clock's first falling edge.
     - ``make check-gate-xstate`` (clocks starting low and high) with its
       failing case
   * - P3
     - The fixed testbench seemed unable to carry the reference-loss run,
       whose test change was a patch.
     - minor
     - The patch changed only the model, which writes the ten runs
       unchanged and adds ``ref_lost``. The bit and its run are part of the
       RTL, the model and both designs' run lists.
     - sign-off's lock check of tb/ and the ten runs; ``ref_lost`` in the
       bench from a clean checkout
   * - P4
     - The plan said that the 32-bit frame counter never wraps. At 9.6 M
       frames a second it wraps after 447 s.
     - minor
     - The plan's statement is corrected. The design already compares
       stamps by the sign of the 32-bit difference.
     - ``stamps``, unchanged
   * - G1
     - Gating removes only a holding register's clock-pin energy, about
       2.4 uW a flop at 115.2 MHz, not the average register power of
       4.9 uW. Gating every enabled register would then save about 5 mW a
       lane against the 5.71 mW needed.
     - serious
     - The estimate takes each flop's own power from the release 1.1
       workload run. Output and correlator registers that are loaded in
       one cycle of a frame and cleared in the next, with no load enable,
       are gated as well (enable: load or clear), and the SRAM wrappers'
       read registers are gated by the read.
     - runs/power_recovery.rst; sign-off's power at both levels
   * - G2
     - The admission rule was undefined for refill frames and for the
       ``pclk`` and ``clk_ref`` domains, and the input hold register was
       excluded by name although its duty passes the rule.
     - minor
     - Duty is the mean over the workload run of the bank's own clock, and
       the estimate gives each bank's source. The input hold register is
       gated with the rest.
     - runs/power_recovery.rst
   * - G3
     - An enable that comes through an unreset synchronizer is unknown for
       two or three cycles after the first low phase.
     - minor
     - Every gate whose bank has a reset also opens while its domain's
       reset is asserted, so the enable is known in reset and an event
       simulator resets the bank when the reset starts low.
     - ``make check-gate-xstate``; sign-off's gate-level runs from random
       starts
   * - G4
     - Removing the enable multiplexers moves the lane's routed utilization
       more than one point, so the outline changes.
     - minor
     - The outline was derived again by the rule of the specification's
       section Outline, and the top's followed.
     - ``make measure-utilization``; the floorplan checks of both levels
   * - G5
     - The fixed runs compare outputs only, and equivalence compares the
       gated netlist with the gated RTL, so an enable that loads in a wrong
       cycle that no run checks would pass.
     - minor
     - The gated RTL runs beside the ungated RTL of release 1.1 in every
       run, and every gated register, every lane port and every top output
       is compared at every clock edge.
     - ``make check-lockstep`` with its failing case
   * - G6
     - The pulse and enable-slack checks covered only the four lane gates.
     - minor
     - The enable checks are reported at every gate of both levels in both
       modes at the slow and fast corners. With the latch, met checks rule
       out a cut pulse at a register gate, as H6 argues for the lane gates.
       The lane clock pulse check still runs over every stop and restart of
       the workload. No pulse check runs on the register gates' outputs.
     - ``make gate-slack`` with its failing cases; ``make
       check-lane-clock``
   * - T1
     - The fusion loop has no spare cycle: a register in lane 1's
       correlator products delivers the last product a cycle late, the
       update misses the lanes' take phase and waits a frame (32 cycles
       against 24), and every fixed run changes.
     - serious
     - No register is added on the loop. Lane 1's correlator paths are
       closed by placement and sizing on the layout built against the fast
       grade (worst correlator path +0.43 ns at the fast grade).
     - ``+test=latency`` (20 cycles) at both grades; the twelve fixed runs;
       ``make check-lockstep``
   * - T2
     - The register file's status response fails by -0.64 ns at the fast
       grade on release 1.2's layout; a pipeline register would move the
       APB completion a pclk cycle in about 39% of accesses.
     - serious
     - Closed by placement and sizing on the layout built against the fast
       grade, so the response keeps its cycle and its sampling cycle. An
       RTL variant that samples most status one clk_dsp cycle earlier was
       built and timed (response +1.30 ns) and not taken, because it changes
       read data against release 1.2 (runs/speed_grade.rst).
     - ``+test=apb``; ``make check-lockstep`` (APB by transaction); fast
       sign-off timing
   * - T3
     - Sign-off's default allows 1.5 times the ``cells`` figure.
     - serious
     - The fast limits hold synthesized cells to the figure itself.
     - sign-off's size check in both fast configurations
   * - T4
     - Fast-grade power judged on base-grade activity is about 11% low.
     - serious
     - The fast configurations run the bench at 7.716 ns. The fixed runs'
       events are timed in ns for 8.6805 ns and fail at 7.716 ns, so the
       model times ten of the twelve runs at the fast period
       (``tests/cases/fast``); reset_lane and apb cannot be timed there by
       the model and run at the base grade only.
     - sign-off's bench and power in the fast configurations
   * - T5
     - Neither grade's limits hold ``power_mw``.
     - serious
     - The goals stand in the project's configurations: 22.5 and 115.0 mW
       (base), 25.3 and 129.3 mW (fast), set before the first whole run.
     - sign-off's goals in all four configurations
   * - V1
     - An arithmetic stage that no unit absorbs moves the residual on
       ``corr_*`` a cycle, misses the shared multiplier slots and the take
       phase, and the loop latency becomes 31 cycles.
     - serious
     - No lane or top port moves. The lane's register splits were built and
       kept every port cycle-exact, but were not taken (runs/speed_grade.rst);
       the LMS, whose every multiply slot is used at 24 taps, has no room.
     - ``+test=latency``; ``make check-lockstep`` (every port at every edge)
   * - V2
     - Registering status in the spine while the response keeps its cycle
       samples status a cycle earlier, so a read in the cycle where a count
       changes returns the old value, which the lockstep's APB comparison
       fails.
     - serious
     - The response and its sampling are left as in release 1.2 (T2).
     - ``make check-lockstep``; ``+test=apb``
   * - V3
     - A gate enable decoded a cycle early from a register that a soft lane
       reset clears drops the load of the loop state when the reset ends on
       the take phase.
     - serious
     - No enable is moved: every gate's enable meets at the fast grade with
       more than 0.98 ns of setup slack on the new layout.
     - ``make gate-slack CHECK_GRADE=fast``; ``+test=reset_lane``
   * - V4
     - The late clock of the window SRAM's read register can break hold into
       it from the scan chain in shift.
     - minor
     - The read register's clock buffer is inserted before the tree's hold
       repair, which repairs both modes at both corners.
     - sign-off's hold in shift at the fast corner; ``make check-scan``
   * - V5
     - The plan's fast lane budgets (3.98 and 3.18 ns) leave out OCV, so a
       lane signed off alone on them could fail at the top.
     - minor
     - The lane's own budgets are given in ns from the top's (doc/floorplan.rst),
       the same at both grades, and flat timing checks the west ports with
       both levels routed.
     - ``make check-flat-timing`` at both grades
   * - E1
     - Release 1.4 read as built on RTL before release 1.3, so the fast-grade
       failures of release 1.2's layouts would return.
     - reported serious; no fault
     - Release 1.4's RTL is release 1.2's and 1.3's (7ce143d); the ECO's slack
       figures come from release 1.4's own routed lane.
     - release 1.4's fast configurations; the ECO's read-first record
       (runs/eco_1_4_1.rst)
   * - E2
     - Synthesis can fold ``sat12`` into the output bits, so the overflow
       conditions need not exist as nets, and rebuilding the flag from the
       difference's upper bits needs more gates than a cluster holds.
     - serious
     - ``scripts/eco_trace.py`` simulates the output register's input logic
       of release 1.4's netlist and lists every net that carries an
       overflow condition or its complement; the plan builds the flag from
       them (four gates of one cluster).
     - ``make eco-read-first``; the proof of the ECO netlist against the
       patched RTL
   * - E3
     - The flag's net to the snapshot SRAM's data input 24 is long, over the
       slew and load limits if driven by the flop alone, and at antenna risk
       at the pin.
     - serious
     - The net is driven through the clusters' buffers wherever more than
       350 um of it is left, and a cluster's diode is on the pin's net; the
       rerouted-net goal counts every leg.
     - sign-off's electrical and antenna checks in ``pcc_lane_eco`` and
       ``pcc_lane_eco_fast``
   * - E4
     - A mask check against a rebuilt release 1.4 would pass a difference
       that a tool change put into both.
     - serious
     - ``scripts/base_layers.py`` digests each base layer of each level's
       flattened GDS; the digest of release 1.4 is committed in
       runs/base_layers/, and both the rebuilt release 1.4 and release 1.4.1
       are compared with it.
     - ``make check-base-layers`` for both releases in ``make signoff``;
       ``make check-base-layers-case`` (a flop moved by one site)
   * - E5
     - The layout database refuses to connect a pin of a dont_touch
       instance.
     - minor
     - Every spare is dont_touch; the ECO clears it on exactly the spares it
       uses, and the flow checks after every stage from detailed placement
       on that every spare is in place and tied.
     - ``check_spares`` in every stage; ``make check-spares-case``; the
       floorplan and scan check on the routed levels
   * - E6
     - Spares known by name alone are misread after the first ECO, since a
       used spare keeps its name.
     - minor
     - A spare is free while every input is on its cluster's tie nets; the
       ECO writes reports/spares_used.tsv, the map from used spares to RTL
       signals, which the checks and the proof read.
     - ``make check-scan-spares-case``, ``make check-floorplan-spares-cases``;
       the floorplan and scan checks on release 1.4.1
   * - E7
     - The output bank's clock leaves may all be full.
     - minor
     - The plan reads the leaf loads first; with all three leaves at eight
       loads the flop takes the net above the leaf buffers, and its earlier
       clock is counted in the flag's timing, with three spare gates of
       delay before the SRAM.
     - ``make eco-read-first``; the lane's ECO timing at both grades
   * - E8
     - The spare area and the outline were not derived from measured
       figures.
     - minor
     - The lane's outline comes from release 1.3's routed area and the
       measured spares (doc/floorplan.rst), checked against the die-area
       goals before the first run.
     - the utilization measurement and the die-area goals at release 1.4
   * - A1
     - The lockstep reference, built from release 1.4.1's rtl/ alone, writes
       ``SNAP_DATA`` bit 24 as 0, since the flag was a patch in eco/; the
       top's twelve runs would then pass without comparing ``SAT``.
     - serious
     - The reference is release 1.4.1's rtl/ with that commit's SAT patch
       applied, the runs are an explicit list of all thirteen at both
       grades, every port is compared at every edge and APB by transaction.
     - ``make check-lockstep`` at both grades; its planted case, release
       1.4's unpatched RTL as reference, fails on exactly the 44
       ``SNAP_DATA`` reads with ``SAT`` set
   * - A2
     - A shared multiplier has no idle phase to use: in a refill frame the
       Farrow and the rotator run three times, and at 24 and 32 taps no LMS
       phase is idle.
     - serious
     - A shared multiplier is admitted only with a phase table for normal
       and refill frames at 16, 24 and 32 taps inside the fixed schedule,
       and is otherwise dropped.
     - the phase tables in runs/area_recovery.rst; ``make bench-all`` and the
       lockstep runs at 16 taps; ``make synth-taps`` at 24 and 32 taps
   * - A3
     - The top's 10% had no estimate behind it; the correlators, about
       176,000 um2, gain nothing from three-multiplication products or
       sharing.
     - minor
     - Each level's saving is estimated by unit before the first RTL edit;
       the top's comes from the rest of the estimator, the register file,
       the clock and reset controller and the multipliers' structure.
     - the estimate table in runs/area_recovery.rst; ``make check-area``
       against the release 1.5 area goals
   * - A4
     - The planned die-area goals equal the locked ceilings.
     - minor
     - Each level's configurations add a die-area goal at the new
       derivation (doc/floorplan.rst) beside the locked ceilings, which
       stay.
     - the die-area goals in the release 1.5 sign-off runs
   * - B1
     - A fault that a new case finds would blind the run's later checks, the
       mutant check and coverage, since every configuration already has
       twelve runs and a new case merges into one of them.
     - serious
     - Each new case follows its run's present checks, behind a release of
       ``rst_dsp_n`` and a fresh start of the model; the earlier part of
       each run is unchanged (latency, reset_dsp, reset_lane, stamps, apb,
       main_taps). No new case failed on release 1.5's RTL, so no item
       stands pending.
     - runs/verification_1_6.rst; ``make check-drift-cases`` (the present
       checks of ``latency`` stay judged under a planted drift fault)
   * - B2
     - A fault at 24 or 32 taps, in the full ring or in the correlator hold
       that only ``TAPS > 8 M`` builds, had no run.
     - serious
     - ``make bench-taps`` builds the bench at 24 and 32 taps and runs
       workload, stamps, reset_lane and main_taps (which holds the review's
       LMS and hold cases) against the model at the same count. All pass,
       so no RTL change and no narrower range.
     - ``make bench-taps``, ``make bench-taps-case`` (a full-ring slot one
       off fails the workload at 24 taps)
   * - B3
     - The top's ``shift`` sign-off read the lane's functional view, without
       the reset paths through the test-mode bypass and the removal check at
       ``rst_lane_n``.
     - serious
     - Views per mode and corner, and a view of both modes whose arcs are
       conditioned on ``test_mode``, which the top's sign-off reads
       (runs/mode_views.rst). Recovery and removal tabulated by reset pin
       class in both modes, at both corners and grades; no miss.
     - ``make handoff``, ``make check-mode-views``, ``make reset-timing``
       and their planted cases; runs/excerpts/reset_timing.txt
   * - B4
     - The test-mode reset case had no expected outcome.
     - serious
     - The specification states the minimum ``rst_dsp_n`` pulse in test
       mode (4.2 ns) and that every lane leaves it with the top, in frame 0,
       phase 0; the model follows. reset_dsp gives two such pulses with
       ``scan_en`` at 0 and checks each lane's first ``out_valid``.
     - reset_dsp; ``make bench-cases`` (a release one edge late fails it)
   * - B5
     - CI could not hold mutants at both grades and for ECO configurations.
     - serious
     - CI runs both levels' bench, mutants and coverage at the base grade
       side by side; the fast grade's mutants run in ``make signoff``.
     - the CI time measured on a clean clone: 590 s (runs/release_1_6.rst)
   * - B6
     - A falling echo delay would trip the window guard before the drift
       refills are exercised.
     - minor
     - The drift case's echo delay rises by 1/32 sample a frame, inside the
       window's reach for the run's 1,500 frames.
     - latency: ``drift_end`` -2067 and ``drift_refills`` 8 at the base
       grade
   * - B7
     - The witness replay had no branch for a witness that does not
       reproduce from reset.
     - minor
     - The whole assignment, start state and memory outputs included, is
       replayed on both designs, and the proof is constrained and run again
       (runs/area_recovery.rst, section Release 1.6).
     - ``make witness-replay`` and the constrained proof's verdict
   * - B8
     - A fault in the top had no metal-only route.
     - minor
     - A top fault would take the top's spares with its own ECO script and
       configurations. No fault was found in release 1.6, so no ECO was
       made.
     - none needed; the release run's base-layer digests
   * - B9
     - A review row at the frame counter's wrap could name no run.
     - minor
     - stamps loads ``FRAME_COUNT`` with 0xFFFF_FFA0 and stops four lanes
       with stamps before, at, one past and after the wrap.
     - stamps; ``make bench-cases`` (an unsigned comparison fails it)
   * - M1
     - The comparison of lanes 0 and 1 in phase 8 would miss a ``LANE_CMD``
       write executed in phase 8 that lanes 2 and 3 see in phase 9, so a
       stop stamped ``j + 1`` would act a frame late in lane 0 only.
     - minor
     - The bridge executes ``LANE_CMD`` and ``FRAME_COUNT`` writes only in
       phases 0 to 7 (as since release 1.0), which the interface now
       states; the case cannot arise.
     - apb, case ``command_phases``; ``make check-review-cases``
   * - M2
     - The area record's rule, a ring that turns in every phase that reaches
       a live group, would move the nine-slot ring by ten slots a frame.
     - minor
     - Documentation only: the ring turns at the ends of phases 4 to 11 and
       0, and the phase-1 write enters the due slot through its own gate
       (runs/area_recovery.rst, section Release 1.6).
     - every 16-tap run with a step size; main_taps, case ``late_taps``
   * - M3
     - The area record's table of multiplier phases shows release 1.4's
       update products.
     - minor
     - Documentation only, corrected in the area record; the sharing it
       argued against stays dropped.
     - none needed
   * - M4
     - The area record's flop count for an addressed coefficient store does
       not add up (288 against twelve slots, 72 against nine).
     - minor
     - Documentation only, corrected; the store stays dropped.
     - none needed
   * - Q1-Q7
     - Questions on unstated assumptions: which commands the bridge holds
       (Q1), the rotator's angle (Q2), the broadcast enables (Q3), the
       readback of ``LOOP_POSITION`` and ``LOOP_PHASE`` (Q4), the residual
       pre-adds after ``sat12`` (Q5), the weighted ``tT`` (Q6) and the
       weight load (Q7).
     - none
     - The RTL answers each as the specification requires. Q1 and Q4 were
       documentation gaps, now stated in the interface description
       (``LOOP_PHASE`` shows the next frame's value from phase 5, and a seed
       from phase 9).
     - apb and main_taps (Q1, Q4); the lockstep runs against release 1.4.1
       (Q2, Q3, Q5 to Q7)
   * - L1
     - The first draft's lane area left the SRAMs out of the utilization, so
       the lane estimate (1.48 mm2) and its ceiling of 1,630,000 um2 were
       short: by release 1.5's derivation the lane is about 1,582,000 um2,
       over that ceiling at 51%.
     - serious
     - The estimate by release 1.5's derivation, cells and SRAMs over the
       core at 52% (core 1,543,852 um2); ceilings of 1,640,000 and
       8,700,000 um2.
     - the derivation in the floorplan and clocking chapter, section
       Outline of the long-window derivative (lane 1,576,617 um2, die
       8,325,374 um2); the die-area goals of ``pcc_lane_long`` and
       ``tridymite_pcc_long``; ``make PRODUCT=long derive-outline``
   * - L2
     - The first draft clocked the read register 0.3 to 0.6 ns late against
       the window SRAM's clock pin, the domain's earliest sink, and set a
       skew goal of 0.40 ns, which that lateness alone would break.
     - serious
     - No planned useful skew beyond the read register's delay cell that the
       base product has. Each SRAM clock pin goes behind one buffer, so
       neither the read clock nor the read register sets the skew; goal
       0.45 ns with every sink counted.
     - the read path in the first placed run and at sign-off
       (runs/window_read_1_7.rst, +0.032 and +0.129 ns);
       ``make PRODUCT=long measure-clocks`` (0.253 ns in release 1.8,
       0.312 ns in release 1.9)
   * - L3
     - A generate block choosing the window wrapper puts a scope into every
       base instance path, so the base netlist changes in text.
     - serious
     - The derivative's design entries define ``PCC_LONG_WINDOW``, which
       chooses the one instance in pcc_refwin by a preprocessor condition,
       and its own package file sets ``WINDOW_WORDS``.
     - ``make check-base-netlists`` (both levels byte for byte release
       1.6's, in CI since commit 205e7cb); ``make check-base-product``
   * - L4
     - The base product's layout is built at the fast grade, where the
       derivative's window read starts 0.68 ns short.
     - minor
     - ``make PRODUCT=long`` lays the derivative out at the base grade's
       8.6805 ns at every step.
     - the first placed run's report of the read path
       (runs/window_read_1_7.rst)
   * - L5
     - With only lock, design, bench and early checks on its synthesized
       netlists, CI would pass a derivative lane whose floorplan puts the
       taller macro over the pin band or misses its supply pins, and would
       first measure coverage of the new logic at release.
     - minor
     - ``make ci`` runs the derivative's lane through global placement with
       its floorplan check and the proof of its placed netlist, its top
       through global placement, its early checks, and its lock, design,
       bench, mutants and coverage, beside the base's.
     - CI's log and its time on a clean clone (runs/release_1_7.rst)
   * - L6
     - The power goal had no estimate for the larger SRAM.
     - minor
     - The plan's estimate: less than 0.5 mW more a lane on release 1.5's
       18.63 mW.
     - the derivative's power on its own workload run against 22.5 and
       115.0 mW (``pcc_lane_long``, ``tridymite_pcc_long``)
   * - L7
     - The long-lag case's fill of 1,024 slots (12,288 ``clk_dsp`` cycles)
       lengthens its run against the bench's 40 s.
     - minor
     - Run lengths chosen so that the twelve runs of each derivative
       configuration stay within 40 s (runs/verification_1_7.rst).
     - the bench's time in the derivative's sign-off
   * - D1
     - ``presetn`` 10 to 30 ns after the ``pclk`` edge that ends the setup
       phase of a crossing read, before the ``clk_dsp`` side takes it: the
       held operation resets to the settings copy under the request, so the
       ``clk_dsp`` side loads the register file's reset values (ENABLE 0,
       MU 0) and every lane stops.
     - serious
     - The held operation, lane, data and a copy of the settings have no
       reset and change only when a request issues. A settings transfer
       carries its own held copy. A request that ``presetn`` withdraws is
       dropped by the two-cycle filter.
     - ``+test=reset_apb`` (``presetn_cut``); ``make bench-cases-1-7``
       (runs/verification_1_8.rst)
   * - D2
     - ``rst_ref_n`` of 4.5 ns whose crossed lock falls and returns between
       two phase-8 cycles: ``S`` restarts at 0 but the loop keeps its
       position, and the window check never passes again.
     - serious
     - The loop keeps a fall of the crossed lock until the next phase 8,
       stops there, and seeds again from the new ``Sw`` a frame later.
     - ``+test=reset_ref`` (``short_ref``, base grade);
       ``make bench-cases-1-7``; ``make model-test`` (``test_short_ref``)
   * - D3
     - A settings write landing within a ``clk_dsp`` period of the first
       ``clk_dsp`` edge after ``rst_dsp_n``: the unhandshaken copy of that
       cycle can take a torn ``LOOP_LAG``, and the seed keeps it.
     - serious
     - The ``clk_dsp`` side asks for the settings after its reset and takes
       them by a settings transfer once the link is up. The loop cannot
       seed before that copy, so it seeds in phase 8 of frame 1.
     - ``+test=reset_dsp`` (``settings_race``); ``make bench-cases-1-7``;
       ``make model-test`` (``test_settings_copy``); ``make check-lockstep``
       with the mend patch
   * - D4
     - A crossing access waiting when the link comes up after ``rst_dsp_n``,
       or after a settings write made while the link was down, waits for the
       settings transfer's round trip before its own and completes in the
       17th to 20th ``pclk`` cycle of its access phase, past the bound of 16.
     - serious
     - Settings owed when the link comes up leave at the first edge at which
       it is free, in the request of an access that waits then, and the
       ``clk_dsp`` side copies them at that request's start, a cycle before
       the access executes. The copy lands in the same cycle as before, so
       no seed moves.
     - ``+test=reset_dsp`` (``access_at_release``), ``+test=reset_apb``
       (``owed_settings``); ``make bench-cases-1-8``; ``make model-test``
       (``guard_link_hold``); ``make check-lockstep`` with the mend patch
       (runs/verification_1_9.rst)
