// One 512x32 two-port histogram macro with its own clock gate. Port A reads and port B writes.
module scr_sram_hist_macro (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        scan_mode,
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm
);

  logic macro_clk;
  logic a_enable;
  logic b_enable;

  // MACRO CLOCK GATE
  scr_icg u_icg (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_mode),
    .gated_clk   (macro_clk)
  );

  // The macro stays disabled in scan mode, where its clock gate is held open.
  assign a_enable = a_men & ~scan_mode;
  assign b_enable = b_men & ~scan_mode;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (macro_clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (b_bm),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
