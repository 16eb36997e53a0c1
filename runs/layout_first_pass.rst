First pass through the layout
=============================

Both levels were taken from synthesis to GDS at commit 2c50c49 with 16 taps,
in a clean build folder (``make flow``, 13 minutes on eight threads). Slacks
in this record are the layout tool's own, over the slow and fast corners with
its extraction. Sign-off's figures are in its own records.

Placement
---------

Timing repair at placement (after design repair, with scan flops, clock
gates, derates and uncertainty in) mended the top's -0.80 ns path of the
first placement, which was load and wire, not logic depth. Placed setup
slack is now +0.87 ns in the lane and +1.02 ns at the top with ideal clocks.
The reset and scan enable nets got buffer trees in place of the chains of
repair buffers.

Spine SRAMs
-----------

With the spine SRAMs upright (R270, pins facing west into the spine) global
routing ran 335 tracks short across the north edge of the SRAM opposite lane
2, where 876 nets met 541 tracks. Both SRAMs were moved to the fallback of
the plan, a strip below lane 3 with their pins facing north (MX), which
routes. The die grew to 1,440 x 5,515 um. ``SPINE_SRAMS=spine`` keeps the
upright variant for comparison.

Clock trees and routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Limit
     - Measured
   * - lane's share of the insertion delay
     - at most 3.0 ns
     - 0.813 to 0.954 ns
   * - ``clk_dsp`` insertion to every flop and SRAM, lanes included
     - at most 5.1 ns
     - 4.405 to 4.715 ns
   * - mean insertion at the lanes' port registers
     - at least 4.4 ns
     - 4.557 ns
   * - skew within ``clk_dsp``, ``clk_ref``, ``pclk``
     - at most 0.7 ns
     - 0.310, 0.188, 0.031 ns
   * - latency and slew at each ``clk_lane`` pin
     - slew at most 0.150 ns
     - 3.680 to 3.761 ns, 0.076 to 0.084 ns
   * - ``clk_dsp`` insertion, fast corner
     -
     - 1.888 to 2.051 ns, skew 0.162 ns
   * - lane utilization at global placement, routed
     - 52%
     - 50.27%, 52.01%

``make measure-clocks`` and ``make measure-utilization`` made these figures
on the layout that sign-off judged. Before they were taken, the lane's
steps from synthesis to the clock tree were run again from the committed
files with eight threads and gave the same clock tree database, so the
routed DEF stayed the one that sign-off read. A first reading of this table came from an
earlier build folder that was not kept (its lane had 35,605 cells against
36,141 now) and is replaced here. Each script fails on its planted case in
tests/cases/. Global routing left 2 tracks of overflow in the lane and 3 at the top
before repair, and none after. Detailed routing left no router DRC at
either level.

Since commit c0b7dd8 the SRAMs stand upright in the spine by default, in the
gaps between the lanes' east pins (floorplan_spine.rst), and the strip is
built with ``make SPINE_SRAMS=strip``.
