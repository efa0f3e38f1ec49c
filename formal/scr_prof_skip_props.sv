// Profile write-back of scr_trk_prof_lane: the watched word always holds the lane's last update or clear of it.
module scr_prof_skip_props (
  input logic       rst_request_n,
  input logic       read_en_next,
  input logic [7:0] read_addr_next,
  input logic [3:0] hits_next,
  input logic [2:0] leak_next,
  input logic [7:0] inc_next,
  input logic       clear_next,
  input logic [7:0] clear_addr_next
);

  (* gclk *) logic global_clock;

  logic       clk = 1'b0;
  logic       first_step = 1'b1;
  logic       rst_n;
  logic       rst_n_past;

  // CLOCK AND RESET
  // clk_hist has an edge every second step. The hist reset asserts and releases between edges and holds at
  // the first step.
  always_ff @(posedge global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
    rst_n_past <= rst_n;
  end

  assign rst_n = rst_request_n;

  // TRACKER SIDE
  // The lane's inputs come from clk_hist registers of the tracker. A column is read at stage 1 and updated at
  // stage 3 with the same address. start is held back while the column is anywhere in stages 2 to 23, so a
  // word is read again only after its write-back has landed. The clear runs after a hist reset, before the
  // first column is started.
  logic       read_en;
  logic [7:0] read_addr;
  logic [1:3] stage_read;
  logic [7:0] stage_addr [1:3];
  logic [3:0] hits;
  logic [2:0] leak;
  logic [7:0] inc;
  logic       clear;
  logic [7:0] clear_addr;
  logic       started;
  logic [31:0] counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= 8'd0;
      stage_read <= '0;
      stage_addr[1] <= 8'd0;
      stage_addr[2] <= 8'd0;
      stage_addr[3] <= 8'd0;
      hits <= 4'd0;
      leak <= 3'd0;
      inc <= 8'd0;
      clear <= 1'b0;
      clear_addr <= 8'd0;
      started <= 1'b0;
    end else begin
      read_en <= read_en_next;
      read_addr <= read_addr_next;
      stage_read <= {read_en, stage_read[1:2]};
      stage_addr[1] <= read_addr;
      stage_addr[2] <= stage_addr[1];
      stage_addr[3] <= stage_addr[2];
      hits <= hits_next;
      leak <= leak_next;
      inc <= inc_next;
      clear <= clear_next;
      clear_addr <= clear_addr_next;
      started <= started | read_en_next;
    end
  end

  always_comb begin
    if (first_step) begin
      reset_at_start: assume (!rst_n);
    end else if (rst_n != rst_n_past) begin
      reset_between_edges: assume (!clk);
    end
    if (read_en_next) begin
      no_read_in_flight: assume (!(read_en && read_addr == read_addr_next) &&
                                 !(stage_read[1] && stage_addr[1] == read_addr_next) &&
                                 !(stage_read[2] && stage_addr[2] == read_addr_next) &&
                                 !(stage_read[3] && stage_addr[3] == read_addr_next));
      no_read_in_clear: assume (!clear && !clear_next);
    end
    if (started) begin
      clear_before_start: assume (!clear_next);
    end
  end

  scr_trk_prof_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .read_en     (read_en),
    .read_addr   (read_addr),
    .update_en   (stage_read[2]),
    .update_addr (stage_addr[2]),
    .update_hits (hits),
    .update_leak (leak),
    .update_inc  (inc),
    .clear       (clear),
    .clear_addr  (clear_addr),
    .counts      (counts)
  );

  // REFERENCE OF THE WATCHED WORD
  // expected is what the 1.1 lane leaves in the word: every clear and update of it, taken at the edge that
  // decides the write. known is set by the first of them after a reset, since the word's start value is
  // unknown. pending marks the cycle in which that write is at the write port.
  logic [7:0]  watched;
  logic [31:0] word;
  logic [31:0] expected;
  logic        known;
  logic        pending;
  logic        decide;

  assign watched = u_lane.u_sram.u_macro.watched;
  assign word = u_lane.u_sram.u_macro.word;
  assign decide = (clear && clear_addr == watched) || (u_lane.held_en && u_lane.held_addr == watched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= 1'b0;
      pending <= 1'b0;
    end else begin
      known <= known | decide;
      pending <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      expected <= clear ? 32'd0 : u_lane.new_counts;
    end
  end

  // LEMMAS
  // The lane's stages follow the tracker's, and the watched word is read, held and written back in turn.
  always_comb begin
    lemma_read_port: assert (u_lane.port_read_en == stage_read[1] &&
                             (!stage_read[1] || u_lane.port_read_addr == stage_addr[1]));
    lemma_held: assert (u_lane.held_en == stage_read[3] && (!stage_read[3] || u_lane.held_addr == stage_addr[3]));
    lemma_distinct_1: assert (!(read_en && stage_read[1] && read_addr == stage_addr[1]) &&
                              !(read_en && stage_read[2] && read_addr == stage_addr[2]) &&
                              !(read_en && stage_read[3] && read_addr == stage_addr[3]));
    lemma_distinct_2: assert (!(stage_read[1] && stage_read[2] && stage_addr[1] == stage_addr[2]) &&
                              !(stage_read[1] && stage_read[3] && stage_addr[1] == stage_addr[3]) &&
                              !(stage_read[2] && stage_read[3] && stage_addr[2] == stage_addr[3]));
    lemma_started: assert (!(read_en || stage_read != 3'b000) || started);
    lemma_clear_alone: assert (!clear || !started);
    if (stage_read[1] && stage_addr[1] == watched) begin
      lemma_read_no_write: assert (!pending && !(u_lane.port_write_en && u_lane.port_write_addr == watched) &&
                                   (!known || word == expected));
    end
    if (stage_read[2] && stage_addr[2] == watched) begin
      lemma_read_data: assert (u_lane.read_data == word && !pending && (!known || word == expected));
    end
    if (stage_read[3] && stage_addr[3] == watched) begin
      lemma_held_data: assert (u_lane.held_counts == word && !pending && (!known || word == expected));
    end
    if (pending) begin
      lemma_pending_write: assert (known && u_lane.port_write_addr == watched && u_lane.port_write_data == expected);
    end else begin
      lemma_no_other_write: assert (!(u_lane.port_write_en && u_lane.port_write_addr == watched));
    end
  end

  // RULES
  always_ff @(posedge clk) begin
    if (rst_n && known && !pending) begin
      word_holds_reference: assert (word == expected);
    end
    if (rst_n && pending && !u_lane.port_write_en) begin
      skipped_write_back_holds_value: assert (word == expected);
    end
    if (rst_n && known && stage_read[2] && stage_addr[2] == watched) begin
      update_reads_reference: assert (u_lane.read_data == expected);
    end
`ifdef WITNESS_SKIP
    // The search must reach a skipped write-back of a known word, so the rules above are not met vacuously.
    if (rst_n) begin
      witness_skipped_write_back: assert (!(known && pending && !u_lane.port_write_en));
    end
`endif
  end

endmodule
