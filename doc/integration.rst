Tridymite-PCC integration notes
===============================

You place Tridymite-PCC as one hard block, ``tridymite_pcc``, with four copies
of the hardened lane ``pcc_lane`` inside it. It takes a single supply pair and
three clocks. Each carrier's samples leave the block beside their own lane on
the west edge, the transmit reference enters on the north edge and APB on the
south edge, and the main clock, reset and test ports are at mid-height on the
east edge. The floorplan, the clock trees and the power grid behind these
notes are derived in the floorplan and clocking chapter (Tridymite-PCC
floorplan and clocking). The ports and registers themselves are described in
the interface description (Tridymite-PCC interface). The views that you place
and time the block with, and the make target that writes each, are listed
under `Hand-off views`_.

The block comes as two products. The base product keeps 512 reference
samples a lane and serves both speed grades. The long-window derivative
keeps 1,024 and serves the base grade only. It is integrated like the base
product, and what differs is given under `Long-window derivative`_. Unless a
section names the derivative, these notes describe the base product.

Positions, pins, layers, supply straps, feed points and scan chains in these
notes are read from the routed layouts of release 1.5, which release 1.6
keeps, and every other figure comes from release 1.6's release run, ``make
signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of commit aa62251
(runs/release_1_6.rst), whose layout and sign-off figures equal those of
release 1.5's release run.

Outline and pins
----------------

The lanes are stacked on the west with lane 0 at the north. The spine with the
top's logic and its two SRAMs lies east of them, beyond a channel of 20.16 um.
Each lane is placed on the row grid of 3.78 um, so the channels between lanes
are 18.90, 18.90 and 22.68 um from north to south, and the margins are
22.68 um at the north edge and 18.90 um at the south edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Lower left corner in the die (um)
   * - ``tridymite_pcc``
     - 1,590.72 x 4,607.82
     - 0, 0
   * - ``u_lane0``
     - 1,210.08 x 1,126.44
     - 20.16, 3,458.70
   * - ``u_lane1``
     - 1,210.08 x 1,126.44
     - 20.16, 2,313.36
   * - ``u_lane2``
     - 1,210.08 x 1,126.44
     - 20.16, 1,168.02
   * - ``u_lane3``
     - 1,210.08 x 1,126.44
     - 20.16, 18.90

Every signal pin is a rectangle 0.20 um wide along the edge and 0.72 um deep,
touching the die edge. Pins on the west and east edges use the horizontal pin
layers Metal3 and Metal5, and those on the north and south edges the vertical
layers Metal2 and Metal4. Spans on the west and east edges are measured from
the south edge, and spans on the north and south edges from the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Layers (pins)
   * - west, beside lane 0
     - ``lane0_in_*``, ``lane0_out_*``
     - 50
     - 3,678.68 to 3,820.00
     - Metal3 (34), Metal5 (16)
   * - west, beside lane 1
     - ``lane1_in_*``, ``lane1_out_*``
     - 50
     - 2,532.92 to 2,675.08
     - Metal3 (34), Metal5 (16)
   * - west, beside lane 2
     - ``lane2_in_*``, ``lane2_out_*``
     - 50
     - 1,397.24 to 1,536.04
     - Metal3 (34), Metal5 (16)
   * - west, beside lane 3
     - ``lane3_in_*``, ``lane3_out_*``
     - 50
     - 248.12 to 401.20
     - Metal3 (34), Metal5 (16)
   * - north
     - ``ref_data``, ``ref_carrier``, ``ref_valid``, ``clk_ref``,
       ``rst_ref_n``
     - 29
     - 1,231.10 to 1,272.58
     - Metal2 (17), Metal4 (12)
   * - south
     - ``apb_*``, ``pclk``, ``presetn``
     - 83
     - 1,230.14 to 1,420.42
     - Metal2 (63), Metal4 (20)
   * - east
     - ``clk_dsp``, ``rst_dsp_n``, ``test_mode``, ``scan_en``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - 44
     - 2,104.52 to 2,503.72
     - Metal3 (20), Metal5 (24)

The clock and reset pins are single pins at these centres.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Centre along the edge (um)
     - Layer
   * - ``clk_dsp``
     - east
     - 2,112.18
     - Metal5
   * - ``rst_dsp_n``
     - east
     - 2,104.62
     - Metal3
   * - ``test_mode``
     - east
     - 2,111.34
     - Metal5
   * - ``scan_en``
     - east
     - 2,112.18
     - Metal3
   * - ``clk_ref``
     - north
     - 1,257.12
     - Metal2
   * - ``rst_ref_n``
     - north
     - 1,272.48
     - Metal2
   * - ``pclk``
     - south
     - 1,352.16
     - Metal4
   * - ``presetn``
     - south
     - 1,350.24
     - Metal4

The pin placer sets these positions inside regions that the floorplan fixes,
and a new layout can move a pin within its region. Each lane's west ports stay
within 10 um of the span of that lane's own west pins. The north and south
ports stay over the channel and the spine, east of x = 1,230.24 um. The east
ports stay within 200 um of mid-height, between y = 2,103.91 and
2,503.91 um. Plan your own pins and routes against these regions, and take
the positions of a given layout from its abstract.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers, and
every minimum input and output delay is 0 ns. The functional constraints
assume that an ``sg13g2_buf_4`` drives each input and that each output sees
10 fF. If a neighbour's pin and wire load an output with more, place a buffer
on your side or have the block retimed with that load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside, base grade
     - Left inside, fast grade
   * - ``lane<k>_in_*``
     - ``clk_dsp``
     - 3.5 ns
     -
     - 4.920 ns
     - 3.985 ns
   * - ``lane<k>_out_*``
     - ``clk_dsp``
     -
     - 4.3 ns
     - 4.120 ns
     - 3.185 ns
   * - ``ref_data``, ``ref_carrier``, ``ref_valid``
     - ``clk_ref``
     - 11 ns
     -
     - 14.260 ns
     - 11.454 ns
   * - ``apb_*``
     - ``pclk``
     - 9 ns
     - 9 ns
     - 10.400 ns
     - 10.400 ns
   * - ``scan_in``, ``scan_out`` of the ``clk_dsp`` chains (bits 0 to 2, 4
       to 6, 8 to 10, 12 to 14, 16 and 17), ``func`` mode
     - ``clk_dsp``
     - 3.5 ns
     - 3.5 ns
     - 4.920 ns
     - 3.985 ns
   * - ``scan_in``, ``scan_out`` of the ``clk_ref`` chains (bits 3, 7, 11,
       15 and 18), ``func`` mode
     - ``clk_ref``
     - 11 ns
     - 11 ns
     - 14.260 ns
     - 11.454 ns
   * - ``scan_in[19]``, ``scan_out[19]``, ``func`` mode
     - ``pclk``
     - 9 ns
     - 9 ns
     - 10.400 ns
     - 10.400 ns
   * - every port above and the three reset ports, ``shift`` mode
     - each clock at 40 ns
     - 10 ns
     - 10 ns
     - 28.800 ns
     - 28.800 ns

