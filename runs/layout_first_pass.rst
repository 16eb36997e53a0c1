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
     - 0.773 to 0.860 ns
   * - ``clk_dsp`` insertion to every flop and SRAM, lanes included
     - at most 5.1 ns
     - 4.519 to 4.803 ns
   * - mean insertion at the lanes' port registers
     - at least 4.4 ns
     - 4.696 ns
   * - skew within ``clk_dsp``, ``clk_ref``, ``pclk``
     - at most 0.7 ns
     - 0.284, 0.135, 0.020 ns
   * - latency and slew at each ``clk_lane`` pin
     - slew at most 0.150 ns
     - 3.798 to 3.944 ns, 0.073 to 0.074 ns
   * - ``clk_dsp`` insertion, fast corner
     -
     - 1.932 to 2.060 ns, skew 0.128 ns
   * - lane utilization at global placement, routed
     - 52%
     - 50.27%, 51.75%

``make measure-clocks`` and ``make measure-utilization`` made these figures,
and each fails on its planted case in tests/cases/. The lane routed with no
overflow and no router DRC in 40 s. The top routed with two tracks of
overflow at the lane edges at global route and no router DRC.
