// Histogram readout engine and the memory clear after a hist reset.
module scr_hist_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             ro_start,
  input  logic             ro_bank,
  input  logic [63:0]      ro_info,
  output logic             ro_done,
  output logic             hdr_done,
  output logic [3:0]       hdr_rd_beat,
  input  logic [63:0]      hdr_rd_data,
  output logic [3:0]       ext_rd_en,
  output logic [9:0]       ext_rd_addr,
  output logic [3:0]       ext_wr_en,
  output logic [9:0]       ext_wr_addr,
  input  logic [3:0][31:0] macro_rd_data,
  output logic             hist_clear_done,
  output logic             push_valid,
  output logic [63:0]      push_data,
  output logic             push_sof,
  output logic             push_last,
  input  logic             push_ready
);

  // Five buffer entries cover the five cycles from a beat's issue to its credit's return, so beats issue every cycle.
  localparam int Depth = 5;
  localparam logic [10:0] LastBeat = 11'd1040;

  logic        clear_clk;
  logic        clear_done;
  logic [9:0]  clear_addr;

  logic        waiting;
  logic [4:0]  wait_count;
  logic        running;
  logic [10:0] beat;
  logic [2:0]  used;
  logic        issue;
  logic        issue_info;
  logic        issue_count;
  logic [9:0]  issue_addr;

  // Beat descriptors, one stage per cycle of the macro read
  logic [2:0]       desc_valid;
  logic [2:0]       desc_info;
  logic [2:0]       desc_count;
  logic [2:0]       desc_last;
  logic [2:0][3:0]  desc_pos;
  logic [2:0][9:0]  desc_addr;
  logic [3:0]       word_nonzero;

  // Per-lane select copies
  logic [7:0][1:0] beat_select;
  logic [7:0][2:0] read_lane_ptr;
  logic [63:0]     count_bank0;
  logic [63:0]     count_bank1;
  logic [63:0]     beat_data;
  logic        pop;
  logic [2:0]  stored;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [Depth-1:0][63:0] entry_data;
  logic [Depth-1:0]       entry_sof;
  logic [Depth-1:0]       entry_last;

  // MEMORY CLEAR
  // The counter runs only until the clear is done, so its gate stays closed from then until the next reset.
  scr_icg u_clear_icg (
    .clk         (clk),
    .enable      (~clear_done | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_addr <= 10'd0;
    end else begin
      clear_addr <= clear_addr + 10'd1;
      clear_done <= (clear_addr == 10'h3ff);
    end
  end

  assign hist_clear_done = clear_done;

  // FRAME SEQUENCE
  // The wait lets the last fits of the closed frame retire into the header buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 5'd0;
      running <= 1'b0;
      beat <= 11'd0;
    end else begin
      if (ro_start) begin
        waiting <= 1'b1;
        wait_count <= 5'd0;
        beat <= 11'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 5'd1;
        if (wait_count == 5'd31) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
      end else if (issue) begin
        beat <= beat + 11'd1;
        if (beat == LastBeat) begin
          running <= 1'b0;
        end
      end
    end
  end

  // BEAT ISSUE
  assign issue = running & (used != 3'(Depth));
  assign issue_info = (beat == 11'd0);
  assign issue_count = (beat > 11'd16);
  assign issue_addr = beat[9:0] - 10'd17;

  // A readout zero write goes only to a word that read nonzero, since writing zero over zero changes
  // nothing. The test takes the registered read data at stage 2, because the macro output itself leaves
  // no time for it. The clear after a hist reset writes every word, as the macros power up unknown.
  for (genvar i = 0; i < 4; i++) begin : g_port
    assign word_nonzero[i] = (macro_rd_data[i] != 32'd0);
    assign ext_rd_en[i] = issue & issue_count & (ro_bank == 1'(i / 2));
    assign ext_wr_en[i] = ~clear_done | (desc_valid[2] & desc_count[2] & (ro_bank == 1'(i / 2)) & word_nonzero[i]);
  end

  assign ext_rd_addr = issue_addr;
  assign ext_wr_addr = clear_done ? desc_addr[2] : clear_addr;

  // BEAT DESCRIPTORS
  // The zero write follows its read by three cycles. Readout addresses differ from beat to beat, so port B
  // never writes the word that port A reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 3'd0;
      desc_info <= 3'd0;
      desc_count <= 3'd0;
      desc_last <= 3'd0;
      desc_pos <= '0;
      desc_addr <= '0;
      beat_select <= '0;
    end else begin
      desc_valid <= {desc_valid[1:0], issue};
      desc_info <= {desc_info[1:0], issue_info};
      desc_count <= {desc_count[1:0], issue_count};
      desc_last <= {desc_last[1:0], beat == LastBeat};
      desc_pos <= {desc_pos[1:0], beat[3:0] - 4'd1};
      desc_addr <= {desc_addr[1:0], issue_addr};
      beat_select <= {8{desc_count[1] ? {1'b1, ro_bank} : {1'b0, desc_info[1]}}};
    end
  end

  // BEAT DATA
  assign hdr_rd_beat = desc_pos[2];

  assign count_bank0 = {macro_rd_data[1], macro_rd_data[0]};
  assign count_bank1 = {macro_rd_data[3], macro_rd_data[2]};

  for (genvar g = 0; g < 8; g++) begin : g_beat_lane
    assign beat_data[8*g +: 8] = beat_select[g][1]
                               ? (beat_select[g][0] ? count_bank1[8*g +: 8] : count_bank0[8*g +: 8])
                               : (beat_select[g][0] ? ro_info[8*g +: 8] : hdr_rd_data[8*g +: 8]);
  end

  assign ro_done = desc_valid[2] & desc_last[2];
  assign hdr_done = desc_valid[2] & ~desc_count[2] & ~desc_info[2] & (desc_pos[2] == 4'd15);

  // BEAT BUFFER
  assign pop = push_valid & push_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 3'd0;
      stored <= 3'd0;
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      read_lane_ptr <= '0;
    end else begin
      used <= used + 3'(issue) - 3'(pop);
      stored <= stored + 3'(desc_valid[2]) - 3'(pop);
      if (desc_valid[2]) begin
        write_ptr <= (write_ptr == 3'(Depth - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(Depth - 1)) ? 3'd0 : read_ptr + 3'd1;
        read_lane_ptr <= {8{(read_ptr == 3'(Depth - 1)) ? 3'd0 : read_ptr + 3'd1}};
      end
    end
  end

  for (genvar k = 0; k < Depth; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        sof;
    logic        last;

    scr_icg u_icg (
      .clk         (clk),
      .enable      (desc_valid[2] & (write_ptr == 3'(k))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      sof <= desc_info[2];
      last <= desc_last[2];
    end

    assign entry_data[k] = data;
    assign entry_sof[k] = sof;
    assign entry_last[k] = last;
  end

  // PUSH PORT
  assign push_valid = (stored != 3'd0);
  for (genvar g = 0; g < 8; g++) begin : g_push_lane
    assign push_data[8*g +: 8] = entry_data[read_lane_ptr[g]][8*g +: 8];
  end

  assign push_sof = entry_sof[read_ptr];
  assign push_last = entry_last[read_ptr];

endmodule
