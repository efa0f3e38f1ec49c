// Header buffer of the 64 position words of a frame's last shot.
module scr_header_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        hdr_clear,
  input  logic        hdr_we,
  input  logic [5:0]  hdr_col,
  input  logic [15:0] hdr_word,
  input  logic [3:0]  rd_beat,
  output logic [63:0] rd_data
);

  logic        write_clk;
  logic        clear;
  logic        write;
  logic [5:0]  write_col;
  logic [15:0] write_word;
  logic [15:0] load_word;
  logic [63:0][15:0] words;

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      write <= 1'b0;
    end else begin
      clear <= hdr_clear;
      write <= hdr_we;
    end
  end

  // The column and word load only with a write, so the data inputs of the word flops stay still between
  // writes. They are read only in the cycle after hdr_we.
  scr_icg u_write_icg (
    .clk         (clk),
    .enable      (hdr_we | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_col <= 6'd0;
      write_word <= 16'd0;
    end else begin
      write_col <= hdr_col;
      write_word <= hdr_word;
    end
  end

  // A clear covers every word and wins over a write of the same cycle.
  assign load_word = clear ? 16'd0 : write_word;

  // WORD STORE
  for (genvar w = 0; w < 64; w++) begin : g_word
    logic        word_clk;
    logic [15:0] word;

    scr_icg u_icg (
      .clk         (clk),
      .enable      (clear | (write & (write_col == 6'(w)))),
      .test_enable (scan_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= load_word;
    end

    assign words[w] = word;
  end

  // READ PORT
  assign rd_data = {words[{rd_beat, 2'd3}], words[{rd_beat, 2'd2}], words[{rd_beat, 2'd1}], words[{rd_beat, 2'd0}]};

endmodule
