Tridymite-PCC interface
=======================

This is what you see at the ports and registers of ``tridymite_pcc`` and of
the lane partition ``pcc_lane``, in the base product and, with the
differences of section `Long-window derivative`_, in the long-window
derivative. The behaviour behind them is in the specification
(Tridymite-PCC specification). Complex samples pack I in bits 23:12 and Q in
bits 11:0, two's complement. All inputs have a minimum delay of 0 ns,
so hold is met against data that changes at the clock edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``lane<k>_in_data`` (k = 0 to 3)
     - in
     - 24
     - ``clk_dsp``
     - west
     - received sample of carrier k
   * - ``lane<k>_in_valid``
     - in
     - 1
     - ``clk_dsp``
     - west
     - sample present, at most once a frame; input budget 3.5 ns
   * - ``lane<k>_out_data``
     - out
     - 24
     - ``clk_dsp``
     - west
     - residual of carrier k, 0 when not valid
   * - ``lane<k>_out_valid``
     - out
     - 1
     - ``clk_dsp``
     - west
     - residual present, in phase 4 of a frame; output budget 4.3 ns
   * - ``ref_data``
     - in
     - 24
     - ``clk_ref``
     - north
     - transmit reference sample; input budget 11 ns
   * - ``ref_carrier``
     - in
     - 2
     - ``clk_ref``
     - north
     - carrier of ``ref_data``
   * - ``ref_valid``
     - in
     - 1
     - ``clk_ref``
     - north
     - ``ref_data`` present
   * - ``clk_ref``
     - in
     - 1
     -
     - north
     - reference clock, 38.4 MHz
   * - ``rst_ref_n``
     - in
     - 1
     - async
     - north
     - reference reset, active low
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - south
     - PADDR (byte address, bits 1:0 ignored); budgets 9 ns in and out
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``pclk``
     - south
     - PSEL, PENABLE, PWRITE
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - south
     - PWDATA
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - south
     - PRDATA, 0 outside a read's completing cycle
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - south
     - PREADY, PSLVERR
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``clk_dsp``
     - in
     - 1
     -
     - east
     - main clock, 115.2 MHz
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - east
     - main reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - east
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - east
     - scan chains: ``[4k+3:4k]`` lane k, ``[19:16]`` the top

Lane partition ports
--------------------

All lane ports except ``ref_*``, ``rst_ref_n`` and ``clk_ref`` are on
``clk_lane``. ``in_*`` and ``out_*`` are on the west edge, all others on the
east edge, in the middle band.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_data``, ``in_valid``
     - in
     - 24, 1
     - received sample, straight from ``lane<k>_in_*``
   * - ``out_data``, ``out_valid``
     - out
     - 24, 1
     - residual, straight to ``lane<k>_out_*``
   * - ``clk_lane``
     - in
     - 1
     - gated lane clock
   * - ``rst_lane_n``
     - in
     - 1
     - lane reset, asynchronous, synchronized inside
   * - ``clk_ref``, ``rst_ref_n``
     - in
     - 1, 1
     - reference clock, synchronized reference reset (a register in the top)
   * - ``ref_data``, ``ref_addr``, ``ref_valid``
     - in
     - 24, 9, 1
     - window write on ``clk_ref``. ``ref_addr`` is 10 bits in the
       long-window derivative.
   * - ``frame_start``
     - in
     - 1
     - high in phase 11 of every frame
   * - ``loop_position``, ``loop_drift``, ``loop_phase``, ``loop_freq``
     - in
     - 32 each
     - loop state for the next frame, stable in phase 11
   * - ``loop_valid``
     - in
     - 1
     - loop runs and the window check passes, for the next frame
   * - ``cfg_run``
     - in
     - 1
     - accept a sample in this frame, for processing from the next; low in
       the last frame of a lane reset, after which the lane runs
   * - ``cfg_mu``, ``cfg_main_tap``
     - in
     - 5, 5
     - step size shift (0 stops adaptation), main tap
   * - ``snap_arm``
     - in
     - 1
     - one-cycle request to start a capture
   * - ``snap_req``, ``snap_addr``
     - in
     - 1, 9
     - one-cycle read request and its address
   * - ``snap_rdata``, ``snap_ack``
     - out
     - 32, 1
     - read data with a one-cycle ack; ``snap_rdata`` 0 without ack
   * - ``corr_valid``
     - out
     - 1
     - correlator inputs present, in phase 4
   * - ``corr_residual``, ``corr_early``, ``corr_prompt``, ``corr_late``
     - out
     - 24 each
     - residual and rotated reference at the main tap's lags
   * - ``corr_coef``
     - out
     - 36
     - main tap coefficient, I in 35:18 and Q in 17:0
   * - ``stat_idle``
     - out
     - 1
     - nothing pending: no output, correlator value, update or snapshot
       access
   * - ``stat_snap_busy``, ``stat_snap_done``
     - out
     - 1, 1
     - capture running, capture complete
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 0 to 2 on ``clk_lane``, chain 3 on ``clk_ref``

