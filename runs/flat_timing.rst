Flat timing across the hierarchy
================================

The top was timed with its four lanes flat, in a session for each mode and
corner, by ``make check-flat-timing`` (scripts/flat_timing.tcl). Each session
links sign-off's netlist of the top over sign-off's netlist of the lane, reads
the top's SPEF and the lane's SPEF once under each of ``u_lane0`` to
``u_lane3``, and times the mode's SDC with propagated clocks. Every loaded
driver carried parasitics.

Release 1.0
-----------

The inputs were the outputs of the whole sign-off runs of release 1.0
(``make signoff SIGNOFF_OPTIONS=--release`` in a clean checkout of commit
95f4129, runs/release_1_0.rst).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - func, slow
     - +0.653
     - +0.234
   * - func, fast
     - +3.281
     - +0.053
   * - shift, slow
     - +18.716
     - +0.234
   * - shift, fast
     - +24.811
     - +0.053

The worst setup path at the slow corner is in the top, inside lane 1's
correlator, and equals the top's sign-off figure (+0.654 ns). The worst hold
path at the fast corner enters lane 0 from ``lane0_in_data[14]`` (+0.053 ns),
34 ps below the top's sign-off figure of +0.087 ns, which reads the lane's
timing view and the top's mean clock arrival. The flat session sees the lane's
own clock arrival at that register, so this is the figure that bounds the
west ports' hold. Inside the lanes the worst hold path at the slow corner is
the snapshot SRAM's write data (+0.234 ns).

The bad case cuts ``clk_dsp`` from 8.6805 to 7.1805 ns, and its slow session
failed with -0.847 ns of setup slack (``make check-flat-timing-case``), as it
must. The case had cut the period to 8.1805 ns before. On the layout of the
3:1 outline, with 0.653 ns of setup slack, that cut still passed (+0.153 ns),
so the check was not seen to fail, and the cut was made 1.5 ns.

First layout
------------

On the first signed-off layout (commit 2c50c49, the outline of
1,440.48 x 5,515.02 um) the same check gave +0.253 ns of setup and +0.054 ns
of hold, both equal to the top's sign-off figures, and the cut of 0.5 ns
failed at -0.247 ns.

Lines from the logs of release 1.0 are in excerpts/flat_timing.txt.
