--- a/model/scr_model_pkg.sv
+++ b/model/scr_model_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [11:0] ADDR_TRK_CTRL    = 12'h024;
   localparam logic [11:0] ADDR_COMMIT      = 12'h028;
 
-  localparam logic [7:0]  VERSION = 8'h02;
+  localparam logic [7:0]  VERSION = 8'h03;
   localparam logic [15:0] FRAME_SHOTS_RESET = 16'd24;
   localparam logic [31:0] TRK_CTRL_RESET = 32'h0080_4107;
   localparam logic [31:0] TRK_CTRL_MASK = 32'h0FFF_FFFF;
@@ -131,6 +131,8 @@
     int          shots_accepted;
     int          segment;
     longint      columns_accepted;
+    bit          overrun;                  // the last accepted column set SHOT_OVERRUN
+    int          overruns;
 
     scr_column_t pending[$];
     int          evaluated_shots;
@@ -153,6 +155,8 @@
       shots_accepted = 0;
       segment = 0;
       columns_accepted = 0;
+      overrun = 0;
+      overruns = 0;
       evaluated_shots = 0;
       error_text = "";
     endfunction
@@ -160,6 +164,9 @@
     // Every accepted column, with its clk_hist cycle number.
     function void accept(longint cycle, bit first, logic [63:0] hit, logic [383:0] bin);
       scr_column_t column;
+      overrun = !first && seen_first && column_number == COLUMNS - 1;
+      if (overrun)
+        overruns++;
       if (first) begin
         column_number = 0;
         shots_accepted++;
@@ -364,7 +371,7 @@
     logic [31:0] trk_ctrl;
     bit          hist_stop;
     bit          ro_stop;
-    logic [3:0]  irq_enable;
+    logic [4:0]  irq_enable;
     int          generation;               // unwrapped count of commits since the hist reset
     scr_config_t committed[int];
 
@@ -372,7 +379,7 @@
       window_rows = rows;
       hist_stop = 0;
       ro_stop = 0;
-      irq_enable = 4'b0000;
+      irq_enable = 5'b00000;
       hist_reset();
     endfunction
 
@@ -390,7 +397,7 @@
     endfunction
 
     function void ahb_reset();
-      irq_enable = 4'b0000;
+      irq_enable = 5'b00000;
     endfunction
 
     function logic [31:0] id();
@@ -415,8 +422,8 @@
           data = {16'd0, generation[7:0], 8'd0};
           mask = 32'hFFFF_FFE0;
         end
