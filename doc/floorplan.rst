Tridymite-PCC floorplan and clocking
====================================

The block is a rectangle nearly three times as tall as it is wide. The four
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
     - 1,210.08
   * - channel
     - 20.16
   * - spine
     - 340.32
   * - die
     - 1,590.72

For a lane height ``h`` the die is ``4 h + 5 x 20.16`` um tall, rounded up to
whole rows. That is the four lanes, a margin of 20.16 um at the north and
south edges and a channel of 20.16 um between neighbouring lanes. The flow
then moves each lane down onto the row grid, so the channels come out at
18.90 um between lanes 0 and 1 and between lanes 1 and 2 and at 22.68 um
between lanes 2 and 3, with margins of 22.68 um at the north edge and
18.90 um at the south. Every channel between partitions is within the limit
of 25 um. The top's rows stop 2 um short of each lane, so a channel holds
three or four rows for repeaters and buffers. With the lane of
1,210.08 x 1,126.44 um derived below (release 1.5), the die is
1,590.72 x 4,607.82 um (1,219 rows), 2.90 times as tall as it is wide, and
7,329,751 um2, inside the area goal of 7,944,277 um2 of the specification's
section Outline. The lanes' lower left corners lie at x = 20.16 um and
y = 3,458.70, 2,313.36, 1,168.02 and 18.90 um for lanes 0 to 3. Release 1.4
had a lane of 1,262.88 x 1,171.80 um and a die of 1,623.36 x 4,789.26 um,
releases 1.2 and 1.3 a die of 1,623.36 x 4,653.18 um.

The first outline was 1,440.48 um wide, with a lane 1,150.08 um wide and a
spine of 250.08 um. With its SRAMs in a strip below lane 3 it came to
1,440.48 x 5,515.02 um, 3.83 times as tall as wide, which the requirements do
not allow. The outline of releases 1.0 to 1.1 made the lane wider and
shorter at the same core area and the spine 70 um wider, which brought the
SRAMs into the spine and the die to 1,623.36 x 4,864.86 um, 3:1, inside the
same area goals. Release 1.2 keeps every width and makes each lane 52.92 um
shorter, because its lane synthesizes to 6.5% less cell area.

Lane
----

Outline
~~~~~~~

The lane is 1,262.88 um wide, with a core of 1,247.52 um between margins of
7.68 um, and its height follows from its synthesized cell area ``A``. Repair
and the clock tree add 15 to 20% to the cell area on this kit, the two SRAMs
add 230,370 um2, and the whole fills 52% of the core::

    core area   = (1.2 A + 230,370 um2) / 0.52
    core height = (1.2 A + 230,370 um2) / (0.52 x 1,247.52 um)

The core height is rounded up to whole rows, and a margin of 7.56 um is added
at the north and south edges. Note that ``A`` is taken from the synthesized
netlist, before the flops are swapped for scan flops, so the factor of 1.2 has
to cover scan as well.

.. list-table::
   :header-rows: 1

   * - Case
     - ``A`` (um2)
     - Core area (um2)
     - Core height (um)
     - Lane outline (um)
   * - first outline, measured at 16 taps
     - 443,006
     - 1,465,340
     - 1,292.76 (342 rows) at 1,134.72 wide
     - 1,150.08 x 1,307.88
   * - releases 1.0 to 1.1
     - 443,394
     - 1,466,236
     - 1,175.58 (311 rows) at 1,247.52 wide
     - 1,262.88 x 1,190.70
   * - releases 1.2 and 1.3
     - 414,451
     - 1,399,445
     - 1,122.66 (297 rows) at 1,247.52 wide
     - 1,262.88 x 1,137.78
   * - release 1.4: release 1.3's routed area and the spares
     - (routed 741,075)
     - 1,440,671 (1,442,981 built)
     - 1,156.68 (306 rows) at 1,247.52 wide
     - 1,262.88 x 1,171.80
   * - present outline, release 1.5: its own routed area with the spares,
       below
     - (routed 688,675)
     - 1,324,375 (1,327,716 built)
     - 1,111.32 (294 rows) at 1,194.72 wide
     - 1,210.08 x 1,126.44

The flow builds the outline as a fixed figure, and it is derived again only
when the routed utilization moves more than one point from 52%. The routed
lane of releases 1.0 to 1.1 held 531,293 um2 of cells, 1.20 times its ``A``,
and filled 51.9% of its core. On that outline the gated lane of release 1.2
came to 50.4%, so the outline was derived again.

The present lane is 1,436,880 um2, 67,287 um2 inside its area goal of
1,504,167 um2. At this width each row adds 4,774 um2, so the goal leaves
14 rows. The derivation's core needs 296.77 rows, and 297 rows hold it with
about a quarter of a row to spare. The routed lane of release 1.2 holds
508,585 um2 of cells and fills 52.8% of its core (the flow's utilization
report). That is 1.23 times the ``A`` of 412,598 um2 of the netlist that it
was built from, which was synthesized after the outline had been derived.

Release 1.4 adds spare cells (below), which count in the utilization, so
its outline is derived from measured figures rather than from ``A``:
release 1.3's routed lane held 510,705 um2 of cells and 230,370 um2 of SRAMs
(741,075 um2, 52.91% of its core), and the grid below puts 25 clusters of
323.0 um2 into the lane, 8,074 um2::

    core area   = (741,075 + 8,074) um2 / 0.52          = 1,440,671 um2
    core height = 1,440,671 um2 / 1,247.52 um           = 1,154.83 um
                -> 306 rows of 3.78 um                  = 1,156.68 um
    lane height = 1,156.68 + 2 x 7.56                   = 1,171.80 um
    lane        = 1,262.88 x 1,171.80 um                = 1,479,843 um2
    die height  = 4 x 1,171.80 + 5 x 20.16              = 4,788.00 um
                -> 1,267 rows of 3.78 um                = 4,789.26 um
    die         = 1,623.36 x 4,789.26 um                = 7,774,693 um2

Both were checked against the die-area goals before the first run of
release 1.4: the lane is 24,324 um2 (1.6%) inside 1,504,167 um2 and the die
169,584 um2 inside 7,944,277 um2; the die is 2.95 times as tall as it is wide.
The plan's estimate of 30 clusters (9,300 um2) gave the same 306 rows. The
routed lane of release 1.4 holds 520,183 um2 of cells, spares included, and
fills 52.01% of its core (the flow's utilization report of the release
build).

