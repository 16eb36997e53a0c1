Lane placement density
======================

The routed lane's cells gather in the middle band between the two SRAMs and
leave the corners west of the SRAMs nearly empty, at a global placement
density of 0.60 over a core that the cells fill to about 50% at global
placement. The question was whether the crowding comes from the density
setting alone and costs wire length, hold repair or IR drop.

Two lanes were built from the same floorplan database (commit ad85224, lane
1,262.88 x 1,190.70 um), with the flow's stages run one after another on four
threads and ``place_density`` set to 0.60 and to 0.53 in a copy of
``flow/pcc_lane/setup.tcl``. At 0.53 the placer spreads the cells almost
evenly over the rows. The drop is the layout tool's own static analysis of the
routed lane at the typical corner, fed from every strap, the same for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.53
   * - wire length at global placement (HPWL)
     - 1,267,132 um
     - 1,336,196 um (+5.4%)
   * - routed wire length
     - 1,461,829 um
     - 1,554,753 um (+6.4%)
   * - hold buffers, every repair step
     - 105
     - 138
   * - cell area, routed
     - 531,293 um2 (51.9%)
     - 531,810 um2 (52.0%)
   * - setup slack, routed (flow's estimate)
     - +0.91 ns
     - +0.76 ns
   * - worst static drop, VDD and VSS
     - 0.63% and 0.40%
     - 0.79% and 0.85%

Spreading the cells made every figure worse. The lane's signal pins and the
SRAMs' pin edges all lie in the middle band, so the datapath runs east to
west through that band and nothing connects to the corners. The density of
0.60 stays, and the floorplan description gives the reason.

Only one pair of settings was run, at one floorplan. The drop figures are the
flow's estimate, not sign-off's. On the layout at 0.60, which is the one that
sign-off signed, the flow's analysis reads about ten times sign-off's drop
(0.63% against 0.063% on VDD). Its power and its feeding of the grid were not
compared with sign-off's, so only the comparison between the two runs carries
weight.
