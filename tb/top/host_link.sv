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