Registers
---------

Addresses are byte addresses. Accesses are 32 bits. Fields not listed read 0
and ignore writes. An access to an address not listed ends with PSLVERR and
read data 0. A write to a read-only register ends with PSLVERR. A read of the
write-only ``SNAP_CTRL`` returns 0 without PSLVERR. The register file answers
it like a settings read, so it never reaches the lane.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_00TT
     - TT is ``TAPS``
   * - 0x004
     - ``LOOP_CTRL``
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - ``LOOP_LAG``
     - RW
     - 0x0008_0000
     - nominal lag, 16.16 slots
   * - 0x00C
     - ``LOOP_DRIFT0``
     - RW
     - 0
     - drift at the seed, signed 16.16, within the range given in the
       specification, section Window check
   * - 0x010
     - ``LOOP_FREQ0``
     - RW
     - 0
     - frequency at the seed, signed
   * - 0x014
     - ``LOOP_GAIN_T``
     - RW
     - 0
     - 15:0 KP_T, 31:16 KI_T, signed
   * - 0x018
     - ``LOOP_GAIN_P``
     - RW
     - 0
     - 15:0 KP_P, 31:16 KI_P, signed
   * - 0x01C
     - ``LOOP_SEED``
     - RO
     - 0
     - position at the last seed
   * - 0x020
     - ``LOOP_SEED_FRAME``
     - RO
     - 0
     - frame of the last seed
   * - 0x024
     - ``LOOP_STATUS``
     - RO, W1C
     - 0
     - bit 0 running, bit 1 window_ok, bit 2 window_error (W1C), bit 3
       ref_order_error (W1C), bit 4 locked, bit 5 ref_lost (W1C, from
       release 1.1)
   * - 0x028
     - ``FRAME_COUNT``
     - RW
     - 0
     - read: frame counter; write: loads the counter at the next frame start
   * - 0x02C
     - ``LOOP_POSITION``
     - RO
     - 0
     - ``P`` of the current frame or, from phase 7, of the next one. In
       the frame before a seed frame the seed is read from phase 9, and in
       phases 7 and 8 the value before it. While the loop is stopped, the
       ``P`` computed for the first frame in which it does not run is held.
   * - 0x030
     - ``LOOP_PHASE``
     - RO
     - 0
     - ``PH`` of the current frame or, from phase 5, of the next one. In
       the frame before a seed frame the seed is read from phase 9, and in
       phases 5 to 8 the value before it. While the loop is stopped, the
       ``PH`` computed for the first frame in which it does not run is held.
   * - 0x034
     - ``LATE_STATUS``
     - RO, W1C
     - 0
     - bits 3:0, a late stamp per lane
   * - 0x100 + 0x40 k
     - ``LANE_CFG``
     - RW
     - 0x0000_0C00
     - 4:0 MU, 12:8 MAIN_TAP
   * - 0x104 + 0x40 k
     - ``LANE_CMD``
     - RW
     - 0
     - 1:0 command (1 stop, 2 restart, 3 reset), issued with ``LANE_STAMP``;
       reads the pending command
   * - 0x108 + 0x40 k
     - ``LANE_STAMP``
     - RW
     - 0
     - stamp that the next ``LANE_CMD`` write takes. A read returns the value
       written.
   * - 0x10C + 0x40 k
     - ``LANE_STATE``
     - RO
     - 0
     - 1:0 state (0 running, 1 stopping, 2 stopped, 3 reset), bit 2
       snap_busy, bit 3 snap_done
   * - 0x110 + 0x40 k
     - ``LANE_DISCARD``
     - RO
     - 0
     - samples discarded, wraps at 2^32
   * - 0x114 + 0x40 k
     - ``SNAP_CTRL``
     - WO
     - 0
     - bit 0 arm (lane access)
   * - 0x118 + 0x40 k
     - ``SNAP_ADDR``
     - RW
     - 0
     - 8:0 word address
   * - 0x11C + 0x40 k
     - ``SNAP_DATA``
     - RO
     - 0
     - the word at ``SNAP_ADDR`` (lane access): 31:25 zero, 24 ``SAT``
       (``sat12`` clipped ``e_I`` or ``e_Q``; release 1.4.1 on, 0 before),
       23:12 ``e_I``, 11:0 ``e_Q``. The address is the ``SNAP_ADDR`` that
       the register file holds when the read starts, so after ``presetn``
       it is word 0 until you write ``SNAP_ADDR``.
   * - 0x400
     - ``POWER_ADDR``
     - RW
     - 0
     - 7:0 word address, bit 8 selects the reference power SRAM
   * - 0x404
     - ``POWER_DATA``
     - RO
     - 0
     - the power word at ``POWER_ADDR``. The address is the ``POWER_ADDR``
       that the register file holds when the read starts, so after
       ``presetn`` it is word 0 until you write ``POWER_ADDR``.

