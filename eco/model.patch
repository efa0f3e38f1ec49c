--- a/model/scr_model_pkg.sv
+++ b/model/scr_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] ADDR_TRK_CTRL    = 12'h024;
   localparam logic [11:0] ADDR_COMMIT      = 12'h028;
 
+  localparam logic [7:0]  VERSION = 8'h02;
   localparam logic [15:0] FRAME_SHOTS_RESET = 16'd24;
   localparam logic [31:0] TRK_CTRL_RESET = 32'h0080_4107;
   localparam logic [31:0] TRK_CTRL_MASK = 32'h0FFF_FFFF;
@@ -363,7 +364,7 @@
     logic [31:0] trk_ctrl;
     bit          hist_stop;
     bit          ro_stop;
-    logic [1:0]  irq_enable;
+    logic [3:0]  irq_enable;
     int          generation;               // unwrapped count of commits since the hist reset
     scr_config_t committed[int];
 
@@ -371,7 +372,7 @@
       window_rows = rows;
       hist_stop = 0;
       ro_stop = 0;
-      irq_enable = 2'b00;
+      irq_enable = 4'b0000;
       hist_reset();
     endfunction
 
@@ -389,11 +390,11 @@
     endfunction
 
     function void ahb_reset();
-      irq_enable = 2'b00;
+      irq_enable = 4'b0000;
     endfunction
 
     function logic [31:0] id();
-      return {16'h5343, 8'h01, window_rows[7:0]};
+      return {16'h5343, VERSION, window_rows[7:0]};
     endfunction
 
     function bit hist_domain(logic [11:0] address);
@@ -414,8 +415,8 @@
           data = {16'd0, generation[7:0], 8'd0};
           mask = 32'hFFFF_FFE0;
         end
-        ADDR_IRQ_STATUS: mask = 32'hFFFF_FFFC;
-        ADDR_IRQ_ENABLE: data = {30'd0, irq_enable};
+        ADDR_IRQ_STATUS: mask = 32'hFFFF_FFF0;
+        ADDR_IRQ_ENABLE: data = {28'd0, irq_enable};
         ADDR_FRAME_SHOTS: data = {16'd0, frame_shots};
         ADDR_TRK_CTRL: data = trk_ctrl & TRK_CTRL_MASK;
         default: data = '0;
@@ -429,7 +430,7 @@
           hist_stop = data[0];
           ro_stop = data[1];
         end
-        ADDR_IRQ_ENABLE: irq_enable = data[1:0];
+        ADDR_IRQ_ENABLE: irq_enable = data[3:0];
         ADDR_FRAME_SHOTS: frame_shots = data[15:0];
         ADDR_TRK_CTRL: trk_ctrl = data & TRK_CTRL_MASK;
         ADDR_COMMIT: begin
@@ -441,4 +442,73 @@
     endfunction
   endclass
 
+  // Interrupt unit, one clk_ahb rising edge at a time, from the pins as they stand just before the edge.
+  // FRAME_SENT and FRAME_EXTENDED come from other clocks at edges that the bench cannot know, so only
+  // the stop bits and their share of ctl_irq are predicted.
+  class scr_irq_model;
+    logic [3:2]  stopped;                  // IRQ_STATUS[3:2]
+    logic [3:0]  enable;
+    bit          irq_from_stops;           // ctl_irq due to bits 3:2 after the last edge
+    bit          irq_exact;                // bits 1:0 were disabled, so ctl_irq equals irq_from_stops
+    bit          hist_ack_before;
+    bit          ro_ack_before;
+    int          hist_sets;
+    int          ro_sets;
+    int          hist_sets_in_clear;
+    int          ro_sets_in_clear;
+
+    function new();
+      stopped = 2'b00;
+      enable = 4'b0000;
+      irq_from_stops = 0;
+      irq_exact = 1;
+      hist_ack_before = 0;
+      ro_ack_before = 0;
+      hist_sets = 0;
+      ro_sets = 0;
+      hist_sets_in_clear = 0;
+      ro_sets_in_clear = 0;
+    endfunction
+
+    // live is low while the AHB reset holds the registers. clear holds the data of a write to IRQ_STATUS
+    // whose data phase ends at this edge, else 0.
+    function void clock(bit live, bit hist_ack, bit ro_ack, logic [3:0] clear, bit enable_write,
+                        logic [3:0] enable_data);
+      bit hist_event;
+      bit ro_event;
+
+      // The acknowledge edges are taken whatever the AHB reset does.
+      hist_event = hist_ack && !hist_ack_before;
+      ro_event = ro_ack && !ro_ack_before;
+      hist_ack_before = hist_ack;
+      ro_ack_before = ro_ack;
+
+      if (!live) begin
+        stopped = 2'b00;
+        enable = 4'b0000;
+        irq_from_stops = 0;
+        irq_exact = 1;
+        return;
+      end
+
+      irq_from_stops = |(stopped & enable[3:2]);
+      irq_exact = (enable[1:0] == 2'b00);
+
+      // Set wins over a clear in the same cycle.
+      stopped = (stopped & ~clear[3:2]) | {ro_event, hist_event};
+      if (hist_event) begin
+        hist_sets++;
+        if (clear[2])
+          hist_sets_in_clear++;
+      end
+      if (ro_event) begin
+        ro_sets++;
+        if (clear[3])
+          ro_sets_in_clear++;
+      end
+      if (enable_write)
+        enable = enable_data;
+    endfunction
+  endclass
+
 endpackage
