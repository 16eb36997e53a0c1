Tridymite-PCC floorplan and clocking
====================================

The block is a rectangle about three times as tall as it is wide. The four
lane partitions, ``u_lane0`` to ``u_lane3``, are stacked along the west edge
with lane 0 at the north, and each carrier's sample ports leave the die on the
west edge beside its own lane. The top level's logic and its two SRAMs form a
spine east of the lanes that runs the full height. Each lane exchanges its
correlator data, loop state, settings and snapshot reads with the spine
segment opposite it, so only the loop broadcast, the reference window writes,
the clocks and the resets travel along the whole height. The reference enters
at the north end of the spine, APB at the south end, and the main clock, reset
and test ports at mid-height on the east edge.

Sizes are in micrometres. The SRAM sizes, pin sides and supply pins are read
from the kit's LEF views. A placement site is 0.48 um wide and a row 3.78 um
tall, and the flow rounds outlines and macro places to them.

Die
---

The width is fixed by the lanes and the spine.

.. list-table::
   :header-rows: 1

   * - From west to east
     - Width (um)
   * - margin, with rows for the top's port buffers
     - 20.16
   * - lane
     - 1,150.08
   * - channel
     - 20.16
   * - spine
     - 250.08
   * - die
     - 1,440.48

For a lane height ``h`` the die is ``4 h + 5 x 20.16`` um tall, rounded up to
whole rows. That is the four lanes, a margin of 20.16 um at the north and
south edges and a channel of 20.16 um between neighbouring lanes. Every
channel between partitions is therefore 20.16 um, inside the limit of 25 um.
The top's rows stop 2 um short of each lane, so a channel holds four rows for
repeaters and buffers.

The first outline takes ``h`` = 1,000 um, which gives a die of
1,440.48 x 4,101.30 um, 2.85 times as tall as it is wide. It is replaced once
the lane's synthesized area is measured, as the next section shows.

Lane
----

Outline
~~~~~~~

The lane is 1,150.08 um wide, with a core of 1,134.72 um between margins of
7.68 um, and its height follows from its synthesized cell area ``A``. Repair
and the clock tree add 15 to 20% to the cell area on this kit, the two SRAMs
add 230,370 um2, and the whole fills 52% of the core::

    core area   = (1.2 A + 230,370 um2) / 0.52
    core height = (1.2 A + 230,370 um2) / (0.52 x 1,134.72 um)

The core height is rounded up to whole rows, and a margin of 7.56 um is added
at the north and south edges. Note that ``A`` is taken from the synthesized
netlist, before the flops are swapped for scan flops, so the factor of 1.2 has
to cover scan as well. It is corrected from the measured placement, as finding
R9 of the design review requires.

.. list-table::
   :header-rows: 1

   * - Case
     - ``A`` (um2)
     - Core area (um2)
     - Core height (um)
     - Lane outline (um)
   * - estimate, 18,000 cells at 17 um2
     - 306,000
     - 1,149,170
     - 1,013.04 (268 rows)
     - 1,150.08 x 1,028.16
   * - measured, 16 taps
     - 443,006
     - 1,465,340
     - 1,292.76 (342 rows)
     - 1,150.08 x 1,307.88

The routed lane holds 532,613 um2 of cells, 1.20 times its synthesized area,
so the factor of 1.2 stands, and it fills 52.0% of its core (sign-off's
placement figures of the lane at commit 2c50c49). The specification's section
Outline takes this outline as the goal of both levels.

The estimate gives a core of 1.15 mm2, which the first outline takes as
1,150 x 1,000 um. Each further 10,000 um2 of ``A`` adds 20.3 um to every lane
and 81.3 um to the die. The flow never makes the core lower than 671.59 um,
which holds both SRAMs, their pin-side halos and a datapath band of 200 um
(219.77 + 191.34 + 2 x 30.24 + 200). That floor binds only below about
138,000 um2 of cells.

SRAMs
~~~~~

