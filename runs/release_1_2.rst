Release 1.2 sign-off
====================

Release 1.2 is commit dfa9a51, the power recovery re-spin of both levels with
register clock gates (runs/power_recovery.rst). A clean checkout of that
commit beside the lock, with an empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release

on eight threads. It built both levels from the committed files, checked the
feed points, ran the whole sign-off of the lane and of the top, each held to
the release bars, then the project's checks with their bad cases, the
measurements, the drop with the strap-end feed and the hand-off views. The
run took 23 minutes and ended with exit status 0. Every figure below comes
from it. Its routed DEF files were identical to those of the working build
that the figures of runs/power_recovery.rst come from.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Setup (ns)
     - Hold (ns)
     - DRC, LVS
     - Drop (VDD, VSS)
     - Power (typical)
   * - ``pcc_lane``
     - SIGNOFF PASS, release
     - 30 passed, 4 not applicable
     - +0.642
     - +0.066
     - clean
     - 0.049%, 0.049%
     - 21.66 mW (goal at most 22.5)
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release
     - 31 passed, 3 not applicable
     - +0.296
     - +0.056
     - clean
     - 0.121%, 0.114%
     - 103.95 mW (goal at most 115.0)

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - scan flush, 4 and 20 chains
     - pass, 3,530 and 17,891 flops, longest chain 1,666
   * - reset query in test mode
     - pass, every pin traced or held inactive
   * - four-state run after reset, clocks starting low and high
     - pass, no unknown control output in 7,200 ``clk_dsp`` cycles
   * - gate outputs from each clock's first fall, 259 gates
     - pass at both start levels
   * - lockstep of the gated and the ungated RTL, twelve runs
     - pass
   * - lane clock pulses (RTL with the gate cell's model)
     - pass, shortest 4.340 ns
   * - flat timing, both modes, slow and fast
     - pass, setup +0.294 ns, hold +0.060 ns
   * - parasitics against sign-off's
     - pass, six files equal
   * - lane views against flat timing
     - pass, within 5 ps (4.0 ps at most)
   * - loop broadcast, enable checks of every gate
     - pass; lane setup +1.675 ns, hold +0.163 ns; top setup +1.541 ns,
       hold +0.280 ns (first recorded as +1.811 ns and +0.326 ns, figures of
       an earlier layout of the top; corrected from this run's logs)
   * - clock insertion, both corners
     - pass; ``clk_dsp`` 4.326 to 4.603 ns, lane share 0.964 to 1.143 ns,
       skew 0.277 ns (slow)
   * - lane utilization
     - pass, 50.52% at global placement, 52.77% routed
   * - drop with the strap-end feed
     - pass, 0.155% and 0.139%
   * - hand-off views against the routed levels
     - pass, 1,598 lane and 1,384 top arcs at each corner
   * - bad cases of every check
     - each failed as it must

Sign-off's mutant check caught 27 of 30 and 18 of 20 at the lane and 29 of
30 and 18 of 20 at the top. The survivors and their reasons are in
runs/mutants.rst. Coverage was 99.86% of lines and 99.52% of branches in the
lane and 99.44% and 99.04% at the top.

The excerpts of the two runs are in excerpts/signoff_*.txt, the recovery and
removal items in excerpts/recovery_removal_*.txt, power and drop in
excerpts/power_*.txt and flat timing in excerpts/flat_timing.txt. ``make
excerpts`` wrote them from the run's reports.
