Lane stop and restart at RTL
============================

The sustained workload (``+test=workload``, data in
``tests/cases/workload/``) runs all four lanes for 5,400 frames with the LMS
adapting and the loop running. Each lane is stopped 21 times by a stop
command and restarted by a restart command, one lane at a time, so that the
other three run through every stop. The stops last 1 to 600 frames.

The figures below were measured on the RTL of commit 6dc5052, which removed
the ``pending`` register from ``pcc_lms.sv`` and added the per-lane lines
that the testbench and the lane clock monitor print. The RTL, testbench and
runs are the same at release 1.0 (commit 95f4129). They come from
three runs:

* ``make bench-run TEST=workload``, the testbench in Verilator, which
  compares every lane output in every cycle with the model and measures the
  restarts.
* ``make check-lane-clock``, the same run in the four-state simulator with
  the lane clock monitor on the four gate outputs of the top, and the kit's
  model of the gate cell.
* ``python3 model/stop_restart.py``, which reads the stop and restart
  commands from ``tests/cases/workload/events.txt`` and checks them against
  the restart frames that the model wrote there from its own run flags.

Stops and restarts
------------------

A stop at frame ``F`` and a restart at frame ``G`` leave the lane without
``run`` for ``G - F`` frames, which is the stop length below. A stop is
counted under "others running" when no other lane is stopped in any of its
frames. The last column comes from the testbench. The other columns and
the list of lengths below are output of ``model/stop_restart.py``, copied
here as generated.

.. list-table::
   :header-rows: 1

   * - Lane
     - Stops
     - Restarts
     - Others running
     - Shortest stop (frames)
     - Longest stop (frames)
     - Restarts followed by exact output
   * - 0
     - 21
     - 21
     - 21
     - 1
     - 600
     - 21
   * - 1
     - 21
     - 21
     - 21
     - 1
     - 600
     - 21
   * - 2
     - 21
     - 21
     - 21
     - 1
     - 600
     - 21
   * - 3
     - 21
     - 21
     - 21
     - 1
     - 600
     - 21

Every lane has the same set of stop lengths, in another order: 1, 1, 2, 2,
3, 4, 5, 6, 7, 8, 9, 10, 12, 15, 20, 25, 30, 40, 50, 100 and 600 frames.
The specification asks for at least 20 stops and restarts of each lane
while the others run, and the fewest is 21.

Outputs and restart latency
---------------------------

The testbench compares ``out_valid`` and ``out_data`` of every lane in every
``clk_dsp`` cycle, also while a lane is stopped, when both must be 0. The
restart latency is the number of frames from the restart frame to the
lane's first ``out_valid`` after it, as the specification's section
Verification defines ``restart_latency_samples``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Valid outputs matched
     - Mismatches
     - Largest restart latency (samples)
   * - 0
     - 4,233
     - 0
     - 7
   * - 1
     - 4,233
     - 0
     - 7
   * - 2
     - 4,233
     - 0
     - 7
   * - 3
     - 4,233
     - 0
     - 7

Every restart of every lane was followed by output that matched the model
bit for bit, and the running lanes matched through all 84 stops of the
others. The largest latency is 7 samples against the limit of 16. These
lines of the testbench's log give the figures::

    RESTARTS followed by exact output: lane 0 21, lane 1 21, lane 2 21, lane 3 21
    RESTARTS largest latency in samples: lane 0 7, lane 1 7, lane 2 7, lane 3 7
    FIGURE cycles_per_sample 12
    FIGURE restart_latency_samples 7
    FIGURE restarts_per_lane 21
    SUMMARY workload: frame 5400 at 562.6 us, 16932 valid outputs matched (lanes 4233 4233 4233 4233)
    SUMMARY 0 mismatches (lanes 0 0 0 0), 0 other errors, 362 of 362 APB accesses done, longest 7 pclk cycles

Lane clock
----------

The monitor measures each high and low phase of ``clk_lane0`` to
``clk_lane3`` from the release of ``rst_dsp_n`` to the end of the run. A low
phase longer than 1.5 periods counts as a clock stop, and its length is
given in frames without a rising edge.

