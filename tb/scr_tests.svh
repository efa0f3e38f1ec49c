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

  static task pulse_ahb_reset(real length = reset_ns);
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
  // +workload_frames=N runs N frames instead of 13, each further frame with 30 us more time allowed.
  static task test_workload();
    scr_scene scene;
    real seconds;
    int shots;
    int frames;
    realtime longest;
    longint rate;
    logic [31:0] status;
    frames = 13;
    void'($value$plusargs("workload_frames=%d", frames));
    if (frames < 13)
      frames = 13;
    watchdog_us = 500.0 + 30.0 * (frames - 13);
    min_frames = 10;
    start_up();
    scene = new();
    wait_cleared();
    start_feed(scene);
    wait_frames(frames, 400.0 + 30.0 * (frames - 13));
    shots = 0;
    longest = 0;
    for (int i = 4; i < frame_end_time.size(); i++) begin
      shots += frame_end_shots[i];
      if (frame_readout_time[i] > longest)
        longest = frame_readout_time[i];
    end
    seconds = (frame_end_time[frame_end_time.size() - 1] - frame_end_time[3]) * 1.0e-9;
    rate = longint'(real'(shots) / seconds);
    $display("FIGURE shots_per_second %0d", rate);
    $display("WORKLOAD %0d frames measured, one every %0.3f us, each read out in %0.3f us or less",
             frame_end_time.size() - 4, seconds * 1.0e6 / (frame_end_time.size() - 4), longest / 1000.0);
    check(rate >= 1600000, $sformatf("%0d shots per second, 1,600,000 needed", rate));
    check(sb.frames_extended == 0, $sformatf("%0d frames extended in the workload", sb.frames_extended));
    foreach (frame_end_shots[i])
      check(frame_end_shots[i] == 24, $sformatf("workload frame %0d has %0d shots", i, frame_end_shots[i]));
    ahb_read(ADDR_IRQ_STATUS, status);
    check(status[4:0] == 5'b00001, $sformatf("IRQ_STATUS %b after the workload, FRAME_SENT alone expected",
                                             status[4:0]));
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
        while (hist_stopping)
          @(posedge clk_ahb);
        ahb_resetting = 1;
        regs.irq_enable = 4'b1111;
        ahb_write(ADDR_IRQ_ENABLE, 32'hF);
        pulse_ahb_reset();
        check_registers("after the AHB reset alone");
        set_irq_enable(4'b1100);
        ahb_resetting = 0;
      end
      ro_stop(i % 2);
      take_stop_bit(1, "ro stop");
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
    set_irq_enable(4'b1100);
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

      // An AHB reset never meets a hist stop before its bit is read, so that every stop shows its bit.
      while (ahb_resetting)
        @(posedge clk_ahb);
      hist_stopping = 1;
      if (sweep % 7 == 6) begin
        // Pin and soft stop together: the clock restarts only when both are low.
        hist_stop(0);
        take_stop_bit(0, "hist stop by pin, then by CTRL as well");
        hist_stopping = 0;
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
        hist_handshakes++;
        hist_gate = GATE_CLOSED;
        sb.drain();
        seen_first = 0;
        hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        if (cut != 0)
          queue_shot(scene, 64 - cut);
        queue_shot(scene);
        take_stop_bit(0, "hist stop whose request fell before the acknowledge");
        hist_stopping = 0;
        while (ctl_hist_stop_ack !== 1'b0)
          @(posedge clk_ahb);
        hist_gate = GATE_OPEN;
        hold_until = hist_edges + 2;
      end else begin
        hist_stop(by_ctrl);
        take_stop_bit(0, "hist stop");
        hist_stopping = 0;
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
    check(irq_model.hist_sets == hist_handshakes && irq_model.ro_sets == ro_handshakes,
          $sformatf("HIST_STOPPED set %0d times in %0d hist stops, RO_STOPPED %0d times in %0d ro stops",
                    irq_model.hist_sets, hist_handshakes, irq_model.ro_sets, ro_handshakes));
    $display("STOPS clk_hist %0d, clk_ro %0d, restarts checked %0d, stop bits %0d and %0d", hist_pin_stops,
             ro_pin_stops, restarts_checked, irq_model.hist_sets, irq_model.ro_sets);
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
  // after it is a frame boundary with nothing in flight. The stop request follows after lag clk_hist
  // cycles, and the gate closes while the readout waits 32 cycles for the frame's last fits, before its
  // info beat is written. A later request leaves fewer of those cycles for after the restart.
  static task ro_reset_before_info(scr_scene scene, int lag = -1);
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
    note($sformatf("frame from shot %0d goes to readout at shot %0d, stop lag %0d", readout_first, open_first, lag));
    columns.push_back(scene_column(scene, 0, 1));
    hist_stop(0, lag);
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
    watchdog_us = 1800.0;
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
      pulse_resets(1, 0, 0, 50 * ahb_period);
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
      pulse_resets(0, 1, 0, 15 * ahb_period);
      begin
        ahb_cycles(4);
        ahb_read(ADDR_STATUS, data);
        check(data[3] == 1'b1, "STATUS.RO_IN_RESET low during the ro reset");
        expect_register(ADDR_FRAME_SHOTS, "during the ro reset");
      end
    join
    check_registers("after the ro reset alone");
    wait_next_frame();

    regs.irq_enable = 4'b0010;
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
      pulse_resets(1, 0, 0, 10 * ahb_period);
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

    // A stop at lag 8 leaves the info beat's push for the first gated edges after the restart, where only
    // the restart hold keeps it out of the FIFO that is about to flush. Lags 7 and 9 are its neighbours.
    // At lag 10 the push lands before the gate closes, which this case cannot take.
    for (int lag = 7; lag <= 9; lag++)
      ro_reset_before_info(scene, lag);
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
    check_irq(4'b0011, "after extended frames");
    ahb_write(ADDR_IRQ_STATUS, 32'h0);
    check_irq(4'b0011, "after writing 0");
    ahb_write(ADDR_IRQ_ENABLE, 32'h2);
    regs.irq_enable = 4'b0010;
    check_irq(4'b0011, "FRAME_EXTENDED enabled");
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(4'b0010, "after clearing FRAME_SENT");
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    check_irq(4'b0000, "after clearing FRAME_EXTENDED");
    ahb_write(ADDR_IRQ_ENABLE, 32'h1);
    check_irq(4'b0000, "FRAME_SENT enabled");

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
    regs.irq_enable = 4'b0010;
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
    regs.irq_enable = 4'b0000;

    // Hist-domain registers during a long hist reset.
    note("Hist-domain registers during a long hist reset.");
    fork
      pulse_resets(1, 0, 0, 50 * ahb_period);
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

  // Waits for the next frame as settle_frames does. A frame that the readout extends ends only at a later
  // shot, so a shot is queued whenever the columns have run out and the stream has been idle for 200 clk_ahb
  // cycles.
  static task next_frame_fed(scr_scene scene);
    int target;
    int idle;
    realtime deadline;
    target = frames_seen + 1;
    deadline = $realtime + 600000.0;
    idle = 0;
    while (frames_seen < target) begin
      @(posedge clk_ahb);
      idle = (columns.size() == 0 && !sb.in_frame) ? idle + 1 : 0;
      if (idle >= 200) begin
        queue_shot(scene);
        scene.drift(10);
        idle = 0;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%0d frames expected, %0d arrived", target, frames_seen));
        return;
      end
    end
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
    regs.irq_enable = 4'b0010;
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

  // STOP INTERRUPTS
  static task request_stop(bit ro, bit by_ctrl, output realtime request_time, output longint request_edges);
    if (!ro) begin
      wait_columns_sent();
      hist_gate = GATE_CLOSING;
    end else begin
      ro_gate = GATE_CLOSING;
    end
    if (by_ctrl) begin
      set_soft_stop(ro, 1'b1, request_time, request_edges);
    end else begin
      @(posedge clk_ahb);
      #1;
      if (ro)
        ctl_ro_stop_req = 1'b1;
      else
        ctl_hist_stop_req = 1'b1;
      request_time = $realtime;
      request_edges = hist_edges_now();
    end
    if (!ro) begin
      hist_closing_edge = request_edges;
      hist_request_time = request_time;
    end
  endtask

  // Waits for the memory clear after a hist reset, then sends a shot that opens a frame, which takes the
  // configuration committed since the reset.
  static task settle_hist_reset(scr_scene scene);
    wait_cleared();
    queue_shot(scene);
    wait_commit_taken();
  endtask

  static task hist_stopped();
    hist_handshakes++;
    hist_gate = GATE_CLOSED;
    seen_first = 0;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    sb.drain();
  endtask

  static task restart(bit ro, bit by_ctrl, scr_scene scene, bit check_bound = 1);
    if (ro) begin
      ro_restart(by_ctrl);
    end else begin
      queue_shot(scene);
      hist_restart(by_ctrl, check_bound);
    end
  endtask

  // Reads STATUS or IRQ_STATUS in every cycle while a stop is requested. STATUS shows the acknowledge
  // from the edge at which the pin rises, IRQ_STATUS from the next edge, and ctl_irq rises at the edge
  // after that.
  static task timed_stop(bit ro, bit by_ctrl, bit irq_reads);
    realtime request_time;
    longint request_edges;
    longint start_edge;
    longint rise;
    int ack_bit;
    int stop_bit;
    ack_bit = ro ? 1 : 0;
    stop_bit = ro ? 3 : 2;
    if (!ro) begin
      wait_columns_sent();
      hist_gate = GATE_CLOSING;
    end else begin
      ro_gate = GATE_CLOSING;
    end
    start_edge = ahb_edges;
    bus_lock();
    bus.delete();
    if (by_ctrl)
      bus.push_back(transfer(1, ADDR_CTRL, {30'd0, ro ? 1'b1 : regs.ro_stop, ro ? regs.hist_stop : 1'b1}));
    for (int i = 0; i < 60; i++)
      bus.push_back(transfer(0, irq_reads ? ADDR_IRQ_STATUS : ADDR_STATUS));
    fork
      bus_execute();
      begin
        if (by_ctrl) begin
          while (bus[0].done_time == 0)
            @(posedge clk_ahb);
          request_time = bus[0].done_time;
          request_edges = bus[0].done_hist_edges;
        end else begin
          ahb_cycles(2);
          #1;
          if (ro)
            ctl_ro_stop_req = 1'b1;
          else
            ctl_hist_stop_req = 1'b1;
          request_time = $realtime;
          request_edges = hist_edges_now();
        end
        if (!ro) begin
          hist_closing_edge = request_edges;
          expect_hist_ack(request_time);
        end else begin
          wait_ro_ack(1'b1, 40, "timed ro stop");
        end
      end
    join
    if (by_ctrl) begin
      check(!bus[0].error, "CTRL write got ERROR");
      regs.write(ADDR_CTRL, bus[0].data);
    end
    bus_unlock();
    if (!ro) begin
      hist_stopped();
    end else begin
      ro_handshakes++;
      ro_gate = GATE_CLOSED;
    end

    rise = ro ? ro_ack_rise_edge : hist_ack_rise_edge;
    check(rise > start_edge && rise < bus[bus.size() - 1].address_edge,
          "bench: the acknowledge did not rise inside the reads");
    foreach (bus[i])
      if (!bus[i].write) begin
        if (bus[i].address == ADDR_STATUS)
          check(bus[i].read_data[ack_bit] == (bus[i].address_edge + 1 >= rise),
                $sformatf("STATUS %h read at clk_ahb edge %0d, acknowledge sampled high from edge %0d",
                          bus[i].read_data, bus[i].address_edge + 1, rise));
        else
          check(bus[i].read_data[stop_bit] == (bus[i].address_edge + 1 >= rise + 1),
                $sformatf("IRQ_STATUS %h read at clk_ahb edge %0d, acknowledge sampled high from edge %0d",
                          bus[i].read_data, bus[i].address_edge + 1, rise));
      end
    check(irq_rise_edge == rise + 2, $sformatf("ctl_irq sampled high from clk_ahb edge %0d, acknowledge from %0d",
                                               irq_rise_edge, rise));
  endtask

  // Clears the stop bit in every cycle while the acknowledge rises. The set wins, so ctl_irq pulses.
  static task stop_in_clears(bit ro);
    int sets_before;
    bit pulse_seen;
    sets_before = ro ? irq_model.ro_sets_in_clear : irq_model.hist_sets_in_clear;
    if (!ro) begin
      wait_columns_sent();
      hist_gate = GATE_CLOSING;
    end else begin
      ro_gate = GATE_CLOSING;
    end
    bus_lock();
    bus.delete();
    for (int i = 0; i < 60; i++)
      bus.push_back(transfer(1, ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4));
    pulse_seen = 0;
    fork
      bus_execute();
      begin
        ahb_cycles(2);
        #1;
        if (ro) begin
          ctl_ro_stop_req = 1'b1;
          wait_ro_ack(1'b1, 40, "ro stop under clears");
        end else begin
          ctl_hist_stop_req = 1'b1;
          hist_request_time = $realtime;
          hist_closing_edge = hist_edges_now();
          expect_hist_ack(hist_request_time);
        end
      end
      repeat (62) begin
        @(posedge clk_ahb);
        pulse_seen |= (ctl_irq === 1'b1);
      end
    join
    bus_unlock();
    if (!ro) begin
      hist_stopped();
    end else begin
      ro_handshakes++;
      ro_gate = GATE_CLOSED;
    end
    check((ro ? irq_model.ro_sets_in_clear : irq_model.hist_sets_in_clear) == sets_before + 1,
          "bench: the stop bit was not set in a clearing cycle");
    check(pulse_seen, $sformatf("%s set in a cycle that cleared it was lost", stop_bit_name(ro)));
    expect_stop_bit(ro, 1'b0, "after the clearing writes");
  endtask

  static task test_stop_irq();
    scr_scene scene;
    realtime request_time;
    longint request_edges;
    longint start_edge;
    int sets;
    int ones;
    int ack_edges;
    watchdog_us = 400.0;
    min_frames = 2;
    start_up();
    scene = new();
    configure(16'd1, TRK_CTRL_RESET);
    wait_cleared();
    queue_shot(scene);
    queue_shot(scene);

    // Pin and soft stops of each clock, cycle by cycle.
    note("Pin and soft stops of each clock, cycle by cycle.");
    set_irq_enable(4'b1100);
    for (int i = 0; i < 8; i++) begin
      bit ro;
      bit by_ctrl;
      ro = i / 4;
      by_ctrl = (i / 2) % 2;
      timed_stop(ro, by_ctrl, i % 2);
      ahb_write(ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4);
      ahb_cycles(1);
      expect_irq_low(4, "after the clear");
      restart(ro, by_ctrl, scene);
      expect_irq_low(8, "after the restart");
      expect_stop_bit(ro, 1'b0, "after the restart");
    end

    // Enable masking: a disabled stop bit is set, and ctl_irq follows its enable.
    note("Enable masking: a disabled stop bit is set, and ctl_irq follows its enable.");
    for (int ro = 0; ro < 2; ro++) begin
      set_irq_enable(ro ? 4'b0100 : 4'b1000);
      if (ro)
        ro_stop(0);
      else
        hist_stop(0);
      ahb_cycles(2);
      expect_stop_bit(ro, 1'b1, "disabled stop bit");
      expect_irq_low(6, "disabled stop bit");
      set_irq_enable(ro ? 4'b1000 : 4'b0100);
      ahb_cycles(2);
      check(ctl_irq === 1'b1, "ctl_irq low with an enabled stop bit set");
      set_irq_enable(4'b0000);
      ahb_cycles(1);
      expect_irq_low(4, "stop bit disabled again");
      ahb_write(ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4);
      set_irq_enable(4'b1100);
      expect_irq_low(4, "stop bit cleared");
      restart(ro, 0, scene);
    end

    // A stop bit set in a cycle that clears it stays set.
    note("A stop bit set in a cycle that clears it stays set.");
    for (int ro = 0; ro < 2; ro++) begin
      stop_in_clears(ro);
      restart(ro, 0, scene);
    end

    // An AHB reset while both clocks are stopped clears the stop bits and sets none after it.
    note("An AHB reset while both clocks are stopped clears the stop bits and sets none after it.");
    for (int by_ctrl = 0; by_ctrl < 2; by_ctrl++) begin
      hist_stop(by_ctrl);
      ro_stop(by_ctrl);

      // With both clocks stopped no frame event arrives, so ctl_irq rests on the stop bits alone.
      set_irq_enable(4'b1111);
      ahb_write(ADDR_IRQ_STATUS, 32'h3);
      ahb_cycles(2);
      check(ctl_irq === 1'b1, "ctl_irq low with both stop bits set");
      pulse_ahb_reset();
      set_irq_enable(4'b1100);
      expect_irq_low(20, "after an AHB reset with both clocks stopped");
      check(ctl_hist_stop_ack === 1'b1 && ctl_ro_stop_ack === 1'b1, "an AHB reset released a stop");
      expect_stop_bit(0, 1'b0, "after an AHB reset with clk_hist stopped");
      expect_stop_bit(1, 1'b0, "after an AHB reset with clk_ro stopped");
      restart(0, by_ctrl, scene);
      restart(1, by_ctrl, scene);
    end

    // An acknowledge that rises while the AHB reset is asserted sets no bit.
    note("An acknowledge that rises while the AHB reset is asserted sets no bit.");
    sets = irq_model.hist_sets;
    request_stop(0, 0, request_time, request_edges);
    bus_lock();
    fork
      pulse_resets(0, 0, 1, 50 * ahb_period);
      begin
        #2;
        check(ctl_hist_stop_ack === 1'b0, "bench: acknowledge before the AHB reset");
        #(50 * ahb_period - 10.0);
        check(ctl_hist_stop_ack === 1'b1, "bench: no acknowledge during the AHB reset");
      end
    join
    bus_unlock();
    hist_stopped();
    ahb_cycles(3);
    set_irq_enable(4'b1100);
    expect_irq_low(20, "acknowledge during the AHB reset");
    expect_stop_bit(0, 1'b0, "acknowledge during the AHB reset");
    check(irq_model.hist_sets == sets, "bench: the interrupt model took an acknowledge during the AHB reset");
    restart(0, 0, scene);

    // A domain reset while the acknowledge is high. A pin stop is acknowledged again and sets its bit again.
    // A soft stop is cleared, and a bit set before the reset stays set.
    note("A domain reset while the acknowledge is high, after a pin stop and after a soft stop.");
    hist_stop(0);
    take_stop_bit(0, "hist pin stop before a hist reset");
    sets = irq_model.hist_sets;
    pulse_resets(1, 0, 0);
    check(ctl_hist_stop_ack === 1'b0, "ctl_hist_stop_ack high after a hist reset");
    expect_hist_ack($realtime);
    hist_stopped();
    take_stop_bit(0, "hist pin stop acknowledged again after a hist reset");
    check(irq_model.hist_sets == sets + 1, "HIST_STOPPED not set once by the acknowledge after the hist reset");
    configure(16'd1, TRK_CTRL_RESET);
    restart(0, 0, scene, 0);
    settle_hist_reset(scene);

    sets = irq_model.hist_sets;
    hist_stop(1);
    pulse_resets(1, 0, 0);
    hist_gate = GATE_OPEN;
    hold_until = 0;
    expect_ack_low(0, 60, "hist soft stop cancelled by a hist reset");
    expect_stop_bit(0, 1'b1, "bit set before the hist reset");
    check(irq_model.hist_sets == sets + 1, "bench: hist acknowledge after a hist reset cleared HIST_STOP");
    ahb_write(ADDR_IRQ_STATUS, 32'h4);
    expect_register(ADDR_CTRL, "HIST_STOP after a hist reset");
    configure(16'd1, TRK_CTRL_RESET);
    settle_hist_reset(scene);
    queue_shot(scene);

    ro_stop(0);
    take_stop_bit(1, "ro pin stop before a ro reset");
    sets = irq_model.ro_sets;
    pulse_resets(0, 1, 0);
    check(ctl_ro_stop_ack === 1'b0, "ctl_ro_stop_ack high after a ro reset");
    wait_ro_ack(1'b1, 40, "ro pin stop after a ro reset");
    ro_handshakes++;
    ro_gate = GATE_CLOSED;
    take_stop_bit(1, "ro pin stop acknowledged again after a ro reset");
    check(irq_model.ro_sets == sets + 1, "RO_STOPPED not set once by the acknowledge after the ro reset");
    restart(1, 0, scene);

    sets = irq_model.ro_sets;
    ro_stop(1);
    pulse_resets(0, 1, 0);
    expect_ack_low(1, 60, "ro soft stop cancelled by a ro reset");
    expect_stop_bit(1, 1'b1, "bit set before the ro reset");
    check(irq_model.ro_sets == sets + 1, "bench: ro acknowledge after a ro reset cleared RO_STOP");
    ahb_write(ADDR_IRQ_STATUS, 32'h8);
    expect_register(ADDR_CTRL, "RO_STOP after a ro reset");

    // A domain reset during the handshake. A soft stop is cancelled and raises nothing, a pin stop completes
    // after the release and raises its bit once.
    note("A hist reset during each hist stop handshake.");
    for (int variant = 0; variant < 3; variant++) begin
      bit by_ctrl;
      by_ctrl = (variant != 0);
      sets = irq_model.hist_sets;
      request_stop(0, by_ctrl, request_time, request_edges);
      hist_cycles($urandom_range(6, 20));
      check(ctl_hist_stop_ack === 1'b0, "bench: hist acknowledge before the reset");
      if (variant == 2)
        soft_reset(0, 0, ones, start_edge);
      else
        pulse_resets(1, 0, 0);
      if (by_ctrl) begin
        hist_gate = GATE_OPEN;
        hold_until = 0;
        expect_ack_low(0, 80, "hist soft stop with a hist reset in its handshake");
        expect_stop_bit(0, 1'b0, "hist soft stop with a hist reset in its handshake");
        check(irq_model.hist_sets == sets, "bench: hist acknowledge of a cancelled stop");
        expect_register(ADDR_CTRL, "HIST_STOP after a hist reset in its handshake");
        expect_register(ADDR_STATUS, "hist soft stop with a hist reset in its handshake");
        configure(16'd1, TRK_CTRL_RESET);
        settle_hist_reset(scene);
      end else begin
        expect_hist_ack($realtime);
        hist_stopped();
        take_stop_bit(0, "hist pin stop with a hist reset in its handshake");
        check(irq_model.hist_sets == sets + 1, "HIST_STOPPED not set once after a hist reset in the handshake");
        configure(16'd1, TRK_CTRL_RESET);
        restart(0, 0, scene, 0);
        settle_hist_reset(scene);
      end
    end

    // The ro handshake is held open by a beat that waits on the stream.
    note("A ro reset during each ro stop handshake.");
    start_feed(scene);
    for (int variant = 0; variant < 3; variant++) begin
      bit by_ctrl;
      by_ctrl = (variant != 0);
      hold_stream();
      sets = irq_model.ro_sets;
      request_stop(1, by_ctrl, request_time, request_edges);
      expect_ack_low(1, 20, "bench: ro stop with a beat held");
      if (variant == 2)
        soft_reset(1, 0, ones, start_edge);
      else
        pulse_resets(0, 1, 0);
      ready_hold = 0;
      if (by_ctrl) begin
        expect_ack_low(1, 60, "ro soft stop with a ro reset in its handshake");
        expect_stop_bit(1, 1'b0, "ro soft stop with a ro reset in its handshake");
        check(irq_model.ro_sets == sets, "bench: ro acknowledge of a cancelled stop");
        expect_register(ADDR_CTRL, "RO_STOP after a ro reset in its handshake");
      end else begin
        wait_ro_ack(1'b1, 60, "ro pin stop with a ro reset in its handshake");
        ro_handshakes++;
        ro_gate = GATE_CLOSED;
        take_stop_bit(1, "ro pin stop with a ro reset in its handshake");
        check(irq_model.ro_sets == sets + 1, "RO_STOPPED not set once after a ro reset in the handshake");
        restart(1, 0, scene);
      end
    end

    // A request that falls before its acknowledge rose completes the stop and sets the bit once.
    note("A request that falls before its acknowledge rose.");
    stop_feed();
    sets = irq_model.hist_sets;
    request_stop(0, 0, request_time, request_edges);
    @(posedge clk_ahb);
    #1;
    ctl_hist_stop_req = 1'b0;
    expect_hist_ack(request_time);
    hist_stopped();
    queue_shot(scene);
    take_stop_bit(0, "hist request that fell before its acknowledge");
    while (ctl_hist_stop_ack !== 1'b0)
      @(posedge clk_ahb);
    hist_gate = GATE_OPEN;
    hold_until = hist_edges + 2;
    expect_stop_bit(0, 1'b0, "after the hist acknowledge fell");
    check(irq_model.hist_sets == sets + 1, "HIST_STOPPED not set once for a request that fell early");

    // The acknowledge must stay high for 4 clk_ro cycles, so the pin is sampled high at least
    // floor(4 * ro_period / ahb_period) times. The beat is released at a clk_ro edge one later in each round,
    // so at 75/50 MHz the acknowledge rises at each of the three phases of clk_ro against clk_ahb.
    start_feed(scene);
    ack_edges = int'($floor(4.0 * ro_period / ahb_period));
    for (int round = 0; round < 6; round++) begin
      hold_stream();
      sets = irq_model.ro_sets;
      request_stop(1, 0, request_time, request_edges);
      ahb_cycles(8);
      #1;
      ctl_ro_stop_req = 1'b0;
      expect_ack_low(1, 8, "bench: ro stop with a beat held");
      ro_gate = GATE_OPENING;
      do
        @(posedge clk_ro);
      while (ro_edges % 6 != round);
      ready_hold = 0;
      wait_ro_ack(1'b1, 40, "ro request that fell before its acknowledge");
      ro_handshakes++;
      take_stop_bit(1, "ro request that fell before its acknowledge");
      wait_ro_ack(1'b0, 40, "ro request that fell before its acknowledge");
      ro_gate = GATE_OPEN;
      check(ro_ack_fall_edge - ro_ack_rise_edge >= ack_edges,
            $sformatf("ctl_ro_stop_ack sampled high at %0d clk_ahb edges after a request that fell early, %0d needed",
                      ro_ack_fall_edge - ro_ack_rise_edge, ack_edges));
      expect_stop_bit(1, 1'b0, "after the ro acknowledge fell");
      check(irq_model.ro_sets == sets + 1, "RO_STOPPED not set once for a request that fell early");
    end

    // Every stop but the one acknowledged inside the AHB reset sets its bit once.
    check(irq_model.hist_sets == hist_handshakes - 1 && irq_model.ro_sets == ro_handshakes,
          $sformatf("HIST_STOPPED set %0d times in %0d hist stops, RO_STOPPED %0d times in %0d ro stops",
                    irq_model.hist_sets, hist_handshakes, irq_model.ro_sets, ro_handshakes));
    $display("STOP BITS hist %0d in %0d stops, ro %0d in %0d stops, %0d and %0d set in a clearing cycle",
             irq_model.hist_sets, hist_handshakes, irq_model.ro_sets, ro_handshakes, irq_model.hist_sets_in_clear,
             irq_model.ro_sets_in_clear);
    settle_frames(2);
    finish_run();
  endtask

  // SHOT OVERRUN
  static function int overruns_of(int length);
    return (length - 1) / 64;
  endfunction

  // Returns 1 ns after the clk_hist edge at which the column count reaches count.
  static task wait_accepted(longint count);
    do begin
      @(posedge clk_hist);
      #1;
    end while (columns_accepted < count);
  endtask

  static function realtime ahb_edge_time(longint number);
    return ahb_last_rise + real'(number - ahb_edges) * ahb_period;
  endfunction

  // Waits until every queued column is taken and the last overrun event has crossed.
  static task overrun_settle();
    wait_columns_sent();
    hist_cycles(2);
    while (irq_model.overrun_in_flight())
      @(posedge clk_ahb);
    ahb_cycles(2);
  endtask

  static task expect_overrun_bit(bit value, string where);
    logic [31:0] data;
    ahb_read(ADDR_IRQ_STATUS, data);
    check(data[4] == value, $sformatf("%s: SHOT_OVERRUN reads %b, %b expected", where, data[4], value));
  endtask

  static task clear_overrun(string where);
    ahb_write(ADDR_IRQ_STATUS, 32'h10);
    expect_overrun_bit(1'b0, {where, ", after the clear"});
  endtask

  // Reads IRQ_STATUS back to back and clears SHOT_OVERRUN whenever it reads 1.
  static task overrun_poller();
    logic [31:0] data;
    while (overrun_polling) begin
      ahb_read(ADDR_IRQ_STATUS, data);
      if (data[4]) begin
        overruns_taken++;
        ahb_write(ADDR_IRQ_STATUS, 32'h10);
      end
    end
    overrun_poller_running = 0;
  endtask

  static task start_poller();
    overrun_polling = 1;
    overrun_poller_running = 1;
    fork
      overrun_poller();
    join_none
    #0;
  endtask

  static task stop_poller();
    overrun_polling = 0;
    while (overrun_poller_running)
      @(posedge clk_ahb);
  endtask

  // A shot of length columns after an empty queue, and a whole shot behind it. Returns the count at which
  // the first overrun column is accepted.
  static task overrun_shot(scr_scene scene, int length, output longint overrun_count);
    wait_columns_sent();
    overrun_count = columns_accepted + 65;
    queue_shot(scene, length);
    queue_shot(scene);
  endtask

  // One clk_hist period to the toggle, then ahb_edges clk_ahb periods, rounded down to 0.1 ns so that the
  // bound is never looser than the sum.
  static function real latency_bound(int ahb_edges);
    return $floor((hist_period + ahb_edges * ahb_period) * 10.0) / 10.0;
  endfunction

  // Reads IRQ_STATUS in every cycle while an overrun column passes, and checks the latency of the bit and of
  // ctl_irq from the clk_hist edge that sampled the column.
  static task timed_overrun(scr_scene scene);
    longint count;
    longint set_edge;
    int first_one;
    realtime latency;
    overrun_shot(scene, 65, count);
    bus_lock();
    bus.delete();
    for (int i = 0; i < 60; i++)
      bus.push_back(transfer(0, ADDR_IRQ_STATUS));
    bus_execute();
    bus_unlock();
    first_one = -1;
    foreach (bus[i])
      if (first_one < 0 && bus[i].read_data[4])
        first_one = i;
    check(first_one > 0, $sformatf("SHOT_OVERRUN first read 1 in read %0d of 60", first_one));
    if (first_one <= 0)
      return;
    check(bus[first_one - 1].address_edge + 1 == bus[first_one].address_edge, "bench: reads not back to back");

    // A read shows the bit as its address edge left it.
    set_edge = bus[first_one].address_edge;
    check(set_edge == overrun_set_edge, $sformatf("SHOT_OVERRUN set at clk_ahb edge %0d, edge %0d expected", set_edge,
                                                  overrun_set_edge));
    latency = ahb_edge_time(set_edge) - overrun_column_time;
    check(latency >= hist_period + 2.0 * ahb_period - 0.001 && latency <= latency_bound(5),
          $sformatf("SHOT_OVERRUN set %0.3f ns after the column's edge, %0.1f ns allowed", latency, latency_bound(5)));
    ahb_cycles(3);
    check(irq_rise_edge == set_edge + 2, $sformatf("ctl_irq sampled high from clk_ahb edge %0d, bit set at edge %0d",
                                                   irq_rise_edge, set_edge));
    latency = ahb_edge_time(irq_rise_edge - 1) - overrun_column_time;
    check(latency <= latency_bound(6), $sformatf("ctl_irq high %0.3f ns after the column's edge, %0.1f ns allowed",
                                                 latency, latency_bound(6)));
    clear_overrun("timed overrun");
    overrun_settle();
  endtask

  // Clears SHOT_OVERRUN in every cycle while a shot of length columns passes. Each event sets the bit in a
  // clearing cycle, so ctl_irq pulses once for it.
  static task overruns_in_clears(scr_scene scene, int length);
    longint count;
    int cycles;
    int pulses;
    int in_clear;
    in_clear = irq_model.overrun_sets_in_clear;
    cycles = int'(real'(length + 70) * hist_period / ahb_period) + 8;
    overrun_shot(scene, length, count);
    bus_lock();
    bus.delete();
    for (int i = 0; i < cycles; i++)
      bus.push_back(transfer(1, ADDR_IRQ_STATUS, 32'h10));
    pulses = 0;
    fork
      bus_execute();
      begin
        bit high;
        high = 0;
        repeat (cycles + 3) begin
          @(posedge clk_ahb);
          if (ctl_irq === 1'b1 && !high)
            pulses++;
          high = (ctl_irq === 1'b1);
        end
      end
    join
    bus_unlock();
    check(irq_model.overrun_sets_in_clear - in_clear == overruns_of(length),
          $sformatf("bench: %0d of %0d overruns met a clear", irq_model.overrun_sets_in_clear - in_clear,
                    overruns_of(length)));
    check(pulses == overruns_of(length),
          $sformatf("%0d ctl_irq pulses under clears in a shot of %0d columns, %0d expected", pulses, length,
                    overruns_of(length)));
    overrun_settle();
    expect_overrun_bit(1'b0, "after the clearing writes");
  endtask

  // A hist reset by pin or by CTRL at a point around an overrun event: 0 before the toggle's edge, 1 in the
  // cycle before the setting clk_ahb edge, 2 after it.
  static task hist_reset_at_overrun(scr_scene scene, bit by_ctrl, int point);
    longint count;
    longint set_edge;
    int lost;
    int ones;
    longint start_edge;
    bit expected;
    lost = irq_model.overruns_lost;
    overrun_shot(scene, 65, count);
    expected = (point == 2);
    if (point == 0) begin
      wait_accepted(count);
      check(overrun_column_edge >= 0, "bench: the overrun column toggled before the hist reset");
      pulse_resets(1, 0, 0);
    end else if (by_ctrl) begin
      // The CTRL write is placed from the column before, so that the soft reset starts right after the edge
      // before the setting edge, or right after the setting edge. The overrun column is on the pins by then.
      wait_accepted(count - 1);
      #0.5;
      set_edge = overrun_edge_at($realtime - 1.5 + 2.0 * hist_period);
      bus_start_edge = set_edge + point - 3;
      soft_reset(0, 0, ones, start_edge);
      check(start_edge == set_edge + point - 2 && overrun_set_edge == set_edge,
            $sformatf("bench: soft hist reset from edge %0d, setting edge %0d, %0d predicted", start_edge,
                      overrun_set_edge, set_edge));
    end else begin
      wait_accepted(count);
      wait (overrun_column_edge < 0);
      set_edge = overrun_set_edge;
      while (ahb_edges < set_edge + point - 2)
        @(posedge clk_ahb);
      #5;
      pulse_resets(1, 0, 0);
    end
    check(irq_model.overruns_lost - lost == !expected, $sformatf("bench: hist reset at point %0d lost %0d events",
                                                                point, irq_model.overruns_lost - lost));
    ahb_cycles(8);
    expect_overrun_bit(expected, $sformatf("hist reset by %s at point %0d of an overrun event",
                                           by_ctrl ? "CTRL" : "pin", point));
    if (expected)
      clear_overrun("hist reset after the setting edge");
    wait_cleared();
    configure(16'd4, TRK_CTRL_RESET);
  endtask

  static task test_shot_overrun();
    scr_scene scene;
    int lengths[6];
    longint count;
    int sets;
    int lost;
    int taken;
    int rises;
    int columns_before;
    int expected;
    int since_first;
    int ones;
    longint start_edge;
    bit outcome_seen[3];
    real offsets[8];
    int lead;                              // columns from the wait's start to the overrun column
    watchdog_us = 400.0;
    min_frames = 4;
    start_up();
    scene = new();
    configure(16'd4, TRK_CTRL_RESET);
    set_irq_enable(5'b10000);
    wait_cleared();
    queue_shot(scene);
    lengths = '{64, 65, 66, 128, 129, 200};

    // Each shot length, followed by a shot with fe_first, with the bit read and cleared after each event.
    note("Shot lengths, each event read and cleared by a poller.");
    start_poller();
    foreach (lengths[i]) begin
      columns_before = overrun_columns;
      sets = irq_model.overrun_sets;
      taken = overruns_taken;
      rises = irq_rises;
      overrun_shot(scene, lengths[i], count);
      overrun_settle();
      ahb_cycles(6);
      check(overrun_columns - columns_before == overruns_of(lengths[i]),
            $sformatf("model: %0d overrun columns in a shot of %0d", overrun_columns - columns_before, lengths[i]));
      check(irq_model.overrun_sets - sets == overruns_of(lengths[i]), "bench: overrun events not all set");
      check(overruns_taken - taken == overruns_of(lengths[i]),
            $sformatf("SHOT_OVERRUN read 1 %0d times in a shot of %0d columns, %0d expected", overruns_taken - taken,
                      lengths[i], overruns_of(lengths[i])));
      check(irq_rises - rises == overruns_of(lengths[i]),
            $sformatf("ctl_irq rose %0d times in a shot of %0d columns, %0d expected", irq_rises - rises, lengths[i],
                      overruns_of(lengths[i])));
    end
    stop_poller();

    // Set and clear in one cycle.
    note("Shot lengths under a write-1 clear in every cycle.");
    for (int i = 1; i < 6; i++)
      overruns_in_clears(scene, lengths[i]);

    // Latency of the bit and of ctl_irq.
    note("Latency of SHOT_OVERRUN and ctl_irq.");
    for (int i = 0; i < 3; i++)
      timed_overrun(scene);

    // Enable and clear rules.
    note("Enable and clear rules of SHOT_OVERRUN.");
    set_irq_enable(5'b01100);
    overrun_shot(scene, 65, count);
    overrun_settle();
    expect_overrun_bit(1'b1, "disabled SHOT_OVERRUN");
    set_irq_enable(5'b00000);
    expect_irq_low(6, "SHOT_OVERRUN disabled");
    set_irq_enable(5'b10000);
    ahb_cycles(1);
    #1;
    check(ctl_irq === 1'b1, "ctl_irq low one cycle after SHOT_OVERRUN was enabled");
    set_irq_enable(5'b00000);
    ahb_cycles(1);
    expect_irq_low(4, "SHOT_OVERRUN disabled again");
    set_irq_enable(5'b10000);
    ahb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFEF);
    expect_overrun_bit(1'b1, "after writing 1 to every other bit");
    ahb_write(ADDR_IRQ_STATUS, 32'h0);
    expect_overrun_bit(1'b1, "after writing 0");
    check(ctl_irq === 1'b1, "ctl_irq low with SHOT_OVERRUN set and enabled");
    clear_overrun("enabled SHOT_OVERRUN");
    expect_irq_low(4, "SHOT_OVERRUN cleared");

    // fe_first lost at random: sent without fe_first, or not sent at all.
    note("Shots that lose fe_first at random.");
    wait_columns_sent();
    start_poller();
    expected = 0;
    since_first = 64;
    columns_before = overrun_columns;
    taken = overruns_taken;
    rises = irq_rises;
    for (int s = 0; s < 36; s++) begin
      int length;
      bit lost_first;
      bit dropped;
      length = ($urandom_range(0, 1) != 0) ? lengths[$urandom_range(0, 5)] : $urandom_range(1, 70);
      lost_first = ($urandom_range(0, 2) == 0);
      dropped = lost_first && ($urandom_range(0, 1) != 0);
      while (columns.size() > 96)
        @(posedge clk_hist);
      for (int c = 0; c < length; c++) begin
        column_item_t item;
        item = scene_column(scene, c, c == 0 && !lost_first);
        if (c == 0 && dropped)
          item.valid = 1'b0;
        columns.push_back(item);
        if (item.valid && item.first) begin
          since_first = 1;
        end else if (item.valid) begin
          since_first++;
          if (since_first % 64 == 1)
            expected++;
        end
      end
      scene.drift(10);
    end
    queue_shot(scene);
    overrun_settle();
    ahb_cycles(6);
    stop_poller();
    check(overrun_columns - columns_before == expected, $sformatf("model: %0d overrun columns, %0d expected",
                                                                  overrun_columns - columns_before, expected));
    check(overruns_taken - taken == expected,
          $sformatf("SHOT_OVERRUN read 1 %0d times in shots losing fe_first, %0d expected", overruns_taken - taken,
                    expected));
    check(irq_rises - rises == expected, $sformatf("ctl_irq rose %0d times in shots losing fe_first, %0d expected",
                                                   irq_rises - rises, expected));
    check(expected >= 4, $sformatf("bench: only %0d overruns in shots losing fe_first", expected));

    // Stops: an overrun column just before the request, then columns after the restart that would continue the
    // shot, and junk while the stop is seen.
    note("Overrun columns before a hist stop, and restarts after column 63.");
    for (int i = 0; i < 4; i++) begin
      bit by_ctrl;
      int length;
      by_ctrl = i % 2;
      length = (i < 2) ? 65 + 64 * i : 64;
      sets = irq_model.overrun_sets;
      closing_junk = 1;
      junk_first = (i != 3);
      wait_columns_sent();
      queue_shot(scene, length);
      hist_stop(by_ctrl);
      stop_hist_clock();
      ahb_cycles(6);
      check(irq_model.overrun_sets - sets == overruns_of(length), "bench: overrun before a stop not set");
      expect_overrun_bit(length > 64, $sformatf("shot of %0d columns ending at a hist stop", length));
      if (length > 64) begin
        check(ctl_irq === 1'b1, "ctl_irq low after an overrun before a hist stop");
        clear_overrun("overrun before a hist stop");
      end
      wait_us(0.3);
      for (int c = length; c < length + 70; c++)
        columns.push_back(scene_column(scene, c, 0));
      queue_shot(scene);
      hist_restart(by_ctrl, 0);
      overrun_settle();
      check(irq_model.overrun_sets == sets + overruns_of(length), "model: columns after a restart set SHOT_OVERRUN");
      expect_overrun_bit(1'b0, "after a restart");
    end
    closing_junk = 0;

    // clk_ro stopped, then ro resets by pin and by CTRL around events.
    note("clk_ro stopped and ro resets around overrun events.");
    ro_stop(0);
    stop_ro_clock();
    sets = irq_model.overrun_sets;
    overrun_shot(scene, 129, count);
    overrun_settle();
    check(irq_model.overrun_sets - sets == 2, "bench: overruns with clk_ro stopped not set");
    expect_overrun_bit(1'b1, "overruns with clk_ro stopped");
    clear_overrun("overruns with clk_ro stopped");
    ro_restart(0);
    for (int i = 0; i < 4; i++) begin
      sets = irq_model.overrun_sets;
      overrun_shot(scene, 65, count);
      wait_accepted(count - 2 + 2 * i);
      #(random_phase(hist_period));
      if (i == 3)
        soft_reset(1, 0, ones, start_edge);
      else
        pulse_resets(0, 1, 0);
      overrun_settle();
      check(irq_model.overrun_sets - sets == 1, "bench: overrun around a ro reset not set");
      expect_overrun_bit(1'b1, "overrun around a ro reset");
      clear_overrun("overrun around a ro reset");
    end

    // hist resets around events, by pin and by CTRL.
    note("hist resets around overrun events.");
    for (int point = 0; point < 3; point++)
      hist_reset_at_overrun(scene, 0, point);
    for (int point = 1; point < 3; point++)
      hist_reset_at_overrun(scene, 1, point);

    // A hist reset with no event in flight, the toggle at 1 and the bit clear, then the toggle at 0 and the bit
    // set. Columns without fe_first during the memory clear are discarded.
    note("hist resets with no event in flight.");
    for (int toggle = 1; toggle >= 0; toggle--) begin
      sets = irq_model.overrun_sets;
      overrun_shot(scene, 65 + 64 * (1 - toggle), count);
      overrun_settle();
      check(sb.newest().model.overruns % 2 == toggle, $sformatf("bench: toggle not at %0d", toggle));
      if (toggle)
        clear_overrun("before a hist reset");
      pulse_resets(1, 0, 0);
      for (int c = 0; c < 1100; c++)
        columns.push_back(scene_column(scene, c, 0));
      ahb_cycles(10);
      expect_overrun_bit(!toggle, $sformatf("hist reset with the toggle at %0d", toggle));
      check(ctl_irq === !toggle, $sformatf("ctl_irq %b after a hist reset with the toggle at %0d", ctl_irq, toggle));
      wait_columns_sent();
      check(clear_edges >= CLEAR_CYCLES, "bench: columns without fe_first did not outlast the memory clear");
      expect_overrun_bit(!toggle, "after columns without fe_first");
      if (!toggle)
        clear_overrun("set before a hist reset");
      configure(16'd4, TRK_CTRL_RESET);
      check(irq_model.overrun_sets == sets + 2 - toggle, "model: discarded columns set SHOT_OVERRUN");
    end

    // AHB resets at points around an event. Bit and enable are cleared, and the event is set before the
    // reset, lost in it, or set from the third clk_ahb edge after the release. The reset starts at each offset
    // from the overrun column's edge, in clk_ahb periods.
    note("AHB resets around overrun events.");
    outcome_seen = '{0, 0, 0};
    offsets = '{-10.0, -7.5, -4.5, -2.0, 0.0, 1.5, 5.0, 6.5};
    foreach (offsets[i])
      offsets[i] *= ahb_period;

    // The wait starts from an earlier column when the earliest offset reaches back beyond 24 columns.
    lead = 24;
    if (lead * hist_period - 1.0 + offsets[0] < 0.0)
      lead = int'($ceil((1.0 - offsets[0]) / hist_period));
    for (int i = 0; i < 8; i++) begin
      sets = irq_model.overrun_sets;
      lost = irq_model.overruns_lost;
      overrun_shot(scene, 65, count);
      wait_accepted(count - lead);
      #(lead * hist_period - 1.0 + offsets[i]);
      pulse_ahb_reset();
      set_irq_enable(5'b10000);
      overrun_settle();
      check(irq_model.overrun_sets + irq_model.overruns_lost - sets - lost == 1, "bench: overrun event not taken");
      if (irq_model.overruns_lost != lost) begin
        outcome_seen[1] = 1;
        expect_overrun_bit(1'b0, $sformatf("overrun lost in an AHB reset at %0.0f ns", offsets[i]));
      end else if (irq_model.overrun) begin
        outcome_seen[2] = 1;
        expect_overrun_bit(1'b1, $sformatf("overrun after an AHB reset at %0.0f ns", offsets[i]));
        clear_overrun("overrun after an AHB reset");
      end else begin
        outcome_seen[0] = 1;
        expect_overrun_bit(1'b0, $sformatf("overrun before an AHB reset at %0.0f ns", offsets[i]));
      end
    end
    check(outcome_seen[0] && outcome_seen[1] && outcome_seen[2],
          $sformatf("bench: AHB reset outcomes seen before %b, within %b, after %b", outcome_seen[0],
                    outcome_seen[1], outcome_seen[2]));

    check(irq_model.overrun_sets + irq_model.overruns_lost == overrun_columns,
          $sformatf("bench: %0d overrun columns, %0d events set and %0d lost", overrun_columns,
                    irq_model.overrun_sets, irq_model.overruns_lost));
    $display("SHOT_OVERRUN %0d overrun columns, %0d set (%0d in a clearing cycle), %0d lost to resets",
             overrun_columns, irq_model.overrun_sets, irq_model.overrun_sets_in_clear, irq_model.overruns_lost);
    run_shots(scene, 12, 10);
    next_frame_fed(scene);
    finish_run();
  endtask
