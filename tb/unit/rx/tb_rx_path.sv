// Receive path smoke test: PHY model, receive MAC, ingress stamp, receive buffer and a core-side reader.
`timescale 1ns/1fs
module tb_rx_path;
  import hn_pkg::*;

  parameter int PORT      = 5;
  parameter int WR_STAGES = 2;
  parameter int FRAMES    = 400;

  localparam realtime RXC_QUARTER = 2.0002;   // 125 MHz + 100 ppm slow
  localparam realtime REF_HALF    = 4.0;
  localparam realtime CORE_HALF   = 6.4;

  // CLOCKS AND RESETS
  logic rxc = 1'b0, ref_clk = 1'b0, core_clk = 1'b0;
  logic rx_rst = 1'b1, ref_rst = 1'b1, core_rst = 1'b1;

  initial begin
    #1.37;
    forever #(REF_HALF) ref_clk = ~ref_clk;
  end

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  // TIME OF DAY
  logic [47:0] tod_seconds = 48'd41;
  logic [29:0] tod_nanoseconds = 30'(NS_PER_SECOND - 8 * 20000);
  logic [31:0] ingress_cal = '0;

  always @(posedge ref_clk)
    if (tod_nanoseconds + 30'd8 >= 30'(NS_PER_SECOND)) begin
      tod_nanoseconds <= tod_nanoseconds + 30'd8 - 30'(NS_PER_SECOND);
      tod_seconds     <= tod_seconds + 48'd1;
    end else
      tod_nanoseconds <= tod_nanoseconds + 30'd8;

  // the stamp sees the time of day through copies as deep as the top level's tree
  logic [61:0] tod_tree [TOD_TREE_DEPTH];

  always @(posedge ref_clk) begin
    tod_tree[0] <= {tod_seconds[31:0], tod_nanoseconds};
    for (int i = 1; i < TOD_TREE_DEPTH; i++) tod_tree[i] <= tod_tree[i-1];
  end

  // DUT
  logic         rgmii_rx_ctl = 1'b0;
  logic [3:0]   rgmii_rxd = '0;
  logic         wr_ready, wr_en, rd_ready, rd_en;
  logic [9:0]   wr_addr, rd_addr;
  logic [143:0] wr_data, rd_data;
  logic [10:0]  wr_commit, wr_released, rd_commit, rd_release;
  logic         sfd_toggle, stamp_toggle;
  logic         sfd_toggle_routed = 1'b0;
  realtime      toggle_delay = 0.0;
  logic [63:0]  stamp_time;
  logic [255:0] stats;

  rx_mac #(.PORT(PORT)) mac (
    .clk(rxc), .rst(rx_rst), .rgmii_rx_ctl, .rgmii_rxd,
    .wr_ready, .wr_en, .wr_addr, .wr_data, .wr_commit, .wr_released,
    .sfd_toggle, .stamp_toggle, .stamp_time, .stats);

  // routed delay of the crossing, up to its bound of one ref period less setup
  always @(sfd_toggle) sfd_toggle_routed <= #(toggle_delay) sfd_toggle;

  ingress_stamp stamp (
    .clk(ref_clk), .rst(ref_rst), .tod_rst(1'b0), .tod_restarted(1'b1), .sfd_toggle(sfd_toggle_routed),
    .tod_seconds(tod_tree[TOD_TREE_DEPTH-1][61:30]), .tod_nanoseconds(tod_tree[TOD_TREE_DEPTH-1][29:0]),
    .tod_high_zero(tod_tree[TOD_TREE_DEPTH-1][61:33] == '0), .tod_high_ones(&tod_tree[TOD_TREE_DEPTH-1][61:33]),
    .ingress_cal, .stamp_toggle, .stamp_time);

  frame_buffer #(.WR_STAGES(WR_STAGES), .RD_STAGES(0)) buffer (
    .wr_clk(rxc), .wr_rst(rx_rst), .wr_ready, .wr_en, .wr_addr, .wr_data,
    .wr_commit, .wr_released,
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_ready, .rd_en, .rd_addr, .rd_data,
    .rd_commit, .rd_release);

  // FRAMES
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input byte unsigned value);
    for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc[0] ^ value[i]) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic byte unsigned frame_byte(input int id, input int index);
    int mixed = id * 1103515245 + index * 12345 + (index >> 3) * 7919;
    if (index >= 6 && index < 10) return 8'(id >> (8 * (index - 6)));
    return 8'(mixed >> 11);
  endfunction

  typedef struct {
    int       id;
    int       length;              // FCS included
    bit       no_stamp;
    longint   seconds;
    longint   nanoseconds;         // time of day at the pin edge of the SFD
    longint   cal;
    realtime  sfd_time;
  } expected_t;

  // a frame near a reset may lose its stamp, but never carry a wrong one
  realtime reset_window_start[$], reset_window_end[$];
  int stamps_lost = 0;

  function automatic bit near_reset(input realtime at);
    foreach (reset_window_start[i])
      if (at > reset_window_start[i] - 200.0 && at < reset_window_end[i] + 200.0) return 1'b1;
    return 1'b0;
  endfunction

  expected_t expected[$];
  int sent_good = 0, sent_fcs = 0, sent_runt = 0, sent_oversize = 0, sent_error = 0;
  longint sent_bytes = 0;
  int next_id = 1;

  // one byte time at the pins: low nibble and RX_DV before the rising edge,
  // high nibble and RX_DV xor RX_ER before the falling edge
  longint rise_seconds, rise_nanoseconds;   // time of day shown at the last rising edge

  task automatic pin_byte(input byte unsigned value, input bit dv, input bit er, output realtime rise);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = dv;
    #(RXC_QUARTER) rxc = 1'b1;
    rise = $realtime;
    rise_seconds     = longint'(tod_seconds);
    rise_nanoseconds = longint'(tod_nanoseconds);
    #(RXC_QUARTER);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = dv ^ er;
    #(RXC_QUARTER) rxc = 1'b0;
    #(RXC_QUARTER);
  endtask

  task automatic idle(input int bytes);
    realtime unused;
    repeat (bytes) pin_byte(8'h00, 1'b0, 1'b0, unused);
  endtask

  // kind: 0 good, 1 bad FCS, 2 RX_ER, 3 good without a stamp expected
  task automatic send_frame(input int length, input int kind, input int preamble);
    byte unsigned bytes[$];
    logic [31:0] crc = '1;
    realtime rise;
    expected_t entry;
    longint seconds_at_sfd, nanoseconds_at_sfd;
    int body = length - 4;

    entry.id = next_id++;
    toggle_delay = real'($urandom_range(0, 7500)) / 1000.0;
    for (int i = 0; i < body; i++) begin
      bytes.push_back(frame_byte(entry.id, i));
      crc = crc_update(crc, bytes[i]);
    end
    crc = ~crc;
    if (kind == 1) crc[5] = ~crc[5];
    if (length >= 4) for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    else repeat (length) bytes.push_back(8'hA5);

    repeat (preamble) pin_byte(8'h55, 1'b1, 1'b0, rise);
    pin_byte(8'hD5, 1'b1, 1'b0, rise);
    seconds_at_sfd     = rise_seconds;
    nanoseconds_at_sfd = rise_nanoseconds;
    entry.sfd_time     = rise;
    foreach (bytes[i]) pin_byte(bytes[i], 1'b1, kind == 2 && i == length / 2, rise);
    pin_byte(8'h00, 1'b0, 1'b0, rise);

    if (kind == 2)               sent_error++;
    else if (length < MIN_FRAME) sent_runt++;
    else if (length > MAX_FRAME) sent_oversize++;
    else if (kind == 1)          sent_fcs++;
    else begin
      sent_good++;
      sent_bytes += length;
      entry.length      = length;
      entry.no_stamp    = kind == 3;
      entry.seconds     = seconds_at_sfd;
      entry.nanoseconds = nanoseconds_at_sfd;
      entry.cal         = longint'(signed'(ingress_cal));
      expected.push_back(entry);
    end
  endtask

  // READER
  int errors = 0;
  int delivered = 0, skipped = 0, stamp_late = 0, stamp_early = 0;
  logic reader_hold = 1'b0;
  longint delivered_bytes = 0;

  function automatic void time_sub(input longint seconds, input longint nanoseconds, input longint sub,
                                   output longint out_seconds, output longint out_nanoseconds);
    longint total = seconds * NS_PER_SECOND + nanoseconds - sub;
    out_seconds     = total / NS_PER_SECOND;
    out_nanoseconds = total % NS_PER_SECOND;
  endfunction

  task automatic check_record(input byte unsigned bytes[$], input frame_header_t header);
    expected_t entry;
    longint s0, n0, s1, n1;
    int match = -1;
    logic [31:0] id = bytes.size() > 9 ? {bytes[9], bytes[8], bytes[7], bytes[6]} : 32'd0;
    foreach (expected[i])
      if (32'(expected[i].id) == id) begin
        match = i;
        break;
      end
    if (match < 0) begin
      $display("ERROR %t: record of %0d bytes matches no frame sent", $time, header.length);
      errors++;
      return;
    end
    skipped += match;
    for (int i = 0; i < match; i++) void'(expected.pop_front());
    entry = expected.pop_front();

    if (header.kind != REC_FRAME || header.port != 3'(PORT) || header.length != 11'(entry.length)
        || header.zero_lo != 0 || header.zero_mid != 0 || header.zero_hi != 0) begin
      $display("ERROR %t: frame %0d header %h", $time, entry.id, header);
      errors++;
    end
    foreach (bytes[i])
      if (i < entry.length - 4 && bytes[i] != frame_byte(entry.id, i)) begin
        $display("ERROR %t: frame %0d byte %0d is %h", $time, entry.id, i, bytes[i]);
        errors++;
        break;
      end

    if (entry.no_stamp) begin
      if (!header.flag || header.seconds != 0 || header.nanoseconds != 0) begin
        $display("ERROR %t: frame %0d should carry no stamp, header %h", $time, entry.id, header);
        errors++;
      end
    end else begin
      time_sub(entry.seconds, entry.nanoseconds, entry.cal, s0, n0);
      time_sub(entry.seconds, entry.nanoseconds, entry.cal + 8, s1, n1);
      if (header.flag && near_reset(entry.sfd_time)) stamps_lost++;
      else if (header.flag) begin
        $display("ERROR %t: frame %0d has no stamp", $time, entry.id);
        errors++;
      end else if (header.seconds == 32'(s0) && header.nanoseconds == 32'(n0)) stamp_late++;
      else if (header.seconds == 32'(s1) && header.nanoseconds == 32'(n1)) stamp_early++;
      else begin
        $display("ERROR %t: frame %0d stamp %0d.%09d, pin time %0d.%09d less %0d", $time, entry.id,
                 header.seconds, header.nanoseconds, entry.seconds, entry.nanoseconds, entry.cal);
        errors++;
      end
    end
    delivered++;
    delivered_bytes += entry.length;
  endtask

  task automatic read_word(input logic [9:0] address, output logic [143:0] data, output logic lost);
    @(negedge core_clk);
    rd_en   = 1'b1;
    rd_addr = address;
    lost    = !rd_ready;
    @(negedge core_clk);
    rd_en = 1'b0;
    if (!rd_ready) lost = 1'b1;
    @(negedge core_clk);
    if (!rd_ready) lost = 1'b1;
    data = rd_data;
    if (data[143:128] != byte_parity(data[127:0])) begin
      $display("ERROR %t: parity of word %0d", $time, address);
      errors++;
    end
  endtask

  initial begin
    logic [10:0] pointer = '0;
    logic [143:0] data;
    logic lost;
    frame_header_t header;
    byte unsigned bytes[$];
    int words;
    rd_en = 1'b0; rd_addr = '0; rd_release = '0;
    forever begin
      @(negedge core_clk);
      if (!rd_ready) begin
        pointer = '0;
        rd_release = '0;
      end else if (rd_commit != pointer && !reader_hold) begin
        read_word(pointer[9:0], data, lost);
        if (lost) continue;
        header = frame_header_t'(data[95:0]);
        bytes.delete();
        for (int i = 0; i < 4; i++) bytes.push_back(data[96 + 8*i +: 8]);
        words = int'(record_cost(header.length));
        if (11'(rd_commit - pointer) < 11'(words)) begin
          $display("ERROR %t: record of %0d words, %0d committed", $time, words, rd_commit - pointer);
          errors++;
        end
        for (int w = 1; w < words && !lost; w++) begin
          read_word(10'(pointer + 11'(w)), data, lost);
          for (int i = 0; i < 16; i++) bytes.push_back(data[8*i +: 8]);
          rd_release = pointer + 11'(w);
        end
        if (lost) continue;
        while (bytes.size() > int'(header.length)) void'(bytes.pop_back());
        check_record(bytes, header);
        pointer = pointer + 11'(words);
        @(negedge core_clk);
        rd_release = pointer;
      end
    end
  end

  // STATISTICS
  function automatic logic [31:0] counter(input int register);
    return stats[32 * (register - 'h10) +: 32];
  endfunction

  task automatic expect_counter(input string name, input int register, input longint value);
    if (counter(register) != 32'(value)) begin
      $display("ERROR: %s is %0d, expected %0d", name, counter(register), value);
      errors++;
    end
  endtask

  // STIMULUS
  initial begin
    realtime unused;
    int no_stamp_frames = 0;
    int overflow_skipped, overflow_before, delivered_before;
    int sizes[] = '{64, 65, 66, 67, 68, 69, 76, 80, 81, 1518, 1522, 2000};

    rgmii_rx_ctl = 1'b0;
    fork
      repeat (20) pin_byte(8'h00, 1'b0, 1'b0, unused);
      #30 ref_rst = 1'b0;
      #40 core_rst = 1'b0;
    join
    rx_rst = 1'b0;
    idle(40);

    // PHASE 1: sizes, errors and back-to-back frames
    foreach (sizes[i]) begin
      send_frame(sizes[i], 0, 7);
      idle(12);
    end
    send_frame(63, 0, 7);   idle(12);
    send_frame(40, 0, 7);   idle(12);
    send_frame(2001, 0, 7); idle(12);
    send_frame(2047, 0, 7); idle(12);
    send_frame(100, 1, 7);  idle(12);
    send_frame(64, 1, 7);   idle(12);
    send_frame(300, 2, 7);  idle(12);
    send_frame(64, 0, 1);   idle(12);

    // an SFD inside the open round trip of a runt gets no stamp
    send_frame(1, 0, 1);
    send_frame(80, 3, 0);
    no_stamp_frames++;
    idle(12);

    for (int f = 0; f < FRAMES; f++) begin
      int length = $urandom_range(3) == 0 ? $urandom_range(64, 2000) : $urandom_range(64, 130);
      int kind = $urandom_range(15) == 0 ? $urandom_range(1, 2) : 0;
      send_frame(length, kind, 7);
      idle(12);
    end
    idle(400);
    wait (expected.size() == 0);
    idle(20);

    expect_counter("RX_FRAMES", 'h10, sent_good);
    expect_counter("RX_BYTES", 'h11, sent_bytes);
    expect_counter("RX_FCS_ERRORS", 'h12, sent_fcs);
    expect_counter("RX_RUNTS", 'h13, sent_runt);
    expect_counter("RX_OVERSIZE", 'h14, sent_oversize);
    expect_counter("RX_OVERFLOW", 'h15, 0);
    expect_counter("RX_NO_STAMP", 'h16, no_stamp_frames);
    expect_counter("RX_ERRORS", 'h17, sent_error);
    if (delivered != sent_good || skipped != 0) begin
      $display("ERROR: %0d delivered, %0d skipped of %0d", delivered, skipped, sent_good);
      errors++;
    end
    $display("phase 1: %0d frames delivered, stamps %0d at the pin cycle and %0d one cycle earlier",
             delivered, stamp_late, stamp_early);

    // PHASE 2: reader stalled until the buffer overflows, calibration above a second
    ingress_cal = 32'd1_500_000_123;
    idle(20);
    overflow_before = skipped;
    reader_hold = 1'b1;
    for (int f = 0; f < 60; f++) begin
      send_frame($urandom_range(200, 2000), 0, 7);
      idle(12);
    end
    reader_hold = 1'b0;
    for (int f = 0; f < 40; f++) begin
      send_frame($urandom_range(64, 300), 0, 7);
      idle(12);
    end
    idle(400);
    wait (expected.size() == 0);
    idle(20);
    overflow_skipped = skipped - overflow_before;
    expect_counter("RX_OVERFLOW", 'h15, overflow_skipped);
    if (overflow_skipped == 0) begin
      $display("ERROR: the buffer never overflowed");
      errors++;
    end
    $display("phase 2: %0d frames dropped on overflow", overflow_skipped);

    // PHASE 3: receive and core resets in mid-traffic, calibration below minus a second
    ingress_cal = -32'sd1_700_000_009;
    for (int r = 0; r < 18; r++) begin
      fork
        for (int f = 0; f < 12; f++) begin
          send_frame($urandom_range(64, 400), 0, 7);
          idle(12);
        end
        begin
          #($urandom_range(500, 6000));
          reset_window_start.push_back($realtime);
          if (r % 3 == 0) begin
            rx_rst = 1'b1;
            #($urandom_range(10, 100));
            @(posedge rxc) rx_rst <= 1'b0;
          end else if (r % 3 == 1) begin
            core_rst = 1'b1;
            #($urandom_range(10, 100));
            @(posedge core_clk) core_rst <= 1'b0;
          end else begin
            // cut the round trip of a frame in progress
            @(sfd_toggle);
            #($urandom_range(1, 20));
            reset_window_start[$] = $realtime;
            ref_rst = 1'b1;
            #($urandom_range(10, 400));
            @(posedge ref_clk) ref_rst <= 1'b0;
          end
          reset_window_end.push_back($realtime);
        end
      join
    end
    idle(400);
    delivered_before = delivered;
    for (int f = 0; f < 30; f++) begin
      send_frame($urandom_range(64, 200), 0, 7);
      idle(12);
    end
    idle(400);
    if (expected.size() != 0 || delivered - delivered_before != 30) begin
      $display("ERROR: %0d of the last 30 frames delivered", delivered - delivered_before);
      errors++;
    end
    $display("phase 3: %0d frames lost to resets, %0d stamps lost to resets",
             skipped - overflow_skipped, stamps_lost);

    $display("rx path: %0d frames sent good, %0d delivered, %0d errors", sent_good, delivered, errors);
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time-out with %0d frames waiting, %0d delivered, commit %0d", expected.size(),
             delivered, rd_commit);
    for (int i = 0; i < 8; i++) $display("  counter %h: %0d", 'h10 + i, stats[32*i +: 32]);
    $fatal(1, "FAIL");
  end

endmodule
