Tridymite-PCC build and check targets
=====================================

The Makefile builds the block from its own checkout with the installed tools,
which tools/README.rst names with their versions and the step that each one
runs. Build results go under build/. A layout step keeps a stamp of its
input files and settings and runs again only when one of them changes, so
``make flow`` after a change redoes the stages from the first one that the
change reaches.

Products and settings
---------------------

Two products are built from one RTL. The base product keeps 512 reference
samples in each lane's window. It is laid out once, against the fast grade,
and signed off at both speed grades. The long-window derivative keeps 1,024
samples (specification, section Long-window derivative) and is laid out and
signed off at the base grade only, because its window read does not fit the
fast grade's period. You choose the product with ``PRODUCT``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Values
     - Effect
   * - ``PRODUCT``
     - ``base`` (default), ``long``
     - The design entries (designs/<level>.json or
       designs/<level>_long.json), the package file, the window SRAM, the
       sign-off configurations of the project's checks and the folders of
       the layout, checks, bench and hand-off (build/flow/ or
       build/long/flow/, and so on). The derivative's entries define
       ``PCC_LONG_WINDOW``, which selects its window wrapper.
   * - ``CHECK_GRADE``
     - ``base``, ``fast``
     - The grade at which a check times or simulates the design, by default
       the product's layout grade. Results go under build/checks/<grade>/
       (build/long/checks/<grade>/ for the derivative).
   * - ``TAPS``
     - 16 to 32
     - Builds every step from a copy of the package with that many taps,
       under build/flow/taps<N>/, with hand-off views under
       build/handoff/taps<N>/.
   * - ``THREADS``
     - 8 (default)
     - Threads of every synthesis, layout and proof step.
   * - ``SIGNOFF_OPTIONS``
     - ``--release``
     - Passed to every sign-off run of ``make signoff``, which then holds
       each run to the release bars.

The functional constraints read the grade from ``PCC_GRADE``, which the
Makefile sets to the product's layout grade (fast for the base product, base
for the derivative). Give ``CHECK_GRADE`` on the command line to judge
another grade, never ``PCC_GRADE``, because the layout steps' stamps hold it.

``THREADS`` is part of every layout step's inputs, so ``make THREADS=N``
with another count than the build's redoes the layout. The release runs
were made with the default of eight threads.

Layout
------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``flow``
     - builds both levels to GDS and draws their pictures (``lane``,
       ``top``, ``images``)
   * - ``lane``, ``top``
     - one level to its routed database, GDS and the views or parasitics
       that the next step reads
   * - ``synth-<level>``, ``floorplan-<level>``, ``place_global-<level>``,
       ``place-<level>``, ``cts-<level>``, ``route-<level>``
     - one level up to that stage, ``<level>`` being ``pcc_lane`` or
       ``tridymite_pcc``
   * - ``views-pcc_lane``, ``parasitics-tridymite_pcc``, ``gds-<level>``
     - the lane's abstract and timing views, the top's parasitics, a level's
       GDS
   * - ``images``
     - the pictures of both routed levels in doc/images/ (pcc_lane.png,
       tridymite_pcc.png), and with their spare clusters
       (pcc_lane_spares.png, tridymite_pcc_spares.png)
   * - ``synth-taps``
     - synthesizes the lane at 16, 24 and 32 taps
   * - ``handoff``
     - brings both routed levels up to date and writes their hand-off views
       under build/handoff/ (build/long/handoff/ for the derivative), then
       compares the abstracts and timing views with the routed levels
       (integration notes, section Hand-off views)
   * - ``mode-views-pcc_lane``
     - writes the lane's timing views of each mode and of both modes, which
       the top's sign-off reads
   * - ``handoff-long``
     - writes the derivative's hand-off views under build/long/handoff/, as
       ``make PRODUCT=long handoff``
   * - ``window-read``
     - reports the lane's window read path at the slow corner at placement
       and after routing (runs/window_read_1_7.rst)

With ``PRODUCT=long`` the layout targets above build the derivative under
build/long/, at the base grade. ``make PRODUCT=long handoff`` writes the
derivative's hand-off views, which share their cell names with the base
product's (integration notes, section Long-window derivative).

Continuous integration
----------------------

CI runs ``make ci`` from a clean checkout. It runs these steps:

* sign-off's lock, design, testbench, mutant and coverage checks of both
  levels side by side, and the lock, design and testbench checks of the fast
  configurations,
* the lane's flow to its routed views, which the top's floorplan needs, and
  the top's flow through global placement, each level with its floorplan
  check and a bad floorplan that must fail, and the layout log check on
  constraints that match nothing,
