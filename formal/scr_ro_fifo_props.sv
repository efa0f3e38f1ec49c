// Link protocol of the readout FIFO under free clocks, resets, stops and synchronizer resolution.
module scr_ro_fifo_props #(
  parameter int LINK_ROUNDS = 9,
  parameter int DOMAIN_LINK_ROUNDS = 12,
  parameter int WINDOW_EDGES = 2,
  parameter int RESET_EDGES = 2
) (
  input logic        write_clk,
  input logic        read_clk,
  input logic        write_reset_request_n,  // hist reset request, ahead of both synchronizers
  input logic        read_reset_request_n,   // ro reset request
  input logic        write_rst_n,
  input logic        read_rst_n,
  input logic        read_rst_write_n,       // ro reset, released in write_clk
  input logic        write_rst_read_n,       // hist reset, released in read_clk
  input logic        push_valid,
  input logic [63:0] push_data,
  input logic        push_sof,
  input logic        push_last,
  input logic        pop
);

  (* gclk *) logic global_clock;

  (* anyseq *) logic       mark;          // the pushed word is the watched one
  (* anyseq *) logic       long_gap;      // more than the resolution window passes after this step
  (* anyseq *) logic       write_stop;    // root gate of clk_hist closed
  (* anyseq *) logic       read_stop;     // root gate of clk_ro closed

  logic        write_hold;
  logic        read_hold;
  logic        push_ready;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic        pop_sof;
  logic        pop_last;
  logic        read_flush;

  scr_ro_fifo u_fifo (
    .write_clk        (write_clk),
    .write_rst_n      (write_rst_n),
    .read_rst_write_n (read_rst_write_n),
    .write_hold       (write_hold),
    .push_valid       (push_valid),
    .push_data        ({push_data[63:1], mark}),
    .push_sof         (push_sof),
    .push_last        (push_last),
    .push_ready       (push_ready),
    .read_clk         (read_clk),
    .read_rst_n       (read_rst_n),
    .write_rst_read_n (write_rst_read_n),
    .read_hold        (read_hold),
    .pop              (pop),
    .pop_valid        (pop_valid),
    .pop_data         (pop_data),
    .pop_sof          (pop_sof),
    .pop_last         (pop_last),
    .read_flush       (read_flush),
    .scan_mode        (1'b0)
  );

  // STORED WORDS
  // Mark and start-of-frame bits of each word register, for the rules on entries.
  logic [15:0] stored_mark;
  logic [15:0] stored_sof;

  for (genvar k = 0; k < 16; k++) begin : g_stored
    assign stored_mark[k] = u_fifo.memory[k].word[0];
    assign stored_sof[k] = u_fifo.memory[k].word[64];
  end

  // PREVIOUS GLOBAL STEP
  logic       first_step = 1'b1;
  logic       write_clk_past;
  logic       read_clk_past;
  logic       write_request_past;
  logic       read_request_past;
  logic       write_rst_n_past;
  logic       read_rst_n_past;
  logic       read_rst_write_n_past;
  logic       write_rst_read_n_past;
  logic       push_valid_past;
  logic       push_ready_past;
  logic       push_sof_past;
  logic       mark_past;
  logic [3:0] write_slot_past;
  logic       pop_past;
  logic       pop_valid_past;
  logic       pop_mark_past;
  logic       pop_sof_past;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
    write_clk_past <= write_clk;
    read_clk_past <= read_clk;
    write_request_past <= write_reset_request_n;
    read_request_past <= read_reset_request_n;
    write_rst_n_past <= write_rst_n;
    read_rst_n_past <= read_rst_n;
    read_rst_write_n_past <= read_rst_write_n;
    write_rst_read_n_past <= write_rst_read_n;
    push_valid_past <= push_valid;
    push_ready_past <= push_ready;
    push_sof_past <= push_sof;
    mark_past <= mark;
    write_slot_past <= u_fifo.write_bin[3:0];
    pop_past <= pop;
    pop_valid_past <= pop_valid;
    pop_mark_past <= pop_data[0];
    pop_sof_past <= pop_sof;
  end

  // EVENTS OF THIS STEP
  // A flop samples the values of the step before its edge, so a transfer is decided there.
  logic write_edge;
  logic read_edge;
  logic push_event;
  logic pop_event;
  logic link_reset;
  logic reset_asserts;

  assign write_edge = write_clk & ~write_clk_past;
  assign read_edge = read_clk & ~read_clk_past;
  assign push_event = write_edge & push_valid_past & push_ready_past;
  assign pop_event = read_edge & pop_past & pop_valid_past;
  assign link_reset = ~write_rst_n | ~read_rst_n;
  assign reset_asserts = ~write_reset_request_n & write_request_past
                         | ~read_reset_request_n & read_request_past;

  // RESET REQUESTS AND COPIES
  // A request asserts its side's reset and the other side's copy in the same step, and neither falls at any
  // other time. The own reset may be released at any step while the request is released. The copy comes
  // from a reset synchronizer on the ungated clock of the other side, so it is released at an edge of that
  // clock from the second edge after the request's release, at the latest at the third, or at any step while
  // the root gate is closed, when the ungated edges are not seen. Either release may come first.
  logic [1:0] write_edges_after_read_request;  // write edges since the ro request's release
  logic [1:0] read_edges_after_write_request;
  logic       write_closed_after_read_request;
  logic       read_closed_after_write_request;

  always_ff @(posedge global_clock) begin
    if (!read_reset_request_n || !read_request_past) begin
      write_edges_after_read_request <= 2'd0;
      write_closed_after_read_request <= 1'b0;
    end else begin
      if (write_edge && write_edges_after_read_request != 2'd3) begin
        write_edges_after_read_request <= write_edges_after_read_request + 2'd1;
      end
      write_closed_after_read_request <= write_closed_after_read_request || write_stop;
    end

    if (!write_reset_request_n || !write_request_past) begin
      read_edges_after_write_request <= 2'd0;
      read_closed_after_write_request <= 1'b0;
    end else begin
      if (read_edge && read_edges_after_write_request != 2'd3) begin
        read_edges_after_write_request <= read_edges_after_write_request + 2'd1;
      end
      read_closed_after_write_request <= read_closed_after_write_request || read_stop;
    end
  end

  always_comb begin
    // assertion
    if (!write_reset_request_n) begin
      assume (!write_rst_n && !write_rst_read_n);
    end
    if (!read_reset_request_n) begin
      assume (!read_rst_n && !read_rst_write_n);
    end

    if (!first_step) begin
      if (!write_rst_n && write_rst_n_past || !write_rst_read_n && write_rst_read_n_past) begin
        assume (!write_reset_request_n);
      end
      if (!read_rst_n && read_rst_n_past || !read_rst_write_n && read_rst_write_n_past) begin
        assume (!read_reset_request_n);
      end

      // release of the copies
      if (read_rst_write_n && !read_rst_write_n_past) begin
        assume (read_request_past);
        assume (write_stop || write_edge && (write_edges_after_read_request != 2'd0
                                             || write_closed_after_read_request));
      end
      if (write_rst_read_n && !write_rst_read_n_past) begin
        assume (write_request_past);
        assume (read_stop || read_edge && (read_edges_after_write_request != 2'd0
                                           || read_closed_after_write_request));
      end
      if (read_reset_request_n && read_request_past && write_edge
          && write_edges_after_read_request >= 2'd2) begin
        assume (read_rst_write_n);
      end
      if (write_reset_request_n && write_request_past && read_edge
          && read_edges_after_write_request >= 2'd2) begin
        assume (write_rst_read_n);
      end
    end
  end

  // STOPS AND RESTART HOLDS
  // A closed gate gives no edge. The hold rises while the gate is closed, which takes two ungated cycles
  // at least, and masks the first two gated edges after the gate opens. The own reset opens the gate and
  // clears the hold.
  logic [1:0] write_restart_edges = 2'd2;
  logic [1:0] read_restart_edges = 2'd2;

  always_ff @(posedge global_clock) begin
    if (!write_rst_n) begin
      write_restart_edges <= 2'd2;
    end else if (write_stop) begin
      write_restart_edges <= 2'd0;
    end else if (write_edge && write_restart_edges != 2'd2) begin
      write_restart_edges <= write_restart_edges + 2'd1;
    end
    if (!read_rst_n) begin
      read_restart_edges <= 2'd2;
    end else if (read_stop) begin
      read_restart_edges <= 2'd0;
    end else if (read_edge && read_restart_edges != 2'd2) begin
      read_restart_edges <= read_restart_edges + 2'd1;
    end
  end

  assign write_hold = write_rst_n && (write_stop || write_restart_edges != 2'd2);
  assign read_hold = read_rst_n && (read_stop || read_restart_edges != 2'd2);

  // FLUSH AND CONFIRM SINCE THE LAST RESET
  // A side's flags count from the release of their clear, which is the own reset and the copy of the other
  // side's reset. The read side can confirm its flush while the write side is still in its own reset, and the
  // other way round.
  logic write_flags_clear;
  logic read_flags_clear;
  logic write_flush_done;
  logic read_flush_done;
  logic write_confirm_done;
  logic read_confirm_done;
  logic push_linked;
  logic pop_linked;

  assign write_flags_clear = ~write_rst_n | ~read_rst_write_n;
  assign read_flags_clear = ~read_rst_n | ~write_rst_read_n;

  always_ff @(posedge global_clock) begin
    if (write_flags_clear) begin
      write_flush_done <= 1'b0;
      write_confirm_done <= 1'b0;
    end else begin
      write_flush_done <= write_flush_done | u_fifo.write_flushed;
      write_confirm_done <= write_confirm_done | u_fifo.write_confirm;
    end
    if (read_flags_clear) begin
      read_flush_done <= 1'b0;
      read_confirm_done <= 1'b0;
    end else begin
      read_flush_done <= read_flush_done | u_fifo.read_flushed;
      read_confirm_done <= read_confirm_done | u_fifo.read_confirm;
    end
  end

  assign push_linked = write_flush_done & read_confirm_done;
  assign pop_linked = read_flush_done & write_confirm_done;

  // EDGES SINCE THE OTHER SIDE'S RESET ASSERTED
  // The other side's reset reaches this side through its copy. An edge is exempt from the flush rule when it
  // is one of the first WINDOW_EDGES edges after the copy asserts, with the gate open since then. A copy that
  // asserts within the resolution window of an edge counts as asserted after it, so the edge after the window
  // is exempt too when no long gap came before the first edge and the gate stayed open from that edge on.
  // Edges behind a closed gate are the restart hold's.
  logic [1:0] write_edges_after_read_reset = 2'd3;
  logic       write_open_since_read_reset = 1'b0;
  logic       write_open_since_first_edge = 1'b0;
  logic       read_reset_near_write_edge = 1'b0;
  logic [1:0] read_edges_after_write_reset = 2'd3;
  logic       read_open_since_write_reset = 1'b0;
  logic       read_open_since_first_edge = 1'b0;
  logic       write_reset_near_read_edge = 1'b0;
  logic       push_exempt;
  logic       pop_exempt;

  always_ff @(posedge global_clock) begin
    if (!read_rst_write_n && read_rst_write_n_past) begin
      write_edges_after_read_reset <= 2'd0;
      write_open_since_read_reset <= !write_stop;
      write_open_since_first_edge <= 1'b1;
      read_reset_near_write_edge <= !long_gap;
    end else begin
      if (write_stop) begin
        write_open_since_read_reset <= 1'b0;
        if (write_edges_after_read_reset != 2'd0) begin
          write_open_since_first_edge <= 1'b0;
        end
      end
      if (write_edges_after_read_reset == 2'd0 && long_gap && !write_edge) begin
        read_reset_near_write_edge <= 1'b0;
      end
      if (write_edge && write_edges_after_read_reset != 2'd3) begin
        write_edges_after_read_reset <= write_edges_after_read_reset + 2'd1;
      end
    end

    if (!write_rst_read_n && write_rst_read_n_past) begin
      read_edges_after_write_reset <= 2'd0;
      read_open_since_write_reset <= !read_stop;
      read_open_since_first_edge <= 1'b1;
      write_reset_near_read_edge <= !long_gap;
    end else begin
      if (read_stop) begin
        read_open_since_write_reset <= 1'b0;
        if (read_edges_after_write_reset != 2'd0) begin
          read_open_since_first_edge <= 1'b0;
        end
      end
      if (read_edges_after_write_reset == 2'd0 && long_gap && !read_edge) begin
        write_reset_near_read_edge <= 1'b0;
      end
      if (read_edge && read_edges_after_write_reset != 2'd3) begin
        read_edges_after_write_reset <= read_edges_after_write_reset + 2'd1;
      end
    end
  end

  assign push_exempt = write_edges_after_read_reset < WINDOW_EDGES && write_open_since_read_reset
                       || write_edges_after_read_reset < WINDOW_EDGES + 1 && read_reset_near_write_edge
                          && write_open_since_first_edge;
  assign pop_exempt = read_edges_after_write_reset < WINDOW_EDGES && read_open_since_write_reset
                      || read_edges_after_write_reset < WINDOW_EDGES + 1 && write_reset_near_read_edge
                         && read_open_since_first_edge;

  // WORDS SINCE THE LAST RESET
  // Only transfers made while linked are counted. A push in the exempt edges after a ro reset is lost with
  // the flush, and a pop in those after a hist reset reads a word from before it. Counts wrap at 32.
  logic       push_counted;
  logic       pop_counted;
  logic [4:0] push_count;
  logic [4:0] pop_count;
  logic [4:0] outstanding;
  logic       watching;
  logic [4:0] watched_index;  // push count of the watched word
  logic       watched_sof;
  logic [3:0] watched_slot;
  logic       watched_next;   // the next counted pop is the watched word

  assign push_counted = push_event & push_linked;
  assign pop_counted = pop_event & pop_linked;
  assign outstanding = push_count - pop_count;
  assign watched_next = watching && pop_count == watched_index;

  always_ff @(posedge global_clock) begin
    if (link_reset) begin
      push_count <= '0;
      pop_count <= '0;
      watching <= 1'b0;
    end else begin
      push_count <= push_count + {4'd0, push_counted};
      pop_count <= pop_count + {4'd0, pop_counted};
      if (pop_counted && watched_next) begin
        watching <= 1'b0;
      end
      if (push_counted && mark_past) begin
        watching <= 1'b1;
        watched_index <= push_count;
        watched_sof <= push_sof_past;
        watched_slot <= write_slot_past;
      end
    end
  end

  // ENVIRONMENT
  // Both requests are asserted at the start. At most one word is watched at a time. A request lasts at
  // least 60 ns and a clock period at least 9.7 ns, both far longer than the resolution window, so a long gap
  // lies between a request's assertion and its release and between two rising edges of one clock. A clock
  // whose gate is open runs more than four edges in 60 ns. So at the release of one side's request, the
  // other clock has had RESET_EDGES edges since the assertion, or since its gate last opened, unless its gate
  // is closed at the release, it opened only after a long gap, or its own reset was asserted meanwhile.
  logic       write_reset_gap;
  logic       read_reset_gap;
  logic       write_period_gap;
  logic       read_period_gap;
  logic       write_stop_past;
  logic       read_stop_past;
  logic [1:0] write_edges_in_read_reset;
  logic [1:0] read_edges_in_write_reset;
  logic       write_opened_late;
  logic       read_opened_late;
  logic       write_reset_in_read_reset;
  logic       read_reset_in_write_reset;

  always_ff @(posedge global_clock) begin
    write_reset_gap <= !write_reset_request_n && (write_reset_gap || long_gap);
    read_reset_gap <= !read_reset_request_n && (read_reset_gap || long_gap);
    write_period_gap <= (write_period_gap && !write_edge) || long_gap;
    read_period_gap <= (read_period_gap && !read_edge) || long_gap;
    write_stop_past <= write_stop;
    read_stop_past <= read_stop;

    if (read_reset_request_n) begin
      write_edges_in_read_reset <= 2'd0;
      write_opened_late <= 1'b0;
      write_reset_in_read_reset <= 1'b0;
    end else begin
      if (!write_stop && write_stop_past && !read_request_past) begin
        write_edges_in_read_reset <= {1'b0, write_edge};
        write_opened_late <= read_reset_gap;
      end else if (write_edge && !read_request_past && write_edges_in_read_reset != 2'd3) begin
        write_edges_in_read_reset <= write_edges_in_read_reset + 2'd1;
      end
      write_reset_in_read_reset <= write_reset_in_read_reset || !write_rst_n;
    end

    if (write_reset_request_n) begin
      read_edges_in_write_reset <= 2'd0;
      read_opened_late <= 1'b0;
      read_reset_in_write_reset <= 1'b0;
    end else begin
      if (!read_stop && read_stop_past && !write_request_past) begin
        read_edges_in_write_reset <= {1'b0, read_edge};
        read_opened_late <= write_reset_gap;
      end else if (read_edge && !write_request_past && read_edges_in_write_reset != 2'd3) begin
        read_edges_in_write_reset <= read_edges_in_write_reset + 2'd1;
      end
      read_reset_in_write_reset <= read_reset_in_write_reset || !read_rst_n;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (!write_reset_request_n && !read_reset_request_n);
      assume (!write_stop && !read_stop);
    end else begin
      if (write_reset_request_n && !write_request_past) begin
        assume (write_reset_gap);
        assume (read_stop || read_stop_past || read_opened_late || read_reset_in_write_reset
                || read_edges_in_write_reset >= RESET_EDGES);
      end
      if (read_reset_request_n && !read_request_past) begin
        assume (read_reset_gap);
        assume (write_stop || write_stop_past || write_opened_late || write_reset_in_read_reset
                || write_edges_in_read_reset >= RESET_EDGES);
      end
      if (write_edge) begin
        assume (write_period_gap);
        assume (!write_stop);
      end
      if (read_edge) begin
        assume (read_period_gap);
        assume (!read_stop);
      end
      if (push_event && mark_past) begin
        assume (!watching);
      end
    end
  end


`ifdef WORD_LEMMAS
  // WORD LEMMAS FOR INDUCTION
  // With no reset after the start, these relate the counts, the pointers, the entries and every copy of a
  // pointer, so that k-induction closes on the word rules.
  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [4:0] push_count_next;
  logic [4:0] pop_count_next;
  logic       watch_start;
  logic       watching_next;
  logic [4:0] watched_index_next;
  logic [3:0] watched_slot_next;
  logic       watched_sof_next;
  logic [4:0] write_bin;
  logic [4:0] read_bin;
  logic [4:0] write_copy [4];  // read side: first stage, second stage, seen, settled
  logic [4:0] read_copy [4];   // write side: the same

  assign push_count_next = push_count + {4'd0, push_counted};
  assign pop_count_next = pop_count + {4'd0, pop_counted};
  assign watch_start = push_counted && mark_past;
  assign watching_next = watch_start || watching && !(pop_counted && watched_next);
  assign watched_index_next = watch_start ? push_count : watched_index;
  assign watched_slot_next = watch_start ? write_slot_past : watched_slot;
  assign watched_sof_next = watch_start ? push_sof_past : watched_sof;
  assign write_bin = u_fifo.write_bin;
  assign read_bin = u_fifo.read_bin;
  assign write_copy[0] = gray_to_bin(u_fifo.u_write_gray_sync.stage1) - read_bin;
  assign write_copy[1] = gray_to_bin(u_fifo.write_gray_sync) - read_bin;
  assign write_copy[2] = gray_to_bin(u_fifo.write_gray_seen) - read_bin;
  assign write_copy[3] = gray_to_bin(u_fifo.u_write_gray_sync.settled) - read_bin;
  assign read_copy[0] = gray_to_bin(u_fifo.u_read_gray_sync.stage1) - gray_to_bin(u_fifo.read_gray_seen);
  assign read_copy[1] = gray_to_bin(u_fifo.read_gray_sync) - gray_to_bin(u_fifo.read_gray_seen);
  assign read_copy[2] = read_bin - gray_to_bin(u_fifo.read_gray_seen);
  assign read_copy[3] = gray_to_bin(u_fifo.u_read_gray_sync.settled) - gray_to_bin(u_fifo.read_gray_seen);

  always_comb begin
    if (!first_step) begin
      assume (write_reset_request_n && read_reset_request_n && write_rst_n && read_rst_n);

      // pointers and counts
      assert (u_fifo.write_gray == (write_bin ^ (write_bin >> 1)));
      assert (u_fifo.read_gray == (read_bin ^ (read_bin >> 1)));
      assert (write_bin == push_count_next);
      assert (read_bin == pop_count_next);
      assert (push_count_next - pop_count_next <= 5'd16);

      // a copy still asserted since the start keeps the other side's alive flag and its copies low
      if (!read_rst_write_n) begin
        assert (!u_fifo.u_read_up_sync.settled && !u_fifo.u_read_up_sync.stage1 && !u_fifo.read_up);
      end
      if (!write_rst_read_n) begin
        assert (!u_fifo.u_write_up_sync.settled && !u_fifo.u_write_up_sync.stage1 && !u_fifo.write_up);
      end

      // alive flags stay up, and a side that is not up has moved no word
      assert (!u_fifo.read_up || u_fifo.u_read_up_sync.stage1);
      assert (!u_fifo.u_read_up_sync.stage1 || u_fifo.read_alive && u_fifo.u_read_up_sync.settled);
      assert (!u_fifo.read_alive || write_edge || u_fifo.u_read_up_sync.settled);
      assert (u_fifo.read_up || push_count == 5'd0);
      assert (!u_fifo.read_up || write_flush_done);
      assert (!u_fifo.u_read_up_sync.stage1 || u_fifo.write_flushed || write_flush_done);
      assert (!u_fifo.write_up || u_fifo.u_write_up_sync.stage1);
      assert (!u_fifo.u_write_up_sync.stage1 || u_fifo.write_alive && u_fifo.u_write_up_sync.settled);
      assert (!u_fifo.write_alive || read_edge || u_fifo.u_write_up_sync.settled);
      assert (u_fifo.write_up || pop_count == 5'd0);
      assert (!u_fifo.write_up || read_flush_done);
      assert (!u_fifo.u_write_up_sync.stage1 || u_fifo.read_flushed || read_flush_done);

      // a confirm copy is high only after the confirm was
      assert (!u_fifo.read_confirm_seen || read_confirm_done);
      assert (!u_fifo.read_confirm_sync || read_confirm_done || u_fifo.read_confirm);
      assert (!u_fifo.u_read_confirm_sync.stage1 || read_confirm_done || u_fifo.read_confirm);
      assert (!u_fifo.u_read_confirm_sync.settled || read_confirm_done || u_fifo.read_confirm);
      assert (!u_fifo.write_confirm_seen || write_confirm_done);
      assert (!u_fifo.write_confirm_sync || write_confirm_done || u_fifo.write_confirm);
      assert (!u_fifo.u_write_confirm_sync.stage1 || write_confirm_done || u_fifo.write_confirm);
      assert (!u_fifo.u_write_confirm_sync.settled || write_confirm_done || u_fifo.write_confirm);

      // the copies of a pointer trail it in order, within one step of resolution
      assert (write_copy[2] <= write_copy[1]);
      assert (write_copy[1] <= write_copy[0]);
      assert (write_copy[0] <= write_copy[3] || read_edge);
      assert (write_copy[0] <= write_bin - read_bin);
      assert (write_copy[3] <= write_bin - read_bin);
      assert (write_bin - gray_to_bin(u_fifo.u_write_gray_sync.settled) <= 5'd1);
      assert (!write_period_gap || write_edge || u_fifo.u_write_gray_sync.settled == u_fifo.write_gray);
      assert (read_copy[1] <= read_copy[0]);
      assert (read_copy[0] <= read_copy[3] || write_edge);
      assert (read_copy[0] <= read_copy[2]);
      assert (read_copy[3] <= read_copy[2]);
      assert (read_copy[2] <= write_bin - gray_to_bin(u_fifo.read_gray_seen));
      assert (write_bin - gray_to_bin(u_fifo.read_gray_seen) <= 5'd16);
      assert (read_bin - gray_to_bin(u_fifo.u_read_gray_sync.settled) <= 5'd1);
      assert (!read_period_gap || read_edge || u_fifo.u_read_gray_sync.settled == u_fifo.read_gray);

      // entries between the pointers hold the counted words, and only the watched one is marked
      if (watching_next) begin
        assert (watched_index_next - pop_count_next < push_count_next - pop_count_next);
        assert (watched_slot_next == watched_index_next[3:0]);
        assert (stored_sof[watched_slot_next] == watched_sof_next);
      end
      for (int i = 0; i < 16; i++) begin
        if (5'(i) < push_count_next - pop_count_next) begin
          assert (stored_mark[4'(pop_count_next + 5'(i))]
                  == (watching_next && pop_count_next + 5'(i) == watched_index_next));
        end
      end
    end
  end
`endif

`ifdef RESET_LEMMAS
  // LEMMAS WITH RESETS FREE
  // A pointer is valid once its side has flushed since the last reset. Each copy of it on the other side
  // carries a tag that is set only when the copy was sampled from a valid pointer through a settled value,
  // and every tag is cleared by either reset. The flag group relates transfers to tags and is decided on
  // abc pdr. The pointer and entry groups are proved by k-induction, each with the groups before it assumed.
  // Flag and pointer lemmas hold at every step but the one in which a request asserts, because the counts
  // and the settled tags are cleared one step later.
  function automatic logic [4:0] gray_value(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // TAGS
  // A tag is cleared when the pointer that it copies may move without a count, that is while the flags of
  // the pointer's side are cleared, and while the copy itself is held in reset.
  logic write_tags_clear_n;   // read side, copies of the write pointer
  logic read_tags_clear_n;    // write side, copies of the read pointer
  logic write_settled_valid;  // read side, settled copy of the write pointer
  logic write_stage1_valid;
  logic write_sync_valid;
  logic write_seen_valid;
  logic read_settled_valid;   // write side, settled copy of the read pointer
  logic read_stage1_valid;
  logic read_sync_valid;
  logic read_seen_valid;

  assign write_tags_clear_n = ~write_flags_clear & read_rst_n;
  assign read_tags_clear_n = ~read_flags_clear & write_rst_n;

  always_ff @(posedge global_clock) begin
    if (write_flags_clear) begin
      write_settled_valid <= 1'b0;
    end else if (read_edge || long_gap) begin
      write_settled_valid <= u_fifo.write_flushed;
    end
    if (read_flags_clear) begin
      read_settled_valid <= 1'b0;
    end else if (write_edge || long_gap) begin
      read_settled_valid <= u_fifo.read_flushed;
    end
  end

  always_ff @(posedge read_clk or negedge write_tags_clear_n) begin
    if (!write_tags_clear_n) begin
      write_stage1_valid <= 1'b0;
      write_sync_valid <= 1'b0;
      write_seen_valid <= 1'b0;
    end else begin
      write_stage1_valid <= u_fifo.write_flushed & write_settled_valid;
      write_sync_valid <= write_stage1_valid;
      write_seen_valid <= write_sync_valid;
    end
  end

  always_ff @(posedge write_clk or negedge read_tags_clear_n) begin
    if (!read_tags_clear_n) begin
      read_stage1_valid <= 1'b0;
      read_sync_valid <= 1'b0;
      read_seen_valid <= 1'b0;
    end else begin
      read_stage1_valid <= u_fifo.read_flushed & read_settled_valid;
      read_sync_valid <= read_stage1_valid;
      read_seen_valid <= read_sync_valid;
    end
  end

  logic pushed_any;  // a counted push since the last reset
  logic popped_any;

  always_ff @(posedge global_clock) begin
    if (link_reset) begin
      pushed_any <= 1'b0;
      popped_any <= 1'b0;
    end else begin
      pushed_any <= pushed_any | push_counted;
      popped_any <= popped_any | pop_counted;
    end
  end

  logic write_flushed_past;
  logic read_flushed_past;
  logic write_seen_valid_past;
  logic read_seen_valid_past;

  always_ff @(posedge global_clock) begin
    write_flushed_past <= u_fifo.write_flushed;
    read_flushed_past <= u_fifo.read_flushed;
    write_seen_valid_past <= write_seen_valid;
    read_seen_valid_past <= read_seen_valid;
  end

  // FLAG GROUP
  always_comb begin
    if (!first_step) begin
      if (push_event && write_flushed_past) begin
        flag_push_linked : assert (push_linked && read_seen_valid_past);
      end
      if (pop_event && read_flushed_past) begin
        flag_pop_linked : assert (pop_linked && write_seen_valid_past);
      end
      if (push_linked) begin
        flag_push_flushed : assert (write_flushed_past);
      end
      if (pop_linked) begin
        flag_pop_flushed : assert (read_flushed_past);
      end
    end
    if (!first_step && !reset_asserts) begin
      flag_any_linked : assert ((!pushed_any || push_linked) && (!popped_any || pushed_any && pop_linked));
      if (pushed_any) begin
        flag_pushed_up : assert (u_fifo.read_up);
      end
      if (popped_any) begin
        flag_popped_up : assert (u_fifo.write_up);
      end
      flag_write_chain : assert ((!write_seen_valid || write_sync_valid)
                                 && (!write_sync_valid || write_stage1_valid)
                                 && (!write_stage1_valid || write_settled_valid)
                                 && (!write_settled_valid || u_fifo.write_flushed));
      flag_read_chain : assert ((!read_seen_valid || read_sync_valid) && (!read_sync_valid || read_stage1_valid)
                                && (!read_stage1_valid || read_settled_valid)
                                && (!read_settled_valid || u_fifo.read_flushed));
    end
  end

  // POINTER GROUP
  // Leads of the write pointer's copies and lags of the read pointer's copies are taken from the counted
  // pops, which stand for the read pointer once the read side has flushed.
  logic [4:0] pushed;
  logic [4:0] popped;
  logic [4:0] held;
  logic [4:0] write_settled_lead;
  logic [4:0] write_stage1_lead;
  logic [4:0] write_sync_lead;
  logic [4:0] write_seen_lead;
  logic [4:0] read_settled_lag;
  logic [4:0] read_stage1_lag;
  logic [4:0] read_sync_lag;
  logic [4:0] read_seen_lag;

  assign pushed = push_count + {4'd0, push_counted};
  assign popped = pop_count + {4'd0, pop_counted};
  assign held = pushed - popped;
  assign write_settled_lead = gray_value(u_fifo.u_write_gray_sync.settled) - popped;
  assign write_stage1_lead = gray_value(u_fifo.u_write_gray_sync.stage1) - popped;
  assign write_sync_lead = gray_value(u_fifo.write_gray_sync) - popped;
  assign write_seen_lead = gray_value(u_fifo.write_gray_seen) - popped;
  assign read_settled_lag = popped - gray_value(u_fifo.u_read_gray_sync.settled);
  assign read_stage1_lag = popped - gray_value(u_fifo.u_read_gray_sync.stage1);
  assign read_sync_lag = popped - gray_value(u_fifo.read_gray_sync);
  assign read_seen_lag = popped - gray_value(u_fifo.read_gray_seen);

  always_comb begin
    if (!first_step) begin
      pointer_write_gray : assert (u_fifo.write_gray == (u_fifo.write_bin ^ (u_fifo.write_bin >> 1)));
      pointer_read_gray : assert (u_fifo.read_gray == (u_fifo.read_bin ^ (u_fifo.read_bin >> 1)));
      if (u_fifo.write_flushed) begin
        pointer_write_count : assert (u_fifo.write_bin == pushed);
      end
      if (u_fifo.read_flushed) begin
        pointer_read_count : assert (u_fifo.read_bin == popped);
      end
      if (!push_linked) begin
        pointer_none_pushed : assert (push_count == 5'd0 && pop_count == 5'd0);
      end
      if (!pop_linked) begin
        pointer_none_popped : assert (pop_count == 5'd0);
      end
      if (!pushed_any) begin
        pointer_none_pushed_yet : assert (push_count == 5'd0 && pop_count == 5'd0);
      end
      if (!popped_any) begin
        pointer_none_popped_yet : assert (pop_count == 5'd0);
      end
    end
    if (!first_step && !reset_asserts) begin
      pointer_held : assert (held <= 5'd16);

      // copies of the write pointer on the read side
      if (write_settled_valid) begin
        pointer_write_settled : assert (pushed - gray_value(u_fifo.u_write_gray_sync.settled) <= 5'd1
                                        && write_settled_lead <= held);
        pointer_write_settled_gap : assert (!write_period_gap || write_edge
                                            || u_fifo.u_write_gray_sync.settled == u_fifo.write_gray);
      end
      if (write_stage1_valid) begin
        pointer_write_stage1 : assert (write_stage1_lead <= held
                                       && (write_stage1_lead <= write_settled_lead || read_edge));
      end
      if (write_sync_valid) begin
        pointer_write_sync : assert (write_sync_lead <= write_stage1_lead);
      end
      if (write_seen_valid) begin
        pointer_write_seen : assert (write_seen_lead <= write_sync_lead);
      end

      // copies of the read pointer on the write side
      if (read_settled_valid) begin
        pointer_read_settled : assert (read_settled_lag <= 5'd1
                                       && {1'b0, held} + {1'b0, read_settled_lag} <= 6'd16);
        pointer_read_settled_gap : assert (!read_period_gap || read_edge
                                           || u_fifo.u_read_gray_sync.settled == u_fifo.read_gray);
      end
      if (read_stage1_valid) begin
        pointer_read_stage1 : assert ({1'b0, held} + {1'b0, read_stage1_lag} <= 6'd16
                                      && (read_settled_lag <= read_stage1_lag || write_edge));
      end
      if (read_sync_valid) begin
        pointer_read_sync : assert (read_stage1_lag <= read_sync_lag
                                    && {1'b0, held} + {1'b0, read_sync_lag} <= 6'd16);
      end
      if (read_seen_valid) begin
        pointer_read_seen : assert (read_sync_lag <= read_seen_lag
                                    && {1'b0, held} + {1'b0, read_seen_lag} <= 6'd16);
      end
    end
  end

  // ENTRY GROUP
  // The entries from the next counted pop up to the last counted push hold the counted words, and only the
  // watched one is marked.
  logic       watch_begins;
  logic       watched_after;
  logic [4:0] watched_index_after;
  logic [3:0] watched_slot_after;
  logic       watched_sof_after;
  logic       entries_marked;

  assign watch_begins = push_counted && mark_past;
  assign watched_after = watch_begins || watching && !(pop_counted && watched_next);
  assign watched_index_after = watch_begins ? push_count : watched_index;
  assign watched_slot_after = watch_begins ? write_slot_past : watched_slot;
  assign watched_sof_after = watch_begins ? push_sof_past : watched_sof;

  always_comb begin
    entries_marked = 1'b1;
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < held && stored_mark[4'(popped + 5'(i))]
                          != (watched_after && popped + 5'(i) == watched_index_after)) begin
        entries_marked = 1'b0;
      end
    end
  end

  always_comb begin
    if (!first_step) begin
      if (watching) begin
        entry_watch_linked : assert (push_linked);
      end
      if (watched_after) begin
        entry_watched_window : assert (watched_index_after - popped < held);
        entry_watched_slot : assert (watched_slot_after == watched_index_after[3:0]);
        entry_watched_sof : assert (stored_sof[watched_slot_after] == watched_sof_after);
      end
      entry_marks : assert (entries_marked);
    end
  end

  // REACHABILITY ACROSS A RESET
  // With every group assumed, a watched start-of-frame word is still popped after a reset that dropped
  // counted words, so the groups leave the relink reachable.
  logic reset_with_words = 1'b0;

  always_ff @(posedge global_clock) begin
    if (!first_step && link_reset && outstanding != 5'd0) begin
      reset_with_words <= 1'b1;
    end
  end

  always_comb begin
    if (!first_step) begin
      cover_relink_pop : cover (reset_with_words && pop_counted && watched_next && watched_sof);
    end
  end
`endif

  // LINK UP SINCE THE LAST RESET
  logic write_link_up;
  logic read_link_up;

  always_ff @(posedge global_clock) begin
    if (link_reset) begin
      write_link_up <= 1'b0;
      read_link_up <= 1'b0;
    end else begin
      write_link_up <= write_link_up | (u_fifo.write_link & push_linked);
      read_link_up <= read_link_up | (u_fifo.read_link & pop_linked);
    end
  end

`ifdef SCENARIO
  // SINGLE RESET SCENARIOS
  // Diagnostic runs: after the link has come up once, exactly one reset of the chosen side follows, with the
  // other clock's gate closed for its whole length (SCENARIO_STOPPED) or the other clock running two edges
  // or more inside it.
  logic       link_was_up = 1'b0;
  logic       scenario_reset_seen = 1'b0;
  logic       scenario_reset_n;
  logic       scenario_reset_n_past;
  logic       other_edge;
  logic       other_stop;

`ifdef SCENARIO_READ_RESET
  assign scenario_reset_n = read_reset_request_n;
  assign scenario_reset_n_past = read_request_past;
  assign other_edge = write_edge;
  assign other_stop = write_stop;
`else
  assign scenario_reset_n = write_reset_request_n;
  assign scenario_reset_n_past = write_request_past;
  assign other_edge = read_edge;
  assign other_stop = read_stop;
`endif

  always_ff @(posedge global_clock) begin
    if (!first_step && write_link_up && read_link_up) begin
      link_was_up <= 1'b1;
    end
    if (!first_step && !scenario_reset_n) begin
      scenario_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!first_step) begin
`ifdef SCENARIO_READ_RESET
      assume (write_reset_request_n && write_rst_n);
`else
      assume (read_reset_request_n && read_rst_n);
`endif
      if (!scenario_reset_n) begin
        assume (link_was_up);
        assume (!scenario_reset_seen || !scenario_reset_n_past);
`ifdef SCENARIO_STOPPED
        assume (other_stop);
`else
        assume (!other_stop);
`endif
      end
    end
  end
`endif

  // LINK ROUNDS
  // A round ends once each clock has had an edge. Rounds are counted from the release of the last of the
  // FIFO's four reset inputs, and apart from that from the release of both domain resets. A copy can still
  // be asserted for three edges of its clock after that.
  logic       fifo_reset;
  logic       write_ticked;
  logic       read_ticked;
  logic [4:0] rounds;
  logic       domain_write_ticked;
  logic       domain_read_ticked;
  logic [4:0] domain_rounds;

  assign fifo_reset = link_reset | ~read_rst_write_n | ~write_rst_read_n;

  always_ff @(posedge global_clock) begin
    if (fifo_reset) begin
      write_ticked <= 1'b0;
      read_ticked <= 1'b0;
      rounds <= '0;
    end else if ((write_ticked || write_edge) && (read_ticked || read_edge)) begin
      write_ticked <= 1'b0;
      read_ticked <= 1'b0;
      if (rounds != 5'd31) begin
        rounds <= rounds + 5'd1;
      end
    end else begin
      write_ticked <= write_ticked | write_edge;
      read_ticked <= read_ticked | read_edge;
    end

    if (link_reset) begin
      domain_write_ticked <= 1'b0;
      domain_read_ticked <= 1'b0;
      domain_rounds <= '0;
    end else if ((domain_write_ticked || write_edge) && (domain_read_ticked || read_edge)) begin
      domain_write_ticked <= 1'b0;
      domain_read_ticked <= 1'b0;
      if (domain_rounds != 5'd31) begin
        domain_rounds <= domain_rounds + 5'd1;
      end
    end else begin
      domain_write_ticked <= domain_write_ticked | write_edge;
      domain_read_ticked <= domain_read_ticked | read_edge;
    end
  end

  // PROPERTIES
  always_comb begin
    if (!first_step) begin
      // no transfer before both sides have flushed and confirmed to each other, except at exempt edges
      if (push_event) begin
`ifdef STRICT_FLUSH
        push_after_flush : assert (push_linked);
`else
        push_after_flush : assert (push_linked || push_exempt);
`endif
      end
      if (pop_event) begin
`ifdef STRICT_FLUSH
        pop_after_flush : assert (pop_linked);
`else
        pop_after_flush : assert (pop_linked || pop_exempt);
`endif
      end

      // every word pushed while linked is popped once, in order, and no other word is popped while linked
      if (push_event) begin
        push_not_full : assert (outstanding < 5'd16 || pop_counted);
      end
      if (pop_counted) begin
        pop_not_empty : assert (outstanding != 5'd0);
        pop_in_order : assert (pop_mark_past == watched_next);
      end
      depth_bound : assert (outstanding <= 5'd16);

      // a start-of-frame word keeps its entry until it is popped
      if (watching && watched_sof && push_event) begin
        sof_kept : assert (write_slot_past != watched_slot);
      end
      if (pop_counted && watched_next) begin
        sof_popped : assert (pop_sof_past == watched_sof);
      end

      // the link comes up within a bound
      if (!fifo_reset && rounds >= LINK_ROUNDS || !link_reset && domain_rounds >= DOMAIN_LINK_ROUNDS) begin
        link_up : assert (u_fifo.write_link && u_fifo.read_link);
      end
    end
  end

  // REACHABILITY
  always_comb begin
    if (!first_step) begin
      cover_watched_pop : cover (pop_counted && watched_next && watched_sof);
      cover_full : cover (outstanding == 5'd16);
    end
  end

endmodule
