// Readout FIFO of flops between clk_hist and clk_ro, with Gray pointers and a flush by either reset.
module scr_ro_fifo (
  // write side, clk_hist_g
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        read_rst_write_n,     // ro reset, released in write_clk
  input  logic        write_hold,           // restart after a stop of clk_hist
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        push_sof,
  input  logic        push_last,
  output logic        push_ready,

  // read side, clk_ro_g
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        write_rst_read_n,     // hist reset, released in read_clk
  input  logic        read_hold,            // restart after a stop of clk_ro
  input  logic        pop,
  output logic        pop_valid,
  output logic [63:0] pop_data,
  output logic        pop_sof,
  output logic        pop_last,
  output logic        read_flush,           // the read side is flushing after a hist reset

  input  logic        scan_mode
);

  localparam int DEPTH = 16;
  localparam int PTR_WIDTH = 5;
  localparam int WORD_WIDTH = 66;

  logic [WORD_WIDTH-1:0] word_data [DEPTH];

  logic                 write_link_clear_n;
  logic                 read_link_clear_n;

  logic [PTR_WIDTH-1:0] write_bin;
  logic [PTR_WIDTH-1:0] write_bin_next;
  logic [PTR_WIDTH-1:0] write_gray;
  logic                 read_alive;
  logic                 read_up;
  logic                 write_flushed;
  logic                 write_confirm;
  logic [PTR_WIDTH-1:0] read_gray_sync;
  logic [PTR_WIDTH-1:0] read_gray_seen;
  logic                 read_confirm_sync;
  logic                 read_confirm_seen;
  logic                 write_link;
  logic                 full;
  logic                 push_fire;

  logic [PTR_WIDTH-1:0] read_bin;
  logic [PTR_WIDTH-1:0] read_bin_next;
  logic [PTR_WIDTH-1:0] read_gray;
  logic                 write_alive;
  logic                 write_up;
  logic                 read_flushed;
  logic                 read_confirm;
  logic [PTR_WIDTH-1:0] write_gray_sync;
  logic [PTR_WIDTH-1:0] write_gray_seen;
  logic                 write_confirm_sync;
  logic                 write_confirm_seen;
  logic                 read_link;
  logic                 empty;
  logic                 pop_fire;

  // LINK PROTOCOL
  // The other side's reset clears a sticky flag asynchronously, so it is seen even while this clock is
  // stopped, and its synchronized copy flushes this pointer. Transfers then wait until the other side has
  // confirmed its own flush, which keeps both pointers at zero together. Each side takes the other side's
  // reset through a synchronizer on its own clock, so every flag is released in the clock that loads it.
  assign write_link_clear_n = write_rst_n & read_rst_write_n;
  assign read_link_clear_n = read_rst_n & write_rst_read_n;

  // Pointer copies take one stage more than the flag copies. A reset moves the other side's Gray pointer in
  // several bits at once, and the flag must block transfers before a sample of that jump is used.

  // WRITE SIDE
  always_ff @(posedge write_clk or negedge read_rst_write_n) begin
    if (!read_rst_write_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  scr_sync #(
    .WIDTH (1)
  ) u_read_up_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_alive),
    .q     (read_up)
  );

  always_ff @(posedge write_clk or negedge write_link_clear_n) begin
    if (!write_link_clear_n) begin
      write_flushed <= 1'b0;
      write_confirm <= 1'b0;
    end else begin
      write_flushed <= write_flushed | ~read_up;
      write_confirm <= write_flushed & read_up;
    end
  end

  scr_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  scr_sync #(
    .WIDTH (1)
  ) u_read_confirm_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_confirm),
    .q     (read_confirm_sync)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
      read_confirm_seen <= 1'b0;
    end else begin
      read_gray_seen <= read_gray_sync;
      read_confirm_seen <= read_confirm_sync;
    end
  end

  assign write_link = read_up & read_confirm_seen;
  assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign push_ready = write_link & ~write_hold & ~full;
  assign push_fire = push_valid & push_ready;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (!read_up) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push_fire) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // WORD STORE
  // Each word has its own gate, opened by the push into that word, so a word is clocked only when it loads.
  // Each word is a register of its own block: one array written from sixteen clocks would read as a
  // memory with sixteen write ports in the RTL comparison.
  for (genvar k = 0; k < DEPTH; k++) begin : memory
    logic                  word_clk;
    logic [WORD_WIDTH-1:0] word;  // no reset, so a hist reset never changes a word being read

    scr_icg u_icg (
      .clk         (write_clk),
      .enable      (push_fire & (write_bin[3:0] == 4'(k))),
      .test_enable (scan_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {push_last, push_sof, push_data};
    end

    assign word_data[k] = word;
  end

  // READ SIDE
  always_ff @(posedge read_clk or negedge write_rst_read_n) begin
    if (!write_rst_read_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  scr_sync #(
    .WIDTH (1)
  ) u_write_up_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_alive),
    .q     (write_up)
  );

  always_ff @(posedge read_clk or negedge read_link_clear_n) begin
    if (!read_link_clear_n) begin
      read_flushed <= 1'b0;
      read_confirm <= 1'b0;
    end else begin
      read_flushed <= read_flushed | ~write_up;
      read_confirm <= read_flushed & write_up;
    end
  end

  scr_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  scr_sync #(
    .WIDTH (1)
  ) u_write_confirm_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_confirm),
    .q     (write_confirm_sync)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
      write_confirm_seen <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      write_confirm_seen <= write_confirm_sync;
    end
  end

  assign read_link = write_up & write_confirm_seen;
  assign empty = read_gray == write_gray_seen;
  assign pop_valid = read_link & ~read_hold & ~empty;
  assign pop_fire = pop & pop_valid;
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (!write_up) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop_fire) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign {pop_last, pop_sof, pop_data} = word_data[read_bin[3:0]];
  assign read_flush = ~write_up;

endmodule