-        ADDR_IRQ_STATUS: mask = 32'hFFFF_FFF0;
-        ADDR_IRQ_ENABLE: data = {28'd0, irq_enable};
+        ADDR_IRQ_STATUS: mask = 32'hFFFF_FFE0;
+        ADDR_IRQ_ENABLE: data = {27'd0, irq_enable};
         ADDR_FRAME_SHOTS: data = {16'd0, frame_shots};
         ADDR_TRK_CTRL: data = trk_ctrl & TRK_CTRL_MASK;
         default: data = '0;
@@ -430,7 +437,7 @@
           hist_stop = data[0];
           ro_stop = data[1];
         end
-        ADDR_IRQ_ENABLE: irq_enable = data[3:0];
+        ADDR_IRQ_ENABLE: irq_enable = data[4:0];
         ADDR_FRAME_SHOTS: frame_shots = data[15:0];
         ADDR_TRK_CTRL: trk_ctrl = data & TRK_CTRL_MASK;
         ADDR_COMMIT: begin
@@ -444,23 +451,30 @@
 
   // Interrupt unit, one clk_ahb rising edge at a time, from the pins as they stand just before the edge.
   // FRAME_SENT and FRAME_EXTENDED come from other clocks at edges that the bench cannot know, so only
-  // the stop bits and their share of ctl_irq are predicted.
+  // the stop bits, SHOT_OVERRUN and their share of ctl_irq are predicted. The bench gives each overrun
+  // event the clk_ahb edge that sets it.
   class scr_irq_model;
     logic [3:2]  stopped;                  // IRQ_STATUS[3:2]
-    logic [3:0]  enable;
-    bit          irq_from_stops;           // ctl_irq due to bits 3:2 after the last edge
-    bit          irq_exact;                // bits 1:0 were disabled, so ctl_irq equals irq_from_stops
+    bit          overrun;                  // IRQ_STATUS[4]
+    logic [4:0]  enable;
+    bit          irq_predicted;            // ctl_irq due to bits 4:2 after the last edge
+    bit          irq_exact;                // bits 1:0 were disabled, so ctl_irq equals irq_predicted
     bit          hist_ack_before;
     bit          ro_ack_before;
     int          hist_sets;
     int          ro_sets;
     int          hist_sets_in_clear;
     int          ro_sets_in_clear;
+    longint      overrun_edges[$];         // setting edges of the overrun events in flight
+    int          overrun_sets;
+    int          overrun_sets_in_clear;
+    int          overruns_lost;
 
     function new();
       stopped = 2'b00;
-      enable = 4'b0000;
-      irq_from_stops = 0;
+      overrun = 0;
+      enable = 5'b00000;
+      irq_predicted = 0;
       irq_exact = 1;
       hist_ack_before = 0;
       ro_ack_before = 0;
@@ -468,14 +482,35 @@
       ro_sets = 0;
       hist_sets_in_clear = 0;
       ro_sets_in_clear = 0;
+      overrun_sets = 0;
+      overrun_sets_in_clear = 0;
+      overruns_lost = 0;
+    endfunction
+
+    // An overrun column whose event sets IRQ_STATUS[4] at clk_ahb edge set_edge.
+    function void overrun_event(longint set_edge);
+      overrun_edges.push_back(set_edge);
+    endfunction
+
+    // A hist reset asserted after clk_ahb edge last_edge loses every event that has not yet set the bit.
+    function void hist_reset(longint last_edge);
+      while (overrun_edges.size() > 0 && overrun_edges[overrun_edges.size() - 1] > last_edge) begin
+        void'(overrun_edges.pop_back());
+        overruns_lost++;
+      end
+    endfunction
+
+    function bit overrun_in_flight();
+      return overrun_edges.size() > 0;
     endfunction
 
     // live is low while the AHB reset holds the registers. clear holds the data of a write to IRQ_STATUS
     // whose data phase ends at this edge, else 0.
-    function void clock(bit live, bit hist_ack, bit ro_ack, logic [3:0] clear, bit enable_write,
-                        logic [3:0] enable_data);
+    function void clock(longint edge_number, bit live, bit hist_ack, bit ro_ack, logic [4:0] clear, bit enable_write,
+                        logic [4:0] enable_data);
       bit hist_event;
       bit ro_event;
+      bit overrun_event_now;
 
       // The acknowledge edges are taken whatever the AHB reset does.
       hist_event = hist_ack && !hist_ack_before;
@@ -483,19 +518,30 @@
       hist_ack_before = hist_ack;
       ro_ack_before = ro_ack;
 
+      // The crossing is not reset by the AHB reset, so an event lands whether or not the registers take it.
+      overrun_event_now = 0;
+      while (overrun_edges.size() > 0 && overrun_edges[0] <= edge_number) begin
+        overrun_event_now = 1;
+        void'(overrun_edges.pop_front());
+      end
+
       if (!live) begin
         stopped = 2'b00;
-        enable = 4'b0000;
-        irq_from_stops = 0;
+        overrun = 0;
+        enable = 5'b00000;
+        irq_predicted = 0;
         irq_exact = 1;
+        if (overrun_event_now)
+          overruns_lost++;
         return;
       end
 
-      irq_from_stops = |(stopped & enable[3:2]);
+      irq_predicted = |({overrun, stopped} & enable[4:2]);
       irq_exact = (enable[1:0] == 2'b00);
 
       // Set wins over a clear in the same cycle.
       stopped = (stopped & ~clear[3:2]) | {ro_event, hist_event};
+      overrun = (overrun && !clear[4]) || overrun_event_now;
       if (hist_event) begin
         hist_sets++;
         if (clear[2])
@@ -506,6 +552,11 @@
         if (clear[3])
           ro_sets_in_clear++;
       end
+      if (overrun_event_now) begin
+        overrun_sets++;
+        if (clear[4])
+          overrun_sets_in_clear++;
+      end
       if (enable_write)
         enable = enable_data;
     endfunction