.. list-table::
   :header-rows: 1

   * - Lane
     - High pulses
     - Shortest high (ns)
     - Shortest low (ns)
     - Clock stops
     - Shortest and longest clock stop (frames)
   * - 0
     - 54,086
     - 4.3400
     - 4.3400
     - 16
     - 1 and 597
   * - 1
     - 54,086
     - 4.3400
     - 4.3400
     - 16
     - 1 and 597
   * - 2
     - 54,086
     - 4.3400
     - 4.3400
     - 16
     - 1 and 597
   * - 3
     - 54,086
     - 4.3400
     - 4.3400
     - 16
     - 1 and 597

Half the 8.6805 ns period is 4.34025 ns. The simulator places every edge to
1 ps, so each whole half period reads 4.3400 ns, and the monitor allows for
that 1 ps (its limit is 4.3392 ns). No pulse was shorter, and no lane clock
was unknown after the release of ``rst_dsp_n``. The clock stop lengths are
whole frames, so every stop began after an edge that begins phase 11 and
ended with an edge that begins phase 0.

Only 16 of the 21 stops of each lane stop its clock. The lane keeps its
clock for the first three frames of a stop while its pipeline drains, so
the stops of 1, 2 and 3 frames end while the clock still runs, and the
600-frame stop leaves the clock off for 597 frames.

Run with the lane clock gate replaced by an AND gate
(``make check-lane-clock-case``), the same check failed as it must, with
unknown lane clocks and a high pulse of 0 ns on lane 1.

Routed netlist
--------------

Sign-off's gate-level check of the release 1.0 run (commit 95f4129,
runs/release_1_0.rst) ran the same workload on the routed netlists: at the
lane level with the routed lane netlist in all four lanes under the top's
RTL, and at the top level with the top's routed netlist over the lanes' RTL,
each from three random start states and from all ones, with the kit's cell
models and no cell delays. All eight runs gave the same lines as at RTL::

    RESTARTS followed by exact output: lane 0 21, lane 1 21, lane 2 21, lane 3 21
    RESTARTS largest latency in samples: lane 0 7, lane 1 7, lane 2 7, lane 3 7
    SUMMARY workload: frame 5400 at 562.6 us, 16932 valid outputs matched (lanes 4233 4233 4233 4233)
    SUMMARY 0 mismatches (lanes 0 0 0 0), 0 other errors, 362 of 362 APB accesses done, longest 7 pclk cycles

So on the routed netlists too every restart was followed by exact output,
the running lanes stayed bit-exact through every stop of the others, and the
largest restart latency was 7 samples. The lane clock pulse widths were not
measured on the routed netlist: the gate-level runs carry no timing, and the
clock monitor runs only in ``make check-lane-clock`` on the RTL. The gate
cell's latch, which keeps each pulse whole, is the kit's cell in both.

Lane clock gate timing
----------------------

Each lane clock leaves its own latch-based gate cell, the kit's
``sg13g2_slgcp_1`` (``u_clock_reset.u_lane_gate0.u_cell`` to
``u_lane_gate3.u_cell``). In the kit's Liberty its enable pin ``GATE`` has a
setup and a hold check against the rising edge of its clock pin ``CLK``. The
enable comes from the lane controller's ``gate_q`` register on ``clk_dsp``
through an inverter and at most one buffer.

``make lane-gate-slack`` times these checks with the layout tool's timer, in
one session a corner so that the lane clocks take the latency of that corner
alone. It reads what sign-off timed: the routed top's netlist and the
parasitics that sign-off extracted from it, the kit's libraries and the
lanes' timing views of the corner, and the functional constraints with
propagated clocks. The figures are from the release run of release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``u_lane_gate0``
     - slow
     - +4.394
     - +3.332
   * - ``u_lane_gate1``
     - slow
     - +5.926
     - +2.133
   * - ``u_lane_gate2``
     - slow
     - +5.758
     - +2.183
   * - ``u_lane_gate3``
     - slow
     - +4.295
     - +3.358
   * - ``u_lane_gate0``
     - fast
     - +6.890
     - +1.245
   * - ``u_lane_gate1``
     - fast
     - +7.445
     - +0.803
   * - ``u_lane_gate2``
     - fast
     - +7.401
     - +0.802
   * - ``u_lane_gate3``
     - fast
     - +6.850
     - +1.258