Both SRAMs have every signal pin on their bottom edge, on Metal2, so each is
oriented to turn that edge towards the datapath. Both sit against the east
core edge, next to the spine that writes the window and reads the snapshots,
and next to the lane's clock pin.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Size (um)
     - Place
     - Orientation
     - Pins face
   * - two-port 512x32, reference window
     - 685.49 x 219.77
     - north core edge, east end
     - R0
     - south
   * - single-port 512x32, snapshots
     - 416.64 x 191.34
     - south core edge, east end
     - MX
     - north

Rows stop 20.16 um from the sides of each SRAM and 30.24 um from its pin side.
With the estimate's core of 1,013.04 um, the band between the two SRAMs is
601.93 um high, of which 541.45 um carries rows. The Farrow resampler lies
near the window and the subtractor near the west pins. West of the SRAMs the
rows run the full height, and the core there is 449.23 um wide beside the
window and 718.08 um beside the snapshot SRAM.

The SRAMs block Metal1 to Metal4 over their whole area. Signals cross them on
Metal5 and TopMetal1 only, and the lane's pins therefore lie in the middle
band on both edges.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``in_data``, ``in_valid``, ``out_data``, ``out_valid``
     - 50
     - Metal3, Metal5
   * - east
     - every other port, ``clk_lane`` and ``rst_lane_n`` among them
     - 369
     - Metal3, Metal5

On the east edge the 541 um band gives about seven tracks on each layer for
every pin. The clock and reset pins are on the east edge because the lane's
clock gate stands in the spine opposite them. From the west edge they would
need 1,110 um of clock wire, whose slew breaks the 150 ps limit at the clock
pins (finding R13).

Spine
-----

The spine is 250.08 um wide. The segment opposite each lane holds that lane's
correlators and power sums. The loop core and the clock root sit at
mid-height, the reference input at the north end, and the register file and
the APB bridge at the south end.

The two single-port 256x32 SRAMs (416.64 x 118.78 um) are too wide to lie flat
in the spine, so they stand upright against the east core edge, each centred
on a lane. The residual power SRAM (``u_power_residual``) is opposite lane 2
and the reference power SRAM (``u_power_reference``) opposite lane 3. They are
placed R270, which turns their pin edge to the west, into the spine's rows.
R90 would turn it east, against the die's edge. Upright, their Metal4 supply
pins run east to west and are joined from the spine's TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Across the spine beside an SRAM
     - Width (um)
   * - spine
     - 250.08
   * - core margin at the east edge
     - 5.04
   * - SRAM, upright
     - 118.78
   * - halo on its pin side
     - 10.08
   * - rows beside the SRAM
     - 116.18
   * - rows in the channel west of the spine
     - 18.16

A segment opposite lane 2 or 3 keeps about 212,000 um2 of rows beside and
around its SRAM. A quarter of the top's estimated 204,000 um2 of cells, grown
by 20%, needs about 118,000 um2 of rows at 52%. The register file and the
bridge add to the segment opposite lane 3, so the flow reports the density and
overflow of each segment at global placement (finding R7).

If global routing shows that the upright SRAMs do not connect or route, the
fallback places both side by side in a strip along the south edge, below lane
3, oriented MX so that their pins face north. The strip makes the die
180.18 um taller, which is the SRAM's 118.78 um, the rows on its pin side and
the channel below lane 3. With the first outline the die is then
1,440.48 x 4,282.74 um.

The global route of the upright SRAMs ran 335 tracks short over the north edge
of the SRAM opposite lane 2, where 876 nets met 541 tracks
(runs/layout_first_pass.rst). The strip routes, so it is the layout the flow
builds. With the measured lane height of 1,307.88 um the die is
1,440.48 x 5,515.02 um. ``make SPINE_SRAMS=spine`` builds the upright variant
in a folder of its own. In the strip the SRAMs' Metal4 supply pins run upright
and are crossed by Metal5 straps, as in the lane.

Clocks
------

Trees
~~~~~

``clk_dsp`` enters at mid-height on the east edge. The top's tree runs from a
root at mid-height to four taps, one in each lane's segment. Each tap drives
that lane's clock gate (``pcc_clock_gate``), which stands beside the lane's
``clk_lane`` pin, and the spine registers of that segment. The farthest lane
clock pin is about 1.5 mm from the root. The lane builds its own tree from
``clk_lane``, and the top balances its own registers against the latency that
the lane's timing view gives.