What is left inside is the period of the grade (section Clocks) less the
setup uncertainty of 3% and the budget. The budgets are delays of your own
logic and stay in nanoseconds at both grades. The fast grade therefore leaves
less inside the block. The floorplan and clocking chapter, section Budgets at
the ports, shows what a path keeps of it after the 5% derate. In ``func``
mode the reset ports have no budget. Each is bounded from the port to its
synchronizer by one period of its own domain, and its hold is not checked.
``test_mode`` and ``scan_en`` are static: both are 0 in ``func`` and 1 in
``shift``.

Hold at the boundary assumes that a neighbour's register is clocked at this
block's mean arrival. A neighbour clocked later than that by some amount takes
that much hold margin from every path that leaves the block and that much
setup time from every path that enters it. A neighbour clocked earlier takes
hold margin from every path that enters and setup time from every path that
leaves. Repair the hold of such a difference on the neighbour's side, against
the mean arrival in the hand-off. The block puts no hold requirement on a
port beyond its constraints (input delay 0 ns at the minimum). The top's hold
repair times wires as extraction does, and no path of the top, port paths
included, has less than +0.0863 ns of hold at the fast corner in both modes
and at both grades.

Clocks
------

The block serves two speed grades with the same RTL and one layout a level,
which is built against the fast grade. The grade sets the frequency of
``clk_dsp``, of the lane clocks derived from it and of ``clk_ref``. ``pclk``
and scan shift are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Base grade
     - Fast grade
     - Relation
   * - ``clk_dsp``
     - east, mid-height
     - 115.2 MHz (8.6805 ns)
     - 129.6 MHz (7.7160 ns)
     - the lane clocks are derived from it inside the block
   * - ``clk_ref``
     - north
     - 38.4 MHz (26.041 ns)
     - 43.2 MHz (23.148 ns)
     - asynchronous to ``clk_dsp`` and ``pclk``
   * - ``pclk``
     - south
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
     - asynchronous to ``clk_dsp`` and ``clk_ref``

The block's own constraints read the grade from the environment variable
``PCC_GRADE`` (``base`` or ``fast``). The setup uncertainty is 3% of each
period (0.2605 and 0.2315 ns for ``clk_dsp`` and the lane clocks, 0.7813 and
0.6945 ns for ``clk_ref``, 0.6 ns for ``pclk``), and the hold uncertainty is
0.05 ns at both grades. The hand-off constraints are written at the fast
grade (see `Hand-off views`_).

The constraints take every clock with a 50% duty cycle. The four lane clocks
are ``clk_dsp`` through one clock gate a lane in the spine. A gate passes
whole pulses of ``clk_dsp`` and no shorter ones, so a lane sees no pulse
shorter than half a period (4.340 ns at the base grade, 3.858 ns at the fast
grade) only if ``clk_dsp`` carries none.

The demodulator and the channelizer balance their trees against the block's
``clk_dsp`` insertion delay. These are the targets, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
   * - ``clk_dsp`` port to any flop or SRAM clock pin, lanes included
     - at most 5.1 ns
   * - ``clk_lane`` pin to any flop or SRAM clock pin of a lane (the lane's
       share)
     - at most 3.0 ns
   * - mean ``clk_dsp`` arrival at the port registers
     - at least 4.4 ns
   * - skew within each domain, across all lanes
     - at most 0.7 ns
   * - slew at each ``clk_lane`` pin
     - at most 0.150 ns

The floor of 4.4 ns keeps a neighbour that stays at the planned 5.1 ns within
the 0.7 ns skew limit of the domain. The derivation is in the floorplan and
clocking chapter, section Insertion delay and skew. ``clk_ref`` and ``pclk``
have no insertion limit. Balance the modulator's registers to the ``clk_ref``
latency and the APB master's to the ``pclk`` latency of the hand-off.

These figures come from the base grade's sign-off runs and from ``make
measure-clocks`` in the release run, with every register clock gate in the
tree. The layout is the same at both grades, and so are the insertion
delays. The base and fast sign-off runs of each level gave the same
arrivals. A port register's arrival is measured from the clock port, and the
spread is the largest difference between one port register and the mean.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slow corner
     - Fast corner
     - Run
   * - mean ``clk_dsp`` arrival at the top's 8 port registers, and their
       spread
     - 4.622 ns, 0.059 ns
     - 1.943 ns, 0.018 ns
     - top sign-off (2.896 ns at the typical corner)
   * - mean ``clk_ref`` arrival at the top's 28 port registers, and their
       spread
     - 1.481 ns, 0.062 ns
     - 0.638 ns, 0.009 ns
     - top sign-off
   * - mean ``pclk`` arrival at the top's 531 port registers, and their
       spread
     - 0.886 ns, 0.017 ns
     - 0.397 ns, 0.014 ns
     - top sign-off
   * - lane's share, mean ``clk_lane`` arrival at the lane's 403 port
       registers, and their spread
     - 1.097 ns, 0.063 ns
     - 0.467 ns, 0.036 ns
     - lane sign-off (0.694 ns and 0.048 ns at the typical corner)
   * - mean ``clk_ref`` arrival at the lane's 34 port registers
     - 0.485 ns
     - 0.204 ns
     - lane sign-off
   * - largest clock slew at a register, typical corner
     - top 55.4 ps, lane 89.1 ps
     -
     - sign-off of each level
   * - ``clk_dsp`` insertion to every flop and SRAM clock pin, lanes
       included, through every gate
     - 4.279 to 4.659 ns
     - 1.838 to 2.014 ns
     - ``make measure-clocks``
   * - mean ``clk_dsp`` arrival at the lanes' port registers
     - 4.504 ns
     - 1.943 ns
     - ``make measure-clocks``
   * - lane's share, ``clk_lane`` pin to every flop and SRAM clock pin
     - 0.880 to 1.210 ns
     - 0.385 to 0.532 ns
     - ``make measure-clocks``
   * - ``clk_dsp`` latency at the ``clk_lane`` pins, and slew there
     - 3.399 to 3.450 ns, up to 0.069 ns
     - 1.454 to 1.482 ns, up to 0.029 ns
     - ``make measure-clocks``
   * - skew across the spine and all lanes, ``clk_dsp``, ``clk_ref`` and
       ``pclk``
     - 0.380, 0.242 and 0.033 ns
     - 0.175, 0.095 and 0.013 ns
     - ``make measure-clocks``

The top's port registers on ``clk_dsp`` are its own registers behind its
``clk_dsp`` ports, such as the discard counters of ``lane<k>_in_valid`` and
the ends of its own scan chains. The lane sample ports are registered inside
the lanes, whose arrival is the latency at the ``clk_lane`` pin plus the
lane's share, 4.504 ns on average at the slow corner. Balance the
demodulator's and the channelizer's port registers to that figure.

``clk_ref`` is nominally a third of ``clk_dsp``, so that one reference slot
(four ``clk_ref`` cycles) lasts one frame (twelve ``clk_dsp`` cycles). The
loop's drift term is there to absorb an offset between the two, which no run
has exercised yet.

Clock crossings
---------------

``clk_ref`` and ``pclk`` are asynchronous to ``clk_dsp`` and to each other,
and the block needs no phase relation between them. Keep them asynchronous in
your own constraints. The lane clocks are synchronous to ``clk_dsp``. Every
crossing goes through one of the schemes below. Sign-off's crossing check
found no crossing outside them at either level and grade in the release run.

