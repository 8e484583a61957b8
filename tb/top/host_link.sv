// Host end of the LVDS link around the host endpoint of the reference model.
module host_link (
  output logic        link_rx_clk,
  output logic [17:0] link_rx_data,
  input  logic        link_tx_clk,
  input  logic [17:0] link_tx_data
);

  timeunit 1ps;
  timeprecision 1ps;

  import hn_pkg::*;
  import tb_pkg::*;

  // LANE SKEW
  // Every lane gets its own skew, 0 to 1496 ps in steps of 88 ps, in a random
  // order. The clock has none.
  int skew_ps[LANES];
  int order[LANES];

  initial begin
    int shuffle[LANES];
    for (int l = 0; l < LANES; l++) shuffle[l] = l;
    shuffle.shuffle();
    for (int l = 0; l < LANES; l++) skew_ps[l] = shuffle[l] * 88;
    for (int l = 0; l < LANES; l++) order[shuffle[l]] = l;
  end

  // FORWARDED CLOCK AND DATA
  // The bit time drifts by 0.5 ppm steps inside 100 ppm of 2 ns.
  int      ppm_milli;
  longint  words_sent;
  longint unsigned payload;
  byte unsigned code, side;
  logic [71:0] word;

  initial begin
    longint next_fs, edge_ps, bit_fs;
    bit stopped;
    int step, lane;

    link_rx_clk = 1'b0;
    link_rx_data = '0;
    ppm_milli = int'($urandom_range(0, 200_000)) - 100_000;
    step = 500;
    wait (host_ready);
    next_fs = longint'($time) * 1000;
    if (trace_file != 0) $fdisplay(trace_file, "link ppm %0d skew %p", ppm_milli, skew_ps);

    forever begin
      if (words_sent == aimed_word) begin
        void'(hn_host_send_frame(aimed_port, BUF_AIMED, 0, 0, 0));
        aimed_word = -1;
      end
      hn_host_tx_word(payload, code, side);
      word = {side[3:0], code[3:0], payload};
      if (trace_file != 0) $fdisplay(trace_file, "%0d down %018h", $time, word);
      monitor_word(word);
      stopped = link_stop;
      words_sent++;
      host_words = words_sent;

      bit_fs = 2_000_000 + longint'(ppm_milli) * 2 / 1000;
      for (int k = 0; k < 4; k++) begin
        next_fs += bit_fs;
        edge_ps = next_fs / 1000;
        #(edge_ps - $time);
        if (!stopped) begin
          link_rx_clk = ~k[0];
          for (int i = 0; i < LANES; i++) begin
            lane = order[i];
            if (edge_ps + skew_ps[lane] > $time) #(edge_ps + skew_ps[lane] - $time);
            link_rx_data[lane] = word[4 * lane + k];
          end
        end else link_rx_clk = 1'b0;
      end

      if (words_sent % 256 == 0) begin
        if ($urandom_range(0, 1) == 1) step = -step;
        if (ppm_milli + step > 100_000 || ppm_milli + step < -100_000) step = -step;
        ppm_milli += step;
      end
    end
  end

  // RECEIVE SAMPLING
  // Data edges line up with the forwarded clock, so each bit is taken 1 ns
  // after its edge. Four bits make one raw word for the model.
  logic [17:0] samples[4];
  int          sample_count;
  longint      words_received;

  always @(link_tx_clk) begin
    logic [71:0] raw;
    #1000;
    samples[sample_count] = link_tx_data;
    up_sample(link_tx_data);
    sample_count++;
    if (sample_count == 4) begin
      sample_count = 0;
      for (int l = 0; l < LANES; l++)
        for (int k = 0; k < 4; k++) raw[4 * l + k] = samples[k][l];
      // a cut upstream cable leaves the host's receivers at zero
      if (link_up_cut) raw = '0;
      if (host_ready) hn_host_rx_word(raw[63:0], raw[67:64], raw[71:68]);
      if (trace_file != 0) $fdisplay(trace_file, "%0d up %018h", $time, raw);
      words_received++;
    end
  end

  // UPSTREAM RECORDS AT THE PINS
  // The adapter's lanes reach the samplers without skew, so one nibble
  // boundary serves all of them. It is found from the block sync on lane
  // 17, tried at each of the four sample offsets, and lost when the sync
  // is missing or a training word appears. While up_word_check is set,
  // every record from the first START on is followed to its last byte
  // apart from the model: it must run on in CONT words, and the next START
  // must come in the byte after it or at byte 0 of a later word.
  logic [17:0] up_history[4];      // the last four samples, oldest first
  longint      up_samples;
  logic [15:0] up_side[4];         // lane 17 of the last four words at each offset
  longint      up_sync_at[4];
  int          up_offset = -1;
  int          up_block_word;
  bit          up_following;       // a START has been seen since the check began or failed
  bit          up_in_record;
  int          up_taken;           // bytes of the record in progress so far
  int          up_length;          // its length once the header gives it, else 0
  bit          up_full_end;        // a record ended in the last byte of the word before
  byte unsigned up_header[4];

  function automatic void up_sample(input logic [17:0] value);
    logic [71:0] word;
    bit training = 1'b1;
    int offset;
    up_history = '{up_history[1], up_history[2], up_history[3], value};
    up_samples++;
    if (up_samples < 4) return;
    offset = int'(up_samples % 4);
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 4; k++) word[4 * l + k] = up_history[k][l];
    for (int l = 1; l < LANES; l++) if (word[4 * l +: 4] != word[3:0]) training = 1'b0;
    if (word[3:0] != 4'h5 && word[3:0] != 4'hF) training = 1'b0;
    up_side[offset] = {word[71:68], up_side[offset][15:4]};

    // block sync at 32-word spacing
    if (up_offset < 0) begin
      if (up_side[offset] == BLOCK_SYNC) begin
        if (up_samples - up_sync_at[offset] == 4 * BLOCK_WORDS) begin
          up_offset = offset;
          up_block_word = 3;
          up_word_locked = 1'b1;
        end
        up_sync_at[offset] = up_samples;
      end
      return;
    end
    if (offset != up_offset) return;
    up_block_word = (up_block_word + 1) % BLOCK_WORDS;
    if (training || (up_block_word == 3 && up_side[offset] != BLOCK_SYNC)) begin
      if (up_word_check && up_in_record)
        tb_lib::error($sformatf("upstream block lost at the pins inside a record, %0d bytes in", up_taken));
      up_offset = -1;
      up_word_locked = 1'b0;
      up_following = 1'b0;
      up_in_record = 1'b0;
      return;
    end
    up_word(word);
  endfunction

  function automatic void up_fault(input string message);
    tb_lib::error($sformatf("upstream block word %0d at the pins: %s", up_block_word, message));
    up_following = 1'b0;
    up_in_record = 1'b0;
  endfunction

  function automatic void up_word(input logic [71:0] word);
    logic [3:0] code = word[67:64];
    int start = code[3] ? int'(code[2:0]) : 8;
    int ended = -1;
    bit full_before = up_full_end;
    up_full_end = 1'b0;
    if (!up_word_check) begin
      up_following = 1'b0;
      up_in_record = 1'b0;
      return;
    end
    if (!up_following && !code[3]) return;
    if (code == CODE_IDLE) begin
      if (up_in_record) up_fault($sformatf("IDLE inside a record, %0d bytes of %0d sent", up_taken, up_length));
      return;
    end
    if (code != CODE_CONT && !code[3]) begin
      up_fault($sformatf("code %0h", code));
      return;
    end
    if (code == CODE_CONT && !up_in_record) begin
      up_fault("CONT with no record in progress");
      return;
    end

    for (int b = 0; b < 8; b++) begin
      if (b == start) begin
        if (up_in_record) begin
          up_fault($sformatf("START %0d inside a record, %0d bytes of %0d sent", start, up_taken, up_length));
          return;
        end
        if (up_following && start != 0 && ended != start - 1) begin
          up_fault($sformatf("START %0d not behind the end of a record", start));
          return;
        end
        // the record before ended in this entry, in this word or in its first word
        if (start != 0 || (up_block_word % 2 == 1 && full_before)) up_records_behind++;
        up_following = 1'b1;
        up_in_record = 1'b1;
        up_taken = 0;
        up_length = 0;
      end
      if (up_in_record) begin
        if (up_taken < 4) up_header[up_taken] = word[8 * b +: 8];
        up_taken++;
        if (up_taken == 4) begin
          if (up_header[0][3:0] == REC_FRAME) up_length = HEADER_BYTES + int'({up_header[3][2:0], up_header[2]});
          else if (up_header[0][3:0] == REC_REG_RESP) up_length = 16;
          else begin
            up_fault($sformatf("record type %0d", up_header[0][3:0]));
            return;
          end
        end
        if (up_taken == up_length) begin
          up_in_record = 1'b0;
          up_records_checked++;
          ended = b;
          up_full_end = b == 7;
        end
      end
    end
  endfunction

  // RECORD START MONITOR
  // Notes each byte lane at which a register request was followed directly
  // by a frame record.
  int last_start_lane = -1;
  int last_start_type;
  int words_since_start;
  logic [15:0] side_history;

  function automatic void monitor_word(input logic [71:0] value);
    logic [3:0] word_code = value[67:64];
    int lane, kind;
    words_since_start++;

    // block position from the sync nibbles in words 0 to 3
    side_history = {value[71:68], side_history[15:4]};
    if (side_history == BLOCK_SYNC)
      host_block_word = 3;
    else if (host_block_word >= 0)
      host_block_word = (host_block_word + 1) % BLOCK_WORDS;

    if (word_code[3]) begin
      record_starts++;
      lane = int'(word_code[2:0]);
      kind = int'(value[8 * lane +: 4]);
      if (kind == int'(REC_FRAME)) begin
        frame_start_times.push_back($time);
        if (frame_start_times.size() > 64) void'(frame_start_times.pop_front());
      end
      if (kind == int'(REC_FRAME) && last_start_type == int'(REC_REG_REQ) &&
          last_start_lane == lane && words_since_start == 2)
        reg_frame_lanes[lane] = 1'b1;
      last_start_lane = lane;
      last_start_type = kind;
      words_since_start = 0;
    end
  endfunction

endmodule