Release 1.5 sheds 12% of the lane's synthesized logic (runs/area_recovery.rst),
so the outline is derived again, this time shrinking the core in both
dimensions by the same factor, so that the die stays near three times as
tall as it is wide. ``scripts/derive_outline.py`` (``make derive-outline``)
takes the routed lane's utilization report. A first outline of
1,213.44 x 1,126.44 um came from the placed area of the new netlist. The lane
routed on it held 458,305 um2 of cells, spares included, and 230,370 um2 of
SRAMs (688,675 um2, 51.70% of its core), and from that::

    core area   = (458,305 + 230,370) um2 / 0.52          = 1,324,375 um2
    scale       = (1,324,375 / (1,198.08 x 1,111.32)) ^ 0.5 = 0.9973
    core width  = 1,198.08 x 0.9973 -> 2,489 sites          = 1,194.72 um
    core height = 1,324,375 um2 / 1,194.72 um              = 1,108.52 um
                -> 294 rows of 3.78 um                    = 1,111.32 um
    lane        = 1,210.08 x 1,126.44 um                  = 1,363,083 um2
    die width   = 20.16 + 1,210.08 + 20.16 + 340.32 -> sites = 1,590.72 um
    die height  = 4 x 1,126.44 + 5 x 20.16 -> 1,219 rows     = 4,607.82 um
    die         = 1,590.72 x 4,607.82 um                     = 7,329,751 um2

The die is 2.90 times as tall as it is wide. Its spine is 20.16 um wider than
release 1.4's (section Spine). Shrinking the height alone at
the old width would have given 2.72. The lane is 141,084 um2 inside the
locked ceiling of 1,504,167 um2 and the die 614,526 um2 inside
7,944,277 um2. Each level's sign-off configurations hold the derived areas
as goals beside the locked ceilings. The routed lane of release 1.5 on this
outline holds 458,916 um2 of cells and fills 51.9% of its core (the flow's
utilization report of the release 1.5 build, runs/release_1_5.rst).

The flow never makes the core lower than 671.59 um, which holds both SRAMs,
their pin-side halos and a datapath band of 200 um
(219.77 + 191.34 + 2 x 30.24 + 200). That floor binds only below about
171,000 um2 of cells at this width.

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
     - Lower left corner (um)
     - Orientation
     - Pins face
   * - two-port 512x32, reference window
     - 685.49 x 219.77
     - north core edge, east end
     - 516.48, 895.86
     - R0
     - south
   * - single-port 512x32, snapshots
     - 416.64 x 191.34
     - south core edge, east end
     - 785.76, 7.56
     - MX
     - north

The flow places each SRAM on the site and row grid, so the window SRAM ends
3.25 um below the north core edge and 0.43 um short of the east one. Rows
stop 20.16 um from the sides of each SRAM and 30.24 um from its pin side. The
band between the two SRAMs' halos runs from 229.14 to 865.62 um above the
lane's south edge, 636.48 um, and holds 168 rows that span the whole core.
The Farrow resampler lies near the window and the subtractor near the west
pins. West of the SRAMs the rows run the full height, and the core there is
488.64 um wide beside the window and 757.92 um beside the snapshot SRAM
(release 1.5; the SRAMs keep their places against the east core edge, since
the spine still writes the window and reads the snapshots).

The SRAMs block Metal1 to Metal4 over their whole area. Signals cross them on
Metal5 and TopMetal1 only, and the lane's pins therefore lie in the middle
band on both edges.

Placement
~~~~~~~~~

The routed lane's cells gather in the middle band and leave the corners west
of the two SRAMs nearly empty (the lane picture). The data flow explains the
shape. Every signal pin of the lane lies in the middle band, on both edges,
and so do the SRAMs' pin edges, so the datapath runs east to west through that
band, from the window SRAM's read port through the resampler, the rotator and
the filter to the subtractor at the west pins. Nothing connects to the
corners. The global placement density of 0.60 lets the placer keep that band
at 60% where the lane as a whole is at 50%. A placement at a density of 0.53,
which spreads the cells almost evenly, was compared with it (runs/lane_density.rst).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span above the south edge (um)
     - Layers (pins)
   * - west
     - ``in_data``, ``in_valid``, ``out_data``, ``out_valid``
     - 50
     - 235.52 to 428.92
     - Metal3 (37), Metal5 (13)
   * - east
     - every other port, ``clk_lane`` and ``rst_lane_n`` among them
     - 369
     - 229.64 to 876.64
     - Metal3 (274), Metal5 (95)

On the east edge the 648 um band holds a horizontal track every 0.42 um on
each of the two pin layers, about four tracks a layer for every pin. The clock
and reset pins are on the east edge because the lane's clock gate stands in
the spine opposite them. From the west edge they would
need over 1,200 um of clock wire, whose slew breaks the 150 ps limit at the
clock pins (finding R13).

Long-window derivative
----------------------

The long-window derivative keeps every rule of the base product's floorplan.
Only the window SRAM changes: the two-port 1024x32 is 685.49 x 385.37 um,
as wide as the 512x32 and 165.60 um taller. You build it with ``make
PRODUCT=long``, which reads the derivative's settings at the end of each
level's setup script. The derivative is laid out at the base grade's
8.6805 ns, since its window read cannot meet the fast grade's period.

Outline of the long-window derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is derived by release 1.5's method (section Outline), from the
derivative's own routed lane. A first outline of 1,303.68 x 1,213.38 um came
from release 1.5's routed cells (458,853 um2, spares included) and the new
SRAMs (343,887 um2) at 52%. The derivative's lane routed on it held
453,696 um2 of cells, spares included, and 343,887 um2 of SRAMs (797,583 um2,
51.7% of its core), and from that (``make PRODUCT=long derive-outline`` on
that run)::

    core area   = (453,696 + 343,887) um2 / 0.52            = 1,533,813 um2
    scale       = (1,533,813 / (1,288.32 x 1,198.26)) ^ 0.5  = 0.9967
    core width  = 1,288.32 x 0.9967 -> 2,675 sites           = 1,284.00 um
    core height = 1,533,813 um2 / 1,284.00 um               = 1,194.56 um
                -> 317 rows of 3.78 um                     = 1,198.26 um
    lane        = 1,299.36 x 1,213.38 um                   = 1,576,617 um2
    die width   = 20.16 + 1,299.36 + 20.16 + 340.32 -> sites = 1,680.00 um
    die height  = 4 x 1,213.38 + 5 x 20.16 -> 1,311 rows     = 4,955.58 um
    die         = 1,680.00 x 4,955.58 um                     = 8,325,374 um2