.. list-table::
   :header-rows: 1

   * - What crosses
     - From, to
     - How
   * - reference slot count ``S``
     - ``clk_ref`` to ``clk_dsp``
     - Gray count through a two-stage ``pcc_sync`` on the ungated
       ``clk_dsp``
   * - reference lock flags (``locked``, ``full``, ``S_first``) and the
       order error toggle
     - ``clk_ref`` to ``clk_dsp``
     - each through its own two-stage ``pcc_sync``
   * - reference window samples
     - ``clk_ref`` to ``clk_lane``
     - the lane's two-port SRAM, written on ``clk_ref`` and read on
       ``clk_lane``. The window check keeps the read at least two slots
       behind the write, and a sample from a span that fails the check is
       marked invalid.
   * - settings, lane commands and status reads of the APB bridge
     - ``pclk`` to ``clk_dsp`` and back
     - toggle request and acknowledge, each through a two-stage
       ``pcc_sync``, with the request, settings and response words held
       from before the toggle until it is acknowledged
   * - bridge link state, and the ``clk_dsp`` side's request for the
       settings after its reset
     - ``pclk`` to ``clk_dsp`` and back
     - two-stage ``pcc_sync``
   * - reset ports
     - port to its own domain
     - asserted asynchronously and released through a ``pcc_reset_sync``
       (see Resets)

In ``func`` mode each crossing path is bounded by one period of the
capturing clock, measured without clock latency, and has no hold check. The
bounds therefore follow the grade.

.. list-table::
   :header-rows: 1

   * - Bound
     - Base grade
     - Fast grade
   * - into ``clk_dsp`` (slot count, lock flags, bridge requests and settings)
     - 8.6805 ns
     - 7.7160 ns
   * - into ``pclk`` (bridge responses)
     - 20 ns
     - 20 ns

Frame and loop timing
---------------------

The block counts its timing in ``clk_dsp`` cycles, and the cycle counts are
the same at both grades. Only their length in time follows the grade.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``clk_dsp`` cycles or frames
     - Base grade
     - Fast grade
   * - frame, one sample a lane
     - 12 cycles
     - 104.17 ns (9.6 Msps)
     - 92.59 ns (10.8 Msps)
   * - fusion loop, from a lane's residual to the loop state that includes it
     - 20 cycles (at most 24)
     - 173.6 ns
     - 154.3 ns
   * - restart of a lane to its first valid output
     - at most 16 frames
     - at most 1.667 us
     - at most 1.481 us

The sustained workload of the release run's sign-off measured a loop
latency of 20 cycles and a restart latency of 7 frames, on the same RTL at
either grade.

Resets
------

Each reset is asserted asynchronously and needs no clock to act. Its release
passes a two-stage synchronizer (``pcc_reset_sync``) in its own domain, so the
synchronized reset releases at the second rising edge of that clock at which
the port is high, and the domain's registers first change at the third. Run
each clock for at least two cycles after you release its reset before the
first transfer on its ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Port
     - Release before
     - First transfer after the release
   * - ``rst_dsp_n``
     - ``clk_dsp``
     - east
     - any access that crosses to ``clk_dsp``, and the lane samples
     - The cycle that begins at the second rising edge of ``clk_dsp`` with
       ``rst_dsp_n`` high is frame 0, phase 0. The bridge's link is up from
       phase 6 of frame 0, and the settings that follow the release are
       taken before any access that crosses to ``clk_dsp`` executes.
   * - ``rst_ref_n``
     - ``clk_ref``
     - north
     - the reference stream
     - The port registers first take a sample at the third rising edge of
       ``clk_ref`` with ``rst_ref_n`` high, and the input locks on the
       first valid sample after that.
   * - ``presetn``
     - ``pclk``
     - south
     - any APB access
     - PREADY stays low up to the third rising edge of ``pclk`` with
       ``presetn`` high. An access that starts earlier waits and is not
       lost. An access that crosses to ``clk_dsp`` also waits for the
       bridge's link, whose first request can leave at the sixth or seventh
       rising edge of ``pclk`` with ``presetn`` high.

Inside the block each lane's reset is synchronized once more on the lane's own
clock, and the frame timing of the specification already includes that step.
After ``rst_dsp_n`` the block clears both power SRAMs in 256 ``clk_dsp``
cycles, and a ``POWER_DATA`` read returns 0 until that ends.

You may release the three resets in any order. While ``rst_dsp_n`` is
asserted, an APB access that needs the ``clk_dsp`` side ends with PSLVERR and
read data 0 unless the link comes up within nine ``pclk`` cycles of its
start. Settings written to the register file meanwhile are taken by the
``clk_dsp`` side with the first request that follows the release, in
frame 1 before phase 8 with ``pclk`` at 50 MHz, and the loop cannot seed
before that transfer. The loop runs only once the reference input has
locked.

Each reset can also be asserted alone while the others stay released. The
specification gives the full effect in its section Resets alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_dsp_n``
     - Every ``clk_dsp`` register and every lane's DSP logic is reset, the
       frame counter restarts at 0, pending lane commands are cleared, every
       lane runs, the power SRAMs are swept and the settings are taken again
       from the register file by the transfer that follows the release. A
       loop that was enabled seeds again in phase 8 of frame 1.
   * - ``rst_ref_n``
     - The reference input unlocks and stops writing, and the loop stops
       within a frame, also after a pulse so short that the input locks again
       before the loop's next phase 8. After the release it locks on the
       first valid sample and the loop seeds again. The lanes keep their
       coefficients.
   * - ``presetn``
     - The settings in the register file return to their reset values and
       the APB side of the bridge is idle. The ``clk_dsp`` side keeps the
       settings that it holds until the next write or ``rst_dsp_n``, so lane
       traffic is not disturbed, also when ``presetn`` cuts an access that
       crosses to ``clk_dsp`` (interface description, section Where requests
       meet).

In scan shift (``test_mode`` = 1) every reset synchronizer is bypassed, and
each reset port reaches the reset pins of its domain's flops directly. The
tester must then drive the reset ports like scan inputs. The ``shift``
constraints time them as inputs of their own clock with 10 ns of input delay
at 25 MHz, and recovery and removal are checked on every reset pin in both
modes at both corners.

.. list-table::
   :header-rows: 1

   * - Worst case
     - Lane, slow
     - Lane, fast
     - Top, slow
     - Top, fast
   * - recovery, ``func``, base grade
     - +6.335 ns
     - +7.571 ns
     - +5.260 ns
     - +7.153 ns
   * - recovery, ``func``, fast grade
     - +5.400 ns
     - +6.636 ns
     - +4.324 ns
     - +6.217 ns
   * - removal, ``func``
     - +0.381 ns
     - +0.129 ns
     - +1.323 ns
     - +0.488 ns
   * - recovery, ``shift``
     - +26.608 ns
     - +27.906 ns
     - +24.190 ns
     - +26.982 ns
   * - removal, ``shift``
     - +0.381 ns
     - +0.120 ns
     - +0.405 ns
     - +0.134 ns

