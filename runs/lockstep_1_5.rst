Lockstep against release 1.4.1, and every bench run on the netlists
====================================================================

Release 1.5 sheds area inside the units, and every port must keep release
1.4.1's function on all thirteen runs at both grades. Until this change the
lockstep runs compared the RTL with release 1.2's RTL (commit dfa9a51), over
the top's twelve runs at the base grade, by ports and by every register that
both RTLs hold. Three things had to change:

* The reference is release 1.4.1's function. Its commit, 44619e6, holds the
  ``SAT`` logic only as a patch (eco/1_4_1_snapshot_sat_rtl.patch), and its
  rtl/ alone writes bit 24 of a snapshot word as 0. The top's twelve runs
  leave out ``snapshot_sat``, so a reference built from rtl/ alone would pass
  them all without comparing ``SAT``.
  scripts/lockstep_reference.py now takes ``--patch``, reads the patch from
  the same commit with git and applies it without fuzz before the copy is
  renamed.
* The runs are the explicit list of all thirteen, at both grades, each run
  from its own grade's data and period (tests/cases/ at 8.6805 ns,
  tests/cases/fast/ at 7.7160 ns). A run whose log shows another folder or
  period fails.
* The units will be restructured, so registers are no longer compared by
  default. scripts/lockstep_registers.py compares them only with
  ``--registers`` (``LOCKSTEP_REGISTERS=1``). A ports-only list still names
  the window of every synchronized reset, because the lockstep bench needs at
  least one window, and each run shows every reset asserted and released.
  tb/pcc_lockstep_changes.txt holds no entry.

``make bench-all`` ran the thirteen runs at both grades on the RTL alone. It
now also runs them on both levels' synthesized netlists.

What was run
------------

Every figure below comes from the RTL of commit 3ba042f (which folds the
``SAT`` patch into rtl/) with this change in the working tree, on a machine
with 15 cores, one goal at a time:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make check-lockstep``
     - ``PASS check_lockstep all 26 runs``
     - 48 s (43 s of runs, four at a time)
   * - ``make check-lockstep-case``
     - 10 planted faults failed, 5 allowed differences passed
     - 45 s
   * - ``make check-lockstep-sat-case``
     - release 1.4's RTL failed on exactly 44 reads at each grade
     - 34 s
   * - ``make bench-all``, empty build folder
     - ``bench-all: all 182 runs passed in 95 s``
     - 120 s with both syntheses and the bench build
   * - ``make bench-all-case``
     - the stuck ``out_valid`` failed in both netlist designs, and the missing
       netlist failed
     - 14 s
   * - ``make check-lockstep LOCKSTEP_REGISTERS=1``
     - all 26 runs pass with 1,313 signals (ports and 1,152 register and
       memory words)
     - 55 s
   * - ``make check-lockstep LOCKSTEP_PATCH=``
     - ``FAIL check_lockstep 2 of 26 runs failed``: ``snapshot_sat`` at both
       grades
     - 44 s

Lockstep verdicts
-----------------

Each run compares 9 top outputs and 152 lane ports at both edges of
``clk_dsp``, ``clk_ref`` and ``pclk``, and the APB accesses by transaction.
No run has a differing signal or access, and no access moved to another
``pclk`` cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Comparisons, base
     - Comparisons, fast
     - APB accesses (each grade)
     - Verdict (each grade)
   * - ``workload``
     - 36,884,939
     - 35,879,172
     - 362
     - PASS
   * - ``reset_dsp``
     - 7,506,303
     - 7,302,155
     - 22
     - PASS
   * - ``reset_ref``
     - 9,568,713
     - 9,308,215
     - 21
     - PASS
   * - ``reset_apb``
     - 5,471,263
     - 5,322,660
     - 25
     - PASS
   * - ``reset_lane``
     - 6,837,026
     - 6,651,071
     - 37
     - PASS
   * - ``ref_gap``
     - 8,885,751
     - 8,643,929
     - 16
     - PASS
   * - ``window``
     - 7,178,507
     - 6,983,214
     - 32
     - PASS
   * - ``apb``
     - 11,002,901
     - 10,703,119
     - 134
     - PASS
   * - ``stamps``
     - 8,878,989
     - 8,637,328
     - 50
     - PASS
   * - ``latency``
     - 3,559,066
     - 3,462,627
     - 12
     - PASS
   * - ``ref_lost``
     - 2,357,201
     - 2,293,445
     - 24
     - PASS
   * - ``main_taps``
     - 6,837,026
     - 6,651,071
     - 29
     - PASS
   * - ``snapshot_sat``
     - 43,932,553
     - 42,734,391
     - 1,198
     - PASS

The last line of the base grade's ``snapshot_sat`` verdict, wrapped here::

    PASS lockstep_snapshot_sat reference=44619e6+1_4_1_snapshot_sat_rtl.patch signals=161
    comparisons=43932553 value=0/0 design_unknown=0/0 reference_unknown=0/0 differing=0
    windows=11 moved_ports=0 edges=clk_dsp:154396,clk_ref:51465,pclk:67012 apb=1198 ...

