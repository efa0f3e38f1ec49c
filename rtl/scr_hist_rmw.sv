// Histogram read-modify-write pipeline of one logical HIST memory, with bypass from the writes in flight.
module scr_hist_rmw #(
  parameter int BANK  = 0,
  parameter int MACRO = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        fp_valid,
  input  logic        fp_bank,
  input  logic [5:0]  fp_col,
  input  logic [5:0]  fp_bin,
  input  logic        ext_rd_en,
  input  logic [9:0]  ext_rd_addr,
  input  logic        ext_wr_en,
  input  logic [9:0]  ext_wr_addr,
  output logic [31:0] rd_data
);

  // Bin index b = 64 * column + bin: macro b[1], address b[11:2], half b[0].
  logic       count_hit;
  logic [9:0] count_addr;

  // Read stage, at the port A pins
  logic       a_men;
  logic [9:0] a_addr;
  logic       read_valid;
  logic       read_half;

  // Data-out stage
  logic       dout_clk;
  logic       dout_valid;
  logic [9:0] dout_addr;
  logic       dout_half;
  logic       match_inc;
  logic       match_write;
  logic       match_done;

  // Increment stage, selects copied per byte lane
  logic        inc_clk;
  logic        inc_valid;
  logic [9:0]  inc_addr;
  logic        inc_half;
  logic [3:0]  use_write;
  logic [3:0]  use_done;
  logic [3:0]  use_older;
  logic [31:0] inc_word;
  logic [15:0] inc_base;
  logic [15:0] inc_value;
  logic [31:0] inc_result;

  // Write stage, at the port B pins
  logic        b_men;
  logic [9:0]  b_addr;
  logic        write_valid;
  logic [31:0] write_word;

  // Writes done, one and two cycles back
  logic        done_clk;
  logic        done_valid;
  logic [9:0]  done_addr;
  logic [31:0] done_word;
  logic [31:0] older_word;

  logic [31:0] a_dout;

  // COUNT SELECTION
  assign count_hit = fp_valid & (fp_bank == 1'(BANK)) & (fp_bin[1] == 1'(MACRO));
  assign count_addr = {fp_col, fp_bin[5:2]};

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_addr <= 10'd0;
      read_valid <= 1'b0;
      read_half <= 1'b0;
    end else begin
      a_men <= count_hit | ext_rd_en;
      a_addr <= count_hit ? count_addr : ext_rd_addr;
      read_valid <= count_hit;
      read_half <= fp_bin[0];
    end
  end

  // DATA-OUT STAGE
  // The three older counts still in flight are compared here, one cycle ahead of their use. They are
  // compared by word, not by half: the macro has no conflict handling, so a read at the edge that writes
  // the same word returns nothing usable, not even in the half that the write leaves alone. Every count
  // therefore writes its whole word, and the bypass supplies both halves.
  assign match_inc = inc_valid & (inc_addr == dout_addr);
  assign match_write = write_valid & (b_addr == dout_addr);
  assign match_done = done_valid & (done_addr == dout_addr);

  // The data-out, increment and done stages carry counts only, so each is clocked while a count enters or
  // leaves it. Readout reads, captures and writes through the read stage, rd_data and the write stage, which
  // keep the free clock.
  scr_icg u_dout_icg (
    .clk         (clk),
    .enable      (read_valid | dout_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_addr <= 10'd0;
      dout_half <= 1'b0;
    end else begin
      dout_valid <= read_valid;
      dout_addr <= a_addr;
      dout_half <= read_half;
    end
  end

  // DOUT is captured with no logic in front, because clock to data out takes most of the period.
  always_ff @(posedge clk) begin
    rd_data <= a_dout;
  end

  // INCREMENT STAGE
  scr_icg u_inc_icg (
    .clk         (clk),
    .enable      (dout_valid | inc_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (inc_clk)
  );

  always_ff @(posedge inc_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_valid <= 1'b0;
      inc_addr <= 10'd0;
      inc_half <= 1'b0;
      use_write <= 4'b0000;
      use_done <= 4'b0000;
      use_older <= 4'b0000;
    end else begin
      inc_valid <= dout_valid;
      inc_addr <= dout_addr;
      inc_half <= dout_half;
      use_write <= {4{match_inc}};
      use_done <= {4{match_write}};
      use_older <= {4{match_done}};
    end
  end

  // The newest matching count in flight replaces the macro data, since it already holds the older ones.
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign inc_word[8*k +: 8] = use_write[k] ? write_word[8*k +: 8]
                              : use_done[k] ? done_word[8*k +: 8]
                              : use_older[k] ? older_word[8*k +: 8]
                              : rd_data[8*k +: 8];
  end

  assign inc_base = inc_half ? inc_word[31:16] : inc_word[15:0];
  assign inc_value = (&inc_base) ? inc_base : inc_base + 16'd1;
  assign inc_result = inc_half ? {inc_value, inc_word[15:0]} : {inc_word[31:16], inc_value};

  // WRITE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= 1'b0;
      b_addr <= 10'd0;
      write_valid <= 1'b0;
      write_word <= 32'd0;
    end else begin
      b_men <= inc_valid | ext_wr_en;
      b_addr <= inc_valid ? inc_addr : ext_wr_addr;
      write_valid <= inc_valid;
      write_word <= inc_valid ? inc_result : 32'd0;
    end
  end

  // WRITES DONE
  scr_icg u_done_icg (
    .clk         (clk),
    .enable      (write_valid | done_valid | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_addr <= 10'd0;
      done_word <= 32'd0;
      older_word <= 32'd0;
    end else begin
      done_valid <= write_valid;
      done_addr <= b_addr;
      done_word <= write_word;
      older_word <= done_word;
    end
  end

  // MACROS
  scr_sram_hist u_sram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_men     (a_men),
    .a_addr    (a_addr),
    .a_dout    (a_dout),
    .b_men     (b_men),
    .b_addr    (b_addr),
    .b_din     (write_word),
    .b_bm      (32'hFFFF_FFFF)
  );

endmodule
