Tridymite-PCC integration notes
===============================

You place Tridymite-PCC as one hard block, ``tridymite_pcc``, with four copies
of the hardened lane ``pcc_lane`` inside it. It takes a single supply and
three clocks. Each carrier's samples leave the block beside their own lane on
the west edge, the transmit reference enters on the north edge and APB on the
south edge, and the main clock, reset and test ports are at mid-height on the
east edge. The floorplan, the clock trees and the power grid behind these
notes are derived in the floorplan and clocking chapter (Tridymite-PCC
floorplan and clocking). The ports and registers themselves are described in
the interface description (Tridymite-PCC interface).

Hand-off views
--------------

``make handoff`` first brings both routed levels up to date, as ``make lane
top`` does, and then writes the views of both levels under
``build/handoff/``, one folder a level, so that it builds every view from a
clean checkout. ``make handoff-pcc_lane`` and ``make handoff-tridymite_pcc``
write one level each from the routed levels as they stand and run no layout
step. They stop when a routed level is missing, or when a routed file is older
than a file that it is built from, such as a top routed before the lane's
current views, and you then run ``make flow`` first. With ``TAPS=N`` the views go to
``build/handoff/taps<N>/``, and the top of ``SPINE_SRAMS=strip`` goes to
``tridymite_pcc_strip/``. Every step checks that its views exist and are not
empty, and fails otherwise.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Make target
     - File under ``build/handoff/``
     - How it is written
   * - routed database
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>.odb``
     - copy of the level's ``6_final.odb``
   * - GDS
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>.gds``
     - copy of the level's ``6_final.gds``. The top's contains the lanes'
       own layout.
   * - abstract (LEF)
     - ``pcc_lane``
     - ``handoff-pcc_lane``
     - ``pcc_lane/pcc_lane.lef``
     - copy of the abstract that the top was built against
       (flow/abstract.tcl), with every layer in use blocked over the die
   * - abstract (LEF)
     - ``tridymite_pcc``
     - ``handoff-tridymite_pcc``
     - ``tridymite_pcc/tridymite_pcc.lef``
     - flow/handoff_views.tcl, in the same way
   * - timing views at the slow, typical and fast corners (Liberty)
     - ``pcc_lane``
     - ``handoff-pcc_lane``
     - ``pcc_lane/pcc_lane_<corner>.lib``, ``<corner>`` being ``slow``,
       ``typ`` or ``fast``
     - copies of the views that the top was built against
       (flow/abstract.tcl), one session a corner
   * - timing views at the slow, typical and fast corners (Liberty)
     - ``tridymite_pcc``
     - ``handoff-tridymite_pcc``
     - ``tridymite_pcc/tridymite_pcc_<corner>.lib``
     - flow/handoff_views.tcl, one session a corner, which reads the lanes'
       view of the same corner
   * - netlist without and with supply pins
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>.v``, ``<level>/<level>_power.v``
     - flow/handoff_netlist.tcl, from the routed database. Both contain the
       fill cells, and the top's the antenna diodes.
   * - parasitics (SPEF)
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>.spef``
     - flow/handoff_netlist.tcl, extracted with the kit's rules. These hold
       one process corner, so one file serves every corner. The top's file
       ends at the lanes' pins.
   * - constraints, ``func`` and ``shift`` modes
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>_func.sdc``, ``<level>/<level>_shift.sdc``
     - flow/handoff_sdc.tcl reads the mode's constraints on the routed level
       at the slow and fast corners with propagated clocks, and writes them
       back with every expression and reference pin resolved. A second
       session reads the written file and must give the same worst slack in
       every path group at both corners.

Each timing view is written in a session of its own corner, from the
functional constraints with their ``set_driving_cell`` lines removed, on
propagated clocks and extracted wires. Its arcs therefore carry no driver of
this block, and your chip-level constraints supply the driver. The views are
written as the flow reads the functional constraints, with ``scan_en``
bounded by one ``clk_dsp`` period instead of held at 0.

Note how the views carry on-chip variation. Their setup and hold arcs already
contain the 5% derates of the block's constraints, so your timer must not
derate them again. Their clock-to-output arcs contain none, and your timer
applies the cell derates of your own constraints to them. Ports that the
constraints bound only by ``set_max_delay`` (the resets and ``scan_en``)
appear as setup arcs against their clock. The top's views leave out the
exceptions between its clocks, and the comparison below found no port whose
paths those exceptions govern.

The written constraints name register clock pins inside the level as the
reference pins of the port budgets. They serve timing of the routed netlist
with its parasitics. With the abstract and timing views you budget the ports
from your own constraints.

