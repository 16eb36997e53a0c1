Tridymite-PCC specification
===========================

Tridymite-PCC cancels the modem's own transmit echo on the four bonded DVB-S2X
carriers of the receive path. Each carrier has a lane that resamples and
rotates the transmit reference, filters it into a replica of the echo with an
adaptive complex LMS filter and subtracts the replica from the received
samples. A fusion estimator in the top level correlates the residuals of all
lanes with their reference and steers one delay and Doppler loop that is
common to the four lanes.

The block is built in IHP SG13G2 and closes at 115.2 MHz at the slow corner
(1.08 V, 125 C). One lane partition, ``pcc_lane``, is hardened and placed four
times (``u_lane0`` to ``u_lane3``). The top level, ``tridymite_pcc``, holds the
fusion estimator, the reference input, the APB register file and the clock and
reset controller. Ports and registers are listed in the interface description
(Tridymite-PCC interface), and chip integration is described in the
integration notes (Tridymite-PCC integration notes).

From release 1.7 the block has a second product, the long-window derivative,
whose lanes keep 1,024 reference samples instead of 512 for a modem whose
delay line leaves up to about twice the residual delay. Nothing else of the
function changes. Every rule below holds for both products with the window
depth ``W`` of each, and section `Long-window derivative`_ gives every figure
that differs.

Release 1.1 of the block is commit 0bf2d9e, signed off at both levels and as
an ECO on the routed top at the targets of this specification
(runs/release_1_1.rst). It adds the reference-loss bit of section Reference
loss. Release 1.0.1 is commit ce1c946 (runs/release_1_0_1.rst), with the RTL
of release 1.0 (commit 95f4129) and timing views, drop analysis and lane
outline settled as the design review's findings H1 to H7 describe.

This document is the reference for the RTL, the reference model (``model/``)
and the testbench. Where it gives an arithmetic step, the RTL and the model
compute exactly that step, bit for bit.

Conventions
-----------

A complex sample packs I in bits 23:12 and Q in bits 11:0, each a 12-bit two's
complement number. ``a >>> k`` is an arithmetic right shift (rounding towards
minus infinity). ``sat12(v)`` clamps ``v`` to -2048 to 2047, and ``satN``
likewise clamps to an N-bit two's complement range. Arithmetic on positions,
phases and frame numbers is modulo 2^32 unless a width is given. A
difference ``a - b`` that is "taken as signed" is the two's complement
interpretation of the N-bit difference.

``TAPS`` is the number of complex taps per lane, a parameter of the package
``pcc_pkg``. ``M = ceil(TAPS/12)`` is the number of complex
multiply-accumulates per cycle in each of the replica and the update. ``W``
is the depth of each lane's reference window in words, the package constant
``WINDOW_WORDS``: 512 in the base product and 1,024 in the long-window
derivative.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, base grade
     - Period, fast grade
     - Setup / hold uncertainty (base, fast)
   * - ``clk_dsp``
     - port, chip clock generator
     - 8.6805 ns (115.2 MHz)
     - 7.7160 ns (129.6 MHz)
     - 0.2605, 0.2315 / 0.05 ns
   * - ``clk_lane0`` to ``clk_lane3``
     - ``clk_dsp`` through one ``pcc_clock_gate`` per lane in the top
     - 8.6805 ns
     - 7.7160 ns
     - 0.2605, 0.2315 / 0.05 ns
   * - ``clk_ref``
     - port, from the modulator, asynchronous
     - 26.041 ns (38.4 MHz)
     - 23.148 ns (43.2 MHz)
     - 0.7813, 0.6945 / 0.05 ns
   * - ``pclk``
     - port, APB, asynchronous
     - 20.0 ns (50 MHz)
     - 20.0 ns
     - 0.6 / 0.05 ns

From release 1.3 the block serves two speed grades with one RTL and one
layout a level. The fast grade bonds four carriers of 10.8 Msps each. The
functional constraints read the grade from ``PCC_GRADE`` (``base`` or
``fast``) and take the setup uncertainty as 3% of each period rounded up to
0.1 ps. Scan shift runs at 25 MHz at both grades. Every other target holds
at both grades, and the pulse check holds each lane clock pulse to half of
its own grade's period (4.340 ns and 3.858 ns). The frame counter wraps after
about 447 s at the base grade and 398 s at the fast grade, so a stamp can lie
at most about 199 s ahead at the fast grade. The frame schedule, the loop's
cycle budget (section Fusion estimator) and every port's cycle are the same
at both grades, and the RTL of release 1.3 is that of release 1.2. The
long-window derivative exists at the base grade only.

At the lane level the gated clock enters on the port ``clk_lane`` and the
constraints name that clock ``clk_lane``. The lane clocks are synchronous to
``clk_dsp``; every other pair of clocks is asynchronous.

The two modes are ``func`` and ``shift``. In ``shift`` every clock port runs at
40.0 ns (25 MHz) with 1.2 ns setup uncertainty, ``test_mode`` and ``scan_en``
are 1, the lane clock gates are forced open and every reset synchronizer is
bypassed, so that the reset ports control every flip-flop. Both modes are
timed at the slow and fast corners.

Every reset is asserted asynchronously and released through a
``pcc_reset_sync`` in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What it resets
   * - ``rst_dsp_n``
     - ``clk_dsp``
     - the fusion estimator, the frame counter, the lane controller, the
       ``clk_dsp`` side of the register file and every lane's DSP logic
   * - ``rst_ref_n``
     - ``clk_ref``
     - the reference input and every lane's window write side
   * - ``presetn``
     - ``pclk``
     - the register file's settings and the APB side of the bridge
   * - lane reset command
     - ``clk_lane<k>``
     - one lane's DSP logic (coefficients, delay line, pipeline)

``rst_ref_n`` is synchronized once, in the top's reference input, and the
register that leaves that synchronizer drives every lane's ``rst_ref_n``. A
lane's ``rst_lane_n`` is the AND of the synchronized ``rst_dsp_n`` and the
lane's reset request, both register outputs, and the lane synchronizes it
again in its own ``clk_lane`` domain. When ``test_mode`` is 1, every reset
that passes through logic is replaced by its reset port after that logic
(``rst_lane_n`` is ``rst_dsp_n``).

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture), ``rst_dsp_n`` reaches
every flip-flop of the ``clk_dsp`` domain and of every lane without passing a
synchronizer, and each flip-flop with a reset is cleared asynchronously. A
``rst_dsp_n`` pulse in test mode therefore needs no rising edge of
``clk_dsp`` while it is low. It must be low for at least 4.2 ns, the longest
minimum pulse width of a reset pin in the kit's slow library (4.14 ns at the
largest input slew that the library allows), rounded up, and it must rise
clear of every rising edge of ``clk_dsp`` by the flip-flops' recovery and
removal times. Registers without a reset keep their values through a pulse
that holds no edge. Each of them is loaded again before an output uses it,
so the outputs after such a pulse are those after a longer one.

