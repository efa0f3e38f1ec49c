module four_stripes (clk_hist, clk_ro, clk_ahb,
  stripe0_rst_hist_n, stripe0_rst_ro_n, stripe0_ahb_hresetn, stripe0_fe_valid, stripe0_fe_first, stripe0_fe_hit, stripe0_fe_bin,
  stripe0_ro_tdata, stripe0_ro_tvalid, stripe0_ro_tready, stripe0_ro_tlast, stripe0_ro_tuser,
  stripe0_ahb_hsel, stripe0_ahb_haddr, stripe0_ahb_htrans, stripe0_ahb_hwrite, stripe0_ahb_hsize, stripe0_ahb_hwdata, stripe0_ahb_hready,
  stripe0_ahb_hreadyout, stripe0_ahb_hrdata, stripe0_ahb_hresp,
  stripe0_ctl_hist_stop_req, stripe0_ctl_hist_stop_ack, stripe0_ctl_ro_stop_req, stripe0_ctl_ro_stop_ack, stripe0_ctl_irq,
  stripe0_scan_mode, stripe0_scan_en, stripe0_scan_in, stripe0_scan_out,
  stripe1_rst_hist_n, stripe1_rst_ro_n, stripe1_ahb_hresetn, stripe1_fe_valid, stripe1_fe_first, stripe1_fe_hit, stripe1_fe_bin,
  stripe1_ro_tdata, stripe1_ro_tvalid, stripe1_ro_tready, stripe1_ro_tlast, stripe1_ro_tuser,
  stripe1_ahb_hsel, stripe1_ahb_haddr, stripe1_ahb_htrans, stripe1_ahb_hwrite, stripe1_ahb_hsize, stripe1_ahb_hwdata, stripe1_ahb_hready,
  stripe1_ahb_hreadyout, stripe1_ahb_hrdata, stripe1_ahb_hresp,
  stripe1_ctl_hist_stop_req, stripe1_ctl_hist_stop_ack, stripe1_ctl_ro_stop_req, stripe1_ctl_ro_stop_ack, stripe1_ctl_irq,
  stripe1_scan_mode, stripe1_scan_en, stripe1_scan_in, stripe1_scan_out,
  stripe2_rst_hist_n, stripe2_rst_ro_n, stripe2_ahb_hresetn, stripe2_fe_valid, stripe2_fe_first, stripe2_fe_hit, stripe2_fe_bin,
  stripe2_ro_tdata, stripe2_ro_tvalid, stripe2_ro_tready, stripe2_ro_tlast, stripe2_ro_tuser,
  stripe2_ahb_hsel, stripe2_ahb_haddr, stripe2_ahb_htrans, stripe2_ahb_hwrite, stripe2_ahb_hsize, stripe2_ahb_hwdata, stripe2_ahb_hready,
  stripe2_ahb_hreadyout, stripe2_ahb_hrdata, stripe2_ahb_hresp,
  stripe2_ctl_hist_stop_req, stripe2_ctl_hist_stop_ack, stripe2_ctl_ro_stop_req, stripe2_ctl_ro_stop_ack, stripe2_ctl_irq,
  stripe2_scan_mode, stripe2_scan_en, stripe2_scan_in, stripe2_scan_out,
  stripe3_rst_hist_n, stripe3_rst_ro_n, stripe3_ahb_hresetn, stripe3_fe_valid, stripe3_fe_first, stripe3_fe_hit, stripe3_fe_bin,
  stripe3_ro_tdata, stripe3_ro_tvalid, stripe3_ro_tready, stripe3_ro_tlast, stripe3_ro_tuser,
  stripe3_ahb_hsel, stripe3_ahb_haddr, stripe3_ahb_htrans, stripe3_ahb_hwrite, stripe3_ahb_hsize, stripe3_ahb_hwdata, stripe3_ahb_hready,
  stripe3_ahb_hreadyout, stripe3_ahb_hrdata, stripe3_ahb_hresp,
  stripe3_ctl_hist_stop_req, stripe3_ctl_hist_stop_ack, stripe3_ctl_ro_stop_req, stripe3_ctl_ro_stop_ack, stripe3_ctl_irq,
  stripe3_scan_mode, stripe3_scan_en, stripe3_scan_in, stripe3_scan_out);

  // CLOCKS
  input clk_hist;
  input clk_ro;
  input clk_ahb;

  // RESETS
  input stripe0_rst_hist_n, stripe1_rst_hist_n, stripe2_rst_hist_n, stripe3_rst_hist_n;
  input stripe0_rst_ro_n, stripe1_rst_ro_n, stripe2_rst_ro_n, stripe3_rst_ro_n;
  input stripe0_ahb_hresetn, stripe1_ahb_hresetn, stripe2_ahb_hresetn, stripe3_ahb_hresetn;

  // FRONT-END COLUMN BUSES
  input stripe0_fe_valid, stripe1_fe_valid, stripe2_fe_valid, stripe3_fe_valid;
  input stripe0_fe_first, stripe1_fe_first, stripe2_fe_first, stripe3_fe_first;
  input [63:0] stripe0_fe_hit, stripe1_fe_hit, stripe2_fe_hit, stripe3_fe_hit;
  input [383:0] stripe0_fe_bin, stripe1_fe_bin, stripe2_fe_bin, stripe3_fe_bin;

  // READOUT STREAMS
  output [63:0] stripe0_ro_tdata, stripe1_ro_tdata, stripe2_ro_tdata, stripe3_ro_tdata;
  output stripe0_ro_tvalid, stripe1_ro_tvalid, stripe2_ro_tvalid, stripe3_ro_tvalid;
  input stripe0_ro_tready, stripe1_ro_tready, stripe2_ro_tready, stripe3_ro_tready;
  output stripe0_ro_tlast, stripe1_ro_tlast, stripe2_ro_tlast, stripe3_ro_tlast;
  output [1:0] stripe0_ro_tuser, stripe1_ro_tuser, stripe2_ro_tuser, stripe3_ro_tuser;

  // REGISTER PORTS
  input stripe0_ahb_hsel, stripe1_ahb_hsel, stripe2_ahb_hsel, stripe3_ahb_hsel;
  input [11:0] stripe0_ahb_haddr, stripe1_ahb_haddr, stripe2_ahb_haddr, stripe3_ahb_haddr;
  input [1:0] stripe0_ahb_htrans, stripe1_ahb_htrans, stripe2_ahb_htrans, stripe3_ahb_htrans;
  input stripe0_ahb_hwrite, stripe1_ahb_hwrite, stripe2_ahb_hwrite, stripe3_ahb_hwrite;
  input [2:0] stripe0_ahb_hsize, stripe1_ahb_hsize, stripe2_ahb_hsize, stripe3_ahb_hsize;
  input [31:0] stripe0_ahb_hwdata, stripe1_ahb_hwdata, stripe2_ahb_hwdata, stripe3_ahb_hwdata;
  input stripe0_ahb_hready, stripe1_ahb_hready, stripe2_ahb_hready, stripe3_ahb_hready;
  output stripe0_ahb_hreadyout, stripe1_ahb_hreadyout, stripe2_ahb_hreadyout, stripe3_ahb_hreadyout;
  output [31:0] stripe0_ahb_hrdata, stripe1_ahb_hrdata, stripe2_ahb_hrdata, stripe3_ahb_hrdata;
  output stripe0_ahb_hresp, stripe1_ahb_hresp, stripe2_ahb_hresp, stripe3_ahb_hresp;

  // STOP HANDSHAKES AND INTERRUPTS
  input stripe0_ctl_hist_stop_req, stripe1_ctl_hist_stop_req, stripe2_ctl_hist_stop_req, stripe3_ctl_hist_stop_req;
  output stripe0_ctl_hist_stop_ack, stripe1_ctl_hist_stop_ack, stripe2_ctl_hist_stop_ack, stripe3_ctl_hist_stop_ack;
  input stripe0_ctl_ro_stop_req, stripe1_ctl_ro_stop_req, stripe2_ctl_ro_stop_req, stripe3_ctl_ro_stop_req;
  output stripe0_ctl_ro_stop_ack, stripe1_ctl_ro_stop_ack, stripe2_ctl_ro_stop_ack, stripe3_ctl_ro_stop_ack;
  output stripe0_ctl_irq, stripe1_ctl_irq, stripe2_ctl_irq, stripe3_ctl_irq;

  // TEST
  input stripe0_scan_mode, stripe1_scan_mode, stripe2_scan_mode, stripe3_scan_mode;
  input stripe0_scan_en, stripe1_scan_en, stripe2_scan_en, stripe3_scan_en;
  input [7:0] stripe0_scan_in, stripe1_scan_in, stripe2_scan_in, stripe3_scan_in;
  output [7:0] stripe0_scan_out, stripe1_scan_out, stripe2_scan_out, stripe3_scan_out;

  magelang_scr stripe0 (  // columns 0 to 63
    .clk_hist(clk_hist), .clk_ro(clk_ro), .clk_ahb(clk_ahb),
    .rst_hist_n(stripe0_rst_hist_n), .rst_ro_n(stripe0_rst_ro_n), .ahb_hresetn(stripe0_ahb_hresetn),
    .fe_valid(stripe0_fe_valid), .fe_first(stripe0_fe_first), .fe_hit(stripe0_fe_hit), .fe_bin(stripe0_fe_bin),
    .ro_tdata(stripe0_ro_tdata), .ro_tvalid(stripe0_ro_tvalid), .ro_tready(stripe0_ro_tready),
    .ro_tlast(stripe0_ro_tlast), .ro_tuser(stripe0_ro_tuser),
    .ahb_hsel(stripe0_ahb_hsel), .ahb_haddr(stripe0_ahb_haddr), .ahb_htrans(stripe0_ahb_htrans),
    .ahb_hwrite(stripe0_ahb_hwrite), .ahb_hsize(stripe0_ahb_hsize), .ahb_hwdata(stripe0_ahb_hwdata),
    .ahb_hready(stripe0_ahb_hready), .ahb_hreadyout(stripe0_ahb_hreadyout), .ahb_hrdata(stripe0_ahb_hrdata),
    .ahb_hresp(stripe0_ahb_hresp),
    .ctl_hist_stop_req(stripe0_ctl_hist_stop_req), .ctl_hist_stop_ack(stripe0_ctl_hist_stop_ack),
    .ctl_ro_stop_req(stripe0_ctl_ro_stop_req), .ctl_ro_stop_ack(stripe0_ctl_ro_stop_ack), .ctl_irq(stripe0_ctl_irq),
    .scan_mode(stripe0_scan_mode), .scan_en(stripe0_scan_en), .scan_in(stripe0_scan_in), .scan_out(stripe0_scan_out));

  magelang_scr stripe1 (  // columns 64 to 127
    .clk_hist(clk_hist), .clk_ro(clk_ro), .clk_ahb(clk_ahb),
    .rst_hist_n(stripe1_rst_hist_n), .rst_ro_n(stripe1_rst_ro_n), .ahb_hresetn(stripe1_ahb_hresetn),
    .fe_valid(stripe1_fe_valid), .fe_first(stripe1_fe_first), .fe_hit(stripe1_fe_hit), .fe_bin(stripe1_fe_bin),
    .ro_tdata(stripe1_ro_tdata), .ro_tvalid(stripe1_ro_tvalid), .ro_tready(stripe1_ro_tready),
    .ro_tlast(stripe1_ro_tlast), .ro_tuser(stripe1_ro_tuser),
    .ahb_hsel(stripe1_ahb_hsel), .ahb_haddr(stripe1_ahb_haddr), .ahb_htrans(stripe1_ahb_htrans),
    .ahb_hwrite(stripe1_ahb_hwrite), .ahb_hsize(stripe1_ahb_hsize), .ahb_hwdata(stripe1_ahb_hwdata),
    .ahb_hready(stripe1_ahb_hready), .ahb_hreadyout(stripe1_ahb_hreadyout), .ahb_hrdata(stripe1_ahb_hrdata),
    .ahb_hresp(stripe1_ahb_hresp),
    .ctl_hist_stop_req(stripe1_ctl_hist_stop_req), .ctl_hist_stop_ack(stripe1_ctl_hist_stop_ack),
    .ctl_ro_stop_req(stripe1_ctl_ro_stop_req), .ctl_ro_stop_ack(stripe1_ctl_ro_stop_ack), .ctl_irq(stripe1_ctl_irq),
    .scan_mode(stripe1_scan_mode), .scan_en(stripe1_scan_en), .scan_in(stripe1_scan_in), .scan_out(stripe1_scan_out));

  magelang_scr stripe2 (  // columns 128 to 191
    .clk_hist(clk_hist), .clk_ro(clk_ro), .clk_ahb(clk_ahb),
    .rst_hist_n(stripe2_rst_hist_n), .rst_ro_n(stripe2_rst_ro_n), .ahb_hresetn(stripe2_ahb_hresetn),
    .fe_valid(stripe2_fe_valid), .fe_first(stripe2_fe_first), .fe_hit(stripe2_fe_hit), .fe_bin(stripe2_fe_bin),
    .ro_tdata(stripe2_ro_tdata), .ro_tvalid(stripe2_ro_tvalid), .ro_tready(stripe2_ro_tready),
    .ro_tlast(stripe2_ro_tlast), .ro_tuser(stripe2_ro_tuser),
    .ahb_hsel(stripe2_ahb_hsel), .ahb_haddr(stripe2_ahb_haddr), .ahb_htrans(stripe2_ahb_htrans),
    .ahb_hwrite(stripe2_ahb_hwrite), .ahb_hsize(stripe2_ahb_hsize), .ahb_hwdata(stripe2_ahb_hwdata),
    .ahb_hready(stripe2_ahb_hready), .ahb_hreadyout(stripe2_ahb_hreadyout), .ahb_hrdata(stripe2_ahb_hrdata),
    .ahb_hresp(stripe2_ahb_hresp),
    .ctl_hist_stop_req(stripe2_ctl_hist_stop_req), .ctl_hist_stop_ack(stripe2_ctl_hist_stop_ack),
    .ctl_ro_stop_req(stripe2_ctl_ro_stop_req), .ctl_ro_stop_ack(stripe2_ctl_ro_stop_ack), .ctl_irq(stripe2_ctl_irq),
    .scan_mode(stripe2_scan_mode), .scan_en(stripe2_scan_en), .scan_in(stripe2_scan_in), .scan_out(stripe2_scan_out));

  magelang_scr stripe3 (  // columns 192 to 255
    .clk_hist(clk_hist), .clk_ro(clk_ro), .clk_ahb(clk_ahb),
    .rst_hist_n(stripe3_rst_hist_n), .rst_ro_n(stripe3_rst_ro_n), .ahb_hresetn(stripe3_ahb_hresetn),
    .fe_valid(stripe3_fe_valid), .fe_first(stripe3_fe_first), .fe_hit(stripe3_fe_hit), .fe_bin(stripe3_fe_bin),
    .ro_tdata(stripe3_ro_tdata), .ro_tvalid(stripe3_ro_tvalid), .ro_tready(stripe3_ro_tready),
    .ro_tlast(stripe3_ro_tlast), .ro_tuser(stripe3_ro_tuser),
    .ahb_hsel(stripe3_ahb_hsel), .ahb_haddr(stripe3_ahb_haddr), .ahb_htrans(stripe3_ahb_htrans),
    .ahb_hwrite(stripe3_ahb_hwrite), .ahb_hsize(stripe3_ahb_hsize), .ahb_hwdata(stripe3_ahb_hwdata),
    .ahb_hready(stripe3_ahb_hready), .ahb_hreadyout(stripe3_ahb_hreadyout), .ahb_hrdata(stripe3_ahb_hrdata),
    .ahb_hresp(stripe3_ahb_hresp),
    .ctl_hist_stop_req(stripe3_ctl_hist_stop_req), .ctl_hist_stop_ack(stripe3_ctl_hist_stop_ack),
    .ctl_ro_stop_req(stripe3_ctl_ro_stop_req), .ctl_ro_stop_ack(stripe3_ctl_ro_stop_ack), .ctl_irq(stripe3_ctl_irq),
    .scan_mode(stripe3_scan_mode), .scan_en(stripe3_scan_en), .scan_in(stripe3_scan_in), .scan_out(stripe3_scan_out));

endmodule
