--- a/tb/magelang_scr_tb.sv
+++ b/tb/magelang_scr_tb.sv
@@ -465,6 +465,88 @@
   // RESETS
   longint      hist_rise_ahb_edge;
 
+  // INTERRUPT MONITOR
+  // Follows the bus at the pins. STATUS reads must show the acknowledge pins of their last cycle, and
+  // IRQ_STATUS reads and ctl_irq in every clk_ahb cycle must match the interrupt model.
+  scr_irq_model irq_model;
+  int          ahb_live_edges;             // clk_ahb edges since ahb_hresetn rose, up to 3
+  bit          irq_phase_valid;            // a 32-bit access is in its data phase
+  bit          irq_phase_write;
+  logic [9:0]  irq_phase_word;
+  bit          hist_ack_sampled;
+  bit          ro_ack_sampled;
+  bit          irq_sampled;
+  longint      hist_ack_rise_edge;         // clk_ahb edge that first sampled the acknowledge high
+  longint      ro_ack_rise_edge;
+  longint      irq_rise_edge;
+  int          hist_handshakes;
+  int          ro_handshakes;
+
+  always @(posedge clk_ahb) begin : irq_monitor
+    bit live;
+    bit hist_ack;
+    bit ro_ack;
+    logic [3:0] clear;
+    bit enable_write;
+    logic [3:0] enable_data;
+
+    hist_ack = (ctl_hist_stop_ack === 1'b1);
+    ro_ack = (ctl_ro_stop_ack === 1'b1);
+    if (ahb_hresetn !== 1'b1)
+      ahb_live_edges = 0;
+    else if (ahb_live_edges < 3)
+      ahb_live_edges++;
+    live = (ahb_live_edges == 3);
+
+    // Outputs as the last edge left them
+    if (ahb_hresetn === 1'b1) begin
+      if (irq_model.irq_exact && ctl_irq !== irq_model.irq_from_stops)
+        fail($sformatf("ctl_irq %b, %b expected from the stop bits and enables before the last clk_ahb edge",
+                       ctl_irq, irq_model.irq_from_stops));
+      if (!irq_model.irq_exact && irq_model.irq_from_stops && ctl_irq !== 1'b1)
+        fail($sformatf("ctl_irq %b, 1 expected from an enabled stop bit before the last clk_ahb edge", ctl_irq));
+      if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_STATUS[11:2])
+        check(ahb_hrdata[1:0] == {ro_ack, hist_ack}, $sformatf("STATUS reads %h, acknowledge pins ro %b hist %b",
+                                                              ahb_hrdata, ro_ack, hist_ack));
+      if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_IRQ_STATUS[11:2])
+        check(ahb_hrdata[31:4] == 28'd0 && ahb_hrdata[3:2] == irq_model.stopped,
+              $sformatf("IRQ_STATUS reads %h, stop bits %b expected", ahb_hrdata, irq_model.stopped));
+      if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_IRQ_ENABLE[11:2])
+        check(ahb_hrdata == {28'd0, irq_model.enable}, $sformatf("IRQ_ENABLE reads %h, %h expected", ahb_hrdata,
+                                                                 irq_model.enable));
+    end
+
+    if (hist_ack && !hist_ack_sampled)
+      hist_ack_rise_edge = ahb_edges;
+    if (ro_ack && !ro_ack_sampled)
+      ro_ack_rise_edge = ahb_edges;
+    if (ctl_irq === 1'b1 && !irq_sampled)
+      irq_rise_edge = ahb_edges;
+    hist_ack_sampled = hist_ack;
+    ro_ack_sampled = ro_ack;
+    irq_sampled = (ctl_irq === 1'b1);
+
+    // Writes whose data phase ends here
+    clear = 4'b0000;
+    enable_write = 0;
+    enable_data = 4'b0000;
+    if (live && irq_phase_valid && irq_phase_write) begin
+      if (irq_phase_word == ADDR_IRQ_STATUS[11:2])
+        clear = ahb_hwdata[3:0];
+      if (irq_phase_word == ADDR_IRQ_ENABLE[11:2]) begin
+        enable_write = 1;
+        enable_data = ahb_hwdata[3:0];
+      end
+    end
+    irq_model.clock(live, hist_ack, ro_ack, clear, enable_write, enable_data);
+
+    // Address phase at this edge
+    irq_phase_valid = live && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 &&
+                      ahb_hsize === 3'd2;
+    irq_phase_write = (ahb_hwrite === 1'b1);
+    irq_phase_word = ahb_haddr[11:2];
+  end
+
   // STOPS
   realtime     hist_request_time;
 
@@ -483,6 +565,8 @@
   int          hist_pin_stops;
   int          ro_pin_stops;
   bit          stopper_done;
+  bit          hist_stopping;              // a hist stop has been requested and its bit is not yet read
+  bit          ahb_resetting;
 
 
   // Tasks live in a class so that the simulator builds each of them once instead of at every call.
@@ -512,6 +596,21 @@
     rst_ro_n = 1'b0;
     ahb_hresetn = 1'b0;
     hist_rise_ahb_edge = 0;
+    irq_model = new();
+    ahb_live_edges = 0;
+    irq_phase_valid = 0;
+    irq_phase_write = 0;
+    irq_phase_word = '0;
+    hist_ack_sampled = 0;
+    ro_ack_sampled = 0;
+    irq_sampled = 0;
+    hist_ack_rise_edge = 0;
+    ro_ack_rise_edge = 0;
+    irq_rise_edge = 0;
+    hist_handshakes = 0;
+    ro_handshakes = 0;
+    hist_stopping = 0;
+    ahb_resetting = 0;
     fe_valid = 1'b0;
     fe_first = 1'b0;
     fe_hit = '0;
@@ -593,6 +692,7 @@
       "shortshots":   steps::test_short_shots();
       "commit":       steps::test_commit();
       "random":       steps::test_random();
+      "stop_irq":     steps::test_stop_irq();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/scr_steps.svh
+++ b/tb/scr_steps.svh
@@ -460,6 +460,7 @@
     end
     hist_request_time = request_time;
     expect_hist_ack(request_time);
+    hist_handshakes++;
     hist_gate = GATE_CLOSED;
     seen_first = 0;
     hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
@@ -520,6 +521,7 @@
         break;
       end
     end
+    ro_handshakes++;
     ro_gate = GATE_CLOSED;
   endtask
 
@@ -645,24 +647,84 @@
     regs = new(6);
     ahb_read(ADDR_ID, id);
     window_rows = id[7:0];
-    check(id[31:8] == 24'h534301 && window_rows >= 4 && window_rows <= 8, $sformatf("ID reads %h", id));
+    check(id[31:8] == {16'h5343, VERSION} && window_rows >= 4 && window_rows <= 8, $sformatf("ID reads %h", id));
     if (window_rows < 4 || window_rows > 8)
       window_rows = 6;
     regs = new(window_rows);
     sb = new(window_rows);
     ahb_cycles(4);
     check_registers("after reset");
-    check_irq(2'b00, "after reset");
+    check_irq(4'b0000, "after reset");
   endtask
 
-  static task check_irq(logic [1:0] expected, string where);
+  static task check_irq(logic [3:0] expected, string where);
     logic [31:0] status;
     logic [31:0] enable;
     ahb_read(ADDR_IRQ_STATUS, status);
     ahb_read(ADDR_IRQ_ENABLE, enable);
-    check(status[1:0] == expected && status[31:2] == 0, $sformatf("%s IRQ_STATUS %h, expected %b", where, status,
+    check(status[3:0] == expected && status[31:4] == 0, $sformatf("%s IRQ_STATUS %h, expected %b", where, status,
                                                                  expected));
     ahb_cycles(2);
-    check(ctl_irq === |(status[1:0] & enable[1:0]), $sformatf("%s ctl_irq %b with status %b enable %b", where,
-                                                              ctl_irq, status[1:0], enable[1:0]));
+    check(ctl_irq === |(status[3:0] & enable[3:0]), $sformatf("%s ctl_irq %b with status %b enable %b", where,
+                                                              ctl_irq, status[3:0], enable[3:0]));
+  endtask
+
+  // STOP INTERRUPTS
+  static task set_irq_enable(logic [3:0] bits);
+    ahb_write(ADDR_IRQ_ENABLE, {28'd0, bits});
+  endtask
+
+  static function string stop_bit_name(bit ro);
+    if (ro)
+      return "RO_STOPPED";
+    return "HIST_STOPPED";
+  endfunction
+
+  static task expect_stop_bit(bit ro, bit value, string where);
+    logic [31:0] data;
+    ahb_read(ADDR_IRQ_STATUS, data);
+    check(data[ro ? 3 : 2] == value, $sformatf("%s: %s reads %b", where, stop_bit_name(ro), data[ro ? 3 : 2]));
+  endtask
+
+  // Reads the stop bit after its acknowledge and clears it, so that another set before the next stop shows.
+  static task take_stop_bit(bit ro, string where);
+    ahb_cycles(2);
+    expect_stop_bit(ro, 1'b1, where);
+    ahb_write(ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4);
+    expect_stop_bit(ro, 1'b0, {where, ", after the clear"});
+  endtask
+
+  static task expect_irq_low(int cycles, string where);
+    repeat (cycles) begin
+      @(posedge clk_ahb);
+      check(ctl_irq === 1'b0, {where, ": ctl_irq high"});
+    end
+  endtask
+
+  static task expect_ack_low(bit ro, int cycles, string where);
+    repeat (cycles) begin
+      @(posedge clk_ahb);
+      check((ro ? ctl_ro_stop_ack : ctl_hist_stop_ack) === 1'b0, {where, ": the stop acknowledge rose"});
+    end
+  endtask
+
+  static task wait_ro_ack(bit value, int limit, string where);
+    int waited;
+    waited = 0;
+    while (ctl_ro_stop_ack !== value && waited < limit) begin
+      @(posedge clk_ahb);
+      waited++;
+    end
+    check(ctl_ro_stop_ack === value, $sformatf("%s: ctl_ro_stop_ack not %b after %0d clk_ahb cycles", where, value,
+                                               limit));
+  endtask
+
+  // Holds ro_tready low once a beat of a frame waits on the stream, so that a ro stop cannot complete.
+  static task hold_stream();
+    while (!sb.in_frame)
+      @(posedge clk_ro);
+    ready_hold = 1;
+    do
+      @(posedge clk_ro);
+    while (ro_tvalid !== 1'b1);
   endtask
--- a/tb/scr_tests.svh
+++ b/tb/scr_tests.svh
@@ -145,7 +145,8 @@
     foreach (frame_end_shots[i])
       check(frame_end_shots[i] == 24, $sformatf("workload frame %0d has %0d shots", i, frame_end_shots[i]));
     ahb_read(ADDR_IRQ_STATUS, status);
-    check(status[1:0] == 2'b01, $sformatf("IRQ_STATUS %b after the workload, FRAME_SENT alone expected", status[1:0]));
+    check(status[3:0] == 4'b0001, $sformatf("IRQ_STATUS %b after the workload, FRAME_SENT alone expected",
+                                            status[3:0]));
     finish_run();
   endtask
 
@@ -161,12 +162,18 @@
         check_registers("after the ro reset alone");
       end
       if (i == 28) begin
-        regs.irq_enable = 2'b11;
-        ahb_write(ADDR_IRQ_ENABLE, 32'h3);
+        while (hist_stopping)
+          @(posedge clk_ahb);
+        ahb_resetting = 1;
+        regs.irq_enable = 4'b1111;
+        ahb_write(ADDR_IRQ_ENABLE, 32'hF);
         pulse_ahb_reset();
         check_registers("after the AHB reset alone");
+        set_irq_enable(4'b1100);
+        ahb_resetting = 0;
       end
       ro_stop(i % 2);
+      take_stop_bit(1, "ro stop");
       wait_us(real'($urandom_range(50, 500)) / 1000.0);
       stop_ro_clock();
       ro_pin_stops++;
@@ -184,6 +191,7 @@
     min_frames = 12;
     start_up();
     scene = new();
+    set_irq_enable(4'b1100);
     wait_cleared();
     stopper_done = 0;
     fork
@@ -218,9 +226,15 @@
       if (cut != 0)
         queue_shot(scene, cut);
 
+      // An AHB reset never meets a hist stop before its bit is read, so that every stop shows its bit.
+      while (ahb_resetting)
+        @(posedge clk_ahb);
+      hist_stopping = 1;
       if (sweep % 7 == 6) begin
         // Pin and soft stop together: the clock restarts only when both are low.
         hist_stop(0);
+        take_stop_bit(0, "hist stop by pin, then by CTRL as well");
+        hist_stopping = 0;
         begin
           realtime effect_time;
           longint effect_edges;
@@ -254,6 +268,7 @@
         #1;
         ctl_hist_stop_req = 1'b0;
         expect_hist_ack(hist_request_time);
+        hist_handshakes++;
         hist_gate = GATE_CLOSED;
         sb.drain();
         seen_first = 0;
@@ -261,12 +276,16 @@
         if (cut != 0)
           queue_shot(scene, 64 - cut);
         queue_shot(scene);
+        take_stop_bit(0, "hist stop whose request fell before the acknowledge");
+        hist_stopping = 0;
         while (ctl_hist_stop_ack !== 1'b0)
           @(posedge clk_ahb);
         hist_gate = GATE_OPEN;
         hold_until = hist_edges + 2;
       end else begin
         hist_stop(by_ctrl);
+        take_stop_bit(0, "hist stop");
+        hist_stopping = 0;
         junk_first = $urandom_range(0, 1);
         wait_us(real'($urandom_range(50, 500)) / 1000.0);
         stop_hist_clock();
@@ -286,7 +305,11 @@
     check(restarts_checked >= 24, $sformatf("%0d restarts checked at the sixth edge", restarts_checked));
     check(hist_pin_stops >= 40 && ro_pin_stops >= 40, $sformatf("clk_hist stopped %0d times and clk_ro %0d times",
                                                                hist_pin_stops, ro_pin_stops));
-    $display("STOPS clk_hist %0d, clk_ro %0d, restarts checked %0d", hist_pin_stops, ro_pin_stops, restarts_checked);
+    check(irq_model.hist_sets == hist_handshakes && irq_model.ro_sets == ro_handshakes,
+          $sformatf("HIST_STOPPED set %0d times in %0d hist stops, RO_STOPPED %0d times in %0d ro stops",
+                    irq_model.hist_sets, hist_handshakes, irq_model.ro_sets, ro_handshakes));
+    $display("STOPS clk_hist %0d, clk_ro %0d, restarts checked %0d, stop bits %0d and %0d", hist_pin_stops,
+             ro_pin_stops, restarts_checked, irq_model.hist_sets, irq_model.ro_sets);
     finish_run();
   endtask
 
@@ -400,7 +423,7 @@
     check_registers("after the ro reset alone");
     wait_next_frame();
 
-    regs.irq_enable = 2'b10;
+    regs.irq_enable = 4'b0010;
     ahb_write(ADDR_IRQ_ENABLE, 32'h2);
     pulse_ahb_reset();
     check_registers("after the AHB reset alone");
@@ -766,18 +789,18 @@
     stop_feed();
     wait_stream_idle();
     ahb_cycles(20);
-    check_irq(2'b11, "after extended frames");
+    check_irq(4'b0011, "after extended frames");
     ahb_write(ADDR_IRQ_STATUS, 32'h0);
-    check_irq(2'b11, "after writing 0");
+    check_irq(4'b0011, "after writing 0");
     ahb_write(ADDR_IRQ_ENABLE, 32'h2);
-    regs.irq_enable = 2'b10;
-    check_irq(2'b11, "FRAME_EXTENDED enabled");
+    regs.irq_enable = 4'b0010;
+    check_irq(4'b0011, "FRAME_EXTENDED enabled");
     ahb_write(ADDR_IRQ_STATUS, 32'h1);
-    check_irq(2'b10, "after clearing FRAME_SENT");
+    check_irq(4'b0010, "after clearing FRAME_SENT");
     ahb_write(ADDR_IRQ_STATUS, 32'h2);
-    check_irq(2'b00, "after clearing FRAME_EXTENDED");
+    check_irq(4'b0000, "after clearing FRAME_EXTENDED");
     ahb_write(ADDR_IRQ_ENABLE, 32'h1);
-    check_irq(2'b00, "FRAME_SENT enabled");
+    check_irq(4'b0000, "FRAME_SENT enabled");
 
     // Set and clear in one cycle: clear every cycle while the last beat of a frame leaves.
     note("Set and clear in one cycle: clear every cycle while the last beat of a frame leaves.");
@@ -823,7 +846,7 @@
     wait_shots(3);
     ahb_write(ADDR_IRQ_STATUS, 32'h3);
     ahb_write(ADDR_IRQ_ENABLE, 32'h2);
-    regs.irq_enable = 2'b10;
+    regs.irq_enable = 4'b0010;
     begin
       bit pulse_seen;
       bus_lock();
@@ -847,7 +870,7 @@
     stop_feed();
     wait_stream_idle();
     ahb_write(ADDR_IRQ_ENABLE, 32'h0);
-    regs.irq_enable = 2'b00;
+    regs.irq_enable = 4'b0000;
 
     // Hist-domain registers during a long hist reset.
     note("Hist-domain registers during a long hist reset.");
@@ -1001,7 +1024,7 @@
     // Readout held for 100 shots.
     note("Readout held for 100 shots.");
     ahb_write(ADDR_IRQ_STATUS, 32'h3);
-    regs.irq_enable = 2'b10;
+    regs.irq_enable = 4'b0010;
     ahb_write(ADDR_IRQ_ENABLE, 32'h2);
     wait_beat(300);
     ready_hold = 1;
@@ -1257,3 +1280,455 @@
     settle_frames(2);
     finish_run();
   endtask
+
+  // STOP INTERRUPTS
+  static task request_stop(bit ro, bit by_ctrl, output realtime request_time, output longint request_edges);
+    if (!ro) begin
+      wait_columns_sent();
+      hist_gate = GATE_CLOSING;
+    end else begin
+      ro_gate = GATE_CLOSING;
+    end
+    if (by_ctrl) begin
+      set_soft_stop(ro, 1'b1, request_time, request_edges);
+    end else begin
+      @(posedge clk_ahb);
+      #1;
+      if (ro)
+        ctl_ro_stop_req = 1'b1;
+      else
+        ctl_hist_stop_req = 1'b1;
+      request_time = $realtime;
+      request_edges = hist_edges_now();
+    end
+    if (!ro) begin
+      hist_closing_edge = request_edges;
+      hist_request_time = request_time;
+    end
+  endtask
+
+  // Waits for the memory clear after a hist reset, then sends a shot that opens a frame, which takes the
+  // configuration committed since the reset.
+  static task settle_hist_reset(scr_scene scene);
+    wait_cleared();
+    queue_shot(scene);
+    wait_commit_taken();
+  endtask
+
+  static task hist_stopped();
+    hist_handshakes++;
+    hist_gate = GATE_CLOSED;
+    seen_first = 0;
+    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
+    sb.drain();
+  endtask
+
+  static task restart(bit ro, bit by_ctrl, scr_scene scene, bit check_bound = 1);
+    if (ro) begin
+      ro_restart(by_ctrl);
+    end else begin
+      queue_shot(scene);
+      hist_restart(by_ctrl, check_bound);
+    end
+  endtask
+
+  // Reads STATUS or IRQ_STATUS in every cycle while a stop is requested. STATUS shows the acknowledge
+  // from the edge at which the pin rises, IRQ_STATUS from the next edge, and ctl_irq rises at the edge
+  // after that.
+  static task timed_stop(bit ro, bit by_ctrl, bit irq_reads);
+    realtime request_time;
+    longint request_edges;
+    longint start_edge;
+    longint rise;
+    int ack_bit;
+    int stop_bit;
+    ack_bit = ro ? 1 : 0;
+    stop_bit = ro ? 3 : 2;
+    if (!ro) begin
+      wait_columns_sent();
+      hist_gate = GATE_CLOSING;
+    end else begin
+      ro_gate = GATE_CLOSING;
+    end
+    start_edge = ahb_edges;
+    bus_lock();
+    bus.delete();
+    if (by_ctrl)
+      bus.push_back(transfer(1, ADDR_CTRL, {30'd0, ro ? 1'b1 : regs.ro_stop, ro ? regs.hist_stop : 1'b1}));
+    for (int i = 0; i < 60; i++)
+      bus.push_back(transfer(0, irq_reads ? ADDR_IRQ_STATUS : ADDR_STATUS));
+    fork
+      bus_execute();
+      begin
+        if (by_ctrl) begin
+          while (bus[0].done_time == 0)
+            @(posedge clk_ahb);
+          request_time = bus[0].done_time;
+          request_edges = bus[0].done_hist_edges;
+        end else begin
+          ahb_cycles(2);
+          #1;
+          if (ro)
+            ctl_ro_stop_req = 1'b1;
+          else
+            ctl_hist_stop_req = 1'b1;
+          request_time = $realtime;
+          request_edges = hist_edges_now();
+        end
+        if (!ro) begin
+          hist_closing_edge = request_edges;
+          expect_hist_ack(request_time);
+        end else begin
+          wait_ro_ack(1'b1, 40, "timed ro stop");
+        end
+      end
+    join
+    if (by_ctrl) begin
+      check(!bus[0].error, "CTRL write got ERROR");
+      regs.write(ADDR_CTRL, bus[0].data);
+    end
+    bus_unlock();
+    if (!ro) begin
+      hist_stopped();
+    end else begin
+      ro_handshakes++;
+      ro_gate = GATE_CLOSED;
+    end
+
+    rise = ro ? ro_ack_rise_edge : hist_ack_rise_edge;
+    check(rise > start_edge && rise < bus[bus.size() - 1].address_edge,
+          "bench: the acknowledge did not rise inside the reads");
+    foreach (bus[i])
+      if (!bus[i].write) begin
+        if (bus[i].address == ADDR_STATUS)
+          check(bus[i].read_data[ack_bit] == (bus[i].address_edge + 1 >= rise),
+                $sformatf("STATUS %h read at clk_ahb edge %0d, acknowledge sampled high from edge %0d",
+                          bus[i].read_data, bus[i].address_edge + 1, rise));
+        else
+          check(bus[i].read_data[stop_bit] == (bus[i].address_edge + 1 >= rise + 1),
+                $sformatf("IRQ_STATUS %h read at clk_ahb edge %0d, acknowledge sampled high from edge %0d",
+                          bus[i].read_data, bus[i].address_edge + 1, rise));
+      end
+    check(irq_rise_edge == rise + 2, $sformatf("ctl_irq sampled high from clk_ahb edge %0d, acknowledge from %0d",
+                                               irq_rise_edge, rise));
+  endtask
+
+  // Clears the stop bit in every cycle while the acknowledge rises. The set wins, so ctl_irq pulses.
+  static task stop_in_clears(bit ro);
+    int sets_before;
+    bit pulse_seen;
+    sets_before = ro ? irq_model.ro_sets_in_clear : irq_model.hist_sets_in_clear;
+    if (!ro) begin
+      wait_columns_sent();
+      hist_gate = GATE_CLOSING;
+    end else begin
+      ro_gate = GATE_CLOSING;
+    end
+    bus_lock();
+    bus.delete();
+    for (int i = 0; i < 60; i++)
+      bus.push_back(transfer(1, ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4));
+    pulse_seen = 0;
+    fork
+      bus_execute();
+      begin
+        ahb_cycles(2);
+        #1;
+        if (ro) begin
+          ctl_ro_stop_req = 1'b1;
+          wait_ro_ack(1'b1, 40, "ro stop under clears");
+        end else begin
+          ctl_hist_stop_req = 1'b1;
+          hist_request_time = $realtime;
+          hist_closing_edge = hist_edges_now();
+          expect_hist_ack(hist_request_time);
+        end
+      end
+      repeat (62) begin
+        @(posedge clk_ahb);
+        pulse_seen |= (ctl_irq === 1'b1);
+      end
+    join
+    bus_unlock();
+    if (!ro) begin
+      hist_stopped();
+    end else begin
+      ro_handshakes++;
+      ro_gate = GATE_CLOSED;
+    end
+    check((ro ? irq_model.ro_sets_in_clear : irq_model.hist_sets_in_clear) == sets_before + 1,
+          "bench: the stop bit was not set in a clearing cycle");
+    check(pulse_seen, $sformatf("%s set in a cycle that cleared it was lost", stop_bit_name(ro)));
+    expect_stop_bit(ro, 1'b0, "after the clearing writes");
+  endtask
+
+  static task test_stop_irq();
+    scr_scene scene;
+    realtime request_time;
+    longint request_edges;
+    longint start_edge;
+    int sets;
+    int ones;
+    watchdog_us = 400.0;
+    min_frames = 2;
+    start_up();
+    scene = new();
+    configure(16'd1, TRK_CTRL_RESET);
+    wait_cleared();
+    queue_shot(scene);
+    queue_shot(scene);
+
+    // Pin and soft stops of each clock, cycle by cycle.
+    note("Pin and soft stops of each clock, cycle by cycle.");
+    set_irq_enable(4'b1100);
+    for (int i = 0; i < 8; i++) begin
+      bit ro;
+      bit by_ctrl;
+      ro = i / 4;
+      by_ctrl = (i / 2) % 2;
+      timed_stop(ro, by_ctrl, i % 2);
+      ahb_write(ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4);
+      ahb_cycles(1);
+      expect_irq_low(4, "after the clear");
+      restart(ro, by_ctrl, scene);
+      expect_irq_low(8, "after the restart");
+      expect_stop_bit(ro, 1'b0, "after the restart");
+    end
+
+    // Enable masking: a disabled stop bit is set, and ctl_irq follows its enable.
+    note("Enable masking: a disabled stop bit is set, and ctl_irq follows its enable.");
+    for (int ro = 0; ro < 2; ro++) begin
+      set_irq_enable(ro ? 4'b0100 : 4'b1000);
+      if (ro)
+        ro_stop(0);
+      else
+        hist_stop(0);
+      ahb_cycles(2);
+      expect_stop_bit(ro, 1'b1, "disabled stop bit");
+      expect_irq_low(6, "disabled stop bit");
+      set_irq_enable(ro ? 4'b1000 : 4'b0100);
+      ahb_cycles(2);
+      check(ctl_irq === 1'b1, "ctl_irq low with an enabled stop bit set");
+      set_irq_enable(4'b0000);
+      ahb_cycles(1);
+      expect_irq_low(4, "stop bit disabled again");
+      ahb_write(ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4);
+      set_irq_enable(4'b1100);
+      expect_irq_low(4, "stop bit cleared");
+      restart(ro, 0, scene);
+    end
+
+    // A stop bit set in a cycle that clears it stays set.
+    note("A stop bit set in a cycle that clears it stays set.");
+    for (int ro = 0; ro < 2; ro++) begin
+      stop_in_clears(ro);
+      restart(ro, 0, scene);
+    end
+
+    // An AHB reset while both clocks are stopped clears the stop bits and sets none after it.
+    note("An AHB reset while both clocks are stopped clears the stop bits and sets none after it.");
+    for (int by_ctrl = 0; by_ctrl < 2; by_ctrl++) begin
+      hist_stop(by_ctrl);
+      ro_stop(by_ctrl);
+
+      // With both clocks stopped no frame event arrives, so ctl_irq rests on the stop bits alone.
+      set_irq_enable(4'b1111);
+      ahb_write(ADDR_IRQ_STATUS, 32'h3);
+      ahb_cycles(2);
+      check(ctl_irq === 1'b1, "ctl_irq low with both stop bits set");
+      pulse_ahb_reset();
+      set_irq_enable(4'b1100);
+      expect_irq_low(20, "after an AHB reset with both clocks stopped");
+      check(ctl_hist_stop_ack === 1'b1 && ctl_ro_stop_ack === 1'b1, "an AHB reset released a stop");
+      expect_stop_bit(0, 1'b0, "after an AHB reset with clk_hist stopped");
+      expect_stop_bit(1, 1'b0, "after an AHB reset with clk_ro stopped");
+      restart(0, by_ctrl, scene);
+      restart(1, by_ctrl, scene);
+    end
+
+    // An acknowledge that rises while the AHB reset is asserted sets no bit.
+    note("An acknowledge that rises while the AHB reset is asserted sets no bit.");
+    sets = irq_model.hist_sets;
+    request_stop(0, 0, request_time, request_edges);
+    bus_lock();
+    fork
+      pulse_resets(0, 0, 1, 1000.0);
+      begin
+        #2;
+        check(ctl_hist_stop_ack === 1'b0, "bench: acknowledge before the AHB reset");
+        #990;
+        check(ctl_hist_stop_ack === 1'b1, "bench: no acknowledge during the AHB reset");
+      end
+    join
+    bus_unlock();
+    hist_stopped();
+    ahb_cycles(3);
+    set_irq_enable(4'b1100);
+    expect_irq_low(20, "acknowledge during the AHB reset");
+    expect_stop_bit(0, 1'b0, "acknowledge during the AHB reset");
+    check(irq_model.hist_sets == sets, "bench: the interrupt model took an acknowledge during the AHB reset");
+    restart(0, 0, scene);
+
+    // A domain reset while the acknowledge is high. A pin stop is acknowledged again and sets its bit again.
+    // A soft stop is cleared, and a bit set before the reset stays set.
+    note("A domain reset while the acknowledge is high, after a pin stop and after a soft stop.");
+    hist_stop(0);
+    take_stop_bit(0, "hist pin stop before a hist reset");
+    sets = irq_model.hist_sets;
+    pulse_resets(1, 0, 0);
+    check(ctl_hist_stop_ack === 1'b0, "ctl_hist_stop_ack high after a hist reset");
+    expect_hist_ack($realtime);
+    hist_stopped();
+    take_stop_bit(0, "hist pin stop acknowledged again after a hist reset");
+    check(irq_model.hist_sets == sets + 1, "HIST_STOPPED not set once by the acknowledge after the hist reset");
+    configure(16'd1, TRK_CTRL_RESET);
+    restart(0, 0, scene, 0);
+    settle_hist_reset(scene);
+
+    sets = irq_model.hist_sets;
+    hist_stop(1);
+    pulse_resets(1, 0, 0);
+    hist_gate = GATE_OPEN;
+    hold_until = 0;
+    expect_ack_low(0, 60, "hist soft stop cancelled by a hist reset");
+    expect_stop_bit(0, 1'b1, "bit set before the hist reset");
+    check(irq_model.hist_sets == sets + 1, "bench: hist acknowledge after a hist reset cleared HIST_STOP");
+    ahb_write(ADDR_IRQ_STATUS, 32'h4);
+    expect_register(ADDR_CTRL, "HIST_STOP after a hist reset");
+    configure(16'd1, TRK_CTRL_RESET);
+    settle_hist_reset(scene);
+    queue_shot(scene);
+
+    ro_stop(0);
+    take_stop_bit(1, "ro pin stop before a ro reset");
+    sets = irq_model.ro_sets;
+    pulse_resets(0, 1, 0);
+    check(ctl_ro_stop_ack === 1'b0, "ctl_ro_stop_ack high after a ro reset");
+    wait_ro_ack(1'b1, 40, "ro pin stop after a ro reset");
+    ro_handshakes++;
+    ro_gate = GATE_CLOSED;
+    take_stop_bit(1, "ro pin stop acknowledged again after a ro reset");
+    check(irq_model.ro_sets == sets + 1, "RO_STOPPED not set once by the acknowledge after the ro reset");
+    restart(1, 0, scene);
+
+    sets = irq_model.ro_sets;
+    ro_stop(1);
+    pulse_resets(0, 1, 0);
+    expect_ack_low(1, 60, "ro soft stop cancelled by a ro reset");
+    expect_stop_bit(1, 1'b1, "bit set before the ro reset");
+    check(irq_model.ro_sets == sets + 1, "bench: ro acknowledge after a ro reset cleared RO_STOP");
+    ahb_write(ADDR_IRQ_STATUS, 32'h8);
+    expect_register(ADDR_CTRL, "RO_STOP after a ro reset");
+
+    // A domain reset during the handshake. A soft stop is cancelled and raises nothing, a pin stop completes
+    // after the release and raises its bit once.
+    note("A hist reset during each hist stop handshake.");
+    for (int variant = 0; variant < 3; variant++) begin
+      bit by_ctrl;
+      by_ctrl = (variant != 0);
+      sets = irq_model.hist_sets;
+      request_stop(0, by_ctrl, request_time, request_edges);
+      hist_cycles($urandom_range(6, 20));
+      check(ctl_hist_stop_ack === 1'b0, "bench: hist acknowledge before the reset");
+      if (variant == 2)
+        soft_reset(0, 0, ones, start_edge);
+      else
+        pulse_resets(1, 0, 0);
+      if (by_ctrl) begin
+        hist_gate = GATE_OPEN;
+        hold_until = 0;
+        expect_ack_low(0, 80, "hist soft stop with a hist reset in its handshake");
+        expect_stop_bit(0, 1'b0, "hist soft stop with a hist reset in its handshake");
+        check(irq_model.hist_sets == sets, "bench: hist acknowledge of a cancelled stop");
+        expect_register(ADDR_CTRL, "HIST_STOP after a hist reset in its handshake");
+        expect_register(ADDR_STATUS, "hist soft stop with a hist reset in its handshake");
+        configure(16'd1, TRK_CTRL_RESET);
+        settle_hist_reset(scene);
+      end else begin
+        expect_hist_ack($realtime);
+        hist_stopped();
+        take_stop_bit(0, "hist pin stop with a hist reset in its handshake");
+        check(irq_model.hist_sets == sets + 1, "HIST_STOPPED not set once after a hist reset in the handshake");
+        configure(16'd1, TRK_CTRL_RESET);
+        restart(0, 0, scene, 0);
+        settle_hist_reset(scene);
+      end
+    end
+
+    // The ro handshake is held open by a beat that waits on the stream.
+    note("A ro reset during each ro stop handshake.");
+    start_feed(scene);
+    for (int variant = 0; variant < 3; variant++) begin
+      bit by_ctrl;
+      by_ctrl = (variant != 0);
+      hold_stream();
+      sets = irq_model.ro_sets;
+      request_stop(1, by_ctrl, request_time, request_edges);
+      expect_ack_low(1, 20, "bench: ro stop with a beat held");
+      if (variant == 2)
+        soft_reset(1, 0, ones, start_edge);
+      else
+        pulse_resets(0, 1, 0);
+      ready_hold = 0;
+      if (by_ctrl) begin
+        expect_ack_low(1, 60, "ro soft stop with a ro reset in its handshake");
+        expect_stop_bit(1, 1'b0, "ro soft stop with a ro reset in its handshake");
+        check(irq_model.ro_sets == sets, "bench: ro acknowledge of a cancelled stop");
+        expect_register(ADDR_CTRL, "RO_STOP after a ro reset in its handshake");
+      end else begin
+        wait_ro_ack(1'b1, 60, "ro pin stop with a ro reset in its handshake");
+        ro_handshakes++;
+        ro_gate = GATE_CLOSED;
+        take_stop_bit(1, "ro pin stop with a ro reset in its handshake");
+        check(irq_model.ro_sets == sets + 1, "RO_STOPPED not set once after a ro reset in the handshake");
+        restart(1, 0, scene);
+      end
+    end
+
+    // A request that falls before its acknowledge rose completes the stop and sets the bit once.
+    note("A request that falls before its acknowledge rose.");
+    stop_feed();
+    sets = irq_model.hist_sets;
+    request_stop(0, 0, request_time, request_edges);
+    @(posedge clk_ahb);
+    #1;
+    ctl_hist_stop_req = 1'b0;
+    expect_hist_ack(request_time);
+    hist_stopped();
+    queue_shot(scene);
+    take_stop_bit(0, "hist request that fell before its acknowledge");
+    while (ctl_hist_stop_ack !== 1'b0)
+      @(posedge clk_ahb);
+    hist_gate = GATE_OPEN;
+    hold_until = hist_edges + 2;
+    expect_stop_bit(0, 1'b0, "after the hist acknowledge fell");
+    check(irq_model.hist_sets == sets + 1, "HIST_STOPPED not set once for a request that fell early");
+
+    start_feed(scene);
+    hold_stream();
+    sets = irq_model.ro_sets;
+    request_stop(1, 0, request_time, request_edges);
+    ahb_cycles(8);
+    #1;
+    ctl_ro_stop_req = 1'b0;
+    expect_ack_low(1, 8, "bench: ro stop with a beat held");
+    ro_gate = GATE_OPENING;
+    ready_hold = 0;
+    wait_ro_ack(1'b1, 40, "ro request that fell before its acknowledge");
+    ro_handshakes++;
+    take_stop_bit(1, "ro request that fell before its acknowledge");
+    wait_ro_ack(1'b0, 40, "ro request that fell before its acknowledge");
+    ro_gate = GATE_OPEN;
+    expect_stop_bit(1, 1'b0, "after the ro acknowledge fell");
+    check(irq_model.ro_sets == sets + 1, "RO_STOPPED not set once for a request that fell early");
+
+    // Every stop but the one acknowledged inside the AHB reset sets its bit once.
+    check(irq_model.hist_sets == hist_handshakes - 1 && irq_model.ro_sets == ro_handshakes,
+          $sformatf("HIST_STOPPED set %0d times in %0d hist stops, RO_STOPPED %0d times in %0d ro stops",
+                    irq_model.hist_sets, hist_handshakes, irq_model.ro_sets, ro_handshakes));
+    $display("STOP BITS hist %0d in %0d stops, ro %0d in %0d stops, %0d and %0d set in a clearing cycle",
+             irq_model.hist_sets, hist_handshakes, irq_model.ro_sets, ro_handshakes, irq_model.hist_sets_in_clear,
+             irq_model.ro_sets_in_clear);
+    settle_frames(2);
+    finish_run();
+  endtask