These figures come from the four sign-off runs of the release run, and every
recovery and removal item of the four runs passed. Recovery in ``func`` is
the only one of them that depends on the grade. Removal and the ``shift``
mode gave the same figures at both grades. The smallest margins are the
removal checks in ``shift`` at the fast corner, from ``rst_lane_n`` to the
lane's reset synchronizer and from ``presetn`` to the top's APB reset
synchronizer. runs/excerpts/recovery_removal_<configuration>.txt holds the
items of each run, and the ``_classes`` files beside them the worst of each
class of reset pin (by launching reset and unit, with the synchronizers' own
flops apart).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at the kit's core voltage
(1.20 V typical). Its supply pins are horizontal TopMetal2 straps 3.6 um wide,
each net every 75.6 um, with ``VSS`` at y = 37.56 um and ``VDD`` at 75.36 um
for the first strap centres. ``VDD`` has 62 straps, of which 60 run over the
whole width, from x = 5.28 um to 1,585.44 um. ``VSS`` has 64, of which 61 run
over the whole width. The shorter straps lie over the north margin and over
channels between lanes.

.. list-table::
   :header-rows: 1

   * - Net
     - Centre y (um)
     - Over
     - From x to x (um)
     - Width (um)
   * - ``VDD``
     - 1,154.00
     - channel between lanes 2 and 3
     - 5.28 to 1,295.58
     - 3.6
   * - ``VDD``
     - 4,594.00
     - north margin
     - 5.28 to 1,295.58
     - 2.0
   * - ``VSS``
     - 1,162.00
     - channel between lanes 2 and 3
     - 5.28 to 1,295.58
     - 3.6
   * - ``VSS``
     - 3,450.00
     - channel between lanes 0 and 1
     - 5.28 to 1,295.58
     - 2.0
   * - ``VSS``
     - 4,598.00
     - north margin
     - 5.28 to 1,295.58
     - 2.0

The full straps stop 5.28 um inside the west and east edges, and the abstract
blocks TopMetal2 elsewhere over the die, so your TopMetal2 must meet each
strap at an end or land on it directly. Join every strap to your grid.

Inside the block, the top's straps join each lane's supply pins, which are
vertical TopMetal1 straps 2.2 um wide, each net every 75.6 um, over the lane's
core height (16 ``VDD`` and 16 ``VSS`` straps a lane). The spine has TopMetal1
straps at the same pitch, and Metal1 rails run along every row.

The static IR-drop limit of 3% counts from the block's pins to every cell and
SRAM pin. It is shared out between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Limit
   * - lane
     - its TopMetal1 pins
     - every cell and SRAM pin in the lane
     - 2%
   * - top
     - its TopMetal2 pins
     - the lanes' TopMetal1 pins and every cell and SRAM pin in the spine
     - 1%
   * - block
     - its TopMetal2 pins
     - every cell and SRAM pin
     - 3%

Sign-off computes the static drop at the typical corner, with the power of
the sustained workload in ``func`` mode, and feeds each net with ideal
supplies at the feed points of the next section: the lane where the top's
TopMetal2 straps land on its pins, the top from a bump array. Your grid must
hold those points at the supply, with its own drop counted outside the 3%.
The drops at each grade are given under `Supply feed`_.

The power is that of the sustained workload at the typical corner, with the
bench run at the grade's own clocks. Each level has its own goal at each
grade.

.. list-table::
   :header-rows: 1

   * - Level
     - Base grade
     - Fast grade
   * - lane
     - 18.63 mW (goal at most 22.5 mW)
     - 20.94 mW (goal at most 25.3 mW)
   * - block
     - 90.16 mW (goal at most 115.0 mW)
     - 101.33 mW (goal at most 129.3 mW)

Each grade's block figure counts the four lanes at that grade's lane
figure.

Supply feed
-----------

The block meets its drop limits with the feed described here, and your
package and grid must give it at least this much. Sign-off judges each level
from its own feed points, which scripts/lane_feed.tcl and
scripts/top_feed.tcl read off the routed top and write to
signoff/pcc_lane.feed.toml and the files signoff/tridymite_pcc.feed_*.toml.
``make check-feed`` writes them again from the routed top and fails when a
committed file differs, and ``make feed-update`` takes the new ones.

Inside the block a lane is fed only where the top's TopMetal2 straps cross its
TopMetal1 supply pins and the top has placed a via at the crossing. Lanes 0
to 2 lie 1,145.34 um apart, and lanes 2 and 3 lie 1,149.12 um apart. Neither
is a whole number of strap pitches, so each lane lies at its own offset on the
strap grid. Lanes 0 and 3 get 15 points on each of their 16 ``VDD`` pins and
16 ``VSS`` pins, 480 points a lane, 75.6 um apart along each pin. In lanes 1
and 2 one ``VSS`` strap lies just beyond the ends of the pins, past the north
end in lane 1 and short of the south end in lane 2, so their ``VSS`` pins get
14 points each and the lane 464 points. The lane is signed off with the points
of lane 2, which has as few points as lane 1 and pin ends up to 72.21 um from
a feed point, against 49.53, 68.91 and 49.12 um in lanes 0, 1 and 3.

The top is signed off with a flip-chip bump array as its feed. Area-array
bumps on such a package are commonly placed 150 to 250 um apart, and the
array here has a pitch of 200 um. An array of that pitch, centred on the die,
has 7 columns and 23 rows, and ``VDD`` and ``VSS`` alternate along both. Each
bump is joined to the nearest TopMetal2 strap of its net, which the strap
pitch of 75.6 um keeps within 37.8 um of the bump's centre. The workload's
101.33 mW at the fast grade at 1.20 V is 84.4 mA a net, or 1.04 mA on each
of the 81 ``VDD`` bumps and 1.06 mA on each of the 80 ``VSS`` bumps. At the
base grade the block's 90.16 mW is 75.1 mA a net.

.. list-table::
   :header-rows: 1

   * - Bump array
     - Value
   * - pitch
     - 200 um in both directions
   * - columns and rows
     - 7 and 23, 81 ``VDD`` and 80 ``VSS`` bumps
   * - first bump centre (lower left)
     - 195.36, 103.91 um
   * - last bump centre (upper right)
     - 1,395.36, 4,503.91 um
   * - net of the bump in column c and row r, counted from 0
     - ``VDD`` where c + r is even, ``VSS`` where it is odd
   * - landing
     - the centre line of the nearest TopMetal2 strap of the bump's net,
       at the bump's x

If your grid reaches the block at its edges instead, it must meet every strap
at both ends. The straps run east to west, so that feed lies on the west and
east edges, half a strap width inside the end of each strap. Sign-off takes
it with ``-D feed=edge``, and ``make ir-feed-edge`` runs the drop check on it
alone. This is the worst feed that the block accepts. A grid that reaches
only the north and south edges meets just the outermost strap of each net,
so the lanes' current has to cross up to half the die's height through the
spine's TopMetal1 straps. The block does not accept that feed, and ``make
ir-feed-north-south`` shows its drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Feed
     - Base grade, ``VDD`` and ``VSS``
     - Fast grade, ``VDD`` and ``VSS``
     - Limit
   * - lane
     - the top's vias over lane 2, 464 points
     - 0.049% (0.593 mV), 0.049% (0.591 mV)
     - 0.055% (0.665 mV), 0.055% (0.663 mV)
     - 2.0%
   * - top
     - bump array at 200 um, 161 points
     - 0.150% (1.81 mV), 0.128% (1.54 mV)
     - 0.169% (2.02 mV), 0.145% (1.74 mV)
     - 1.0%
   * - top
     - both ends of every strap, 252 points
     - 0.154% (1.85 mV), 0.127% (1.52 mV)
     - not run
     - 1.0%
   * - block
     - lane and top with the bump array
     - 0.200%, 0.178%
     - 0.224%, 0.200%
     - 3%
   * - block
     - lane and top with the strap ends
     - 0.203%, 0.176%
     - not run
     - 3%

