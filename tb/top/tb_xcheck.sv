// Four-state check of hn_top outputs from reset through link training and traffic.
package xcheck_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  int errors;

  function automatic void note_error(input string text);
    errors++;
    if (errors <= 20) $display("  error at %0t ps: %s", $time, text);
  endfunction

  // Ethernet CRC-32, reflected, kept uninverted from byte to byte
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // FRAMES
  // A frame follows from its direction, port and number, so the sender and
  // the checker at the other end need not share a queue.
  function automatic int frame_length(input bit down, input int port, input int number);
    return 64 + (port * 41 + number * 97 + (down ? 23 : 0)) % 240;   // FCS included
  endfunction

  function automatic logic [7:0] frame_byte(input bit down, input int port, input int number, input int index);
    // locally administered addresses, local experimental EtherType
    case (index)
      0, 6:          return 8'h02;
      5:             return 8'(port);
      10:            return down ? 8'hD0 : 8'hA0;
      11:            return 8'(number);
      12:            return 8'h88;
      13:            return 8'hB5;
      1, 2, 3, 4, 7, 8, 9: return 8'h00;
      default:       return 8'(index * 7 + number * 13 + port * 29 + (down ? 101 : 0));
    endcase
  endfunction

  function automatic logic [31:0] frame_fcs(input bit down, input int port, input int number);
    logic [31:0] crc = '1;
    for (int i = 0; i < frame_length(down, port, number) - 4; i++)
      crc = crc_byte(crc, frame_byte(down, port, number, i));
    return ~crc;
  endfunction

endpackage

