Runs
====

Each row is one run that decided something, failed runs too. WNS and TNS are
setup slack at the slow corner (1.08 V, 125 C) and hold the worst hold slack,
with OCV derates and uncertainty in. Up to placement the clocks are ideal;
from the clock tree on they are propagated, and a flow row gives the flow's
own estimate while a sign-off row gives sign-off's figure on extracted
parasitics over every mode and corner. A record with the paths, the diagnosis
and the fix is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synthesis, 16 taps
     - 5901c24
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 32,225
     - 443,006
     - synthesis_taps.rst
   * - synthesis, 24 taps
     - 5901c24
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 33,694
     - 464,996
     - synthesis_taps.rst
   * - synthesis, 25 taps
     - 5901c24
     - lane
     - synthesis
     -
     -
     -
     -
     -
     - 42,332
     - 576,780
     - synthesis_taps.rst
   * - synthesis
     - 5901c24
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 28,937
     - 420,251
     - synthesis_taps.rst
   * - first placement, 24 taps
     - 5901c24
     - lane
     - detailed placement
     - +0.83
     - 0.00
     - -0.51
     - 0.15 (global)
     - not run
     - 36,800
     - 538,987
     - first_placement.rst
   * - first placement
     - 5901c24
     - top
     - detailed placement
     - -0.80
     - -21.28
     - +0.42
     - 0.03 to 0.05 per segment
     - not run
     - 34,183
     - 521,279
     - first_placement.rst
   * - placement closure
     - 2c50c49
     - lane
     - detailed placement
     - +0.87
     - 0.00
     - -0.52 (ideal clocks)
     -
     -
     -
     -
     - layout_first_pass.rst
   * - placement closure
     - 2c50c49
     - top
     - detailed placement
     - +1.02
     - 0.00
     - +0.32 (ideal clocks)
     -
     -
     -
     -
     - layout_first_pass.rst
   * - spine SRAMs upright (R270)
     - 2c50c49
     - top
     - global route
     -
     -
     -
     - 335 tracks short over the SRAM opposite lane 2
     -
     -
     -
     - layout_first_pass.rst
   * - first routed layout, clean build
     - 2c50c49
     - lane
     - routed, GDS
     - +0.87
     - 0.00
     - +0.09
     - 0 after repair
     - 0 (router)
     - 36,141
     - 532,613
     - layout_first_pass.rst
   * - first routed layout, clean build
     - 2c50c49
     - top
     - routed, GDS
     - +0.85
     - 0.00
     - +0.06
     - 0 after repair
     - 0 (router)
     - 36,627
     - 555,283
     - layout_first_pass.rst
   * - whole sign-off, propagated clocks, extracted
     - 2c50c49
     - lane
     - sign-off
     - +0.785
     - 0.00
     - +0.075
     -
     - clean
     - 36,141
     - 532,613
     - excerpts/signoff_pcc_lane.txt
   * - whole sign-off, lanes by their views
     - 2c50c49
     - top
     - sign-off
     - +0.253
     - 0.00
     - +0.054
     -
     - clean
     - 36,627
     - 555,283
     - excerpts/signoff_tridymite_pcc.txt
   * - flat timing, top with four routed lanes
     - 2c50c49
     - block
     - sign-off's extraction
     - +0.253
     - 0.00
     - +0.054
     -
     -
     -
     -
     - flat_timing.rst
   * - spine SRAMs at gap 0-1 and gap 2-3 (a), lane 1,262.40 um
     - working tree before c0b7dd8
     - top
     - routed
     - +0.67
     - 0.00
     - +0.10
     - 0
     - 0 (router)
     - 35,725
     - 547,949
     - floorplan_spine.rst
   * - spine SRAMs at both ends (b), lane 1,262.40 um
     - working tree before c0b7dd8
     - top
     - global route
     - +0.85 (after the tree)
     - 0.00
     - +0.10
     - 21 cells
     - not run
     -
     -
     - floorplan_spine.rst
   * - spine SRAMs at the north end and gap 0-1 (c), lane 1,262.40 um
     - working tree before c0b7dd8
     - top
     - global route
     - +0.90 (after the tree)
     - 0.00
     - +0.10
     - 4 cells
     - not run
     -
     -
     - floorplan_spine.rst
   * - c with the channels kept clear (c2)
     - working tree before c0b7dd8
     - top
     - global route
     - +0.90 (after the tree)
     - 0.00
     - +0.10
     - 2 cells
     - not run
     -
     -
     - floorplan_spine.rst
   * - a with the die one site narrower, channels open (d)
     - working tree between c0b7dd8 and ad85224
     - top
     - global route
     -
     -
     -
     - 15 cells
     - not run
     -
     -
     - floorplan_spine.rst
   * - lane at placement density 0.60
     - ad85224
     - lane
     - routed
     - +0.91
     - 0.00
     - +0.09
     - 0
     - 0 (router)
     - 35,941
     - 531,293
     - lane_density.rst
   * - lane at placement density 0.53
     - ad85224
     - lane
     - routed
     - +0.76
     - 0.00
     - +0.09
     - 0
     - 0 (router)
     - 36,068
     - 531,810
     - lane_density.rst
   * - 3:1 outline, SRAMs in the spine, shift hold repair
     - ad85224
     - lane
     - routed, GDS
     - +0.91
     - 0.00
     - +0.09
     - 0
     - 0 (router)
     - 35,941
     - 531,293
     - floorplan_spine.rst
   * - 3:1 outline, SRAMs in the spine, shift hold repair
     - ad85224
     - top
     - routed, GDS
     - +0.77
     - 0.00
     - +0.10
     - 0
     - 0 (router)
     - 36,162
     - 551,002
     - floorplan_spine.rst
   * - timing sign-off before the shift hold stage
     - 7091796
     - top
     - sign-off, timing only
     -
     -
     - -0.063 (removal in shift, fast)
     -
     -
     -
     -
     - release_1_0.rst
   * - whole sign-off, layout built from 6dc5052
     - 6dc5052
     - lane
     - sign-off, FAIL on record only
     - +0.901
     - 0.00
     - +0.072
     -
     - clean
     - 35,941
     - 531,293
     - release_1_0.rst
   * - whole sign-off with --record, layout built from 6dc5052
     - 6dc5052
     - top
     - sign-off, FAIL on levels only
     - +0.654
     - 0.00
     - +0.087
     -
     - clean
     - 36,162
     - 551,002
     - release_1_0.rst
   * - release 1.0, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - 95f4129
     - lane
     - sign-off
     - +0.901
     - 0.00
     - +0.072
     - 0 (router)
     - clean
     - 35,941
     - 531,293
     - release_1_0.rst
   * - release 1.0, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - 95f4129
     - top
     - sign-off
     - +0.654
     - 0.00
     - +0.087
     - 0 (router)
     - clean
     - 36,162
     - 551,002
     - release_1_0.rst
   * - flat timing, top with four routed lanes
     - 95f4129
     - block
     - sign-off's extraction
     - +0.653
     - 0.00
     - +0.053
     -
     -
     -
     -
     - release_1_0.rst
   * - lane views at nominal RC against flat timing, release 1.0 layout
     - 14f3de9
     - block
     - comparison, 3,521 to 3,619 of about 3,900 slacks outside 5 ps
     -
     -
     - +0.053 flat, +0.087 by the views
     -
     -
     -
     -
     - view_timing.rst
   * - static drop, lane fed where the top's straps land, top from a 200 um bump array
     - ce1c946
     - both
     - sign-off ir
     -
     -
     -
     -
     -
     -
     -
     - ir_feed.rst
   * - static drop, top fed from the north and south edges alone
     - 758bda1
     - top
     - sign-off ir, FAIL 11.703% and 7.698%
     -
     -
     -
     -
     -
     -
     -
     - ir_feed.rst
   * - release 1.0.1, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - ce1c946
     - lane
     - sign-off
     - +0.901
     - 0.00
     - +0.072
     - 0 (router)
     - clean
     - 35,941
     - 531,293
     - release_1_0_1.rst
   * - release 1.0.1, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - ce1c946
     - top
     - sign-off
     - +0.931
     - 0.00
     - +0.062
     - 0 (router)
     - clean
     - 36,303
     - 556,293
     - release_1_0_1.rst
   * - flat timing, top with four routed lanes, and the views against it
     - ce1c946
     - block
     - sign-off's extraction, views within 4.2 ps
     - +0.900
     - 0.00
     - +0.061
     -
     -
     -
     -
     - release_1_0_1.rst
   * - release 1.1 ECO, first whole sign-off, registers plain flops
     - 3118cf6
     - top (ECO)
     - sign-off PASS; scan flush then failed on 2 flops without scan
     - +0.302
     - 0.00
     - +0.061
     - 0 (router)
     - clean
     -
     -
     - eco_1_1.rst
   * - release 1.1 ECO, registers in chain 17, whole sign-off
     - d59c6bf
     - top (ECO)
     - sign-off, FAIL on the 0.25 ns setup goal only
     - +0.223
     - 0.00
     - +0.061
     - 0 (router)
     - clean
     -
     -
     - eco_1_1.rst
   * - release 1.1, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - 0bf2d9e
     - top (ECO)
     - sign-off
     - +0.223
     - 0.00
     - +0.061
     - 0 (router)
     - clean
     -
     -
     - release_1_1.rst
   * - release 1.2 estimate of register clock gating from release 1.1's netlists and activity
     - 9aca29a
     - both
     - estimate
     -
     -
     -
     -
     -
     -
     -
     - power_recovery.rst
   * - lane with the RTL's first 42 register gates, release 1.1 outline, sign-off power
     - before 7ce143d
     - lane
     - routed; utilization 50.4%, power 22.65 mW over its 22.5 mW goal
     - +0.82 (flow)
     - 0.00
     - +0.09 (flow)
     - 0 (router)
     -
     -
     -
     - power_recovery.rst
   * - lane with 45 gates on the outline derived again, sign-off power
     - before 7ce143d
     - lane
     - routed; utilization 52.7%, power 21.83 mW
     - +0.95 (flow)
     - 0.00
     - +0.09 (flow)
     - 0 (router)
     -
     -
     -
     - power_recovery.rst
   * - first whole sign-off of the gated levels
     - before 7ce143d
     - both
     - lane PASS but its record; top FAIL on a lane gate's enable slew (2.56 ns against 2.51 ns); views 9 to 13 ps off flat timing
     - +0.885 lane, +0.991 top
     - 0.00
     - +0.086 lane, +0.090 top
     - 0 (router)
     - clean
     -
     -
     - power_recovery.rst
   * - whole sign-off with --record, clk_lane root beside its pin, gates at their flops' median
     - dfa5fb6
     - both
     - SIGNOFF PASS at both levels; 13 view points 5.8 to 7.4 ps pessimistic
     - +0.642 lane, +0.862 top
     - 0.00
     - +0.066 lane, +0.064 top
     - 0 (router)
     - clean
     -
     -
     - power_recovery.rst
   * - top rebuilt on the lane views bounded at 1.5 ns, figures renewed with --record
     - e2cc816
     - top
     - sign-off (size, placement, routing, power, slack); views within 4.0 ps
     - +0.296
     - 0.00
     - +0.056
     - 0 (router)
     -
     -
     -
     - power_recovery.rst
   * - release 1.2, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - dfa9a51
     - both
     - SIGNOFF PASS at both levels with the release bars
     - +0.642 lane, +0.296 top
     - 0.00
     - +0.066 lane, +0.056 top
     - 0 (router)
     - clean
     -
     -
     - release_1_2.rst
   * - release 1.2's routed layouts timed at the fast grade (sign-off
       timing)
     - 5b6d64e
     - both
     - sign-off timing, fast grade
     - -0.295 lane, -0.642 top
     - -2.263 lane, -1.489 top
     - +0.066 lane, +0.056 top
     -
     -
     -
     -
     - speed_grade.rst
   * - flow at the fast grade, release 1.2's RTL, the reset trees kept
       whole
     - 51bec7b and later, uncommitted flow changes
     - both
     - sign-off timing, fast grade
     - +0.109 lane (SRAM read), +0.430 top
     - 0.00
     - +0.075 lane, +0.084 top
     - 0
     - 0 (router)
     -
     -
     - speed_grade.rst
   * - flow with the read register under the SRAM's pins
     - uncommitted
     - lane
     - global route after repair
     -
     -
     -
     - 1 edge (LMS products, Metal2)
     -
     -
     -
     - speed_grade.rst
   * - the same with Metal2 kept at 60% for pin access
     - d50b9fb
     - lane
     - routed
     - +0.23 (flow)
     - 0.00
     - +0.09 (flow)
     - 0
     - 0 (router)
     -
     -
     - speed_grade.rst
   * - first whole sign-off at the fast grade's layout
     - d50b9fb
     - both
     - sign-off, base lane PASS; top antenna failed at three power SRAM
       address nets (ratios 240 to 247)
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
     - speed_grade.rst
   * - release 1.3, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - 0295316
     - both, both grades
     - SIGNOFF PASS in all four configurations with the release bars
     - +1.064 lane, +1.149 top (base); +0.128 lane, +0.213 top (fast)
     - 0.00
     - +0.081 lane, +0.004 top
     - 0 (router)
     - clean
     - 29,055 lane, 23,967 top (synthesized)
     -
     - release_1_3.rst
   * - release 1.4 layouts with spares, whole sign-off runs with --record,
       eight configurations
     - 2d175c6 to 73e59ba (same layouts)
     - both, both grades, both releases
     - SIGNOFF PASS for both lanes and the ECO lanes; the tops failed ir
       (bump points off the moved straps) until the feed was taken again,
       and the ECO tops failed frozen (start equal to the final layout)
     - +1.035 lane, +1.180 top (base); +0.100 lane, +0.245 top (fast)
     - 0.00
     - +0.064 lane, +0.090 top
     - 0 (router)
     - clean
     - 29,055 lane, 23,967 top (synthesized)
     - lane 520,183 cells
     - release_1_4_1.rst
   * - release 1.4.1 ECO, first plan (gate cluster beside the output bank,
       clock from the gate's output)
     - 72c178d (working tree)
     - lane
     - routed ECO; hold into the SRAM's ``A_DIN[24]`` -0.29 ns, 1.40 ns slew
       on a condition net 580 um long
     - +0.16
     - 0.00
     - -0.29
     - 0
     - 0 (router)
     - 0 added
     -
     - eco_1_4_1.rst
   * - release 1.4.1 ECO as released
     - 72c178d onwards
     - lane
     - routed ECO, 13 spares; 36 nets routed again (plan 61)
     - +1.035 (sign-off, base), +0.100 (fast)
     - 0.00
     - +0.064
     - 0
     - clean
     - 0 added, removed, resized or moved
     -
     - eco_1_4_1.rst
   * - releases 1.4 and 1.4.1, make signoff SIGNOFF_OPTIONS=--release, clean
       checkout
     - 73e59ba
     - both, both grades, both releases
     - SIGNOFF PASS in all eight configurations with the release bars; the
       reset query and release 1.4.1's top GDS copy failed, mended in 44619e6
       and run again
     - +1.035 lane, +1.180 top (base); +0.100 lane, +0.245 top (fast)
     - 0.00
     - +0.064 lane, +0.090 top
     - 0 (router)
     - clean
     - 29,055 lane (29,107 patched), 23,967 top (synthesized)
     -
     - release_1_4_1.rst

   * - lockstep against release 1.4.1 (thirteen runs, both grades) and every
       bench run on the RTL and the synthesized netlists
     - 3ba042f (RTL)
     - both, both grades
     - synthesis; lockstep 26 of 26 runs pass, bench-all 182 of 182
     -
     -
     -
     -
     -
     - 29,107 lane, 23,967 top (synthesized)
     - 416,452 lane, 380,581 top
     - lockstep_1_5.rst
   * - lane ECO file, planted edits, other nets left free in routing
     - 72c53cc (working tree)
     - lane
     - routed ECO, 2 spares; ``net496`` routed again without being touched
     - +0.22 (flow)
     - 0.00
     - +0.07 (flow)
     - 0
     - 0 (router)
     - 0 added, removed, resized or moved
     -
     - eco_lane_file.rst
   * - lane ECO file, planted edits, other nets held
     - 72c53cc (working tree)
     - lane
     - routed ECO, 2 spares; 5 nets routed again, all touched; base layers
       equal the start's
     - +0.22 (flow)
     - 0.00
     - +0.07 (flow)
     - 0
     - 0 (router)
     - 0 added, removed, resized or moved
     -
     - eco_lane_file.rst
   * - release 1.5 top, release 1.4's RTL through detailed placement at the fast grade
     - 3ba042f
     - top
     - detailed placement
     - +0.66 (-0.09 before repair)
     - 0.00
     - +0.33 (ideal clocks)
     -
     -
     - 23,967 (synthesized)
     - 380,581 synthesized, 509,596 placed
     - area_recovery.rst
   * - release 1.5 top, trial: correlator sums in the product cycle
     - 3ba042f (scratch copy)
     - top
     - detailed placement; dropped, 12,643 um2 more placed cells
     - +0.35 (-1.62 before repair)
     - 0.00
     - 
     -
     -
     - 23,687 (synthesized)
     - 372,426 synthesized, 522,239 placed
     - area_recovery.rst
   * - release 1.5 top, change 1: lane weighting on the correlators' multipliers
     - 3ba042f (working tree)
     - top
     - detailed placement
     - +0.67 (+0.10 before repair)
     - 0.00
     - +0.21 (ideal clocks)
     -
     -
     - 21,524 (synthesized)
     - 346,452 synthesized, 470,554 placed
     - area_recovery.rst
   * - release 1.5 top, change 2: broadcast registers behind gates
     - 3ba042f (working tree)
     - top
     - detailed placement
     - +0.75 (-0.26 before repair)
     - 0.00
     - +0.10 (ideal clocks)
     -
     -
     - 21,336 (synthesized)
     - 339,863 synthesized, 464,040 placed
     - area_recovery.rst
   * - release 1.5 top, change 3: two stamp comparators
     - 3ba042f (working tree)
     - top
     - detailed placement
     - +0.53 (-4.66 before repair)
     - 0.00
     - +0.04 (ideal clocks)
     -
     -
     - 21,241 (synthesized)
     - 337,253 synthesized, 456,603 placed
     - area_recovery.rst
   * - release 1.5 lane on release 1.4's outline
     - 6ecf2d5
     - lane
     - global route failed: one Metal2 edge over the rotator's shared sine
       table one track short, also with routability-driven placement
     - +0.17 (flow, placed)
     -
     - +0.03 (flow, placed)
     - 1 track on 1 edge
     -
     - 29,325 (after the tree)
     - 457,004 cells (47.6%)
     - release_1_5.rst
   * - release 1.5 lane on a first derived outline, 1,213.44 x 1,126.44 um
     - 6ecf2d5 (scratch copy)
     - lane
     - routed, the measured area for the derivation
     - +0.29 (flow)
     - 0.00
     - +0.08 (flow)
     - 0
     - 0 (router)
     - 29,499
     - 458,305 cells (51.70%)
     - release_1_5.rst
   * - release 1.5 top, spine of 320.16 um
     - 8b39ccd (working tree)
     - top
     - global route failed: 196 tracks on 181 edges after the first route,
       past the southern spine SRAM
     -
     -
     -
     - 196 tracks
     -
     -
     -
     - release_1_5.rst
   * - release 1.5 top, spine of 340.32 um
     - 8b39ccd (working tree)
     - top
     - detailed route left one Metal1 spacing knot at
       ``u_apb_regs.hold_lane_q[1]``; rerouting its nets alone did not
       close it, padding and legalizing the cell did, and one antenna round
       followed
     - +1.342 base, +0.406 fast (sign-off timing)
     - 0.00
     - +0.065 (sign-off timing)
     - 0
     - 0 after the reroute round
     - 30,997
     - 493,987 cells
     - release_1_5.rst
   * - release 1.5, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - e9aaa17
     - both
     - stopped after the first two configurations; the lane failed its
       record (release 1.4's figures), the top also its reset crossing check
       (test bypass merged into gate enables), mended in 6daaaa8
     -
     -
     -
     -
     -
     -
     -
     - release_1_5.rst
   * - release 1.5, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - f3b1e1c
     - both, both grades
     - the lanes passed; the top failed only its record at both grades
       (power recorded without the lanes), and check-lockstep-case failed
       on two registers that release 1.5 loads in other cycles; mended in
       a526947 and 4ad9262
     - +1.082 lane, +1.131 top (base); +0.146 lane, +0.195 top (fast)
     - 0.00
     - +0.083 lane, +0.060 top
     - 0 (router)
     - clean
     - 25,517 lane, 21,092 top (synthesized)
     - 365,681 lane, 336,515 top (logic)
     - release_1_5.rst
   * - release 1.5, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - 4ad9262
     - both, both grades
     - SIGNOFF PASS in all four configurations with the release bars; every
       project check passed at both grades
     - +1.082 lane, +1.131 top (base); +0.146 lane, +0.195 top (fast)
     - 0.00
     - +0.083 lane, +0.060 top
     - 0 (router)
     - clean
     - 25,517 lane, 21,092 top (synthesized)
     - 365,681 lane, 336,515 top (logic)
     - release_1_5.rst
   * - top sign-off, timing group alone, lanes by their view of both modes,
       both grades
     - b3135c9
     - top, both grades
     - timing passed (8 checks, 48 slack items); worst ``shift`` setup now at
       ``u_lane0/rst_lane_n``
     - +1.131 (base), +0.195 (fast)
     -
     - +0.060
     -
     -
     -
     -
     - mode_views.rst
   * - whole make signoff before the release run
     - 0689714
     - both, both grades
     - every check passed but sign-off's record of both base configurations
       (the new drift figures unlisted), added in dc99417
     - +1.082 lane, +1.131 top (base); +0.146 lane, +0.195 top (fast)
     - 0.00
     - +0.083 lane, +0.060 top
     - 0 (router)
     - clean
     - 25,517 lane, 21,092 top (synthesized)
     - 365,681 lane, 336,515 top (logic)
     - release_1_6.rst
   * - release 1.6, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - aa62251
     - both, both grades
     - SIGNOFF PASS in all four configurations with the release bars; every
       project check passed at both grades; base layers equal release 1.5's
     - +1.082 lane, +1.131 top (base); +0.146 lane, +0.195 top (fast)
     - 0.00
     - +0.083 lane, +0.060 top
     - 0 (router)
     - clean
     - 25,517 lane, 21,092 top (synthesized)
     - 365,681 lane, 336,515 top (logic)
     - release_1_6.rst
   * - derivative lane, first routed run on the first outline
       1,303.68 x 1,213.38 um (``make PRODUCT=long route-pcc_lane``)
     - d6bff02
     - lane, derivative
     - routed; window read +0.032 at placement with ideal clocks; utilization
       51.7%, from which the outline was derived again
     - +0.032 (placed)
     -
     -
     - 0
     - 0 (router)
     - 29,251 (routed)
     - 453,696 (routed cells with spares)
     - window_read_1_7.rst
   * - derivative, both levels on the derived outline (``make PRODUCT=long
       lane top``)
     - 4412407
     - both, derivative
     - routed; lane 51.9%; die 1,680.00 x 4,955.58 um (2.95:1);
       ``clk_dsp`` skew 0.272 ns, insertion 4.364 to 4.636 ns
     - +0.155 lane window read (flow, routed)
     -
     -
     - 0
     - 0 (router)
     - 29,371 lane, 31,053 top (routed)
     - 454,756 lane, 491,122 top (routed cells)
     - window_read_1_7.rst
   * - derivative sign-off, logic, timing and layout groups, without the
       derivative's runs
     - 4412407
     - both, derivative
     - every check of those groups passed but power and drop, which need the
       derivative's workload run, not yet written
     - +0.129 lane (window read), top passed
     -
     - passed
     -
     - routing passed
     - 25,321 lane, 21,004 top (synthesized)
     - 365,048 lane, 335,947 top (logic)
     - window_read_1_7.rst
   * - derivative, whole sign-off of both levels with ``--record``
     - 608920b
     - both, derivative
     - every check passed but the die-area goals (the derived area
       1,576,617.4 um2 against a goal of 1,576,617 um2, rounded up in
       a6ea594) and the top's levels check, which read the lane's FAIL
     - +0.129 lane, +0.452 top
     - 0.00
     - +0.077 lane, +0.076 top
     - 0 (router)
     - clean
     - 25,321 lane, 21,004 top (synthesized)
     - 365,048 lane, 335,947 top (logic)
     - window_read_1_7.rst
   * - release 1.7, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - e7086d0
     - both products, six configurations
     - SIGNOFF PASS in all six configurations with the release bars; every
       project check of both products passed; base netlists and base
       layers unchanged
     - +1.082 lane, +1.131 top (base); +0.146, +0.195 (fast); +0.129,
       +0.452 (derivative)
     - 0.00
     - +0.083, +0.060 (base); +0.077, +0.076 (derivative)
     - 0 (router)
     - clean
     - 25,517 lane, 21,092 top; derivative 25,321, 21,004 (synthesized)
     - 365,681 lane, 336,515 top; derivative 365,048, 335,947 (logic)
     - release_1_7.rst
   * - base top with the mended bridge, first layout and sign-off checks
       without the bench
     - 2cc6121
     - top
     - route failed first in the crossing repeater step (RSZ-3003), fixed
       in 2cc6121; then routed, and sign-off failed one antenna net (Metal2
       ratio 231.6 against 200 at a power SRAM address pin), fixed by diodes
       beside the SRAM pins in 5289603
     - +0.21 (flow, fast grade); +1.040 sign-off, base grade
     - 0.00
     - +0.057
     - 0 (router)
     - the antenna net
     - 21,856 top (synthesized)
     - 351,166 top (logic)
     - verification_1_8.rst
   * - release 1.8 layouts of both tops, whole sign-off of the six
       configurations with ``--record``
     - 2766b6d
     - both products, six configurations
     - SIGNOFF PASS in all six without the release bars
     - +1.082 lane, +1.160 top (base); +0.146, +0.225 (fast); +0.129,
       +0.666 (derivative)
     - 0.00
     - +0.083, +0.078 (base); +0.077, +0.062 (derivative)
     - 0 (router)
     - clean
     - 25,517 lane, 21,886 top; derivative 25,321, 22,030 (synthesized)
     - 365,681 lane, 351,877 top; derivative 365,048, 352,850 (logic)
     - release_1_8.rst
   * - release 1.8, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - c0c290a
     - both products, six configurations
     - SIGNOFF PASS in all six configurations with the release bars; every
       project check of the base product passed; the derivative's mean
       arrival at the lanes' port registers missed the project's floor
       (4.365 against 4.4 ns), every other check of it passed
     - +1.082 lane, +1.160 top (base); +0.146, +0.225 (fast); +0.129,
       +0.666 (derivative)
     - 0.00
     - +0.083, +0.078 (base); +0.077, +0.062 (derivative)
     - 0 (router)
     - clean
     - 25,517 lane, 21,886 top; derivative 25,321, 22,030 (synthesized)
     - 365,681 lane, 351,877 top; derivative 365,048, 352,850 (logic)
     - release_1_8.rst
   * - release 1.9 layouts of both tops (bridge sends owed settings with a
       waiting access), whole sign-off of the three top configurations with
       ``--record``, side by side on the lanes' release 1.8 reports
     - 1d44db4
     - base top at both grades, derivative top
     - every check passed but lvs and levels (the lanes' reports no longer
       matched the changed RTL and the lanes' GDS, written again), DRC
       (stopped by the machine's memory with three runs side by side) and,
       in the base top's run, crossings (before the settings flag was
       listed); figures recorded but power
     - +1.532 top (base); +0.597 (fast); +0.873 (derivative)
     - 0.00
     - +0.086 (base); +0.062 (derivative)
     - 0 (router)
     - not judged (memory)
     - 21,963 top; derivative 21,758 (synthesized)
     - 352,487 top; derivative 351,689 (logic)
     - verification_1_9.rst
   * - release 1.9, make signoff SIGNOFF_OPTIONS=--release, clean checkout
     - a288646
     - both products, six configurations
     - SIGNOFF PASS in all six configurations with the release bars; every
       project check of the base product passed; the derivative's planted
       lockstep case failed on its stale list (passed at 8292ed4 in the same
       build folder) and its mean arrival at the lanes' port registers
       missed the project's floor (4.400 against 4.4 ns)
     - +1.082 lane, +1.532 top (base); +0.146, +0.597 (fast); +0.129,
       +0.873 (derivative)
     - 0.00
     - +0.083, +0.086 (base); +0.077, +0.062 (derivative)
     - 0 (router)
     - clean
     - 25,517 lane, 21,963 top; derivative 25,321, 21,758 (synthesized)
     - 365,681 lane, 352,487 top; derivative 365,048, 351,689 (logic)
     - release_1_9.rst