``clk_ref`` enters at the north end and is rooted there. It reaches the
reference input and the window write side of all four lanes, over about
3.5 mm to lane 3. ``pclk`` stays at the south end with the register file and
the bridge.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The limits hold at the slow corner.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
   * - ``clk_dsp`` port to any flop or SRAM clock pin, lanes included
     - at most 5.1 ns
   * - ``clk_lane`` pin to any flop or SRAM clock pin in the lane (the lane's
       share)
     - at most 3.0 ns
   * - mean arrival at the port registers
     - at least 4.4 ns
   * - ``clk_dsp`` port to a lane's ``clk_lane`` pin, gate included
     - between 4.4 ns and 5.1 ns, each less the lane's measured share (1.4 to
       2.1 ns with a share of 3.0 ns)
   * - skew within each domain, across all lanes
     - at most 0.7 ns

Port budgets count from the mean clock arrival at the port registers, so they
do not fix where that arrival lies. Both minimum port delays are 0 ns, so
every hold check at the boundary assumes that the neighbour's register is
clocked at this block's mean arrival. A neighbour clocked later by some amount
takes that much hold from each path that leaves the block, and one clocked
earlier takes it from each path that enters. The demodulator and the
channelizer plan their trees for the 5.1 ns ceiling and balance them to the
figure measured here, and the only allowance that the specification makes for
what remains is the 0.7 ns of skew within the domain. The mean insertion delay
at the port registers is therefore held to at least
5.1 - 0.7 = 4.4 ns, so that a neighbour left at its planned 5.1 ns still lies
within the skew limit. The neighbour repairs the hold of that difference on
its own side, against the figure in the hand-off. The project's insertion
script checks both bounds, the lane's share and the skew on the routed layout.

The top's part of the tree has to bring the total into this window whatever
the lane's own tree measures. If the two together fall short of 4.4 ns, the
clock tree script adds the delay on the trunk ahead of the four taps, where it
is common to every lane and adds no skew.

``clk_ref`` and ``pclk`` have no insertion limit. Their port budgets also
count from the mean arrival, so the modulator and the APB master balance to
the latencies measured here, and ``clk_ref`` keeps to the 0.7 ns skew across
the four lanes.

Budgets at the ports
~~~~~~~~~~~~~~~~~~~~

The ports and their budgets are listed in the interface description. Inside
the block a port path has what the budget leaves of the period after the setup
uncertainty of 3%, and the 5% late derate then stretches every cell and net on
it. The path includes the register's setup time at an input and its
clock-to-output delay at an output, and the port register's own offset from
the mean arrival comes off as well.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, period
     - Budget
     - Left inside
     - Path before the derate
   * - lane samples in
     - ``clk_dsp``, 8.6805 ns
     - 3.5 ns
     - 4.920 ns
     - 4.686 ns
   * - lane residuals out
     - ``clk_dsp``, 8.6805 ns
     - 4.3 ns
     - 4.120 ns
     - 3.924 ns
   * - reference in
     - ``clk_ref``, 26.041 ns
     - 11 ns
     - 14.260 ns
     - 13.581 ns
   * - APB in and out
     - ``pclk``, 20 ns
     - 9 ns
     - 10.400 ns
     - 9.905 ns

