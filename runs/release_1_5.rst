Release 1.5 sign-off
====================

Release 1.5 is the area recovery re-spin of both levels. It folds release
1.4.1's ``SAT`` bit into the RTL, takes 12.0% of the lane's logic area and 11.6%
of the top's own out without changing what any port does
(runs/area_recovery.rst), and lays both levels out again on an outline
derived from the measured routed area (doc/floorplan.rst, section Outline).
The function is release 1.4.1's: ``make check-lockstep`` compares every port
at every edge and APB by transaction with release 1.4.1's RTL in all
thirteen runs at both grades, and all 26 passed in the release run
(runs/lockstep_1_5.rst).

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean
checkout of commit 4ad9262 with an empty build folder, on 8 threads. It gave
SIGNOFF PASS with the release bars in all four configurations, and every
project check passed at both grades and failed on its planted case.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (typical)
   * - ``pcc_lane``
     - SIGNOFF PASS, release, 30 passed
     - +1.082, +0.083
     - 18.63 mW (goal at most 22.5)
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release, 31 passed
     - +1.131, +0.060
     - 91.17 mW (goal at most 115.0)
   * - ``pcc_lane_fast``
     - SIGNOFF PASS, release, 30 passed
     - +0.146, +0.083
     - 20.94 mW (goal at most 25.3)
   * - ``tridymite_pcc_fast``
     - SIGNOFF PASS, release, 31 passed
     - +0.195, +0.060
     - 102.47 mW (goal at most 129.3)

Failed attempts
---------------

Two release runs failed before this one.

* Commit e9aaa17 was stopped after its first two configurations. The lane
  failed only its record, which still held release 1.4's figures, and the
  top also failed its reset crossing check: synthesis had merged each reset
  synchronizer's test bypass into the clock gate enables that the reset
  opens, where the functional mode's case analysis on ``test_mode`` no
  longer cut the reset port from them. Commit 6daaaa8 keeps the bypass as
  a mux cell, and the figures were then recorded with ``--record`` in
  partial runs of their own, since sign-off refuses ``--record`` together
  with ``--release``.
* Commit f3b1e1c ran to the end in 57 minutes. The lane passed at both
  grades. The top failed only its record at both grades::

      FAIL  record       18 of 19 items passed, 0 s
              fail power_mw: 91.175, recorded as 16.656 (within 0.333)

  The recorded power was the top's own logic alone, from a partial run in
  which the lane's report was missing. Commit 4ad9262 records 91.1748 and
  102.473 mW and drops the record rows of release 1.4.1's ECO
  configurations. Every other recorded figure lay within 0.5% of that run.
  Of the project's checks only ``make check-lockstep-case`` failed: with
  the registers compared, the LMS filter's ``update_u`` and the rotator's
  ``cosine`` load in other cycles than release 1.4.1's, so the plant that
  must pass inside a settle window failed. Commit a526947 reports those 12
  registers in the register cases (tests/cases/lockstep_registers_changed.txt),
  and the other 717 register words compared equal in ``ref_lost``.

Layout runs
-----------

Four layout runs decided the outline before the release (runs/runs.rst).

* The new lane on release 1.4's outline failed global routing. One Metal2
  edge over the rotator's single sine table, which the cosine and the sine
  now share, stayed one track short, also with routability-driven
  placement. At 47.6% the lane was far below 52%, and release 1.5 derives the
  outline again in any case.
* A first derived outline, 1,213.44 x 1,126.44 um from the placed area,
  routed clean at 51.70%, and its routed cell area gave the released
  outline of 1,210.08 x 1,126.44 um (doc/floorplan.rst, section Outline).
  The lane keeps routability-driven placement.
* The top with the spine at release 1.4's 320.16 um failed global routing
  with 196 tracks short on 181 edges, past the southern spine SRAM. The
  estimator now sends each lane's weight to that lane's correlator, and
  that north-to-south traffic no longer fitted.
* With the spine at 340.32 um the top routed. Detailed routing left one
  Metal1 spacing knot at ``u_apb_regs.hold_lane_q[1]``. Rerouting its nets
  alone did not clear it, and padding and legalizing the cell did, followed
  by one antenna round. The flow's reroute rounds now make both steps at
  both levels.

Before and after
----------------

