Release 1.8 sign-off
====================

Release 1.8 mends three faults of release 1.7's bridge and loop around the
resets, in both products: ``presetn`` under a crossing access, which loaded
the register file's reset values into the ``clk_dsp`` side; a short
``rst_ref_n`` whose fall the loop never saw; and the settings copy that the
``clk_dsp`` side took in its first cycle after ``rst_dsp_n`` without a
handshake. The mends change three files of the top (a7c8110, a233bc5). The
lanes' RTL is unchanged, so both lanes keep release 1.7's layouts, and both
tops are laid out again from the same flow. The cases, the model and the
written runs are in runs/verification_1_8.rst.

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean
checkout of commit c0c290a with an empty build folder, on 8 threads. It ran
from 14:51 to 17:04 (133 minutes, beside CI for its first 17 minutes) and
exited 2. All six configurations gave SIGNOFF PASS with the release bars,
and every project check of the base product passed at both grades and
failed on its planted case. One project check of the derivative failed:
``make PRODUCT=long measure-clocks`` found the mean ``clk_dsp`` arrival at
the lanes' port registers at 4.365 ns against the project's floor of 4.4 ns
(below). Its ``make measure`` therefore stopped before the lane's
utilization, which was run in the same build folder afterwards (51.91%,
pass). Every later check of the derivative ran and passed.

.. code-block:: text

   FIGURE clk_dsp_lane_port_mean_ns 4.365
   PASS insertion: clk_dsp reaches every flop and SRAM, lanes included, in 4.311 to 4.564 ns, limit 5.1 ns
   FAIL lane_port_mean: mean arrival at the lanes' port registers 4.365 ns, window 4.4 to 5.1 ns
   PASS skew_clk_dsp: 0.253 ns across the spine and all lanes, limit 0.7 ns

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (typical)
     - Mutants, all and control
   * - ``pcc_lane``
     - SIGNOFF PASS, release, 30 passed
     - +1.082, +0.083 (release 1.7: the same)
     - 18.63 mW (the same)
     - 27 of 30, 18 of 20 (release 1.7: 19 of 20)
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release, 31 passed
     - +1.160, +0.078 (+1.131, +0.060)
     - 90.21 mW (91.17)
     - 29 of 30, 17 of 20 (the same)
   * - ``pcc_lane_fast``
     - SIGNOFF PASS, release, 30 passed
     - +0.146, +0.083 (the same)
     - 20.94 mW (the same)
     - 27 of 30, 18 of 20 (19 of 20)
   * - ``tridymite_pcc_fast``
     - SIGNOFF PASS, release, 31 passed
     - +0.225, +0.078 (+0.195, +0.060)
     - 101.39 mW (102.47)
     - 29 of 30, 17 of 20 (the same)
   * - ``pcc_lane_long``
     - SIGNOFF PASS, release, 30 passed
     - +0.129, +0.077 (the same)
     - 18.84 mW (the same)
     - 27 of 30, 18 of 20 (19 of 20)
   * - ``tridymite_pcc_long``
     - SIGNOFF PASS, release, 31 passed
     - +0.666, +0.062 (+0.452, +0.076)
     - 91.06 mW (91.14)
     - 29 of 30, 17 of 20 (the same)

The lane's control survivor 95 is new; runs/mutants.rst gives each survivor
and its reason. Sign-off excerpts of every configuration are in
runs/excerpts/, written from this run's build folder by ``make excerpts``
and, for the derivative, by scripts/signoff_excerpts.py alone, because
``make PRODUCT=long excerpts`` needs the planted cases' flat timing, which
runs on the base product only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - top, synthesized (base; derivative)
     - 21,092 cells, 336,515 um2; 21,004, 335,947
     - 21,886 cells, 351,877 um2; 22,030, 352,850
   * - ``clk_dsp`` insertion, base
     - 4.271 to 4.774 ns
     - 4.277 to 4.662 ns
   * - skew ``clk_dsp``, ``clk_ref``, ``pclk``, base, slow corner
     - 0.504, 0.196, 0.042 ns
     - 0.385, 0.223, 0.032 ns
   * - mean ``clk_dsp`` arrival at the lanes' port registers (base;
       derivative)
     - 4.481 ns; at least 4.4 ns
     - 4.482 ns; 4.365 ns
   * - skew ``clk_dsp``, derivative
     - 0.272 ns
     - 0.253 ns
   * - static drop at the bumps, VDD and VSS (base; fast; derivative)
     - 0.153%, 0.123%; 0.172%, 0.138%; 0.151%, 0.110%
     - 0.115%, 0.138%; 0.129%, 0.155%; 0.159%, 0.107%
   * - drop fed at the strap ends, VDD (base fast grade; derivative)
     - 0.156%; 0.161%
     - 0.129%; 0.166%
   * - crossing nets at the slow corner (base)
     - 501, worst 0.466 ns
     - 468, worst 0.474 ns
   * - recovery and removal by reset pin class, flat
     - 168 rows, smallest +2.810 and +0.172 ns
     - 168 rows, smallest +2.216 and +0.106 ns
   * - drift at the end of ``latency`` (base; fast)
     - -2076; -2058
     - -2067; -2062

The base top's skew fell because its routing stage now puts the spine SRAMs'
antenna diodes beside their pins, as the derivative's did (5289603). That
change came from the first sign-off antenna check of the new top, which
failed one net, a power SRAM address pin with a Metal2 ratio of 231.6
against 200 whose diode lay 220 um away below the macro.

Layout runs before the release
------------------------------

* The first route of the new base top stopped in the crossing repeater
  step (RSZ-3003): after repeaters went in for one net, the next entry of a
  list collected before any change named a net that a new repeater drove.
  2cc6121 finds each net again by name and skips a net that a repeater of
  the stage drives.
* The lockstep bench showed each lane's ``snap_addr`` unknown from the
  first settings transfer after power-up, because the held data without
  reset reached the taken request. a233bc5 takes a request's data only for
  requests other than settings; both tops were laid out again from it.
* Each configuration passed a whole sign-off run with ``--record`` on
  commit 2766b6d, which wrote runs/signoff.csv (c0c290a).

The derivative's port-register arrival
--------------------------------------

The trunk stage of the top's clock script adds delay cells until the mean
of each lane view's earliest and latest ``clk_dsp`` arrival reaches 4.45 ns
(floor 4.4 ns and margin 0.05 ns). For the derivative's top it stopped at
4.467 ns with five cells. After routing, ``measure-clocks`` gives 4.365 ns
at the port registers. About 0.058 ns of the difference is the lane's own:
the derivative's lane reaches its port registers 1.036 ns after its
``clk_lane`` pin, against 1.094 ns for the middle of its range (0.996 to
1.192 ns); the base lane's port registers lie above the middle (1.084
against 1.045 ns), which is why the base top passes with the same margin
(4.482 ns). The rest, about 0.044 ns, is the routed trunk against its
placement estimate. The specification's limits are met (insertion at most
5.1 ns, skew 0.253 ns against 0.7 ns); the floor is the project's, set so
that a neighbour at the planned 5.1 ns stays within the skew limit. The item
stands in signoff/pending. A margin for the derivative's trunk that covers
its lane's offset, or a trunk target taken at the port registers, waits for
the derivative's next layout; this release keeps the layout that was signed
off.

CI
--

``.ci/run`` with an empty ``HOME`` passed on a clean clone of c0c290a in
1,029 s (17 min 9 s), beside the release run.

What was not run
----------------

The bench run times of each configuration were not measured again on a
quiet machine. The derivative's top was not laid out again with a larger
trunk margin. No ECO of release 1.7 was needed
by the new layouts, so none is carried.