* the proof that the lane's placed netlist equals its RTL,
* sign-off's early checks of both levels at both grades,
* the base product's synthesized netlists against release 1.9's, with a
  changed digest that must fail, and the thirteen runs written again by the
  model at both grades against tests/cases/ and tests/cases/fast/.

Beside these, ``make ci`` runs ``make PRODUCT=long ci-long`` for the
derivative, with its log in build/long/ci.log: its lock, design, testbench,
mutant and coverage checks of both levels side by side, its lane through
global placement with the floorplan check and the proof of its placed
netlist, its lane to the routed views and its top through global placement
with the floorplan check, and the early checks of both levels at the base
grade.

On a clean clone of commit a288646, with both products' checks and a
release run beside it, CI took 13 min 23 s (runs/release_1_9.rst).

Sign-off
--------

``make signoff`` rebuilds both levels to GDS and runs the whole sign-off of
the lane and the top at both grades, in four configurations (``pcc_lane``,
``tridymite_pcc``, ``pcc_lane_fast``, ``tridymite_pcc_fast``), with the fast
lane before the fast top, whose sign-off reads the fast lane's report. It
then runs the project's own checks with their planted cases at both grades,
the measurements, the drop with the top fed at its strap ends, the hand-off
views, every bench run on the RTL and both netlists at both grades, the lane
at 24 and 32 taps, the area goals and the outline's derivation, the base
product against release 1.9 and each level's base layers against its
committed digest, and the derivative against release 1.6 in lockstep.
It ends with ``make PRODUCT=long signoff-long``, which builds the
derivative's levels to GDS and runs the whole sign-off of its own
configurations, ``pcc_lane_long`` and ``tridymite_pcc_long``, and then the
same project checks and measurements on the derivative at the base grade,
its window read, its hand-off views, its runs on the RTL and both netlists,
the outline's derivation, its base layers, an ECO on its lane and its own
cases. ``make signoff SIGNOFF_OPTIONS=--release`` holds every sign-off run
of the six configurations to the release bars.

Sign-off takes twelve bench runs a configuration. The lane's configurations
run ``snapshot_sat`` in place of ``ref_lost``, which reaches only the top's
``LOOP_STATUS`` logic. The top's keep ``ref_lost`` and leave out
``snapshot_sat``, whose logic is the lane's.

