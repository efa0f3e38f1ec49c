  // Sustained traffic until feeding is cleared; the last shot is always whole.
  static task feeder();
    feeder_running = 1;
    while (feeding) begin
      while (columns.size() > 96 && feeding)
        @(posedge clk_hist);
      if (feeding) begin
        queue_shot(feed_scene, 64, feed_gap_percent);
        feed_scene.drift(feed_drift);
      end
    end
    feeder_running = 0;
  endtask

  static task start_feed(scr_scene scene, int gap_percent = 0);
    feed_scene = scene;
    feed_gap_percent = gap_percent;
    feeding = 1;
    fork
      feeder();
    join_none
    #0;
  endtask

  static task stop_feed();
    feeding = 0;
    while (feeder_running)
      @(posedge clk_hist);
    wait_columns_sent();
  endtask

  static task wait_us(real us);
    #(us * 1000.0);
  endtask

  static task wait_shots(int shots);
    int target;
    target = sb.shots_accepted() + shots;
    while (sb.shots_accepted() < target)
      @(posedge clk_hist);
  endtask

  // Hist-domain registers answer ERROR, the others answer, while the hist reset copy is asserted.
  static task expect_hist_blocked(string where);
    logic [31:0] data;
    ahb_read(ADDR_FRAME_SHOTS, data, 1);
    ahb_write(ADDR_FRAME_SHOTS, 32'h0000_0033, 1);
    ahb_write(ADDR_TRK_CTRL, 32'h0000_0001, 1);
    ahb_write(ADDR_COMMIT, 32'h0, 1);
    ahb_read(ADDR_COMMIT, data, 1);
    ahb_read(ADDR_TRK_CTRL, data, 1);
    ahb_read(ADDR_ID, data, 0);
    check(data == regs.id(), {where, ": ID wrong during the hist reset"});
    ahb_read(ADDR_STATUS, data, 0);
    check(data[2] == 1'b1, {where, ": STATUS.HIST_IN_RESET low during the hist reset"});
  endtask

  // A hist-domain access at the third clk_ahb edge after the hist reset pin rose.
  static task access_after_hist_reset(string where);
    transfer_t result;
    logic [15:0] value;
    value = 16'($urandom_range(1, 40));
    bus_lock();
    bus.delete();
    bus.push_back(transfer(1, ADDR_FRAME_SHOTS, {16'd0, value}));
    bus_start_edge = hist_rise_ahb_edge + 3;
    bus_execute();
    result = bus[0];
    bus_unlock();
    check(!result.error, $sformatf("%s: hist register write at the third clk_ahb edge after the reset got ERROR",
                                   where));
    if (!result.error)
      regs.write(ADDR_FRAME_SHOTS, {16'd0, value});
    expect_register(ADDR_FRAME_SHOTS, where);
  endtask

  static task pulse_ahb_reset(real length = RESET_NS);
    realtime rise;
    longint rise_edge;
    transfer_t result;
    bus_lock();
    pulse_resets(0, 0, 1, length);
    rise_edge = ahb_edges;
    bus.delete();
    bus.push_back(transfer(0, ADDR_IRQ_ENABLE));
    bus_start_edge = rise_edge + 3;
    bus_execute();
    result = bus[0];
    bus_unlock();
    check(!result.error && result.read_data == 0, $sformatf("IRQ_ENABLE at the third edge after the AHB reset: %s %h",
                                                           result.error ? "ERROR" : "OKAY", result.read_data));
  endtask

  // Positions of the last whole frame: every column found its line near the given row.
  static task expect_found(int rows[64], string where);
    int found;
    found = 0;
    for (int c = 0; c < 64; c++) begin
      logic [15:0] word;
      int row;
      word = sb.last_positions[c];
      row = word[9:0] / 16;
      if (word[15] && !word[14] && row >= rows[c] - 3 && row <= rows[c] + 3)
        found++;
      else
        $display("  %s: column %0d word %h, line at row %0d", where, c, word, rows[c]);
    end
    check(found == 64, $sformatf("%s: %0d of 64 columns fit their line in frame from shot %0d", where, found,
                                 sb.last_first));
  endtask

  static task wait_next_frame(real limit_us = 300.0);
    wait_frames(frames_seen + 1, limit_us);
  endtask

  static task finish_run();
    stop_feed();
    wait_stream_idle();
    if (!hist_reset_sure && !hist_reset_unsure)
      check_registers("at the end");
  endtask

  // WORKLOAD
  static task test_workload();
    scr_scene scene;
    real seconds;
    int shots;
    longint rate;
    logic [31:0] status;
    watchdog_us = 500.0;
    min_frames = 10;
    start_up();
    scene = new();
    wait_cleared();
    start_feed(scene);
    wait_frames(13, 400.0);
    shots = 0;
    for (int i = 4; i < frame_end_time.size(); i++)
      shots += frame_end_shots[i];
    seconds = (frame_end_time[frame_end_time.size() - 1] - frame_end_time[3]) * 1.0e-9;
    rate = longint'(real'(shots) / seconds);
    $display("FIGURE shots_per_second %0d", rate);
    check(rate >= 1600000, $sformatf("%0d shots per second, 1,600,000 needed", rate));
    check(sb.frames_extended == 0, $sformatf("%0d frames extended in the workload", sb.frames_extended));
    foreach (frame_end_shots[i])
      check(frame_end_shots[i] == 24, $sformatf("workload frame %0d has %0d shots", i, frame_end_shots[i]));
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[1:0] == 2'b01, $sformatf("IRQ_STATUS %b after the workload, FRAME_SENT alone expected", status[1:0]));
    finish_run();
  endtask

  // STOP AND RESTART
  static task ro_stopper(int count);
    for (int i = 0; i < count; i++) begin
      wait_us(real'($urandom_range(1500, 6000)) / 1000.0);
      if (i == 14) begin
        while (!sb.in_frame)
          @(posedge clk_ro);
        hist_cycles($urandom_range(1, 200));
        pulse_resets(0, 1, 0);
        check_registers("after the ro reset alone");
      end
      if (i == 28) begin
        regs.irq_enable = 2'b11;
        ahb_write(ADDR_IRQ_ENABLE, 32'h3);
        pulse_ahb_reset();
        check_registers("after the AHB reset alone");
      end
      ro_stop(i % 2);
      wait_us(real'($urandom_range(50, 500)) / 1000.0);
      stop_ro_clock();
      ro_pin_stops++;
      wait_us(real'($urandom_range(100, 4000)) / 1000.0);
      ro_restart(i % 2);
    end
    stopper_done = 1;
  endtask

  static task test_stop_restart();
    scr_scene scene;
    int sweeps;
    sweeps = 44;
    watchdog_us = 1200.0;
    min_frames = 12;
    start_up();
    scene = new();
    wait_cleared();
    stopper_done = 0;
    fork
      ro_stopper(44);
    join_none
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      int shots;
      int cut;
      bit by_ctrl;
      shots = $urandom_range(3, 22);

      // Every fourth stop also sees columns, some with fe_first, from the sixth edge after its request.
      closing_junk = (sweep % 4 == 1);
      junk_first = closing_junk || $urandom_range(0, 1);
      cut = (sweep % 6 == 3) ? $urandom_range(1, 62) : 0;
      by_ctrl = sweep % 2;
      if (sweep == 0)
        queue_shot(scene);
      if (sweep == 20) begin
        fork
          run_shots(scene, shots, 10);
          begin
            hist_cycles($urandom_range(100, 600));
            pulse_resets(1, 0, 0);
          end
        join
        wait_cleared();
        run_shots(scene, 4, 10);
      end else begin
        run_shots(scene, shots, 10);
      end
      if (cut != 0)
        queue_shot(scene, cut);

      if (sweep % 7 == 6) begin
        // Pin and soft stop together: the clock restarts only when both are low.
        hist_stop(0);
        begin
          realtime effect_time;
          longint effect_edges;
          set_soft_stop(0, 1'b1, effect_time, effect_edges);
        end
        junk_first = 1;
        @(posedge clk_ahb);
        #1;
        ctl_hist_stop_req = 1'b0;
        repeat (30) begin
          @(posedge clk_ahb);
          check(ctl_hist_stop_ack === 1'b1, "clk_hist restarted with the soft stop still set");
        end
        stop_hist_clock();
        hist_pin_stops++;
        wait_us(real'($urandom_range(100, 2000)) / 1000.0);
        if (cut != 0)
          queue_shot(scene, 64 - cut);
        queue_shot(scene);
        hist_restart(1, cut == 0);
      end else if (sweep % 11 == 10) begin
        // A request that falls before its acknowledge still completes the stop.
        wait_columns_sent();
        junk_first = 0;
        hist_gate = GATE_CLOSING;
        @(posedge clk_ahb);
        #1;
        ctl_hist_stop_req = 1'b1;
        hist_request_time = $realtime;
        @(posedge clk_ahb);
        #1;
        ctl_hist_stop_req = 1'b0;
        expect_hist_ack(hist_request_time);
        hist_gate = GATE_CLOSED;
        sb.drain();
        seen_first = 0;
        hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        if (cut != 0)
          queue_shot(scene, 64 - cut);
        queue_shot(scene);
        while (ctl_hist_stop_ack !== 1'b0)
          @(posedge clk_ahb);
        hist_gate = GATE_OPEN;
        hold_until = hist_edges + 2;
      end else begin
        hist_stop(by_ctrl);
        junk_first = $urandom_range(0, 1);
        wait_us(real'($urandom_range(50, 500)) / 1000.0);
        stop_hist_clock();
        hist_pin_stops++;
        wait_us(real'($urandom_range(100, 3000)) / 1000.0);
        if (sweep % 9 == 4)
          check_registers("during a hist stop");
        if (cut != 0)
          queue_shot(scene, 64 - cut);
        queue_shot(scene);
        hist_restart(by_ctrl, cut == 0);
      end
    end
    while (!stopper_done)
      run_shots(scene, 1, 10);
    run_shots(scene, 72, 10);
    check(restarts_checked >= 24, $sformatf("%0d restarts checked at the sixth edge", restarts_checked));
    check(hist_pin_stops >= 40 && ro_pin_stops >= 40, $sformatf("clk_hist stopped %0d times and clk_ro %0d times",
                                                               hist_pin_stops, ro_pin_stops));
    $display("STOPS clk_hist %0d, clk_ro %0d, restarts checked %0d", hist_pin_stops, ro_pin_stops, restarts_checked);
    finish_run();
  endtask

  // RESETS
  static task reset_in_readout(bit hist, bit ro, int beat, real offset);
    wait_beat(beat);
    #(offset);
    pulse_resets(hist, ro, 0);
    if (hist) begin
      access_after_hist_reset("after a hist reset in readout");
      wait_commit_taken();
      ahb_write(ADDR_FRAME_SHOTS, 32'd1);
      begin
        bit accepted;
        commit(0, accepted);
      end
    end
  endtask

  static task wait_stream_quiet();
    int quiet;
    realtime deadline;
    quiet = 0;
    deadline = $realtime + 100000.0;
    while ((quiet < 200 || sb.in_frame) && $realtime < deadline) begin
      @(posedge clk_ro);
      quiet = (ro_tvalid === 1'b1) ? 0 : quiet + 1;
    end
    check(quiet >= 200 && !sb.in_frame, "the stream did not go quiet");
  endtask

  // A whole shot that opens no frame leaves the open frame's positions written, so the one-column shot
  // after it is a frame boundary with nothing in flight. The stop request follows at once, and the gate
  // closes while the readout waits 32 cycles for the frame's last fits, before its info beat is written.
  static task ro_reset_before_info(scr_scene scene);
    int readout_first;
    int open_first;
    bit quiet_shot;
    wait_beat($urandom_range(100, 900));
    stop_feed();
    wait_stream_quiet();
    quiet_shot = 0;
    for (int tries = 0; tries < 3 && !quiet_shot; tries++) begin
      queue_shot(scene);
      wait_columns_sent();
      hist_cycles(120);
      quiet_shot = !sb.in_frame;
      if (!quiet_shot)
        wait_stream_quiet();
    end
    check(quiet_shot, "bench: every whole shot opened a frame");
    readout_first = sb.newest().next_first;
    open_first = sb.shots_accepted();
    note($sformatf("frame from shot %0d goes to readout at shot %0d", readout_first, open_first));
    columns.push_back(scene_column(scene, 0, 1));
    hist_stop(0);
    stop_hist_clock();
    repeat (20) begin
      @(posedge clk_ro);
      check(ro_tvalid !== 1'b1, "a beat left after the stop, ahead of the info beat");
    end
    pulse_resets(0, 1, 0);
    sb.expect_after_ro_reset(readout_first, 0, open_first);
    wait_us(real'($urandom_range(100, 2000)) / 1000.0);
    queue_shot(scene);
    hist_restart(0);
    start_feed(scene);
    wait_frames(frames_seen + 2);
  endtask

  static task test_resets();
    scr_scene scene;
    longint start_edge;
    logic [31:0] data;
    int ones;
    watchdog_us = 1500.0;
    min_frames = 8;
    start_up();
    scene = new();
    configure(16'd1, TRK_CTRL_RESET);
    wait_cleared();
    start_feed(scene);
    wait_next_frame();

    // Each reset alone in mid-traffic, the hist one long enough to be seen at the bus.
    note("Each reset alone in mid-traffic, the hist one long enough to be seen at the bus.");
    while (!sb.in_frame)
      @(posedge clk_ro);
    fork
      pulse_resets(1, 0, 0, 1000.0);
      begin
        ahb_cycles(4);
        expect_hist_blocked("hist reset alone");
      end
    join
    access_after_hist_reset("hist reset alone");
    check_registers("after the hist reset alone");
    configure(16'd1, TRK_CTRL_RESET);
    wait_next_frame();

    wait_beat($urandom_range(20, 1000));
    fork
      pulse_resets(0, 1, 0, 300.0);
      begin
        ahb_cycles(4);
        ahb_read(ADDR_STATUS, data);
        check(data[3] == 1'b1, "STATUS.RO_IN_RESET low during the ro reset");
        expect_register(ADDR_FRAME_SHOTS, "during the ro reset");
      end
    join
    check_registers("after the ro reset alone");
    wait_next_frame();

    regs.irq_enable = 2'b10;
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    pulse_ahb_reset();
    check_registers("after the AHB reset alone");
    wait_next_frame();

    // All three together at their minimum length.
    note("All three together at their minimum length.");
    wait_beat($urandom_range(20, 1000));
    bus_lock();
    pulse_resets(1, 1, 1);
    bus_unlock();
    access_after_hist_reset("all resets together");
    check_registers("after all resets together");
    configure(16'd1, TRK_CTRL_RESET);
    wait_next_frame();

    // Resets across the cycles of a FIFO transfer, near the end of a frame as well.
    note("Resets across the cycles of a FIFO transfer, near the end of a frame as well.");
    for (int d = 0; d < 8; d++)
      reset_in_readout(1, 0, (d % 2) ? 1032 + d : $urandom_range(17, 1030), real'(d) * 2.3);
    for (int d = 0; d < 8; d++)
      reset_in_readout(0, 1, (d % 2) ? 1032 + d : $urandom_range(1, 1030), real'(d) * 1.9);
    for (int d = 0; d < 3; d++)
      reset_in_readout(1, 1, $urandom_range(1, 1039), real'(d) * 4.1);
    wait_next_frame();

    // A hist reset while clk_ro is stopped in mid-frame.
    note("A hist reset while clk_ro is stopped in mid-frame.");
    wait_beat($urandom_range(100, 900));
    ro_stop(0);
    stop_ro_clock();
    pulse_resets(1, 0, 0);
    abort_next = sb.in_frame;
    access_after_hist_reset("hist reset with clk_ro stopped");
    configure(16'd1, TRK_CTRL_RESET);
    wait_cleared();
    wait_shots(40);
    ro_restart(0);
    wait_frames(frames_seen + 2);

    // Soft resets: 4 cycles, ERROR inside, accepted from the third edge after.
    note("Soft resets: 4 cycles, ERROR inside, accepted from the third edge after.");
    wait_beat($urandom_range(100, 900));
    soft_reset(0, 8, ones, start_edge);
    check(ones == 4, $sformatf("CTRL.HIST_RESET read 1 in %0d of 8 back-to-back reads", ones));
    wait_us(0.5);
    soft_reset(0, 0, ones, start_edge);
    begin
      transfer_t item;
      bus_lock();
      bus.delete();
      bus.push_back(transfer(0, ADDR_FRAME_SHOTS));
      item = transfer(0, ADDR_FRAME_SHOTS);
      item.trans = 2'b00;
      bus.push_back(item);
      bus.push_back(transfer(1, ADDR_FRAME_SHOTS, 32'd1));
      bus_start_edge = start_edge + 4;
      bus_execute();
      check(bus[0].error, "hist register read inside the soft hist reset got OKAY");
      check(bus[2].address_edge == start_edge + 7, "bench: write after the soft hist reset not at its third edge");
      check(!bus[2].error, "hist register write at the third edge after the soft hist reset got ERROR");
      if (!bus[2].error)
        regs.write(ADDR_FRAME_SHOTS, 32'd1);
      bus_unlock();
    end
    begin
      bit accepted;
      commit(0, accepted);
    end
    wait_next_frame();
    wait_beat($urandom_range(100, 900));
    soft_reset(1, 8, ones, start_edge);
    check(ones == 4, $sformatf("CTRL.RO_RESET read 1 in %0d of 8 back-to-back reads", ones));
    wait_frames(frames_seen + 2);

    // An AHB reset 3 ns into a soft hist reset must not cut it short.
    note("An AHB reset 3 ns into a soft hist reset must not cut it short.");
    ahb_write(ADDR_TRK_CTRL, trk_word(1, 2, 40, 5, 30));
    ahb_write(ADDR_FRAME_SHOTS, 32'd3);
    soft_reset(0, 0, ones, start_edge, 1);
    ahb_cycles(10);
    check_registers("after an AHB reset inside a soft hist reset");
    configure(16'd1, TRK_CTRL_RESET);
    wait_next_frame();

    // An AHB reset keeps both soft stops, then a hist reset clears its own.
    note("An AHB reset keeps both soft stops, then a hist reset clears its own.");
    stop_feed();
    hist_stop(1);
    ro_stop(1);
    pulse_ahb_reset();
    repeat (20) begin
      @(posedge clk_ahb);
      check(ctl_hist_stop_ack === 1'b1 && ctl_ro_stop_ack === 1'b1, "an AHB reset released a soft stop");
    end
    check_registers("soft stops after an AHB reset");
    ro_restart(1);
    pulse_resets(1, 0, 0);
    hist_gate = GATE_OPEN;
    hold_until = 0;
    begin
      int waited;
      waited = 0;
      while (ctl_hist_stop_ack !== 1'b0 && waited < 20) begin
        @(posedge clk_ahb);
        waited++;
      end
      check(ctl_hist_stop_ack === 1'b0, "ctl_hist_stop_ack still high after a hist reset cleared HIST_STOP");
    end
    check_registers("after a hist reset cleared the soft stop");
    configure(16'd1, TRK_CTRL_RESET);
    wait_cleared();
    start_feed(scene);
    wait_next_frame();

    // A hist reset during a pin stop drops the acknowledge, which returns after the release.
    note("A hist reset during a pin stop drops the acknowledge, which returns after the release.");
    stop_feed();
    hist_stop(0);
    fork
      pulse_resets(1, 0, 0, 200.0);
      begin
        bit fell;
        fell = 0;
        repeat (14) begin
          @(posedge clk_ahb);
          fell |= (ctl_hist_stop_ack === 1'b0);
        end
        check(fell, "ctl_hist_stop_ack stayed high through a hist reset");
      end
    join
    expect_hist_ack($realtime);
    hist_gate = GATE_CLOSED;
    sb.drain();
    check_registers("after a hist reset during a stop");
    configure(16'd1, TRK_CTRL_RESET);
    queue_shot(scene);
    hist_restart(0, 0);
    while (clear_edges < CLEAR_CYCLES)
      @(posedge clk_hist);
    start_feed(scene);
    wait_next_frame();

    // A ro reset while clk_hist is stopped with a frame half sent.
    for (int i = 0; i < 2; i++) begin
      wait_beat($urandom_range(100, 900));
      stop_feed();
      hist_stop(i);
      stop_hist_clock();
      pulse_resets(0, 1, 0);
      wait_us(real'($urandom_range(500, 3000)) / 1000.0);
      queue_shot(scene);
      hist_restart(i);
      start_feed(scene);
      wait_frames(frames_seen + 2);
    end

    // A ro reset while clk_hist is stopped and the FIFO still holds the next frame's info beat. The
    // readout is held on the last beats of a frame, so the info beat waits unread behind them.
    note("A ro reset while clk_hist is stopped and the FIFO holds the next frame's info beat.");
    for (int i = 0; i < 3; i++) begin
      wait_beat(1035);
      ready_hold = 1;
      wait_shots(3);
      stop_feed();
      hist_stop(i % 2);
      stop_hist_clock();
      wait_us(real'($urandom_range(0, 400)) / 1000.0);
      pulse_resets(0, 1, 0);
      ready_hold = 0;

      // Pops wait for the write side's flush, which needs clk_hist, so no beat may leave.
      repeat ($urandom_range(40, 160)) begin
        @(posedge clk_ro);
        check(ro_tvalid !== 1'b1, "a beat left after a ro reset while clk_hist was stopped");
      end
      queue_shot(scene);
      hist_restart(i % 2);
      start_feed(scene);
      wait_frames(frames_seen + 2);
    end

    // A stop request during a reset starts its handshake after the release, also with clk_hist stopped.
    note("A stop request during a reset starts its handshake after the release, also with clk_hist stopped.");
    stop_feed();
    hist_stop(0);
    stop_hist_clock();
    nudge();
    rst_hist_n = 1'b0;
    hist_reset_begin();
    wait_us(0.3);
    nudge();
    rst_hist_n = 1'b1;
    hist_rise_ahb_edge = ahb_edges;
    hist_reset_end();
    access_after_hist_reset("hist reset with clk_hist stopped");
    check(ctl_hist_stop_ack === 1'b0, "ctl_hist_stop_ack high while the stopped hist domain is in reset");
    start_hist_clock();
    expect_hist_ack($realtime);
    hist_gate = GATE_CLOSED;
    sb.drain();
    configure(16'd1, TRK_CTRL_RESET);
    queue_shot(scene);
    hist_restart(0, 0);
    while (clear_edges < CLEAR_CYCLES)
      @(posedge clk_hist);
    start_feed(scene);
    wait_next_frame();

    // A ro reset while clk_hist is stopped after a frame boundary, before the frame's info beat is written.
    note("A ro reset while clk_hist is stopped after a frame boundary, before the frame's info beat is written.");
    for (int i = 0; i < 3; i++)
      ro_reset_before_info(scene);
    finish_run();
  endtask

  // REGISTERS
  static task test_registers();
    scr_scene scene;
    logic [31:0] data;
    logic [11:0] unmapped[$];
    logic [11:0] mapped[$];
    bit accepted;
    watchdog_us = 500.0;
    min_frames = 3;
    start_up();
    scene = new();

    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers");
    ahb_read(ADDR_STATUS, data);
    check(data[4:0] == 5'b00000, $sformatf("STATUS %h after reset", data));
    ahb_read(ADDR_IRQ_STATUS, data);
    check(data == 0, $sformatf("IRQ_STATUS %h after reset", data));

    // STAGING REGISTERS
    note("STAGING REGISTERS");
    for (int i = 0; i < 8; i++) begin
      ahb_write(ADDR_FRAME_SHOTS, (i == 0) ? 32'h0000_FFFF : (i == 1) ? 32'hFFFF_0000 : $urandom);
      expect_register(ADDR_FRAME_SHOTS, "FRAME_SHOTS");
      ahb_write(ADDR_TRK_CTRL, (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : $urandom);
      expect_register(ADDR_TRK_CTRL, "TRK_CTRL");
    end
    for (int i = 0; i < 4; i++) begin
      ahb_write(ADDR_IRQ_ENABLE, (i == 0) ? 32'hFFFF_FFFF : $urandom);
      expect_register(ADDR_IRQ_ENABLE, "IRQ_ENABLE");
    end
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    ahb_write(ADDR_CTRL, 32'hFFFF_FFCC);
    ahb_cycles(20);
    check(ctl_hist_stop_ack === 1'b0 && ctl_ro_stop_ack === 1'b0, "reserved CTRL bits started a stop");
    expect_register(ADDR_CTRL, "reserved CTRL bits");

    // UNMAPPED ADDRESSES
    note("UNMAPPED ADDRESSES");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h400,
                 12'h800, 12'hFFC};
    repeat (6) begin
      logic [11:0] address;
      address = {$urandom_range(12, 1023), 2'b00};
      unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], $urandom);
      expect_register(unmapped[i], "unmapped");
    end
    check_registers("after unmapped writes");

    // WRONG SIZES
    note("WRONG SIZES");
    mapped = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_FRAME_SHOTS, ADDR_TRK_CTRL,
               ADDR_COMMIT, 12'h014, 12'h800};
    foreach (mapped[i])
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          transfer_t result;
          bus_one(transfer(1, mapped[i], 32'h0000_0033, 3'(size)), result);
          check(result.error, $sformatf("write of size %0d to %h got OKAY", size, mapped[i]));
          bus_one(transfer(0, mapped[i], 0, 3'(size)), result);
          check(result.error, $sformatf("read of size %0d from %h got OKAY", size, mapped[i]));
        end
    ahb_cycles(20);
    check(ctl_hist_stop_ack === 1'b0 && ctl_ro_stop_ack === 1'b0, "a wrong-size CTRL write started a stop");
    check_registers("after wrong-size accesses");

    // IDLE, UNSELECTED AND FOREIGN TRANSFERS
    note("IDLE, UNSELECTED AND FOREIGN TRANSFERS");
    ahb_write(ADDR_FRAME_SHOTS, 32'd1);
    ahb_write(ADDR_TRK_CTRL, TRK_CTRL_RESET);
    begin
      transfer_t item;
      bus_lock();
      bus.delete();
      item = transfer(1, ADDR_FRAME_SHOTS, 32'd77);
      item.trans = 2'b00;
      bus.push_back(item);
      item = transfer(1, ADDR_COMMIT, 32'd0);
      item.select = 1'b0;
      bus.push_back(item);
      item = transfer(1, ADDR_TRK_CTRL, 32'd5);
      item.select = 1'b0;
      item.foreign_waits = 3;
      bus.push_back(item);
      bus.push_back(transfer(1, ADDR_COMMIT, 32'd0));
      bus.push_back(transfer(0, ADDR_STATUS));
      item = transfer(0, ADDR_STATUS);
      item.select = 1'b0;
      item.foreign_waits = 2;
      bus.push_back(item);
      bus.push_back(transfer(1, ADDR_COMMIT, 32'd0));
      bus.push_back(transfer(0, ADDR_STATUS));
      bus_execute();
      check(!bus[3].error, "COMMIT behind a foreign wait state got ERROR");
      if (!bus[3].error) begin
        regs.write(ADDR_COMMIT, 0);
        sb.commit(regs.generation, regs.committed[regs.generation]);
      end
      check(bus[4].read_data[15:8] == 8'd1 && bus[4].read_data[4], $sformatf("STATUS %h after one commit",
                                                                         bus[4].read_data));
      check(bus[6].error, "COMMIT while pending got OKAY");
      check(bus[7].read_data[15:8] == 8'd1, $sformatf("STATUS %h after a refused commit", bus[7].read_data));
      bus_unlock();
    end
    check_registers("after idle and foreign transfers");

    // COMMIT WHILE PENDING AND STAGING WHILE PENDING
    note("COMMIT WHILE PENDING AND STAGING WHILE PENDING");
    ahb_write(ADDR_FRAME_SHOTS, 32'd1);
    ahb_write(ADDR_TRK_CTRL, trk_word(1, 3, 16, 4, 16));
    commit(1, accepted);
    ahb_read(ADDR_STATUS, data);
    check(data[4] && data[15:8] == 8'd1, $sformatf("STATUS %h, one commit pending expected", data));
    wait_cleared();
    start_feed(scene);
    wait_commit_taken();
    commit(0, accepted);
    ahb_write(ADDR_FRAME_SHOTS, 32'd2);
    ahb_write(ADDR_TRK_CTRL, trk_word(1, 1, 100, 2, 40));
    expect_register(ADDR_FRAME_SHOTS, "staging while pending");
    expect_register(ADDR_TRK_CTRL, "staging while pending");
    begin
      bus_lock();
      bus.delete();
      bus.push_back(transfer(1, ADDR_COMMIT, 32'd0));
      bus.push_back(transfer(1, ADDR_COMMIT, 32'd0));
      bus.push_back(transfer(0, ADDR_COMMIT));
      bus_execute();
      for (int i = 0; i < 2; i++)
        if (!bus[i].error) begin
          regs.write(ADDR_COMMIT, 0);
          sb.commit(regs.generation, regs.committed[regs.generation]);
        end
      check(bus[0].error || bus[1].error, "two back-to-back COMMITs both got OKAY");
      check(bus[2].read_data == 0 && !bus[2].error, $sformatf("COMMIT reads %h", bus[2].read_data));
      bus_unlock();
    end
    wait_frames(3);
    wait_commit_taken();

    // INTERRUPTS
    note("INTERRUPTS");
    stop_feed();
    wait_stream_idle();
    ahb_cycles(20);
    check_irq(2'b11, "after extended frames");
    ahb_write(ADDR_IRQ_STATUS, 32'h0);
    check_irq(2'b11, "after writing 0");
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    regs.irq_enable = 2'b10;
    check_irq(2'b11, "FRAME_EXTENDED enabled");
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(2'b10, "after clearing FRAME_SENT");
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    check_irq(2'b00, "after clearing FRAME_EXTENDED");
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(2'b00, "FRAME_SENT enabled");

    // Set and clear in one cycle: clear every cycle while the last beat of a frame leaves.
    note("Set and clear in one cycle: clear every cycle while the last beat of a frame leaves.");
    configure(16'd24, TRK_CTRL_RESET);
    start_feed(scene);
    wait_beat(1038);
    ready_hold = 1;
    begin
      bit pulse_seen;
      bus_lock();
      bus.delete();
      for (int i = 0; i < 40; i++)
        bus.push_back(transfer(1, ADDR_IRQ_STATUS, 32'h1));
      fork
        bus_execute();
        begin
          ahb_cycles(6);
          ready_hold = 0;
        end
        begin
          pulse_seen = 0;
          repeat (40) begin
            @(posedge clk_ahb);
            pulse_seen |= (ctl_irq === 1'b1);
          end
        end
      join
      bus_unlock();
      check(pulse_seen, "FRAME_SENT set in a cycle that cleared it was lost");
    end
    ahb_cycles(4);
    ahb_read(ADDR_IRQ_STATUS, data);
    check(data[0] == 1'b0, "FRAME_SENT still set after the clearing writes");

    // FRAME_EXTENDED the same way, at every boundary while the readout is held.
    note("FRAME_EXTENDED the same way, at every boundary while the readout is held.");
    wait_commit_taken();
    ahb_write(ADDR_FRAME_SHOTS, 32'd1);
    commit(0, accepted);
    wait_commit_taken();
    wait_beat(200);
    ready_hold = 1;
    wait_shots(3);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    regs.irq_enable = 2'b10;
    begin
      bit pulse_seen;
      bus_lock();
      bus.delete();
      for (int i = 0; i < 80; i++)
        bus.push_back(transfer(1, ADDR_IRQ_STATUS, 32'h2));
      fork
        bus_execute();
        begin
          pulse_seen = 0;
          repeat (80) begin
            @(posedge clk_ahb);
            pulse_seen |= (ctl_irq === 1'b1);
          end
        end
      join
      bus_unlock();
      check(pulse_seen, "FRAME_EXTENDED set in a cycle that cleared it was lost");
    end
    ready_hold = 0;
    stop_feed();
    wait_stream_idle();
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    regs.irq_enable = 2'b00;

    // Hist-domain registers during a long hist reset.
    note("Hist-domain registers during a long hist reset.");
    fork
      pulse_resets(1, 0, 0, 1000.0);
      begin
        ahb_cycles(4);
        expect_hist_blocked("registers run");
      end
    join
    access_after_hist_reset("registers run");
    check_registers("after the hist reset");
    finish_run();
  endtask

  // WINDOW EDGES AND SEARCH
  static task settle_frames(int count);
    wait_frames(frames_seen + count, 600.0);
  endtask

  static task test_window();
    scr_scene scene;
    int rows[64];
    watchdog_us = 1000.0;
    min_frames = 10;
    start_up();
    scene = new();
    scene.noise_percent = 0;
    scene.line_percent = 90;
    feed_drift = 0;
    configure(16'd8, TRK_CTRL_RESET);
    wait_cleared();

    // Line on row 0: the search wraps the windows down to start row 0.
    note("Line on row 0: the search wraps the windows down to start row 0.");
    // The search comes back to a start row every 32 shots, and a two-row line at 90% can need four
    // visits of 4 shots to reach TRK_MIN_SUM, so the wait covers the visit at shots 112 to 115.
    scene.place(0);
    start_feed(scene);
    wait_shots(118);
    settle_frames(2);
    rows = scene.line_row;
    expect_found(rows, "line on row 0");

    // Line on row 63: the span clamps at 48 and the window at 64 - W.
    note("Line on row 63: the span clamps at 48 and the window at 64 - W.");
    scene.place(63);
    wait_shots(140);
    settle_frames(2);
    rows = scene.line_row;
    expect_found(rows, "line on row 63");

    scene.scatter(0, 63);
    scene.noise_percent = 2;
    wait_shots(80);

    // Minimum sum of 0 acts as 1, and without search a lost line stays lost.
    note("Minimum sum of 0 acts as 1, and without search a lost line stays lost.");
    configure(16'd8, trk_word(1, 2, 30, 0, 0));
    scene.darken(0, 63);
    scene.noise_percent = 0;
    wait_shots(30);
    for (int c = 0; c < 64; c++)
      scene.line_row[c] = (c % 2) ? 2 : 61;
    scene.noise_percent = 2;
    wait_shots(40);
    configure(16'd8, TRK_CTRL_RESET);
    scene.scatter(0, 63);
    wait_shots(40);

    // Dark columns keep their windows, then the search finds lines far away.
    note("Dark columns keep their windows, then the search finds lines far away.");
    scene.darken(0, 63);
    scene.noise_percent = 0;
    wait_shots(14);
    for (int c = 0; c < 64; c++)
      scene.line_row[c] = (c < 32) ? 40 : 5;
    wait_shots(90);
    settle_frames(2);
    rows = scene.line_row;
    expect_found(rows, "line after dark columns");

    finish_run();
  endtask

  // SATURATION
  static task test_saturation();
    scr_scene scene;
    column_item_t item;
    bit accepted;
    logic [31:0] status;
    watchdog_us = 1500.0;
    min_frames = 3;
    start_up();
    scene = new();
    scene.spread = 3;
    scene.line_percent = 100;
    wait_cleared();

    // Leaky counts pinned at 255 by a full increment and a slow leak.
    note("Leaky counts pinned at 255 by a full increment and a slow leak.");
    configure(16'd1, trk_word(1, 7, 255, 4, 16));
    queue_shot(scene);
    wait_columns_sent();
    wait_commit_taken();
    configure(16'd33000, trk_word(1, 7, 255, 4, 16));
    ready_hold = 1;

    // 66,000 one-column shots: the first frame of 33,000 is extended once, and the count of
    note("66,000 one-column shots: the first frame of 33,000 is extended once, and the count of");
    // column 0 saturates.
    note("column 0 saturates.");
    for (int s = 0; s < 66000; s++) begin
      while (columns.size() > 64)
        @(posedge clk_hist);
      item.valid = 1'b1;
      item.first = 1'b1;
      item.hit = (s % 23 == 3) ? {$urandom, $urandom} : '1;
      for (int r = 0; r < 64; r++)
        item.bin[6*r +: 6] = (s % 2000 == 7) ? 6'd10 : 6'd9 + 6'($urandom_range(0, 1) * (r % 3));
      columns.push_back(item);
      if (s == 2000) begin
        wait_commit_taken();
        configure(16'd24, trk_word(1, 0, 200, 4, 16));
      end
      if (s == 45000)
        ready_hold = 0;
    end
    for (int s = 0; s < 26; s++)
      queue_shot(scene);
    wait_columns_sent();
    wait_frames(3, 400.0);
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[1], "FRAME_EXTENDED not set after an extended frame");
    finish_run();
  endtask

  // OVERRUN
  static task test_overrun();
    scr_scene scene;
    logic [31:0] status;
    int extended;
    watchdog_us = 1200.0;
    min_frames = 8;
    start_up();
    scene = new();
    wait_cleared();
    start_feed(scene);
    wait_next_frame();

    // Readout held for 100 shots.
    note("Readout held for 100 shots.");
    ahb_write(ADDR_IRQ_STATUS, 32'h3);
    regs.irq_enable = 2'b10;
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    wait_beat(300);
    ready_hold = 1;
    wait_shots(100);
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[1] && ctl_irq === 1'b1, $sformatf("IRQ_STATUS %b ctl_irq %b while frames are extended",
                                                   status[1:0], ctl_irq));
    ready_hold = 0;
    extended = sb.frames_extended;
    settle_frames(3);
    check(sb.frames_extended > extended, "no extended frame after the readout was held");

    // clk_ro stopped for 80 shots.
    note("clk_ro stopped for 80 shots.");
    ro_stop(0);
    stop_ro_clock();
    wait_shots(80);
    ro_restart(0);
    settle_frames(3);

    // A stop while the last words of a frame are in flight, held past the next frame's last shot.
    note("A stop while the last words of a frame are in flight, held past the next frame's last shot.");
    for (int j = 0; j < 4; j++) begin
      wait_beat(1026 + 4*j);
      ro_stop(j % 2);
      stop_ro_clock();
      wait_shots(30);
      ro_restart(j % 2);
      settle_frames(2);
    end

    // Random ready.
    note("Random ready.");
    ready_percent = 50;
    settle_frames(2);
    ready_percent = 100;
    finish_run();
  endtask

  // SHORT SHOTS
  static task test_short_shots();
    scr_scene scene;
    watchdog_us = 600.0;
    min_frames = 5;
    start_up();
    scene = new();
    configure(16'd24, TRK_CTRL_RESET);
    wait_cleared();
    for (int round = 0; round < 5; round++) begin
      for (int s = 0; s < 12; s++) begin
        while (columns.size() > 96)
          @(posedge clk_hist);
        queue_shot(scene, $urandom_range(1, 30), $urandom_range(0, 20));
      end
      repeat ($urandom_range(20, 60))
        queue_shot(scene, 1);
      for (int s = 0; s < 6; s++)
        queue_shot(scene, 22 + s);
      queue_shot(scene, $urandom_range(65, 140));
      queue_shot(scene, $urandom_range(129, 200), 10);
      for (int s = 0; s < 30; s++) begin
        while (columns.size() > 96)
          @(posedge clk_hist);
        queue_shot(scene);
        scene.drift(10);
      end
    end
    wait_columns_sent();
    run_shots(scene, 30, 10);
    settle_frames(1);
    finish_run();
  endtask

  // COMMIT
  static task test_commit();
    scr_scene scene;
    logic [31:0] status;
    bit accepted;
    watchdog_us = 1200.0;
    min_frames = 12;
    start_up();
    scene = new();
    wait_cleared();
    start_feed(scene);
    for (int i = 0; i < 30; i++) begin
      logic [15:0] frame_shots;
      logic [31:0] trk;
      int variant;
      wait_us(real'($urandom_range(500, 12000)) / 1000.0);
      frame_shots = ($urandom_range(0, 3) == 0) ? 16'($urandom_range(0, 12)) : 16'($urandom_range(16, 40));
      if (i == 2)
        frame_shots = 16'd0;
      trk = trk_word($urandom_range(0, 9) != 0, $urandom_range(0, 7), $urandom_range(1, 255), $urandom_range(1, 15),
                     $urandom_range(0, 300));
      variant = $urandom_range(0, 4);
      if (variant != 4)
        wait_commit_taken();
      if ($urandom_range(0, 1) != 0) begin
        ahb_write(ADDR_TRK_CTRL, trk);
        ahb_write(ADDR_FRAME_SHOTS, {16'($urandom), frame_shots});
      end else begin
        ahb_write(ADDR_FRAME_SHOTS, {16'($urandom), frame_shots});
        ahb_write(ADDR_TRK_CTRL, trk);
      end
      case (variant)
        0: commit(0, accepted);
        1: begin
          bus_lock();
          bus.delete();
          bus.push_back(transfer(1, ADDR_COMMIT, 32'd0));
          bus.push_back(transfer(1, ADDR_COMMIT, 32'd0));
          bus.push_back(transfer(0, ADDR_STATUS));
          bus_execute();
          check(!bus[0].error && bus[1].error, "back-to-back COMMITs: first OKAY and second ERROR expected");
          if (!bus[0].error) begin
            regs.write(ADDR_COMMIT, 0);
            sb.commit(regs.generation, regs.committed[regs.generation]);
          end
          check(bus[2].read_data[15:8] == regs.generation[7:0], $sformatf("STATUS GEN %0d after back-to-back COMMITs",
                                                                      bus[2].read_data[15:8]));
          bus_unlock();
        end
        2: begin
          commit(0, accepted);
          ahb_write(ADDR_FRAME_SHOTS, $urandom);
          ahb_write(ADDR_TRK_CTRL, $urandom);
          expect_register(ADDR_FRAME_SHOTS, "staging while pending");
          expect_register(ADDR_TRK_CTRL, "staging while pending");
        end
        3: begin
          // A commit while clk_hist is stopped waits for the clock and a frame.
          stop_feed();
          hist_stop(0);
          stop_hist_clock();
          commit(0, accepted);
          repeat (5) begin
            wait_us(0.4);
            ahb_read(ADDR_STATUS, status);
            check(status[4] && status[15:8] == regs.generation[7:0],
                  $sformatf("STATUS %h while clk_hist is stopped, commit pending expected", status));
          end
          queue_shot(scene);
          hist_restart(0);
          start_feed(scene);
        end
        4: begin
          commit(2, accepted);
          ahb_read(ADDR_STATUS, status);
          check(status[15:8] == regs.generation[7:0], $sformatf("STATUS GEN %0d after a commit at a random phase",
                                                              status[15:8]));
        end
      endcase
      if (variant != 2) begin
        ahb_write(ADDR_FRAME_SHOTS, $urandom);
        ahb_write(ADDR_TRK_CTRL, $urandom & 32'hFFFF_FFF1 | 32'h0000_1000);
      end
    end
    wait_commit_taken();
    settle_frames(2);
    finish_run();
  endtask

  // EVERYTHING AT ONCE

  static task random_committer();
    bit accepted;
    while (!random_done) begin
      wait_us(real'($urandom_range(3000, 15000)) / 1000.0);
      if (!hist_busy && !random_done) begin
        hist_busy = 1;
        wait_commit_taken();
        ahb_write(ADDR_FRAME_SHOTS, 32'($urandom_range(1, 40)));
        commit(0, accepted);
        hist_busy = 0;
      end
    end
  endtask

  static task random_ready();
    while (!random_done) begin
      ready_percent = ($urandom_range(0, 2) == 0) ? $urandom_range(30, 90) : 100;
      wait_us(real'($urandom_range(5000, 30000)) / 1000.0);
    end
    ready_percent = 100;
  endtask

  static task random_ro_side();
    for (int i = 0; i < 16; i++) begin
      wait_us(real'($urandom_range(4000, 20000)) / 1000.0);
      if (i == 7) begin
        pulse_resets(0, 1, 0);
      end else begin
        bit by_ctrl;
        by_ctrl = $urandom_range(0, 1);
        ro_stop(by_ctrl);
        if ($urandom_range(0, 1) != 0) begin
          stop_ro_clock();
          wait_us(real'($urandom_range(200, 6000)) / 1000.0);
        end
        ro_restart(by_ctrl);
      end
    end
    random_done = 1;
  endtask

  static task test_random();
    scr_scene scene;
    watchdog_us = 1500.0;
    min_frames = 8;
    random_done = 0;
    hist_busy = 0;
    start_up();
    scene = new();
    scene.noise_percent = 4;
    wait_cleared();
    start_feed(scene, 5);
    fork
      random_committer();
      random_ready();
      random_ro_side();
    join_none
    for (int round = 0; !random_done; round++) begin
      wait_us(real'($urandom_range(10000, 30000)) / 1000.0);
      while (hist_busy)
        @(posedge clk_ahb);
      hist_busy = 1;
      if (round == 3) begin
        pulse_resets(1, 0, 0);
        ahb_cycles(4);
        wait_cleared();
      end else if (round == 6) begin
        pulse_ahb_reset();
      end else begin
        bit by_ctrl;
        by_ctrl = $urandom_range(0, 1);
        closing_junk = $urandom_range(0, 1);
        junk_first = $urandom_range(0, 1);
        stop_feed();
        hist_stop(by_ctrl);
        if ($urandom_range(0, 1) != 0) begin
          stop_hist_clock();
          wait_us(real'($urandom_range(200, 3000)) / 1000.0);
        end
        queue_shot(scene);
        hist_restart(by_ctrl);
        start_feed(scene, 5);
      end
      hist_busy = 0;
    end
    wait_us(20.0);
    ready_percent = 100;
    wait_commit_taken();
    settle_frames(2);
    finish_run();
  endtask
