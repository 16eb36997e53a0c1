Synthesis at 16, 24 and 25 taps
===============================

The lane was synthesized at 16, 24 and 25 taps (``make synth-taps``) and the
top once, at the slow corner with the layout's LEF, registers kept, at commit
5901c24. The counts by module are in ``excerpts/synthesis_*.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - TAPS
     - Cells
     - Cell area (um2)
     - ``pcc_lms`` cells
   * - lane
     - 16
     - 32,225
     - 443,006
     - 20,253
   * - lane
     - 24
     - 33,694
     - 464,996
     - 21,709
   * - lane
     - 25
     - 42,332
     - 576,780
     - 30,263
   * - top (lanes as black boxes)
     - any
     - 28,937
     - 420,251
     -

From 16 to 24 taps only storage changes, 184 cells a tap. At 25 taps a third
multiply-accumulate pair in each of the replica and the update adds 8,638
cells, as review finding R10 expected. The estimator alone is 22,871 cells,
of which the eleven multipliers take about 1,000 each, since the kit has no
full-adder cell.

The synthesized total is 4 x 32,225 + 28,937 = 157,837 cells at 16 taps and
163,713 at 24, against the planned 84,000. No tap count in the accepted range
comes near the plan, so ``TAPS`` is set to 16, the count nearest it, and the
planned size in the specification is corrected to the measured one. No logic
was added or cut for the count. Both levels stay inside the locked ceilings
with the allowance of sign-off's size check (1.5 x 36,000 for the lane and
1.5 x 24,000 for the top's own logic).

After the dead register was removed
-----------------------------------

Commit 6dc5052 removed the lane filter's ``pending`` register. ``make
synth-taps`` in a clean checkout of commit ca7ab6d, whose RTL is that of
release 1.0, gave these lane counts.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Cell area (um2)
   * - 16
     - 32,266
     - 443,394
   * - 24
     - 33,520
     - 462,122
   * - 25
     - 42,301
     - 575,793

Synthesis placed 41 more cells at 16 taps than before, although 24 flops
went. From 16 to 24 taps storage now adds 157 cells a tap, and the third
multiply-accumulate pair at 25 taps adds 8,781. The block is
4 x 32,266 + 28,937 = 158,001 cells at 16 taps.

