--- a/rtl/scr_ahb_regs.sv
+++ b/rtl/scr_ahb_regs.sv
@@ -59,7 +59,7 @@
   localparam logic [15:0] FRAME_SHOTS_RESET = 16'd24;
   localparam logic [27:0] TRK_CTRL_RESET = 28'h080_4107;
 
-  localparam logic [31:0] ID_VALUE = {16'h5343, 8'h01, 8'(WINDOW_ROWS)};
+  localparam logic [31:0] ID_VALUE = {16'h5343, 8'h02, 8'(WINDOW_ROWS)};
 
   logic [9:0]  address_word;
   logic        access;
@@ -79,9 +79,14 @@
   logic        ro_ack_seen;
   logic        cfg_ack_seen;
   logic        cfg_pending;
-
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic        hist_ack_delay;
+  logic        ro_ack_delay;
+  logic        hist_stopped;
+  logic        ro_stopped;
+
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_events;
   logic [15:0] frame_shots_stage;         // XORed with FRAME_SHOTS_RESET
   logic [27:0] trk_ctrl_stage;            // XORed with TRK_CTRL_RESET
   logic [15:0] frame_shots_hold;          // XORed with FRAME_SHOTS_RESET
@@ -179,21 +184,45 @@
     end
   end
 
+  // STOP ACKNOWLEDGE EDGES
+  // Each delay flop is reset with its acknowledge copy, so an AHB reset while a domain is stopped
+  // sees no new edge, and a domain reset takes both copies low without an event.
+  always_ff @(posedge clk or negedge hist_rst_n) begin
+    if (!hist_rst_n) begin
+      hist_ack_delay <= 1'b0;
+    end else begin
+      hist_ack_delay <= hist_ack_seen;
+    end
+  end
+
+  always_ff @(posedge clk or negedge ro_rst_n) begin
+    if (!ro_rst_n) begin
+      ro_ack_delay <= 1'b0;
+    end else begin
+      ro_ack_delay <= ro_ack_seen;
+    end
+  end
+
+  assign hist_stopped = hist_ack_seen & ~hist_ack_delay;
+  assign ro_stopped = ro_ack_seen & ~ro_ack_delay;
+
   // IRQ
   // An event in the cycle of a write-1 clear leaves its bit set.
+  assign irq_events = {ro_stopped, hist_stopped, frame_extended, frame_sent};
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 4'b0000;
+      irq_enable <= 4'b0000;
       ctl_irq <= 1'b0;
     end else begin
       if (write_enable & (data_word == ADDR_IRQ_STATUS)) begin
-        irq_status <= (irq_status & ~ahb_hwdata[1:0]) | {frame_extended, frame_sent};
+        irq_status <= (irq_status & ~ahb_hwdata[3:0]) | irq_events;
       end else begin
-        irq_status <= irq_status | {frame_extended, frame_sent};
+        irq_status <= irq_status | irq_events;
       end
       if (write_enable & (data_word == ADDR_IRQ_ENABLE)) begin
-        irq_enable <= ahb_hwdata[1:0];
+        irq_enable <= ahb_hwdata[3:0];
       end
       ctl_irq <= |(irq_status & irq_enable);
     end
@@ -236,8 +265,8 @@
       ADDR_ID: read_data = ID_VALUE;
       ADDR_CTRL: read_data = ctrl_word;
       ADDR_STATUS: read_data = status_word;
-      ADDR_IRQ_STATUS: read_data = {30'd0, irq_status};
-      ADDR_IRQ_ENABLE: read_data = {30'd0, irq_enable};
+      ADDR_IRQ_STATUS: read_data = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
       ADDR_FRAME_SHOTS: read_data = {16'd0, frame_shots_stage ^ FRAME_SHOTS_RESET};
       ADDR_TRK_CTRL: read_data = {4'd0, trk_ctrl_stage ^ TRK_CTRL_RESET};
       default: read_data = 32'd0;