The drop figures with the bump array and in the lane come from the four
sign-off runs of the release run, at the typical corner with the power of the
sustained workload of each grade. The strap-end figures come from ``make
ir-feed-edge`` in the same run, which runs the base configuration of the top
and sign-off's drop check alone, so the fast grade's strap-end drop was not
run. runs/excerpts/power_*.txt gives the report lines of the four sign-off
runs. None of them counts the package, the bumps or your grid, whose drop to
the straps lies outside the 3%.

Routing layers and blockages
----------------------------

The top routes signals on Metal1 to TopMetal2 and the lanes on Metal1 to
TopMetal1. The top's supply grid uses Metal1, TopMetal1 and TopMetal2.

The top's abstract blocks every layer from Metal1 to TopMetal2 over the whole
die, leaving only the pin shapes open. Route none of your wires over the
block, and reach each signal pin from outside the die edge on the pin's own
layer. Inside the block the SRAMs block Metal1 to Metal4 over their whole
area. The whole-die obstruction already covers that, so the abstract does not
show the SRAMs' blockages separately.

What your chip must meet
------------------------

The table gathers what the chip around the block must give it at each grade.
The sections named in the last column derive each figure.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Base grade
     - Fast grade
     - Section
   * - shortest ``clk_dsp`` pulse, high and low
     - 4.340 ns
     - 3.858 ns
     - Clocks
   * - ``clk_dsp`` insertion of the demodulator's and the channelizer's
       registers at the block's ports, slow corner
     - balanced to the block's mean arrival at the lanes' port registers
       (section Clocks), within 4.4 to 5.1 ns
     - the same
     - Clocks
   * - ``clk_dsp`` skew across the block and its neighbours
     - at most 0.7 ns
     - at most 0.7 ns
     - Clocks
   * - slew at each lane pin, where you time the block by the lanes' views
     - under 1.5 ns
     - under 1.5 ns
     - Views against flat timing
   * - lead of a lane command's stamp
     - at least 13 frames
     - at least 15 frames
     - Stopping, restarting and resetting a lane
   * - supply feed
     - the bump array or both ends of every strap, 76.0 mA a net
     - the same feed, 85.4 mA a net
     - Supply feed

Hand-off views
--------------

``make handoff`` first brings both routed levels up to date, as ``make lane
top`` does, and then writes the views of both levels under
``build/handoff/``, one folder a level, so that it builds every view from a
clean checkout. ``make handoff-pcc_lane`` and ``make handoff-tridymite_pcc``
write one level each from the routed levels as they stand and run no layout
step. They stop when a routed level is missing, or when a routed file is older
than a file that it is built from, such as a top routed before the lane's
current views, and you then run ``make flow`` first. With ``TAPS=N`` the views
go to ``build/handoff/taps<N>/``. Every step checks that its views exist and
are not empty, and fails otherwise.

The views to take are release 1.5's, which ``make handoff`` writes from the
routed levels of the release's commit. Release 1.5 has no ECO, so no view
comes from another database. Both levels carry spare cells in their base
layers (floorplan and clocking chapter, section Spare cells). A later
metal-only change starts from the lane's ECO script in flow/pcc_lane/ and
from the record of the lane's spares that the flow writes
(``build/flow/pcc_lane/reports/spares.tsv``). Such a change leaves the base
layers of both levels equal to the release's digest in runs/base_layers/,
which ``make check-base-layers`` compares.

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
   * - functional timing views at the slow, typical and fast corners
       (Liberty)
     - ``pcc_lane``
     - ``handoff-pcc_lane``
     - ``pcc_lane/pcc_lane_<corner>.lib``, ``<corner>`` being ``slow``,
       ``typ`` or ``fast``
     - copies of the views that the top's layout was built against
       (flow/abstract.tcl), one session a corner, each on the parasitics of
       its corner
   * - functional timing views at the slow, typical and fast corners
       (Liberty)
     - ``tridymite_pcc``
     - ``handoff-tridymite_pcc``
     - ``tridymite_pcc/tridymite_pcc_<corner>.lib``
     - flow/handoff_views.tcl, one session a corner, which reads the lanes'
       functional view of the same corner
   * - timing views of one mode at each corner (Liberty)
     - each level
     - ``handoff-<level>``
     - ``<level>/modes/<level>_<mode>_<corner>.lib``, ``<mode>`` being
       ``func`` or ``shift``
     - flow/mode_view.tcl, one session a mode and corner, from that mode's
       constraints. The lane's are copies of those in
       ``build/flow/pcc_lane/modes/``, and the top's read the lanes' view of
       both modes at the same corner.
   * - timing views of both modes at each corner (Liberty)
     - each level
     - ``handoff-<level>``
     - ``<level>/modes/<level>_<corner>.lib``
     - flow/merge_mode_views.tcl joins the two views of one corner, each arc
       under a condition on ``test_mode``. The lane's is the view that the
       top's sign-off reads.
   * - netlist without and with supply pins
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>.v``, ``<level>/<level>_power.v``
     - flow/handoff_netlist.tcl, from the routed database. Both contain the
       fill cells, and the top's the antenna diodes.
   * - parasitics at the slow, typical and fast corners (SPEF)
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>_<corner>.spef``
     - copies of the level's parasitics (flow/parasitics.tcl), which OpenROAD
       extracts from the routed DEF with the kit's rules and scales by
       corner as sign-off does, with 1.12 times the capacitance at the slow
       corner and 0.88 times at the fast one. ``make check-parasitics``
       finds them equal to sign-off's. The top's files end at the lanes'
       pins.
   * - constraints, ``func`` and ``shift`` modes
     - each level
     - ``handoff-<level>``
     - ``<level>/<level>_func.sdc``, ``<level>/<level>_shift.sdc``
     - flow/handoff_sdc.tcl reads the mode's constraints on the routed level
       at the slow and fast corners with propagated clocks and the
       parasitics of each corner, and writes them
       back with every expression and reference pin resolved, at the fast
       grade. A second session reads the written file and must give the
       same worst slack in every path group at both corners.

Each timing view is written in a session of its own corner, from the
constraints of its mode with their ``set_driving_cell`` lines removed, on
propagated clocks and the level's parasitics of that corner. Its arcs
therefore carry no driver of this block, and your chip-level constraints
supply the driver. The functional views are written as the flow reads the
functional constraints, with ``scan_en`` bounded by one ``clk_dsp`` period
instead of held at 0. The ``shift`` views hold ``test_mode`` and ``scan_en``
at 1, as the ``shift`` constraints do, so they carry the reset ports as
inputs of their own clocks, through the test-mode bypass to every register.

Views by mode and grade
~~~~~~~~~~~~~~~~~~~~~~~

Time the block in each mode with a view that serves that mode. The view of
both modes serves both, provided that your constraints hold ``test_mode``
constant, at 0 in functional operation and at 1 in scan shift, as the
block's own constraints do by case analysis.

