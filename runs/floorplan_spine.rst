Top SRAMs in the spine
======================

The first outline had its two power SRAMs in a strip below lane 3, which made
the die 3.83 times as tall as wide and put the SRAMs about 2.7 mm from the
middle of the spine. The lane was made 1,262.88 um wide and 1,190.70 um tall
at the same core area and the spine 320.16 um wide, which gives a die of
1,623.36 x 4,864.86 um (3.00:1), and the SRAMs were moved into the spine.
Every run below is ``make top`` on eight threads, judged at global route.

North-south traffic
-------------------

``scripts/spine_traffic.tcl`` counts, at cuts across the spine 10 um apart,
the nets whose global-route guides on Metal2, Metal4 and TopMetal1 cross the
cut, and the tracks left there after the router's adjustments and the
macros' blockages. The table gives the largest count in bands of 200 um, from
north to south, for the layout with the SRAMs in the strip, whose spine is
free over its full height (``make SPINE_SRAMS=strip``, commit c0b7dd8), and for
the layout as built (commit ad85224). The strip layout is 180 um taller, so
its bands are named by what lies west of them.

.. list-table::
   :header-rows: 1

   * - West of the band
     - Strip: nets of 1,475 tracks
     - As built: nets of tracks
     - As built: SRAM
   * - lane 0, north end (window SRAM)
     - 48 to 158
     - 53 to 438 of 1,473
     -
   * - lane 0, east pins
     - 315 to 577
     - 473 to 617 of 1,473
     -
   * - lane 0 south end, lane 1 north end
     - 577 to 636
     - 664 to 757 of 1,003
     - residual
   * - lane 1, east pins
     - 705 to 987
     - 732 to 893 of 1,473
     -
   * - lane 2, east pins
     - 889 to 1,007
     - 816 to 937 of 1,473
     -
   * - lane 2 south end, lane 3 north end
     - 829 to 866
     - 626 to 690 of 1,003
     - reference
   * - lane 3, east pins and south end
     - 399 to 661
     - 164 to 586 of 1,473
     -

The spine carries the fewest nets at its north end, which only the reference
input feeds, and the most over the middle and the south half, where the loop,
the register file and the bridge reach every lane.

Places tried
------------

An upright SRAM takes a third of the spine's vertical tracks over its height,
so only places that face no lane's east pins were tried: the gaps between the
pins of two neighbouring lanes (505 um, for an SRAM of 436.8 um with its
halos) and the two ends of the spine. The lane was 1,262.40 um wide in the
first runs. Overflow is in routing cells of 7.2 um after the first global
route, and the demand is the router's total over every layer.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs
     - Channels
     - Overflow
     - Demand
     - Slack after the tree
   * - a, lane 1,262.40 um
     - gap 0-1, gap 2-3
     - open
     - 0
     - 482,256
     - +0.75 / +0.10 ns
   * - b, lane 1,262.40 um
     - north end, south end
     - open
     - 21 cells, at the mouth of the channel between lanes 2 and 3
     - 508,202
     - +0.85 / +0.10 ns
   * - c, lane 1,262.40 um
     - north end, gap 0-1
     - open
     - 4 cells, same place
     - 485,709
     - +0.90 / +0.10 ns
   * - c2, lane 1,262.40 um
     - north end, gap 0-1
     - kept clear
     - 2 cells, beside the SRAM in gap 0-1
     - 487,199
     - +0.90 / +0.10 ns
   * - d, lane 1,262.88 um, die rounded to whole sites
     - gap 0-1, gap 2-3
     - open
     - 15 cells, at the mouths of the channels between lanes 0 and 1 and
       lanes 1 and 2
     -
     -
   * - as built, commit ad85224
     - gap 0-1, gap 2-3
     - kept clear
     - 0
     - 503,310
     - +0.77 / +0.10 ns (routed)

Runs b and c put the SRAMs where the traffic is least. In b the power unit
stays near the middle of the spine, between its two SRAMs, so both SRAM buses
run over 2 mm, and the demand rose by 5%. In c the power unit, both SRAMs and
their buses crowd the north half. In both, and in d, the overflow was at the
mouths of the channels between lanes, where the placer had put spine logic
(the bridge, the loop and the reference input) into the channels' rows, up to
130 um deep, and the routing cells at the lanes' corners have few tracks. The
fix was a partial placement blockage at 20% over each channel. With the
channels kept clear, c still ran two tracks short beside its SRAM in gap 0-1,
where the power unit's buses met the lanes' traffic. The gaps between lanes 0
and 1 and between lanes 2 and 3 routed with no overflow in a and as built.

Run d also showed how little margin the open channels left: the die, one site
narrower after a rounding error was removed, overflowed 15 cells where a had
none.

What was not run
----------------

Runs b, c and c2 were not routed in detail, and sign-off was run only on the
layout as built. The placement of the power unit was read from the placed
database (its cells' centre lies at y = 3,240 um as built), not steered.