Every lane leaves a test-mode reset together with the top, in the cycle in
which ``rst_dsp_n`` rises, which is frame 0, phase 0 (section Frame timing).
The lane's first clock edge out of reset is the edge that begins phase 1 of
frame 0. As after a release in functional mode, the lane takes its first
``frame_start`` at the edge that begins frame 1, and its first ``out_valid``
comes in phase 4 of the frame in which its first valid sample is output
(section Outputs), once the loop has seeded and the delay line has
refilled.

What each reset does alone is given under `Resets alone`_.

Register clock gating (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most registers with a load enable load in a few cycles of the 12-cycle frame
and hold their value in the rest. From release 1.2 such a register bank runs
on its own gated clock, so that its flops and the tree below its gate switch
only in the cycles in which the bank loads. A bank is gated when it has at
least 8 flops and its enable is active in at most 3 of the 12 cycles of a
frame on the sustained workload (runs/power_recovery.rst gives the enables of
release 1.1 with their size and duty). A register that is loaded in one cycle
and cleared in the next, such as an output register that holds zero without
its valid flag, counts as a bank whose enable is the load or the clear. So
does the read register beside each SRAM, which loads after every read.

Each gate is an instance of ``pcc_clock_gate`` (``sg13g2_slgcp_1``) in the RTL,
placed beside the bank's registers, with the bank's load enable on
``GATE`` and ``scan_en`` on ``SCE``. The gates are written into the RTL rather
than inferred by synthesis, because inference gives one gate to every enable,
whatever its duty, and ties the test enable to a constant. A gated register
keeps its value while its gate is closed, so the function is that of release
1.1, and the gated register no longer has a multiplexer in front of it.
Every gate whose bank has a reset is also open while its domain's reset is
asserted. The enable is then known in reset, and a simulator that sees no
edge on a reset that starts low still resets the bank through its clock.

The gate's latch closes at the rising edge of its own clock pin, which sits
ahead of the bank in the tree. Each enable therefore comes from a register
or from a short decode of the frame phase, never from a long arithmetic
path, and the enable checks at every gate are met in both modes at the slow
and fast corners. The latch has no reset and is transparent while its clock
is low. Every enable is known (0 or 1) while its domain's reset is asserted,
so every gate output is known from its clock's first falling edge on, with
clocks that start high and clocks that start low.

``scan_en`` opens every register gate, so every gated register shifts in
``shift``, and the registers stay in the scan chains as before. In capture
(``test_mode`` at 1, ``scan_en`` at 0) each gate follows its enable. A
stopped lane's registers pass through two latch-based gates in series, the
lane gate and then the register gate. Neither can shorten a pulse, because
each latch changes only while its clock is low.

The clock tree builder treats every gate as a node of its domain's tree. The
insertion limits hold through the gates to every flop and SRAM pin: at most
5.1 ns from ``clk_dsp``, at most 3.0 ns of that inside a lane, and at most
0.7 ns of skew within each domain across all lanes.

Frame timing
------------

All DSP logic runs on a 12-cycle frame of ``clk_dsp``, one sample period at
9.6 Msps. The frame counter ``FC`` (32 bits) and the frame phase (0 to 11)
live in the clock and reset controller. The ``clk_dsp`` cycle that follows the
release of the synchronized ``rst_dsp_n`` is frame 0, phase 0. Precisely: if
``rst_dsp_n`` is high at the rising edges E1 and E2 and was low at the edge
before E1, the cycle that begins at E2 is frame 0, phase 0, and the frame
counter reads 0 during it.

When ``test_mode`` is 1 the release of ``rst_dsp_n`` bypasses the
synchronizer. If ``rst_dsp_n`` is low at the rising edge E0 and high at the
next one, the cycle that begins at E0 is frame 0, phase 0. A pulse that
falls and rises between two edges likewise makes the cycle in which it rises
frame 0, phase 0.

``frame_start`` is high in phase 11 of every frame, so that a lane register
sees it at the edge that begins phase 0. A lane numbers its own phases from
that edge. The lane phases and the top's phases are therefore equal.

Sample ``n`` of a lane is the input sample presented on ``in_data`` with
``in_valid`` during frame ``n - 1`` (at any phase). It is processed from the
start of frame ``n``. At most one sample per lane and frame is allowed. If a
second arrives in the same frame, the last one is kept.

Data flow of one lane
---------------------

Reference window
~~~~~~~~~~~~~~~~

The reference stream on ``ref_data``, ``ref_carrier`` and ``ref_valid`` carries
the four carriers in a fixed rotation, one sample of each in four ``clk_ref``
cycles. The reference input (``pcc_refin``) registers the port signals and
tracks the rotation.

* After ``rst_ref_n`` the input is unlocked and writes nothing. The first
  registered sample with ``ref_valid`` = 1 locks it. That sample's carrier
  ``c`` becomes the current turn, the slot count ``S`` (16 bits) is 0, and the
  first fully written slot ``S_first`` is 0 if ``c`` = 0 and 1 otherwise.
* While locked, every ``clk_ref`` cycle is the turn of one carrier, in the
  order 0, 1, 2, 3. In the turn of carrier ``t`` the input writes lane ``t``'s
  window at address ``S mod W``. The word written is the registered
  ``ref_data`` if ``ref_valid`` is 1 and ``ref_carrier`` equals ``t``, and 0
  otherwise, so that a carrier that pauses leaves zeros, not old samples. After
  the turn of carrier 3, ``S`` increments.
* A registered sample with ``ref_valid`` = 1 and a carrier other than the
  current turn sets the sticky status bit ``ref_order_error`` and is not
  written. If ``rst_ref_n`` is asserted less than one ``clk_ref`` period plus
  three ``clk_dsp`` periods after the ``clk_ref`` edge that registers such a
  sample (52.1 ns at the base grade, 46.3 ns at the fast grade), the bit can
  stay clear, because the crossed event is dropped once the crossed
  ``locked`` has fallen.
* ``full`` is set when ``S`` reaches ``S_first + W``, and stays set until
  ``rst_ref_n``.

Each lane's ``pcc_refwin`` writes the word into port A of its two-port SRAM
of ``W`` words of 32 bits (512x32 in the base product) on ``clk_ref``, one
register stage after the lane's ``ref_*`` ports. Port B is read on
``clk_lane``, one read a cycle.

``S`` crosses into ``clk_dsp`` as a Gray count. A register on ``clk_ref``
holds the Gray code of ``S``, a two-stage ``pcc_sync`` on the ungated
``clk_dsp`` takes it, and a register on ``clk_dsp`` holds the decoded count,
so the crossed count trails ``S`` by one ``clk_ref`` cycle and three
``clk_dsp`` cycles. ``locked``, ``full`` and ``S_first`` cross through their
own two-stage synchronizer alone, and the crossed ``locked`` reads 0 until
phase 5 of frame 0 after ``rst_dsp_n``. ``Sw`` below is the crossed
count. With the bench's clocks (``clk_ref`` period exactly three ``clk_dsp``
periods), ``Sw`` advances by exactly one per frame.

