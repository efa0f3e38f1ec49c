package scr_scoreboard_pkg;
  import scr_model_pkg::*;

  localparam int ABORT_GRACE = 12;         // clk_ro transfer slots for a hist reset to end the stream's frame

  // One hist reset epoch: its model, its configurations by generation and what the
  // stream has shown of it so far.
  class scr_epoch;
    int          index;
    scr_model    model;
    scr_config_t config_of[int];
    int          committed;
    int          next_first;
    int          next_frame;
    int          last_generation;
    bit          gap;                      // a ro reset may have dropped frames since the last one
    int          expect_first;             // first shot of the next frame, where the bench knows it
    int          expect_frame;
    int          grace;                    // -1 while the epoch is the newest
    bit          closed;
    int          floor_shot[$];
    int          floor_generation[$];

    function new(int number, int rows);
      index = number;
      model = new(rows);
      config_of[0] = decode_config(FRAME_SHOTS_RESET, TRK_CTRL_RESET);
      committed = 0;
      next_first = 0;
      next_frame = 0;
      last_generation = 0;
      gap = 0;
      expect_first = -1;
      expect_frame = -1;
      grace = -1;
      closed = 0;
    endfunction
  endclass

  class scr_scoreboard;
    int          window_rows;
    scr_epoch    epochs[$];
    int          stream_epoch;
    string       failure;
    int          failures;

    // STREAM STATE
    bit          in_frame;
    int          beat_index;
    scr_frame    expected;
    scr_epoch    frame_epoch;
    logic [63:0] info;
    int          mismatches;
    string       mismatch_text;

    // RESULTS
    int          frames_checked;
    int          frames_aborted;
    int          frames_extended;
    int          shots_checked;
    int          last_shots;
    bit          last_extended;
    int          last_first;
    logic [15:0] positions[COLUMNS];       // position words of the frame in flight
    logic [15:0] last_positions[COLUMNS];  // and of the last whole frame

    function new(int rows);
      window_rows = rows;
      stream_epoch = 0;
      failures = 0;
      failure = "";
      in_frame = 0;
      beat_index = 0;
      frames_checked = 0;
      frames_aborted = 0;
      frames_extended = 0;
      shots_checked = 0;
      last_shots = 0;
      last_extended = 0;
      begin
        scr_epoch first;
        first = new(0, rows);
        epochs.push_back(first);
      end
    endfunction

    function void fail(string text);
      failures++;
      if (failure == "")
        failure = text;
      $display("SCOREBOARD MISMATCH: %s", text);
    endfunction

    function scr_epoch newest();
      return epochs[epochs.size() - 1];
    endfunction

    // COLUMN SIDE
    function void accept(longint cycle, bit first, logic [63:0] hit, logic [383:0] bin);
      newest().model.accept(cycle, first, hit, bin);
    endfunction

    function void drain();
      newest().model.drain();
    endfunction

    function int shots_accepted();
      return newest().model.shots_accepted;
    endfunction

    function void hist_reset();
      scr_epoch next;
      foreach (epochs[i])
        if (!epochs[i].closed && epochs[i].grace < 0)
          epochs[i].grace = ABORT_GRACE;
      next = new(epochs.size(), window_rows);
      epochs.push_back(next);
    endfunction

    function void commit(int generation, scr_config_t settings);
      scr_epoch epoch;
      epoch = newest();
      epoch.config_of[generation] = settings;
      epoch.committed = generation;
    endfunction

    // Software saw the hist domain take generation, so later frames cannot run older ones.
    function void generation_taken(int generation);
      scr_epoch epoch;
      epoch = newest();
      epoch.floor_shot.push_back(epoch.model.shots_accepted);
      epoch.floor_generation.push_back(generation);
    endfunction

    function void ro_reset();
      if (in_frame) begin
        in_frame = 0;
        expected = null;
      end
      foreach (epochs[i])
        if (!epochs[i].closed)
          epochs[i].gap = 1;
    endfunction

    // Where the bench knows whether the info beat of the frame in readout was written before a ro reset's
    // flush, the next frame is named exactly.
    function void expect_after_ro_reset(int readout_first, bit info_written, int open_first);
      scr_epoch epoch;
      epoch = newest();
      epoch.expect_first = ro_reset_next_first(readout_first, info_written, open_first);
      epoch.expect_frame = epoch.next_frame + ((epoch.expect_first == epoch.next_first) ? 0 : 1);
    endfunction

    // One clk_ro edge at which the stream could move a beat.
    function void transfer_slot();
      foreach (epochs[i]) begin
        if (epochs[i].grace > 0) begin
          epochs[i].grace--;
          if (epochs[i].grace == 0) begin
            if (in_frame && frame_epoch == epochs[i])
              fail($sformatf("frame %0d of epoch %0d neither ended nor aborted %0d slots after a hist reset",
                             info[63:48], i, ABORT_GRACE));
            epochs[i].closed = 1;
          end
        end
      end
    endfunction

    function scr_epoch oldest_open();
      foreach (epochs[i])
        if (!epochs[i].closed)
          return epochs[i];
      return newest();
    endfunction

    function int unwrap(int reference, int value, int modulus);
      return reference + ((value - reference) % modulus + modulus) % modulus;
    endfunction

    // STREAM SIDE
    function void beat(logic [63:0] data, logic [1:0] user, logic last);
      if (user == 2'b10) begin
        abort_beat(data, last);
        return;
      end
      if (!in_frame) begin
        if (user != 2'b01) begin
          fail($sformatf("beat outside a frame: tuser %b tlast %b tdata %h", user, last, data));
          return;
        end
        info_beat(data, last);
        return;
      end
      if (user != 2'b00) begin
        fail($sformatf("frame %0d beat %0d has tuser %b", info[63:48], beat_index, user));
        in_frame = 0;
        return;
      end
      if (beat_index >= POSITION_BEAT && beat_index < COUNT_BEAT)
        for (int lane = 0; lane < 4; lane++)
          positions[4*(beat_index - POSITION_BEAT) + lane] = data[16*lane +: 16];
      if (last != (beat_index == FRAME_BEATS - 1))
        fail($sformatf("frame %0d beat %0d has tlast %b", info[63:48], beat_index, last));
      if (expected != null)
        for (int lane = 0; lane < 4; lane++)
          if (!expected.lane_matches(beat_index, lane, data[16*lane +: 16])) begin
            mismatches++;
            if (mismatches <= 6)
              mismatch_text = {mismatch_text, $sformatf("\n  %s got %h expected %h",
                               lane_name(beat_index, lane), data[16*lane +: 16],
                               expected.beat(beat_index)[16*lane +: 16])};
          end
      beat_index++;
      if (last || beat_index == FRAME_BEATS) begin
        in_frame = 0;
        if (mismatches != 0)
          fail($sformatf("frame %0d (shots %0d+%0d, generation %0d) has %0d wrong words:%s",
                         info[63:48], info[47:32], info[31:16], info[15:8], mismatches, mismatch_text));
        else if (expected != null) begin
          frames_checked++;
          last_positions = positions;
          last_first = expected.first_shot;
          last_shots = expected.shots;
        end
      end
    endfunction

    function string lane_name(int index, int lane);
      if (index < COUNT_BEAT)
        return $sformatf("position of column %0d", 4*(index - POSITION_BEAT) + lane);
      return $sformatf("count of column %0d bin %0d", (4*(index - COUNT_BEAT) + lane) / 64,
                       (4*(index - COUNT_BEAT) + lane) % 64);
    endfunction

    function void abort_beat(logic [63:0] data, logic last);
      if (!in_frame)
        fail("abort beat outside a frame");
      else if (frame_epoch == newest() || frame_epoch.closed)
        fail($sformatf("abort beat in frame %0d without a hist reset", info[63:48]));
      if (!last || data != 0)
        fail($sformatf("abort beat with tlast %b tdata %h", last, data));
      if (mismatches != 0)
        fail($sformatf("aborted frame %0d had %0d wrong words before the abort:%s", info[63:48], mismatches,
                       mismatch_text));
      in_frame = 0;
      frames_aborted++;
      if (frame_epoch != null)
        frame_epoch.closed = 1;
    endfunction

    // Frame named by an info beat, checked against one epoch. Reports only when asked.
    function bit frame_fits(scr_epoch epoch, logic [63:0] data, bit report, output int first, output int shots,
                            output int frame_number, output int generation);
      int length;
      scr_config_t settings;
      string text;

      text = "";
      generation = unwrap(epoch.last_generation, data[15:8], 256);
      first = unwrap(epoch.next_first, data[47:32], 65536);
      frame_number = unwrap(epoch.next_frame, data[63:48], 65536);
      shots = data[31:16];
      if (generation > epoch.committed)
        text = $sformatf("frame %0d runs generation %0d, last commit was %0d", data[63:48], data[15:8],
                         epoch.committed % 256);
      else if (!epoch.gap && (first != epoch.next_first || frame_number != epoch.next_frame))
        text = $sformatf("frame %0d starts at shot %0d, expected frame %0d at shot %0d (epoch %0d)",
                         data[63:48], data[47:32], epoch.next_frame % 65536, epoch.next_first % 65536,
                         epoch.index);
      if (text == "" && epoch.expect_first >= 0 && (first != epoch.expect_first || frame_number != epoch.expect_frame))
        text = $sformatf("frame %0d from shot %0d is the first after the ro reset, frame %0d from shot %0d expected",
                         data[63:48], data[47:32], epoch.expect_frame % 65536, epoch.expect_first % 65536);
      if (text == "") begin
        settings = epoch.config_of[generation];
        length = frame_length(settings);
        if (shots == COUNT_MAX) begin
          int candidates;
          candidates = 0;
          for (int count = length; first + count < epoch.model.shots_accepted; count += length)
            if (count >= COUNT_MAX) begin
              candidates++;
              shots = count;
            end
          if (candidates != 1)
            text = $sformatf("frame %0d has a saturated shot count that %0d frame lengths fit", data[63:48],
                             candidates);
        end
      end
      if (text == "" && (shots == 0 || shots % length != 0))
        text = $sformatf("frame %0d has %0d shots, frame length %0d", data[63:48], shots, length);
      if (text == "" && !epoch.model.complete(first + shots - 1))
        text = $sformatf("frame %0d of shots %0d to %0d ends before its last shot was accepted (epoch %0d)",
                         data[63:48], first, first + shots - 1, epoch.index);
      if (text != "" && report)
        fail(text);
      return text == "";
    endfunction

    function void info_beat(logic [63:0] data, logic last);
      scr_epoch epoch;
      int generation;
      int first;
      int shots;
      int frame_number;
      int length;
      scr_config_t settings;

      info = data;
      mismatches = 0;
      mismatch_text = "";
      in_frame = 1;
      beat_index = 1;
      expected = null;

      if (last)
        fail("info beat carries tlast");
      if (data[7:4] != window_rows[3:0] || data[3:1] != 0) begin
        fail($sformatf("info beat %h has window rows %0d and reserved bits %b", data, data[7:4], data[3:1]));
        return;
      end

      // Frames of an epoch that a hist reset ended may still leave within the grace slots.
      epoch = null;
      foreach (epochs[i])
        if (epoch == null && !epochs[i].closed &&
            frame_fits(epochs[i], data, 0, first, shots, frame_number, generation))
          epoch = epochs[i];
      if (epoch == null) begin
        void'(frame_fits(oldest_open(), data, 1, first, shots, frame_number, generation));
        frame_epoch = oldest_open();
        return;
      end
      foreach (epochs[i])
        if (epochs[i].index < epoch.index)
          epochs[i].closed = 1;
      frame_epoch = epoch;
      settings = epoch.config_of[generation];
      length = frame_length(settings);

      if (data[0] != (shots > length))
        fail($sformatf("frame %0d of %0d shots at length %0d has extended flag %b", data[63:48], shots, length,
                       data[0]));

      foreach (epoch.floor_shot[i])
        if (first >= epoch.floor_shot[i] && generation < epoch.floor_generation[i])
          fail($sformatf("frame %0d from shot %0d runs generation %0d after generation %0d was taken",
                         data[63:48], first, generation, epoch.floor_generation[i]));

      if (first != epoch.next_first) begin
        for (int g = epoch.last_generation; g <= generation; g++)
          if (epoch.config_of.exists(g) && !same_tracking(epoch.config_of[g], settings)) begin
            fail($sformatf("bench cannot tell the tracker settings of lost shots %0d to %0d", epoch.next_first,
                           first - 1));
            return;
          end
        if (!epoch.model.skip_to(first, settings)) begin
          fail(epoch.model.error_text);
          return;
        end
      end

      expected = epoch.model.evaluate(first, shots, settings);
      if (expected == null) begin
        fail($sformatf("frame %0d: %s", data[63:48], epoch.model.error_text));
        return;
      end
      epoch.next_first = first + shots;
      epoch.next_frame = frame_number + 1;
      epoch.last_generation = generation;
      epoch.gap = 0;
      epoch.expect_first = -1;
      last_extended = data[0];
      shots_checked += shots;
      if (data[0])
        frames_extended++;
    endfunction
  endclass

endpackage
