Release 1.1 sign-off
====================

Release 1.1 is commit 0bf2d9e. It adds ``LOOP_STATUS`` bit 5, ``ref_lost``, as
an ECO on the routed top of release 1.0.1 (runs/eco_1_1.rst). A clean
checkout of that commit, with an empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release

on eight threads. It built both levels from the committed files as for
release 1.0.1, checked the feed points, ran the whole sign-off of the lane and
of the released top, built the ECO on the routed top from the patched sources
and ran its whole sign-off, each held to the release bars, then the project's
checks with their bad cases, the measurements, the drop with the strap-end
feed and the hand-off views of the released levels, and last the project's
checks and the hand-off views on the ECO. The run took 32 minutes and ended
with exit status 0. Every figure below comes from it.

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
     - +0.901
     - +0.072
     - clean
     - 0.064%, 0.052%
     - 28.21 mW
   * - ``tridymite_pcc`` (release 1.0.1's layout)
     - SIGNOFF PASS, release
     - 31 passed, 3 not applicable
     - +0.931
     - +0.062
     - clean
     - 0.159%, 0.150%
     - 143.24 mW
   * - ``tridymite_pcc_eco`` (release 1.1)
     - SIGNOFF PASS, release
     - 32 passed, 2 not applicable
     - +0.223
     - +0.061
     - clean
     - 0.159%, 0.150%
     - 143.31 mW

The lane and the released top came out exactly as in release 1.0.1. The
ECO's goals all passed: 199 cells added (at most 300), none moved, 1,040 nets
rerouted (at most 1,200), setup +0.223 ns (at least 0.2) and hold +0.061 ns
(at least 0.05), with every item of its ``[frozen]`` table unchanged but the
two added registers that it lists.

.. list-table::
   :header-rows: 1

   * - Project script
     - Released top
     - ECO
   * - scan flush, 20 chains
     - pass, 17,861 flops
     - pass, 17,863 flops, chain 17 with 1,667
   * - reset query in test mode
     - pass
     - pass
   * - four-state run after reset
     - pass
     - pass, on the patched RTL
   * - lane clock pulses (RTL with the gate cell's model)
     - pass, shortest 4.340 ns
     - pass, shortest 4.340 ns
   * - flat timing, both modes, slow and fast
     - pass, setup +0.900 ns, hold +0.061 ns
     - pass, setup +0.223 ns, hold +0.061 ns
   * - parasitics against sign-off's
     - pass
     - pass
   * - lane views against flat timing
     - pass, within 5 ps
     - pass, within 5 ps
   * - loop broadcast, lane gates' enable checks
     - pass
     - pass
   * - hand-off views against the routed levels
     - pass
     - pass (build/handoff/release_1_1/)
   * - bad cases of every check
     - each failed as it must
     - not run again on the ECO

The clock insertion and utilization measurements, the drop with the
strap-end feed and the check of the committed feed points ran on the
released top only; the ECO keeps its straps and adds its registers on
existing leaves, and its sign-off's clock and drop checks passed.

The excerpts of the three runs are in excerpts/signoff_*.txt, the recovery
and removal items in excerpts/recovery_removal_*.txt and power and drop in
excerpts/power_*.txt. ``make excerpts`` wrote them from the run's reports;
the ECO's flat timing is in this record and in runs/eco_1_1.rst only.
