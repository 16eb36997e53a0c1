Area recovery (release 1.5)
===========================

Release 1.5 sheds synthesized logic at both levels without changing what any
port does at any clock edge: the lane to at most 373,890 um2 (10% under
release 1.4's 415,434 um2), the top's own logic to at most 342,520 um2 and
21,570 cells (10% under 380,581 um2 and 23,967 cells). The frame schedule,
the lane's output phase and the fusion loop's 20 cycles stay as they are
(review finding T1), so a change may add a register only inside its unit's
present latency. This record holds, for each level, where release 1.4's
area is and the candidate changes with their estimates, written before any
RTL edit, and then one row for each change that went in, with its figures
before and after.

Lane
----

Where the area is
~~~~~~~~~~~~~~~~~

The table by function was taken from release 1.4's synthesized lane netlist
(29,055 cells, 415,434 um2 of logic, SRAMs excluded) by
``scripts/lane_area.py``, which ``make area-pcc_lane`` runs on the current
build. The script reads the cell sizes from the LEF views and the pin
directions from the slow Liberty files, and then attributes every cell:

* a flop by its instance name, which keeps the RTL register's name (the
  synthesis script keeps registers and their names);
* a logic cell by the register cones it lies in, traced back from each
  register's data pin, each clock gate's enable, each SRAM input and each
  output port to the previous registers, SRAM outputs and input ports;
* the multipliers' operand widths from synthesis's word-level stage
  (``sums.v``), matched to the units by their widths and count.

What the attribution cannot separate:

