Fast speed grade (release 1.3)
==============================

Release 1.3 serves a second grade with the same RTL and one layout a level:
``clk_dsp`` and the lane clocks at 129.6 MHz (7.7160 ns), ``clk_ref`` at
43.2 MHz (23.148 ns), ``pclk`` and scan shift unchanged, setup uncertainty
3% of each period and hold uncertainty 50 ps. The functional constraints take
the grade from ``PCC_GRADE`` (``base`` or ``fast``), the layout is built
against the fast grade, and sign-off judges the same databases in four
configurations: ``signoff/pcc_lane.toml`` and ``signoff/tridymite_pcc.toml``
at the base grade, ``signoff/pcc_lane_fast.toml`` and
``signoff/tridymite_pcc_fast.toml`` at the fast grade.

Release 1.2's layouts at the fast grade
---------------------------------------

Before any RTL or flow change, the routed release 1.2 databases (the release
run of commit 5b6d64e from a clean checkout) were timed at the fast grade by
``signoff run signoff/NAME_fast.toml --only timing`` and sorted by
``make timing-classes`` (``scripts/timing_classes.tcl``) on sign-off's
netlists and parasitics. Only the functional mode at the slow corner fails;
shift, and the fast corner in both modes, have no failing endpoint. The
same databases at the base grade have none in any class.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Failing endpoints
     - WNS (ns)
     - TNS (ns)
   * - ``pcc_lane``
     - register to register
     - 17
     - -0.295
     - -2.134
   * - ``pcc_lane``
     - SRAM read (``u_refwin.u_window.rd_data``)
     - 3
     - -0.111
     - -0.129
   * - ``pcc_lane``
     - ports, crossings, gate enables, recovery and removal
     - 0
     -
     -
   * - ``tridymite_pcc``
     - register to register
     - 12
     - -0.642
     - -1.489
   * - ``tridymite_pcc``
     - ports, lane pins, crossings, gate enables, recovery and removal, SRAM
     - 0
     -
     -

The lane's register paths are the Farrow's multiply-accumulate behind the
window SRAM's read register (``t1``, ``accumulator``), the LMS products
(``product_qq``, ``product_ii``) and the rotator's scaled products. The
top's are the register file's status response (``u_dsp_side.response_q``
from ``state_q``, -0.642 ns) and lane 1's correlator products and power
sums (at most -0.145 ns). Sign-off also failed the top's ``min_period`` at
each lane's ``clk_lane`` pin (-0.324 ns): the release 1.2 lane view carries
its own worst internal path as a minimum period, which the fast lane's view
no longer does once the lane meets the fast period.

Recovery at the fast grade was met everywhere, but the release of
``rst_dsp_n`` reached ``u_fusion.u_loop`` through the reset tree's four
levels and 45 repair buffers (``load_slew*``, ``fanout*``, 22 of them in
one chain between two tree levels), 6.5 ns after the synchronizer's clock,
with +0.451 ns of recovery margin.

What changed
------------

Reset trees. ``flow/buffer_trees.tcl`` already rebuilt each reset and the
scan enable as a tree placed for its sinks, but it left the root net and any
branch longer than 400 um to repair, which strung slew buffers along them
down the spine. Every branch longer than 350 um now gets ``sg13g2_buf_8``
repeaters along its route, and the whole tree, root net included, is kept
from repair. ``test_mode`` gets a tree too: its net to ``u_lane0`` had
reached 1.613 ns of slew at the top against the lane view's 1.5 ns bound.

Window SRAM read. The read register's 24 bits are placed two rows under the
macro's pin-side halo, each under its ``B_DOUT`` pin, before repair, and
after the tree is built their clock pins are moved behind one
``sg13g2_buf_2`` on each leaf net that clocks them, ahead of the tree's
setup and hold repair. The next stage, the Farrow's multiply-accumulate,
keeps the rest of its slack.

