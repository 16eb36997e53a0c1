Release 1.0 sign-off
====================

Release 1.0 is commit 95f4129. A clean checkout of that commit, with an
empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release

on eight threads. It synthesized and laid out both levels from the committed
files, ran the whole sign-off of the lane and then of the top, each held to
the release bars, then the project's own checks with their bad cases, the
clock insertion and utilization measurements with their bad cases, and the
hand-off views with their comparison. The run took 20 minutes and ended with
exit status 0. Every figure below comes from it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup (ns)
     - Hold (ns)
     - DRC
     - LVS
     - Drop (VDD, VSS)
     - Power (typical)
   * - ``pcc_lane``
     - SIGNOFF PASS, release
     - 30 passed, 4 not applicable
     - +0.901
     - +0.072
     - clean
     - clean
     - 0.063%, 0.050%
     - 28.21 mW
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release
     - 31 passed, 3 not applicable
     - +0.654
     - +0.087
     - clean
     - clean
     - 0.086%, 0.086%
     - 142.87 mW

The top's figures time the lanes by their views. Flat timing of the top with
its four routed lanes gave +0.653 ns of setup at the slow corner and +0.053 ns
of hold at the fast corner in the functional mode, and in ``shift``
+18.716 ns of setup and the same hold. Its worst hold path enters lane 0 from
``lane0_in_data[14]``, 34 ps below the top's sign-off figure, which reads the
lane's view.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - scan flush, both levels
     - pass, 4 and 20 chains, longest 1,665 flops, 48,919 bits checked at the
       top
   * - reset query in test mode
     - pass, every reset pin traced to its port or held inactive
   * - four-state run after reset
     - pass, no unknown control output in 7,200 ``clk_dsp`` cycles
   * - lane clock pulses in the workload (RTL with the gate cell's model)
     - pass, shortest 4.340 ns against 4.3392 ns
   * - flat timing, both modes, slow and fast corners
     - pass
   * - clock insertion, slow corner
     - ``clk_dsp`` 4.358 to 4.561 ns, mean at the lanes' port registers
       4.450 ns, lane share 0.682 to 0.795 ns, skew 0.203, 0.157 and
       0.024 ns (``clk_dsp``, ``clk_ref``, ``pclk``)
   * - ``clk_lane`` pins, slow corner
     - latency 3.715 to 3.767 ns, slew up to 0.099 ns
   * - lane utilization
     - 50.28% at global placement, 51.94% routed
   * - hand-off comparison
     - pass, 1,598 lane and 1,384 top arcs at each corner, every pin
   * - bad cases of every check above
     - each failed as it must

The excerpts of both runs are in excerpts/signoff_pcc_lane.txt and
excerpts/signoff_tridymite_pcc.txt, the recovery and removal items in
excerpts/recovery_removal_*.txt (by mode and corner, and by class of reset
pin in the ``_classes`` files), power and drop in excerpts/power_*.txt, and
flat timing in excerpts/flat_timing.txt. ``make excerpts`` wrote them from
the run's reports (scripts/signoff_excerpts.py and
scripts/flat_timing_excerpt.py as of commit 9cee31c, which name this run in
each file's first line).

Runs before it
--------------

Three runs led to it. A timing-only sign-off of the top on the layout before
the shift hold stage (commit 7091796) failed removal in ``shift`` at the fast
corner by 0.063 ns, from ``rst_dsp_n`` to the top's reset synchronizer. The
top's layout was rebuilt while that run read it, so the figure is only
indicative; the stage that repairs hold against the shift constraints
followed (commit ad85224). The whole runs on the layout built from commit
6dc5052 then passed every check but one: the lane failed the record check,
because runs/signoff.csv still held the exception counts of the first
layout's shift constraints (8 exceptions over 2,198 endpoints against 6 over
6), and the top, run with ``--record``, failed only the levels check, which
reads the lane's verdict. The lane's timing figures were recorded again with
``signoff run --only timing --record`` (commit c4f53bc), and the clean run
above passed. Its layout equals that of those runs: every figure of both
levels came out the same.

What was not run: the drop with the chip's bump positions, which are not
known (sign-off fed each grid over all of its top straps), the lane clock
pulse check on the routed netlist, and a sign-off of the strip variant or of
any other tap count.