Release 1.4's figures come from its release run (runs/release_1_4.rst) and,
for the units, from the synthesis report of a build of commit 44619e6.
Release 1.5's come from this run: the synthesis reports
``build/flow/<level>/reports/1_synth_cells.txt``, the four sign-off reports,
``make measure`` and ``make check-crossings``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - lane cells, logic area
     - 29,055, 415,434 um2
     - 25,517, 365,681 um2 (goal at most 373,890)
   * - ``u_lms``
     - 19,140, 271,616 um2
     - 17,068, 236,999 um2
   * - ``u_farrow``
     - 3,925, 51,494 um2
     - 3,056, 41,967 um2
   * - ``u_rotator``
     - 3,464, 36,221 um2
     - 2,954, 30,899 um2
   * - lane's own logic
     - 2,039, 41,965 um2
     - 1,832, 39,846 um2
   * - ``u_subtract``
     - 55, 2,546 um2
     - 167, 4,222 um2 (``SAT``)
   * - top's own cells, logic area
     - 23,967, 380,581 um2
     - 21,092, 336,515 um2 (goals at most 21,570 and 342,520)
   * - ``u_fusion``
     - 19,868, 288,236 um2
     - 17,232, 247,138 um2
   * - ``u_apb_regs``
     - 1,954, 43,800 um2
     - 1,926, 43,705 um2
   * - ``u_clock_reset``
     - 1,013, 31,329 um2
     - 894, 29,196 um2
   * - block, four lanes and the top's own
     - 140,187 cells
     - 123,160 cells
   * - lane outline
     - 1,262.88 x 1,171.80 um (1,479,843 um2)
     - 1,210.08 x 1,126.44 um (1,363,083 um2)
   * - die
     - 1,623.36 x 4,789.26 um (7,774,693 um2), 2.95:1
     - 1,590.72 x 4,607.82 um (7,329,751 um2), 2.90:1
   * - lane utilization, routed, spares included
     - 52.01%
     - 51.91%
   * - lane setup, base and fast grade
     - +1.035, +0.100 ns
     - +1.082, +0.146 ns
   * - top setup, base and fast grade
     - +1.180, +0.245 ns
     - +1.131, +0.195 ns
   * - hold, lane and top (fast corner)
     - +0.064, +0.090 ns
     - +0.083, +0.060 ns
   * - power, lane, base and fast grade
     - 21.93, 24.66 mW
     - 18.63, 20.94 mW
   * - power, block, base and fast grade
     - 105.60, 118.72 mW
     - 91.17, 102.47 mW
   * - ``clk_dsp`` insertion, slow corner
     - 4.259 to 4.590 ns
     - 4.271 to 4.774 ns (limit 5.1)
   * - lane's share, slow corner
     - 0.967 to 1.229 ns
     - 0.880 to 1.210 ns (limit 3.0)
   * - skew ``clk_dsp``, ``clk_ref``, ``pclk``, slow corner
     - 0.332, 0.173, 0.044 ns
     - 0.504, 0.196, 0.042 ns (limit 0.7)
   * - crossing nets' worst slew, slow corner
     - 0.458 ns of 534 nets
     - 0.466 ns of 501 nets (limit 0.5)
   * - IR drop VDD, VSS, lane and top, base grade
     - 0.062%, 0.049%, 0.113%, 0.110%
     - 0.049%, 0.049%, 0.153%, 0.123%

The power fell by 15% in the lane and 14% in the block; the split by
register, clock and logic was not compared with release 1.4's. The top's
worst hold is now +0.060 ns at the fast corner, still three times the port
paths' +0.020 ns. The ``clk_dsp`` skew rose from 0.332 to 0.504 ns, within
the 0.7 ns limit; its cause was not traced. The top's VDD drop rose from
0.113% to 0.153%, against 1.0%.

Loop latency stays 20 cycles, the restart latency 7 samples and the
restarts 21 per lane, at both grades. Recovery and removal pass at every
corner in both modes; the smallest margin is the lane's shift-mode removal
at the fast corner, +0.120 ns from ``rst_lane_n`` into its synchronizer.

Layout
------

.. image:: ../doc/images/pcc_lane.png
   :width: 300px
   :alt: Routed lane of release 1.5

.. image:: ../doc/images/tridymite_pcc.png
   :width: 160px
   :alt: Routed top of release 1.5 with its four lanes

The pictures are written by ``make images`` from the routed layouts, and
the release run wrote them byte for byte equal to the committed ones. The
lane has 28 spare clusters of 23 cells (644 cells), the top 43 (989
cells); both levels' base layers equal the digests in runs/base_layers/.

What was not run or stays open
------------------------------

* Mutants survive in the units that this release changed: lane 10, 12, 26,
  103 and 104, top 104 and 105 (runs/mutants.rst). The testbench is locked
  in this release, so the two that a better test would catch (lane 10 and
  top 105) stay open for the next functional release.
* The changed units were not proved equal to release 1.4.1's: the unit
  proofs ended undecided, so the lockstep comparison at the ports stands
  (runs/area_recovery.rst).
* The model's reading of a lane's reset frame in phases 10 and 11 follows
  the RTL now, and no run accesses a lane in those phases.
* The drop with the top fed at its strap ends alone runs at the base grade
  only.