.. list-table::
   :header-rows: 1

   * - View
     - ``func``, base grade
     - ``func``, fast grade
     - ``shift``, both grades
   * - ``<level>/modes/<level>_<corner>.lib``, both modes
     - yes, with ``test_mode`` at 0
     - yes, with ``test_mode`` at 0
     - yes, with ``test_mode`` at 1
   * - ``<level>/modes/<level>_func_<corner>.lib``
     - yes
     - yes
     - no
   * - ``<level>/modes/<level>_shift_<corner>.lib``
     - no
     - no
     - yes
   * - ``<level>/<level>_<corner>.lib``, functional
     - yes
     - yes
     - no. It leaves out the reset paths through the test-mode bypass and
       the removal check at ``rst_lane_n``.

The views hold delays and library checks, not the period, so one view of a
mode and corner serves both grades. The views are written at the fast grade
and compared with the routed levels at both (see below).

In the view of both modes, every arc of a data pin carries a ``when``
condition, ``!test_mode`` for the functional arcs and ``test_mode`` for the
``shift`` arcs. A timer that holds ``test_mode`` by case analysis disables
the arcs whose condition is false, as OpenROAD's timer does, and the
comparisons below are made that way. With ``test_mode`` left free, both sets
of arcs apply, which is pessimistic. The arcs of the clock pins (minimum
pulse width, minimum period and the clock tree latency) come from the
functional view without a condition, because the timer reads them without
it. Their pulse widths and latencies in ``shift`` agree with the functional
ones within 1 ps. Their minimum period in ``shift`` is longer, 8.540 ns
against 7.571 ns at the lane's ``clk_lane`` and 8.490 ns against 7.521 ns at
the top's ``clk_dsp`` at the slow corner, but far below the 40 ns shift
period, and the view states the functional value.