Lane routing. With the fast grade's repair the LMS products' dense logic
overflowed one Metal2 gcell edge by one track after the route stage's
repair (router: all such edges have free tracks). A routability-driven
placement changed nothing, because the placer's estimate stayed under its
target (top 1% at 0.888). The lane now keeps 60% of Metal2 for pin access
in global routing instead of 65%; detailed routing takes seconds here.

Antennas at the top. The first whole sign-off of the new layouts passed the
lane at the base grade (setup +1.064 ns, hold +0.081 ns, 22.15 mW) and
failed the top's antenna check at three Metal2 nets into the power SRAMs'
address pins (``A_ADDR[2]`` and ``A_ADDR[3]``, ratios 239.9 to 247.1
against 200), which the router's own check had passed. The top now puts
a diode beside every SRAM input before global routing (308 in all), and
sign-off's antenna check passes.

RTL. The layout built against the fast grade closed every class by
placement and sizing with the release 1.2 RTL. Two RTL variants were built
and timed in separate build folders and were not taken:

.. list-table::
   :header-rows: 1

   * - Variant
     - Measured
     - Why not taken
   * - Lane: the Farrow's products registered behind copies of the read
       register and the last Horner add folded into the output, latency
       10 to 11; the rotator's sine loaded a cycle early and its products
       registered from the Farrow's output, latency 3 to 2; every lane port
       cycle-exact
     - worst register path +0.349 ns (LMS), Farrow +0.676 ns, rotator
       +0.577 ns, 29,283 synthesized cells; twelve runs pass; equivalence
       proved
     - routed utilization 53.7%, more than one point over 52%, which would
       re-derive the lane's outline and the top's; the LMS, the lane's worst
       path after it, would have no spare phase at 24 taps, and at the built
       16 taps it has four (below)
   * - Top: status words sampled one ``clk_dsp`` cycle earlier from one-hot
       selects, and four gate enables decoded a cycle earlier
     - response +1.301 ns; 23,473 synthesized cells
     - read data differs from release 1.2 (one LOOP_POSITION read in the
       ``apb`` run), which the lockstep comparison by transaction fails;
       the unchanged response meets at the fast grade

The LMS schedule at the built 16 taps. ``M = ceil(TAPS/12)`` is 2, so the
replica and the update each run two complex multiply-accumulates a cycle over
the 12 phases of a frame, 24 tap slots, of which 16 hold taps: the replica's
products are built in phases 4 to 11 only, and the update's in phases 0 to 5,
10 and 11 (``replica_tap`` and ``written_tap`` in rtl/pcc_lms.sv, generated
for ``tap < TAPS``). Four phases a frame are free in each; whether a register
stage of the products could use them without moving a port was not worked
out, and the layouts have not needed one (lane at the fast grade +0.128 ns in
release 1.3, +0.100 ns in release 1.4, both from their sign-off runs). At 24
taps every phase is used.

Fast-grade bench runs. The fixed runs' events are timed in ns for
8.6805 ns, so at 7.716 ns every run failed on the frame grid
(``out_valid`` in phase 5 instead of 4). ``model/generate.py --period
7.7160`` times ten of the runs at the fast period into ``tests/cases/fast``
(``make model-fast``), and all ten pass on the RTL at 7.716 ns. The model
cannot time ``reset_lane`` (its search for a stop time never ends) or
``apb`` (an access meets a lane in transition) at that period; they run at
the base grade only.

