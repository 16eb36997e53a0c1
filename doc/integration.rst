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

``make`` builds every generated view under ``build/flow/``, and under
``build/flow/taps<N>/`` when you give ``TAPS=N``. ``make lane`` builds the
lane up to its views and ``make top`` the top up to detailed placement.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Make target
     - File
     - State
   * - abstract (LEF)
     - ``pcc_lane``
     - ``abstract-pcc_lane``
     - ``pcc_lane/views/pcc_lane.lef``
     - from the placed lane
   * - timing views at the slow, typical and fast corners (Liberty)
     - ``pcc_lane``
     - ``abstract-pcc_lane``
     - ``pcc_lane/views/pcc_lane_<corner>.lib``
     - from the placed lane, with parasitics estimated from placement
   * - netlist and layout, scan stitched
     - each level
     - ``place-pcc_lane``, ``place-tridymite_pcc``
     - ``<level>/4_place.v``, ``<level>/4_place.def``
     - placed, not routed
   * - constraints, ``func`` and ``shift`` modes
     - each level
     - none
     - ``constraints/<level>_func.sdc``, ``constraints/<level>_shift.sdc``
     - committed, written by hand
   * - GDS, SPEF, routed netlist, the top's LEF and timing views
     - ``tridymite_pcc``
     - none yet
     -
     - not built

Each timing view is written in a session of its own corner, from the
functional constraints with their ``set_driving_cell`` lines removed. Its arcs
therefore carry no driver of this block, and your chip-level constraints
supply the driver.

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