The die is 2.95 times as tall as it is wide, and the channels between the
lanes and west of the spine stay 20.16 um. The lane is 63,383 um2 inside the
locked ceiling of 1,640,000 um2 and the die 374,626 um2 inside 8,700,000 um2.
The derivative's sign-off configurations hold the derived areas as goals
beside the ceilings. The lane routed on the derived outline holds
454,756 um2 of cells and fills 51.9% of its core (the flow's utilization
report of build/long at commit 4412407). Derived again from that run, the
core would be one site narrower, which is inside the rounding of the method.

.. list-table:: The derivative against the base product
   :header-rows: 1

   * - Figure
     - Base product (release 1.5)
     - Derivative
   * - lane outline (um)
     - 1,210.08 x 1,126.44
     - 1,299.36 x 1,213.38
   * - core rows
     - 294
     - 317
   * - SRAMs in the lane (um2)
     - 230,370
     - 343,887
   * - routed cells with spares (um2)
     - 458,916
     - 454,756
   * - routed utilization
     - 51.9%
     - 51.9%
   * - die (um)
     - 1,590.72 x 4,607.82
     - 1,680.00 x 4,955.58
   * - die area (um2)
     - 7,329,751
     - 8,325,374

SRAMs, pins and grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window SRAM stands at the north core edge at the east end, R0, with its
lower left corner at 605.76, 820.26 um, and the snapshot SRAM at the south
edge as in the base. Both still face the datapath, since the spine writes
the window and reads the snapshots from the east. The band between the two
halos now runs from 229.14 to 790.02 um above the lane's south edge,
560.88 um against the base's 636.48 um, and holds 148 rows across the whole
core. It holds every pin as before: 50 on the west edge (229.74 to
399.42 um, Metal3 35 and Metal5 15) and 369 on the east edge (229.74 to
789.18 um, Metal3 268 and Metal5 101), about 3.6 tracks a layer
for every pin.

The power grid follows the same scripts. The Metal5 straps at an 18.9 um
pitch cross the window SRAM's VDD!, VDDARRAY! and VSS! pins over its whole
height, and the TopMetal1 straps keep their 75.6 um pitch. The spare grid
comes out at 25 clusters in the lane, 8,074 um2, with every register within
144.6 um of a cluster's middle, and at 44 clusters in the top (14,210 um2,
within 190.9 um). The top's spine, its SRAM places between the lanes' east
pins and its pins follow the base's rules, since the floorplan script finds
the lanes' size from their view.