Release 1.4 times all twelve runs at 7.716 ns. In ``reset_lane`` the
generator looked for a read whose whole 75 ns arrival window falls in phases
0 to 9 of the frame before a lane's reset, less half a cycle: that span is
82.46 ns at 8.6805 ns and 73.30 ns at 7.716 ns, so no frame fitted and the
open-ended search never returned. In ``apb`` the arrival window of the read
issued in the frame before lane 1 stops reached into the stop frame, and the
generator refused it. The model now takes the outcome that the interface
description gives: the bridge checks the lane in the cycle in which the
access executes, and a lane that is stopping, stopped or in reset then gives
PSLVERR and data 0. Where an arrival window covers two lane states, the
generator decides by that cycle. Every search tries at most 24 frames and
then stops with an error. The base runs regenerate byte-identically;
``make model-fast`` wrote the twelve runs in 15.3 s and left the ten earlier
ones unchanged. Five accesses were decided by their execute cycle: the four
reset-frame reads of ``reset_lane`` (phases 2, 0, 0 and 1) and the ``apb``
read in phase 6 of frame 1429. The fast configurations now run every run from
``tests/cases/fast``, and ``scripts/grade_design.py`` stops if one is missing
there or timed at the base period (its planted case,
``make grade-designs-cases``, fails as it must).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs at 7.716 ns, release 1.3
     - Release 1.4
     - Mutants caught, release 1.3 without the two runs
     - Release 1.4
   * - ``pcc_lane_fast``
     - 10 (2 at 8.6805 ns)
     - 12
     - 24 of 30
     - 27 of 30, control 18 of 20
   * - ``tridymite_pcc_fast``
     - 10 (2 at 8.6805 ns)
     - 12
     - 23 of 30
     - 29 of 30, control 18 of 20

The bench figures come from ``signoff run signoff/NAME_fast.toml --only
lock,design,bench`` and the mutant figures from ``--only mutants``, both on the
release 1.4 working tree before the spares' layout. The survivors are those
of the base grade: lane 13, 23 and 26 (control 103 and 104), top 20 (control
99 and 104). Gate-level runs and coverage were not run at the fast grade. Two
weak points remain: the model takes a lane as in reset in phases 0 to 9 of
the frame before its reset frame while the RTL closes it for the whole frame,
so the generator refuses accesses in phases 10 and 11 rather than decide
them; and the fast reset reads of lanes 1 and 2 execute in phase 0, which
holds only while the bridge takes an access at exactly the third edge.
Release 1.5 closes the first and relieves the second (below).

Release 1.5: the whole frame before a lane reset
------------------------------------------------

For a lane reset at frame ``F``, the model took the lane as in reset in
phases 0 to 9 of frame ``F - 1``, where the lane's own reset ends, and had
no reading for phases 10 and 11. It also refused a snapshot read that a
running lane takes when frame ``F - 1`` begins within six cycles of the
cycle ``X`` in which the read executes. The bridge does not look at the
lane's own reset. ``pcc_lane_control`` sets ``reset_frame_q`` at the edge
that begins frame ``F - 1`` and clears it at the edge that begins frame
``F``, and ``access_open`` and ``in_reset`` follow it. ``pcc_regs_dsp``
checks ``lane_open`` in ``X`` and ends a read that waits for the lane's
acknowledge as soon as ``lane_in_reset`` is 1, with PSLVERR and data 0. The
lane acknowledges a read four cycles after ``X``, five when a capture write
takes the SRAM first, so a read that executes in phase 8 or later of frame
``F - 2`` is ended by the reset frame.

This was seen in a simulation outside the repository. A probe bound into
the top printed every lane access in its execute cycle, the end of every
read and the lane reset signals, and a run written with the generator's
own functions met 24 lane resets with one access each: reads executing in
phases 5 to 11 of frame ``F - 2``, 0 to 11 of frame ``F - 1`` and 0 to 2 of
frame ``F``, and ``SNAP_CTRL`` arms in phases 10 and 11 of frame ``F - 1``
followed by a ``LANE_STATE`` read. Lines of the probe at the base grade
follow, for the resets at frames 939, 466 and 498. Each line gives the
state in the cycle of the phase that it names.