Views against the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` compares each level's abstract and timing views with its
routed database (flow/handoff_compare.tcl, one session a corner, the abstract
in the slow corner's session) and fails on any mismatch. The timing is read
from the functional constraints as the views were written, so every port
sees zero slew, and clock reconvergence credit is left out because a view
cannot hold it. A timing view may be optimistic by at most 1 ps and
pessimistic by at most 15 ps against the routed level. The second bound
leaves room above the largest pessimism of the run below, 9.6 ps in the
top's clock-to-output arcs through the lanes at the slow corner.

.. list-table::
   :header-rows: 1

   * - Compared
     - How
   * - outline
     - ``SIZE`` against the die area
   * - pins
     - names, count, direction, layers and every shape, and for each signal
       pin the die edge nearest to the centre of each shape
   * - obstructions
     - layers of ``OBS`` against the routing layers that the level's wires,
       pins and cells occupy
   * - setup and hold arcs of every input
     - the table at zero slew against the port's worst path to each
       capturing clock, taken as data delay less clock arrival plus the
       library check
   * - clock-to-output arcs of every output, early and late
     - the table at zero clock slew and at the constraints' 10 fF plus the
       pin's own capacitance, scaled by the cell derate, against the worst
       arrival at the port

The figures below are from one run of ``make handoff`` on the levels then
routed in ``build/flow`` (lane 1,262.88 x 1,190.7 um, top 1,623.36 x
4,864.86 um). Every comparison passed, and no arc was optimistic by more than
0.02 ps. Pessimism is the difference between the view and the routed level
in the direction that makes timing harder.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arcs
     - Setup, pessimism
     - Hold, difference
     - Clock-to-output, pessimism
   * - ``pcc_lane``, slow
     - 1,598
     - 0 to 3.7 ps
     - within 0.01 ps
     - 0 to 1.2 ps
   * - ``pcc_lane``, typical
     - 1,598
     - 0 to 3.3 ps
     - within 0.01 ps
     - 0 to 0.9 ps
   * - ``pcc_lane``, fast
     - 1,598
     - 0 to 3.5 ps
     - within 0.01 ps
     - 0 to 0.8 ps
   * - ``tridymite_pcc``, slow
     - 1,384
     - 0 to 1.5 ps
     - within 0.01 ps
     - 0 to 9.6 ps
   * - ``tridymite_pcc``, typical
     - 1,384
     - 0 to 2.1 ps
     - within 0.01 ps
     - 0 to 6.6 ps
   * - ``tridymite_pcc``, fast
     - 1,384
     - 0 to 2.1 ps
     - within 0.01 ps
     - 0 to 1.7 ps

The abstracts matched in full: 421 pins of the lane (50 west, 369 east and
the two supply pins) with obstructions on Metal1 to TopMetal1, and 358 pins
of the top (200 west, 29 north, 83 south, 44 east and the two supply pins)
with obstructions on Metal1 to TopMetal2.

``make check-handoff-cases`` shows the comparison failing on two faults
planted in copies of the top's views under ``build/handoff/cases/``. An
abstract with ``lane0_in_valid`` moved from the west to the east edge
(tests/cases/handoff_pin_side.tcl) gave the side and shape mismatches of that
pin. The slow timing view given as the fast one gave 1,382 mismatches in
1,384 arcs.

The following is not compared:

* the arcs of ports that the constraints bound only by ``set_max_delay``
  (``rst_lane_n`` and ``scan_en`` in the lane, ``presetn``, ``rst_dsp_n``,
  ``rst_ref_n`` and ``scan_en`` in the top),
* table entries away from zero slew and loads other than the constraints'
  own,
* minimum pulse width, minimum period, the clock tree latency arcs, pin
  capacitances and the transition and capacitance limits,
* the antenna values of the abstracts and the shapes of their obstructions,
  of which only the layers are compared,
* the ``shift`` mode, because the timing views are of the functional mode,
* the content of the netlists, the SPEF and the GDS, which are checked only
  for the level's module, nets and supply connections. No DRC, LVS or timing
  run reads the hand-off copies.

Timing across the lane boundary is judged by flat timing
(``make check-flat-timing``), not by these views.

Ports
-----

Budgets count from the mean clock arrival at the block's port registers, and
every minimum input and output delay is 0 ns. The functional constraints
assume that an ``sg13g2_buf_4`` drives each input and that each output sees
10 fF. If a neighbour's pin and wire load an output with more, place a buffer
on your side or have the block retimed with that load.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Clock
     - Budget in
     - Budget out
   * - west, beside lane k
     - ``lane<k>_in_*``, ``lane<k>_out_*``
     - 50 a lane
     - Metal3, Metal5
     - ``clk_dsp``
     - 3.5 ns
     - 4.3 ns
   * - north, over the spine
     - ``ref_*``, ``clk_ref``, ``rst_ref_n``
     - 29
     - Metal2, Metal4
     - ``clk_ref``
     - 11 ns
     -
   * - south, over the spine
     - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - Metal2, Metal4
     - ``pclk``
     - 9 ns
     - 9 ns
   * - east, within 200 um of mid-height
     - ``clk_dsp``, ``rst_dsp_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 44
     - Metal3, Metal5
     - scan ports on the chain's clock
     - 10 ns in ``shift``
     - 10 ns in ``shift``

Each lane's west ports lie within 10 um of the span of that lane's own west
pins. The reset ports have no budget. Each is bounded from the port to its
synchronizers by one period of its own domain.

Clocks
------

The constraints take every clock with a 50% duty cycle. A lane's clock gate
passes whole pulses of ``clk_dsp`` and no shorter ones, so a lane sees no
pulse shorter than half a period only if ``clk_dsp`` carries none.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Relation
     - Insertion delay at the slow corner
   * - ``clk_dsp``
     - east, mid-height
     - 115.2 MHz
     - the lane clocks are derived from it inside the block
     - at least 4.4 ns as a mean at the port registers and at most 5.1 ns at
       every flop and SRAM pin, to be measured
   * - ``clk_ref``
     - north
     - 38.4 MHz
     - asynchronous
     - no limit, to be measured
   * - ``pclk``
     - south
     - 50 MHz
     - asynchronous
     - no limit, to be measured

Balance the demodulator's and the channelizer's port registers to the
``clk_dsp`` insertion delay in the hand-off, and the modulator's and the APB
master's to the ``clk_ref`` and ``pclk`` latencies. The bound of 4.4 ns keeps
a neighbour that stays at the planned 5.1 ns within the 0.7 ns skew limit of
the domain, and you repair the hold of such a difference on the neighbour's
side. The derivation is in the floorplan and clocking chapter, section
Insertion delay and skew.

``clk_ref`` is nominally a third of ``clk_dsp``, so that one reference slot
(four ``clk_ref`` cycles) lasts one frame (twelve ``clk_dsp`` cycles). The
loop's drift term is there to absorb an offset between the two, which no run
has exercised yet.

Resets
------

Each reset is asserted asynchronously and needs no clock to act. Its release
takes effect after two edges of its own clock, so that clock must run while
you release it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Port
     - Must be released before
   * - ``presetn``
     - ``pclk``
     - south
     - any APB access
   * - ``rst_dsp_n``
     - ``clk_dsp``
     - east
     - any access that crosses to ``clk_dsp``, and the lane samples
   * - ``rst_ref_n``
     - ``clk_ref``
     - north
     - the reference stream

You may release the three resets in any order. What each does alone is in the
specification (Tridymite-PCC specification, section Resets alone). After
``rst_dsp_n`` the block clears both power SRAMs in 256 ``clk_dsp`` cycles, and
a ``POWER_DATA`` read returns 0 until that ends.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's core voltage
(1.20 V typical). Its supply pins are the TopMetal2 straps, 3.6 um wide and
horizontal, each net every 75.6 um over the whole die. Join every strap to
your grid.

The static IR-drop limit of 3% (36 mV at 1.20 V) counts from those pins to
every cell and SRAM pin. It is shared out as 1.0% in the top, from its
TopMetal2 pins to the lanes' TopMetal1 pins and the spine's cells, and 2.0% in
each lane. The drop in your own grid up to the block's pins is outside it. The
block's power is to be measured from the sustained workload.

Test
----

The block has 20 scan chains, which never mix clock domains. The chain table
is in the floorplan and clocking chapter, section Test structure. To shift,
hold ``test_mode`` and ``scan_en`` at 1, keep ``rst_dsp_n``, ``rst_ref_n`` and
``presetn`` high, and run ``clk_dsp``, ``clk_ref`` and ``pclk`` at 25 MHz.
``test_mode`` holds the lane clock gates open and hands the reset ports
straight to every flop. Capture uses the same clocks with ``scan_en`` at 0,
and it is not timed as a mode of its own. In functional operation both
``test_mode`` and ``scan_en`` must be 0. The flow writes each chain's length
and its first and last flop to ``build/flow/<level>/reports/scan_chains.txt``.

Programming
-----------

Register names and fields are those of the interface description. Commands and
frame stamps behave as the specification states in its section Lane control.

Starting the loop
~~~~~~~~~~~~~~~~~

1. Run the three clocks and release the three resets.
2. Write ``LANE_CFG`` of every lane, then ``LOOP_LAG``, ``LOOP_DRIFT0``,
   ``LOOP_FREQ0``, ``LOOP_GAIN_T`` and ``LOOP_GAIN_P``. Their values come from
   the modem's own design.
3. Start the reference stream, and wait until ``LOOP_STATUS`` bit 4
   (locked) is set.
4. Set ``LOOP_CTRL`` bit 0 (ENABLE). The loop seeds in its first running
   frame, and ``LOOP_SEED`` and ``LOOP_SEED_FRAME`` then hold the seed and its
   frame.
5. Wait for ``LOOP_STATUS`` bits 0 (running) and 1 (window_ok). Each lane
   gives valid output once its delay line has filled.

``LOOP_LAG`` sets how far the read position ``a`` trails the crossed slot
count ``Sw`` at the seed. From the specification's window check, the window
passes while ``Sw - a`` is at least 4 and at most ``506 - TAPS`` slots (482
with 24 taps), and once the reference has run ``Sw - a + TAPS + 3`` slots
since it locked. Choose the lag well inside that range, because the loop moves
the read position afterwards. ``LOOP_STATUS`` bit 2 (window_error) records a
failed check while the loop runs.

Stopping, restarting and resetting a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane command acts at the frame ``F`` that its stamp names.

1. Read ``FRAME_COUNT`` as ``f``.
2. Write ``F`` to the lane's ``LANE_STAMP``, with ``F`` at least ``f + 13``.
3. Write the command to the lane's ``LANE_CMD``. It takes the stamp written
   before it, and a second command before ``F`` replaces the first.
4. After frame ``F``, read ``LATE_STATUS``. A set bit means that the command
   acted at the next frame it could, not at ``F``. Write 1 to clear it.

The lead of 13 frames comes from the access time. Each of the three accesses
completes within 17 ``pclk`` cycles including its setup phase, so the command
is pending at most 1,020 ns (9.8 frames of 104.17 ns) after the frame count
was read, and it must be pending before the frame ahead of its stamp. The lead
leaves one frame of margin when you make the accesses back to back. Add
whatever time your software spends between them, and keep the lead below
2^31 frames.

.. list-table::
   :header-rows: 1

   * - Command
     - ``LANE_CMD``
     - What you see
     - What the sample source does
   * - stop
     - 1
     - ``LANE_STATE`` reads 1 (stopping) until the lane has drained, then 2
       (stopped). Outputs of samples before ``F`` still appear.
     - stops presenting samples from frame ``F - 1``. Any it presents later
       are discarded and counted in ``LANE_DISCARD``.
   * - restart
     - 2
     - ``LANE_STATE`` reads 0 from ``F``. The first valid output comes within
       16 samples.
     - presents samples again from frame ``F - 1``
   * - reset
     - 3
     - The lane is reset in frame ``F - 1``, its coefficients are cleared, and
       it returns to the state it had.
     - may keep presenting samples. Sample ``F`` is discarded.

A lane access (``SNAP_CTRL``, ``SNAP_DATA``) to a lane that is stopping,
stopped or in reset ends with PSLVERR, so read a lane's snapshot before you
stop it. Settings written while a lane is stopped take effect at its restart.
Write ``FRAME_COUNT`` only in a test, because a new count moves the frame that
every pending stamp refers to.

What is not yet closed
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - lane cell area and outline
     - The synthesized area ``A`` is to be measured, and the lane's height and
       the die's follow from it.
   * - routing and the top's views
     - The flow ends at detailed placement. No make target builds the GDS,
       the SPEF, a routed netlist or the top's LEF and timing views.
   * - lane views
     - Built from the placed lane with parasitics estimated from placement.
       Top-level timing against them is an estimate until the lane is routed.
   * - clock insertion, skew and latencies
     - No clock tree has been built. The insertion script has not run, and
       every latency in these notes is to be measured.
   * - static IR drop and power
     - Not analysed.
   * - spine SRAM placement
     - The top has not been routed globally, so neither the upright SRAMs
       nor the fallback strip has been shown to route.
   * - stand-alone constraints
     - The committed constraints take the mean clock arrival from a
       procedure of the sign-off command at run time. Constraints with the
       measured arrivals written in are not generated.
   * - scan
     - Chain lengths are not final. No test patterns and no chain description
       for a tester are produced, and capture is not timed on its own.
   * - reference clock offset
     - Every testbench run drives ``clk_ref`` at exactly three ``clk_dsp``
       periods. No run has an offset between them.
   * - sign-off
     - No level has been signed off.
