  // Asynchronous pin changes are kept off the clocks' rising edges, so that the bench knows
  // which edge first sees them.
  static task nudge();
    repeat (8)
      if (near_rise(hist_last_rise, hist_period, hist_running) || near_rise(ro_last_rise, ro_period, ro_running) ||
          near_rise(ahb_last_rise, ahb_period, 1'b1))
        #0.4;
  endtask

  static task hist_cycles(int count);
    repeat (count) @(posedge clk_hist);
  endtask

  static task ahb_cycles(int count);
    repeat (count) @(posedge clk_ahb);
  endtask

  static task stop_hist_clock();
    hist_running = 0;
    wait (hist_idle);
  endtask

  static task start_hist_clock();
    hist_running = 1;
    wait (!hist_idle);
  endtask

  static task stop_ro_clock();
    ro_running = 0;
    wait (ro_idle);
  endtask

  static task start_ro_clock();
    ro_running = 1;
    wait (!ro_idle);
  endtask

  static task bus_lock();
    while (bus_busy)
      @(posedge clk_ahb);
    bus_busy = 1;
  endtask

  static task bus_unlock();
    bus_busy = 0;
  endtask

  static task drive_address(int index);
    if (index < bus.size()) begin
      ahb_hsel = bus[index].select;
      ahb_haddr = bus[index].address;
      ahb_htrans = bus[index].trans;
      ahb_hwrite = bus[index].write;
      ahb_hsize = bus[index].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'd2;
    end
  endtask

  // Runs bus[] back to back, each address phase in the data phase of the one before.
  static task bus_run();
    int issue;
    int data_index;
    bit error_seen;
    bit ready;
    bit foreign_done;
    issue = 0;
    foreign_done = 0;
    data_index = -1;
    error_seen = 0;
    if (bus_start_edge > 0) begin
      if (ahb_edges >= bus_start_edge)
        fail($sformatf("bench: address phase wanted at clk_ahb edge %0d, now %0d", bus_start_edge, ahb_edges));
      while (ahb_edges < bus_start_edge - 1)
        @(posedge clk_ahb);
      bus_start_edge = 0;
    end else begin
      @(posedge clk_ahb);
    end
    #1;
    drive_address(0);
    while (issue < bus.size() || data_index >= 0) begin
      @(posedge clk_ahb);
      ready = ahb_hready;
      if (data_index >= 0) begin
        if (bus[data_index].foreign_waits >= 0) begin
          if (ahb_hresp !== 1'b0)
            fail("hresp is not OKAY during another subordinate's data phase");
          if (ready) begin
            bus[data_index].done_time = $realtime;
            bus[data_index].done_hist_edges = hist_edges_now();
            foreign_done = 1;
          end
        end else if (!bus[data_index].select || bus[data_index].trans[1] == 1'b0) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("idle or unselected transfer at %h got hreadyout %b hresp %b", bus[data_index].address,
                           ahb_hreadyout, ahb_hresp));
          bus[data_index].done_time = $realtime;
          bus[data_index].done_hist_edges = hist_edges_now();
        end else if (ahb_hreadyout !== 1'b1) begin
          if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
            fail($sformatf("access to %h got a wait state (hreadyout %b hresp %b)", bus[data_index].address,
                           ahb_hreadyout, ahb_hresp));
          else if (error_seen)
            fail($sformatf("ERROR response to %h lasts more than two cycles", bus[data_index].address));
          error_seen = 1;
        end else begin
          if (ahb_hresp === 1'b1 && !error_seen)
            fail($sformatf("ERROR response to %h without its first cycle", bus[data_index].address));
          if (ahb_hresp !== 1'b1 && error_seen)
            fail($sformatf("response to %h ends OKAY after an ERROR first cycle", bus[data_index].address));
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
            fail($sformatf("hresp is unknown for %h", bus[data_index].address));
          bus[data_index].error = (ahb_hresp === 1'b1);
          bus[data_index].read_data = ahb_hrdata;
          bus[data_index].done_time = $realtime;
          bus[data_index].done_hist_edges = hist_edges_now();
          if (!bus[data_index].write && !bus[data_index].error && $isunknown(ahb_hrdata))
            fail($sformatf("read of %h returns unknown bits %h", bus[data_index].address, ahb_hrdata));
          error_seen = 0;
        end
      end
      if (ready) begin
        if (issue < bus.size()) begin
          bus[issue].address_edge = ahb_edges;
          data_index = issue;
          issue++;
        end else begin
          data_index = -1;
        end
      end
      #1;
      if (foreign_done) begin
        foreign_phase = 0;
        foreign_done = 0;
      end
      if (data_index >= 0 && ready) begin
        ahb_hwdata = bus[data_index].write ? bus[data_index].data : 32'($urandom);
        if (bus[data_index].foreign_waits >= 0) begin
          foreign_phase = 1;
          foreign_wait = bus[data_index].foreign_waits;
        end
      end else if (data_index >= 0 && bus[data_index].foreign_waits >= 0 && foreign_wait > 0) begin
        foreign_wait--;
      end
      if (ready)
        drive_address(issue);
    end
    drive_address(bus.size());
  endtask

  static task bus_execute();
    bus_go = 1;
    wait (!bus_go);
  endtask

  static task bus_one(transfer_t item, output transfer_t result);
    bus_lock();
    bus.delete();
    bus.push_back(item);
    bus_execute();
    result = bus[0];
    bus_unlock();
  endtask

  // Register access with the response that the bench expects: 0 OKAY, 1 ERROR, 2 either.
  static task ahb_write(logic [11:0] address, logic [31:0] data, int expect_error = 0);
    transfer_t result;
    bus_one(transfer(1, address, data), result);
    if (expect_error != 2)
      check(result.error == expect_error, $sformatf("write of %h to %h got %s", data, address,
                                                    result.error ? "ERROR" : "OKAY"));
    if (!result.error)
      regs.write(address, data);
  endtask

  static task ahb_read(logic [11:0] address, output logic [31:0] data, input int expect_error = 0);
    transfer_t result;
    bus_one(transfer(0, address), result);
    if (expect_error != 2)
      check(result.error == expect_error, $sformatf("read of %h got %s", address, result.error ? "ERROR" : "OKAY"));
    data = result.read_data;
  endtask

  // Reads a register and compares the bits that software alone decides.
  static task expect_register(logic [11:0] address, string where = "");
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    ahb_read(address, data);
    regs.expect_read(address, expected, mask);
    check((data & mask) == (expected & mask), $sformatf("%s register %h reads %h, expected %h under mask %h", where,
                                                       address, data, expected, mask));
    if (address == ADDR_STATUS) begin
      status_seen(data);
      check_status_flags(data, where);
    end
  endtask

  // Acknowledge and reset flags are compared only where the bench knows them to be settled.
  static task check_status_flags(logic [31:0] data, string where);
    real settle;
    settle = FLAG_SETTLE_CYCLES * ahb_period;
    bool_expect(data[0], hist_gate == GATE_CLOSED, hist_gate == GATE_OPEN && !ctl_hist_stop_req && !regs.hist_stop,
                {where, ": STATUS.HIST_STOP_ACK"});
    bool_expect(data[1], ro_gate == GATE_CLOSED, ro_gate == GATE_OPEN && !ctl_ro_stop_req && !regs.ro_stop,
                {where, ": STATUS.RO_STOP_ACK"});
    bool_expect(data[2], 1'b0, !hist_reset_sure && !hist_reset_unsure && $realtime - hist_release_time > settle,
                {where, ": STATUS.HIST_IN_RESET"});
    bool_expect(data[3], 1'b0, rst_ro_n === 1'b1 && $realtime - ro_release_time > settle, {where, ": STATUS.RO_IN_RESET"});
  endtask

  static task bool_expect(bit seen, bit must_be_one, bit must_be_zero, string what);
    if (must_be_one)
      check(seen, {what, " reads 0"});
    else if (must_be_zero)
      check(!seen, {what, " reads 1"});
  endtask

  static task check_registers(string where);
    expect_register(ADDR_ID, where);
    expect_register(ADDR_CTRL, where);
    expect_register(ADDR_STATUS, where);
    expect_register(ADDR_IRQ_ENABLE, where);
    expect_register(ADDR_FRAME_SHOTS, where);
    expect_register(ADDR_TRK_CTRL, where);
    expect_register(ADDR_COMMIT, where);
    expect_register(12'h014, where);
    expect_register(12'h02C, where);
  endtask

  // One shot of length columns; gap_percent of the cycles carry no column.
  static task queue_shot(scr_scene scene, int length = 64, int gap_percent = 0);
    for (int c = 0; c < length; c++) begin
      while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
        columns.push_back(idle_column());
      columns.push_back(scene_column(scene, c, c == 0));
    end
  endtask

  static task queue_idle(int count);
    repeat (count) columns.push_back(idle_column());
  endtask

  // Feeds shots as the queue drains, so that traffic is sustained with a column every cycle.
  static task run_shots(scr_scene scene, int shots, int drift_percent = 10, int length = 64,
                           int gap_percent = 0);
    for (int s = 0; s < shots; s++) begin
      while (columns.size() > 96)
        @(posedge clk_hist);
      queue_shot(scene, length, gap_percent);
      if (drift_percent > 0)
        scene.drift(drift_percent);
    end
  endtask

  static task wait_columns_sent();
    while (columns.size() != 0)
      @(posedge clk_hist);
    @(posedge clk_hist);
    #2;
  endtask

  static task wait_cleared();
    while (hist_reset_sure || hist_reset_unsure || clear_edges < CLEAR_CYCLES)
      @(posedge clk_hist);
  endtask

  // Waits for beat index of a frame in flight to be taken.
  static task wait_beat(int index);
    realtime deadline;
    deadline = $realtime + 400000.0;
    while (!(sb.in_frame && sb.beat_index == index + 1) && $realtime < deadline)
      @(posedge clk_ro);
    check(sb.in_frame && sb.beat_index == index + 1, $sformatf("beat %0d of a frame never left", index));
  endtask

  static task wait_frames(int count, real limit_us = 2000.0);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (frames_seen < count) begin
      @(posedge clk_ahb);
      if ($realtime > deadline) begin
        fail($sformatf("%0d frames expected, %0d arrived", count, frames_seen));
        return;
      end
    end
  endtask

  static task wait_stream_idle();
    realtime deadline;
    deadline = $realtime + 60000.0;
    while (sb.in_frame && $realtime < deadline)
      @(posedge clk_ahb);
    check(!sb.in_frame, "stream still inside a frame at the end of the run");
  endtask

  static task hist_reset_begin();
    sb.hist_reset();
    regs.hist_reset();
    if (overrun_column_edge >= 0)
      irq_model.overruns_lost++;
    overrun_column_edge = -1;
    irq_model.hist_reset(ahb_edges);
    hist_reset_sure = 1;
    clear_edges = 0;
    seen_first = 0;
    hist_gate = ctl_hist_stop_req ? GATE_CLOSING : GATE_OPEN;
  endtask

  static task hist_reset_end();
    hist_reset_sure = 0;
    hist_release_time = $realtime;
  endtask

  static task ro_reset_begin();
    sb.ro_reset();
    regs.ro_reset();
    stalled = 0;
    ro_gate = ctl_ro_stop_req ? GATE_CLOSING : GATE_OPEN;
  endtask

  // Pulses the chosen reset pins together, each for length ns.
  static task pulse_resets(bit hist, bit ro, bit ahb, real length = reset_ns);
    note($sformatf("reset pulse hist %b ro %b ahb %b for %0.1f ns", hist, ro, ahb, length));
    nudge();
    if (hist) begin
      rst_hist_n = 1'b0;
      hist_reset_begin();
    end
    if (ro) begin
      rst_ro_n = 1'b0;
      ro_reset_begin();
    end
    if (ahb) begin
      ahb_hresetn = 1'b0;
      regs.ahb_reset();
    end
    #(length);
    nudge();
    if (hist) begin
      rst_hist_n = 1'b1;
      hist_rise_ahb_edge = ahb_edges;
      hist_reset_end();
    end
    if (ro) begin
      rst_ro_n = 1'b1;
      ro_release_time = $realtime;
    end
    if (ahb)
      ahb_hresetn = 1'b1;
  endtask

  // A soft reset starts at the edge that ends the CTRL write and runs for 4 clk_ahb cycles. Reads of
  // CTRL follow back to back. Column acceptance is left undetermined from that edge until the domain
  // has surely left reset. An AHB reset can be pulsed 3 ns after the starting edge.
  static task soft_reset(bit ro, int polls, output int ones, output longint start_edge, input bit ahb_reset = 0);
    bus_lock();
    bus.delete();
    bus.push_back(transfer(1, ADDR_CTRL, {26'd0, ro, !ro, 2'b00, regs.ro_stop, regs.hist_stop}));
    for (int i = 0; i < polls; i++)
      bus.push_back(transfer(0, ADDR_CTRL));
    if (!ro)
      hist_blank = 1;
    if (ro)
      stall_exempt_until = 64'h7FFF_FFFF_FFFF_FFFF;
    fork
      bus_execute();
      begin
        do begin
          @(posedge clk_ahb);
          #0.5;
        end while (bus[0].done_time == 0);
        start_edge = ahb_edges;
        if (!ro) begin
          hist_reset_unsure = 1;
          hist_reset_begin();
          hist_reset_sure = 0;
        end else begin
          ro_release_time = $realtime + 1.0e9;
          ro_reset_begin();
        end
        if (ahb_reset) begin
          #2.5;
          pulse_resets(0, 0, 1);
        end
      end
    join
    check(!bus[0].error, "soft reset write got ERROR");
    ones = 0;
    for (int i = 1; i <= polls; i++)
      ones += bus[i].read_data[ro ? 5 : 4];
    bus_unlock();
    if (ro)
      stall_exempt_until = ro_edges + 12;
    fork
      begin
        while (ahb_edges < start_edge + 6)
          @(posedge clk_ahb);
        if (!ro) begin
          hist_reset_unsure = 0;
          hist_blank = 0;
          hist_release_time = $realtime;
        end else begin
          ro_release_time = $realtime;
        end
      end
    join_none
  endtask

  // Sets one soft stop bit and keeps the other, so that concurrent users of CTRL never undo each other.
  static task set_soft_stop(bit ro_bit, bit value, output realtime effect_time, output longint effect_edges);
    transfer_t result;
    logic [31:0] word;
    bus_lock();
    word = {30'd0, ro_bit ? value : regs.ro_stop, ro_bit ? regs.hist_stop : value};
    bus.delete();
    bus.push_back(transfer(1, ADDR_CTRL, word));
    bus_execute();
    result = bus[0];
    check(!result.error, "CTRL write got ERROR");
    if (!result.error)
      regs.write(ADDR_CTRL, word);
    bus_unlock();
    effect_time = result.done_time;
    effect_edges = result.done_hist_edges;
  endtask

  static task expect_hist_ack(realtime request_time);
    realtime deadline;
    realtime risen;
    deadline = request_time + ACK_CYCLES * hist_period;
    while ($realtime <= deadline && ctl_hist_stop_ack !== 1'b1)
      @(posedge clk_ahb);
    while (ctl_hist_stop_ack !== 1'b1 && $realtime < deadline + 20000.0)
      @(posedge clk_ahb);
    risen = $realtime;
    check(risen <= deadline + ahb_period, $sformatf("ctl_hist_stop_ack seen high %0.1f clk_hist cycles after the request, %0d allowed",
                                                   (risen - request_time) / hist_period, ACK_CYCLES));
  endtask

  // Stops clk_hist between sweeps by the pin or by CTRL.
  // With a lag of 0 or more, the pin rises that many clk_hist edges after the columns are sent, just
  // after an edge, so the edge that samples it does not depend on the phase of clk_ahb.
  static task hist_stop(bit by_ctrl, int lag = -1);
    realtime request_time;
    longint request_edges;
    note($sformatf("hist stop by %s", by_ctrl ? "CTRL" : "pin"));
    wait_columns_sent();
    hist_gate = GATE_CLOSING;
    if (by_ctrl) begin
      set_soft_stop(0, 1'b1, request_time, request_edges);
    end else begin
      if (lag >= 0) begin
        hist_cycles(lag);
        #1;
        nudge();
      end else begin
        @(posedge clk_ahb);
        #1;
      end
      ctl_hist_stop_req = 1'b1;
      request_time = $realtime;
      request_edges = hist_edges_now();
    end
    hist_closing_edge = request_edges;
    if (closing_junk) begin
      quiet_until = request_edges + RESTART_EDGE;
      hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    hist_request_time = request_time;
    expect_hist_ack(request_time);
    hist_handshakes++;
    hist_gate = GATE_CLOSED;
    seen_first = 0;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    sb.drain();
  endtask

  // Restarts with the first column of the next sweep at the sixth clk_hist edge after the request falls.
  static task hist_restart(bit by_ctrl, bit check_bound = 1);
    realtime fall_time;
    longint fall_edges;
    int waited;
    note($sformatf("hist restart by %s", by_ctrl ? "CTRL" : "pin"));
    if (!hist_running)
      start_hist_clock();
    junk_first = 0;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    hist_cycles(2);
    if (by_ctrl) begin
      set_soft_stop(0, 1'b0, fall_time, fall_edges);
      hist_opening_edge = fall_edges;
    end else begin
      @(posedge clk_ahb);
      #1;
      nudge();
      ctl_hist_stop_req = 1'b0;
      hist_opening_edge = hist_edges_now();
    end
    hist_gate = GATE_OPENING;
    hold_until = hist_opening_edge + RESTART_EDGE;
    if (check_bound)
      restart_edge = hist_opening_edge + RESTART_EDGE;
    waited = 0;
    while (ctl_hist_stop_ack !== 1'b0 && waited < 40) begin
      @(posedge clk_ahb);
      waited++;
    end
    check(ctl_hist_stop_ack === 1'b0, "ctl_hist_stop_ack did not fall after the request fell");
  endtask

  static task ro_stop(bit by_ctrl);
    realtime request_time;
    longint request_edges;
    longint slots;
    note($sformatf("ro stop by %s", by_ctrl ? "CTRL" : "pin"));
    ro_gate = GATE_CLOSING;
    if (by_ctrl) begin
      set_soft_stop(1, 1'b1, request_time, request_edges);
    end else begin
      @(posedge clk_ahb);
      #1;
      ctl_ro_stop_req = 1'b1;
    end
    slots = ro_ready_edges;
    while (ctl_ro_stop_ack !== 1'b1) begin
      @(posedge clk_ahb);
      if (ro_ready_edges - slots > RO_ACK_SLOTS) begin
        fail("ctl_ro_stop_ack did not rise");
        break;
      end
    end
    ro_handshakes++;
    ro_gate = GATE_CLOSED;
  endtask

  static task ro_restart(bit by_ctrl);
    realtime fall_time;
    longint fall_edges;
    int waited;
    if (!ro_running)
      start_ro_clock();
    @(posedge clk_ro);
    ro_gate = GATE_OPENING;
    if (by_ctrl) begin
      set_soft_stop(1, 1'b0, fall_time, fall_edges);
    end else begin
      @(posedge clk_ahb);
      #1;
      ctl_ro_stop_req = 1'b0;
    end
    waited = 0;
    while (ctl_ro_stop_ack !== 1'b0 && waited < 40) begin
      @(posedge clk_ahb);
      waited++;
    end
    check(ctl_ro_stop_ack === 1'b0, "ctl_ro_stop_ack did not fall after the request fell");
    ro_gate = GATE_OPEN;
  endtask

  // CONFIGURATION
  static task status_seen(logic [31:0] status);
    if (!status[4] && status[15:8] == regs.generation[7:0] && sb != null)
      sb.generation_taken(regs.generation);
  endtask

  static task wait_commit_taken(real limit_us = 400.0);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      ahb_cycles(4);
      ahb_read(ADDR_STATUS, status);
      status_seen(status);
      check(status[15:8] == regs.generation[7:0], $sformatf("STATUS GEN %0d, expected %0d", status[15:8],
                                                             regs.generation[7:0]));
    end while (status[4] && $realtime < deadline);
    check(!status[4], "commit still pending");
  endtask

  // Commit, with the response expected: 0 OKAY, 1 ERROR, 2 either.
  static task commit(int expect_error = 0, output bit accepted);
    transfer_t result;
    bus_one(transfer(1, ADDR_COMMIT, $urandom), result);
    if (expect_error != 2)
      check(result.error == expect_error, $sformatf("COMMIT got %s", result.error ? "ERROR" : "OKAY"));
    accepted = !result.error;
    if (accepted) begin
      regs.write(ADDR_COMMIT, 0);
      sb.commit(regs.generation, regs.committed[regs.generation]);
    end
  endtask

  static task configure(logic [15:0] frame_shots, logic [31:0] trk_ctrl);
    bit accepted;
    wait_commit_taken();
    ahb_write(ADDR_FRAME_SHOTS, {16'($urandom), frame_shots});
    ahb_write(ADDR_TRK_CTRL, trk_ctrl);
    commit(0, accepted);
  endtask

  // START
  static task start_up();
    real hist_hold;
    real ro_hold;
    real ahb_hold;
    logic [31:0] id;
    bit bus_scramble;
    hist_hold = reset_ns + real'($urandom_range(0, int'(2.0 * ahb_period)));
    ro_hold = reset_ns + real'($urandom_range(0, int'(2.0 * ahb_period)));
    ahb_hold = reset_ns + real'($urandom_range(0, int'(2.0 * ahb_period)));
    // Inputs toggle at random while the resets are asserted, and are quiet two cycles before each release.
    scramble = 1;
    bus_scramble = 1;
    fork
      begin
        #(hist_hold - 2.0 * hist_period);
        scramble = 0;
        #(2.0 * hist_period);
        nudge();
        rst_hist_n = 1'b1;
        hist_rise_ahb_edge = ahb_edges;
        hist_reset_end();
      end
      begin
        #(ro_hold);
        nudge();
        rst_ro_n = 1'b1;
        ro_release_time = $realtime;
      end
      begin
        while (bus_scramble) begin
          @(posedge clk_ahb);
          #1;
          if (bus_scramble) begin
            ahb_hsel = 1'($urandom);
            ahb_haddr = 12'($urandom);
            ahb_htrans = 2'($urandom);
            ahb_hwrite = 1'($urandom);
            ahb_hsize = 3'($urandom);
            ahb_hwdata = $urandom;
          end
        end
      end
      begin
        #(ahb_hold - 2.0 * ahb_period);
        bus_scramble = 0;
        drive_address(bus.size());
        #(2.0 * ahb_period);
        nudge();
        ahb_hresetn = 1'b1;
      end
    join
    stream_on = 1;
    ahb_cycles(3);
    regs = new(6);
    ahb_read(ADDR_ID, id);
    window_rows = id[7:0];
    check(id[31:8] == {16'h5343, VERSION} && window_rows >= 4 && window_rows <= 8, $sformatf("ID reads %h", id));
    if (window_rows < 4 || window_rows > 8)
      window_rows = 6;
    regs = new(window_rows);
    sb = new(window_rows);
    ahb_cycles(4);
    check_registers("after reset");
    check_irq(4'b0000, "after reset");
  endtask

  // SHOT_OVERRUN is compared with the interrupt model, the other bits with expected.
  static task check_irq(logic [3:0] expected, string where);
    logic [31:0] status;
    logic [31:0] enable;
    ahb_read(ADDR_IRQ_STATUS, status);
    ahb_read(ADDR_IRQ_ENABLE, enable);
    check(status[3:0] == expected && status[4] == irq_model.overrun && status[31:5] == 0,
          $sformatf("%s IRQ_STATUS %h, expected %b with SHOT_OVERRUN %b", where, status, expected,
                    irq_model.overrun));
    ahb_cycles(2);
    check(ctl_irq === |(status[4:0] & enable[4:0]), $sformatf("%s ctl_irq %b with status %b enable %b", where,
                                                              ctl_irq, status[4:0], enable[4:0]));
  endtask

  // STOP INTERRUPTS
  static task set_irq_enable(logic [4:0] bits);
    ahb_write(ADDR_IRQ_ENABLE, {27'd0, bits});
  endtask

  static function string stop_bit_name(bit ro);
    if (ro)
      return "RO_STOPPED";
    return "HIST_STOPPED";
  endfunction

  static task expect_stop_bit(bit ro, bit value, string where);
    logic [31:0] data;
    ahb_read(ADDR_IRQ_STATUS, data);
    check(data[ro ? 3 : 2] == value, $sformatf("%s: %s reads %b", where, stop_bit_name(ro), data[ro ? 3 : 2]));
  endtask

  // Reads the stop bit after its acknowledge and clears it, so that another set before the next stop shows.
  static task take_stop_bit(bit ro, string where);
    ahb_cycles(2);
    expect_stop_bit(ro, 1'b1, where);
    ahb_write(ADDR_IRQ_STATUS, ro ? 32'h8 : 32'h4);
    expect_stop_bit(ro, 1'b0, {where, ", after the clear"});
  endtask

  static task expect_irq_low(int cycles, string where);
    repeat (cycles) begin
      @(posedge clk_ahb);
      check(ctl_irq === 1'b0, {where, ": ctl_irq high"});
    end
  endtask

  static task expect_ack_low(bit ro, int cycles, string where);
    repeat (cycles) begin
      @(posedge clk_ahb);
      check((ro ? ctl_ro_stop_ack : ctl_hist_stop_ack) === 1'b0, {where, ": the stop acknowledge rose"});
    end
  endtask

  static task wait_ro_ack(bit value, int limit, string where);
    int waited;
    waited = 0;
    while (ctl_ro_stop_ack !== value && waited < limit) begin
      @(posedge clk_ahb);
      waited++;
    end
    check(ctl_ro_stop_ack === value, $sformatf("%s: ctl_ro_stop_ack not %b after %0d clk_ahb cycles", where, value,
                                               limit));
  endtask

  // Holds ro_tready low once a beat of a frame waits on the stream, so that a ro stop cannot complete.
  static task hold_stream();
    while (!sb.in_frame)
      @(posedge clk_ro);
    ready_hold = 1;
    do
      @(posedge clk_ro);
    while (ro_tvalid !== 1'b1);
  endtask
