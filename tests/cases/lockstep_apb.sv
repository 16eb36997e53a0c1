// Lockstep bench with planted APB faults and moves

module pcc_lockstep_apb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Act half a nanosecond after a pclk edge in the design, where its response
  // registers have just loaded, and after the second master's drive in the
  // reference
  localparam realtime DESIGN_DELAY = 0.5;
  localparam realtime REFERENCE_DELAY = 2.5;

  pcc_lockstep_tb u_lockstep ();

  string       plant = "";
  logic [31:0] held_rdata;
  logic        held_slverr;

  // Wait for the cycle in which the design's first read completes
  task automatic wait_design_read();
    forever begin
      @(posedge u_lockstep.u_bench.pclk);
      #(DESIGN_DELAY);
      if (u_lockstep.u_bench.dut.apb_sel === 1'b1 && u_lockstep.u_bench.dut.apb_enable === 1'b1
          && u_lockstep.u_bench.dut.apb_write === 1'b0 && u_lockstep.u_bench.dut.apb_ready === 1'b1) begin
        return;
      end
    end
  endtask

  // Wait for the cycle in which the reference's first read completes
  task automatic wait_reference_read();
    forever begin
      @(posedge u_lockstep.u_bench.pclk);
      #(REFERENCE_DELAY);
      if (u_lockstep.reference_apb_sel === 1'b1 && u_lockstep.reference_apb_enable === 1'b1
          && u_lockstep.reference_apb_write === 1'b0 && u_lockstep.u_reference.apb_ready === 1'b1) begin
        return;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    case (plant)

      // The design's first read returns bit 0 inverted, which the run's mask
      // leaves unchecked
      "read_data": begin
        wait_design_read();
        held_rdata = u_lockstep.u_bench.dut.apb_rdata ^ 32'h0000_0001;
        force u_lockstep.u_bench.dut.apb_rdata = held_rdata;
        $display("CASE read_data: design apb_rdata forced to %h at %0.3f ns", held_rdata, $realtime);
        @(posedge u_lockstep.u_bench.pclk);
        #(DESIGN_DELAY);
        release u_lockstep.u_bench.dut.apb_rdata;
        $display("CASE read_data: released at %0.3f ns", $realtime);
      end

      // The design's first read ends with PSLVERR inverted
      "read_error": begin
        wait_design_read();
        held_slverr = ~u_lockstep.u_bench.dut.apb_slverr;
        force u_lockstep.u_bench.dut.apb_slverr = held_slverr;
        $display("CASE read_error: design apb_slverr forced to %b at %0.3f ns", held_slverr, $realtime);
        @(posedge u_lockstep.u_bench.pclk);
        #(DESIGN_DELAY);
        release u_lockstep.u_bench.dut.apb_slverr;
        $display("CASE read_error: released at %0.3f ns", $realtime);
      end

      // The reference never answers the last access of the run
      "missing": begin
        #31000.0;
        force u_lockstep.u_reference.apb_ready = 1'b0;
        $display("CASE missing: reference apb_ready held low from %0.3f ns", $realtime);
      end

      // The design's first read completes one pclk cycle late with its own
      // response, which the port shows as idle in the cycle between
      "late_design": begin
        wait_design_read();
        held_rdata = u_lockstep.u_bench.dut.apb_rdata;
        held_slverr = u_lockstep.u_bench.dut.apb_slverr;
        force u_lockstep.u_bench.dut.apb_ready = 1'b0;
        force u_lockstep.u_bench.dut.apb_rdata = '0;
        force u_lockstep.u_bench.dut.apb_slverr = 1'b0;
        $display("CASE late_design: design response held back at %0.3f ns", $realtime);
        @(posedge u_lockstep.u_bench.pclk);
        #(DESIGN_DELAY);
        force u_lockstep.u_bench.dut.apb_ready = 1'b1;
        force u_lockstep.u_bench.dut.apb_rdata = held_rdata;
        force u_lockstep.u_bench.dut.apb_slverr = held_slverr;
        @(posedge u_lockstep.u_bench.pclk);
        #(DESIGN_DELAY);
        release u_lockstep.u_bench.dut.apb_ready;
        release u_lockstep.u_bench.dut.apb_rdata;
        release u_lockstep.u_bench.dut.apb_slverr;
        $display("CASE late_design: released at %0.3f ns", $realtime);
      end

      // The reference's first read completes one pclk cycle late with its
      // own response, which the port shows as idle in the cycle between
      "late_reference": begin
        wait_reference_read();
        held_rdata = u_lockstep.u_reference.apb_rdata;
        held_slverr = u_lockstep.u_reference.apb_slverr;
        force u_lockstep.u_reference.apb_ready = 1'b0;
        force u_lockstep.u_reference.apb_rdata = '0;
        force u_lockstep.u_reference.apb_slverr = 1'b0;
        $display("CASE late_reference: reference response held back at %0.3f ns", $realtime);
        @(posedge u_lockstep.u_bench.pclk);
        #(REFERENCE_DELAY);
        force u_lockstep.u_reference.apb_ready = 1'b1;
        force u_lockstep.u_reference.apb_rdata = held_rdata;
        force u_lockstep.u_reference.apb_slverr = held_slverr;
        @(posedge u_lockstep.u_bench.pclk);
        #(REFERENCE_DELAY);
        release u_lockstep.u_reference.apb_ready;
        release u_lockstep.u_reference.apb_rdata;
        release u_lockstep.u_reference.apb_slverr;
        $display("CASE late_reference: released at %0.3f ns", $realtime);
      end

      default: $fatal(1, "CASE no plant named '%s'", plant);
    endcase
  end

endmodule
