--- a/tb/magelang_scr_tb.sv
+++ b/tb/magelang_scr_tb.sv
@@ -294,6 +294,10 @@
   int          restarts_checked;
   int          columns_dropped;
   longint      columns_accepted;
+  longint      overrun_column_edge;        // clk_hist edge that sampled an overrun column, -1 once it toggled
+  realtime     overrun_column_time;
+  longint      overrun_set_edge;           // clk_ahb edge at which the last overrun event sets IRQ_STATUS[4]
+  int          overrun_columns;
 
   // The driver predicts one edge ahead with ahead set, when a reset may still release before the edge.
   function automatic verdict_t classify(bit valid, bit first, longint at_edge, bit ahead = 0);
@@ -351,10 +355,29 @@
     fe_bin = item.bin;
   end
 
+  // The event of an overrun column toggles at the next clk_hist edge, at toggle_time. Counted from the first
+  // clk_ahb edge at or after it, the third sets IRQ_STATUS[4], or the fourth when the two edges fall together.
+  function automatic longint overrun_edge_at(realtime toggle_time);
+    longint first;
+    realtime first_time;
+    first = ahb_edges;
+    first_time = ahb_last_rise;
+    while (first_time < toggle_time - 0.0005) begin
+      first++;
+      first_time += ahb_period;
+    end
+    return first + ((first_time - toggle_time < 0.0005) ? 3 : 2);
+  endfunction
+
   always @(posedge clk_hist) begin : column_monitor
     longint edge_number;
     verdict_t verdict;
     edge_number = hist_edges;
+    if (overrun_column_edge >= 0 && edge_number == overrun_column_edge + 1) begin
+      overrun_set_edge = overrun_edge_at($realtime);
+      irq_model.overrun_event(overrun_set_edge);
+      overrun_column_edge = -1;
+    end
     if (!hist_reset_sure && !hist_reset_unsure && hist_gate == GATE_OPEN && clear_edges < CLEAR_CYCLES)
       clear_edges++;
     if (hist_gate == GATE_OPENING && edge_number - hist_opening_edge >= RESTART_EDGE)
@@ -376,6 +399,11 @@
           seen_first = 1;
         sb.accept(edge_number, fe_first, fe_hit, fe_bin);
         columns_accepted++;
+        if (sb.newest().model.overrun) begin
+          overrun_column_edge = edge_number;
+          overrun_column_time = $realtime;
+          overrun_columns++;
+        end
       end
     end
   end
@@ -479,6 +507,7 @@
   longint      hist_ack_rise_edge;         // clk_ahb edge that first sampled the acknowledge high
   longint      ro_ack_rise_edge;
   longint      irq_rise_edge;
+  int          irq_rises;
   int          hist_handshakes;
   int          ro_handshakes;
 
@@ -486,9 +515,9 @@
     bit live;
     bit hist_ack;
     bit ro_ack;
-    logic [3:0] clear;
+    logic [4:0] clear;
     bit enable_write;
