module magelang_scr (clk_ahb, scan_en, scan_in, scan_out);
  input clk_ahb;
  input scan_en;
  input scan_in;
  output scan_out;
  wire clk_root;
  wire clk_spare;
  wire tie_high;
  wire spare_chain;
  wire spare_q;
  sg13g2_buf_16 clkbuf_0_clk_ahb (.A(clk_ahb), .X(clk_root));
  sg13g2_buf_8 clkbuf_1_spare (.A(clk_root), .X(clk_spare));
  sg13g2_tiehi spare_0_tie0 (.L_HI(tie_high));
  sg13g2_sdfrbp_1 spare_0_flop0 (.CLK(clk_spare), .D(tie_high), .RESET_B(tie_high), .SCD(scan_in), .SCE(scan_en), .Q(spare_chain), .Q_N());
  sg13g2_sdfrbp_1 spare_0_flop1 (.CLK(clk_spare), .D(tie_high), .RESET_B(tie_high), .SCD(spare_chain), .SCE(scan_en), .Q(spare_q), .Q_N());
  sg13g2_sdfrbp_1 register_flop (.CLK(clk_root), .D(spare_q), .RESET_B(tie_high), .SCD(spare_q), .SCE(scan_en), .Q(scan_out), .Q_N());
endmodule