// RGMII PHY with its own receive clock and a monitor of the transmit side.
module xcheck_phy #(
  parameter int PORT   = 0,
  parameter int FRAMES = 1     // frames sent to the adapter once send rises
) (
  output logic        rxc,
  output logic        rx_ctl,
  output logic [3:0]  rxd,
  input  logic        txc,
  input  logic        tx_ctl,
  input  logic [3:0]  txd,
  input  logic        send,
  output logic [15:0] frames_in,
  output logic [15:0] frames_out,
  output logic [15:0] frames_out_bad
);

  timeunit 1ps;
  timeprecision 1ps;

  import xcheck_pkg::*;

  // RECEIVE CLOCK AND DATA
  // Each PHY runs 10 ppm per port below 125 MHz with a phase of its own.
  // Data changes a quarter period before each RXC edge.
  longint next_fs;
  longint half_fs;

  task automatic wait_until_fs(input longint time_fs);
    if (time_fs / 1000 > $time) #(time_fs / 1000 - $time);
  endtask

  task automatic send_byte(input logic [7:0] value, input bit valid);
    next_fs += half_fs;
    wait_until_fs(next_fs - half_fs / 2);
    rxd    = value[3:0];
    rx_ctl = valid;
    wait_until_fs(next_fs);
    rxc = 1'b1;

    next_fs += half_fs;
    wait_until_fs(next_fs - half_fs / 2);
    rxd    = value[7:4];
    rx_ctl = valid;
    wait_until_fs(next_fs);
    rxc = 1'b0;
  endtask

  initial begin
    logic [31:0] fcs;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    frames_in = '0;
    half_fs = 64'd4_000_000 + 64'(PORT) * 40;
    next_fs = 64'(PORT) * 997_000;

    forever begin
      if (send !== 1'b1 || frames_in == 16'(FRAMES)) send_byte(8'h00, 1'b0);
      else begin
        for (int i = 0; i < 7; i++) send_byte(8'h55, 1'b1);
        send_byte(8'hD5, 1'b1);
        for (int i = 0; i < frame_length(1'b0, PORT, frames_in) - 4; i++)
          send_byte(frame_byte(1'b0, PORT, frames_in, i), 1'b1);
        fcs = frame_fcs(1'b0, PORT, frames_in);
        for (int i = 0; i < 4; i++) send_byte(fcs[8*i +: 8], 1'b1);
        frames_in++;
        for (int i = 0; i < 12; i++) send_byte(8'h00, 1'b0);
      end
    end
  end

  // TRANSMIT MONITOR
  // TXC is 2 ns behind the data, so both of its edges sample mid-nibble.
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic [7:0] seen[0:2047];
  int         seen_count;

  initial begin
    frames_out = '0;
    frames_out_bad = '0;
  end

  always @(posedge txc) begin
    low_nibble  <= txd;
    enable_rise <= tx_ctl;
  end

  always @(negedge txc) begin
    if (enable_rise === 1'b1) begin
      if (tx_ctl !== 1'b1) note_error($sformatf("port %0d signalled TX_ER in a frame", PORT));
      if (seen_count < 2048) seen[seen_count] = {txd, low_nibble};
      seen_count++;
    end else begin
      if (tx_ctl === 1'b1) note_error($sformatf("port %0d signalled TX_ER outside a frame", PORT));
      if (seen_count != 0) check_frame();
      seen_count = 0;
    end
  end

  // A frame sent must be the next one the host queued for this port, behind
  // seven preamble bytes and the SFD, with a correct FCS.
  task automatic check_frame();
    int length, expected;
    bit good;
    logic [31:0] fcs;
    length = seen_count - 8;
    expected = frame_length(1'b1, PORT, frames_out);
    good = length == expected;
    for (int i = 0; i < 7; i++) if (seen[i] !== 8'h55) good = 1'b0;
    if (seen[7] !== 8'hD5) good = 1'b0;
    if (good) begin
      for (int i = 0; i < length - 4; i++)
        if (seen[8 + i] !== frame_byte(1'b1, PORT, frames_out, i)) good = 1'b0;
      fcs = frame_fcs(1'b1, PORT, frames_out);
      for (int i = 0; i < 4; i++) if (seen[8 + length - 4 + i] !== fcs[8*i +: 8]) good = 1'b0;
    end
    if (!good) begin
      note_error($sformatf("port %0d sent %0d bytes after its preamble, not frame %0d of %0d bytes", PORT,
                           length, frames_out, expected));
      frames_out_bad++;
    end
    frames_out++;
  endtask

endmodule

// Host end of the LVDS link: training, blocks with their side channel, and records.
module xcheck_host (
  output logic        link_rx_clk,
  output logic [17:0] link_rx_data,
  input  logic        link_tx_clk,
  input  logic [17:0] link_tx_data
);

  timeunit 1ps;
  timeprecision 1ps;

  import hn_pkg::*;
  import xcheck_pkg::*;

  // The grant runs this far ahead of the adapter's spent count, because
  // every record is taken from the buffer as it arrives.
  localparam int UP_BUFFER_WORDS = 4096;

  // RECEIVER STATE
  localparam int SEARCHING = 0, ALIGNED = 1, LOCKED = 2;

  int          rx_state;
  bit          holding;                  // training kept up until the adapter leaves it
  bit          far_lock, far_pause;
  logic [15:0] port_limit[PORTS];
  bit          limit_known[PORTS];
  logic [15:0] spent = '0;
  logic [7:0]  reg_retired = '0;
  bit          link_up;
  longint      link_up_time;
  int          lock_losses, bad_blocks, good_blocks, framing_errors, unknown_words;

  // TRANSMIT COUNTS
  logic [15:0] port_sent[PORTS];         // words of records started, for the credit
  logic [15:0] port_sent_ended[PORTS];   // words of records whose last byte has gone
  logic [7:0]  reg_sent = '0, reg_sent_ended = '0;
  int          down_frames[PORTS];
  int          requests;

  // RECEIVED RECORDS
  int          up_frames[PORTS];
  int          up_frames_bad, up_no_stamp, responses;
  bit          answered[256];
  bit          answer_error[256];
  logic [15:0] answer_address[256];
  logic [31:0] answer_data[256];
  logic [7:0]  next_tag = '0;

  always @(posedge link_up) link_up_time = $time;

  // RECEIVE PIPELINE
  logic [LANES-1:0] samples[4];
  logic [11:0]      lane0_history;
  longint           bit_count;
  int               word_phase = -1;
  logic [71:0]      block[BLOCK_WORDS];
  logic [71:0]      recent[4];
  logic [15:0]      side_history;
  int               block_word = -1;
  bit               have_previous, counter_known;
  logic [127:0]     previous_side;
  logic [31:0]      previous_crc;
  logic [15:0]      expected_counter;
  int               good_run, bad_run;
  logic [7:0]       record[0:2047];
  int               record_fill, record_need;
  bit               in_record, skipping = 1'b1;

  // RECORD QUEUE
  logic [7:0] down_bytes[$];
  int         down_lengths[$];
  int         down_ports[$];                 // -1 for a register request

  task automatic send_frame(input int port);
    int number, length;
    number = down_frames[port];
    down_frames[port]++;
    length = frame_length(1'b1, port, number);
    down_bytes.push_back(8'h01);
    down_bytes.push_back(8'(port));
    down_bytes.push_back(length[7:0]);
    down_bytes.push_back({5'b0, length[10:8]});
    for (int i = 4; i < 12; i++) down_bytes.push_back(8'h00);
    for (int i = 0; i < length - 4; i++) down_bytes.push_back(frame_byte(1'b1, port, number, i));
    down_lengths.push_back(12 + length - 4);
    down_ports.push_back(port);
  endtask

  // One register access. The time-out covers an MDIO frame and the
  // 4096-cycle register time-out with margin. Once an answer is missing,
  // later accesses fail at once, so that a broken run ends early.
  bit answer_missing;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result, output bit flagged);
    logic [7:0] tag;
    longint deadline;
    string kind = "read";
    if (write) kind = "write";
    if (answer_missing) begin
      result = '0;
      flagged = 1'b1;
      return;
    end
    tag = next_tag;
    next_tag++;
    requests++;
    answered[tag] = 1'b0;
    down_bytes.push_back({3'b0, write, REC_REG_REQ});
    down_bytes.push_back(tag);
    down_bytes.push_back(address[7:0]);
    down_bytes.push_back(address[15:8]);
    for (int i = 0; i < 4; i++) down_bytes.push_back(data[8*i +: 8]);
    for (int i = 8; i < 16; i++) down_bytes.push_back(8'h00);
    down_lengths.push_back(16);
    down_ports.push_back(-1);

    deadline = $time + 100_000_000;
    while (!answered[tag] && $time < deadline) #8000;
    result = answer_data[tag];
    flagged = answer_error[tag];
    if (!answered[tag]) begin
      note_error($sformatf("register %04x %s got no answer", address, kind));
      answer_missing = 1'b1;
      flagged = 1'b1;
    end else if (answer_address[tag] !== address)
      note_error($sformatf("answer to register %04x names register %04x", address, answer_address[tag]));
  endtask

  // FORWARDED CLOCK AND DATA
  // Bits last 2 ns plus 50 ppm, and every lane has a skew of its own up to
  // 1.4 ns, so the adapter's delay search and deskew have work to do.
  localparam longint BIT_FS = 2_000_100;

  logic [LANES-1:0] lane_bits;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_skew
    localparam int SKEW_PS = (lane * 5 % LANES) * 83;
    always @(lane_bits[lane]) link_rx_data[lane] <= #(SKEW_PS) lane_bits[lane];
  end

  initial begin
    longint next_fs;
    logic [71:0] word;
    link_rx_clk = 1'b0;
    link_rx_data = '0;
    lane_bits = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_sent[p] = '0;
      port_sent_ended[p] = '0;
    end
    next_fs = 0;
    forever begin
      word = transmit_word();
      for (int k = 0; k < 4; k++) begin
        next_fs += BIT_FS;
        #(next_fs / 1000 - $time);
        link_rx_clk = ~k[0];
        for (int lane = 0; lane < LANES; lane++) lane_bits[lane] = word[4 * lane + k];
      end
    end
  end

  // TRAINING AND BLOCKS
  // Blocks begin on the first word of the training sequence.
  bit           training = 1'b1;
  int           train_index;
  int           tx_block_word;
  logic [15:0]  tx_counter = '0;
  logic [31:0]  tx_crc, tx_previous_crc = '0;
  logic [127:0] tx_side;

  function automatic logic [71:0] transmit_word();
    logic [71:0] word;
    logic [67:0] data;
    if (rx_state == SEARCHING || holding) training = 1'b1;
    else if (train_index == 0) training = 1'b0;

    if (training) begin
      for (int lane = 0; lane < LANES; lane++) word[4 * lane +: 4] = train_nibble(4'(train_index));
      train_index = (train_index + 1) % 16;
      tx_block_word = 0;
      abandon_record();
      return word;
    end

    if (tx_block_word == 0) begin
      tx_side = '0;
      tx_side[S_SYNC +: 16]    = BLOCK_SYNC;
      tx_side[S_CRC +: 32]     = tx_previous_crc;
      tx_side[S_COUNTER +: 16] = tx_counter;
      tx_side[S_PORT +: 16]    = port_sent_ended[tx_counter[2:0]];
      tx_side[S_STREAM +: 16]  = spent + 16'(UP_BUFFER_WORDS);
      tx_side[S_REG +: 8]      = reg_sent_ended;
      tx_side[S_LOCK]          = rx_state == LOCKED;
      tx_crc = '1;
    end

    data = pack_word(rx_state == LOCKED && far_lock && !far_pause);
    word = {tx_side[4 * tx_block_word +: 4], data};
    for (int b = 0; b < 8; b++) tx_crc = crc_byte(tx_crc, word[8 * b +: 8]);
    tx_crc = crc_byte(tx_crc, word[71:64]);

    tx_block_word++;
    if (tx_block_word == BLOCK_WORDS) begin
      tx_block_word = 0;
      tx_previous_crc = ~tx_crc;
      tx_counter++;
    end
    return word;
  endfunction

  // RECORD PACKING
  // A record starts in the byte lane after the previous one ends, when its
  // credit allows, and the rest of a word with nothing to send is zero fill.
  int current_left = 0;
  int current_port;
  int current_cost;

  function automatic int down_cost(input int port, input int link_bytes);
    return port < 0 ? 0 : (link_bytes + 4 + 15) / 16;
  endfunction

  function automatic bit credit_allows(input int port, input int link_bytes);
    if (port < 0) return 8'(reg_sent - reg_retired) < 8'(REG_CREDIT);
    return limit_known[port] && 16'(port_limit[port] - port_sent[port]) >= 16'(down_cost(port, link_bytes));
  endfunction

  function automatic logic [67:0] pack_word(input bit may_start);
    logic [63:0] payload = '0;
    int start = -1;
    bit continued = current_left > 0;
    for (int b = 0; b < 8; b++) begin
      if (current_left == 0 && start < 0 && may_start && down_lengths.size() != 0 &&
          credit_allows(down_ports[0], down_lengths[0])) begin
        start = b;
        current_left = down_lengths.pop_front();
        current_port = down_ports.pop_front();
        current_cost = down_cost(current_port, current_left);
        if (current_port < 0) reg_sent++;
        else port_sent[current_port] += 16'(current_cost);
      end
      if (current_left > 0) begin
        payload[8 * b +: 8] = down_bytes.pop_front();
        current_left--;
        if (current_left == 0) begin
          if (current_port < 0) reg_sent_ended++;
          else port_sent_ended[current_port] += 16'(current_cost);
        end
      end
    end
    if (start >= 0) return {CODE_START | 4'(start), payload};
    return {continued ? CODE_CONT : CODE_IDLE, payload};
  endfunction

  // A record cut by training is lost, and its credit returns through the
  // counts, which include it as sent.
  function automatic void abandon_record();
    while (current_left > 0) begin
      void'(down_bytes.pop_front());
      current_left--;
    end
    if (current_port < 0 && reg_sent != reg_sent_ended) reg_sent_ended = reg_sent;
    else if (current_port >= 0 && port_sent[current_port] != port_sent_ended[current_port])
      port_sent_ended[current_port] = port_sent[current_port];
  endfunction

  // RECEIVE SAMPLING
  // The adapter's data edges line up with its forwarded clock, so each bit
  // is taken 1 ns after its edge. Its lanes leave one set of gearing and
  // need no deskew. Lane 0's run of four ones in training word 13 marks the
  // nibble boundary.
  always @(link_tx_clk) begin
    logic [71:0] word;
    #1000;
    samples[0] = samples[1];
    samples[1] = samples[2];
    samples[2] = samples[3];
    samples[3] = link_tx_data;
    lane0_history = {lane0_history[10:0], link_tx_data[0]};
    bit_count++;
    if (rx_state == SEARCHING && lane0_history === 12'b0000_1111_0000) begin
      word_phase = int'(bit_count % 4);
      rx_state = ALIGNED;
      holding = 1'b1;
      block_word = -1;
    end
    if (rx_state != SEARCHING && int'(bit_count % 4) == word_phase) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 4; k++) word[4 * lane + k] = samples[k][lane];
      receive_word(word);
    end
  end

  // BLOCK LOCK
  function automatic bit training_like(input logic [71:0] word);
    for (int lane = 1; lane < LANES; lane++) if (word[4 * lane +: 4] !== word[3:0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void to_searching(input string reason);
    if (rx_state == LOCKED) begin
      lock_losses++;
      if (link_up) note_error($sformatf("far end lost block lock: %s", reason));
    end
    rx_state = SEARCHING;
    word_phase = -1;
    lane0_history = '0;
    holding = 1'b0;
    far_lock = 1'b0;
    far_pause = 1'b0;
    link_up = 1'b0;
    block_word = -1;
    have_previous = 1'b0;
    counter_known = 1'b0;
    good_run = 0;
    bad_run = 0;
    in_record = 1'b0;
    skipping = 1'b1;
  endfunction

  // A word with X or Z bits never checks good, because its CRC is unknown too.
  function automatic void receive_word(input logic [71:0] word);
    if ($isunknown(word)) begin
      unknown_words++;
      if (unknown_words == 1) note_error($sformatf("word %018h from the adapter holds X or Z", word));
    end
    if (holding && !training_like(word)) holding = 1'b0;
    recent[0] = recent[1];
    recent[1] = recent[2];
    recent[2] = recent[3];
    recent[3] = word;
    side_history = {word[71:68], side_history[15:4]};

    if (block_word < 0) begin
      if (side_history == BLOCK_SYNC && !training_like(word)) begin
        block_word = 3;
        for (int w = 0; w < 4; w++) block[w] = recent[w];
      end
    end else begin
      block_word = (block_word + 1) % BLOCK_WORDS;
      block[block_word] = word;
      if (block_word == 3 && side_history != BLOCK_SYNC) begin
        to_searching("no block sync");
        return;
      end
      if (block_word == BLOCK_WORDS - 1) end_block();
    end

    if (rx_state == LOCKED) parse_word(word);
  endfunction

  // Block m is checked against the CRC field of block m + 1, when that
  // block has ended.
  function automatic void end_block();
    logic [31:0]  crc = '1;
    logic [127:0] side;
    bit           good;
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      for (int b = 0; b < 8; b++) crc = crc_byte(crc, block[w][8 * b +: 8]);
      crc = crc_byte(crc, block[w][71:64]);
      side[4 * w +: 4] = block[w][71:68];
    end

    if (have_previous) begin
      good = !$isunknown({side[S_CRC +: 32], previous_crc, previous_side}) && side[S_CRC +: 32] == previous_crc &&
             (!counter_known || previous_side[S_COUNTER +: 16] == expected_counter);
      if (good) begin
        good_blocks++;
        good_run++;
        bad_run = 0;
        counter_known = 1'b1;
        expected_counter = previous_side[S_COUNTER +: 16] + 16'd1;
        if (rx_state == ALIGNED && good_run >= 2) begin
          rx_state = LOCKED;
          skipping = 1'b1;
        end
        if (rx_state == LOCKED) good_block(previous_side);
      end else begin
        good_run = 0;
        expected_counter++;
        if (rx_state == LOCKED) begin
          bad_blocks++;
          note_error($sformatf("block %0d from the adapter checked bad", previous_side[S_COUNTER +: 16]));
          if (++bad_run == 4) begin
            to_searching("four bad blocks");
            return;
          end
        end
      end
    end
    have_previous = 1'b1;
    previous_side = side;
    previous_crc = ~crc;
  endfunction

  function automatic void good_block(input logic [127:0] side);
    int port = int'(side[S_COUNTER +: 3]);
    far_lock = side[S_LOCK];
    far_pause = side[S_PAUSE];
    spent = side[S_STREAM +: 16];
    reg_retired = side[S_REG +: 8];
    port_limit[port] = side[S_PORT +: 16];
    limit_known[port] = 1'b1;
    if (far_lock && !link_up) link_up = 1'b1;
  endfunction

  // RECORD PARSING
  function automatic void framing_error(input string reason);
    framing_errors++;
    note_error($sformatf("framing error from the adapter: %s", reason));
    in_record = 1'b0;
    skipping = 1'b1;
  endfunction

  function automatic void parse_word(input logic [71:0] word);
    logic [3:0] code = word[67:64];
    int start;
    if ($isunknown(code)) begin
      framing_error("unknown word code");
      return;
    end
    start = code[3] ? int'(code[2:0]) : -1;
    if (code == CODE_IDLE && in_record) framing_error("IDLE inside a record");
    else if (code == CODE_CONT && !in_record && !skipping) framing_error("CONT outside a record");
    else if (!code[3] && code != CODE_IDLE && code != CODE_CONT) framing_error($sformatf("word code %0h", code));
    if (!code[3] && code != CODE_CONT) return;

    for (int b = 0; b < 8; b++) begin
      if (b == start) begin
        if (in_record) framing_error("START inside a record");
        in_record = 1'b1;
        skipping = 1'b0;
        record_fill = 0;
        record_need = 16;
      end
      if (in_record) begin
        record[record_fill] = word[8 * b +: 8];
        record_fill++;
        if (record_fill == 1 && record[0][3:0] != REC_FRAME && record[0][3:0] != REC_REG_RESP) begin
          framing_error($sformatf("record type %0d", record[0][3:0]));
          return;
        end
        if (record_fill == 4 && record[0][3:0] == REC_FRAME) record_need = 12 + int'({record[3][2:0], record[2]});
        if (record_fill == record_need) begin
          in_record = 1'b0;
          record_done();
        end
      end
    end
  endfunction

  function automatic void record_done();
    int port, length, number;
    bit good;
    logic [7:0] tag;
    logic [31:0] fcs;
    if (record[0][3:0] == REC_REG_RESP) begin
      tag = record[1];
      answered[tag] = 1'b1;
      answer_error[tag] = record[0][5];
      answer_address[tag] = {record[3], record[2]};
      answer_data[tag] = {record[7], record[6], record[5], record[4]};
      responses++;
      return;
    end

    // frame from a port, with its FCS
    port = int'(record[1][2:0]);
    length = record_need - 12;
    number = up_frames[port];
    good = length == frame_length(1'b0, port, number);
    if (good) begin
      for (int i = 0; i < length - 4; i++)
        if (record[12 + i] !== frame_byte(1'b0, port, number, i)) good = 1'b0;
      fcs = frame_fcs(1'b0, port, number);
      for (int i = 0; i < 4; i++) if (record[12 + length - 4 + i] !== fcs[8*i +: 8]) good = 1'b0;
    end
    if (!good) begin
      note_error($sformatf("frame of %0d bytes from port %0d is not its frame %0d of %0d bytes", length, port,
                           number, frame_length(1'b0, port, number)));
      up_frames_bad++;
    end
    if (record[0][4]) up_no_stamp++;
    up_frames[port]++;
  endfunction

endmodule

module tb_xcheck;

  timeunit 1ps;
  timeprecision 1ps;

  import hn_pkg::*;
  import xcheck_pkg::*;

  localparam longint US = 64'd1_000_000;

  // PINS
  logic        clk_osc = 1'b0;
  logic        rst_n = 1'b0;
  wire  [7:0]  rgmii_rxc, rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [7:0]  phy_rst_n;
  wire         mdc, mdio, pps;
  wire         link_rx_clk;
  wire  [17:0] link_rx_data;
  wire         link_tx_clk;
  wire  [17:0] link_tx_data;

  hn_top dut (.*);

  always #20000 clk_osc = ~clk_osc;

  // TRAFFIC
  // Every port gets one frame each way. PHY 1 sends two frames and port 6
  // two, so that frames follow each other on one port in each direction.
  function automatic int up_frames_of(input int port);
    return port == 1 ? 2 : 1;
  endfunction

  function automatic int down_frames_of(input int port);
    return port == 6 ? 2 : 1;
  endfunction

  // FAR ENDS
  logic                  phy_send = 1'b0;
  wire [PORTS-1:0][15:0] phy_frames_in, phy_frames_out, phy_frames_bad;

  xcheck_host u_host (.link_rx_clk, .link_rx_data, .link_tx_clk, .link_tx_data);

  for (genvar p = 0; p < PORTS; p++) begin : phy
    xcheck_phy #(.PORT(p), .FRAMES(up_frames_of(p))) u_phy (
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]),
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4*p +: 4]),
      .send(phy_send), .frames_in(phy_frames_in[p]), .frames_out(phy_frames_out[p]),
      .frames_out_bad(phy_frames_bad[p])
    );
  end

  // MDIO PHYS
  // PHY addresses 0 to 7 answer Clause 22 reads with {0xA, address, register}.
  // Read data leaves 10 ns after the rising MDC edge that sampled the bit before.
  logic        mdio_drive = 1'b0;
  logic        mdio_out = 1'b1;
  int          mdio_ones;
  int          mdio_position = -1;
  logic [13:0] mdio_header;
  logic [15:0] mdio_shift;
  int          mdio_reads;

  assign mdio = mdio_drive ? mdio_out : 1'bz;
  pullup (mdio);

  function automatic logic [15:0] mdio_value(input logic [4:0] phy_address, input logic [4:0] reg_address);
    return {4'hA, 2'b00, phy_address, reg_address};
  endfunction

  always @(posedge mdc) begin
    logic bit_in, read;
    bit_in = mdio !== 1'b0;
    if (mdio_position < 0) begin
      if (bit_in) mdio_ones++;
      else begin
        if (mdio_ones >= 32) mdio_position = 1;
        mdio_ones = 0;
      end
    end else begin
      if (mdio_position < 14) mdio_header[13 - mdio_position] = bit_in;
      read = mdio_header[11:10] == 2'b10 && mdio_header[9:5] < PORTS;
      if (mdio_position == 14 && read) begin
        mdio_out   <= #10000 1'b0;
        mdio_drive <= #10000 1'b1;
        mdio_shift = mdio_value(mdio_header[9:5], mdio_header[4:0]);
        mdio_reads++;
      end else if (mdio_position >= 15 && mdio_position <= 30 && read) begin
        mdio_out <= #10000 mdio_shift[15];
        mdio_shift = {mdio_shift[14:0], 1'b0};
      end
      if (mdio_position == 31) begin
        mdio_drive <= #10000 1'b0;
        mdio_position = -1;
      end else mdio_position++;
    end
  end

  // CHECK
  // Every output is sampled each nanosecond from 3 us on, 0.4 us after the
  // PLL model locks and ends the system reset, so that every RGMII nibble
  // and link bit is seen at least once.
  localparam longint CHECK_FROM_US = 3;

  longint       samples, bad, first_unknown;
  bit           finished;
  logic [187:0] observed;

  // The outputs are copied into a variable of their own width before the
  // test, because Icarus 13 can report unknown bits for a wide concatenation
  // that holds none.
  assign observed = {rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_rst_n, mdc, mdio, pps, link_tx_clk, link_tx_data,
                     dut.u_tod.seconds, dut.u_tod.nanoseconds, dut.u_tod.fraction};

  initial begin
    #(CHECK_FROM_US * US);
    while (!finished) begin
      if ($isunknown(observed)) begin
        if (bad == 0) first_unknown = $time;
        if (bad < 5)
          $display("  unknown at %0t ps: txc %b tx_ctl %b txd %h phy_rst_n %b mdc %b mdio %b pps %b clk %b data %b tod %h %h",
                   $time, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_rst_n, mdc, mdio, pps, link_tx_clk, link_tx_data,
                   dut.u_tod.seconds, dut.u_tod.nanoseconds);
        bad++;
      end
      samples++;
      #1000;
    end
  end

  // REGISTER ACCESS
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit flagged;
    u_host.register_access(1'b0, address, 32'h0, value, flagged);
    if (flagged) note_error($sformatf("read of %s (%04x) answered with the error flag", name, address));
    else if (value !== expected) note_error($sformatf("%s (%04x) reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] echo;
    bit flagged;
    u_host.register_access(1'b1, address, data, echo, flagged);
    if (flagged) note_error($sformatf("write of %04x answered with the error flag", address));
  endtask

  function automatic logic [15:0] port_register(input int port, input int offset);
    return 16'(16'h0100 + 16'h40 * port + offset);
  endfunction

  // TRAFFIC RUN
  // The down frames are queued first, so that the first register requests
  // wait behind them on the link.
  localparam int TRAFFIC_TIMEOUT_US = 100;

  function automatic bit traffic_done();
    for (int p = 0; p < PORTS; p++)
      if (phy_frames_in[p] != 16'(up_frames_of(p)) || u_host.up_frames[p] != up_frames_of(p) ||
          phy_frames_out[p] != 16'(down_frames_of(p))) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_traffic();
    longint deadline;
    logic [31:0] status;
    bit flagged;
    for (int p = 0; p < PORTS; p++) u_host.send_frame(p);
    phy_send = 1'b1;
    expect_register(16'h0000, 32'h484E_4943, "ID");
    for (int p = 0; p < PORTS; p++)
      if (down_frames_of(p) > 1) u_host.send_frame(p);
    expect_register(16'h0001, 32'h0002_0002, "VERSION");
    write_register(16'h0002, 32'hA5C3_0F96);
    expect_register(16'h0002, 32'hA5C3_0F96, "SCRATCH");
    expect_register(16'h0462, {16'h0, mdio_value(5'd3, 5'd2)}, "MDIO PHY 3 register 2");
    u_host.register_access(1'b0, 16'h0004, 32'h0, status, flagged);
    if (flagged || status[1:0] !== 2'd2 || status[2] !== 1'b1)
      note_error($sformatf("STATUS reads %h, not locked with the far lock", status));

    deadline = $time + TRAFFIC_TIMEOUT_US * US;
    while (!traffic_done() && $time < deadline) #(1 * US);
    if (!traffic_done()) note_error($sformatf("traffic not through %0d us after it started", TRAFFIC_TIMEOUT_US));

    for (int p = 0; p < PORTS; p++) begin
      expect_register(port_register(p, 16'h10), 32'(up_frames_of(p)), $sformatf("port %0d RX_FRAMES", p));
      expect_register(port_register(p, 16'h20), 32'(down_frames_of(p)), $sformatf("port %0d TX_FRAMES", p));
    end
    expect_register(16'h0020, 32'd0, "LINK_BAD_BLOCKS");
    expect_register(16'h0022, 32'd0, "LINK_FRAMING");
  endtask

  // MAIN SEQUENCE
  // +limit_us sets the simulated time by which the link must be up. A run
  // whose outputs have held X or Z has failed, so it stops 20 us later.
  longint limit_us, rst_release, traffic_start;
  int     up_total, down_total, phy_total, out_total, out_bad;
  bit     passed;

  task automatic bring_up_and_run();
    while (!u_host.link_up && $time < limit_us * US) #(1 * US);
    if (!u_host.link_up) begin
      note_error($sformatf("link not up %0d us after reset (far end state %0d, far lock %0d)",
                           ($time - rst_release) / US, u_host.rx_state, u_host.far_lock));
      return;
    end
    $display("link up %0.1f us after reset", real'(u_host.link_up_time - rst_release) / 1.0e6);
    traffic_start = $time;
    run_traffic();
    if (traffic_done()) $display("traffic through in %0.1f us", real'($time - traffic_start) / 1.0e6);
    #(10 * US);
  endtask

  initial begin
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 1000;
    #(1 * US);
    rst_n = 1'b1;
    rst_release = $time;

    fork
      bring_up_and_run();
      begin
        while (bad == 0) #(1 * US);
        #(20 * US);
        note_error($sformatf("run stopped 20 us after the first unknown output at %0.3f us",
                             real'(first_unknown) / 1.0e6));
      end
    join_any
    disable fork;
    finished = 1'b1;

    for (int p = 0; p < PORTS; p++) begin
      up_total += u_host.up_frames[p];
      down_total += u_host.down_frames[p];
      phy_total += phy_frames_in[p];
      out_total += phy_frames_out[p];
      out_bad += phy_frames_bad[p];
    end
    $display("far end of the link: sent %0d register requests and %0d frames, received %0d responses and %0d frames (%0d bad, %0d without a stamp)",
             u_host.requests, down_total, u_host.responses, up_total, u_host.up_frames_bad, u_host.up_no_stamp);
    $display("far end of the link: %0d good blocks, %0d bad, %0d framing errors, %0d losses of lock, %0d words with X or Z",
             u_host.good_blocks, u_host.bad_blocks, u_host.framing_errors, u_host.lock_losses, u_host.unknown_words);
    $display("PHYs: sent %0d frames, received %0d (%0d bad), answered %0d MDIO reads", phy_total, out_total, out_bad,
             mdio_reads);

    if (samples == 0) note_error("no output was sampled");
    passed = errors == 0 && bad == 0;
    if (passed)
      $display("PASS xcheck, %0d samples from %0d us to %0.1f us hold no X or Z", samples, CHECK_FROM_US,
               real'($time) / 1.0e6);
    else if (bad != 0)
      $display("FAIL xcheck, %0d of %0d samples hold X or Z, %0d other errors", bad, samples, errors);
    else $display("FAIL xcheck, %0d errors", errors);
    $display("%0d passed, %0d failed", passed, !passed);
    $finish;
  end

endmodule