The lane's constraints carry these budgets to its own pins. The west pins are
wired to the top's west ports 20 um away, so their budgets grow by 0.15 ns for
the top's port buffer and wire and by 0.25 ns for the offset between the
lane's mean clock arrival and the top's. A spine path leaves the lane's east
edge for the register in the segment opposite. Outside the lane it spends 0.5
ns in the spine register, up to 1.5 ns on a buffered route of
1,000 um along the spine, 0.7 ns of skew between the levels and 2.2 ns in the
spine's logic, 4.9 ns in all.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Clock
     - Outside the lane
     - Left inside
     - Path before the derate
   * - ``in_*``
     - ``clk_lane``
     - 3.9 ns
     - 4.520 ns
     - 4.305 ns
   * - ``out_*``
     - ``clk_lane``
     - 4.7 ns
     - 3.720 ns
     - 3.543 ns
   * - spine ports (``loop_*``, ``cfg_*``, ``snap_*``, ``corr_*``,
       ``stat_*``, ``frame_start``)
     - ``clk_lane``
     - 4.9 ns
     - 3.520 ns
     - 3.352 ns
   * - ``ref_*``, ``rst_ref_n``
     - ``clk_ref``
     - 13.0 ns
     - 12.260 ns
     - 11.676 ns

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins join ``VDD`` and their ``VSS!`` pins join ``VSS`` inside
the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Purpose
   * - lane
     - Metal1
     - horizontal
     - 0.44
     - every row
     - cell rails
   * - lane
     - Metal5
     - horizontal
     - 2.0
     - 18.9, over the SRAMs only
     - cross the SRAMs' upright Metal4 supply pins
   * - lane
     - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - lane straps, which are the lane's supply pins
   * - top
     - Metal1
     - horizontal
     - 0.44
     - every row
     - cell rails in the spine, margins and channels
   * - top
     - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - spine straps, which also cross the upright SRAMs' Metal4 supply pins
   * - top
     - TopMetal2
     - horizontal
     - 3.6
     - 75.6
     - straps over the whole die, which are the block's supply pins and are
       joined to every lane's TopMetal1 pins

Rows are cut around every SRAM, so no Metal1 rail crosses one. Each SRAM has
its ``VDD!`` pins in a band along its pin edge (38.83 um deep on a single-port
SRAM, 47.05 um on the two-port one) and its ``VDDARRAY!`` pins in the rest, so
every band needs a ``VDD`` strap across it. The lane's Metal5 pitch of 18.9 um
crosses each band at least twice. In the spine the TopMetal1 straps, 75.6 um
apart, cross an upright SRAM's 38.83 um band only where their offset puts one
there, so any change to that pitch or offset must be followed by the check
that every supply pin reaches the grid.

The static IR-drop limit of 3% is shared out between the levels, because their
drops add. The figures in millivolts are at the typical corner's
1.20 V.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Limit
   * - lane
     - its TopMetal1 supply pins
     - every cell and SRAM pin in the lane
     - 2.0% (24 mV)
   * - top
     - its TopMetal2 supply pins
     - the lanes' TopMetal1 pins and every cell and SRAM pin in the spine
     - 1.0% (12 mV)
   * - block
     - its TopMetal2 supply pins
     - every cell and SRAM pin
     - 3% (36 mV)

The lane routes signals on Metal1 to TopMetal1 and the top on Metal1 to
TopMetal2.

Test structure
--------------

Scan chains never mix clock domains, and no chain ends on the first stage of a
synchronizer. The flow stitches each domain's flops by location after the
first global placement, in bands from north to south, one band a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Top-level ports
   * - lane k
     - 3
     - ``clk_lane`` (``clk_dsp`` through the lane's gate)
     - ``scan_in[4k+2:4k]``, ``scan_out[4k+2:4k]``
   * - lane k
     - 1
     - ``clk_ref``
     - ``scan_in[4k+3]``, ``scan_out[4k+3]``
   * - top
     - 2
     - ``clk_dsp``
     - ``scan_in[17:16]``, ``scan_out[17:16]``
   * - top
     - 1
     - ``clk_ref``
     - ``scan_in[18]``, ``scan_out[18]``
   * - top
     - 1
     - ``pclk``
     - ``scan_in[19]``, ``scan_out[19]``

That is 20 chains: 14 on ``clk_dsp`` and its lane clocks, 5 on ``clk_ref`` and
1 on ``pclk``. The stitched layout (the flow's chain reports at commit
2c50c49) gives each lane 1,171 flops on each ``clk_lane`` chain and 34 on its
``clk_ref`` chain, and the top 1,665 on each ``clk_dsp`` chain, 104 on its
``clk_ref`` chain and 335 on its ``pclk`` chain. The longest chain sets the
shift of a pattern at 1,665 cycles, 66.6 us at 25 MHz.

When ``test_mode`` is 1 the lane clock gates are held open, every reset
synchronizer is bypassed and ``rst_lane_n`` is ``rst_dsp_n``, so that the
reset ports reach every flop and no scan flop can reset another during a
shift. The ``shift`` mode is timed with every clock at 25 MHz and
``test_mode`` and ``scan_en`` at 1.
