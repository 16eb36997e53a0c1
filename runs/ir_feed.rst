Static drop from real feed points
=================================

Release 1.0 judged static drop with each grid fed over all its top straps,
sign-off's default: every TopMetal2 strap at the top and every TopMetal1 pin
in the lane. That held every node within about 1 mV of the supply and said
nothing about where the chip's current enters. The lane is really fed only at
the vias by which the top joins its TopMetal2 straps to the lane's TopMetal1
pins, and the top only where the chip reaches its straps.

Feed points
-----------

scripts/lane_feed.tcl finds, for each lane instance in the routed top, the
overlaps of each net's TopMetal2 straps with the lane's TopMetal1 pins of the
same net, keeps those with a via, and turns their centres into the lane's
coordinates. A second session checks every point on the lane's own
TopMetal1 wires. All four lanes get 240 ``VDD`` and 272 ``VSS`` points. Lanes
0 to 2 get the same points, because their pitch of 1,209.60 um is 16 strap
pitches, and lane 3 sits 3.78 um lower on the strap grid. The script takes
the lane with the fewest points and, among equals, the one whose pins reach
farthest from a feed point::

    u_lane0: 512 points, farthest 72.690 um along a pin from a feed point, the same as u_lane1, u_lane2
    u_lane3: 512 points, farthest 68.910 um along a pin from a feed point
    taking the points of u_lane0
    PASS lane_feed: 512 points in build/power/pcc_lane.feed.toml lie on their net's wires

scripts/top_feed.tcl writes three feeds for the top. The signed-off one is a
bump array at 200 um, 8 columns by 24 rows with ``VDD`` and ``VSS``
alternating, each bump on the nearest strap of its net (at most 37.73 um
away). The second feeds both ends of every strap, which is what a supply ring
on the west and east edges gives, since the straps run east to west and meet
no north or south edge. The third feeds each net along its northernmost and
southernmost strap alone, the case of a grid that reaches only the north and
south edges. The top's configuration takes each file by ``[vars] feed``
(``bumps`` by default, ``-D feed=edge``, ``-D feed=north_south``).

Results
-------

The figures are those of the release run of release 1.0.1: sign-off's ir
check in the whole sign-off of each level, with the lane fed from its points
and the top from the bumps, and ``make ir-feed-edge`` (strap ends) within the
same ``make signoff``. ``make ir-feed-north-south`` was run on the same
layout. Each is static, at the typical corner, with the power of the
sustained workload (a lane 28.21 mW, the block 143.2 mW).

.. list-table::
   :header-rows: 1

   * - Level, rail
     - All straps (release 1.0)
     - Feed points
     - Limit
   * - lane, ``VDD``
     - 0.063%
     - 0.064% (0.77 mV)
     - 2.0%
   * - lane, ``VSS``
     - 0.050%
     - 0.052% (0.62 mV)
     - 2.0%
   * - top, ``VDD``
     - 0.086%
     - bumps 0.159% (1.90 mV), strap ends 0.199% (2.39 mV)
     - 1.0%
   * - top, ``VSS``
     - 0.086%
     - bumps 0.150% (1.80 mV), strap ends 0.181% (2.17 mV)
     - 1.0%
   * - lane and top, ``VDD``
     - 0.149%
     - 0.223% with bumps, 0.263% with strap ends
     - 3%
   * - lane and top, ``VSS``
     - 0.136%
     - 0.202% with bumps, 0.233% with strap ends
     - 3%

The lines of the reports::

    lane         drop/VDD 0.063833 % (at most 2), 0.766 mV at clkbuf_3_1_0_clk_lane (500.4, 669.567)
    lane         drop/VSS 0.0515 % (at most 2), 0.618 mV at clkbuf_3_1_0_clk_lane (500.4, 672.45)
    top, bumps   drop/VDD 0.15858 % (at most 1), 1.9 mV at u_lane2 (646.24, 1827.72)
    top, bumps   drop/VSS 0.15025 % (at most 1), 1.8 mV at u_lane2 (646.24, 1827.5)
    strap ends   drop/VDD 0.19933 % (at most 1), 2.39 mV at u_lane2 (646.24, 1827.72)
    strap ends   drop/VSS 0.18108 % (at most 1), 2.17 mV at u_lane3 (646.24, 614.117)

Each share holds with a wide margin, so no change to either grid was needed.
The lane barely moves, because a via every 75.6 um on straps 75.6 um apart
feeds it almost as well as the whole straps do, and its worst drop stays at
the same clock buffer. At the top the worst node is a lane's supply pin in
the middle of the lane's west half, farthest along the TopMetal2 straps from
both the strap ends and the spine. The strap ends are the worst feed that the
block accepts, since every strap is then fed only from the die's west and
east edges, 1.6 mm apart.

A further run fed each net only along its outermost strap at the north and
south edges, 40 points a net 75.6 um apart
(signoff/tridymite_pcc.feed_north_south.toml). These figures are release
1.0.1's, on its die of 1,623.36 x 4,864.86 um::

    north, south drop/VDD 11.703 % (at most 1), 140 mV at u_lane1 (646.24, 3037.32)
    north, south drop/VSS 7.6982 % (at most 1), 92.4 mV at u_lane1 (646.24, 3037.1)

The lanes' current must then cross up to 2.4 mm of the die through the
spine's TopMetal1 straps, because the TopMetal2 straps run east to west and
meet neither edge. No repair of this grid short of straps that run north to
south over the lanes would serve such a feed, so the integration notes rule
it out and require every strap to be joined at both ends or from bumps.

The same feed was run again in release 1.3 (``make ir-feed-north-south``) on
the top that the flow built at commit d50b9fb, whose grid, outline
(1,623.36 x 4,653.18 um) and supply straps are those of the release; the
release's later change added only antenna diodes::

    north, south drop/VDD 8.0727 % (at most 1), 96.9 mV at u_lane1 (646.24, 2905.02)
    north, south drop/VSS 5.8333 % (at most 1), 70 mV at u_lane1 (646.24, 2904.8)

The drop falls from 11.7% to 8.1%, which is still eight times the top's
1.0% share, so the feed stays ruled out. The run was made at the base
grade's activity, since the feed configuration includes the base limits.

Runs
----

``make signoff`` runs the lane and the top with their committed feeds and
``make ir-feed-edge`` (build/signoff-ir-edge). ``make ir-feed-lane``,
``ir-feed-bumps`` and ``ir-feed-north-south`` run the drop check alone into
build/signoff-ir-lane, build/signoff-ir-bumps and
build/signoff-ir-north-south. Each such run takes about four minutes on
four threads. ``make check-feed-case`` moves one lane point 10 um off its
strap and was seen to fail on it (``FAIL lane_feed: 1 of 512 points ... lie
off their net's wires``), and ``make check-feed`` was seen to fail on a
committed lane file with that point changed.

Earlier runs of the drop check alone, while the feed files were written,
gave 0.134% and 0.094% at the top with the bumps. They ran while the
lane's whole sign-off, whose power the top's check takes for each lane, was
being run again, so their figures are not used.

Not run or not checked
----------------------

The lane was not run with lane 3's points. The bumps are ideal points on the
strap centre lines, so the package, the bump and the chip's grid are left
out, and current density is not judged. Only the typical corner is run.