The top's sign-off reads the lane's view of both modes (the ``[[macro]]``
table of the top's sign-off configurations). On release 1.5's layout,
sign-off's timing of the top gave the same 48 slack items as with the
functional view, but for setup in ``shift``. Its worst case there is now
``rst_dsp_n`` to ``u_lane0/rst_lane_n`` with +20.705 ns at the slow corner
(+25.725 ns at the fast corner), where flat timing gives +20.704 ns
(+25.725 ns). The functional view hid that path and gave +22.240 ns
elsewhere. Both grades gave the same items. These figures come from
sign-off's timing group alone (``signoff run ... --only timing``), not from a
whole sign-off run.

Note how the views carry on-chip variation. Their setup and hold arcs already
contain the 5% derates of the block's constraints, so your timer must not
derate them again. Their clock-to-output arcs contain none, and your timer
applies the cell derates of your own constraints to them. Ports that the
constraints bound only by ``set_max_delay`` (the resets and ``scan_en`` in
``func``) appear as setup arcs against their clock. In ``shift`` the reset
ports' recovery and removal appear as setup and hold arcs against their
clock, so your timer reports them as setup and hold at the lane's
``rst_lane_n`` and at the top's reset ports. The top's views leave out the
exceptions between its clocks, and the comparison below found no port whose
paths those exceptions govern.

The written constraints name register clock pins inside the level as the
reference pins of the port budgets. They serve timing of the routed netlist
with its parasitics. With the abstract and timing views you budget the ports
from your own constraints.

Because every expression is resolved, the written constraints hold numbers
and no longer read ``PCC_GRADE``. ``make handoff`` writes them at the fast
grade, the grade of the layout. The ``shift`` files serve both grades. In the
``func`` files only these lines depend on the grade, and for the base grade
you change their values as follows.

.. list-table::
   :header-rows: 1

   * - Lines of the ``func`` file
     - Fast grade, as written
     - Base grade
   * - ``create_clock`` of ``clk_dsp`` (top) or ``clk_lane`` (lane), and
       ``set_max_delay`` from ``rst_dsp_n`` or ``rst_lane_n`` and into
       ``clk_dsp`` from ``clk_ref`` and ``pclk``
     - 7.716000
     - 8.680500
   * - ``create_clock`` of ``clk_ref``, and ``set_max_delay`` from
       ``rst_ref_n``
     - 23.148000
     - 26.041000
   * - ``set_clock_uncertainty -setup`` of ``clk_dsp`` and the lane clocks
     - 0.231500
     - 0.260500
   * - ``set_clock_uncertainty -setup`` of ``clk_ref``
     - 0.694500
     - 0.781300

Writing the ``func`` files again with ``PCC_GRADE=base``, by
flow/handoff_sdc.tcl on the same routed levels, changed these lines and no
others (5 lines in the lane, 12 in the top). That count was made on an
earlier release and not again on release 1.5; the constraints and
flow/handoff_sdc.tcl are unchanged since release 1.3.

Views against the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` compares each level's abstract and timing views with its
routed database (flow/handoff_compare.tcl, one session a corner, the abstract
in the slow corner's session, on the same parasitics) and fails on any
mismatch. Every view is compared in each mode that it serves, with that
mode's constraints as the views were written and with the arcs whose
condition the mode meets, so the view of both modes is compared twice. Every
port sees zero slew, and clock reconvergence credit is left out because a
view cannot hold it. A timing view may be optimistic by at most 1 ps and
pessimistic by at most 15 ps against the routed level. The second bound
leaves room above the largest pessimism seen so far, 10.8 ps in the top's
clock-to-output arcs through the lanes at the slow corner on the layout of
release 1.0.1. ``make check-handoff-grade CHECK_GRADE=base`` compares the
same views again with the constraints of the base grade.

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

The figures below for the functional views come from ``make handoff`` at the fast grade and from
``make check-handoff-grade CHECK_GRADE=base`` in the release run (logs under
``build/handoff/<level>/logs/`` and ``build/checks/base/handoff/<level>/``).
Every comparison passed at both grades, and the two grades gave the same
figures to 0.01 ps. No arc was optimistic by more than 0.13 ps, a
clock-to-output arc of the lane at the slow corner. Pessimism is
the difference between the view and the routed level in the direction that
makes timing harder.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Arcs
     - Setup, pessimism
     - Hold, difference
     - Clock-to-output, pessimism
   * - ``pcc_lane``, slow
     - 1,598
     - 0 to 4.0 ps
     - within 0.01 ps
     - -0.1 to 2.4 ps
   * - ``pcc_lane``, typical
     - 1,598
     - 0 to 4.5 ps
     - within 0.01 ps
     - -0.1 to 1.6 ps
   * - ``pcc_lane``, fast
     - 1,598
     - 0 to 3.1 ps
     - within 0.01 ps
     - 0 to 1.0 ps
   * - ``tridymite_pcc``, slow
     - 1,384
     - 0 to 1.6 ps
     - within 0.01 ps
     - 0 to 10.7 ps
   * - ``tridymite_pcc``, typical
     - 1,384
     - 0 to 2.0 ps
     - within 0.01 ps
     - 0 to 6.8 ps
   * - ``tridymite_pcc``, fast
     - 1,384
     - 0 to 1.9 ps
     - within 0.01 ps
     - 0 to 1.8 ps

The views of each mode and of both modes were compared on release 1.5's
routed levels by ``make handoff-pcc_lane handoff-tridymite_pcc`` at the fast
grade and by ``make check-handoff-mode-grade CHECK_GRADE=base``, and again
in release 1.6's release run. Every comparison passed at both grades. The view of both modes
gave exactly the figures of the view of the mode that it was compared in. In
``shift`` the reset ports are inputs with a budget, so their arcs are
compared too.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Arcs at each corner
     - Setup, pessimism
     - Hold, difference
     - Clock-to-output, pessimism
   * - ``pcc_lane``, ``func``
     - 1,598
     - 0 to 4.5 ps
     - within 0.01 ps
     - -0.1 to 2.4 ps
   * - ``pcc_lane``, ``shift``
     - 1,602
     - 0 to 4.5 ps
     - within 0.01 ps
     - -0.1 to 2.4 ps
   * - ``tridymite_pcc``, ``func``
     - 1,384
     - 0 to 1.1 ps
     - within 0.01 ps
     - 0 to 10.7 ps
   * - ``tridymite_pcc``, ``shift``
     - 1,396
     - 0 to 1.1 ps
     - within 0.01 ps
     - 0 to 10.7 ps

The abstracts matched in full: 421 pins of the lane (50 west, 369 east and
the two supply pins) with obstructions on Metal1 to TopMetal1, and 358 pins
of the top (200 west, 29 north, 83 south, 44 east and the two supply pins)
with obstructions on Metal1 to TopMetal2.

``make check-handoff-cases``, which ``make signoff`` runs, shows the
comparison failing on two faults planted in copies of the top's views under
``build/handoff/cases/``. One is an abstract with ``lane0_in_valid`` moved
from the west to the east edge (tests/cases/handoff_pin_side.tcl), which gave
the side and shape mismatches of that pin. The other is the slow timing view
given as the fast one, which gave 1,382 mismatches in 1,384 arcs in the
release run. ``make check-handoff-mode-case`` compares the lane's view of
both modes with its two conditions swapped, in ``shift`` at the slow corner,
which gave 8 mismatches, among them the missing removal arc at
``rst_lane_n``.

The following is not compared:

* the arcs of ports that the ``func`` constraints bound only by
  ``set_max_delay`` (``rst_lane_n`` and ``scan_en`` in the lane, ``presetn``,
  ``rst_dsp_n``, ``rst_ref_n`` and ``scan_en`` in the top),
* table entries away from zero slew and loads other than the constraints'
  own,
* minimum pulse width, minimum period, the clock tree latency arcs, pin
  capacitances and the transition and capacitance limits,
* the antenna values of the abstracts and the shapes of their obstructions,
  of which only the layers are compared,
* the functional views in ``shift``, which they do not serve,
* the minimum period of the view of both modes in ``shift``, which the view
  states at its functional value,
* the content of the netlists and the GDS, which are checked only for the
  level's module and supply connections. The SPEF files are the flow's, which
  ``make check-parasitics`` finds equal to sign-off's. No DRC, LVS or timing
  run reads the hand-off copies themselves.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison above holds each view to its own level. ``make check-views``
holds the lanes' views to flat timing across the hierarchy, on sign-off's
netlists and parasitics of both levels (scripts/view_timing.tcl,
scripts/view_agreement.py). In each mode and at the slow and fast corners it
times the top once with the lanes by their views and once flat over the four
routed lanes, and takes the worst setup and hold slack at every top port and
every lane pin: a lane input at its check in the view and at the loads behind
it in the lane, a lane output at the loads that it drives outside its lane.
The port budgets count from the register nearest the mean clock arrival,
which the lanes' own ``clk_ref`` registers would move in the flat design, so
the view's session writes its constraints with the reference pins resolved
and the flat session reads them. Every slack must lie within 5 ps of the
flat one. The slow view given as the fast one fails the check (``make
check-views-case``).

In the release run all 3,899 slacks of ``func`` and 3,897 of ``shift`` lay
within 3.1 ps at both corners and both grades, and the views were at most
2.2 ps optimistic.
runs/excerpts/view_agreement.txt holds the comparison of every mode and
corner.

``make check-mode-views`` makes the same comparison with the lanes' view of
both modes. On release 1.5's routed levels, at both grades and both corners,
all 3,899 slacks of ``func`` (with the four removal points at ``rst_lane_n``
left out, as below) and all 3,906 of ``shift``, with nothing left out, lay
within 3.1 ps of flat timing, and the view was at most 2.2 ps optimistic.
``make check-mode-views-case`` shows the functional view failing in
``shift``, where it has no removal at ``rst_lane_n`` and is 3.4 ns optimistic
in recovery there.

The lane's views bound the slew at every pin at 1.5 ns, because the view
writer times each input with every other input at its slew limit, so your
nets into a lane's pins must stay under 1.5 ns.

A functional view cannot hold two kinds of path, which ``make check-views``
lists with their flat figures and leaves out of the bound. The lane's constraints bound
``rst_lane_n`` by ``set_max_delay`` with no hold check, so its view has no
removal arc there (flat +0.65 ns at the fast corner). In ``shift``,
``test_mode`` takes ``rst_lane_n`` and the top's ``rst_dsp_n`` around the
lane's reset synchronizers to every register, which the functional view
leaves out. The view of both modes holds the second kind. The first stays
out of it too, because the lane's functional constraints cut that removal
check, which the lane's synchronizer settles.

Flat timing itself (``make check-flat-timing``) judges every path across the
lane boundary at both corners in both modes, and ``make signoff`` runs it at
both grades. In the release run it passed at both grades, with a worst setup
slack of +0.146 ns (fast grade, ``func``, slow corner) and a worst hold slack
of +0.083 ns (fast corner). runs/excerpts/flat_timing.txt gives its verdicts
and worst paths at the fast grade. ``make reset-timing`` gives recovery and
removal flat by class of reset pin (section Resets,
runs/excerpts/reset_timing.txt).

Test
----

The block has 20 scan chains, which never mix clock domains. The chain table
is in the floorplan and clocking chapter, section Test structure. To shift,
hold ``test_mode`` and ``scan_en`` at 1, keep ``rst_dsp_n``, ``rst_ref_n`` and
``presetn`` high, and run ``clk_dsp``, ``clk_ref`` and ``pclk`` at 25 MHz.
``test_mode`` holds the lane clock gates open and hands the reset ports
straight to every flop. ``scan_en`` also opens every register clock gate
through its test enable, so the gated registers shift with the rest. Capture
uses the same clocks with ``scan_en`` at 0, and it is not timed as a mode of
its own. In capture each register gate follows its load enable, as in
functional operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - ``test_mode``
     - ``scan_en``
     - Lane clock gates
     - Register clock gates
     - Resets
   * - functional (``func``)
     - 0
     - 0
     - lane control
     - load enables
     - synchronized
   * - scan shift (``shift``)
     - 1
     - 1
     - open
     - open
     - ports, direct
   * - scan capture
     - 1
     - 0
     - open
     - load enables
     - ports, direct

Both inputs are static within each operation, and ``scan_en`` changes only
between a shift and a capture.

The flow writes each chain's length and its first and last flop to
``build/flow/<level>/reports/scan_chains.txt``. Each lane has 1,029, 1,028
and 1,028 flops on its three ``clk_lane`` chains and 34 on its ``clk_ref``
chain, and the top has 1,415 on each of its two ``clk_dsp`` chains, 104 on
its ``clk_ref`` chain and 335 on its ``pclk`` chain. The longest chain sets
the shift of a pattern at 1,415 cycles, 56.6 us at 25 MHz.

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
passes while ``Sw - a`` is at least 4 and at most ``W - TAPS - 6`` slots,
``W`` being the window depth (490 at the 16 taps built, 1,002 in the
long-window derivative), and once the reference has run
``Sw - a + TAPS + 3`` slots since it locked. Choose the lag well inside
that range, because the loop moves the read position afterwards. ``LOOP_STATUS`` bit 2 (window_error) records a
failed check while the loop runs. Bit 5 (ref_lost) records that
``rst_ref_n`` reset the reference input since you last cleared the bit.
Write 1 to bit 5 to clear it. The loop seeds again by itself once the input
has locked, and ``LOOP_SEED`` and ``LOOP_SEED_FRAME`` then give the new seed.

Stopping, restarting and resetting a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane command acts at the frame ``F`` that its stamp names.

1. Read ``FRAME_COUNT`` as ``f``.
2. Write ``F`` to the lane's ``LANE_STAMP``, with ``F`` at least ``f + 13`` at
   the base grade and at least ``f + 15`` at the fast grade.
3. Write the command to the lane's ``LANE_CMD``. It takes the stamp written
   before it, and a second command before ``F`` replaces the first.
4. After frame ``F``, read ``LATE_STATUS``. A set bit means that the command
   acted at the next frame it could, not at ``F``. Write 1 to clear it.

The lead comes from the access time. Each of the three accesses completes
within 17 ``pclk`` cycles including its setup phase, so the command is pending
at most 1,020 ns after the frame count was read, and it must be pending before
the frame ahead of its stamp. That is 9.8 frames of 104.17 ns at the base grade
and 11.0 frames of 92.59 ns at the fast grade, because ``pclk`` does not
change with the grade. Either lead leaves one frame of margin when you make
the accesses back to back, and a lead of 15 frames serves both grades. Add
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

Long-window derivative
----------------------

The long-window derivative is a product of its own. Each lane's reference
window holds 1,024 samples on the two-port
``RM_IHPSG13_2P_1024x32_c2_bm_bist``, and everything else of the function
is the base product's. Its ports, port budgets, clocks, resets, modes, scan
chains and registers are those of the base product at the base grade, apart
from the differences that the interface description lists in its section
Long-window derivative.

.. list-table::
   :header-rows: 1

   * - Item
     - Base product
     - Derivative
   * - speed grades
     - base (115.2 MHz) and fast (129.6 MHz)
     - base only
   * - window SRAM of each lane
     - two-port 512x32, 685.49 x 219.77 um
     - two-port 1024x32, 685.49 x 385.37 um
   * - largest lag ``Sw - a`` at 16 taps, from section Starting the loop
     - 490 slots
     - 1,002 slots
   * - time from lock until the window is full
     - 512 slots, 53.3 us at the base grade
     - 1,024 slots, 106.7 us
   * - sign-off configurations
     - ``pcc_lane``, ``tridymite_pcc``, ``pcc_lane_fast``,
       ``tridymite_pcc_fast``
     - ``pcc_lane_long``, ``tridymite_pcc_long``
   * - die-area ceilings
     - lane 1,504,167 um2, top 7,944,277 um2
     - lane 1,640,000 um2, top 8,700,000 um2
   * - power goals, sustained workload, typical corner
     - lane 22.5 mW, block 115.0 mW at the base grade
     - the same
   * - build folder, hand-off folder
     - build/flow/, build/handoff/
     - build/long/flow/, build/long/handoff/

The derivative's window read is its critical path, 7.41 to 7.71 ns at the
slow corner against 6.56 to 6.86 ns for the 512x32. It leaves nothing of the
fast grade's period, so the derivative is laid out, signed off and handed
off at the base grade alone, and you must not time it at 129.6 MHz. The
larger SRAM reads at 48.27 pJ against 36.01 pJ and writes at 58.92 pJ
against 42.32 pJ at the typical corner, and leaks twice as much. That puts
a lane's power less than 0.5 mW above the base product's 18.63 mW. The
derivative's own workload run gives 18.84 mW a lane and 91.06 mW for the
block at the typical corner, and its window read closes with +0.129 ns at
the slow corner (release run of release 1.9, runs/release_1_9.rst).

The derivative's window SRAM is 165.6 um taller, so its outline, pins,
supply straps and feed points are those of its own layout, which the
floorplan and clocking chapter derives. The flow builds its lane at
1,299.36 x 1,213.38 um and its die at 1,680.00 x 4,955.58 um (2.95:1),
against die-area goals of 1,576,618 and 8,325,375 um2 in its sign-off
configurations (its areas rounded up). The floorplan and clocking chapter,
section Long-window derivative, gives its pin positions, and
runs/release_1_7.rst its other figures.

Views of the two products
~~~~~~~~~~~~~~~~~~~~~~~~~

The two products' views share their cell names. The lane is ``pcc_lane``
and the top ``tridymite_pcc`` in both, and every module in their netlists
(``pcc_refwin``, ``pcc_farrow`` and the rest) keeps its name. Only the
derivative's window wrapper, ``pcc_sram_2p1024x32``, and its SRAM are its
own. Never put the views of both products into one library, one netlist or
one GDS. Where two cells of one name meet, a tool keeps one of them, and
the chip could then take one product's abstract with the other's layout,
timing or netlist without an error. Take every view of a chip from one
product's hand-off folder.

``make PRODUCT=long handoff`` builds the derivative's views. Like ``make
handoff`` for the base product, it first brings both routed levels of the
derivative up to date, then writes the same set of views as in `Hand-off
views`_ under build/long/handoff/, one folder a level, and compares the
abstracts and timing views with the routed levels. The derivative's layout
is built at the base grade, so its ``func`` constraints are written at the
base grade and serve that grade alone. The table of grade-dependent lines
under `Views by mode and grade`_ applies to the base product only. The
views of each mode and of both modes serve ``func`` and ``shift`` as they
do for the base product.

The derivative is signed off by its own configurations, ``pcc_lane_long``
and ``tridymite_pcc_long``, at the base grade. Their limits are the base
grade's clocks, modes, port budgets, insertion and skew limits and drop
shares, with the die-area ceilings above and the cell ceilings held at
their stated value (36,000 a lane, 24,000 in the top), as in the fast
configurations. The derivative's clock tree aims at a ``clk_dsp`` skew of at
most 0.45 ns with every sink counted, inside the limit of 0.7 ns.

Open items
----------

These items remain open.

* The drop rests on the bump array of section Supply feed, with ideal bumps.
  The package, the bumps and your grid are not modelled.
* The block is 124,031 cells as synthesized (four lanes of 25,517 and the
  top's own 21,963) against the planned 84,000, at the smallest accepted tap
  count.
* Mutants survive the testbench, though both levels pass the mutant bars at
  both grades. The mutant record in runs/ gives each survivor and the reason
  why no test within the testbench's rules catches it.
* Hold margins are small at the fast corner, +0.0863 ns in the top and
  +0.0828 ns in the lane at both grades. A neighbour whose registers are
  clocked earlier than this block's mean arrival takes hold from the input
  paths, as the section Port budgets says.
* Every testbench run drives ``clk_ref`` at exactly three ``clk_dsp``
  periods. No run has an offset between them.
* No test patterns and no chain description for a tester are produced.
