// One logical 1024x32 histogram memory, port A reading and port B writing, built from two
// 512x32 macros split on the address's top bit, each behind its own clock gate.
module scr_sram_hist (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        a_men,
  input  logic [9:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm
);

  logic        a_lo;
  logic        a_hi;
  logic        b_lo;
  logic        b_hi;
  logic        a_select;
  logic [31:0] lo_dout;
  logic [31:0] hi_dout;

  // ACCESS SPLIT
  // Address bit 9 picks the macro, bits 8 to 0 the word in it.
  assign a_lo = a_men & ~a_addr[9];
  assign a_hi = a_men & a_addr[9];
  assign b_lo = b_men & ~b_addr[9];
  assign b_hi = b_men & b_addr[9];

  // READ SELECTION
  // A macro's read data hold from one of its reads to the next, so the selection keeps the
  // last read's macro until the next read on port A. Scan mode disables both macros, so it
  // reads nothing and leaves the selection as it is.
  always_ff @(posedge clk) begin
    if (a_men & ~scan_mode) begin
      a_select <= a_addr[9];
    end
  end

  assign a_dout = a_select ? hi_dout : lo_dout;

  // MACROS
  scr_sram_hist_macro u_lo (
    .clk       (clk),
    .clk_en    (a_lo | b_lo),
    .scan_mode (scan_mode),
    .a_men     (a_lo),
    .a_addr    (a_addr[8:0]),
    .a_dout    (lo_dout),
    .b_men     (b_lo),
    .b_addr    (b_addr[8:0]),
    .b_din     (b_din),
    .b_bm      (b_bm)
  );

  scr_sram_hist_macro u_hi (
    .clk       (clk),
    .clk_en    (a_hi | b_hi),
    .scan_mode (scan_mode),
    .a_men     (a_hi),
    .a_addr    (a_addr[8:0]),
    .a_dout    (hi_dout),
    .b_men     (b_hi),
    .b_addr    (b_addr[8:0]),
    .b_din     (b_din),
    .b_bm      (b_bm)
  );

endmodule
