// Reference input

module pcc_refin
  import pcc_pkg::*;
(
  input  logic        clk_ref,
  input  logic        rst_ref_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] ref_data,
  input  logic [1:0]  ref_carrier,
  input  logic        ref_valid,
  output logic        rst_ref_sync_n,
  output logic [23:0] window_data,
  output logic [WINDOW_BITS-1:0] window_addr,
  output logic [3:0]  window_valid,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        dsp_settled,
  output logic [15:0] slot_count,
  output logic        slot_locked,
  output logic        slot_full,
  output logic        slot_first,
  output logic        order_error
);

  logic [23:0] data_q;
  logic [1:0]  carrier_q;
  logic        valid_q;

  logic        locked_q;
  logic [1:0]  turn_q;
  logic [15:0] slot_q;
  logic        first_q;
  logic        full_q;
  logic        order_toggle_q;
  logic [15:0] slot_gray_q;

  logic [23:0] window_data_q;
  logic [WINDOW_BITS-1:0] window_addr_q;
  logic [3:0]  window_valid_q;

  logic        active;
  logic [1:0]  turn;
  logic        turn_match;
  logic        slot_step;
  logic [15:0] slot_next;
  logic [15:0] full_slot;
  logic        reset_active;
  logic        slot_clk;

  // Synchronize the reference reset once, for every lane
  pcc_reset_sync u_ref_reset_sync (
    .clk        (clk_ref),
    .rst_n      (rst_ref_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ref_sync_n)
  );

  // Register the port
  always_ff @(posedge clk_ref or negedge rst_ref_sync_n) begin
    if (!rst_ref_sync_n) begin
      data_q    <= '0;
      carrier_q <= '0;
      valid_q   <= 1'b0;
    end else begin
      data_q    <= ref_data;
      carrier_q <= ref_carrier;
      valid_q   <= ref_valid;
    end
  end

  // The first valid sample locks the rotation to its own carrier
  assign active     = locked_q || valid_q;
  assign turn       = locked_q ? turn_q : carrier_q;
  assign turn_match = valid_q && (carrier_q == turn);
  assign slot_step  = active && (turn == 2'd3);
  assign slot_next  = slot_q + 16'd1;
  assign full_slot  = 16'(WINDOW_WORDS) + {15'd0, first_q};

  // Track the rotation
  always_ff @(posedge clk_ref or negedge rst_ref_sync_n) begin
    if (!rst_ref_sync_n) begin
      locked_q       <= 1'b0;
      turn_q         <= '0;
      first_q        <= 1'b0;
      full_q         <= 1'b0;
      order_toggle_q <= 1'b0;
    end else begin
      if (!locked_q && valid_q) begin
        locked_q <= 1'b1;
        first_q  <= (carrier_q != 2'd0);
      end
      if (active) begin
        turn_q <= turn + 2'd1;
      end
      if (slot_step && (slot_next == full_slot)) begin
        full_q <= 1'b1;
      end
      if (locked_q && valid_q && !turn_match) begin
        order_toggle_q <= !order_toggle_q;
      end
    end
  end

  // Slot count, stepped in the turn of carrier 3. The gate also opens in
  // reset, so that an event simulator resets the count when the reset starts
  // low.
  assign reset_active = !rst_ref_sync_n;

  pcc_clock_gate u_gate_slot (
    .clk         (clk_ref),
    .enable      (slot_step || reset_active),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_ref_sync_n) begin
    if (!rst_ref_sync_n) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot_next;
    end
  end

  // Write zeros in the turn of a carrier that pauses or is out of order
  always_ff @(posedge clk_ref or negedge rst_ref_sync_n) begin
    if (!rst_ref_sync_n) begin
      window_data_q  <= '0;
      window_addr_q  <= '0;
      window_valid_q <= '0;
      slot_gray_q    <= '0;
    end else begin
      window_data_q  <= turn_match ? data_q : 24'd0;
      window_addr_q  <= slot_q[WINDOW_BITS-1:0];
      window_valid_q <= active ? (4'b0001 << turn) : 4'b0000;
      slot_gray_q    <= slot_q ^ (slot_q >> 1);
    end
  end

  assign window_data  = window_data_q;
  assign window_addr  = window_addr_q;
  assign window_valid = window_valid_q;

  logic [15:0] slot_gray_sync;
  logic [2:0]  flag_sync;
  logic        order_sync;
  logic [15:0] slot_binary;
  logic [15:0] slot_count_q;
  logic        order_seen_q;
  logic        order_event_q;

  // Cross the slot count as a Gray count, and the flags, into clk_dsp
  pcc_sync #(.WIDTH(16)) u_slot_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (slot_gray_q),
    .q     (slot_gray_sync)
  );

  pcc_sync #(.WIDTH(3)) u_flag_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     ({first_q, full_q, locked_q}),
    .q     (flag_sync)
  );

  pcc_sync #(.WIDTH(1)) u_order_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (order_toggle_q),
    .q     (order_sync)
  );

  // Convert the Gray count back to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      slot_binary[bit_index] = ^(slot_gray_sync >> bit_index);
    end
  end

  // The count lags the lock flag by a cycle, so a count torn by rst_ref_n is
  // never seen while the flag still reads locked
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      slot_count_q  <= '0;
      order_seen_q  <= 1'b0;
      order_event_q <= 1'b0;
    end else begin
      slot_count_q  <= slot_binary;
      order_seen_q  <= order_sync;
      order_event_q <= (order_sync != order_seen_q);
    end
  end

  assign slot_count  = slot_count_q;
  // Report nothing until the synchronizers have filled after rst_dsp_n
  assign slot_locked = dsp_settled && flag_sync[0];
  assign slot_full   = flag_sync[1];
  assign slot_first  = flag_sync[2];
  assign order_error = order_event_q && slot_locked;

endmodule
