--- a/rtl/magelang_scr.sv
+++ b/rtl/magelang_scr.sv
@@ -109,6 +109,8 @@
   logic        frame_extended_ahb;
   logic        frame_sent;
   logic        frame_sent_ahb;
+  logic        shot_overrun;
+  logic        shot_overrun_ahb;
 
   // READOUT
   logic        push_valid;
@@ -253,6 +255,7 @@
     .cfg_req            (cfg_req),
     .cfg_ack            (cfg_ack),
     .evt_frame_extended (evt_frame_extended),
+    .shot_overrun       (shot_overrun),
     .push_valid         (push_valid),
     .push_data          (push_data),
     .push_sof           (push_sof),
@@ -345,6 +348,15 @@
     .dst_pulse (frame_sent_ahb)
   );
 
+  scr_pulse_sync u_shot_overrun_sync (
+    .src_clk   (clk_hist_g),
+    .src_rst_n (hist_rst_n),
+    .src_pulse (shot_overrun),
+    .dst_clk   (clk_ahb),
+    .dst_rst_n (hist_rst_ahb_n),
+    .dst_pulse (shot_overrun_ahb)
+  );
+
   // REGISTER PORT
   scr_ahb_regs #(
     .WINDOW_ROWS (WINDOW_ROWS)
@@ -375,6 +387,7 @@
     .ro_reset_active   (ro_soft_active),
     .frame_sent        (frame_sent_ahb),
     .frame_extended    (frame_extended_ahb),
+    .shot_overrun      (shot_overrun_ahb),
     .ctl_irq           (ctl_irq),
     .cfg_frame_shots   (cfg_frame_shots),
     .cfg_trk_ctrl      (cfg_trk_ctrl),
--- a/rtl/scr_ahb_regs.sv
+++ b/rtl/scr_ahb_regs.sv
@@ -34,6 +34,7 @@
   // events, one clk_ahb cycle each
   input  logic        frame_sent,
   input  logic        frame_extended,
+  input  logic        shot_overrun,
   output logic        ctl_irq,
 
   // configuration hold registers and request toggle
@@ -59,7 +60,7 @@
   localparam logic [15:0] FRAME_SHOTS_RESET = 16'd24;
   localparam logic [27:0] TRK_CTRL_RESET = 28'h080_4107;
 
-  localparam logic [31:0] ID_VALUE = {16'h5343, 8'h02, 8'(WINDOW_ROWS)};
+  localparam logic [31:0] ID_VALUE = {16'h5343, 8'h03, 8'(WINDOW_ROWS)};
 
   logic [9:0]  address_word;
   logic        access;
@@ -84,9 +85,9 @@
   logic        hist_stopped;
   logic        ro_stopped;
 
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
-  logic [3:0]  irq_events;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
+  logic [4:0]  irq_events;
   logic [15:0] frame_shots_stage;         // XORed with FRAME_SHOTS_RESET
   logic [27:0] trk_ctrl_stage;            // XORed with TRK_CTRL_RESET
   logic [15:0] frame_shots_hold;          // XORed with FRAME_SHOTS_RESET
@@ -208,21 +209,21 @@
 
   // IRQ
   // An event in the cycle of a write-1 clear leaves its bit set.
-  assign irq_events = {ro_stopped, hist_stopped, frame_extended, frame_sent};
+  assign irq_events = {shot_overrun, ro_stopped, hist_stopped, frame_extended, frame_sent};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 4'b0000;
-      irq_enable <= 4'b0000;
+      irq_status <= 5'b00000;
+      irq_enable <= 5'b00000;
       ctl_irq <= 1'b0;
     end else begin
       if (write_enable & (data_word == ADDR_IRQ_STATUS)) begin
-        irq_status <= (irq_status & ~ahb_hwdata[3:0]) | irq_events;
+        irq_status <= (irq_status & ~ahb_hwdata[4:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (write_enable & (data_word == ADDR_IRQ_ENABLE)) begin
-        irq_enable <= ahb_hwdata[3:0];
+        irq_enable <= ahb_hwdata[4:0];
       end
       ctl_irq <= |(irq_status & irq_enable);
     end
@@ -265,8 +266,8 @@
       ADDR_ID: read_data = ID_VALUE;
       ADDR_CTRL: read_data = ctrl_word;
       ADDR_STATUS: read_data = status_word;
-      ADDR_IRQ_STATUS: read_data = {28'd0, irq_status};
-      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
+      ADDR_IRQ_STATUS: read_data = {27'd0, irq_status};
+      ADDR_IRQ_ENABLE: read_data = {27'd0, irq_enable};
       ADDR_FRAME_SHOTS: read_data = {16'd0, frame_shots_stage ^ FRAME_SHOTS_RESET};
       ADDR_TRK_CTRL: read_data = {4'd0, trk_ctrl_stage ^ TRK_CTRL_RESET};
       default: read_data = 32'd0;
--- a/rtl/scr_hist_path.sv
+++ b/rtl/scr_hist_path.sv
@@ -34,6 +34,7 @@
   input  logic         cfg_req,
   output logic         cfg_ack,
   output logic         evt_frame_extended,
+  output logic         shot_overrun,
   output logic         push_valid,
   output logic [63:0]  push_data,
   output logic         push_sof,
@@ -86,7 +87,8 @@
     .acc_first       (acc_first),
     .acc_col         (acc_col),
     .acc_hit         (acc_hit),
-    .acc_bin         (acc_bin)
+    .acc_bin         (acc_bin),
+    .shot_overrun    (shot_overrun)
   );
 
   assign win_rd_col = acc_col;
--- a/rtl/scr_ingress.sv
+++ b/rtl/scr_ingress.sv
@@ -14,7 +14,8 @@
   output logic         acc_first,
   output logic [5:0]   acc_col,
   output logic [63:0]  acc_hit,
-  output logic [383:0] acc_bin
+  output logic [383:0] acc_bin,
+  output logic         shot_overrun
 );
 
   logic       in_valid;
@@ -57,6 +58,9 @@
   assign acc_first = acc_valid & in_first;
   assign acc_col = in_first ? 6'd0 : last_col + 6'd1;
 
+  // A column without fe_first after column 63 wraps to 0 inside the same shot.
+  assign shot_overrun = acc_valid & ~in_first & (last_col == 6'd63);
+
   // Leaving the run state forgets fe_first, so a restart waits for the next shot.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