-    logic [3:0] enable_data;
+    logic [4:0] enable_data;
 
     hist_ack = (ctl_hist_stop_ack === 1'b1);
     ro_ack = (ctl_ro_stop_ack === 1'b1);
@@ -500,19 +529,20 @@
 
     // Outputs as the last edge left them
     if (ahb_hresetn === 1'b1) begin
-      if (irq_model.irq_exact && ctl_irq !== irq_model.irq_from_stops)
-        fail($sformatf("ctl_irq %b, %b expected from the stop bits and enables before the last clk_ahb edge",
-                       ctl_irq, irq_model.irq_from_stops));
-      if (!irq_model.irq_exact && irq_model.irq_from_stops && ctl_irq !== 1'b1)
-        fail($sformatf("ctl_irq %b, 1 expected from an enabled stop bit before the last clk_ahb edge", ctl_irq));
+      if (irq_model.irq_exact && ctl_irq !== irq_model.irq_predicted)
+        fail($sformatf("ctl_irq %b, %b expected from bits 4:2 and their enables before the last clk_ahb edge",
+                       ctl_irq, irq_model.irq_predicted));
+      if (!irq_model.irq_exact && irq_model.irq_predicted && ctl_irq !== 1'b1)
+        fail($sformatf("ctl_irq %b, 1 expected from an enabled bit 4:2 before the last clk_ahb edge", ctl_irq));
       if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_STATUS[11:2])
         check(ahb_hrdata[1:0] == {ro_ack, hist_ack}, $sformatf("STATUS reads %h, acknowledge pins ro %b hist %b",
                                                               ahb_hrdata, ro_ack, hist_ack));
       if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_IRQ_STATUS[11:2])
-        check(ahb_hrdata[31:4] == 28'd0 && ahb_hrdata[3:2] == irq_model.stopped,
-              $sformatf("IRQ_STATUS reads %h, stop bits %b expected", ahb_hrdata, irq_model.stopped));
+        check(ahb_hrdata[31:5] == 27'd0 && ahb_hrdata[4] == irq_model.overrun && ahb_hrdata[3:2] == irq_model.stopped,
+              $sformatf("IRQ_STATUS reads %h, SHOT_OVERRUN %b and stop bits %b expected", ahb_hrdata,
+                        irq_model.overrun, irq_model.stopped));
       if (irq_phase_valid && !irq_phase_write && irq_phase_word == ADDR_IRQ_ENABLE[11:2])
-        check(ahb_hrdata == {28'd0, irq_model.enable}, $sformatf("IRQ_ENABLE reads %h, %h expected", ahb_hrdata,
+        check(ahb_hrdata == {27'd0, irq_model.enable}, $sformatf("IRQ_ENABLE reads %h, %h expected", ahb_hrdata,
                                                                  irq_model.enable));
     end
 
@@ -520,25 +550,27 @@
       hist_ack_rise_edge = ahb_edges;
     if (ro_ack && !ro_ack_sampled)
       ro_ack_rise_edge = ahb_edges;
-    if (ctl_irq === 1'b1 && !irq_sampled)
+    if (ctl_irq === 1'b1 && !irq_sampled) begin
       irq_rise_edge = ahb_edges;
+      irq_rises++;
+    end
     hist_ack_sampled = hist_ack;
     ro_ack_sampled = ro_ack;
     irq_sampled = (ctl_irq === 1'b1);
 
     // Writes whose data phase ends here
-    clear = 4'b0000;
+    clear = 5'b00000;
     enable_write = 0;
-    enable_data = 4'b0000;
+    enable_data = 5'b00000;
     if (live && irq_phase_valid && irq_phase_write) begin
       if (irq_phase_word == ADDR_IRQ_STATUS[11:2])
-        clear = ahb_hwdata[3:0];
+        clear = ahb_hwdata[4:0];
       if (irq_phase_word == ADDR_IRQ_ENABLE[11:2]) begin
         enable_write = 1;
-        enable_data = ahb_hwdata[3:0];
+        enable_data = ahb_hwdata[4:0];
       end
     end
-    irq_model.clock(live, hist_ack, ro_ack, clear, enable_write, enable_data);
+    irq_model.clock(ahb_edges, live, hist_ack, ro_ack, clear, enable_write, enable_data);
 
     // Address phase at this edge
     irq_phase_valid = live && ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1 &&
@@ -567,6 +599,9 @@
   bit          stopper_done;
   bit          hist_stopping;              // a hist stop has been requested and its bit is not yet read
   bit          ahb_resetting;
+  bit          overrun_polling;
+  bit          overrun_poller_running;
+  int          overruns_taken;             // SHOT_OVERRUN read 1 and cleared by the poller
 
 
   // Tasks live in a class so that the simulator builds each of them once instead of at every call.
@@ -607,10 +642,14 @@
     hist_ack_rise_edge = 0;
     ro_ack_rise_edge = 0;
     irq_rise_edge = 0;
+    irq_rises = 0;
     hist_handshakes = 0;
     ro_handshakes = 0;
     hist_stopping = 0;
     ahb_resetting = 0;
+    overrun_polling = 0;
+    overrun_poller_running = 0;
+    overruns_taken = 0;
     fe_valid = 1'b0;
     fe_first = 1'b0;
     fe_hit = '0;
@@ -653,6 +692,10 @@
     restarts_checked = 0;
     columns_dropped = 0;
     columns_accepted = 0;
+    overrun_column_edge = -1;
+    overrun_column_time = 0;
+    overrun_set_edge = 0;
+    overrun_columns = 0;
     stream_on = 0;
     stalled = 0;
     held_data = '0;
@@ -693,6 +736,7 @@
       "commit":       steps::test_commit();
       "random":       steps::test_random();
       "stop_irq":     steps::test_stop_irq();
+      "shot_overrun": steps::test_shot_overrun();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/scr_steps.svh
+++ b/tb/scr_steps.svh
@@ -300,6 +300,10 @@
   static task hist_reset_begin();
     sb.hist_reset();
     regs.hist_reset();
+    if (overrun_column_edge >= 0)
+      irq_model.overruns_lost++;
+    overrun_column_edge = -1;
+    irq_model.hist_reset(ahb_edges);
     hist_reset_sure = 1;
     clear_edges = 0;
     seen_first = 0;
@@ -657,21 +661,23 @@
     check_irq(4'b0000, "after reset");
   endtask
 
+  // SHOT_OVERRUN is compared with the interrupt model, the other bits with expected.
   static task check_irq(logic [3:0] expected, string where);
     logic [31:0] status;
     logic [31:0] enable;
     ahb_read(ADDR_IRQ_STATUS, status);
     ahb_read(ADDR_IRQ_ENABLE, enable);
-    check(status[3:0] == expected && status[31:4] == 0, $sformatf("%s IRQ_STATUS %h, expected %b", where, status,
-                                                                 expected));
+    check(status[3:0] == expected && status[4] == irq_model.overrun && status[31:5] == 0,
+          $sformatf("%s IRQ_STATUS %h, expected %b with SHOT_OVERRUN %b", where, status, expected,
+                    irq_model.overrun));
     ahb_cycles(2);
-    check(ctl_irq === |(status[3:0] & enable[3:0]), $sformatf("%s ctl_irq %b with status %b enable %b", where,
-                                                              ctl_irq, status[3:0], enable[3:0]));
+    check(ctl_irq === |(status[4:0] & enable[4:0]), $sformatf("%s ctl_irq %b with status %b enable %b", where,
+                                                              ctl_irq, status[4:0], enable[4:0]));
   endtask
 
   // STOP INTERRUPTS
-  static task set_irq_enable(logic [3:0] bits);
-    ahb_write(ADDR_IRQ_ENABLE, {28'd0, bits});
+  static task set_irq_enable(logic [4:0] bits);
+    ahb_write(ADDR_IRQ_ENABLE, {27'd0, bits});
   endtask
 
   static function string stop_bit_name(bit ro);
--- a/tb/scr_tests.svh
+++ b/tb/scr_tests.svh
@@ -145,8 +145,8 @@
     foreach (frame_end_shots[i])
       check(frame_end_shots[i] == 24, $sformatf("workload frame %0d has %0d shots", i, frame_end_shots[i]));
     ahb_read(ADDR_IRQ_STATUS, status);
-    check(status[3:0] == 4'b0001, $sformatf("IRQ_STATUS %b after the workload, FRAME_SENT alone expected",
-                                            status[3:0]));
+    check(status[4:0] == 5'b00001, $sformatf("IRQ_STATUS %b after the workload, FRAME_SENT alone expected",
+                                             status[4:0]));
     finish_run();
   endtask
 
@@ -1732,3 +1732,463 @@
     settle_frames(2);
     finish_run();
   endtask
+
+  // SHOT OVERRUN
+  static function int overruns_of(int length);
+    return (length - 1) / 64;
+  endfunction
+
+  // Returns 1 ns after the clk_hist edge at which the column count reaches count.
+  static task wait_accepted(longint count);
+    do begin
+      @(posedge clk_hist);
+      #1;
+    end while (columns_accepted < count);
+  endtask
+
+  static function realtime ahb_edge_time(longint number);
+    return ahb_last_rise + real'(number - ahb_edges) * ahb_period;
+  endfunction
+
+  // Waits until every queued column is taken and the last overrun event has crossed.
+  static task overrun_settle();
+    wait_columns_sent();
+    hist_cycles(2);
+    while (irq_model.overrun_in_flight())
+      @(posedge clk_ahb);
+    ahb_cycles(2);
+  endtask
+
+  static task expect_overrun_bit(bit value, string where);
+    logic [31:0] data;
+    ahb_read(ADDR_IRQ_STATUS, data);
+    check(data[4] == value, $sformatf("%s: SHOT_OVERRUN reads %b, %b expected", where, data[4], value));
+  endtask
+
+  static task clear_overrun(string where);
+    ahb_write(ADDR_IRQ_STATUS, 32'h10);
+    expect_overrun_bit(1'b0, {where, ", after the clear"});
+  endtask
+
+  // Reads IRQ_STATUS back to back and clears SHOT_OVERRUN whenever it reads 1.
+  static task overrun_poller();
+    logic [31:0] data;
+    while (overrun_polling) begin
+      ahb_read(ADDR_IRQ_STATUS, data);
+      if (data[4]) begin
+        overruns_taken++;
+        ahb_write(ADDR_IRQ_STATUS, 32'h10);
+      end
+    end
+    overrun_poller_running = 0;
+  endtask
+
+  static task start_poller();
+    overrun_polling = 1;
+    overrun_poller_running = 1;
+    fork
+      overrun_poller();
+    join_none
+    #0;
+  endtask
+
+  static task stop_poller();
+    overrun_polling = 0;
+    while (overrun_poller_running)
+      @(posedge clk_ahb);
+  endtask
+
+  // A shot of length columns after an empty queue, and a whole shot behind it. Returns the count at which
+  // the first overrun column is accepted.
+  static task overrun_shot(scr_scene scene, int length, output longint overrun_count);
+    wait_columns_sent();
+    overrun_count = columns_accepted + 65;
+    queue_shot(scene, length);
+    queue_shot(scene);
+  endtask
+
+  // Reads IRQ_STATUS in every cycle while an overrun column passes, and checks the latency of the bit and of
+  // ctl_irq from the clk_hist edge that sampled the column.
+  static task timed_overrun(scr_scene scene);
+    longint count;
+    longint set_edge;
+    int first_one;
+    realtime latency;
+    overrun_shot(scene, 65, count);
+    bus_lock();
+    bus.delete();
+    for (int i = 0; i < 60; i++)
+      bus.push_back(transfer(0, ADDR_IRQ_STATUS));
+    bus_execute();
+    bus_unlock();
+    first_one = -1;
+    foreach (bus[i])
+      if (first_one < 0 && bus[i].read_data[4])
+        first_one = i;
+    check(first_one > 0, $sformatf("SHOT_OVERRUN first read 1 in read %0d of 60", first_one));
+    if (first_one <= 0)
+      return;
+    check(bus[first_one - 1].address_edge + 1 == bus[first_one].address_edge, "bench: reads not back to back");
+
+    // A read shows the bit as its address edge left it.
+    set_edge = bus[first_one].address_edge;
+    check(set_edge == overrun_set_edge, $sformatf("SHOT_OVERRUN set at clk_ahb edge %0d, edge %0d expected", set_edge,
+                                                  overrun_set_edge));
+    latency = ahb_edge_time(set_edge) - overrun_column_time;
+    check(latency >= hist_period + 2.0 * ahb_period - 0.001 && latency <= 109.7,
+          $sformatf("SHOT_OVERRUN set %0.3f ns after the column's edge", latency));
+    ahb_cycles(3);
+    check(irq_rise_edge == set_edge + 2, $sformatf("ctl_irq sampled high from clk_ahb edge %0d, bit set at edge %0d",
+                                                   irq_rise_edge, set_edge));
+    latency = ahb_edge_time(irq_rise_edge - 1) - overrun_column_time;
+    check(latency <= 129.7, $sformatf("ctl_irq high %0.3f ns after the column's edge", latency));
+    clear_overrun("timed overrun");
+    overrun_settle();
+  endtask
+
+  // Clears SHOT_OVERRUN in every cycle while a shot of length columns passes. Each event sets the bit in a
+  // clearing cycle, so ctl_irq pulses once for it.
+  static task overruns_in_clears(scr_scene scene, int length);
+    longint count;
+    int cycles;
+    int pulses;
+    int in_clear;
+    in_clear = irq_model.overrun_sets_in_clear;
+    cycles = int'(real'(length + 70) * hist_period / ahb_period) + 8;
+    overrun_shot(scene, length, count);
+    bus_lock();
+    bus.delete();
+    for (int i = 0; i < cycles; i++)
+      bus.push_back(transfer(1, ADDR_IRQ_STATUS, 32'h10));
+    pulses = 0;
+    fork
+      bus_execute();
+      begin
+        bit high;
+        high = 0;
+        repeat (cycles + 3) begin
+          @(posedge clk_ahb);
+          if (ctl_irq === 1'b1 && !high)
+            pulses++;
+          high = (ctl_irq === 1'b1);
+        end
+      end
+    join
+    bus_unlock();
+    check(irq_model.overrun_sets_in_clear - in_clear == overruns_of(length),
+          $sformatf("bench: %0d of %0d overruns met a clear", irq_model.overrun_sets_in_clear - in_clear,
+                    overruns_of(length)));
+    check(pulses == overruns_of(length),
+          $sformatf("%0d ctl_irq pulses under clears in a shot of %0d columns, %0d expected", pulses, length,
+                    overruns_of(length)));
+    overrun_settle();
+    expect_overrun_bit(1'b0, "after the clearing writes");
+  endtask
+
+  // A hist reset by pin or by CTRL at a point around an overrun event: 0 before the toggle's edge, 1 in the
+  // cycle before the setting clk_ahb edge, 2 after it.
+  static task hist_reset_at_overrun(scr_scene scene, bit by_ctrl, int point);
+    longint count;
+    longint set_edge;
+    int lost;
+    int ones;
+    longint start_edge;
+    bit expected;
+    lost = irq_model.overruns_lost;
+    overrun_shot(scene, 65, count);
+    expected = (point == 2);
+    if (point == 0) begin
+      wait_accepted(count);
+      check(overrun_column_edge >= 0, "bench: the overrun column toggled before the hist reset");
+      pulse_resets(1, 0, 0);
+    end else if (by_ctrl) begin
+      // The CTRL write is placed from the column before, so that the soft reset starts right after the edge
+      // before the setting edge, or right after the setting edge. The overrun column is on the pins by then.
+      wait_accepted(count - 1);
+      #0.5;
+      set_edge = overrun_edge_at($realtime - 1.5 + 2.0 * hist_period);
+      bus_start_edge = set_edge + point - 3;
+      soft_reset(0, 0, ones, start_edge);
+      check(start_edge == set_edge + point - 2 && overrun_set_edge == set_edge,
+            $sformatf("bench: soft hist reset from edge %0d, setting edge %0d, %0d predicted", start_edge,
+                      overrun_set_edge, set_edge));
+    end else begin
+      wait_accepted(count);
+      wait (overrun_column_edge < 0);
+      set_edge = overrun_set_edge;
+      while (ahb_edges < set_edge + point - 2)
+        @(posedge clk_ahb);
+      #5;
+      pulse_resets(1, 0, 0);
+    end
+    check(irq_model.overruns_lost - lost == !expected, $sformatf("bench: hist reset at point %0d lost %0d events",
+                                                                point, irq_model.overruns_lost - lost));
+    ahb_cycles(8);
+    expect_overrun_bit(expected, $sformatf("hist reset by %s at point %0d of an overrun event",
+                                           by_ctrl ? "CTRL" : "pin", point));
+    if (expected)
+      clear_overrun("hist reset after the setting edge");
+    wait_cleared();
+    configure(16'd4, TRK_CTRL_RESET);
+  endtask
+
+  static task test_shot_overrun();
+    scr_scene scene;
+    int lengths[6];
+    longint count;
+    int sets;
+    int lost;
+    int taken;
+    int rises;
+    int columns_before;
+    int expected;
+    int since_first;
+    int ones;
+    longint start_edge;
+    bit outcome_seen[3];
+    real offsets[8];
+    watchdog_us = 400.0;
+    min_frames = 4;
+    start_up();
+    scene = new();
+    configure(16'd4, TRK_CTRL_RESET);
+    set_irq_enable(5'b10000);
+    wait_cleared();
+    queue_shot(scene);
+    lengths = '{64, 65, 66, 128, 129, 200};
+
+    // Each shot length, followed by a shot with fe_first, with the bit read and cleared after each event.
+    note("Shot lengths, each event read and cleared by a poller.");
+    start_poller();
+    foreach (lengths[i]) begin
+      columns_before = overrun_columns;
+      sets = irq_model.overrun_sets;
+      taken = overruns_taken;
+      rises = irq_rises;
+      overrun_shot(scene, lengths[i], count);
+      overrun_settle();
+      ahb_cycles(6);
+      check(overrun_columns - columns_before == overruns_of(lengths[i]),
+            $sformatf("model: %0d overrun columns in a shot of %0d", overrun_columns - columns_before, lengths[i]));
+      check(irq_model.overrun_sets - sets == overruns_of(lengths[i]), "bench: overrun events not all set");
+      check(overruns_taken - taken == overruns_of(lengths[i]),
+            $sformatf("SHOT_OVERRUN read 1 %0d times in a shot of %0d columns, %0d expected", overruns_taken - taken,
+                      lengths[i], overruns_of(lengths[i])));
+      check(irq_rises - rises == overruns_of(lengths[i]),
+            $sformatf("ctl_irq rose %0d times in a shot of %0d columns, %0d expected", irq_rises - rises, lengths[i],
+                      overruns_of(lengths[i])));
+    end
+    stop_poller();
+
+    // Set and clear in one cycle.
+    note("Shot lengths under a write-1 clear in every cycle.");
+    for (int i = 1; i < 6; i++)
+      overruns_in_clears(scene, lengths[i]);
+
+    // Latency of the bit and of ctl_irq.
+    note("Latency of SHOT_OVERRUN and ctl_irq.");
+    for (int i = 0; i < 3; i++)
+      timed_overrun(scene);
+
+    // Enable and clear rules.
+    note("Enable and clear rules of SHOT_OVERRUN.");
+    set_irq_enable(5'b01100);
+    overrun_shot(scene, 65, count);
+    overrun_settle();
+    expect_overrun_bit(1'b1, "disabled SHOT_OVERRUN");
+    set_irq_enable(5'b00000);
+    expect_irq_low(6, "SHOT_OVERRUN disabled");
+    set_irq_enable(5'b10000);
+    ahb_cycles(1);
+    #1;
+    check(ctl_irq === 1'b1, "ctl_irq low one cycle after SHOT_OVERRUN was enabled");
+    set_irq_enable(5'b00000);
+    ahb_cycles(1);
+    expect_irq_low(4, "SHOT_OVERRUN disabled again");
+    set_irq_enable(5'b10000);
+    ahb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFEF);
+    expect_overrun_bit(1'b1, "after writing 1 to every other bit");
+    ahb_write(ADDR_IRQ_STATUS, 32'h0);
+    expect_overrun_bit(1'b1, "after writing 0");
+    check(ctl_irq === 1'b1, "ctl_irq low with SHOT_OVERRUN set and enabled");
+    clear_overrun("enabled SHOT_OVERRUN");
+    expect_irq_low(4, "SHOT_OVERRUN cleared");
+
+    // fe_first lost at random: sent without fe_first, or not sent at all.
+    note("Shots that lose fe_first at random.");
+    wait_columns_sent();
+    start_poller();
+    expected = 0;
+    since_first = 64;
+    columns_before = overrun_columns;
+    taken = overruns_taken;
+    rises = irq_rises;
+    for (int s = 0; s < 36; s++) begin
+      int length;
+      bit lost_first;
+      bit dropped;
+      length = ($urandom_range(0, 1) != 0) ? lengths[$urandom_range(0, 5)] : $urandom_range(1, 70);
+      lost_first = ($urandom_range(0, 2) == 0);
+      dropped = lost_first && ($urandom_range(0, 1) != 0);
+      while (columns.size() > 96)
+        @(posedge clk_hist);
+      for (int c = 0; c < length; c++) begin
+        column_item_t item;
+        item = scene_column(scene, c, c == 0 && !lost_first);
+        if (c == 0 && dropped)
+          item.valid = 1'b0;
+        columns.push_back(item);
+        if (item.valid && item.first) begin
+          since_first = 1;
+        end else if (item.valid) begin
+          since_first++;
+          if (since_first % 64 == 1)
+            expected++;
+        end
+      end
+      scene.drift(10);
+    end
+    queue_shot(scene);
+    overrun_settle();
+    ahb_cycles(6);
+    stop_poller();
+    check(overrun_columns - columns_before == expected, $sformatf("model: %0d overrun columns, %0d expected",
+                                                                  overrun_columns - columns_before, expected));
+    check(overruns_taken - taken == expected,
+          $sformatf("SHOT_OVERRUN read 1 %0d times in shots losing fe_first, %0d expected", overruns_taken - taken,
+                    expected));
+    check(irq_rises - rises == expected, $sformatf("ctl_irq rose %0d times in shots losing fe_first, %0d expected",
+                                                   irq_rises - rises, expected));
+    check(expected >= 4, $sformatf("bench: only %0d overruns in shots losing fe_first", expected));
+
+    // Stops: an overrun column just before the request, then columns after the restart that would continue the
+    // shot, and junk while the stop is seen.
+    note("Overrun columns before a hist stop, and restarts after column 63.");
+    for (int i = 0; i < 4; i++) begin
+      bit by_ctrl;
+      int length;
+      by_ctrl = i % 2;
+      length = (i < 2) ? 65 + 64 * i : 64;
+      sets = irq_model.overrun_sets;
+      closing_junk = 1;
+      junk_first = (i != 3);
+      wait_columns_sent();
+      queue_shot(scene, length);
+      hist_stop(by_ctrl);
+      stop_hist_clock();
+      ahb_cycles(6);
+      check(irq_model.overrun_sets - sets == overruns_of(length), "bench: overrun before a stop not set");
+      expect_overrun_bit(length > 64, $sformatf("shot of %0d columns ending at a hist stop", length));
+      if (length > 64) begin
+        check(ctl_irq === 1'b1, "ctl_irq low after an overrun before a hist stop");
+        clear_overrun("overrun before a hist stop");
+      end
+      wait_us(0.3);
+      for (int c = length; c < length + 70; c++)
+        columns.push_back(scene_column(scene, c, 0));
+      queue_shot(scene);
+      hist_restart(by_ctrl, 0);
+      overrun_settle();
+      check(irq_model.overrun_sets == sets + overruns_of(length), "model: columns after a restart set SHOT_OVERRUN");
+      expect_overrun_bit(1'b0, "after a restart");
+    end
+    closing_junk = 0;
+
+    // clk_ro stopped, then ro resets by pin and by CTRL around events.
+    note("clk_ro stopped and ro resets around overrun events.");
+    ro_stop(0);
+    stop_ro_clock();
+    sets = irq_model.overrun_sets;
+    overrun_shot(scene, 129, count);
+    overrun_settle();
+    check(irq_model.overrun_sets - sets == 2, "bench: overruns with clk_ro stopped not set");
+    expect_overrun_bit(1'b1, "overruns with clk_ro stopped");
+    clear_overrun("overruns with clk_ro stopped");
+    ro_restart(0);
+    for (int i = 0; i < 4; i++) begin
+      sets = irq_model.overrun_sets;
+      overrun_shot(scene, 65, count);
+      wait_accepted(count - 2 + 2 * i);
+      #($urandom_range(0, 9000) / 1000.0);
+      if (i == 3)
+        soft_reset(1, 0, ones, start_edge);
+      else
+        pulse_resets(0, 1, 0);
+      overrun_settle();
+      check(irq_model.overrun_sets - sets == 1, "bench: overrun around a ro reset not set");
+      expect_overrun_bit(1'b1, "overrun around a ro reset");
+      clear_overrun("overrun around a ro reset");
+    end
+
+    // hist resets around events, by pin and by CTRL.
+    note("hist resets around overrun events.");
+    for (int point = 0; point < 3; point++)
+      hist_reset_at_overrun(scene, 0, point);
+    for (int point = 1; point < 3; point++)
+      hist_reset_at_overrun(scene, 1, point);
+
+    // A hist reset with no event in flight, the toggle at 1 and the bit clear, then the toggle at 0 and the bit
+    // set. Columns without fe_first during the memory clear are discarded.
+    note("hist resets with no event in flight.");
+    for (int toggle = 1; toggle >= 0; toggle--) begin
+      sets = irq_model.overrun_sets;
+      overrun_shot(scene, 65 + 64 * (1 - toggle), count);
+      overrun_settle();
+      check(sb.newest().model.overruns % 2 == toggle, $sformatf("bench: toggle not at %0d", toggle));
+      if (toggle)
+        clear_overrun("before a hist reset");
+      pulse_resets(1, 0, 0);
+      for (int c = 0; c < 1100; c++)
+        columns.push_back(scene_column(scene, c, 0));
+      ahb_cycles(10);
+      expect_overrun_bit(!toggle, $sformatf("hist reset with the toggle at %0d", toggle));
+      check(ctl_irq === !toggle, $sformatf("ctl_irq %b after a hist reset with the toggle at %0d", ctl_irq, toggle));
+      wait_columns_sent();
+      check(clear_edges >= CLEAR_CYCLES, "bench: columns without fe_first did not outlast the memory clear");
+      expect_overrun_bit(!toggle, "after columns without fe_first");
+      if (!toggle)
+        clear_overrun("set before a hist reset");
+      configure(16'd4, TRK_CTRL_RESET);
+      check(irq_model.overrun_sets == sets + 2 - toggle, "model: discarded columns set SHOT_OVERRUN");
+    end
+
+    // AHB resets at points around an event. Bit and enable are cleared, and the event is set before the
+    // reset, lost in it, or set from the third clk_ahb edge after the release.
+    note("AHB resets around overrun events.");
+    outcome_seen = '{0, 0, 0};
+    offsets = '{-200.0, -150.0, -90.0, -40.0, 0.0, 30.0, 100.0, 130.0};
+    for (int i = 0; i < 8; i++) begin
+      sets = irq_model.overrun_sets;
+      lost = irq_model.overruns_lost;
+      overrun_shot(scene, 65, count);
+      wait_accepted(count - 24);
+      #(24.0 * hist_period - 1.0 + offsets[i]);
+      pulse_ahb_reset();
+      set_irq_enable(5'b10000);
+      overrun_settle();
+      check(irq_model.overrun_sets + irq_model.overruns_lost - sets - lost == 1, "bench: overrun event not taken");
+      if (irq_model.overruns_lost != lost) begin
+        outcome_seen[1] = 1;
+        expect_overrun_bit(1'b0, $sformatf("overrun lost in an AHB reset at %0.0f ns", offsets[i]));
+      end else if (irq_model.overrun) begin
+        outcome_seen[2] = 1;
+        expect_overrun_bit(1'b1, $sformatf("overrun after an AHB reset at %0.0f ns", offsets[i]));
+        clear_overrun("overrun after an AHB reset");
+      end else begin
+        outcome_seen[0] = 1;
+        expect_overrun_bit(1'b0, $sformatf("overrun before an AHB reset at %0.0f ns", offsets[i]));
+      end
+    end
+    check(outcome_seen[0] && outcome_seen[1] && outcome_seen[2],
+          $sformatf("bench: AHB reset outcomes seen before %b, within %b, after %b", outcome_seen[0],
+                    outcome_seen[1], outcome_seen[2]));
+
+    check(irq_model.overrun_sets + irq_model.overruns_lost == overrun_columns,
+          $sformatf("bench: %0d overrun columns, %0d events set and %0d lost", overrun_columns,
+                    irq_model.overrun_sets, irq_model.overruns_lost));
+    $display("SHOT_OVERRUN %0d overrun columns, %0d set (%0d in a clearing cycle), %0d lost to resets",
+             overrun_columns, irq_model.overrun_sets, irq_model.overrun_sets_in_clear, irq_model.overruns_lost);
+    run_shots(scene, 12, 10);
+    settle_frames(1);
+    finish_run();
+  endtask
