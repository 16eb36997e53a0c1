Release 1.0.1 sign-off
======================

Release 1.0.1 is commit ce1c946. A clean checkout of that commit, with an
empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release

on eight threads. It synthesized and laid out both levels from the committed
files, checked the committed feed points against the routed top, ran the
whole sign-off of the lane and then of the top, each held to the release
bars, then the project's own checks with their bad cases, the clock insertion
and utilization measurements with their bad cases, the drop with the top fed
at its strap ends alone, and the hand-off views with their comparison. The
run took 25 minutes and ended with exit status 0. Every figure below comes
from it.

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
     - 0.064%, 0.052%
     - 28.21 mW
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release
     - 31 passed, 3 not applicable
     - +0.931
     - +0.062
     - clean
     - clean
     - 0.159%, 0.150%
     - 143.24 mW

The lane is fed at the 512 points where the top's TopMetal2 straps land on
its pins, and the top from a 200 um bump array (runs/ir_feed.rst). The lane
came out as in release 1.0, because its layout did not change. The top was
rebuilt on the lane views written at sign-off's RC corners, and its repair
met setup with more room and hold with less: its worst hold path now enters
at ``scan_in[17]``.

.. list-table::
   :header-rows: 1

   * - Project script
     - Result
   * - scan flush, both levels
     - pass, 4 and 20 chains, longest 1,665 flops
   * - reset query in test mode
     - pass, every reset pin traced to its port or held inactive
   * - four-state run after reset
     - pass, no unknown control output in 7,200 ``clk_dsp`` cycles
   * - lane clock pulses in the workload (RTL with the gate cell's model)
     - pass, shortest 4.340 ns against 4.3392 ns
   * - lane gates' enable checks on the routed top, slow and fast
     - pass, smallest +0.802 ns of hold (lane 2, fast)
   * - flat timing, both modes, slow and fast corners
     - pass, setup +0.900 ns (slow) and hold +0.061 ns (fast) in ``func``,
       setup +19.031 ns and the same hold in ``shift``
   * - flow parasitics against sign-off's, six files
     - pass, equal but for the date
   * - lane views against flat timing, every top port and lane pin
     - pass, within 4.2 ps in both modes at both corners
   * - loop broadcast into each lane, slow corner
     - pass, lane 0 +1.928 ns to lane 3 +5.116 ns
   * - committed feed points against the routed top
     - pass, 512 lane points, 192 bumps, 272 strap ends, 80 north and south
   * - drop with the top fed at its strap ends alone
     - pass, 0.199% and 0.181% (VDD, VSS)
   * - clock insertion, slow corner
     - ``clk_dsp`` 4.376 to 4.574 ns, mean at the lanes' port registers
       4.447 ns, lane share 0.682 to 0.795 ns, skew 0.198, 0.152 and
       0.011 ns (``clk_dsp``, ``clk_ref``, ``pclk``)
   * - ``clk_lane`` pins, slow corner
     - latency 3.715 to 3.743 ns, slew up to 0.103 ns
   * - lane utilization
     - 50.28% at global placement, 51.94% routed
   * - hand-off comparison
     - pass, 1,598 lane and 1,384 top arcs at each corner, every pin
   * - bad cases of every check above
     - each failed as it must

The excerpts of both runs are in excerpts/signoff_pcc_lane.txt and
excerpts/signoff_tridymite_pcc.txt, the recovery and removal items in
excerpts/recovery_removal_*.txt, power and drop in excerpts/power_*.txt,
flat timing in excerpts/flat_timing.txt, and the views against flat timing
in excerpts/view_agreement.txt. ``make excerpts`` wrote all but the last from
the run's reports, and the last joins the run's four comparison reports.

Runs before it
--------------

One whole ``make signoff`` on the working tree of commit 3d723b7 and the
changes that followed it led to this run. Both levels' checks passed except
the top's record check: its setup slack had moved from +0.654 to +0.931 ns,
more than the 2% of the period that the check allows, so the top's timing
figures were recorded again (commit 7cc3616). The view comparison in that run
failed on the reset points that it was meant to list apart, because the make
rule passed no exclusions; that was mended (commit baf2bae). The hand-off then
stopped on a lane view older than the lane's database, whose content had not
changed, and the freshness checks were moved to the content stamps in the
same commit. The drop of the top with the bumps read 0.159% in that run and
in this one, where earlier runs of the drop check alone had read 0.134%
(runs/ir_feed.rst).

What was not run: the typical corner in the view comparison, the drop with a
model of the package or the bumps, and the lane clock pulse check on the
routed netlist with delays.