Reference loss (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the sticky status bit ``ref_lost`` (``LOOP_STATUS`` bit 5).
It is set in the ``clk_dsp`` cycle after ``locked``, as crossed into
``clk_dsp``, falls from 1 to 0, which happens only when ``rst_ref_n`` resets
the reference domain alone. Software that polls ``LOOP_STATUS`` learns in
this way of a reference reset that it missed, and seeds the loop again. The
bit follows the rules of ``window_error`` and ``ref_order_error``: a write of
1 to bit 5 clears it, a fall of ``locked`` in the same cycle as the clear
wins, and ``rst_dsp_n`` clears it. Release 1.1 made it as an ECO on the
routed top of release 1.0.1, with the RTL change as a patch
(runs/eco_1_1.rst). From release 1.2 it is part of the RTL and the model,
and the testbench's ``ref_lost`` run covers it.

Window check
~~~~~~~~~~~~

For the loop state broadcast in frame ``k`` with integer position
``a = P[31:16]``, the top computes ``window_ok``:

* ``d_hi = Sw - (a + 2)``, 16 bits, taken as signed, is at least 2;
* ``L = a - TAPS - 3`` and ``d_lo = Sw - L``, 16 bits, taken as signed, is at
  most ``W - 3`` (509 in the base product);
* and, while ``full`` is 0, ``L - S_first``, 16 bits, taken as signed, is at
  least 0.

``Sw`` is sampled in phase 8 of frame ``k - 1``. The sticky status bit
``window_error`` is set when ``window_ok`` falls from 1 to 0 while the loop
keeps running. A check that has not passed yet since the seed (the window
still filling at start-up) sets nothing. The span from ``L`` to
``a + 2`` covers the four Farrow samples of the current position and every
position that a refill extrapolates back to, as long as the drift ``D`` lies
from -1 to 1/16 slot a frame. A refill reads sample ``F - i`` in frame
``F + j`` about ``(i + j)(1 + D)`` slots behind the position of that frame,
and the span holds positions up to ``TAPS + 2`` slots behind it, which limits
``D`` most at 32 taps, where ``i + j`` reaches 32. ``LOOP_DRIFT0`` must
therefore lie from 0xFFFF_0000 to 0x0000_1000, and a value outside that range
is not allowed. The SRAMs are not reset, so a
lane never uses a span that fails this check. The write position and a read
of the same word never meet while the check holds, because the read stays at
least two slots behind the slot being written.

The first two conditions pass while the lag ``g = Sw - a`` lies from 4 to
``W - TAPS - 6`` slots, which is 490 in the base product at 16 taps. At
start-up the third condition passes once ``Sw`` has reached
``S_first + g + TAPS + 3``. The window is full ``W`` slots after
``S_first``. In the base product that is 512 slots, 53.3 us at the base
grade and 512 frames while ``clk_ref`` runs at exactly a third of
``clk_dsp``.

Resampler
~~~~~~~~~

``pcc_farrow`` is a cubic (Catmull-Rom) Farrow interpolator. For position
``P`` (16 integer and 16 fraction bits) it reads the window words
``x[-1], x[0], x[1], x[2]`` at addresses ``a - 1 .. a + 2`` modulo ``W``, takes
the fraction ``mu = P[15:6]`` (10 bits, unsigned), and computes for I and Q
separately::

    C1 = x[1] - x[-1]
    C2 = 2*x[-1] - 5*x[0] + 4*x[1] - x[2]
    C3 = -x[-1] + 3*x[0] - 3*x[1] + x[2]
    t  = C3
    t  = ((t * mu) >>> 10) + C2
    t  = ((t * mu) >>> 10) + C1
    t  = (t * mu) >>> 10
    y  = sat12(x[0] + (t >>> 1))

Rotator
~~~~~~~

``pcc_rotator`` multiplies the resampled sample by ``cos + j sin`` of the
angle ``theta = PH[31:22]`` (10 bits of the phase ``PH``). The sine table has
1024 entries::

    SIN[i] = floor(2047 * sin(2*pi*i/1024) + 0.5)
    COS[i] = SIN[(i + 256) mod 1024]

and the RTL holds a quarter wave (``SIN[0]`` to ``SIN[256]``) in the generated
file ``rtl/pcc_sine_rom.sv``. With ``c = COS[theta]`` and ``s = SIN[theta]``::

    u_I = sat12((y_I*c - y_Q*s) >>> 11)
    u_Q = sat12((y_I*s + y_Q*c) >>> 11)

The result ``u`` is the rotated reference sample that enters the delay line.

Delay line and refill
~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the rotated samples in a delay line and a history count ``H``,
the number of consecutive valid samples ending with the newest one.

In each frame ``k`` in which the lane runs (``run_k``, below) and the loop
state is valid (``loop_valid``), the lane computes ``u_k`` from the state
``P_k, PH_k`` that it registered at the start of frame ``k``. In any other
frame it computes nothing and ``H`` becomes 0.

A frame ``F`` in which the lane computes ``u_F`` while ``H`` is 0 starts a
refill. During a refill the lane also computes two older samples per frame,
from positions and phases extrapolated back from the state of frame ``F``
(``D_F`` and ``FR_F`` are the drift and frequency broadcast with it)::

    P(F - i)  = P_F  - i * (0x0001_0000 + D_F)
    PH(F - i) = PH_F - i * FR_F

Each frame of a refill adds its own sample and two older ones, and the refill
stops once ``H`` reaches ``TAPS + 1``. ``H`` counts current and refilled
samples together, so after frame ``F + j`` of a refill it is
``min(TAPS + 1, 3*(j + 1))``. Outside a refill ``H`` grows by one a frame up to
``TAPS + 1``. Which older samples a frame computes is left to the RTL, as long
as every sample is in the delay line before the replica reads it. The lane
computes its own sample in phase 0 and older samples in phases 4 and 8 in the
first frame of a refill, and older samples in phases 0 and 4 and its own in
phase 8 in the frames after, with the newest older sample ``u_{F-1}`` last.

The update with the residual of sample ``n`` always uses the samples
``u_{n-k}`` that the replica of sample ``n`` used, also when a refill has
started since.

A sample is written into the delay line directly only at the entries that a
refill can reach, and the other entries are filled by the shift alone. A
lane's own sample lands at entry 0. A refill makes ``R = TAPS - floor(TAPS/3)``
older samples: refill ``m`` (``m`` from 0 to ``R - 2``), sample
``F - (m + 2)``, is started in frame ``F + floor(m/2)`` and lands at entry
``3 floor(m/2) + 2 + (m mod 2)``, and the last one, sample ``F - 1``, started
in frame ``F + L`` with ``L = floor((R - 1)/2)``, lands at entry ``L + 1``. At
16 taps the directly written entries are 0, 2, 3, 5, 6, 8, 9, 11, 12, 14 and
15, and the RTL has no direct-write logic for entries 1, 4, 7, 10 and 13.

With 24 taps the window reads of a refill frame are 12, one a cycle, and the
Farrow and rotator run three times in the frame.

LMS replica filter
~~~~~~~~~~~~~~~~~~

``pcc_lms`` holds ``TAPS`` complex coefficients ``W[k]``, each 18-bit I and
18-bit Q (value ``W / 2^15``), cleared by the lane's reset. The replica of
sample ``n`` is::

    Y_I = sum over k of (W_I[k]*u_I[n-k] - W_Q[k]*u_Q[n-k])
    Y_Q = sum over k of (W_I[k]*u_Q[n-k] + W_Q[k]*u_I[n-k])

computed exactly (no rounding inside the sum). Sample ``n`` is valid when the
lane held an input sample for frame ``n``, ``run_n`` and ``loop_valid_n`` were 1,
and ``H`` at the end of frame ``n`` was at least ``TAPS + 1``. Its residual is::

    e_I = sat12(r_I - (Y_I >>> 15))
    e_Q = sat12(r_Q - (Y_Q >>> 15))

The filter is a delayed LMS. The residual of sample ``n``, if valid and
``mu`` (the lane's ``LANE_CFG.MU``) is not 0, updates every coefficient::

    g_I = e_I*u_I[n-k] + e_Q*u_Q[n-k]
    g_Q = e_Q*u_I[n-k] - e_I*u_Q[n-k]
    W_I[k] = sat18(W_I[k] + (g_I >>> mu))
    W_Q[k] = sat18(W_Q[k] + (g_Q >>> mu))

A lane takes its ``LANE_CFG`` fields from the ``clk_dsp`` side's copy at the
start of every frame, together with the loop state. The update with the
residual of sample ``n`` uses the MU taken at the start of frame ``n + 2``,
and the correlator outputs of sample ``n`` (section Outputs) use the MAIN_TAP
taken at the start of frame ``n + 1``, in which its replica is computed.

The replica of sample ``n`` uses the coefficients after every update from the
residuals of samples up to ``n - 2``, and none from ``n - 1`` or later.

Schedule
~~~~~~~~

The frame schedule of sample ``n`` in a lane is fixed.

.. list-table::
   :header-rows: 1

   * - Frame
     - Phases
     - Step
   * - ``n``
     - 0
     - loop state and run flag registered, held sample taken
   * - ``n`` and ``n + 1``
     - from 0
     - window reads in phases 0 to 3 (refill samples in 4 to 11), Farrow and
       rotator for ``u_n``, ready before phase 11 of frame ``n + 1``
   * - ``n + 1``
     - 0 to 11
     - replica, the ``M`` taps ``k`` with ``floor(k/M) = 11 - c`` in phase
       ``c`` (the newest sample last)
   * - ``n + 2``
     - 0 to 3
     - last products, sum, subtraction and saturation
   * - ``n + 2``
     - 4
     - ``out_data``, ``out_valid`` and ``corr_*`` driven
   * - ``n + 2`` and ``n + 3``
     - from 6
     - coefficient update with ``e_n``, each tap ``D`` phases after the phase
       ``r`` in which the replica reads it: phase ``r + D`` of frame ``n + 2``
       if that is at most 11, else phase ``r + D - 12`` of frame ``n + 3``

``D`` follows from the ``G = ceil(TAPS/M)`` groups of ``M`` taps that the
replica reads, in phases ``12 - G`` to 11. It is ``G - 6`` where ``2G - 7``
is less than 12 (``G`` at most 9), and 6 otherwise. At 16 taps ``D`` is 2 and
the update runs in phases 6 to 11 of frame ``n + 2`` and 0 and 1 of frame
``n + 3``; at 24 and 32 taps ``D`` is 6. The first group's update is never
earlier than phase 6, the first in which the gradient of ``e_n`` is ready.

Each tap is therefore read for the replica of sample ``n + 1`` before the
update with ``e_n`` reaches it, and updated before it is read for the replica
of sample ``n + 2``. Reading the newest sample last gives the resampler and
rotator until phase 11 of frame ``n + 1`` to deliver ``u_n``.

Outputs
~~~~~~~

``out_valid`` is high for one cycle, in phase 4 of frame ``n + 2``, for each
valid sample ``n``, with ``out_data = {e_I, e_Q}``. In every other cycle
``out_valid`` and ``out_data`` are 0.

In the same cycle the lane drives ``corr_valid`` and, for the main tap
``m = min(max(LANE_CFG.MAIN_TAP, 1), TAPS - 1)``:

* ``corr_residual = e_n``;
* ``corr_early = u_{n-m+1}``, ``corr_prompt = u_{n-m}``,
  ``corr_late = u_{n-m-1}``;
* ``corr_coef = W[m]`` as used for the replica of sample ``n`` (I in bits
  35:18, Q in 17:0).

The ``corr_*`` buses are 0 whenever ``corr_valid`` is 0.

Snapshot
~~~~~~~~

``pcc_snapshot`` stores residuals in the single-port 512x32 SRAM. An arm
request starts a capture of the next 512 valid residuals, at addresses 0 to
511, each as ``{7'h00, SAT, e_I, e_Q}``. ``SAT`` (bit 24) is 1 when
``sat12`` clipped ``e_I`` or ``e_Q`` of the residual stored in that word,
that is, when ``r_I - (Y_I >>> 15)`` or ``r_Q - (Y_Q >>> 15)`` lay outside
-2048 to 2047; bits 31:25 are 0. ``SAT`` is registered with ``out_data``,
cleared with it by the lane reset, and written with its residual, so a word
and its flag always belong to the same residual. ``out_data``,
``corr_residual`` and every port are unchanged by it. Releases 1.4 and
earlier write bit 24 as 0. Release 1.4.1 added the flag by a metal-only
change of the lane, and from release 1.5 on it is part of the RTL. ``stat_snap_busy`` is high during the
capture, and ``stat_snap_done`` is set when it ends and cleared by the next
arm. An arm during a capture starts it again at address 0. A lane reset
ends a running capture and clears both flags. A word is written in the cycle
in which its residual is output.

A read request (``snap_req`` with ``snap_addr``) returns ``snap_rdata`` with a
one-cycle ``snap_ack``. A capture write takes the SRAM first. A read that meets
a write waits one cycle and therefore returns the word just written. The ack
comes at most four cycles after the request.

Fusion estimator
----------------

``pcc_fusion`` takes each lane's ``corr_*`` outputs into spine input
registers in phase 5. A lane contributes to sample ``n``'s errors only if its
``corr_valid`` was high and the lane was running (``run``) in frame
``n + 2``. For each contributing lane::

    d   = corr_early - corr_late                     (13-bit I and Q)
    A_I = e_I*d_I + e_Q*d_Q
    A_Q = e_Q*d_I - e_I*d_Q
    A'  = A >>> 12                                   (I and Q)
    tT  = (A'_I*W_I + A'_Q*W_Q) >>> 16
    B_I = e_I*x_I + e_Q*x_Q                          (x = corr_prompt)
    B_Q = e_Q*x_I - e_I*x_Q
    B'  = B >>> 11
    tP  = (B'_Q*W_I - B'_I*W_Q) >>> 16
    PE  = e_I*e_I + e_Q*e_Q
    PX  = x_I*x_I + x_Q*x_Q

with ``W = corr_coef``. Multiplying by the conjugate of the main coefficient
removes the lane's echo phase and gain sign from both errors, so that the
loop's error has the same sign whatever the echo phase of each lane. The
weighted errors of sample ``n`` are::

    eT(n) = sat18((sum over lanes of wt_l * tT_l) >>> 4)
    eP(n) = sat18((sum over lanes of wt_l * tP_l) >>> 4)

A lane that does not contribute adds 0.

SNR weights
~~~~~~~~~~~

For each lane the estimator accumulates ``PE`` and ``PX`` of its contributing
samples over windows of 128 samples. When a window completes, its two sums
(``AE``, ``AX``, at most 2^30) are written to the residual power SRAM and the
reference power SRAM at address ``64*l + ptr_l``, and the lane's history sums
are updated::

    old_E, old_X = words at that address if fill_l = 64, else 0
    HE_l = HE_l - old_E + AE
    HX_l = HX_l - old_X + AX
    ptr_l  = (ptr_l + 1) mod 64
    fill_l = min(fill_l + 1, 64)
    wt_l   = 255 if HE_l = 0, else min(255, floor(8 * HX_l / HE_l))

``wt_l`` is 0 while ``fill_l`` is 0. A new weight applies to the errors of
samples from ``n + 4`` on, where ``n`` is the sample that completed the window.
After ``rst_dsp_n`` a sweep writes 0 to all 256 words of both SRAMs, one word a
cycle, and every sum, pointer, fill count and weight starts at 0.

Loop
~~~~

The loop state is the position ``P`` (16.16 slots), the drift ``D`` (signed,
16.16 slots a frame), the phase ``PH`` (2^32 to a turn) and the frequency
``FR`` (signed, phase a frame). The loop runs when ``LOOP_CTRL.ENABLE`` is 1,
the reference input is locked (as crossed into ``clk_dsp``) and ``rst_dsp_n``
is released. In the first frame ``f_s`` in which it runs it is seeded::

    P  = {Sw, 16'h0000} - LOOP_LAG
    D  = LOOP_DRIFT0
    PH = 0
    FR = LOOP_FREQ0

``LOOP_SEED`` and ``LOOP_SEED_FRAME`` record ``P`` and ``f_s``. In each later
frame ``k`` the state is updated from the errors of sample ``k - 4`` (0 if
``k - 4 < f_s``)::

    D  = D  + ((KI_T * eT(k-4)) >>> 16)
    P  = P  + 0x0001_0000 + D + ((KP_T * eT(k-4)) >>> 16)
    FR = FR + ((KI_P * eP(k-4)) >>> 16)
    PH = PH + FR + ((KP_P * eP(k-4)) >>> 16)

using the new ``D`` and ``FR``. The gains are the signed 16-bit fields of
``LOOP_GAIN_T`` and ``LOOP_GAIN_P``. The loop takes ``KI_P``, ``KP_P``,
``KI_T`` and ``KP_T`` from the ``clk_dsp`` side's copy in phases 1, 2, 3 and 4
of frame ``k - 1``, so a ``LOOP_GAIN_P`` or ``LOOP_GAIN_T`` write that reaches
the copy among them acts on the state of frame ``k`` for the gains taken after
it and on that of frame ``k + 1`` for the others. The top drives
``loop_position``, ``loop_drift``, ``loop_phase``, ``loop_freq`` and
``loop_valid`` (the loop runs and ``window_ok``) in phase 11 of frame
``k - 1``, and every lane registers them with ``frame_start``. A lane never
combines parts of two updates.

When the loop stops running (``LOOP_CTRL.ENABLE`` cleared, ``rst_ref_n``,
``rst_dsp_n``) ``loop_valid`` falls, and the loop seeds again in the first
frame in which it runs again. The loop samples ENABLE and the crossed
``locked`` in phase 8 and keeps a fall of ``locked`` from any cycle until
that phase 8. A fall from which the input has locked again before the next
phase 8 (a short ``rst_ref_n``) therefore stops the loop in that phase 8,
and it seeds again from the new ``Sw`` in phase 8 of the frame after.

Cycle budget
~~~~~~~~~~~~

The residual of sample ``n`` leaves a lane in phase 4 of frame ``n + 2`` and the
state that includes it is registered by every lane at the start of frame
``n + 4``: 20 cycles, against the limit of 24. The table counts the path
through ``eT`` and the position, the last to settle.

.. list-table::
   :header-rows: 1

   * - Step
     - Phases
     - Cycles
   * - lane residual register to spine input register
     - 4
     - 1
   * - correlator products (B, A) and conjugate main coefficient (tP, tT),
       two multipliers a lane
     - 5 to 10
     - 6
   * - lane weighting on the same multipliers (tP in 11, tT in 2), with
       ``PE`` and ``PX`` between
     - 11 to 2
     - 4
   * - sum over lanes and saturation (``eP`` in phase 1, ``eT`` in 3)
     - 3
     - 1
   * - loop filter, one shared multiplier, and the state updates
     - 4 to 6
     - 3
   * - broadcast register, loaded two cycles after its state
     - 7 to 8
     - 2
   * - wait for the phase at which the lanes take the state
     - 9 to 10
     - 2
   * - lane input register to NCO state, at the frame start
     - 11
     - 1
   * - total
     -
     - 20

Each lane's two multipliers form, in order, ``B_Q`` in phase 5, ``B_I`` in 6,
``tP`` in 7, ``A_I`` in 8, ``A_Q`` in 9, ``tT`` in 10, ``wt * tP`` in 11,
``PE`` in 0, ``PX`` in 1 and ``wt * tT`` in 2, and rest in phases 3 and 4.
The two products of a phase and, for ``PE`` and ``PX``, the window sum are
added in one tree. The multipliers are nine in all: two for each lane's
correlator, which also weight that lane's terms, and one for the loop
filter. Each state reaches the lanes two cycles after its update, in phases
5 to 8 while the loop runs and in phase 10 after a seed.

Size
----

``TAPS`` is 16. The first synthesis (records in ``runs/synthesis_taps.rst``)
gave these counts at the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells, 16 taps
     - Synthesized cells, 24 taps
   * - lane, each of four
     - 18,000
     - 32,225
     - 33,694
   * - top's own logic
     - 12,000
     - 28,937
     - 28,937
   * - whole block
     - 84,000
     - 157,837
     - 163,713

Storage alone changes between 16 and 24 taps (184 cells a tap), so no tap
count in the accepted range brings the block near the planned 84,000 cells.
16 taps gives the count nearest it. The planned size of the block is
therefore corrected to the measured one, about 158,000 cells as synthesized
and ten SRAMs. Since the lane filter's dead ``pending`` register was removed
(commit 6dc5052) the lane synthesizes to 32,266 cells at 16 taps and the
block to 158,001 (runs/synthesis_taps.rst). The shared multipliers of the estimator (eleven up to release 1.4,
nine from release 1.5) and the twenty or so
of each lane take about 1,000 cells each in this kit, which has no full-adder
cell, and account for most of the difference. Each level stays within the
locked ceiling's allowance.

Release 1.5 recovers area at both levels without changing any port
(runs/area_recovery.rst). Its synthesis at 16 taps and the fast grade gives
25,517 cells (365,681 um2 of logic) a lane and 21,092 cells (336,515 um2) in
the top's own logic, so the planned size of the block is corrected to the
measured one of release 1.5: 123,160 cells as synthesized (4 x 25,517 +
21,092) and ten SRAMs. Release 1.4 synthesized to 140,187. Release 1.8's
mends of the bridge add 794 cells (15,362 um2) to the top, which made 21,886
cells in the top. With release 1.9's bridge the top synthesizes to 21,963
cells (352,487 um2) and the block to 124,031.

Outline
-------

The lane's outline is fixed (release 1.5: 1,210.08 x 1,126.44 um, derived in
the floorplan and clocking chapter), and the flow builds it at that size
whatever the synthesized area, so that the top, its pins and its
views keep the lane that they were built against. The utilization is held to
52% instead: at most 52% of the lane's core after placement, and within one
point of it after routing. The figure is derived from the lane's synthesized
cell area ``A`` at a lane utilization of 52%. Repair, scan and the clock tree
grow the cells by a factor of 1.2, and the lane's two SRAMs add 230,370 um2.
The lane is 1,262.88 um wide, with a core 1,247.52 um wide inside margins of
7.68 um, so for ``A`` = 414,451 um2 at 16 taps (release 1.2)::

    lane core area   = (1.2 x 414,451 + 230,370) / 0.52  = 1,399,445 um2
    lane core height = 1,399,445 / 1,247.52               = 1,121.78 um
                     -> 297 rows of 3.78 um               = 1,122.66 um
    lane height      = 1,122.66 + 2 x 7.56                = 1,137.78 um

The outline is derived again only when the routed utilization moves more than
one point from 52%. Release 1.2's register clock gates removed the enable
multiplexers, and the routed lane on the release 1.1 outline (1,262.88 x
1,190.70 um, ``A`` = 443,394 um2) came to 50.4%, so the outline above
replaced it.

The die places the four lanes in a column on the west edge with a channel of
20.16 um between neighbours and at both ends. Once each lane is moved onto
the row grid the channels are 18.90 or 22.68 um, inside the limit of 25 um for
a channel between partitions. East of the lanes, beyond another channel of
20.16 um, the spine is 320.16 um wide and holds the top's logic and both of
its SRAMs, and the west margin of 20.16 um holds the top's port buffers::

    die width  = 20.16 + 1,262.88 + 20.16 + 320.16        = 1,623.36 um
    die height = 4 x 1,137.78 + 5 x 20.16                 = 4,651.92 um
               -> 1,231 rows of 3.78 um                   = 4,653.18 um

The die is 2.87 times as tall as it is wide. The area goals of both levels are
those of the first outline, whose lane was 1,150.08 x 1,307.88 um and whose
die was 1,440.48 x 5,515.02 um with the SRAMs in a strip below lane 3, and the
present outline lies inside them.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Area goal, ``die_area_um2``
   * - ``pcc_lane``
     - 1,262.88 x 1,137.78
     - 1,436,880
     - at most 1,504,167 um2
   * - ``tridymite_pcc``
     - 1,623.36 x 4,653.18
     - 7,553,786
     - at most 7,944,277 um2

A later change that adds cells to the lane raises its utilization and leaves
the outline as it is, unless the routed utilization leaves the one-point
window. The routed lane of release 1.0 (commit 95f4129) held 531,293 um2 of
cells, 1.20 times its ``A``, and filled 51.9% of its core. The floorplan and
clocking description gives the placement inside these outlines.

Lane control
------------

Each lane has a run flag ``run_k`` for every frame, and a lane controller in
``pcc_clock_reset`` that owns the lane's clock gate. After ``rst_dsp_n`` every
lane runs. Software changes the state with a command (stop, restart or reset)
written to ``LANE_CMD`` together with a frame stamp in ``LANE_STAMP``.

* Commands are scheduled one frame ahead. At phase 0 of frame ``j``, a pending
  command with stamp ``s`` acts at frame ``j + 1`` if ``s - (j + 1)``, taken as
  a signed 32-bit number, is at most 0. If that difference is negative the
  stamp had passed, and the lane's bit in ``LATE_STATUS`` is set. The lead of
  a stamp over the frame counter must stay below 2^31 frames, so that the
  comparison is correct across the wrap of the frame counter.
* The stamp is taken from ``LANE_STAMP`` when ``LANE_CMD`` is written, so a
  later write of ``LANE_STAMP`` does not move a pending command.
* One command can be pending per lane. A new command replaces a pending one,
  and writing command 0 cancels it.
  ``rst_dsp_n`` clears every pending command.
* A sample ``n`` is accepted only if ``run_n`` is 1 and frame ``n`` is not a
  reset frame. Every other sample presented on ``lane<k>_in_valid`` is
  discarded and counted in ``LANE_DISCARD`` (in the top, on ``clk_dsp``).
  While a lane runs the top drives its ``cfg_run`` high during frame ``n - 1``
  exactly when sample ``n`` is accepted, and the lane holds a sample only then.
* **Stop at frame F**: ``run`` is 0 from frame ``F``. Samples before ``F``
  complete normally. The lane keeps its clock until its pipeline has drained
  (``stat_idle``: no output, correlator value, coefficient update or snapshot
  access pending) and then its gate enable falls at the start of phase 11, so
  that the lane's last clock edge begins phase 11 of a frame. The
  coefficients are kept.
* **Restart at frame F**: the gate enable rises at the start of phase 11 of
  frame ``F - 1``, so that the lane's first edge begins phase 0 of frame ``F``,
  and ``run`` is 1 from frame ``F``. The lane's history is empty, so frame ``F``
  starts a refill. Sample ``F`` is accepted by the top but reaches the lane
  only if it is presented in phase 11 of frame ``F - 1``. Either way it is
  invalid, since the refill has not filled the history yet. A restart of a lane that is still draining keeps its
  clock running.
* A restart at frame ``F`` of a lane that runs in frame ``F - 1`` changes
  nothing, and the lane starts no refill. A stop at ``F`` of a lane that does
  not run in frame ``F - 1`` changes nothing either.
* **Reset at frame F**: ``rst_lane_n`` is low from phase 0 to phase 7 of frame
  ``F - 1`` (the clock runs through that frame, also for a stopped lane) and
  sample ``F`` is discarded. Outputs of samples ``F - 3`` and later that were
  still in the pipeline are lost. The coefficients are cleared and the
  history is empty, and the lane returns to the run state it had. The
  bridge takes the lane as in reset for the whole of frame ``F - 1``
  (interface description, section Where requests meet).

The gate cell's latch keeps every lane clock pulse whole. A restarted lane
gives valid output from its ninth sample on with 24 taps (the first output
in frame ``F + 10``), and within 16 samples for every ``TAPS`` from 16 to 32.

Register file and bridge
------------------------

``pcc_apb_regs`` is an AMBA 3 APB slave on ``pclk``. Settings live in the
register file, reset by ``presetn``. The ``clk_dsp`` side keeps a copy of
the loop and lane settings and takes the whole set by a settings transfer: a
request toggle through ``pcc_sync``, with the operation, lane, data and a
copy of the settings held in the register file from the toggle until the
acknowledge. These held words have no reset, so ``presetn`` never changes
them under a request. Every write of a loop or lane setting (``LOOP_CTRL``
to ``LOOP_GAIN_P``, ``LANE_CFG``) starts a transfer. After ``rst_dsp_n`` the
``clk_dsp`` side asks for the settings, and the register file sends them once
the link is up, unless no loop or lane setting was written since ``presetn``
(both sides then hold the reset values). Settings owed when the link comes
up, after ``rst_dsp_n`` or after a write made while the link was down, leave
at the first ``pclk`` edge at which the link is free. An access that waits
then carries them in its own request, and the ``clk_dsp`` side takes them
at the edge at which it takes the access, which then executes with them.
Otherwise they leave in a transfer of their own. Status and lane accesses cross the same way in the other
direction.

The link between the two sides is up once the ``clk_dsp`` side has left
reset and has seen the register file out of reset. After ``rst_dsp_n`` a
request can leave at the third rising edge of ``pclk`` after the start of
phase 6 of frame 0, and after ``presetn`` at the sixth or seventh rising
edge of ``pclk`` at which ``presetn`` is high. Every wait on PREADY is
bounded:

* a settings write or read completes in the access phase's first cycle when
  no transfer is in flight, and otherwise waits for it (and, right after
  ``presetn``, for the release to pass the reset synchronizer). The settings
  transfer that follows ``rst_dsp_n`` is a transfer in flight;
* an access that needs the ``clk_dsp`` side waits for the link and completes
  within 16 ``pclk`` cycles of the start of its access phase;
* the ``clk_dsp`` side answers at once, with PSLVERR and read data 0, any
  access to a lane that is stopped, stopping or in reset, so that no transfer
  waits on a clock that does not run. An access that needs the ``clk_dsp``
  side and is waiting for its answer when ``rst_dsp_n`` is asserted ends with
  PSLVERR and read data 0, and so does one whose setup phase ends at the
  first or second rising edge of ``pclk`` after the assertion, also when
  ``rst_dsp_n`` has been released by then. Any other that starts while
  ``rst_dsp_n`` is asserted waits up to nine ``pclk`` cycles for the link.
  It ends with PSLVERR and read data 0 if the link is still down then, and
  is otherwise answered as after the release.

The register map is in the interface description.

Resets alone
------------

* ``rst_dsp_n`` alone: every ``clk_dsp`` register and every lane's DSP logic is
  reset, the frame counter restarts at 0, pending commands are cleared,
  every lane runs, the power SRAMs are swept, and the settings are taken again
  from the register file by the transfer that follows the release (section
  `Register file and bridge`_). With ``pclk`` at 50 MHz the ``clk_dsp`` side
  takes them in frame 1 before phase 8 at both grades, so a loop that was
  enabled seeds again in phase 8 of frame 1. It also clears ``ref_lost``.
* ``rst_ref_n`` alone: the reference input unlocks and stops writing, which
  makes the loop stop (``loop_valid`` 0) within a frame of the crossing. After
  the release and the first valid reference sample the input locks with ``S``
  at 0 and the loop seeds again. Lanes keep their coefficients. From release
  1.1 the fall of the crossed ``locked`` sets ``ref_lost``.
* ``presetn`` alone: the settings return to their reset values and the APB
  side of the bridge is idle. The ``clk_dsp`` side keeps the settings it holds
  until the next write or ``rst_dsp_n``, so traffic is not disturbed. It
  leaves ``ref_lost`` as it is.
* A lane reset command: as under `Lane control`_.

No port accepts a transfer while the logic behind it is in reset: APB
accesses during ``presetn`` are not answered, lane samples during a lane
reset are discarded and counted, and the reference is not written while
``rst_ref_n`` is asserted.

Verification
------------

The reference model (``model/``) computes the block frame by frame from the
stimulus of a run, with the arithmetic above, and writes the expected lane
outputs. The testbench plays the stimulus into the RTL, compares every lane
output in every cycle (``out_valid`` and ``out_data`` are 0 outside phase 4 of a
frame with a valid sample) and checks the register reads of the run. Seeds
and seed frames depend on the clock-domain crossings, so a run lists them and
the testbench checks them in ``LOOP_SEED`` and ``LOOP_SEED_FRAME``.

Every run also plays the same stimulus into release 1.4.1's RTL beside the
current RTL (``make check-lockstep``), all thirteen runs at both grades. That
reference is the RTL of commit 44619e6 with the commit's own SAT patch
(eco/1_4_1_snapshot_sat_rtl.patch in that commit) applied, because the
commit's rtl/ alone writes bit 24 of a snapshot word as 0, and with the
mends of the bridge and the loop of releases 1.8 and 1.9
(tests/cases/lockstep_reset_mends.patch), which move the seed after
``rst_dsp_n`` and the answer of an access that waits for the link on purpose.
The reference
takes the bench's inputs, except APB.
A second master in the lockstep bench gives the reference the bench's
accesses in the same order, each from the ``pclk`` cycle in which the bench
starts it or from the cycle after the reference completes the access before,
so the reference answers at its own pace. Signals are compared as sampled just
before each rising and falling edge of ``clk_dsp``, ``clk_ref`` and ``pclk``.

.. list-table::
   :header-rows: 1

   * - Signals
     - Compared
     - Allowed difference
   * - top outputs other than APB, every port of the four lanes
     - at every edge
     - none, or the move that the table of changes gives the port
   * - APB accesses
     - in order, by address, direction, write data, read data of a read and
       ``PSLVERR``
     - the ``pclk`` cycle in which the access completes
   * - registers and memory words with reset that both RTLs hold under the
       same name and shape
     - at every edge
     - none
   * - the same without reset
     - at every edge
     - any, while the synchronized reset of their clock is asserted and for
       36 rising edges of that clock after the release
   * - registers of a unit in the table of changes
     - at every edge
     - any, reported only

Release 1.5 restructures the units inside the lane and the top, so by default
only the ports and the APB accesses are compared. The three register rows
apply when you give ``LOCKSTEP_REGISTERS=1``.

An access that completes on one side only fails. Each run reports how many
accesses completed in another ``pclk`` cycle and the largest move, in
``pclk`` cycles, positive where the current RTL completes later. The settle window is
needed because a register without reset behind a gate that stays closed in
reset can hold an older value until its gate opens.

A port whose cycle moves on purpose, or a unit whose registers change on
purpose, is entered with its reason in tb/pcc_lockstep_changes.txt, and every
run prints each entry. A moved port is compared at each edge of its own clock
with the other RTL's value from the entered number of cycles before, and not
while the synchronized reset of that clock is asserted, because a register
added in front of a port shows its reset value at once. Registers and memories that only one RTL has, or that changed their
shape, and the contents of the SRAMs are not compared. A difference in a
register without reset inside its window, and one in a unit of the table,
does not fail. Each run lists the window of every synchronized reset, also
with no register in it, and fails if one of them never opens or is still open
at the end.

Release 1.4's RTL, which is the same commit without its patch, must fail the
``snapshot_sat`` run at both grades on exactly the ``SNAP_DATA`` reads whose
expected word has ``SAT`` set, and on nothing else but the lane's
``snap_rdata`` port that carries those words, in bit 24 alone
(``make check-lockstep-sat-case``).

The sustained workload prints these figures, each measured on the RTL by the
testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``cycles_per_sample``
     - the largest number of ``clk_dsp`` cycles between two consecutive
       ``out_valid`` pulses of a lane that runs with a sample in every frame
     - at most 12
   * - ``restart_latency_samples``
     - the largest number of frames from a restart frame ``F`` to the frame
       with the lane's first ``out_valid`` after it
     - at most 16
   * - ``restarts_per_lane``
     - the smallest number of restarts of any lane, each followed by
       bit-exact output
     - at least 20
   * - ``loop_latency_cycles``
     - cycles from the residual of a sample leaving a lane to the start of
       the frame whose loop state first includes it (the latency run)
     - at most 24

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at commit 299c7e8, the last commit that
changed rtl/ before the freeze. The first pass through layout and sign-off called for no
change to it. From the freeze on, a change to rtl/ needs a reason from a
report, a review finding or a failing test, and its commit names that reason.
One such change has been made since: commit 6dc5052 removed the lane filter's
``pending`` register, which no input that the interface allows can load
(finding C3 of the design review).

Release 1.2 changed the RTL for three reasons, each named in its commit: the
power goals of release 1.2 (register clock gating), release 1.1's
reference-loss bit, which moved from the ECO's patch into the RTL, and the
lane's surviving mutant 20 (the filter's direct writes, now generated only
for the delay entries that ``TAPS`` can write). The RTL of release 1.2 is
frozen at commit 7ce143d, the last commit that changed rtl/.

Release 1.3 makes no change to the RTL. At the fast grade every path class
closed by placement and sizing on the layout built against that grade, and
the register splits and earlier status sampling that were built and timed
were not taken (runs/speed_grade.rst). The RTL of release 1.3 is that of
commit 7ce143d.

Release 1.5's RTL is frozen at commit 6daaaa8. Each of its changes takes its
reason from the area record (runs/area_recovery.rst), except 6daaaa8 itself,
which keeps the reset synchronizer's test bypass as a mux cell because the
first release run failed the top's reset crossing check. Release 1.6 changes
no file in rtl/.

Release 1.7 changes rtl/ for the long-window derivative alone. Commit 205e7cb
sets every width and bound that follows from the window by ``WINDOW_WORDS``,
and commit d6bff02 adds the derivative's own package file and window
wrapper. The base product's synthesized netlists of both levels stay those
of release 1.6 byte for byte, which ``make check-base-product`` compares.

Long-window derivative
----------------------

The long-window derivative serves a modem whose external delay line leaves
up to about twice the residual delay of the base product. Each lane's
reference window holds ``W`` = 1,024 samples, about 107 us at 9.6 Msps, on
the two-port ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` behind the wrapper
``pcc_sram_2p1024x32``. Every rule of this specification holds with that
value of ``W``. The rest is the base product's: 16 taps, the snapshot SRAM
and the top's two power SRAMs (ten SRAMs in all), the clocks at the base
grade, the modes, the frame schedule, the ports apart from the lane's
``ref_addr`` and the register map.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Base product
     - Derivative
   * - window depth
     - ``W``
     - 512 words, 53.3 us
     - 1,024 words, 106.7 us
   * - window SRAM, wrapper
     -
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um),
       ``pcc_sram_2p512x32``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49 x 385.37 um),
       ``pcc_sram_2p1024x32``
   * - window address bits, the lane's ``ref_addr`` port
     - ``log2(W)``
     - 9
     - 10
   * - write address
     - ``S mod W``
     - ``S[8:0]``
     - ``S[9:0]``
   * - ``full``
     - ``S`` reaches ``S_first + W``
     - ``S_first + 512``
     - ``S_first + 1024``
   * - Farrow read addresses
     - ``a - 1 .. a + 2`` modulo ``W``
     - modulo 512
     - modulo 1,024
   * - window check, bound on ``d_lo``
     - at most ``W - 3``
     - 509
     - 1,021
   * - lag ``Sw - a`` that passes the window check, 16 taps
     - 4 to ``W - TAPS - 6`` slots
     - 4 to 490
     - 4 to 1,002
   * - start-up until ``full``
     - ``W`` slots after ``S_first``
     - 512 slots, 53.3 us, 512 frames
     - 1,024 slots, 106.7 us, 1,024 frames
   * - speed grades
     -
     - base and fast
     - base only

The times are those at the base grade, and the frames assume ``clk_ref`` at
exactly a third of ``clk_dsp``. No other width changes. The slot count ``S``
and the integer part of ``P`` stay 16 bits, and every difference of the
window check is taken as a signed 16-bit number, which spans 1,024 slots
with room to spare. ``LOOP_LAG`` (16.16 slots) holds every lag up to 1,002
in its integer part. At the largest lag the third condition of the window
check first passes at ``Sw = S_first + 1021``, three slots before ``full``.

A run that seeds the loop with a lag from 491 to 1,002 slots and no drift
works only on the derivative. On the base product the check never passes
after that seed, so ``window_ok`` stays 0 and the lanes give no valid
output, and ``window_error`` stays 0 as well, because the check has not
passed since the seed. The derivative's
testbench runs read their data from tests/cases/long/.

The derivative's RTL is the shared RTL with its own package file
(rtl/pcc_pkg_long.sv) and its window wrapper, both listed in its own design
entries (designs/pcc_lane_long.json and designs/tridymite_pcc_long.json).
Those entries define ``PCC_LONG_WINDOW``, which selects the wrapper in
``pcc_refwin`` by a preprocessor condition around the one instance. The
condition opens no scope, so the base product's instance paths and netlists
are unchanged. Every module keeps its name, ``pcc_lane`` and
``tridymite_pcc`` included, because sign-off elaborates the top's RTL with
no parameter override.

The derivative is built and signed off at the base grade only. Its window
read is its critical path: the 1024x32 macro reads in 7.41 to 7.71 ns at the
slow corner (the 512x32 in 6.56 to 6.86 ns), about 8.1 ns with 5% OCV, which
leaves nothing of the fast grade's 7.716 ns period after uncertainty and
setup. The fast grade therefore stays a product of the 512-word window, and
every layout step of the derivative runs at 8.6805 ns. The read register
stays against the macro's outputs, as in the base product.

Its synthesis at the base grade (``make PRODUCT=long synth-pcc_lane
synth-tridymite_pcc`` at commit d6bff02) gives 25,321 cells (365,048 um2 of
logic) a lane, whose two SRAMs take 343,887 um2, and 21,004 cells
(335,947 um2) in the top's own logic, which the mends of the bridge of
releases 1.8 and 1.9 take to 21,758 cells (351,689 um2). The base
product's figures of section Size were synthesized at the fast grade. The
derivative's outline is
derived in the floorplan and clocking chapter. The flow builds its lane at
1,299.36 x 1,213.38 um and its die at 1,680.00 x 4,955.58 um, within the
limits of 1,640,000 um2 for the lane and 8,700,000 um2 for the die.