Window read of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window read is the derivative's critical path. ``make PRODUCT=long
window-read`` reports the worst read path from the SRAM's ``B_CLK`` into the
read register at the slow corner, at the placed and the routed stage. The
first placed lane, on the first outline, read with +0.032 ns at ideal clocks
(the placement stage's failing-path report), and the lane placed on the
derived outline with +0.034 ns. The record runs/window_read_1_7.rst gives the
paths and the read register's clock before and after the tree.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the two changes of section Skew from release 1.4 to
release 1.5. The lane's clock script puts each SRAM ``clk_lane`` pin behind
one ``sg13g2_buf_1`` at the pin, and the top's routing stage puts each spine
SRAM's antenna diodes out from its west edge, level with the pin, before
legalization. The read register keeps its delay cell. At the slow corner
``make PRODUCT=long measure-clocks`` gives a ``clk_dsp`` insertion of 4.343
to 4.655 ns and a skew of 0.312 ns with every sink counted, against the
project's goal of 0.45 ns (release run of commit a288646). The mean arrival
at the lanes' port registers is 4.400 ns there as printed, under the floor
of 4.4 ns by less than 0.5 ps, because the trunk stage balances the mean of each lane's earliest and
latest latency, which in the derivative's lane lies about 0.058 ns above its
port registers' mean.

Spine
-----

The spine is 340.32 um wide, east of a channel of 20.16 um. Release 1.5
widened it from 320.16 um: its estimator sends each lane's weight to that
lane's correlator, and with the narrower spine the north-to-south traffic
past the southern SRAM ran one Metal2 or Metal4 track short on 16 global
routing edges. The segment
opposite each lane holds that lane's correlators and power sums. The
reference input sits at the north end. The flow gives the loop and the
register file no region, and the placer puts both in the south half. In the
routed top of release 1.2 the cells of the register file and its APB bridge
(``u_apb_regs``) are centred opposite the north end of lane 3, 1,100 um above
the south edge, and those of the loop (``u_fusion.u_loop``) opposite lane 3,
998 um above the south edge and 1,329 um below mid-height.

The two single-port 256x32 SRAMs (416.64 x 118.78 um) are too wide to lie flat
in the spine, so they stand upright against the east core edge. They are
placed R270, which turns their pin edge to the west, into the spine's rows.
R90 would turn it east, against the die's edge. Upright, their Metal4 supply
pins run east to west and are joined by TopMetal1 straps of their own.

.. list-table::
   :header-rows: 1

   * - Across the spine beside an SRAM
     - Width (um)
   * - channel west of the spine
     - 20.16
   * - rows west of the SRAM's halo
     - 185.76
   * - halo on the SRAM's pin side
     - 10.08
   * - SRAM, upright
     - 118.78
   * - core margin and rounding at the east edge
     - 5.54

Where the SRAMs stand
~~~~~~~~~~~~~~~~~~~~~

An upright SRAM with its halo blocks Metal2 and Metal4, the vertical layers
below TopMetal1, over 129 um of the spine's 335 um, so over its height the
spine keeps 1,003 of its 1,473 north-to-south tracks after the router's
adjustments. It must therefore stand where
few nets cross the spine from north to south, and never opposite a lane's
east pins, which need the spine's full width to fan out. The first spine
layout centred the SRAMs on lanes 2 and 3 in a spine of 250 um, and its global
route ran 335 tracks short, where 876 nets met 541 tracks opposite lane 2's
pins (runs/layout_first_pass.rst).

The traffic was measured on the layout with the SRAMs in the strip, whose
spine is free over its whole height (``scripts/spine_traffic.tcl``, which
counts the nets whose global-route guides on Metal2, Metal4 and TopMetal1
cross each cut of the spine, runs/floorplan_spine.rst). The spine carries
fewer than 200 nets over its northern 450 um, which the reference input alone
feeds, 430 to 640 between the east pins of lanes 0 and 1, and 830 to 1,000
over the middle and the south half, where the loop, the register file and the
bridge send settings, snapshot reads and loop state to every lane. Each lane's
east pins take 647 um in the middle of its height, so between the pins of two
neighbouring lanes there is a gap of 510 um (513 um between lanes 2 and 3)
that faces only the lanes' own SRAMs, enough for an upright SRAM with its
halos (436.8 um).

Both SRAMs stand in such gaps, the residual SRAM between the pins of lanes 0
and 1 and the reference SRAM between those of lanes 2 and 3, each centred in
its gap against the east core edge.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Lower left corner (um)
     - Gap
   * - residual power
     - ``u_fusion.u_power_residual``
     - 1,499.04, 3,258.36
     - east pins of lanes 0 and 1
   * - reference power
     - ``u_fusion.u_power_reference``
     - 1,499.04, 941.22
     - east pins of lanes 2 and 3

The placer then puts the power unit (``u_power``) that reads and writes them
between the two, opposite lane 1, and the combiner opposite lane 0. Two other
pairs of places were tried at global route (runs/floorplan_spine.rst). With
the SRAMs at the two ends of the spine, where the traffic is least, the power
unit stays near the middle and both SRAM buses run over 2 mm, which added 5%
of wire and left 21 routing cells over capacity. With both in the north half,
at the north end and between lanes 0 and 1, the power unit and both buses
crowd the gap between lanes 0 and 1, which still left two cells over capacity
once the channels were kept clear. In the routed top of release 1.2 the gaps
route with no overflow, and beside the SRAMs the spine carries at most 711
nets on 1,003 tracks (71%).

The channels between the lanes hold repeaters and port buffers. Partial
placement blockages at 20% keep the spine's logic out of them and out of a
band 20 um wide along each lane's east edge, because the routing cells at the
lanes' corners have few tracks and logic there left up to 15 of them over
capacity.

Power grid of the spine SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each upright SRAM has its ``VDD!`` pins in a band 38.83 um deep along its pin
edge and its ``VDDARRAY!`` pins in the rest. The SRAM's own TopMetal1 straps
are 18.9 um apart, so at least one lies wholly over the 38.83 um ``VDD!``
band whatever the offset, and the floorplan check finds a strap via on every
one of the 208 supply pin shapes of the two SRAMs.

Loop broadcast
~~~~~~~~~~~~~~

The loop sends its state to all four lanes as one bus of 129 registered nets
(``loop_position``, ``loop_drift``, ``loop_phase``, ``loop_freq`` and
``loop_valid``). Repair buffers the bus north along the spine. Lane 3 takes
its own branch next to the loop, and lanes 2, 1 and 0 tap the bus in turn.
The table gives the worst setup path from the loop's registers into each
lane at the slow corner and the wire on the way. A net that feeds several
lanes counts in the wire of each.

.. list-table::
   :header-rows: 1

   * - Lane
     - Worst setup slack (ns)
     - Endpoint
     - Repeaters
     - Register to pin (um)
     - Longest net (um)
     - Wire on the way (mm)
     - Largest slew (ns)
   * - 0
     - +1.928
     - ``loop_drift[20]``
     - 5
     - 3,782
     - 1,994
     - 507.7
     - 1.415
   * - 1
     - +2.529
     - ``loop_drift[20]``
     - 4
     - 2,577
     - 1,994
     - 482.5
     - 0.974
   * - 2
     - +4.437
     - ``loop_freq[20]``
     - 2
     - 1,362
     - 1,925
     - 183.2
     - 1.372
   * - 3
     - +5.116
     - ``loop_phase[26]``
     - 2
     - 1,469
     - 1,925
     - 119.0
     - 1.145

The figures come from ``make broadcast-paths`` in the release run of
release 1.0.1, on sign-off's copy of the routed top, with the parasitics that
sign-off extracted from it and the lane's slow timing view. Register to pin
is the longest sum of driver-to-load distances over the hops of one path.

Lane 0, the farthest, keeps +1.928 ns, twice the top's worst setup slack of
+0.931 ns, and the largest slew at a loop pin is about half the kit's limit
of 2.507 ns. Distance costs the broadcast only slack, because every lane
registers it at the same frame phase (finding F9). The loop therefore stays
where the placer puts it. Moving it to mid-height would even out the four
lanes, but it would not change a path that limits the block.

Clocks
------

Trees
~~~~~

``clk_dsp`` enters at mid-height on the east edge. The top's tree runs from a
root at mid-height to four taps, one in each lane's segment. Each tap drives
that lane's clock gate (``pcc_clock_gate``), which stands beside the lane's
``clk_lane`` pin, and the spine registers of that segment, some of them
through their register clock gates. The farthest lane clock pin is about
1.8 mm from the root. The lane builds its own tree from ``clk_lane``, and the
top balances its own registers against the latency that the lane's timing
view gives.

``clk_ref`` enters at the north end and is rooted there. It reaches the
reference input and the window write side of all four lanes, over about
3.8 mm from its pin to that of lane 3. ``pclk`` stays at the south end with
the register file and the bridge.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

From release 1.2 the register banks that load in a few cycles of the frame run
on gated clocks, each bank behind a register clock gate (``pcc_clock_gate``,
the specification's section Register clock gating). The lane has 45 such
gates, which gate 1,776 of its 3,530 flops, and the top has 75 beside its four
lane gates, which gate 2,629 of its 3,771. Before the trees are built, the
clock tree step places each register gate at the median position of its
flops (flow/cts.tcl), so that the gated tree grows from beside its bank even
where the placer had left a gate far away (up to 556 um in the top before
that step). The four lane gates are placed by the top's own clock script, and
a buffer a row below each of them drives its enable.

The tree builder treats each gate as a node of its domain's tree. A leaf
buffer of the tree above drives the gate's clock pin (the ``clk_ref`` pin
itself for the window write gate, ``u_refwin.u_gate_write``), and the builder
buffers the gate's output to its flops as a subtree of its own. Insertion delay and skew are measured
through the gates to the flop pins.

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

Skew from release 1.4 to release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_dsp`` skew at the slow corner rose from 0.332 ns in release 1.4 to
0.504 ns in release 1.5, against the specification's limit of 0.7 ns. In both
releases the earliest sink is the read clock pin of lane 0's window SRAM and
the latest is a sink of the top's own tree. Almost all of the rise comes from
two SRAM clock pins, one at each end of the domain. The trunk, which grew by
the same amount, adds to every sink alike.

How you trace it
^^^^^^^^^^^^^^^^

``make skew`` follows every flop and SRAM clock pin of a routed level back to
its clock port and reports each pin on the way with its arrival. It measures
as ``make measure-clocks`` does, with propagated clocks, the layout's own
extraction of the routed database and the rising edge taken midway between
early and late. A lane sink of the top is the arrival at that lane's
``clk_lane`` pin plus the lane's own share. The trace sorts the sinks into
branches (flops on the tree, flops behind a register clock gate, the window
SRAM's read register behind its delay cell, SRAM clock pins, lane pins and
spare flops), and splits each extreme into segments. A segment holds its cells
and the wires that they drive.

You run it on the layout in build/flow, and on another release's build by
naming its flow folder::

    make skew
    make skew SKEW_FLOW=<release 1.4 checkout>/build/flow SKEW_OUT=build/skew/release_1_4
    make skew-flat
    make skew-flat SKEW_FLOW=<release 1.4 checkout>/build/flow SKEW_OUT=build/skew/release_1_4

Release 1.4's layout was rebuilt for this from commit 44619e6 with ``make flow
THREADS=4`` in a checkout of its own. Its ``make measure-clocks THREADS=4``
gave 4.259 to 4.590 ns and 0.332 ns, the figures of its release run, so the
rebuild stands for the released layout. Release 1.5 was traced on the layout
of its release run. ``make skew-flat`` times the top flat with the four lane
netlists and the flow's slow parasitics, as a check of the sum of the two
levels. ``make check-skew-cases`` shows the trace failing on a lane table
without its latest sink (tests/cases/skew_lane_table_cut.txt) and on a lane
whose clock reaches no sink (tests/cases/skew_clock_cut_lane.tcl).

Earliest and latest sinks
^^^^^^^^^^^^^^^^^^^^^^^^^

All figures in ns at the slow corner, from ``make skew``.

.. list-table::
   :header-rows: 1

   * - Release
     - Earliest sink
     - Arrival
     - Latest sink
     - Arrival
     - Skew
   * - 1.4
     - ``u_lane0/u_refwin.u_window.u_macro/B_CLK``, window SRAM read clock
     - 4.259
     - ``u_fusion.gen_lane[1].u_correlator.prompt[20]$_DFF_PP0_/CLK``,
       correlator flop behind the gate ``u_gate_spine``
     - 4.590
     - 0.332
   * - 1.5
     - ``u_lane0/u_refwin.u_window.u_macro/B_CLK``, window SRAM read clock
     - 4.271
     - ``u_fusion.u_power_residual.u_macro/A_CLK``, residual power SRAM
     - 4.774
     - 0.504

.. list-table:: Segments of the two extremes (cells in parentheses)
   :header-rows: 1

   * - Segment
     - Earliest, 1.4
     - Earliest, 1.5
     - Latest, 1.4
     - Latest, 1.5
   * - trunk delay cells from the ``clk_dsp`` pin
     - 2.476 (4)
     - 2.648 (5)
     - 2.476 (4)
     - 2.648 (5)
   * - top tree
     - 0.516 (3)
     - 0.454 (3)
     - 1.531 (9)
     - 2.126 (13)
   * - lane clock gate
     - 0.181
     - 0.177
     -
     -
   * - gated net to ``clk_lane``
     - 0.119 (2)
     - 0.112 (2)
     -
     -
   * - register clock gate and its subtree
     -
     -
     - 0.583 (5)
     -
   * - lane's share
     - 0.967 (7)
     - 0.880 (5)
     -
     -
   * - arrival
     - 4.259
     - 4.271
     - 4.590
     - 4.774

Both extremes of both releases pass through the output of
``clkbuf_leaf_0_clk_dsp``, the third cell of the top's tree, which also feeds
the gates of lanes 0 and 1. Everything ahead of that point adds to both ends
alike, so the skew is the difference of the two branches behind it.

.. list-table:: Branches behind the shared point
   :header-rows: 1

   * - Part
     - 1.4
     - 1.5
     - Change
   * - arrival at the shared point
     - 2.976
     - 3.099
     - +0.123
   * - to the latest sink
     - 1.614
     - 1.675
     - +0.061
   * - to the earliest sink
     - 1.282
     - 1.171
     - -0.111
   * - of which gate, gated net and wire to ``clk_lane``
     - 0.315
     - 0.291
     - -0.024
   * - of which the lane's share
     - 0.967
     - 0.880
     - -0.087
   * - skew
     - 0.332
     - 0.504
     - +0.172

Note that the trunk grew by exactly the skew's rise, 0.172 ns, because the
clock script added a fifth delay cell (``sg13g2_dlygate4sd1_1``). The
clock stage's log (build/flow/tridymite_pcc/logs/5_cts.log) gives the mean
arrival at the lanes' port registers before the trunk as 2.006 ns in release
1.4 and 1.897 ns in release 1.5. Four ``sg13g2_dlygate4sd3_1`` cells brought
release 1.4 to 4.478 ns, over the 4.45 ns that the script aims at, but release
1.5 only to 4.336 ns. The trunk is common to every sink and adds no skew, so
it is not the cause.

The flat timing agrees. ``make skew-flat`` gives 4.355 to 4.704 ns and
0.348 ns for release 1.4 and 4.323 to 4.839 ns and 0.516 ns for release 1.5,
with the same latest sinks and a window SRAM read clock pin as the earliest
(lane 3's in release 1.4, 0.015 ns before lane 0's). The flat figures are
higher mostly because the flow's slow parasitics carry sign-off's capacitance
scaling of 1.12, which the layout's own extraction leaves out.

Branches of both levels
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: The top's own sinks, from ``clk_dsp``
   :header-rows: 1

   * - Branch
     - Sinks, 1.4
     - Arrival, 1.4
     - Sinks, 1.5
     - Arrival, 1.5
   * - flops on the tree
     - 998
     - 4.318 to 4.556
     - 280
     - 4.606 to 4.679
   * - flops behind register clock gates
     - 2,334
     - 4.369 to 4.590
     - 2,550
     - 4.562 to 4.694
   * - spine SRAM clock pins
     - 2
     - 4.427 to 4.562
     - 2
     - 4.721 to 4.774
   * - lane ``clk_lane`` pins
     - 4
     - 3.292 to 3.303
     - 4
     - 3.391 to 3.400
   * - spare flops on the tree
     - 0 of 86
     -
     - 0 of 86
     -

.. list-table:: The lane's sinks, from its ``clk_lane`` pin
   :header-rows: 1

   * - Branch
     - Sinks, 1.4
     - Share, 1.4
     - Sinks, 1.5
     - Share, 1.5
   * - flops on the tree
     - 1,729
     - 0.985 to 1.124
     - 809
     - 0.985 to 1.112
   * - flops behind register clock gates
     - 1,743
     - 1.032 to 1.142
     - 2,252
     - 1.014 to 1.116
   * - window read register, behind its delay cell
     - 24
     - 1.105 to 1.229
     - 24
     - 1.117 to 1.210
   * - SRAM clock pins
     - 2
     - 0.967 to 1.032
     - 2
     - 0.880 to 0.898
   * - spare flops on the tree
     - 0 of 50
     -
     - 0 of 56
     -

.. list-table:: SRAM clock pins (buffers counted from the level's clock port)
   :header-rows: 1

   * - Pin
     - 1.4
     - 1.5
   * - lane, window read clock ``B_CLK``
     - 0.967, 7 buffers, leaf ``sg13g2_buf_8``
     - 0.880, 5 buffers, leaf ``sg13g2_buf_8``
   * - lane, snapshot clock ``A_CLK``
     - 1.032, 7 buffers, leaf ``sg13g2_buf_8``
     - 0.898, 5 buffers, leaf ``sg13g2_buf_4``
   * - top, residual power ``A_CLK``
     - 4.562, 16 cells, leaf ``sg13g2_buf_2`` of 0.242 ns, leaf net
       303 um in half perimeter
     - 4.774, 18 cells, leaf ``sg13g2_buf_1`` of 0.321 ns, leaf net 259 um
   * - top, reference power ``A_CLK``
     - 4.427, 16 cells, leaf ``sg13g2_buf_4`` of 0.213 ns, leaf net 393 um
     - 4.721, 18 cells, leaf ``sg13g2_buf_4`` of 0.252 ns, leaf net 341 um

The lane pins stay within 0.011 ns of each other in both releases, the lane's
earliest flop stays at 0.985 ns, and no spare flop is on a tree.

Cause
^^^^^

Two SRAM clock pins moved, and each took an end of the domain.

On the early side, the lane's share to the window SRAM's read clock pin fell
by 0.087 ns. The lane's tree of release 1.5 is one level shallower than
release 1.4's (five or six buffers deep against six or seven, in the lane's
clock stage log), because release 1.5's smaller lane has 3,087 sinks against
3,498 and drives them from 464 leaf buffers against 711. Both SRAM clock pins have leaf buffers of
their own, which carry one pin and are therefore fast, and in release 1.5
both hang at the shallowest depth. The window SRAM's read clock now arrives
0.105 ns before the lane's earliest flop, where release 1.4 had 0.018 ns. The
lane's earliest flop stays at 0.985 ns in both releases. The lane gate, its
gated net and the wire to ``clk_lane`` add another 0.024 ns on this side.

On the late side, the residual power SRAM's clock pin overtook the top's
flops. Its leaf buffer is sized with the tree, before routing, when its net
runs only to the SRAM pin. The routing stage then puts an antenna diode on
every SRAM input (``protect_sram_pins`` in flow/lib.tcl). That procedure puts
the diode below the macro or on its top edge, which is beside the pin only for
an SRAM whose pins lie on a horizontal edge. The spine SRAMs stand at R270
with their pins on the west edge, so the diode lands on the SRAM's north or
south edge, and the leaf net runs along the macro to it. In release 1.4 this
leaf was an ``sg13g2_buf_2`` and the SRAM arrived 0.028 ns before the latest
flop. In release 1.5 the tree builder chose an ``sg13g2_buf_1``, whose delay
into the same kind of net is 0.321 ns, and the SRAM arrives 0.080 ns after
the latest flop (4.694 ns). The flops' own latest branch did not grow. Behind
the shared point it is 1.614 ns in release 1.4 and 1.595 ns in release 1.5.

Change for the next re-spin
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The long-window derivative carries both changes (section Clocks of the
derivative). In the base product the top takes the first with release 1.8's
new layout of the top, because a diode placed below the macro left the
Metal2 at its pin unguarded (the antenna check found a ratio of 231.6 against
200 at a power SRAM address pin, runs/release_1_8.rst). The base lane keeps
release 1.5's layout, so the second waits for the next re-spin of the lane:

* Put each SRAM input's antenna diode beside its pin, on the side that
  ``signal_pin_side`` in flow/lib.tcl finds, and legalize it there. This
  serves every input of the two spine SRAMs, not only the clock.
* In the lane's clock script, after the tree, put each SRAM ``clk_lane`` pin
  behind one ``sg13g2_buf_1`` at the pin, as is done for the window read
  register, so that no SRAM clock arrives before the lane's flops.

``make skew-estimate`` applies both to a copy of release 1.5's layout in
memory (scripts/skew_estimate_top.tcl and scripts/skew_estimate_lane.tcl) and
traces it again. ``make skew-estimate SKEW_CORNER=fast SKEW_OUT=build/skew/fast``
gives the hold slack at the fast corner. Slacks are at the fast grade.

.. list-table:: Estimates on release 1.5's layout
   :header-rows: 1

   * - Change
     - Insertion
     - Skew
     - Effect on the SRAM paths
   * - none
     - 4.271 to 4.774
     - 0.504
     -
   * - top diodes beside the pins
     - 4.271 to 4.694
     - 0.423
     - residual SRAM clock 4.588 ns, reference 4.643 ns. Setup slack of the
       paths into the residual SRAM falls from 2.135 to 1.830 ns, hold at the
       fast corner rises from 0.174 to 0.282 ns
   * - lane SRAM clocks behind one buffer
     - 4.348 to 4.774
     - 0.427
     - window read clock 0.957 ns, snapshot 0.983 ns. Setup slack of the paths
       launched by the window SRAM falls from 0.273 to 0.192 ns (release 1.4
       had 0.197 ns), hold at the fast corner of the paths into the snapshot
       SRAM from 0.097 to 0.062 ns
   * - both
     - 4.348 to 4.694
     - 0.346
     -

These figures are estimates. The top's estimate times the two SRAM leaf nets
without wire, so it leaves out the 28 um and 112 um (in half perimeter) that
remain from each leaf buffer to its pin, and it does not legalize the moved
diodes. The lane's estimate adds the buffer without a wire. A re-spin builds
both trees again, so its leaves and depths will differ from these. The hold
slack into the snapshot SRAM ends below the flow's hold margin of 0.1 ns, so
hold repair will add to those paths at the re-spin. Neither estimate was
signed off, and the mean arrival at the lanes' port registers, which sets the
trunk, was not estimated again.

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
     - Left inside, fast grade
     - Path before the derate, fast grade
   * - lane samples in
     - ``clk_dsp``, 8.6805 ns
     - 3.5 ns
     - 4.920 ns
     - 4.686 ns
     - 3.985 ns
     - 3.795 ns
   * - lane residuals out
     - ``clk_dsp``, 8.6805 ns
     - 4.3 ns
     - 4.120 ns
     - 3.924 ns
     - 3.185 ns
     - 3.033 ns
   * - reference in
     - ``clk_ref``, 26.041 ns
     - 11 ns
     - 14.260 ns
     - 13.581 ns
     - 11.454 ns
     - 10.908 ns
   * - APB in and out
     - ``pclk``, 20 ns
     - 9 ns
     - 10.400 ns
     - 9.905 ns
     - 10.400 ns
     - 9.905 ns

The lane's constraints carry these budgets to its own pins. The west pins are
wired to the top's west ports 20 um away, so their budgets grow by 0.15 ns for
the top's port buffer and wire and by 0.25 ns for the offset between the
lane's mean clock arrival and the top's. A spine path leaves the lane's east
edge for the register in the segment opposite. Outside the lane it spends 0.5
ns in the spine register, up to 1.5 ns on a buffered route of
1,000 um along the spine, 0.7 ns of skew between the levels and 2.2 ns in the
spine's logic, 4.9 ns in all. These outside figures are the neighbours' and
the spine's own delays, so they stay in nanoseconds at both grades, and the
lane keeps less of the fast grade's shorter period.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Clock
     - Outside the lane
     - Left inside
     - Path before the derate
     - Left inside, fast grade
     - Path before the derate, fast grade
   * - ``in_*``
     - ``clk_lane``
     - 3.9 ns
     - 4.520 ns
     - 4.305 ns
     - 3.585 ns
     - 3.414 ns
   * - ``out_*``
     - ``clk_lane``
     - 4.7 ns
     - 3.720 ns
     - 3.543 ns
     - 2.784 ns
     - 2.652 ns
   * - spine ports (``loop_*``, ``cfg_*``, ``snap_*``, ``corr_*``,
       ``stat_*``, ``frame_start``)
     - ``clk_lane``
     - 4.9 ns
     - 3.520 ns
     - 3.352 ns
     - 2.584 ns
     - 2.461 ns
   * - ``ref_*``, ``rst_ref_n``
     - ``clk_ref``
     - 13.0 ns
     - 12.260 ns
     - 11.676 ns
     - 9.454 ns
     - 9.003 ns

The crossing bounds and the reset spreads are one period of the receiving
clock, so they follow the grade.

.. list-table::
   :header-rows: 1

   * - Bound
     - Base grade
     - Fast grade
   * - ``clk_ref`` to ``clk_dsp`` (Gray slot count), ``pclk`` to ``clk_dsp``
       (held request and settings)
     - 8.6805 ns
     - 7.7160 ns
   * - ``clk_dsp`` to ``pclk`` (response)
     - 20.0 ns
     - 20.0 ns
   * - spread of ``rst_dsp_n`` and ``rst_lane_n``, and of ``scan_en`` in the
       layout
     - 8.6805 ns
     - 7.7160 ns
   * - spread of ``rst_ref_n``
     - 26.041 ns
     - 23.148 ns
   * - spread of ``presetn``
     - 20.0 ns
     - 20.0 ns

Spare cells
-----------

From release 1.4 both levels carry spare cells in their base layers, for
metal-only changes after tape-out: a fix then cuts only metal and via masks
again and connects spares, which carry no function until an ECO connects
them. ``flow/spares.tcl``, which both levels' setup reads, puts them in after
global placement.

A cluster holds two ``sg13g2_sdfrbp_1``, one ``sg13g2_mux2_1``, two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_and2_1``, ``sg13g2_or2_1`` and ``sg13g2_buf_4``, two
``sg13g2_antennanp`` and five ``sg13g2_tielo``: 23 cells in two rows,
323.0 um2. Its 40 inputs, the flops' ``CLK`` and ``RESET_B`` among them, are
tied low, at most eight to a tie cell (the kit's fanout limit), so each spare
flop is held in reset and its output is a known 0. Outputs stay open. Spares
are on no clock tree, reset tree or scan chain, so they draw leakage alone,
and every spare and tie net is dont_touch.

Clusters stand at the points of a grid over the region that the placed
standard cells occupy: the region is split into tiles of about 200 um and a
cluster goes on legal sites at the middle of each tile, or within a quarter
pitch of it, wherever its two rows exist whole and lie at least 20 um from a
macro and clear of every placement blockage (halos, channels, the lanes'
edge bands). They are then FIXED, and detailed placement legalizes the other
cells around them. Names follow the grid, ``spare_rRRcCC_CELL_N`` for a cell
and ``spare_rRRcCC_tie_N`` for a tie net, and ``reports/spares.tsv`` records
each spare as placed. After every later stage the flow checks each spare
against that record: in place, of the same master, FIXED, and, while free,
with every input on its cluster's tie nets and no output connected. A spare
is free while every input is still tied; an ECO that uses one writes
``reports/spares_used.tsv``, the map from each used spare to the RTL signal
it now carries, which the checks and the equivalence proof read.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Cells
     - Area (um2)
     - Farthest register from a cluster's middle
   * - lane
     - 6 x 5 tiles of 199.1 x 190.2 um over (7.66, 10.26) to
       (1,202.42, 961.11) um; 2 points under the SRAMs left out
     - 28
     - 644
     - 9,043 (0.68% of the core)
     - 137.1 um, of 3,167 registers
   * - top
     - 8 x 23 tiles of 196.6 x 196.1 um over the whole die; the 141 points
       over the lanes, channels and SRAMs left out, so two columns along the
       spine remain
     - 43
     - 989
     - 13,887
     - 165.2 um, of 3,355 registers

The figures are from the flow's logs of the release 1.5 build
(``build/flow/LEVEL/logs/4_place.log``); the lane's smaller outline holds
three more clusters than release 1.4's 25, because fewer grid points fall
under its SRAMs. Why they suffice: every register lies within about 170 um
of a cluster, so a changed register's logic can be built from the nearest
cluster, and a long new net can be repeated by the buffers of the clusters
along its route, one at least every 210 um in either direction. Release
1.4.1 used 13 spares of five lane clusters (runs/eco_1_4_1.rst), and
runs/spares/pcc_lane.tsv maps release 1.5's lane spares.

Starting a metal-only change of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 on, a metal-only change of the lane starts from the routed
lane of the release whose masks were cut, and connects only its spares. The
release commit holds what you need, and make rebuilds the database from it:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/flow/pcc_lane/6_final.odb``
     - the routed lane, rebuilt by ``make route-pcc_lane gds-pcc_lane``
   * - ``runs/spares/pcc_lane.tsv``
     - every spare of the released lane with its cell, cluster, place
       (lower left corner, um), orientation and state, written by
       ``make spare-map`` from the flow's spare record
   * - ``runs/base_layers/pcc_lane.txt``
     - the base-layer digest of the released lane's GDS
   * - ``flow/pcc_lane/eco.tcl``
     - the lane's ECO file, which applies an edit file to the routed lane
   * - ``flow/pcc_lane/eco_plan.tcl``
     - the read-first report

Check out the release commit and build the lane. Before you edit, make sure
that the rebuilt lane is the one on the masks.
``make check-base-layers BASE_LAYERS_LEVELS=pcc_lane`` must pass, and
``make spare-map`` must leave ``runs/spares/pcc_lane.tsv`` as committed.

Then read the layout around the change. ``make eco-read-first`` lists every
cluster with its count of free spares. Name instances in ``ECO_NEAR`` to get
the three clusters nearest each of them with their free and used spares,
clock nets in ``ECO_CLOCK_NETS`` to get the leaf nets below each with their
loads against the kit's fanout limit of 8, and pins in ``ECO_PINS`` to get
their setup and hold slack with the flow's extraction, for example::

   make eco-read-first ECO_NEAR=output5487 ECO_PINS=output5487/A

Write the change as an edit file in ``eco/``. It is Tcl, and the ECO file
collects its calls, checks them all against the start and only then applies
them in order:

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``use_spare NAME SIGNAL``
     - takes a spare for the RTL signal that it will carry. The spare must
       exist and be free, with every input on its own cluster's tie nets.
   * - ``new_net LABEL``
     - makes the net ``eco_LABEL``
   * - ``rewire INST PIN NET``
     - moves a signal pin onto a net of the start or a new one. A spare's
       pins move only after its ``use_spare``.
   * - ``net_of INST PIN``, ``port_driver PORT``
     - return the net on a pin and the cell that drives a port, in the start
   * - ``nearest_free_spare MASTER INST``
     - returns the nearest free spare of that master that the file has not
       taken yet
   * - ``used_spares``
     - returns the spares that earlier ECOs used

Run it with ``make eco-lane ECO_EDITS=eco/FILE.tcl``. A call that fails its
check stops the run with an ``ECO fault`` line each, and nothing is edited.
Otherwise the ECO connects the spares and pins as listed, with no cell
added, removed, resized or moved, destroys the wires of the nets it touched
and routes those again incrementally. Every other net is held while the
router works, because a free router also tidies wires of untouched nets. The
run fails on any router or antenna violation left (give a long new net a
spare diode then). It writes ``6_final.odb``, ``.def``, ``.v`` and ``.gds``
into ``build/flow/pcc_lane_eco/``, with these reports:

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``reports/spares_used.tsv``
     - the map from every used spare to its RTL signal, earlier ECOs' first,
       which the floorplan and scan checks and the equivalence proof read
   * - ``reports/eco_edits.tsv``
     - every pin moved, with its net before and after
   * - ``reports/eco_nets.txt``
     - the nets touched, the only ones routed again
   * - ``reports/scan_chains.txt``
     - the chains traced again after the edit
   * - ``reports/6_eco_timing.txt``
     - the worst paths at both corners. The log gives the worst setup and
       hold slack before and after the edit.

``make eco-lane-check ECO_EDITS=eco/FILE.tcl`` then holds the ECO lane to
its start. ``scripts/check_eco.py`` compares the two DEF files: outline,
rows, ports and supply nets unchanged, no cell added, removed, resized or
moved, no net routed again but those touched, every moved pin as the edit
log gives it, and the spares wired anew exactly those new in the map. The
ECO lane's GDS must equal the committed digest in every base layer, and the
floorplan and scan check must pass it with its map.

The change itself then goes on as release 1.4.1's did: RTL and model
patches in ``eco/``, a proof of the ECO netlist against the patched RTL with
the map, and sign-off configurations of its own with the lane's limits, a
``[frozen]`` table of the start and their own targets. Once it is released,
``make spare-map SPARE_MAP_DIR=build/flow/pcc_lane_eco ECO_EDITS=eco/FILE.tcl``
writes the map with its used spares. A later change starts from that lane
with ``ECO_START=build/flow/pcc_lane_eco/6_final.odb`` and a folder of its
own in ``ECO_LANE``.

``make eco-lane-case``, which ``make signoff`` runs, shows the ECO file at
work on the routed lane. ``tests/cases/eco_lane_repeat.tcl`` repeats the net
into the port buffer of ``stat_idle`` through the two ``sg13g2_inv_1`` of
the nearest cluster, so the function stays the same. The comparison with the
start must pass, the base layers must equal the start's own digest, and the
floorplan and scan check must pass. The comparison must then fail a copy of
the ECO's DEF with a wider die, a moved register, an untouched net's wire
shifted and a free spare's input moved to another tie net
(``tests/cases/eco_def_faults.py``), and the ECO must refuse
``tests/cases/eco_lane_bad.tcl`` on the case's database, which takes a spare
that the case used and names one off the grid. On the lane built from
commit 72c53cc with this ECO file, the case used 2 spares of cluster
``r02c05``, touched and routed again 5 nets (the source net, the two new
nets and two tie nets), kept all 35 base layers, and took about 70 s
(runs/eco_lane_file.rst).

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
     - spine straps
   * - top
     - TopMetal1
     - vertical
     - 2.2
     - 18.9, over the spine SRAMs only
     - cross the upright SRAMs' Metal4 supply pins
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
leaves at least one strap wholly over each band, and so does the TopMetal1
pitch of 18.9 um over an upright SRAM in the spine. The floorplan check
finds a strap via on every SRAM supply pin shape at both levels.

The static IR-drop limit of 3% is shared out between the levels, because their
drops add. The limits are shares of the supply at the corner where the drop
is analysed. Sign-off analyses it at the typical corner, and the figures in
millivolts below are at its 1.20 V. At the slow corner's 1.08 V the same
shares are 21.6, 10.8 and 32.4 mV.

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
1 on ``pclk``. The routed layouts of release 1.5 (the flow's chain report of
each level in the release run) give each lane 1,029, 1,028 and 1,028 flops on
its ``clk_lane`` chains and 34 on its ``clk_ref`` chain, and the top 1,415 on
each ``clk_dsp`` chain, 104 on its ``clk_ref`` chain and 335 on its ``pclk``
chain. The longest chain sets the shift of a pattern at 1,415 cycles, 56.6 us
at 25 MHz. The
flops behind register clock gates stay in their chains, because ``scan_en``
opens every register gate during a shift.

When ``test_mode`` is 1 the lane clock gates are held open, every reset
synchronizer is bypassed and ``rst_lane_n`` is ``rst_dsp_n``, so that the
reset ports reach every flop and no scan flop can reset another during a
shift. The ``shift`` mode is timed with every clock at 25 MHz and
``test_mode`` and ``scan_en`` at 1.