The RW settings (``LOOP_CTRL`` to ``LOOP_GAIN_P``, ``LANE_CFG``,
``SNAP_ADDR``, ``POWER_ADDR``) are read from the register file at once. Every
other register crosses to the ``clk_dsp`` side.

When status is sampled
----------------------

An access that crosses to the ``clk_dsp`` side is taken there at a rising edge
of ``clk_dsp``, edge ``T``, and executes in the cycle that follows, cycle
``X``. When no transfer is in flight and the link is up, the request leaves
the register file at the ``pclk`` edge that ends the setup phase. After
``presetn`` a request can leave from the sixth or seventh rising edge of
``pclk`` at which ``presetn`` is high (the seventh on the testbench's clocks),
and after ``rst_dsp_n`` from the third rising edge of ``pclk`` after the start
of phase 6 of frame 0. The settings that follow the release leave at that
edge, either alone or in the request of an access that waits then, whose edge
``T`` takes them as well, so that its ``X`` sees them. An access that starts
earlier waits, and its request leaves at the first ``pclk`` edge at which the
link is up and no transfer is in flight (except one whose setup phase ends at
the first or second ``pclk`` edge after ``rst_dsp_n`` is asserted, section
Where requests meet). Counting the first rising edge of ``clk_dsp`` after that
``pclk`` edge as edge 0, the request passes the two-stage synchronizer and is
taken at edge 3, so ``X`` starts at edge 3. A write of ``LANE_CMD`` or
``FRAME_COUNT`` executes only in phases 0 to 7: one that would execute in
phase 8 or later waits, and its ``X`` is phase 0 of the next frame. The stamp
comparisons of phases 8 and 9 therefore see every command and frame number as
they stand at phase 0 of the next frame (specification, section Lane control).
A ``LANE_STAMP`` write executes in any phase. A status read answers at the end
of ``X``. A snapshot read and a power read answer at the edge at which the
lane or the power memory acknowledges. The same holds at both speed grades. At
the fast grade the three ``clk_dsp`` cycles take less time, so an access can
complete in an earlier ``pclk`` cycle than at the base grade.

The table gives the cycle whose value you read. A phase named in the
register table, such as phase 7 of ``LOOP_POSITION``, is the phase of that
cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Value read
     - Sampled in
   * - ``ID``
     - constant
     - any
   * - ``LOOP_SEED``, ``LOOP_SEED_FRAME``
     - seed and seed frame
     - ``X``
   * - ``LOOP_STATUS``
     - all bits
     - ``X``
   * - ``FRAME_COUNT``
     - frame counter
     - ``X``
   * - ``LOOP_POSITION``, ``LOOP_PHASE``
     - ``P``, ``PH``
     - ``X``
   * - ``LATE_STATUS``
     - late bits
     - ``X``
   * - ``LANE_CMD``
     - pending command
     - ``X``
   * - ``LANE_STAMP``
     - value written
     - ``X``
   * - ``LANE_STATE``
     - state, snap_busy, snap_done
     - ``X``
   * - ``LANE_DISCARD``
     - discard count
     - ``X``
   * - ``SNAP_DATA``
     - the word at ``SNAP_ADDR``
     - the cycle of the lane's acknowledge
   * - ``POWER_DATA``
     - the word at ``POWER_ADDR``
     - the cycle of the memory's acknowledge

Status bits and counts change at a fixed phase of the frame or a fixed number
of cycles after their event. The table gives the first ``X`` that returns the
new value.

.. list-table::
   :header-rows: 1

   * - Value
     - New value read from
   * - ``LOOP_STATUS`` running
     - phase 9 of frame ``f - 1``, where ``f`` is the first frame in which
       the loop runs (the seed frame) or the first in which it does not run
   * - ``LOOP_STATUS`` window_ok
     - phase 10 of frame ``k - 1``, with the check of the state of frame
       ``k``. It reads 0 from phase 10 of the frame in which running falls
       until the loop runs again. A read in phase 9 of that frame returns
       running 0 with the earlier window_ok.
   * - ``LOOP_STATUS`` window_error
     - phase 11 of the frame in which window_ok falls while running stays 1
   * - ``LOOP_STATUS`` ref_order_error
     - the ``X`` that starts at edge 3, counting as edge 0 the first rising
       edge of ``clk_dsp`` after the ``clk_ref`` edge that follows the one at
       which the reference input registers the wrong sample
   * - ``LATE_STATUS`` bit of a lane
     - phase 10 of frame ``F - 2``, where ``F`` is the frame in which the
       late command acts
   * - ``LANE_STATE`` state
     - 1 (stopping) from phase 0 of the stop frame, 2 (stopped) from phase 11
       of the frame in which the lane's clock stops, 0 (running) from phase 0
       of the restart frame, and 3 (reset) in every phase of frame ``F - 1``
       of a reset at ``F``
   * - ``LANE_STATE`` snap_busy and snap_done
     - busy 1 and done 0 from the second cycle after the arm's ``X``. Busy 0
       and done 1 from phase 5 of the frame in whose phase 4 the capture
       writes its last word. Both 0 from phase 0 of frame ``F - 1`` of a lane
       reset at ``F``.
   * - ``LANE_DISCARD``
     - the second cycle after the cycle in which ``lane<k>_in_valid``
       presents the discarded sample

A write of 1 to a W1C bit (``LOOP_STATUS`` bits 2, 3 and 5, ``LATE_STATUS``
bits 3:0) clears it at the end of the write's ``X``. An event that sets the
bit in that same cycle wins, and the bit stays set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB read of a power SRAM and the estimator's window write or read in
       the same cycle
     - The estimator goes first. The APB read takes the next free cycle and
       returns the word after the estimator's write. During the clearing
       sweep after ``rst_dsp_n`` it returns 0 without waiting.
   * - APB snapshot read and a capture write in the same cycle
     - The write goes first. The read follows one cycle later and returns the
       word just written, its ``SAT`` bit included.
   * - Window write (``clk_ref``) and read (``clk_lane``) of one word
     - Never both while the window check holds. A read of a word being written
       returns an undefined value, and every sample computed from a span that
       fails the check is marked invalid.
   * - Setting written while a lane is stopped
     - Held in the top. The lane uses it from its restart on.
   * - Two commands for one lane before the first acts
     - The second replaces the first.
   * - Command whose stamp has passed
     - Acts in the next schedulable frame and sets the lane's ``LATE_STATUS``
       bit.
   * - Lane access (``SNAP_CTRL``, ``SNAP_DATA``) to a stopped, stopping or
       reset lane
     - PSLVERR and read data 0, within 16 ``pclk`` cycles.
   * - Lane access executed in frame ``F - 1`` of a lane reset at frame ``F``
     - PSLVERR and read data 0 in every phase of that frame, phases 10 and 11
       included, although the lane's own reset ends in phase 10. An arm
       starts no capture, and ``LANE_STATE`` reads 3 throughout. From phase 0
       of frame ``F`` the lane answers in the run state that it had.
   * - ``SNAP_DATA`` read still waiting for the lane's acknowledge when frame
       ``F - 1`` of a lane reset begins
     - PSLVERR and read data 0 at the end of phase 0 of frame ``F - 1``. The
       lane acknowledges a read in the fourth cycle after ``X`` (the fifth if
       a capture write takes the memory in cycle ``X + 2``, which is then in
       phase 4), so a read whose ``X`` lies in phase 8 or later of frame
       ``F - 2`` ends this way, and one whose ``X`` lies in phase 7 or earlier
       is answered.
   * - ``clk_dsp`` access waiting for its answer when ``rst_dsp_n`` is
       asserted
     - PSLVERR and read data 0, within 16 ``pclk`` cycles.
   * - ``clk_dsp`` access whose setup phase ends at the first or second
       rising edge of ``pclk`` after ``rst_dsp_n`` is asserted
     - PSLVERR and read data 0, also when ``rst_dsp_n`` has been released by
       then.
   * - Any other ``clk_dsp`` access that starts while ``rst_dsp_n`` is
       asserted
     - It waits up to nine ``pclk`` cycles for the link. If the link is
       still down then, PSLVERR and read data 0, within 16 ``pclk`` cycles.
       Otherwise it is answered as an access after the release, within 16
       ``pclk`` cycles, and ``X`` sees the settings that follow the
       release.
   * - ``clk_dsp`` access in flight when ``presetn`` is asserted
     - The APB side drops it, and a read's answer is lost. The request keeps
       its operation, data and settings, so the ``clk_dsp`` side either takes
       it whole or drops it. Whether a crossing write (``LANE_CMD``,
       ``LANE_STAMP``, ``FRAME_COUNT``, ``SNAP_CTRL``, a W1C clear) or a
       settings transfer in flight acts is free. The ``clk_dsp`` side keeps
       its settings either way.
   * - APB during ``presetn``
     - Not answered. The release reaches the register file through the
       ``pclk`` reset synchronizer, and PREADY stays low up to the third
       rising edge of ``pclk`` at which ``presetn`` is high. A settings access
       whose access phase has begun by that edge completes at the next edge.
       An access that crosses to ``clk_dsp`` waits for the link (section When
       status is sampled) and is then answered normally.
   * - Lane sample during a reset frame or while not running
     - Discarded and counted in ``LANE_DISCARD``.
   * - Reference sample during ``rst_ref_n``
     - Not written. The input locks again on the first valid sample after the
       release.

Long-window derivative
----------------------

The long-window derivative has the top-level ports, the lane ports and the
registers of the base product, with the differences in the table. Its lanes
keep 1,024 reference samples instead of 512, and its ports are timed at the
base grade only (``clk_dsp`` at 115.2 MHz, ``clk_ref`` at 38.4 MHz). The
specification derives each figure in its section Long-window derivative.

.. list-table::
   :header-rows: 1

   * - Port or register
     - Base product
     - Derivative
   * - lane port ``ref_addr``
     - 9 bits, ``S mod 512``
     - 10 bits, ``S mod 1024``
   * - ``LOOP_LAG``, lag ``Sw - a`` that passes the window check at 16 taps
     - 4 to 490 slots
     - 4 to 1,002 slots
   * - ``LOOP_STATUS`` bit 1 (window_ok) and bit 2 (window_error)
     - check with ``d_lo`` at most 509
     - check with ``d_lo`` at most 1,021
   * - window full after lock, before which ``window_ok`` needs the whole
       read span written
     - 512 slots after ``S_first``
     - 1,024 slots after ``S_first``
   * - clocks
     - base or fast grade
     - base grade only

Every field keeps its width and position. ``LOOP_LAG``, ``LOOP_SEED`` and
``LOOP_POSITION`` stay 16.16 slots, since the 16-bit slot count spans the
longer window. ``SNAP_ADDR`` stays 9 bits and ``POWER_ADDR`` 8 bits plus
the memory select, because the snapshot and power SRAMs are those of the
base product. ``ID`` reads 0x5043_0010 in both products, so software cannot
tell them apart from the block's registers.
