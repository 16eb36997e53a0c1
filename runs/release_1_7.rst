Release 1.7 sign-off
====================

Release 1.7 adds the long-window derivative to release 1.6's base product.
Each lane's reference window holds 1024 samples on the two-port 1024x32
SRAM in place of 512 on the 512x32, and nothing else of the function
changes. One package constant, ``WINDOW_WORDS``, sets every width and bound
that follows from the window. The base product stays release 1.6 exactly:
its synthesized netlists are byte for byte release 1.6's, its base layers
equal release 1.5's digests, and its thirteen runs and their data are
unchanged.

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` from a clean
checkout of commit e7086d0 with an empty build folder, on 8 threads. It took
101 minutes and exited 0. It gave SIGNOFF PASS with the release bars in all
six configurations, and every project check of each product passed and
failed on its planted case.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (typical)
     - Mutants, all and control
   * - ``pcc_lane``
     - SIGNOFF PASS, release, 30 passed
     - +1.082, +0.083 (release 1.6: the same)
     - 18.63 mW (the same)
     - 27 of 30, 19 of 20 (the same)
   * - ``tridymite_pcc``
     - SIGNOFF PASS, release, 31 passed
     - +1.131, +0.060 (the same)
     - 91.17 mW (the same)
     - 29 of 30, 17 of 20 (the same)
   * - ``pcc_lane_fast``
     - SIGNOFF PASS, release, 30 passed
     - +0.146, +0.083 (the same)
     - 20.94 mW (the same)
     - 27 of 30, 19 of 20 (the same)
   * - ``tridymite_pcc_fast``
     - SIGNOFF PASS, release, 31 passed
     - +0.195, +0.060 (the same)
     - 102.47 mW (the same)
     - 29 of 30, 17 of 20 (the same)
   * - ``pcc_lane_long``
     - SIGNOFF PASS, release, 30 passed
     - +0.129, +0.077
     - 18.84 mW (goal 22.5)
     - 27 of 30, 19 of 20
   * - ``tridymite_pcc_long``
     - SIGNOFF PASS, release, 31 passed
     - +0.452, +0.076
     - 91.14 mW (goal 115.0)
     - 29 of 30, 17 of 20

Sign-off excerpts of the derivative's runs are in runs/excerpts/
(``signoff_pcc_lane_long.txt``, ``signoff_tridymite_pcc_long.txt`` and the
power and recovery and removal files of both).

The derivative against release 1.6
----------------------------------

Figures of the base product are release 1.6's, which this release run
repeats to the last digit. The derivative's come from the same release run
unless the row names another.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (base product, base grade)
     - Derivative
   * - SRAMs
     - ten: four 2P 512x32, four 1P 512x32, two 1P 256x32
     - ten: four 2P 1024x32, four 1P 512x32, two 1P 256x32
   * - synthesized cells, logic area
     - lane 25,517, 365,681 um2; top 21,092, 336,515 um2; block 123,160
     - lane 25,321, 365,048 um2; top 21,004, 335,947 um2; block 122,288
   * - SRAM area in a lane
     - 230,370 um2
     - 343,887 um2
   * - lane outline
     - 1,210.08 x 1,126.44 um
     - 1,299.36 x 1,213.38 um
   * - die
     - 1,590.72 x 4,607.82 um, 7,329,751 um2, 2.90:1
     - 1,680.00 x 4,955.58 um, 8,325,374 um2, 2.95:1
   * - routed lane utilization
     - 51.91%
     - 51.91%
   * - window read, worst slack at the slow corner
     - +1.200 ns
     - +0.129 ns (the lane's worst path)
   * - setup, hold (lane; top)
     - +1.082, +0.083; +1.131, +0.060 ns
     - +0.129, +0.077; +0.452, +0.076 ns
   * - flat timing, ``func`` at the slow corner, setup and hold
     - +1.081, +0.250 ns
     - +0.127, +0.203 ns
   * - ``clk_dsp`` insertion, lane share, skew (slow corner)
     - 4.271 to 4.774 ns, 0.880 to 1.210 ns, 0.504 ns
     - 4.364 to 4.636 ns, 0.996 to 1.192 ns, 0.272 ns
   * - ``clk_ref``, ``pclk`` skew
     - 0.196, 0.042 ns
     - 0.172, 0.034 ns
   * - power, typical corner
     - lane 18.63 mW, block 91.17 mW
     - lane 18.84 mW, block 91.14 mW
   * - static drop, VDD (lane; top at the bumps; top at the strap ends)
     - 0.049%; 0.153%; 0.156%
     - 0.061%; 0.151%; 0.161%
   * - crossing nets at the slow corner
     - 501, worst 0.466 ns
     - 448, worst 0.456 ns
   * - recovery and removal by reset pin class
     - 168 rows, none negative
     - 168 rows, none negative
   * - twelve runs of a configuration, run time together
     - lane 10.2 s, top 7.5 s
     - lane 11.7 s, top 7.9 s

The run times were measured after the release run by repeating each run's
command from the release build one after another on a quiet machine. The
lane's power rose by 0.21 mW, within the estimate of less than 0.5 mW. The
block's power fell by 0.03 mW, since the derivative's top is laid out at the
base grade, where repair adds fewer and smaller cells.

Checks of the derivative
------------------------

``make PRODUCT=long signoff-long`` ran every project check on the derivative
at the base grade, and each passed: scan shift and reset query of both
levels, the four-state runs, the lane clock pulses (shortest 4.340 ns
against 4.3392 ns) with the check's three planted cases, the floorplan
checks of both levels, the crossing nets, flat timing, recovery and removal,
view agreement within 5 ps in every mode and corner, the hand-off views
(``make handoff``) against the routed levels in each mode and of both
modes, the loop broadcast and clock gate slack, the window read, the
measurements, the drop fed at the strap ends, all 91 bench runs on the RTL
and both netlists (46 s), the outline's derivation, the base layers
against runs/base_layers/long/, an ECO on the derivative's lane with its
planted faults, the derivative's runs written again by the model, and its
own cases (runs/verification_1_7.rst). The bench figures of the derivative
are those of the base product: 12 cycles a sample, 7 samples to restart,
21 restarts a lane, a loop latency of 20 cycles, a drift of -2076 and 8
refills.

On the base product, ``make check-base-product`` passed (netlists, the
thirteen runs at both grades, base layers), and ``make check-lockstep-long``
showed every port of the derivative equal to release 1.6's on the base's
thirteen runs (runs/lockstep_1_7.rst).

The derivation from this run's routed lane gives a lane one site narrower
than the one built (1,575,453 against 1,576,617 um2), which is inside the
rounding of the method; the outline stays as derived in the floorplan and
clocking chapter.

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of commit 608920b in
11 min 44 s, with the base product's and the derivative's checks side by
side and the derivative's whole sign-off with ``--record`` running beside
it. On a clean clone of commit 3e3bd87, with the machine otherwise idle,
it passed in 12 min 46 s. The derivative's mutants run in CI.

Not done
--------

The derivative has no fast grade. Its window read leaves nothing of the fast
grade's period after uncertainty and setup, and no layout or run at 7.716 ns
was made. The ``ID`` register reads the same in both products, so software
cannot tell them apart by register; the specification leaves it so. When
``full`` is set between the window's fill and the slot count's wrap is not
seen at any port and is not tested, and the slot count's wrap at 65,536
slots has no run. ``make bench-taps`` runs the base product alone.