.. code-block:: text

   frame 938 phase 0: lane 1 bridge in_reset -> 1
   frame 938 phase 0: lane 1 rst_lane_n -> 0
   frame 938 phase 8: lane 1 rst_lane_n -> 1
   frame 938 phase 10: SNAP_DATA read lane 1 executes, lane_open 0 in_reset 1, finish 1 error 1
   frame 938 phase 10: lane 1 synchronized lane reset -> 1
   frame 939 phase 0: lane 1 bridge in_reset -> 0
   frame 464 phase 7: SNAP_DATA read lane 2 executes, lane_open 1 in_reset 0, finish 0 error 0
   frame 464 phase 11: lane 2 read ends, ack 1 in_reset 0 error 0
   frame 496 phase 8: SNAP_DATA read lane 3 executes, lane_open 1 in_reset 0, finish 0 error 0
   frame 497 phase 0: lane 3 read ends, ack 0 in_reset 1 error 1

The model now takes the bridge's reading, and the generator decides these
accesses (model/scenario.py, ``frame_status`` and ``executed_status``).
The interface description gives both outcomes (section Where requests
meet). A snapshot arm that executes six cycles or fewer before frame
``F - 1`` is still refused (``ARM_RESET_CYCLES``), because the model applies
an arm at a frame. The reset reads of ``reset_lane`` are still placed in
phases 0 to 9, so that the locked runs keep their data.

.. list-table::
   :header-rows: 1

   * - Cycle ``X`` of a lane access, running lane, reset at ``F``
     - RTL, both grades
     - Model, commit 3ba042f
     - Model, release 1.5
   * - frame ``F - 2``, phases 0 to 5
     - answered
     - answered
     - answered
   * - frame ``F - 2``, phases 6 and 7 (read)
     - answered
     - refused where the arrival window reaches frame ``F - 1``
     - answered
   * - frame ``F - 2``, phases 8 to 11 (read)
     - PSLVERR when ``F - 1`` begins
     - refused (the window always reaches frame ``F - 1``)
     - PSLVERR
   * - frame ``F - 1``, phases 0 to 9
     - PSLVERR
     - PSLVERR
     - PSLVERR
   * - frame ``F - 1``, phases 10 and 11
     - PSLVERR, no capture from an arm
     - refused
     - PSLVERR
   * - frame ``F``, phase 0 on
     - the run state
     - the run state
     - the run state

The run outside the repository, in the testbench on the RTL:

.. list-table::
   :header-rows: 1

   * - Expected results from
     - Grade
     - Result
   * - the model of release 1.5
     - base and fast
     - pass, 88 of 88 APB accesses (18 with PSLVERR), 4,880 outputs matched
   * - the old reading, the arms left out (the two new faults of the
       model stand in for it where it refused)
     - base and fast
     - fail, six APB errors, exactly at the reads in phases 8 to 11 of
       frame ``F - 2`` and 10 and 11 of frame ``F - 1``, each answered with
       PSLVERR and data 0 where a normal answer was expected

After the change ``make model`` and ``make model-fast`` wrote tests/cases
and tests/cases/fast byte for byte as before (no difference in ``git
status``), with the same five accesses decided by their cycle. ``make
model-test`` passed its thirteen tests and seven guards. The two new tests,
``test_reset_frame_access`` and ``test_read_across_reset``, fail with their
faults and on the model of commit 3ba042f, which refuses their accesses.
``make bench-all`` passed all thirteen runs at both grades on the RTL, as it
must with unchanged data.

The fast reset reads of lanes 1 and 2 now keep their outcome over a range
of cycles. PSLVERR holds for an ``X`` anywhere from phase 8 of frame ``F - 2``
to phase 11 of frame ``F - 1``, so these reads keep it if the bridge took
them up to four cycles earlier or eleven later (lane 0 six and nine, lane 3
five and ten). These ranges were computed with the model, not simulated
with a bridge of another latency.

Still open. No run of the testbench holds an access in phases 10 or 11 of
frame ``F - 1``, or a read that the reset frame ends before its
acknowledge, and the RTL's handling of either is exercised only by the run
outside the repository. Such a run changes the testbench's locked data, so
it waits for the next functional release. Gate-level runs, coverage and
mutants were not run again, since neither rtl/ nor tb/ nor any run's data
changed.

After
-----

The figures of the layout built against the fast grade are in the release
record, runs/release_1_3.rst.
