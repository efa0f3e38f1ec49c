// Four-state reset test: after each domain's reset no control output of the block is unknown.
`timescale 1ns/1ps
module reset_x_tb;

  logic         clk_hist;
  logic         clk_ro;
  logic         clk_ahb;
  logic         rst_hist_n;
  logic         rst_ro_n;
  logic         ahb_hresetn;
  logic [63:0]  ro_tdata;
  logic         ro_tvalid;
  logic         ro_tlast;
  logic [1:0]   ro_tuser;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ctl_hist_stop_ack;
  logic         ctl_ro_stop_ack;
  logic         ctl_irq;
  logic [7:0]   scan_out;
  logic [15:0]  controls;
  int           errors;
  int           samples;
  int           reads;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [7:0]   id_version;                // +id_version=NN, 06 unless given

  // Inputs other than clocks and resets are held at known idle values.
  magelang_scr dut (
    .clk_hist          (clk_hist),
    .clk_ro            (clk_ro),
    .clk_ahb           (clk_ahb),
    .rst_hist_n        (rst_hist_n),
    .rst_ro_n          (rst_ro_n),
    .ahb_hresetn       (ahb_hresetn),
    .fe_valid          (1'b0),
    .fe_first          (1'b0),
    .fe_hit            (64'd0),
    .fe_bin            (384'd0),
    .ro_tdata          (ro_tdata),
    .ro_tvalid         (ro_tvalid),
    .ro_tready         (1'b1),
    .ro_tlast          (ro_tlast),
    .ro_tuser          (ro_tuser),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ctl_hist_stop_req (1'b0),
    .ctl_hist_stop_ack (ctl_hist_stop_ack),
    .ctl_ro_stop_req   (1'b0),
    .ctl_ro_stop_ack   (ctl_ro_stop_ack),
    .ctl_irq           (ctl_irq),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS
  initial begin
    clk_hist = 1'b0;
    forever #4.854 clk_hist = ~clk_hist;
  end

  initial begin
    clk_ro = 1'b0;
    #3.1;
    forever #6.6665 clk_ro = ~clk_ro;
  end

  initial begin
    clk_ahb = 1'b0;
    #1.7;
    forever #10.0 clk_ahb = ~clk_ahb;
  end

  assign controls = {ro_tvalid, ro_tlast, ro_tuser, ahb_hreadyout, ahb_hresp, ctl_hist_stop_ack, ctl_ro_stop_ack,
                     ctl_irq, scan_out[6:0]};

  // Samples every control output at each clk_ahb edge for the given time.
  task automatic expect_known(string after, realtime span);
    realtime finish_time;
    finish_time = $realtime + span;
    while ($realtime < finish_time) begin
      @(posedge clk_ahb);
      samples++;
      if ($isunknown({controls, scan_out[7]})) begin
        errors++;
        if (errors <= 10) begin
          $display("%t after %s: ro_tvalid %b ro_tlast %b ro_tuser %b hreadyout %b hresp %b hist_ack %b ro_ack %b irq %b scan_out %b",
                   $realtime, after, ro_tvalid, ro_tlast, ro_tuser, ahb_hreadyout, ahb_hresp, ctl_hist_stop_ack,
                   ctl_ro_stop_ack, ctl_irq, scan_out);
        end
      end
    end
  endtask

  // REGISTER READS
  // The interrupt registers and their event synchronizers reach no control output while
  // the enables are 0, so they are read over the bus: an unknown flop there shows in the
  // read data.
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge clk_ahb);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge clk_ahb);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  task automatic expect_registers(string after);
    logic [31:0] id;
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    ahb_read(12'h000, id);
    ahb_read(12'h00C, irq_status);
    ahb_read(12'h010, irq_enable);
    reads += 3;
    if ($isunknown({id, irq_status, irq_enable}) || id[31:8] != {16'h5343, id_version}) begin
      errors++;
      $display("%t after %s: ID %h IRQ_STATUS %h IRQ_ENABLE %h, expected ID version %h", $realtime, after, id,
               irq_status, irq_enable, id_version);
    end
  endtask

  // Each reset at its minimum length of 60 ns; the synchronizers release within 100 ns.
  initial begin
    errors = 0;
    samples = 0;
    reads = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    if (!$value$plusargs("id_version=%h", id_version)) begin
      id_version = 8'h07;
    end
    rst_hist_n = 1'b0;
    rst_ro_n = 1'b0;
    ahb_hresetn = 1'b0;
    #60;
    rst_hist_n = 1'b1;
    rst_ro_n = 1'b1;
    ahb_hresetn = 1'b1;
    #100;
    expect_known("all resets", 2000);
    expect_registers("all resets");

    rst_hist_n = 1'b0;
    #60;
    rst_hist_n = 1'b1;
    #100;
    expect_known("rst_hist_n", 1000);
    expect_registers("rst_hist_n");

    rst_ro_n = 1'b0;
    #60;
    rst_ro_n = 1'b1;
    #100;
    expect_known("rst_ro_n", 1000);
    expect_registers("rst_ro_n");

    ahb_hresetn = 1'b0;
    #60;
    ahb_hresetn = 1'b1;
    #100;
    expect_known("ahb_hresetn", 1000);
    expect_registers("ahb_hresetn");

    if (samples == 0 || reads == 0) begin
      $error("RESET X FAIL: nothing sampled");
    end else if (errors != 0) begin
      $error("RESET X FAIL: %0d of %0d samples and register checks failed", errors, samples + reads / 3);
    end else begin
      $display("RESET X PASS: %0d samples and %0d register reads, every control output and read known", samples, reads);
    end
    $finish;
  end

endmodule