The copy script reports all 27 reference files equal to the working tree
once the patch is applied, and three of them different without it.

Release 1.4's RTL as the reference
----------------------------------

The planted case takes commit 44619e6 without its patch. ``snapshot_sat``
must then fail on exactly the ``SNAP_DATA`` reads whose expected word has
``SAT`` set, and on nothing else but lane 0's ``snap_rdata`` port, which
carries those words to the register file, in bit 24 alone. The count is
taken three ways and must agree: from the verdict's APB mismatches, from the
run's events (reads of ``SNAP_DATA`` whose value and mask both hold bit 24),
and the figure 44 that the make goal states.

.. list-table::
   :header-rows: 1

   * - Reference
     - Grade
     - APB accesses differing
     - ``u_lane0.snap_rdata`` edges differing
     - Anything else
   * - release 1.4.1 (44619e6 with its patch)
     - base, fast
     - 0
     - 0
     - none
   * - release 1.4 (44619e6 alone)
     - base
     - 44, every one a ``SNAP_DATA`` read in bit 24 alone
     - 161, bit 24 alone
     - none
   * - release 1.4 (44619e6 alone)
     - fast
     - 44, as at the base grade
     - 143, bit 24 alone
     - none

Lines from the base grade's verdict and the case's own line, wrapped here::

    mismatch access 33: design rd 0x11c wdata 00000000 rdata 01800000 slverr 0 at pclk edge 4578,
      reference rd 0x11c wdata 00000000 rdata 00800000 slverr 0 at pclk edge 4578
    FAIL lockstep_snapshot_sat 44 APB accesses differ in address, data or PSLVERR; 161 failing
      differences in 1 signals (value=161/0 ...), first u_lane0.snap_rdata at 91473.100 ns pclk fall
    PASS lockstep_sat_case_base 44 SNAP_DATA reads differ in SAT alone (44 planned by the run,
      44 expected), u_lane0.snap_rdata 161 edges in SAT alone, nothing else

The whole check with that reference (``LOCKSTEP_PATCH=``) passed the other 24
runs, so without ``snapshot_sat`` the unpatched reference would have passed.

The earlier planted cases still fail. Those that plant a port or an APB
access (a lane port inside a reset, lane ports moved without or with a wrong
entry, wrong read data or ``PSLVERR``, an access never completed, reads
completed a cycle late) run on the ports-only list. Those that plant a
register (an extra register load, differences outside and inside a settle
window, a register with reset) run on a list built with ``--registers``. The
table tests/cases/lockstep_apb_moves.txt, which reported the bridge register
``handled_q`` while a read was moved, is removed, because the ports-only list
compares no register and refuses a unit entry.

Every bench run
---------------

``make bench-all`` runs each of the thirteen runs at both grades on seven
designs: the RTL in Verilator (two states), the lane's netlist
(build/flow/pcc_lane/1_synth.v) in all four lane places with the top's RTL,
and the top's netlist (build/flow/tridymite_pcc/1_synth.v) with the lane's
netlist. The netlists run in the simulator in four states with the kit's
cell models, without their timing, from three starts of every flop: unknown,
all ones and random. That is 182 runs, six at a time, each with one
simulator thread. The times below are those of the run from an empty build
folder. A run passes when the simulation exits 0, its last line is
``BENCH PASS``, no error is printed and its log shows its grade's data and
``clk_dsp`` period.

.. list-table::
   :header-rows: 1

   * - Design
     - Runs
     - Total run time (s)
     - Longest run (s)
   * - RTL
     - 26
     - 34
     - 5
   * - lane netlist, three starts
     - 78
     - 249
     - 8
   * - top and lane netlists, three starts
     - 78
     - 264
     - 8

The synthesized netlists hold 29,107 cells (lane) and 23,967 cells (top's own
logic). In the lane netlist runs, the top's RTL prints two ``unique case``
warnings in ``pcc_regs_dsp`` at time 0, while every reset is asserted and its
inputs are unknown. They do not fail a run.

``make bench-all-case`` ties the D pin of the flop that drives the lane's
``out_valid`` to 0 (tests/cases/bench_lane_valid_stuck.tcl). The ``workload``
run fails on it in the lane's place and under the top's netlist (no valid
output matched, ``BENCH FAIL``), and a run whose lane netlist is missing
fails before it starts.

Not run or not checked
----------------------

* The lockstep runs compare RTL with RTL. The netlists are held to the bench
  and its model, not to release 1.4.1's RTL.
* ``bench-all`` runs the synthesized netlists, not the routed ones. Sign-off's
  gate-level check runs its twelve runs of each level on the routed netlist,
  in Verilator with cells from Liberty, from three random starts and all
  ones. Here the random start is one seed, and the routed netlists and the
  Liberty cells were not tried.
* Registers were not compared in the default runs. The run with
  ``LOCKSTEP_REGISTERS=1`` shows that the present RTL still holds release
  1.4.1's registers, which will stop being true as the units change.
* SRAM contents are not compared. They reach the ports through reads, which
  are compared.
