package scr_model_pkg;

  localparam int COLUMNS = 64;
  localparam int ROWS = 64;
  localparam int BINS = 64;
  localparam int COUNT_WORDS = COLUMNS * BINS;
  localparam int FRAME_BEATS = 1041;
  localparam int POSITION_BEAT = 1;
  localparam int COUNT_BEAT = 17;
  localparam int UPDATE_CYCLES = 24;       // loop length of one tracker update
  localparam int COUNT_MAX = 16'hFFFF;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_FRAME_SHOTS = 12'h020;
  localparam logic [11:0] ADDR_TRK_CTRL    = 12'h024;
  localparam logic [11:0] ADDR_COMMIT      = 12'h028;

  localparam logic [7:0]  VERSION = 8'h07;
  localparam logic [15:0] FRAME_SHOTS_RESET = 16'd24;
  localparam logic [31:0] TRK_CTRL_RESET = 32'h0080_4107;
  localparam logic [31:0] TRK_CTRL_MASK = 32'h0FFF_FFFF;

  typedef struct {
    int unsigned frame_shots;              // as written, 0 acts as 1
    bit          enable;
    int unsigned leak;
    int unsigned increment;
    int unsigned search;
    int unsigned min_sum;
  } scr_config_t;

  function automatic scr_config_t decode_config(logic [15:0] frame_shots, logic [31:0] trk_ctrl);
    scr_config_t settings;
    settings.frame_shots = frame_shots;
    settings.enable = trk_ctrl[0];
    settings.leak = trk_ctrl[3:1];
    settings.increment = trk_ctrl[11:4];
    settings.search = trk_ctrl[15:12];
    settings.min_sum = trk_ctrl[27:16];
    return settings;
  endfunction

  function automatic int unsigned frame_length(scr_config_t settings);
    return (settings.frame_shots == 0) ? 1 : settings.frame_shots;
  endfunction

  // Only the tracker fields change the counts of a frame.
  function automatic bit same_tracking(scr_config_t a, scr_config_t b);
    return a.enable == b.enable && a.leak == b.leak && a.increment == b.increment &&
           a.search == b.search && a.min_sum == b.min_sum;
  endfunction

  // First shot of the first frame that the stream sends after a ro reset. The frame in readout is lost only
  // when its info beat was written into the FIFO before the hist side saw the flush.
  function automatic int ro_reset_next_first(int readout_first, bit info_written, int open_first);
    return info_written ? open_first : readout_first;
  endfunction

  typedef struct {
    longint      cycle;
    int          segment;                  // stops seen before this column
    int          shot;                     // unwrapped shot index since the hist reset
    int          column;
    logic [63:0] hit;
    logic [383:0] bin;
  } scr_column_t;

  typedef struct {
    bit          valid;
    longint      cycle;
    int          segment;
    int          shot;
    logic [15:0] word;
  } scr_update_t;

  // Expected content of one frame. A position word has an alternative where an update
  // may have retired either just before or within the frame's last shot.
  class scr_frame;
    int          first_shot;
    int          shots;
    logic [15:0] position[COLUMNS];
    logic [15:0] position_alt[COLUMNS];
    int unsigned count[COUNT_WORDS];

    function logic [63:0] beat(int index);
      logic [63:0] data;
      data = '0;
      if (index >= POSITION_BEAT && index < COUNT_BEAT) begin
        for (int lane = 0; lane < 4; lane++)
          data[16*lane +: 16] = position[4*(index - POSITION_BEAT) + lane];
      end else if (index >= COUNT_BEAT && index < FRAME_BEATS) begin
        for (int lane = 0; lane < 4; lane++)
          data[16*lane +: 16] = count[4*(index - COUNT_BEAT) + lane][15:0];
      end
      return data;
    endfunction

    function bit lane_matches(int index, int lane, logic [15:0] seen);
      int column;
      if (index >= POSITION_BEAT && index < COUNT_BEAT) begin
        column = 4*(index - POSITION_BEAT) + lane;
        return seen === position[column] || seen === position_alt[column];
      end
      return seen === beat(index)[16*lane +: 16];
    endfunction
  endclass

  // Column path of one hist reset epoch. Columns are queued as they are accepted and
  // evaluated frame by frame, once the stream has named the frame's shots and the
  // configuration that it ran with.
  class scr_model;
    int          window_rows;
    int          half;
    int          last_start;

    // TRACKER STATE
    int          start_row[COLUMNS];
    int          start_before[COLUMNS];    // start row seen until the last update retires
    int          misses[COLUMNS];
    int unsigned profile[COLUMNS][ROWS];
    scr_update_t last_update[COLUMNS];

    // COLUMN NUMBERING
    bit          seen_first;
    int          column_number;
    int          shots_accepted;
    int          segment;
    longint      columns_accepted;
    bit          overrun;                  // the last accepted column set SHOT_OVERRUN
    int          overruns;

    scr_column_t pending[$];
    int          evaluated_shots;
    string       error_text;

    function new(int rows);
      window_rows = rows;
      half = rows / 2;
      last_start = ROWS - rows;
      for (int c = 0; c < COLUMNS; c++) begin
        start_row[c] = 32 - half;
        start_before[c] = 32 - half;
        misses[c] = 0;
        last_update[c] = '{valid: 0, cycle: 0, segment: 0, shot: 0, word: 16'h0000};
        for (int r = 0; r < ROWS; r++)
          profile[c][r] = 0;
      end
      seen_first = 0;
      column_number = 0;
      shots_accepted = 0;
      segment = 0;
      columns_accepted = 0;
      overrun = 0;
      overruns = 0;
      evaluated_shots = 0;
      error_text = "";
    endfunction

    // Every accepted column, with its clk_hist cycle number.
    function void accept(longint cycle, bit first, logic [63:0] hit, logic [383:0] bin);
      scr_column_t column;
      overrun = !first && seen_first && column_number == COLUMNS - 1;
      if (overrun)
        overruns++;
      if (first) begin
        column_number = 0;
        shots_accepted++;
        seen_first = 1;
      end else begin
        column_number = (column_number + 1) % COLUMNS;
      end
      column.cycle = cycle;
      column.segment = segment;
      column.shot = shots_accepted - 1;
      column.column = column_number;
      column.hit = hit;
      column.bin = bin;
      pending.push_back(column);
      columns_accepted++;
    endfunction

    // A stop retires every update in flight.
    function void drain();
      segment++;
    endfunction

    function int first_photon(scr_column_t column, int start);
      int best;
      best = -1;
      for (int r = start; r < start + window_rows; r++)
        if (column.hit[r] && (best < 0 || column.bin[6*r +: 6] < best))
          best = column.bin[6*r +: 6];
      return best;
    endfunction

    function bit in_flight(int c, scr_column_t column);
      return last_update[c].valid && last_update[c].segment == column.segment &&
             column.cycle - last_update[c].cycle < UPDATE_CYCLES;
    endfunction

    // Leaky counts, fit and next start row of one column.
    function void update(scr_column_t column, scr_config_t settings);
      int c;
      int start;
      int span;
      int sum;
      int moment;
      int position;
      int next;
      bit fit;
      c = column.column;
      start = start_row[c];
      span = start + half - 6;
      if (span < 0)
        span = 0;
      span = span / 4;
      if (span > 12)
        span = 12;

      sum = 0;
      moment = 0;
      for (int i = 0; i < 16; i++) begin
        int r;
        int unsigned p;
        r = 4*span + i;
        p = profile[c][r];
        p = p - ((p + (1 << settings.leak) - 1) >> settings.leak) + (column.hit[r] ? settings.increment : 0);
        if (p > 255)
          p = 255;
        profile[c][r] = p;
        sum += p;
        moment += i * p;
      end

      fit = sum >= ((settings.min_sum == 0) ? 1 : settings.min_sum);
      if (fit) begin
        position = 64*span + (16*moment) / sum;
        next = ((position + 8) >> 4) - half;
        if (next < 0)
          next = 0;
        if (next > last_start)
          next = last_start;
        misses[c] = 0;
      end else begin
        position = 0;
        next = start;
        if (misses[c] < 15)
          misses[c]++;
        if (settings.search != 0 && misses[c] >= settings.search) begin
          next = (start + 8 <= last_start) ? start + 8 : 0;
          misses[c] = 0;
        end
      end

      start_before[c] = start;
      start_row[c] = next;
      last_update[c].valid = 1;
      last_update[c].cycle = column.cycle;
      last_update[c].segment = column.segment;
      last_update[c].shot = column.shot;
      last_update[c].word = fit ? (16'h8000 | position[9:0]) : 16'hC000;
    endfunction

    // Histogram and tracker work of one column. Counts go to frame when it is given.
    function void process(scr_column_t column, scr_config_t settings, scr_frame frame);
      int c;
      int start;
      int bin;
      bit skip;
      c = column.column;
      skip = in_flight(c, column);
      start = skip ? start_before[c] : start_row[c];
      bin = first_photon(column, start);
      // Nested so that no simulator reads the counts of a frame that is not given.
      if (frame != null && bin >= 0) begin
        if (frame.count[64*c + bin] < COUNT_MAX)
          frame.count[64*c + bin]++;
      end
      if (!skip && settings.enable)
        update(column, settings);
    endfunction

    function bit complete(int end_shot);
      return shots_accepted > end_shot;
    endfunction

    // Shots of frames that never reached the stream still move the tracker.
    function bit skip_to(int shot, scr_config_t settings);
      if (shot < evaluated_shots) begin
        error_text = $sformatf("shot %0d is before the next unevaluated shot %0d", shot, evaluated_shots);
        return 0;
      end
      while (pending.size() > 0 && pending[0].shot < shot)
        process(pending.pop_front(), settings, null);
      evaluated_shots = shot;
      return 1;
    endfunction

    function scr_frame evaluate(int first_shot, int shots, scr_config_t settings);
      scr_frame frame;
      scr_update_t prior[COLUMNS];
      bit seen_last[COLUMNS];
      int last_shot;
      longint last_start_cycle;
      int last_segment;
      bit last_started;

      if (first_shot != evaluated_shots) begin
        error_text = $sformatf("frame starts at shot %0d, expected shot %0d", first_shot, evaluated_shots);
        return null;
      end
      if (!complete(first_shot + shots - 1) || pending.size() == 0 || pending[0].shot != first_shot) begin
        error_text = $sformatf("frame of shots %0d to %0d names shots not accepted", first_shot,
                               first_shot + shots - 1);
        return null;
      end

      frame = new();
      frame.first_shot = first_shot;
      frame.shots = shots;
      for (int i = 0; i < COUNT_WORDS; i++)
        frame.count[i] = 0;
      last_shot = first_shot + shots - 1;
      last_started = 0;
      last_start_cycle = 0;
      last_segment = 0;
      for (int c = 0; c < COLUMNS; c++)
        seen_last[c] = 0;

      while (pending.size() > 0 && pending[0].shot <= last_shot) begin
        scr_column_t column;
        column = pending.pop_front();
        if (column.shot == last_shot && !last_started) begin
          last_started = 1;
          last_start_cycle = column.cycle;
          last_segment = column.segment;
          prior = last_update;
        end
        process(column, settings, frame);
        if (column.shot == last_shot && last_update[column.column].valid &&
            last_update[column.column].shot == last_shot)
          seen_last[column.column] = 1;
      end
      evaluated_shots = last_shot + 1;

      for (int c = 0; c < COLUMNS; c++) begin
        if (seen_last[c]) begin
          frame.position[c] = last_update[c].word;
          frame.position_alt[c] = last_update[c].word;
        end else begin
          frame.position[c] = 16'h0000;
          frame.position_alt[c] = 16'h0000;
          if (prior[c].valid && prior[c].segment == last_segment &&
              prior[c].cycle > last_start_cycle - UPDATE_CYCLES)
            frame.position_alt[c] = prior[c].word;
        end
      end
      return frame;
    endfunction
  endclass

  // Register file as software sees it. Status bits that other clocks set are left to the bench.
  class scr_register_model;
    int unsigned window_rows;
    logic [15:0] frame_shots;
    logic [31:0] trk_ctrl;
    bit          hist_stop;
    bit          ro_stop;
    logic [4:0]  irq_enable;
    int          generation;               // unwrapped count of commits since the hist reset
    scr_config_t committed[int];

    function new(int unsigned rows);
      window_rows = rows;
      hist_stop = 0;
      ro_stop = 0;
      irq_enable = 5'b00000;
      hist_reset();
    endfunction

    function void hist_reset();
      frame_shots = FRAME_SHOTS_RESET;
      trk_ctrl = TRK_CTRL_RESET;
      generation = 0;
      committed.delete();
      committed[0] = decode_config(FRAME_SHOTS_RESET, TRK_CTRL_RESET);
      hist_stop = 0;
    endfunction

    function void ro_reset();
      ro_stop = 0;
    endfunction

    function void ahb_reset();
      irq_enable = 5'b00000;
    endfunction

    function logic [31:0] id();
      return {16'h5343, VERSION, window_rows[7:0]};
    endfunction

    function bit hist_domain(logic [11:0] address);
      return address == ADDR_FRAME_SHOTS || address == ADDR_TRK_CTRL || address == ADDR_COMMIT;
    endfunction

    // Expected read data of the bits that software alone decides, with their mask.
    function void expect_read(logic [11:0] address, output logic [31:0] data, output logic [31:0] mask);
      data = '0;
      mask = '1;
      case (address)
        ADDR_ID: data = id();
        ADDR_CTRL: begin
          data = {30'd0, ro_stop, hist_stop};
          mask = 32'hFFFF_FFCF;            // soft reset bits follow their pulse
        end
        ADDR_STATUS: begin
          data = {16'd0, generation[7:0], 8'd0};
          mask = 32'hFFFF_FFE0;
        end
        ADDR_IRQ_STATUS: mask = 32'hFFFF_FFE0;
        ADDR_IRQ_ENABLE: data = {27'd0, irq_enable};
        ADDR_FRAME_SHOTS: data = {16'd0, frame_shots};
        ADDR_TRK_CTRL: data = trk_ctrl & TRK_CTRL_MASK;
        default: data = '0;
      endcase
    endfunction

    // A write that the bus accepted.
    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        ADDR_CTRL: begin
          hist_stop = data[0];
          ro_stop = data[1];
        end
        ADDR_IRQ_ENABLE: irq_enable = data[4:0];
        ADDR_FRAME_SHOTS: frame_shots = data[15:0];
        ADDR_TRK_CTRL: trk_ctrl = data & TRK_CTRL_MASK;
        ADDR_COMMIT: begin
          generation++;
          committed[generation] = decode_config(frame_shots, trk_ctrl);
        end
        default: ;
      endcase
    endfunction
  endclass

  // Interrupt unit, one clk_ahb rising edge at a time, from the pins as they stand just before the edge.
  // FRAME_SENT and FRAME_EXTENDED come from other clocks at edges that the bench cannot know, so only
  // the stop bits, SHOT_OVERRUN and their share of ctl_irq are predicted. The bench gives each overrun
  // event the clk_ahb edge that sets it.
  class scr_irq_model;
    logic [3:2]  stopped;                  // IRQ_STATUS[3:2]
    bit          overrun;                  // IRQ_STATUS[4]
    logic [4:0]  enable;
    bit          irq_predicted;            // ctl_irq due to bits 4:2 after the last edge
    bit          irq_exact;                // bits 1:0 were disabled, so ctl_irq equals irq_predicted
    bit          hist_ack_before;
    bit          ro_ack_before;
    int          hist_sets;
    int          ro_sets;
    int          hist_sets_in_clear;
    int          ro_sets_in_clear;
    longint      overrun_edges[$];         // setting edges of the overrun events in flight
    int          overrun_sets;
    int          overrun_sets_in_clear;
    int          overruns_lost;

    function new();
      stopped = 2'b00;
      overrun = 0;
      enable = 5'b00000;
      irq_predicted = 0;
      irq_exact = 1;
      hist_ack_before = 0;
      ro_ack_before = 0;
      hist_sets = 0;
      ro_sets = 0;
      hist_sets_in_clear = 0;
      ro_sets_in_clear = 0;
      overrun_sets = 0;
      overrun_sets_in_clear = 0;
      overruns_lost = 0;
    endfunction

    // An overrun column whose event sets IRQ_STATUS[4] at clk_ahb edge set_edge.
    function void overrun_event(longint set_edge);
      overrun_edges.push_back(set_edge);
    endfunction

    // A hist reset asserted after clk_ahb edge last_edge loses every event that has not yet set the bit.
    function void hist_reset(longint last_edge);
      while (overrun_edges.size() > 0 && overrun_edges[overrun_edges.size() - 1] > last_edge) begin
        void'(overrun_edges.pop_back());
        overruns_lost++;
      end
    endfunction

    function bit overrun_in_flight();
      return overrun_edges.size() > 0;
    endfunction

    // live is low while the AHB reset holds the registers. clear holds the data of a write to IRQ_STATUS
    // whose data phase ends at this edge, else 0.
    function void clock(longint edge_number, bit live, bit hist_ack, bit ro_ack, logic [4:0] clear, bit enable_write,
                        logic [4:0] enable_data);
      bit hist_event;
      bit ro_event;
      bit overrun_event_now;

      // The acknowledge edges are taken whatever the AHB reset does.
      hist_event = hist_ack && !hist_ack_before;
      ro_event = ro_ack && !ro_ack_before;
      hist_ack_before = hist_ack;
      ro_ack_before = ro_ack;

      // The crossing is not reset by the AHB reset, so an event lands whether or not the registers take it.
      overrun_event_now = 0;
      while (overrun_edges.size() > 0 && overrun_edges[0] <= edge_number) begin
        overrun_event_now = 1;
        void'(overrun_edges.pop_front());
      end

      if (!live) begin
        stopped = 2'b00;
        overrun = 0;
        enable = 5'b00000;
        irq_predicted = 0;
        irq_exact = 1;
        if (overrun_event_now)
          overruns_lost++;
        return;
      end

      irq_predicted = |({overrun, stopped} & enable[4:2]);
      irq_exact = (enable[1:0] == 2'b00);

      // Set wins over a clear in the same cycle.
      stopped = (stopped & ~clear[3:2]) | {ro_event, hist_event};
      overrun = (overrun && !clear[4]) || overrun_event_now;
      if (hist_event) begin
        hist_sets++;
        if (clear[2])
          hist_sets_in_clear++;
      end
      if (ro_event) begin
        ro_sets++;
        if (clear[3])
          ro_sets_in_clear++;
      end
      if (overrun_event_now) begin
        overrun_sets++;
        if (clear[4])
          overrun_sets_in_clear++;
      end
      if (enable_write)
        enable = enable_data;
    endfunction
  endclass

endpackage