Sign-off's slack table of the same run lists the same 16 checks in the
``func`` mode, and each agrees with the figures above within 2 ps (for
example +4.392 ns for gate 0's setup and +3.357 ns for gate 3's hold at the
slow corner). Its path
reports show the gates only on the lane clock paths, not as endpoints. The
script prints one line a gate::

    u_clock_reset.u_lane_gate1.u_cell    fast      +7.445    +0.803  u_clock_reset.u_lane_control1.gate_q$_DFFE_PP1P_/Q
    PASS lane_gate_slack_fast u_lane_gate0:6.890/1.245 u_lane_gate1:7.445/0.803 u_lane_gate2:7.401/0.802 u_lane_gate3:6.850/1.258

The latch in the cell is transparent while ``CLK`` is low and holds while it
is high, and ``GCLK`` is ``CLK`` and the latched enable. With setup and hold
met, the enable settles before a rising edge of ``CLK`` and does not change
until after it, so the latch output moves only while ``CLK`` is low and the
gated clock passes whole high phases of ``clk_dsp`` or none. Together with
the clock monitor's result at RTL, which used the same cell's model, this
rules out a lane clock pulse shorter than half a period on the routed top at
both corners. The smallest margin is the hold of lane 2's gate at the fast
corner, +0.802 ns.

The check was seen to fail on its bad case. ``make lane-gate-slack-case``
adds an input delay of 13 ns on lane 2's ``gate_q`` output
(``tests/cases/lane_gate_late_enable.sdc``), and the script stopped with::

    FAIL lane_gate_slack_slow negative slack at u_clock_reset.u_lane_gate2.u_cell: u_lane_gate0:4.394/3.332 u_lane_gate1:5.926/2.133 u_lane_gate2:-2.311/2.183 u_lane_gate3:4.295/3.358

The typical corner and the ``shift`` mode were not run. In ``shift`` the
gates are held open by ``test_mode`` on ``SCE``. The width of the pulses
after the gate, through the lane's own tree, is not part of this check.
Sign-off's pulse-width check covers it, and the narrowest entry of its
``func`` report at the slow corner is the low phase at ``u_lane0/clk_lane``,
4.255 ns against the 0.390 ns that the pin needs.

Release 1.2
-----------

From release 1.2 a stopped lane's registers pass through two latch-based
gates in series, the lane gate in the top and a register gate in the lane.
``make gate-slack`` replaces ``make lane-gate-slack``. It finds every gate
cell of a level by query and reports the setup and hold checks at its
enable pin in both modes at the slow and fast corners, one session each,
with the number of register clock pins below each gate. On the layouts of
release 1.2 every check is met. The figures below are those of the release
run of commit 5b6d64e from a clean checkout (runs/release_1_2.rst). The
top's figures first recorded here, +1.811 ns and +0.326 ns, came from an
earlier layout of the top and were corrected in release 1.3.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates
     - Gated flops
     - Smallest setup slack (func, slow)
     - Smallest hold slack (func, fast)
   * - ``pcc_lane``
     - 45
     - 1,776
     - +1.675 ns
     - +0.163 ns
   * - ``tridymite_pcc``
     - 79, the four lane gates among them
     - 2,629
     - +1.541 ns
     - +0.280 ns

``make gate-slack-case`` fails on both planted late enables, lane 2's gate
at the top (``tests/cases/lane_gate_late_enable.sdc``) and the first gate
that the query finds in the lane (``tests/cases/gate_late_enable_lane.sdc``).
The lane clock pulse check (``make check-lane-clock``) still runs over every
stop and restart of the workload on the RTL, where the shortest lane clock
pulse was 4.340 ns, and its planted case now drops the latch of the four lane
gates alone. No pulse check runs on the register gates' outputs.
