--- a/rtl/pcc_regs_dsp.sv
+++ b/rtl/pcc_regs_dsp.sv
@@ -123,6 +123,8 @@
   logic [19:0] cfg_main_tap_q;
   logic        window_error_q;
   logic        order_error_q;
+  logic        locked_q;
+  logic        ref_lost_q;
   logic [3:0]  late_q;
   logic [3:0]  snap_arm_q;
   logic [3:0]  snap_req_q;
@@ -225,7 +227,7 @@
           OpReadId:        response_next = IdValue;
           OpReadSeed:      response_next = stat_seed;
           OpReadSeedFrame: response_next = stat_seed_frame;
-          OpReadStatus:    response_next = {27'd0, ref_locked, order_error_q, window_error_q, stat_window_ok, stat_running};
+          OpReadStatus:    response_next = {26'd0, ref_lost_q, ref_locked, order_error_q, window_error_q, stat_window_ok, stat_running};
           OpReadFrame:     response_next = frame_count;
           OpReadPosition:  response_next = stat_position;
           OpReadPhase:     response_next = stat_phase;
@@ -311,6 +313,8 @@
     if (!rst_n) begin
       window_error_q <= 1'b0;
       order_error_q  <= 1'b0;
+      locked_q       <= 1'b0;
+      ref_lost_q     <= 1'b0;
       late_q         <= '0;
     end else begin
       if (stat_window_error) begin
@@ -323,6 +327,13 @@
       end else if (clear_status && data_q[3]) begin
         order_error_q <= 1'b0;
       end
+      // The reference input's lock falls only when rst_ref_n resets it alone
+      locked_q <= ref_locked;
+      if (locked_q && !ref_locked) begin
+        ref_lost_q <= 1'b1;
+      end else if (clear_status && data_q[5]) begin
+        ref_lost_q <= 1'b0;
+      end
       late_q <= late_set | (late_q & ~(clear_late ? data_q[3:0] : 4'd0));
     end
   end