* a multiplier from the adder or multiplexer that synthesis merged into its
  tree before the same register (the Farrow's weight products and their
  accumulator, the rotator's products with their sum and shift, coefficient
  slot 5 with the update's adder and ``sat18``);
* logic read by several functions, which is split evenly between them. The
  largest such piece is the delay line's read multiplexer, which the replica
  operands and the correlator catch share (about 4,000 um2);
* a clock gate's enable from its bank, with which it is counted.

Units (release 1.4):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Logic area (um2)
   * - ``u_lms``
     - 19,140
     - 271,616
   * - ``u_farrow``
     - 3,925
     - 51,494
   * - ``u_rotator``
     - 3,464
     - 36,221
   * - lane's own logic
     - 2,039
     - 41,965
   * - start queue and lane clock gates
     - 92
     - 4,026
   * - ``u_refwin``, ``u_snapshot``, ``u_subtract``
     - 395
     - 10,112
   * - lane
     - 29,055
     - 415,434

Multipliers. Synthesis builds 24, which take 163,000 um2 of logic (39% of
the lane) and 560 flops of products.

.. list-table::
   :header-rows: 1

   * - Function
     - Count
     - Operands (bits)
     - Logic area each (um2)
     - Logic area in all (um2)
     - Registers after them
   * - LMS replica (``product_*``)
     - 8
     - 18 x 12, coefficient by sample
     - 8,433
     - 67,465
     - 240 flops, 11,757 um2
   * - LMS update (``gradient_*``)
     - 8
     - 12 x 12, residual by sample
     - 5,381
     - 43,045
     - 192 flops, 9,406 um2
   * - rotator, with the two sums and the shift
     - 4
     - 12 x 12
     - 5,779
     - 23,115
     - 26 flops
   * - Farrow weights, with the accumulation
     - 2
     - 14 x 12
     - 7,825
     - 15,650
     - 84 flops
   * - Farrow Horner steps 2 and 3, with ``t2``
     - 2
     - 16 x 11
     - 6,990
     - 13,980
     - 92 flops

Adders and accumulators outside the multipliers:

.. list-table::
   :header-rows: 1

   * - Function
     - Logic area (um2)
     - Flops
   * - LMS gradient sums and the shift by ``mu`` (four 25-bit)
     - 13,046
     - 100
   * - LMS replica group sum (two 36-bit, four products each)
     - 9,085
     - 72
   * - LMS update adders and ``sat18`` before coefficient slot 5
     - 6,420
     - 72 (slot 5)
   * - refill positions and phases (25- and 32-bit subtractors)
     - 6,700
     - 171
   * - LMS replica accumulator (two 36-bit)
     - 4,993
     - 72

Registers by role. The lane holds 3,530 flops, 173,016 um2, 42% of its
area. The multiplexers in front of them are small except the delay line's.

.. list-table::
   :header-rows: 1

   * - Role
     - Registers
     - Flops
     - Flop area (um2)
     - Logic in their cones (um2)
   * - storage the function needs
     - coefficient ring (12 slots of 2 x 36 bits, 864 flops), delay line
       (17 entries of 24 bits, 408 flops, with direct-write multiplexers on
       11 entries), Farrow window samples (72), input hold and delay (96)
     - 1,440
     - 70,575
     - 12,550
   * - pipeline
     - operands, products, sums, correlator catch and hold, loop state,
       refill positions, output registers
     - 1,795
     - 87,969
     - 223,036
   * - control
     - phase, plan, queue, stage and valid flags, SRAM interfaces
     - 295
     - 14,472
     - 6,833

Of the 3,659 AND-OR cells (``a22oi``, ``a221oi``, ``mux2``), about 2,425 lie
in the multipliers' cones (radix-4 digit selection), 196 in the delay
line's direct writes and about 340 in the read and catch multiplexers. The
registers and the multiplexers in front of them are therefore about 45% of
the lane, as the plan guessed, but the multiplexers are a small part of
that. At 16 taps four of the ring's twelve slots, 288 flops or 14,100 um2,
only ever hold groups beyond ``TAPS``.

Timing at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~

The lane of commit 3ba042f (release 1.4.1's RTL, 29,107 cells and
416,452 um2) was placed at the fast grade with ``make place-pcc_lane``. After
detailed placement the worst setup slack at the slow corner, ideal clocks,
is +0.076 ns and the worst hold slack -0.47 ns, which the clock tree's
repair takes up. ``make slack-groups-pcc_lane``
(``scripts/endpoint_slack.tcl``) gave the worst path of each register
group:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Start of the worst path
   * - ``u_refwin.u_window.rd_data``
     - +0.076
     - window SRAM output
   * - ``u_farrow.g_part[0].t1``, ``accumulator``
     - +0.229
     - window read register, weight product and accumulation
   * - ``u_lms.product_qi[1]``, ``product_qq``, ``product_ii``
     - +0.230 to +0.283
     - coefficient slot 11 or ``replica_u``
   * - ``u_rotator.scaled_i``
     - +0.297
     - ``cosine``
   * - ``u_farrow.g_part[0].q2``, ``q3``
     - +0.308, +0.386
     - ``started[5]``, ``stage_mu``
   * - ``next_position``, ``first_phase``
     - +0.335, +0.419
     - ``phase``, ``step_phase``
   * - ``u_lms.gradient_*``
     - +0.362 to +0.654
     - ``u_subtract.residual``
   * - ``u_lms.step_*``, coefficient slot 5
     - +0.562, +0.870
     - ``gradient_*``, ``step_*``
   * - ``u_rotator.cosine``, ``sine``
     - +0.623, +0.746
     - queue angle through the sine table

Relaxing synthesis's clock to 12 ns and 20 ns changed the lane's area by
less than 0.3%, so the area is set by the logic, not by sizing for speed.

Candidates
~~~~~~~~~~

Each change was synthesized alone on a copy of the RTL of commit 3ba042f
with the project's synthesis script and settings, and the saving is the
difference from that commit's 416,452 um2 and 29,107 cells. These trial
copies are not part of the project. The phases are those of the frame in
which the changed logic works.

.. list-table::
   :header-rows: 1

   * - Change
     - Saving (um2, cells)
     - Phases
     - Fast-grade paths
   * - Farrow: the first Horner step from C3 and C2, accumulated by shifts
       and adds as the window words arrive, and all three steps on the
       shared Horner multiplier. ``floor(C3*mu/1024) + C2`` equals the
       present ``t1`` bit for bit. Removes the two 14 x 12 weight
       multipliers and the weight table.
     - 10,622, 932
     - cycles 2 to 5 after each start for C3 and C2, 6 to 8 for the
       multiplier (table below)
     - removes the +0.229 ns path from the window read register; puts a
       16-bit addend and a three-way multiplicand choice on the Horner
       multiplier (``q2`` +0.308 ns)
   * - LMS replica: three real products per tap, ``u_I (W_I + W_Q)``,
       ``W_I (u_Q - u_I)`` and ``W_Q (u_I + u_Q)``, with
       ``Y_I = k1 - k3`` and ``Y_Q = k1 + k2``. The sample pre-adds (13
       bits) are registered beside ``replica_u`` and the coefficient sum
       (19 bits) in a register beside slot 11 that loads from slot 0 as the
       ring turns, so no cycle is added. Products are 19 x 12 and twice
       18 x 13, stored at 31 bits.
     - 10,556, 1,104
     - every phase, as today
     - product paths (+0.230 ns) get a 19-bit or a 13-bit operand
       (one more digit row), with no logic before the multipliers
   * - LMS coefficient ring shortened to ``2G - 7`` slots where that is
       under 12 (``G`` live groups, 9 slots at 16 taps), turning only in
       the phases that reach a live group. The update follows the replica
       read by ``G - 6`` phases (2 at 16 taps) instead of 6, which keeps
       every read and write one turn apart. At 24 and 32 taps the ring
       stays as it is.
     - 9,448, 21
     - reads in phases 4 to 11, writes in 6 to 11, 0 and 1 at 16 taps
     - adds a two-way choice on one slot; gate enables decoded from the
       phase
   * - LMS correlator hold: at 16 taps no tap is caught in phases 0 to 3,
       so the catch registers already hold the taps at phase 3 of frame
       ``n + 2``, and the 108-flop hold is generated only where
       ``TAPS > 8 M``.
     - 7,172, 197
     - catch in phases 4 to 11 of frame ``n + 1``
     - none
   * - Rotator: one sine table, read for the cosine a cycle before the
       sample (the Farrow's next-to-last stage) and for the sine with it.
       The products read the Farrow's output register, which holds for four
       cycles, in place of a 24-bit copy.
     - 6,699, 545
     - cycles 9 and 10 after each start
     - a 9-bit choice before the table (``cosine`` +0.623 ns)
   * - LMS update: three real products per tap, ``e_I (u_I - u_Q)``,
       ``u_I (e_Q - e_I)`` and ``u_Q (e_I + e_Q)``. The residual pre-adds
       are registered with the residual in phase 3 and serve all taps, the
       sample pre-add is registered beside ``update_u``. Products 12 x 13.
     - 6,389, 495
     - as today
     - gradient paths (+0.362 ns) get a 13-bit operand
   * - Refill positions and phases: one subtractor each for the first and
       the next refill, with a three-way choice of the minuend.
     - 3,121, 220
     - phase 1, phase 2 and the refill starts
     - a choice before ``next_position`` (+0.335 ns)
   * - LMS step: ``g >>> mu`` clamped to 19 bits, which ``sat18(W + step)``
       cannot tell from the full value.
     - 2,462, 34
     - step stage
     - a range compare after the shifter (+0.562 ns)
   * - Correlator residual and valid driven from the subtractor's output
       registers, which hold the same values at every edge.
     - 1,912, 130
     - phase 3
     - one register drives ports on both edges of the lane
   * - Replica group sum at ``31 + clog2(M)`` bits and accumulator at
       ``31 + clog2(TAPS)`` bits, the widths that the sums can reach.
     - 875, -11
     - as today
     - none

Examined and dropped:

* A multiplier shared across frame phases between units (review finding
  A2). The phase table below shows every free phase of the LMS products at
  16 taps (replica 1 to 4, update 4 to 7) against the Farrow's and the
  rotator's products in a refill frame. The rotator's products fall in
  phases 11, 3 and 7 and would need both LMS windows at once, and at 24
  taps no LMS phase is free. The Farrow's weight multipliers are busy in
  every phase of a refill frame.
* The ring or the delay line as addressed storage. At 16 taps an addressed
  coefficient store saves 216 flops (10,600 um2) but needs two 8-to-1 read
  multiplexers on 72 bits (about 8,000 um2) and 16 word gates, so about
  2,000 um2 is left, and at 24 taps it is larger than the ring. The delay
  line as a circular buffer turns its phase-decoded 8-way reads into 17-way
  reads on four ports.
* The multipliers' own structure. Radix-4 digit rows written by hand and
  summed by synthesis gave 13,099 um2 for a registered 18 x 12 product
  against 10,554 um2 for synthesis's own, so the structure is left to
  synthesis.
* The rotator's product in three multiplications. The angle-side pre-add
  needs the sine and the cosine registered a cycle apart, and the shared
  product is built twice; the trial grew by 946 um2.
* The update's products summed into one 25-bit register each for I and Q
  (four multiplications): 5,830 um2, less than the three-multiplication
  form.

Phase table of the multipliers, by frame phase (``x`` busy, ``-`` free);
normal frames start the Farrow in phase 0, refill frames in 0, 4 and 8:

.. list-table::
   :header-rows: 1

   * - Multiplier
     - TAPS
     - Frame
     - 0 1 2 3 4 5 6 7 8 9 10 11
   * - LMS replica products
     - 16 / 24 / 32
     - any
     - ``x - - - - x x x x x x x`` / all / ``x - x x x x x x x x x x``
   * - LMS update products (today)
     - 16 / 24 / 32
     - any
     - ``x x x x - - - - x x x x`` / all / ``x x x x - x x x x x x x``
   * - Farrow weights (today)
     - any
     - normal / refill
     - ``- - x x x x - - - - - -`` / all
   * - Farrow Horner (today)
     - any
     - normal / refill
     - ``- - - - - - x - x - - -`` / ``x - x - x - x - x - x -``
   * - Farrow Horner (three steps)
     - any
     - normal / refill
     - ``- - - - - - x x x - - -`` / ``x - x x x - x x x - x x``
   * - rotator products
     - any
     - normal / refill
     - ``- - - - - - - - - - - x`` / ``- - - x - - - x - - - x``

The three-step Horner multiplier is busy in cycles 6, 7 and 8 after each
start. Starts are at least four cycles apart in every frame, including the
step from the last refill frame (start in phase 8) to the next normal
frame (start in phase 0), so no two evaluations meet. The table does not
depend on ``TAPS``; only the number of refill frames does (6, 9 and 11 at
16, 24 and 32 taps), and the Farrow's latency, hence the restart within 16
samples, is unchanged.

Estimate against the target
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The savings above add up to 59,256 um2, but they overlap. The first eight
changes synthesized together on one trial copy gave 367,456 um2 and 25,635
cells (375,421 um2 with all of them but the ring), and all ten 366,057 um2
and 25,699 cells. Against the target of 373,890 um2 the first eight leave a
margin of about 6,400 um2, and the goal of 365,000 um2 is not reached even
with all ten. All thirteen testbench runs passed
at both grades on the trial copy with all ten changes, and a planted sign error in the
replica's Q sum failed the workload and ``main_taps`` runs.

The changes go in in the order of the table, each synthesized and placed
at the fast grade before the next.

Changes
~~~~~~~

The changes went in one at a time, in the order of the table above, except
that the replica's sum widths went before the correlator residual, which
was left out (below). After each change these were run on the working tree:
``make bench-all`` (the thirteen runs at both grades), ``make
synth-pcc_lane``, ``make place-pcc_lane`` at the fast grade, ``make
slack-groups-pcc_lane``, ``make cts-pcc_lane`` and the lockstep runs below.
Every ``bench-all`` passed all thirteen runs at both grades. Slacks are setup
slacks at the slow corner and 129.6 MHz: after detailed placement with ideal
clocks, as the placement log gives them, and after the clock tree with
propagated clocks and the tree step's repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Logic area (um2)
     - Saving (um2)
     - Placed WNS (ns)
     - After the tree, setup / hold (ns)
   * - commit 3ba042f (release 1.4.1's RTL)
     - 29,107
     - 416,452
     -
     - +0.076
     - +0.25 / +0.10
   * - 1. Farrow: C3 and C2 sums, three steps on one multiplier
     - 28,131
     - 405,099
     - 11,353
     - -0.117
     - +0.15 / +0.10
   * - 2. replica in three products a tap
     - 27,191
     - 396,475
     - 8,624
     - +0.032
     - not reached (below)
   * - 3. coefficient ring of nine slots at 16 taps
     - 27,044
     - 387,705
     - 8,770
     - -0.024
     - +0.08 / +0.10
   * - 4. correlator hold only where ``LIVE > 8``
     - 26,844
     - 381,017
     - 6,688
     - +0.076
     - +0.19 / +0.10
   * - 5. rotator with one sine table
     - 26,240
     - 375,111
     - 5,906
     - -0.002
     - +0.15 / +0.10
   * - 6. update in three products a tap
     - 25,862
     - 371,155
     - 3,956
     - +0.076
     - +0.12 / +0.10
   * - 7. one subtractor each for the refill position and phase
     - 25,635
     - 368,205
     - 2,950
     - +0.083
     - +0.24 / +0.10
   * - 8. step clamped to 19 bits
     - 25,582
     - 366,919
     - 1,286
     - +0.077
     - +0.21 / +0.10
   * - 9. replica sums at the widths they reach
     - 25,499
     - 365,525
     - 1,394
     - +0.074
     - +0.30 / +0.10

The lane now synthesizes to 25,499 cells and 365,525 um2, 50,927 um2
(12.2%) and 3,608 cells under commit 3ba042f and 49,909 um2 (12.0%) under
release 1.4's 415,434 um2, which leaves 8,365 um2 under the target of
373,890 um2. The last row was synthesized again after the short ring's slots
were written as registers of their own (a lint finding, below), with the
same cells and area, and placed at +0.074 ns, +0.19 ns and +0.10 ns after the
tree. After placement the lane holds 28,462 cells and 441,714 um2 of cells
(release 1.4.1's RTL: 32,414 and 501,192 um2), 46.6% of release 1.4's core
(50.7% before), so the outline can shrink as the plan expects.

Every step's worst placed path is the window SRAM's read register
(``u_refwin.u_window.rd_data``): 6.92 ns of SRAM read and the two gates of
its load enable. Its slack moved between -0.117 ns and +0.083 ns with the
placement of those two gates (147 ps of wire after step 1, 26 ps before),
not with the logic that changed; the tree step gives this register its late
clock, and every run that reached that step met setup and hold. Step 1 left
it 0.017 ns beyond the -0.1 ns that a step may cost; the later steps brought
it back.

The changed units' own paths after placement, step 9 against commit
3ba042f (``make slack-groups-pcc_lane``):

.. list-table::
   :header-rows: 1

   * - Paths
     - 3ba042f (ns)
     - Step 9 (ns)
   * - Farrow, first Horner step (``t1``, ``accumulator``; now ``t_first``)
     - +0.229
     - +0.309
   * - Farrow, Horner steps (``q2``, ``q3``; now ``t2``, ``q3``)
     - +0.308
     - +0.309
   * - LMS replica products
     - +0.230
     - +0.199
   * - LMS update products
     - +0.362
     - +0.350
   * - LMS step and coefficient write
     - +0.562
     - +0.677
   * - rotator products
     - +0.297
     - +0.194
   * - rotator sine and cosine
     - +0.623
     - +0.560
   * - refill positions and phases
     - +0.335
     - +0.559

The rotator's products got 0.10 ns longer, because they now read the
resampler's output register across the two units, its table 0.06 ns behind
the index choice, and the replica products 0.03 ns. The Farrow's first step,
the step and the refill's paths got shorter.

Where the area went, step 9 against release 1.4 (``make area-pcc_lane`` and
the same script on release 1.4's netlist):

.. list-table::
   :header-rows: 1

   * - Function
     - Release 1.4 (um2)
     - Step 9 (um2)
   * - LMS replica products
     - 79,222
     - 64,079
   * - LMS gradient products
     - 52,451
     - 43,602
   * - LMS coefficient ring, with the update's adders
     - 48,831
     - 39,045
   * - LMS correlator hold
     - 9,391
     - 0
   * - LMS replica group sum and accumulator
     - 21,132
     - 19,376
   * - LMS gradient sums, shift and clamp
     - 17,948
     - 17,608
   * - Farrow, first and later Horner steps, weights
     - 40,223
     - 30,646
   * - rotator tables and operands
     - 10,070
     - 5,012
   * - refill positions and phases
     - 15,077
     - 12,965

Lint. After step 9 ``verilator --lint-only -Wall`` reported the short
ring's slots as driven from several blocks with different clocks and the
hold's next values as unread at 16 taps; the slots are now registers of
their own in each slot's generate block, and the next values are declared
inside the hold. The lint is clean of these at 16, 24, 25 and 32 taps.

What was checked
~~~~~~~~~~~~~~~~

* After every step the thirteen runs ran in lockstep with commit 3ba042f
  (release 1.4.1's function) at both grades, and all passed. That lockstep,
  run from a make goal of the working tree that has since given way to
  ``make check-lockstep``, compared every port at every edge, APB by
  transaction, and every register of the same name and shape; a table of
  the time listed the two registers that change on purpose and were only
  reported: ``update_u``, which loads four phases earlier with the nine-slot
  ring, and the rotator's ``cosine``, which loads a cycle earlier from the
  shared table. Registers whose name or width changed were not compared.
  ``make check-lockstep`` now compares ports alone against release 1.4.1's
  RTL with its SAT patch (runs/lockstep_1_5.rst), and ran on the final RTL
  of both levels (runs/release_1_5.rst).
* At 24, 25 and 32 taps the model wrote the thirteen runs with ``--taps N``
  into ``build/taps_bench/``, and the bench with the package at that tap
  count passed all of them at the base grade after step 9. 25 taps has the
  eleven-slot ring, 24 and 32 the full ring and the hold. A 16-tap RTL
  failed the 25-tap runs, as it must. The fast grade was not run at these
  tap counts.
* ``make check-xstate check-gate-xstate`` passed at the fast grade after
  step 9: no control output unknown after reset, and no clock gate output
  unknown after its clock's first fall, with clocks starting low and high.
* ``make equivalence-pcc_lane`` proved the stitched netlist of step 9
  equal to its RTL, and ``make check-floorplan-pcc_lane`` passed.

Proofs against release 1.4.1's units (``make proof-unit-UNIT``, each unit
synthesized alone and compared with the same unit at commit 3ba042f,
registers matched by the search):

.. list-table::
   :header-rows: 1

   * - Change
     - Verdict
     - Why
   * - 1, Farrow
     - not equivalent alone; undecided inside
       ``tests/cases/pcc_farrow_envelope.sv``
     - Alone the counterexample starts an evaluation every cycle, which the
       lane never does. Inside the envelope, which lets starts through four
       cycles apart, the search found no difference within its depth but no
       relation between the accumulator and C3 and C2 either, which differ
       by a product with ``mu``: exit 2 after 1,267 s, compared from the
       reset, in a run by hand with a budget of 1,800 s before the goal's
       budget was set to 600 s.
   * - 2, replica products
     - undecided
     - The product registers have no partner; the search used its 600 s
       budget (exit 2).
   * - 3, ring; 4, hold; 5, rotator
     - not run
     - Each rests on the lane's schedule (the phase counting from the frame
       start, starts four cycles apart, the resampler's output held), which
       a unit proof leaves free, and the ring's slots and the update's
       phases differ on purpose.
   * - 6, update products; 7, refill; 8, step; 9, widths
     - not run
     - Step 6 adds ports between the subtractor and the filter, and steps
       7 to 9 sit in units that already hold the earlier changes.

The lockstep runs therefore stand for all nine steps. ``make
proof-unit-case`` shows the proof failing on a planted early acknowledge in
the snapshot unit, which the same goal proves equal when unchanged.

Other tap counts
~~~~~~~~~~~~~~~~

``make synth-taps`` now synthesizes 16, 24, 25 and 32 taps (25 for review
finding R10's step). Release 1.4.1's figures are from the same goal on the
RTL of commit 3ba042f.

.. list-table::
   :header-rows: 1

   * - TAPS
     - 3ba042f cells
     - 3ba042f area (um2)
     - Step 9 cells
     - Step 9 area (um2)
   * - 16
     - 29,107
     - 416,452
     - 25,499
     - 365,525
   * - 24
     - 29,932
     - 431,415
     - 26,830
     - 398,324
   * - 25
     - 38,338
     - 542,660
     - 34,431
     - 496,808
   * - 32
     - 39,345
     - 559,095
     - 35,219
     - 515,043

At 24 and 32 taps the ring keeps its twelve slots and the hold stays, so
the saving is about 8%. At 32 taps the lane is now 781 cells under the
36,000-cell ceiling, which release 1.4.1's RTL exceeded by 3,345.

What failed or stays open
~~~~~~~~~~~~~~~~~~~~~~~~~

* After step 2 ``make cts-pcc_lane`` stopped at the flow's own check in
  ``flow/pcc_lane/clock.tcl``: the tree builder left ``clk_lane`` driving two
  cells instead of its tree's root alone. The runs of steps 3 to 9 passed
  that check. The cause was not looked into.
* The update's phases in the specification's schedule changed (section
  Schedule): ``D`` phases after the read in place of six. Review finding R5
  in the design review still names six phases.
* The eleven-slot ring (17, 18 and 25 to 27 taps) ran only at 25 taps and
  the base grade; the built 16 taps does not reach it.
* Mutants that the thirteen runs cannot kill, because they change nothing at
  16 taps: the reset value of ``coef_sum`` (it loads before any read), the
  hold's threshold ``LIVE > 8`` moved to 9, a wider clamp bound, and all of
  the eleven-slot ring's code.
* The correlator residual and valid from the output registers (1,912 um2)
  were not taken: one register would drive ports on both edges of the lane.
* ``make check-lockstep-case`` and sign-off were not run on the new RTL.

Top level
---------

The top's own logic is ``tridymite_pcc`` without its four lanes, which are
black boxes in its synthesis, and without its two 256x32 SRAMs. Release 1.4
synthesizes it to 23,967 cells and 380,581 um2 at the fast grade (129.6 MHz,
7.716 ns). Release 1.5 must bring it to at most 21,570 cells and 342,520 um2.

Where the area is
~~~~~~~~~~~~~~~~~

The table below is written by ``scripts/area_by_function_top.py`` from
release 1.4's synthesized netlist, from a clean build of the release 1.4.1
commit (``make area-tridymite_pcc AREA_NETLIST=...`` on that build's
``1_synth.v``), and is pasted here as the script printed it. Every flop is
classed by its register's name, and every other cell goes to the function
whose registers, clock gates, lane pins or top outputs its output reaches. A
cell that reaches several functions of one unit is the unit's shared decode
and control, unless one of them is a multiplier, which then takes it. A cell
that reaches several units stands under the top level. The logic in front of
a register is counted with it, so a row holds its multiplexers, adders and
multipliers. The script fails on a register that its table does not know
(``make area-tridymite_pcc-case``).

Roles: storage holds values that the function keeps across frames (sums,
weights, loop state, settings, counters), pipeline carries a value from one
cycle to a later one of the frame schedule, and control is the rest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Role
     - Flops
     - Cells
     - Area (um2)
   * - fusion correlators, four lanes
     - window power accumulators
     - storage
     - 248
     - 1,092
     - 21,150
   * - 
     - multipliers with operand multiplexers
     - pipeline
     - 248
     - 9,800
     - 102,893
   * - 
     - spine input register
     - pipeline
     - 444
     - 863
     - 26,414
   * - 
     - scaled sums A', B'
     - pipeline
     - 168
     - 171
     - 8,246
   * - 
     - error terms tP, tT
     - pipeline
     - 120
     - 268
     - 7,650
   * - 
     - shared decode and control
     - control
     - 0
     - 619
     - 6,183
   * - 
     - window count
     - control
     - 28
     - 55
     - 1,733
   * - 
     - operand selects
     - control
     - 32
     - 34
     - 1,629
   * - 
     - **unit total**
     - 
     - 1288
     - 12,902
     - 175,899
   * - fusion lane weighting
     - lane weight multipliers
     - pipeline
     - 46
     - 1,173
     - 13,258
   * - 
     - weighted error
     - pipeline
     - 18
     - 148
     - 2,239
   * - 
     - pair sum
     - pipeline
     - 25
     - 25
     - 1,225
   * - 
     - shared decode and control
     - control
     - 0
     - 113
     - 1,118
   * - 
     - lane pair selects
     - control
     - 3
     - 6
     - 176
   * - 
     - **unit total**
     - 
     - 92
     - 1,465
     - 18,015
   * - fusion loop
     - loop state and shared adder
     - storage
     - 128
     - 256
     - 7,755
   * - 
     - seed record
     - storage
     - 64
     - 69
     - 3,230
   * - 
     - gain multiplier
     - pipeline
     - 34
     - 1,255
     - 13,254
   * - 
     - broadcast stages
     - pipeline
     - 256
     - 256
     - 12,541
   * - 
     - slot count sample
     - pipeline
     - 18
     - 19
     - 913
   * - 
     - shared decode and control
     - control
     - 0
     - 589
     - 5,704
   * - 
     - run, seed and window check
     - control
     - 8
     - 117
     - 1,546
   * - 
     - **unit total**
     - 
     - 508
     - 2,561
     - 44,943
   * - fusion power history and weights
     - history sums HE, HX
     - storage
     - 296
     - 1,123
     - 22,562
   * - 
     - pending weights
     - storage
     - 32
     - 125
     - 2,333
   * - 
     - lane weights
     - storage
     - 32
     - 46
     - 1,800
   * - 
     - divider datapath
     - pipeline
     - 49
     - 283
     - 4,605
   * - 
     - memory read registers
     - pipeline
     - 66
     - 70
     - 3,309
   * - 
     - shared decode and control
     - control
     - 0
     - 836
     - 7,523
   * - 
     - window pointers
     - control
     - 32
     - 121
     - 2,359
   * - 
     - divider and commit control
     - control
     - 22
     - 79
     - 1,608
   * - 
     - memory ports
     - control
     - 0
     - 162
     - 1,403
   * - 
     - APB reads of the power memories
     - control
     - 15
     - 20
     - 811
   * - 
     - clearing sweep
     - control
     - 9
     - 27
     - 657
   * - 
     - **unit total**
     - 
     - 553
     - 2,892
     - 48,969
   * - register file, APB side
     - settings
     - storage
     - 246
     - 294
     - 12,808
   * - 
     - response
     - pipeline
     - 34
     - 317
     - 4,289
   * - 
     - held request
     - pipeline
     - 39
     - 124
     - 2,642
   * - 
     - shared decode and control
     - control
     - 0
     - 126
     - 1,092
   * - 
     - transfer control
     - control
     - 14
     - 34
     - 864
   * - 
     - **unit total**
     - 
     - 333
     - 895
     - 21,695
   * - register file, clk_dsp side
     - settings copy
     - storage
     - 201
     - 211
     - 9,928
   * - 
     - status bits
     - storage
     - 8
     - 32
     - 593
   * - 
     - response
     - pipeline
     - 33
     - 691
     - 8,119
   * - 
     - taken request
     - pipeline
     - 39
     - 41
     - 1,956
   * - 
     - link and engine
     - control
     - 10
     - 23
     - 601
   * - 
     - lane and power requests
     - control
     - 9
     - 18
     - 510
   * - 
     - shared decode and control
     - control
     - 0
     - 47
     - 408
   * - 
     - **unit total**
     - 
     - 300
     - 1,063
     - 22,116
   * - clock and reset controller
     - lane stamps
     - storage
     - 256
     - 283
     - 12,960
   * - 
     - discard counters
     - storage
     - 132
     - 400
     - 9,442
   * - 
     - frame counter
     - storage
     - 32
     - 155
     - 2,700
   * - 
     - frame load value
     - storage
     - 32
     - 34
     - 1,609
   * - 
     - command target frame
     - pipeline
     - 32
     - 215
     - 3,311
   * - 
     - lane commands and run state
     - control
     - 40
     - 242
     - 3,694
   * - 
     - frame phase and resets
     - control
     - 11
     - 16
     - 590
   * - 
     - shared decode and control
     - control
     - 0
     - 35
     - 319
   * - 
     - **unit total**
     - 
     - 535
     - 1,380
     - 34,626
   * - reference input
     - slot count
     - storage
     - 16
     - 20
     - 833
   * - 
     - slot count crossing
     - pipeline
     - 64
     - 92
     - 3,542
   * - 
     - window write register
     - pipeline
     - 37
     - 67
     - 2,081
   * - 
     - port register
     - pipeline
     - 27
     - 27
     - 1,323
   * - 
     - lock, order and synchronizers
     - control
     - 18
     - 38
     - 1,080
   * - 
     - shared decode and control
     - control
     - 0
     - 49
     - 464
   * - 
     - **unit total**
     - 
     - 162
     - 293
     - 9,322
   * - top level
     - logic shared between units
     - control
     - 0
     - 506
     - 4,830
   * - 
     - ties and unread logic
     - control
     - 0
     - 6
     - 138
   * - 
     - test controls
     - control
     - 0
     - 4
     - 29
   * - 
     - **unit total**
     - 
     - 0
     - 516
     - 4,997
   * - **top's own logic**
     - 
     - 
     - 3771
     - 23,967
     - 380,581

.. list-table::
   :header-rows: 1

   * - Role
     - Flops
     - Flop area (um2)
     - Cells
     - Area (um2)
   * - storage
     - 1723
     - 84,408
     - 4,140
     - 109,704
   * - pipeline
     - 1797
     - 88,042
     - 15,905
     - 223,810
   * - control
     - 251
     - 12,372
     - 3,922
     - 47,067

.. list-table::
   :header-rows: 1

   * - Unit
     - Products
     - Operands (bits, signed)
     - Result (bits)
   * - fusion lane weighting
     - 2
     - 15 x 9
     - 23
   * - fusion correlators, four lanes
     - 8
     - 18 x 14
     - 31
   * - fusion loop
     - 1
     - 18 x 16
     - 34

The 506 cells shared between units at the top level are mostly the four lane
controllers' stamp comparisons, which feed both their own due flags and the
register file's ``LATE_STATUS`` bits.

Multipliers
~~~~~~~~~~~

The products' shapes come from the word-level stage of the same synthesis.
The area alone is a trial synthesis of one product of that shape with
registered operands and result, with the same script, library and clock (7.716
ns), less its registers. The difference to the row above is the operand
multiplexers, the select decode and, in the correlators, the adder of the two
products.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Operands (bits, signed)
     - Result (bits)
     - Alone, each (cells, um2)
     - Row above, all (cells, um2)
   * - correlators, two a lane
     - 8
     - 14 x 18
     - 31
     - 937, 9,156
     - 9,800, 102,893
   * - lane weighting
     - 2
     - 9 x 15 (the weight is 8 bits, unsigned)
     - 23
     - 475, 4,833
     - 1,173, 13,258
   * - loop filter
     - 1
     - 16 x 18, bits 33:16 kept
     - 34
     - 1,026, 10,082
     - 1,255, 13,254

A trial of the correlator with its operands wired straight to one source each
came out 467 cells and 7,318 um2 smaller per lane, of which 80 registers
went with the sources that it left unread, so the correlators' operand
multiplexers hold about 390 cells and 3,400 um2 a lane.

Adders and accumulators
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Adder
     - Width (bits)
     - Count
   * - correlators
     - early minus late, before the spine input register
     - 13
     - 8
   * - correlators
     - sum or difference of the two products
     - 31
     - 4
   * - correlators
     - window power accumulation (``PE``, ``PX`` in one adder)
     - 31
     - 4
   * - correlators
     - window count
     - 7
     - 4
   * - lane weighting
     - pair sum, and pair sum plus the held pair
     - 25
     - 2
   * - loop
     - shared state adder, three inputs, and the position increment
     - 32, 16
     - 1, 1
   * - loop
     - window check (lead, margins)
     - 16
     - 4
   * - power
     - history update, residual and reference
     - 37
     - 2
   * - power
     - divider trial subtraction
     - 38
     - 1
   * - power
     - window pointers
     - 6
     - 4
   * - clock and reset
     - frame counter, target frame (two incrementers)
     - 32
     - 3
   * - clock and reset
     - stamp comparison, one a lane
     - 32
     - 4
   * - clock and reset
     - discard counters
     - 32
     - 4
   * - reference input
     - slot count, full check
     - 16
     - 2

Candidate changes
~~~~~~~~~~~~~~~~~

Each estimate is a trial synthesis of the whole top with the candidate's RTL
in a scratch copy, with the same script and settings as ``make
synth-tridymite_pcc``, and, where its timing mattered, a trial layout through
detailed placement at the fast grade (``make place-tridymite_pcc`` on the
scratch RTL). Release 1.4's own run of that layout gives a worst setup slack
of -0.09 ns at global placement, before repair (``gen_lane[1]``'s
``product0[30]``, from a select register through the operand multiplexer and
the multiplier), and +0.66 ns after repair and detailed placement, with a
placed cell area of 509,596 um2. The correlators' products stay as they are
(design review, row A3): each lane still forms B, A, tP, tT, PE and PX on its
own two multipliers between phases 5 and 1, though in another order, and
nothing is shared between lanes.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Estimate (um2, cells)
     - Frame phases
     - Fast grade's critical paths
     - Decision
   * - 1. Lane weighting on each correlator's own multipliers, in phases that
       its schedule leaves idle; the two products and the window power summed
       in one tree written as radix-4 rows, with the second product's digits
       negated to subtract; one register a source for the operand selects;
       one held sum and one held term instead of three and two; the lane
       weights move beside the correlators and the weighting unit keeps only
       the sum over lanes and its saturation.
     - -34,129, -2,443 (trial T5)
     - products in phases 5 to 2, below; phases 3 and 4 idle
     - The product path loses about 0.9 ns of select decode and gains the
       second product and the window sum in its tree. Trial T5: +0.67 ns
       placed. Its global placement read -6.52 ns on an unchanged path,
       lane 2's ``corr_late`` into the early-minus-late adder, which repair
       closed; trial T4, the same change before the radix-4 rows, read
       -0.05 ns there.
     - taken first
   * - 2. Loop broadcast: one register a state, loaded two cycles after the
       state by its own clock gate, in place of two free-running stages. The
       lanes see every state change two cycles after it, as before.
     - -6,589, -188 (trial T6 against T5)
     - loads in phases 5 to 8 while the loop runs, 10 after a seed
     - none; register to register. Trial T6: +0.06 ns global, +0.67 ns
       placed
     - taken second
   * - 3. Command comparison: the frame counter's next value feeds the target
       frame's register; two stamp comparators serve lanes 0 and 1 in phase
       8 and lanes 2 and 3 in phase 9 against the next frame number, so the
       target register and its two incrementers go.
     - -2,610, -95 (trial T7 against T6)
     - phases 8 and 9; stamps and frame writes stay in phases 0 to 7
     - The comparison was the worst endpoint after repair in release 1.4
       (``due_q``, +0.66 ns); it gains a 2:1 multiplexer and the counter's
       incrementer. Trial T7: +0.58 ns placed.
     - taken third
   * - Both broadcast stages removed, lanes fed from the state registers
     - -13,133, -272
     - none
     - none
     - dropped: the lanes' ``loop_*`` pins change in phases 4 to 10, though
       the lanes take them only in phase 11; a lane port must keep every edge
   * - The previous value of each state kept, with a multiplexer to the lanes
     - -3,236, +201
     - as 2
     - none
     - dropped for 2
   * - The target register removed, four comparators against the next frame
       number
     - +819, +174
     - phase 9
     - as 3
     - dropped for 3
   * - The correlator's two products and their sum in one cycle, as written
       today (trial T1)
     - -8,155, -280
     - unchanged
     - -1.62 ns at global placement; placed +0.35 ns only with 12,643 um2
       more placed cells than release 1.4
     - replaced by 1
   * - The loop filter's product as radix-4 rows (the loop alone)
     - +426, -5
     - unchanged
     - slightly faster in synthesis
     - dropped
   * - Radix-8 rows for the 14 x 18 product (alone)
     - +1,734, +181 a product
     - unchanged
     - none
     - dropped
   * - The loop gain register replaced by a select of the four gains
     - -196, +29 (on T7)
     - phases 2 to 5
     - one more gate level in front of the loop multiplier
     - dropped
   * - The power memories' read registers removed
     - about -3,300, -70
     - phases 2 to 9
     - the 256x32 read takes 5.1 ns at the slow corner, before a 37-bit
       adder
     - dropped
   * - The divider's subtraction shared with the history adders
     - roughly -2,000, -180, not synthesized
     - divisions paused in the update phases
     - none
     - not tried: every window pattern of the four lanes would need its
       commit deadline shown
   * - Settings kept once (APB or clk_dsp side), stamps kept once
     - about -9,900 or -6,300
     - not applicable
     - none
     - not possible: ``presetn`` alone resets the APB side's settings while
       the clk_dsp side keeps its copy, and a pending command keeps its stamp
       through a later ``LANE_STAMP`` write (specification, sections
       Resets alone and Lane control)

The three taken changes together estimate 337,253 um2 and 21,241 cells
(trial T7), 11.4% and 11.4% under release 1.4 and 1.5% under both targets.

Synthesis relaxes its clock to its worst path as a whole, so a small change
anywhere moves every unit's sizing. On trial T7, merging two select
registers in each correlator that always held the same value (a change that
removes eight flops) made the top 492 cells and 3,676 um2 larger, most of it
in units that the change does not touch (the power unit alone grew by 269
cells). The figures above
therefore carry about 2% of such noise, and each change is judged by its own
synthesis and placement as it goes in.

Correlator schedule
~~~~~~~~~~~~~~~~~~~

Candidate 1 gives each lane's correlator this schedule, the same in every
frame: the correlator sees one sample a frame at phase 4 whatever the lane's
taps or refill state, so no table by taps or refill frame applies. A product
column names what the operand selects give the two multipliers in that
phase; the sum of both (or their difference) enters the held sum at the end
of the phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - First multiplier
     - Second multiplier
     - Result, taken at the end of the phase or the next
   * - 5
     - ``e_Q * x_I``
     - ``e_I * x_Q``, subtracted
     - ``B_Q``, into the held sum
   * - 6
     - ``e_I * x_I``
     - ``e_Q * x_Q``
     - ``B_I``; ``B_Q'`` into the cross register
   * - 7
     - ``B_Q' * W_I`` (cross register)
     - ``B_I' * W_Q`` (held sum), subtracted
     - ``tP``
   * - 8
     - ``e_I * d_I``
     - ``e_Q * d_Q``
     - ``A_I``; ``tP`` into the term register
   * - 9
     - ``e_Q * d_I``
     - ``e_I * d_Q``, subtracted
     - ``A_Q``; ``A_I'`` into the cross register
   * - 10
     - ``A_I' * W_I`` (cross register)
     - ``A_Q' * W_Q`` (held sum)
     - ``tT``
   * - 11
     - ``wt * tP`` (term register)
     - idle
     - weighted ``tP``; ``tT`` into the term register
   * - 0
     - ``e_I * e_I``
     - ``e_Q * e_Q``, plus the residual window
     - ``PE`` sum into ``residual_power``; the held sum keeps the weighted
       ``tP``
   * - 1
     - ``x_I * x_I``
     - ``x_Q * x_Q``, plus the reference window
     - ``PX`` sum into ``reference_power``; the lanes' weighted ``tP``
       summed into ``eP``
   * - 2
     - ``wt * tT`` (term register)
     - idle
     - weighted ``tT``
   * - 3
     - idle
     - idle
     - the lanes' weighted ``tT`` summed into ``eT``
   * - 4
     - idle
     - idle
     - the spine input register takes the next sample

``eP`` is taken in phase 1 and ``eT`` in phase 3, ``residual_power`` in
phase 0 and ``reference_power`` with the window count in phase 1, as in
release 1.4, and the weights apply from the same phase (a new weight is
taken in phase 10). The loop therefore sees the same errors in the same
phases, and its 20 cycles do not change.