Testbench and model
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``model``
     - regenerates the testbench's runs in tests/cases/ from the reference
       model
   * - ``model-fast``
     - writes all thirteen runs timed at the fast grade into
       tests/cases/fast/
   * - ``model-test``
     - runs the model's self-tests
   * - ``bench``
     - builds the testbench in Verilator and runs it
   * - ``bench-all``
     - runs all thirteen runs at both grades on the RTL and on both levels'
       synthesized netlists (runs/lockstep_1_5.rst)
   * - ``bench-taps``
     - builds the lane's RTL at 24 and 32 taps and runs ``workload``,
       ``stamps``, ``reset_lane``, ``main_taps`` and ``latency`` against the
       model at the same tap count, on the RTL alone and at the base grade
   * - ``bench-cases``, ``check-drift-cases``, ``check-review-cases``
     - show the cases added in release 1.6 failing on their planted RTL
       faults (runs/verification_1_6.rst)
   * - ``bench-cases-1-7``
     - builds the bench with the bridge and loop files of release 1.7 and
       runs ``reset_dsp``, ``reset_ref`` and ``reset_apb``, written with
       release 1.7's settings copy, at the base grade; each must pass up to
       its release 1.8 case and fail in it (run record Verification of the
       reset mends, section The cases on release 1.7)
   * - ``bench-cases-1-8``
     - builds the bench with the two bridge files of release 1.8 and runs
       ``reset_dsp`` from the committed runs at the base grade; it must pass
       up to ``access_at_release`` and fail there on the 16-cycle bound
       (run record Verification of the access at the link's return)
   * - ``check-lockstep``
     - plays every run into release 1.4.1's RTL, with the mends of the
       bridge and the loop of releases 1.8 and 1.9 applied, beside the
       current RTL, all thirteen at both grades, and compares them
       (specification, section Verification). ``lockstep-mends`` writes that
       patch, tests/cases/lockstep_reset_mends.patch
   * - ``model-long``
     - writes all thirteen runs at 1024 window words into tests/cases/long/,
       with the derivative's own cases
   * - ``long-bench``
     - runs the thirteen runs of tests/cases/long/ on the derivative's RTL
   * - ``check-long-data``, ``check-long-cases``, ``check-long-lag-base``
     - write the derivative's runs again and compare them, run its own cases
       and show each failing on its planted fault, and run the long-lag case
       on the base RTL, which must end in ``window_error``
       (runs/verification_1_7.rst)
   * - ``check-lockstep-long``, ``check-lockstep-long-case``
     - play the base product's thirteen runs into release 1.6's RTL, with
       the mends of releases 1.8 and 1.9 applied, beside
       the derivative's at the base grade and hold the differences to their
       committed list, and show a planted Farrow fault failing it
       (runs/lockstep_1_7.rst)

Project checks
--------------

These checks cover what sign-off does not measure. A check that judges a
figure has a planted case in tests/cases/ on which it must fail. ``make
check-cases`` runs the planted cases of ``checks``, of the timing, view, feed
and bench checks and of the hand-off comparison, and the others have targets
of their own: ``check-measure-cases``,
``check-skew-cases``, ``check-area-case``, ``derive-outline-case``,
``check-base-netlists-case``, ``check-base-layers-case`` and
``eco-lane-case``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``checks``
     - the scan flush through every chain, the reset query, the four-state
       runs with clocks starting low and high and every clock gate watched,
       the lockstep runs, the lane clock pulse check, the floorplan and spare
       check of both routed levels and the slew of the crossing nets
   * - ``checks-grades``
     - the timing and simulation checks at both grades
   * - ``check-flat-timing``
     - times the top flat with its four lanes from sign-off's outputs in
       build/signoff/
   * - ``check-parasitics``, ``check-views``
     - hold the flow's parasitics and the lanes' views to sign-off's
       parasitics and to flat timing
   * - ``check-mode-views``
     - holds the lane's view of both modes to flat timing in each mode
   * - ``reset-timing``
     - tables the worst recovery and removal of every class of reset pin,
       flat across the hierarchy, in both modes, at both corners and both
       grades, and fails on a class without an endpoint, a pin without its
       checks or a negative slack (runs/excerpts/reset_timing.txt)
   * - ``timing-classes``, ``reset-trees``
     - report the failing endpoints by class, and each reset tree's depth,
       insertion and margins, at both grades from sign-off's netlists and
       parasitics
   * - ``broadcast-paths``, ``gate-slack``
     - report the loop broadcast paths and the enable checks of every clock
       gate at both levels
   * - ``check-crossings``
     - holds the slew of every crossing net on the routed top's spine to
       0.5 ns at the slow corner
   * - ``check-feed``, ``feed-update``
     - hold the committed feed points to the routed top, and take new ones
   * - ``ir-feed-edge``, ``ir-feed-north-south``
     - run the top's drop check with the feed at the strap ends, and with
       the feed on the north and south edges only
   * - ``measure``
     - measures the clock insertion, skew and latency at both corners
       (``measure-clocks``) and the lane's utilization
       (``measure-utilization``) on the built layout
   * - ``skew``, ``skew-estimate``
     - trace every ``clk_dsp`` sink of both routed levels to the clock port
       and split the earliest and latest into segments, and estimate the
       change planned for the next re-spin (floorplan and clocking chapter)
   * - ``check-area``, ``derive-outline``
     - hold the synthesized logic to release 1.5's area goals (the top's
       with release 1.8's bridge mend added), and derive
       the lane outline and die from the routed lane at 52%
   * - ``check-base-product``
     - holds the base product to release 1.9: both levels' synthesized
       netlists byte for byte against runs/base_product/netlists.sha256,
       the thirteen runs written again at both grades against the committed
       ones, and the base layers against the committed digests
   * - ``check-base-layers``, ``base-layers-digest``
     - compare each level's base layers with the digests in
       runs/base_layers/, and write those digests

Proofs and the witness
----------------------

``make equivalence-pcc_lane`` proves the lane's stitched, placed netlist
equal to its RTL. ``make witness-replay`` replays release 1.5's
NOT-EQUIVALENT witness of the top's change 1 in the simulator, and ``make
proof-related`` proves that change again with the relations of the changed
registers (runs/area_recovery.rst). tools/README.rst lists the unit proofs.

Metal-only changes and spares
-----------------------------

``make eco-lane ECO_EDITS=FILE`` applies a metal-only change to the routed
lane with its spare cells, ``make eco-lane-check`` holds the result to its
start and to the base-layer digest, and ``make spare-map`` writes
runs/spares/pcc_lane.tsv (floorplan and clocking chapter, section Spare
cells). The ECO scripts of release 1.1 stay in flow/, and releases 1.1 and
1.4.1 are rebuilt from their own commits.

Records
-------

``make excerpts`` writes into runs/excerpts/ the check lines, recovery and
removal, power and drop of the last whole sign-off runs, flat timing, the
views against flat timing and the top's synthesis report. ``make
excerpts-taps`` writes the lane's synthesis at each tap count of ``make
synth-taps``. ``python3 scripts/enable_banks.py`` writes the bank-by-bank
estimate of register clock gating from a release's netlists and workload
activity (runs/power_recovery.rst).
