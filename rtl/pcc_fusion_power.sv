// Power history and SNR weights

module pcc_fusion_power (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       phase,
  input  logic [3:0]       window_complete,
  input  logic [3:0][30:0] residual_power,
  input  logic [3:0][30:0] reference_power,
  output logic [3:0]       weight_load,
  output logic [3:0][7:0]  next_weight,
  output logic             residual_en,
  output logic             residual_we,
  output logic [7:0]       residual_addr,
  output logic [31:0]      residual_wdata,
  input  logic [31:0]      residual_rdata,
  output logic             reference_en,
  output logic             reference_we,
  output logic [7:0]       reference_addr,
  output logic [31:0]      reference_wdata,
  input  logic [31:0]      reference_rdata,
  input  logic             power_req,
  input  logic [8:0]       power_addr,
  output logic [31:0]      power_rdata,
  output logic             power_ack
);

  logic in_reset;

  // Open every gate while reset is asserted. A simulation that starts in
  // reset gives the asynchronous reset no edge, and a bank behind a closed
  // gate would keep its start value.
  assign in_reset = !rst_n;

  logic             sweeping;
  logic [7:0]       sweep_addr;
  logic [3:0]       window_done;
  logic [3:0][5:0]  pointer;
  logic [3:0]       history_full;
  logic [3:0][36:0] residual_history;
  logic [3:0][36:0] reference_history;

  logic sweep_enable;
  logic sweep_clk;

  // Clear both memories after reset, one word a cycle
  assign sweep_enable = in_reset || sweeping;

  pcc_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
    end else begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Lane l of a window update reads in phase 2l+1, writes in 2l+2 and ends in 2l+3
  logic [1:0] access_lane;
  logic [1:0] power_lane;
  logic       in_updates;
  logic       update_read;
  logic       update_write;
  logic       update_end;

  assign access_lane = 2'((phase - 4'd1) >> 1);
  assign power_lane = 2'((phase - 4'd2) >> 1);
  assign in_updates = (phase >= 4'd1) && (phase <= 4'd9);
  assign update_read = (phase <= 4'd7) && phase[0] && window_done[access_lane];
  assign update_write = in_updates && !phase[0] && window_done[access_lane];
  assign update_end = in_updates && (phase >= 4'd3) && phase[0] && window_done[power_lane];

  logic       request_pending;
  logic [8:0] request_addr;
  logic       request_issue;

  // An APB read waits until the last write of a window update
  assign request_issue = request_pending && !sweeping
                      && !((window_done != 4'd0) && (phase <= 4'd8));

  // Drive the memory ports
  always_comb begin
    residual_en = 1'b0;
    residual_we = 1'b0;
    residual_addr = '0;
    residual_wdata = '0;
    reference_en = 1'b0;
    reference_we = 1'b0;
    reference_addr = '0;
    reference_wdata = '0;
    if (sweeping) begin
      residual_en = 1'b1;
      residual_we = 1'b1;
      residual_addr = sweep_addr;
      reference_en = 1'b1;
      reference_we = 1'b1;
      reference_addr = sweep_addr;
    end else if (update_read || update_write) begin
      residual_en = 1'b1;
      residual_we = update_write;
      residual_addr = {access_lane, pointer[access_lane]};
      residual_wdata = {1'b0, residual_power[power_lane]};
      reference_en = 1'b1;
      reference_we = update_write;
      reference_addr = {access_lane, pointer[access_lane]};
      reference_wdata = {1'b0, reference_power[power_lane]};
    end else if (request_issue) begin
      residual_en = !request_addr[8];
      residual_addr = request_addr[7:0];
      reference_en = request_addr[8];
      reference_addr = request_addr[7:0];
    end
  end

  logic [36:0] residual_addend;
  logic [36:0] reference_addend;
  logic [36:0] residual_next;
  logic [36:0] reference_next;

  // Add the new window with its write, take the oldest out with its read data
  // once the history holds 64 windows
  assign residual_addend = update_write ? 37'(residual_power[power_lane]) : ~37'(residual_rdata);
  assign reference_addend = update_write ? 37'(reference_power[power_lane]) : ~37'(reference_rdata);
  assign residual_next = residual_history[power_lane] + residual_addend + 37'(!update_write);
  assign reference_next = reference_history[power_lane] + reference_addend + 37'(!update_write);

  logic [3:0] division_request;
  logic       division_start;
  logic [1:0] next_lane;

  // Track the completed windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= '0;
      pointer <= '0;
      history_full <= '0;
      division_request <= '0;
    end else begin
      if (division_start) begin
        division_request[next_lane] <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (phase == 4'd0 && window_complete[lane]) begin
          window_done[lane] <= 1'b1;
        end
      end
      if (update_end) begin
        window_done[power_lane] <= 1'b0;
        pointer[power_lane] <= pointer[power_lane] + 6'd1;
        if (pointer[power_lane] == 6'd63) begin
          history_full[power_lane] <= 1'b1;
        end
        division_request[power_lane] <= 1'b1;
      end
    end
  end

  // Gate the history of lane l open for its write in phase 2l+2 and, once
  // the history is full, for the removal in phase 2l+3
  for (genvar lane = 0; lane < 4; lane++) begin : gen_history
    logic        history_enable;
    logic        history_clk;
    logic [36:0] residual_total;
    logic [36:0] reference_total;

    assign history_enable = in_reset
                         || (window_done[lane] && (phase == 4'(2 * lane + 2)))
                         || (window_done[lane] && history_full[lane] && (phase == 4'(2 * lane + 3)));

    pcc_clock_gate u_gate_history (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        residual_total <= '0;
        reference_total <= '0;
      end else begin
        residual_total <= residual_next;
        reference_total <= reference_next;
      end
    end

    assign residual_history[lane] = residual_total;
    assign reference_history[lane] = reference_total;
  end

  logic       division_busy;
  logic [1:0] division_lane;
  logic [1:0] divide_lane;
  logic [2:0] division_step;
  logic [36:0] remainder;
  logic [4:0]  numerator_low;
  logic [6:0]  quotient;
  logic [37:0] trial;
  logic [37:0] reduced;
  logic        fits;

  // Pick the lowest lane that waits for its weight
  always_comb begin
    next_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (division_request[lane]) begin
        next_lane = 2'(lane);
      end
    end
  end

  // Restoring division of 8 HX by HE, one quotient bit a cycle. The first
  // compare takes 8 HX / 256 and ends at once with 255 when it fits.
  assign division_start = !division_busy && (division_request != 4'd0);
  assign divide_lane = division_busy ? division_lane : next_lane;
  assign trial = division_busy ? {remainder, numerator_low[4]}
                               : 38'(reference_history[next_lane][36:5]);
  assign reduced = trial - {1'b0, residual_history[divide_lane]};
  assign fits = !reduced[37];

  logic            division_enable;
  logic            division_clk;

  // Clock the divider only while it is busy or a lane waits for its weight
  assign division_enable = in_reset || division_busy || (division_request != 4'd0);

  pcc_clock_gate u_gate_division (
    .clk         (clk),
    .enable      (division_enable),
    .test_enable (scan_en),
    .gated_clk   (division_clk)
  );

  // The divider is busy whenever its clock runs and no division starts
  always_ff @(posedge division_clk or negedge rst_n) begin
    if (!rst_n) begin
      division_busy <= 1'b0;
      division_lane <= '0;
      division_step <= '0;
      remainder <= '0;
      numerator_low <= '0;
      quotient <= '0;
      next_weight <= '0;
    end else if (division_start) begin
      division_lane <= next_lane;
      division_step <= '0;
      remainder <= trial[36:0];
      numerator_low <= reference_history[next_lane][4:0];
      quotient <= '0;
      if (fits) begin
        next_weight[next_lane] <= 8'hff;
      end else begin
        division_busy <= 1'b1;
      end
    end else begin
      remainder <= fits ? reduced[36:0] : trial[36:0];
      numerator_low <= {numerator_low[3:0], 1'b0};
      quotient <= {quotient[5:0], fits};
      division_step <= division_step + 3'd1;
      if (division_step == 3'd7) begin
        division_busy <= 1'b0;
        next_weight[division_lane] <= {quotient, fits};
      end
    end
  end

  logic [3:0][2:0] commit_delay;

  // Count down to the fourth sample after the one that completed its window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_delay <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (phase == 4'd0 && window_complete[lane]) begin
          commit_delay[lane] <= 3'd4;
        end else if (phase == 4'd10 && commit_delay[lane] != 3'd0) begin
          commit_delay[lane] <= commit_delay[lane] - 3'd1;
        end
      end
    end
  end

  // Commit the new weight of lane l at the end of that count
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      weight_load[lane] = (phase == 4'd10) && (commit_delay[lane] == 3'd1);
    end
  end

  logic read_taken;
  logic read_select;
  logic read_ack;
  logic read_ack_select;
  logic sweep_ack;

  logic request_load;
  logic request_enable;
  logic request_clk;

  // Hold the address of an APB read until it is issued
  assign request_load = power_req && !sweeping;
  assign request_enable = in_reset || request_load;

  pcc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_addr <= '0;
    end else begin
      request_addr <= power_addr;
    end
  end

  // Serve APB reads, at once with 0 during the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_taken <= 1'b0;
      read_select <= 1'b0;
      read_ack <= 1'b0;
      read_ack_select <= 1'b0;
      sweep_ack <= 1'b0;
    end else begin
      sweep_ack <= power_req && sweeping;
      if (request_load) begin
        request_pending <= 1'b1;
      end else if (request_issue) begin
        request_pending <= 1'b0;
      end
      read_taken <= request_issue;
      read_select <= request_addr[8];
      read_ack <= read_taken;
      read_ack_select <= read_select;
    end
  end

  assign power_ack = read_ack || sweep_ack;
  assign power_rdata = !read_ack ? 32'd0 : read_ack_select ? reference_rdata : residual_rdata;

endmodule
