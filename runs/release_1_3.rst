Release 1.3 sign-off
====================

Release 1.3 is commit 0295316, the fast speed grade on release 1.2's RTL
(runs/speed_grade.rst). A clean checkout of that commit beside the lock, with
an empty build folder, ran::

    make signoff SIGNOFF_OPTIONS=--release

on eight threads. It built both levels from the committed files against the
fast grade, checked the feed points, ran the whole sign-off of the lane and
the top at the base grade and then at the fast grade, each held to the release
bars, then the project's checks at both grades with their bad cases, the
measurements, the drop with the strap-end feed and the hand-off views.
Every figure below comes from it. The record of runs/signoff.csv that it
compared with was written by whole runs of the four configurations on the
same layouts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
     - Setup (ns)
     - Hold (ns)
     - DRC, LVS, antennas
     - Drop (VDD, VSS)
     - Power (typical)
   * - ``pcc_lane``, 115.2 MHz
     - SIGNOFF PASS, release
     - 30 passed, 4 not applicable
     - +1.064
     - +0.081
     - clean
     - 0.065%, 0.054%
     - 22.15 mW (goal at most 22.5)
   * - ``tridymite_pcc``, 115.2 MHz
     - SIGNOFF PASS, release
     - 31 passed, 3 not applicable
     - +1.149
     - +0.004
     - clean
     - 0.136%, 0.116%
     - 106.18 mW (goal at most 115.0)
   * - ``pcc_lane_fast``, 129.6 MHz
     - SIGNOFF PASS, release
     - 30 passed, 4 not applicable
     - +0.128
     - +0.081
     - clean
     - 0.073%, 0.061%
     - 24.90 mW (goal at most 25.3)
   * - ``tridymite_pcc_fast``, 129.6 MHz
     - SIGNOFF PASS, release
     - 31 passed, 3 not applicable
     - +0.213
     - +0.004
     - clean
     - 0.154%, 0.131%
     - 119.37 mW (goal at most 129.3)

The run took 41 minutes and ended with exit status 0. The project's checks
passed at both grades, and each failed on its planted case.

.. list-table::
   :header-rows: 1

   * - Project script
     - Base grade
     - Fast grade
   * - scan flush (``make check-scan``)
     - pass, 4 and 20 chains, longest 1,666 flops
     - the same netlists
   * - reset query (``make check-resets``)
     - pass, 3,530 and 17,891 pins traced or held inactive
     - the same netlists
   * - lockstep against release 1.2's RTL, twelve runs
     - pass, no difference at any port, register or APB access
     - not run, the RTL is the same
   * - four-state runs, clocks starting low and high, 259 gates watched
     - pass
     - pass
   * - lane clock pulses
     - pass, shortest 4.340 ns (limit 4.339 ns)
     - pass, shortest 3.858 ns (limit 3.857 ns)
   * - flat timing with four routed lanes (setup func slow, hold fast)
     - pass, +1.063 ns, +0.004 ns
     - pass, +0.128 ns, +0.004 ns
   * - lane views against flat timing
     - pass, about 3,900 slacks a mode and corner within 5 ps
     - pass, the same
   * - parasitics against sign-off's
     - pass, six files equal
     - the same files
   * - loop broadcast into each lane
     - pass
     - pass
   * - enable checks of every clock gate (setup func slow, hold fast)
     - pass; lane +1.785 ns, +0.148 ns; top +2.048 ns, +0.282 ns
     - pass; lane +0.849 ns, +0.148 ns; top +1.113 ns, +0.282 ns
   * - clock insertion (slow corner)
     - pass; ``clk_dsp`` 4.247 to 4.607 ns, lane share 1.055 to 1.348 ns,
       skew 0.360, 0.159 and 0.051 ns
     - the same layout
   * - lane utilization
     - pass, 50.74% at global placement, 52.91% routed
     - the same layout
   * - drop with the strap-end feed
     - pass, 0.159% and 0.142%
     - not run
   * - hand-off views against the routed levels
     - pass, 1,598 lane and 1,384 top arcs at each corner
     - pass, the same

Reset trees and the read register (``make reset-trees`` and a timing query on
sign-off's outputs of a build of commit e991de8, whose routed DEF files are
identical to the release run's; fast grade, slow corner). The ``rst_dsp_n`` tree reaches
3,232 pins through 4 to 8 buffers with 0.885 to 1.802 ns of insertion from
the synchronizer's multiplexer, and recovery is +4.243 ns (+5.179 ns at the
base grade); the lane's ``rst_lane_n`` tree reaches 1,106 pins through 6 to
8 buffers in 0.917 to 1.419 ns, with +5.050 ns of recovery. The window SRAM's
read register is clocked 0.194 to 0.246 ns after the macro's clock pin. Its
worst D slack is +0.230 ns, and the Farrow stage after it keeps +0.256 ns.

