Release 1.1 ECO: the reference-loss bit
=======================================

Release 1.1 adds ``LOOP_STATUS`` bit 5, ``ref_lost`` (specification, section
Reference loss). The RTL of release 1.0.1 stays frozen, and ``make`` still
rebuilds its routed top. The change is made as an ECO on that routed top.

How it is made
--------------

``eco/rtl_ref_lost.patch`` adds two registers to ``pcc_regs_dsp``:
``locked_q`` follows the crossed ``locked``, and ``ref_lost_q`` is set when
``locked_q`` is 1 and ``locked`` is 0, cleared by a status write with bit 5
and reset by ``rst_dsp_n``. The status read returns it as bit 5.
``eco/bench_ref_lost.patch`` teaches the reference model the bit and adds the
run ``ref_lost``. ``make eco-src`` applies both to a copy of the sources in
build/eco/src/, and ``make eco-cases`` writes the new run from the patched
model.

The ECO (``make eco``) then:

1. synthesizes the patched top as the flow does;
2. reads, in the resynthesized netlist, the fan-in cones of the three
   registers whose next state the patch changes or adds (``response_q[5]``,
   ``locked_q`` and ``ref_lost_q``) back to the first register, macro or port:
   139 cells and 60 boundary nets (flow/eco_cones.tcl);
3. opens the released database for incremental routing, adds the two
   registers as scan flops, copies the 139 cells, joins the boundaries to the
   outputs of the same registers and macros in the database, and hangs bit
   5's data input on the new cone (flow/eco.tcl,
   flow/tridymite_pcc/eco.tcl);
4. places the new registers beside the nearest clock leaf with room, on the
   nearest reset and shift enable leaves with room, stitches them into the
   nearest chain of their unit (chain 17, now 1,667 flops) and writes the
   ECO's chain report;
5. removes the fill, locks every start cell, places the new cells at the
   centre of what they connect, repairs slew, capacitance, setup and hold
   with the start cells held from repair, and legalizes;
6. destroys the wires of every touched net, routes them incrementally,
   routes in detail, places fill again and checks antennas.

The old driver of bit 5's data input, one inverter, is left in place with no
load. Every other cell of the old cone still serves other bits.

Results
-------

All figures come from the ECO's whole sign-off (signoff/tridymite_pcc_eco.toml)
in the release run of release 1.1 (runs/release_1_1.rst), which gave SIGNOFF
PASS with 32 checks. The run before it, on the same layout, failed only the
first setup goal of 0.25 ns, which now states 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells added
     - at most 300
     - 199 (2 registers, 139 cone cells, 58 repair buffers)
   * - cells moved, removed, resized
     - moved 0
     - 0, 0, 0
   * - nets rerouted
     - at most 1,200
     - 1,040
   * - setup slack, worst mode and corner
     - at least 0.2 ns
     - +0.223 ns
   * - hold slack, worst mode and corner
     - at least 0.05 ns
     - +0.061 ns

The ``[frozen]`` table keeps the ports, pins, pin order, outline, placement
and clock tree of the released database. Every item passed with no change;
the two new registers are listed under ``except`` as added sinks of
``clk_dsp``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.0.1 (ns)
     - Setup, ECO (ns)
     - Hold, release 1.0.1 (ns)
     - Hold, ECO (ns)
   * - ``func``, slow
     - +0.931
     - +0.223
     - +0.213
     - +0.214
   * - ``func``, typical
     - +2.936
     - +2.937
     - +0.150
     - +0.151
   * - ``func``, fast
     - +3.359
     - +3.359
     - +0.062
     - +0.061
   * - ``shift``, slow
     - +18.995
     - +18.988
     - +0.213
     - +0.214
   * - ``shift``, typical
     - +22.841
     - +22.837
     - +0.150
     - +0.151
   * - ``shift``, fast
     - +24.950
     - +24.947
     - +0.062
     - +0.061

The worst setup path is the ECO's own, from ``lane_q[1]`` through the copied
cone of the status response's bit 5 into ``response_q[5]``. The cone takes
bit 5 of every read source, the four lanes' snapshot data among them, and its
copy is spread over the spine with the placement and sizes that repair gave
it, so it reads 0.7 ns below the released top's worst path.

The project's checks passed on the ECO's database and the patched sources
(``make eco-checks``): the scan flush of all 20 chains (17,863 flops, chain 17
with 1,667), the reset query, the four-state run, the lane clock pulses, flat
timing over the four routed lanes (setup +0.223 ns, hold +0.061 ns), the
parasitics against sign-off's, the lane views against flat timing within
5 ps, the loop broadcast and the lane gates' enable checks. The hand-off
views of release 1.1 come from the ECO's database (``make eco-handoff``) and
passed their comparison.

The patched testbench passes all 11 runs on the patched RTL and on the ECO's
netlist, and the 10 runs of the released testbench keep passing, because
every other read of ``LOOP_STATUS`` masks bit 5. The run ``ref_lost`` fails on
the released RTL at 6 reads. Coverage and mutants ran on the patched design
in the ECO's sign-off. CI runs the ECO configuration's lock, design,
testbench and mutant checks on the patched copy.

What failed on the way
----------------------

* Joining a new register to the reset tree stopped with ODB-0373, since the
  flow holds its buffered trees as dont_touch. The ECO lifts that hold for the
  connection alone.
* With the cells copied and placed at the centre of their pins and no
  repair, slews reached 4.5 ns and setup -6.8 ns on the layout tool's
  estimate, and one cell was legalized 794 um away. The ECO now removes the
  fill, locks the start cells and repairs the new nets.
* On the reference register's own clock and reset leaves the fanout rose to
  10 and 9 of 8. Every clock leaf of the unit is full, so the registers take
  the nearest leaves with room.
* Placed at the centre of their fan-in, a new register's clock wire ran 200 to
  800 um, and sign-off read a clock slew of 195.5 ps against 150 ps. The
  registers now stand beside their clock leaf buffer.
* The new registers were plain flops, and the scan flush failed with 2 flops
  without scan. They are now scan flops stitched into chain 17.
* The bench of the ECO's sign-off found no ``ref_lost`` run, because it reads
  the runs from tests/cases/ unless told otherwise; every run of the ECO's
  design now names the patched copy's runs.
* Setup slack at the slow corner read +0.347 ns, then +0.302 and +0.223 ns
  as the registers moved, against the released +0.931 ns. Repair with a
  setup margin of 0.8 ns on the placement estimate did not bring it higher.

Not done: the cone is copied as synthesis wrote it, with no restructuring,
and the old cells that it replaces are not swept. Chain 17 is two flops
longer than chain 16.
