// Line-rate run of the ports-to-host path from the receive buffers to the upstream link FIFO.
module packer_rate_tb;
  import hn_pkg::*;

  // OPTIONS
  int  length;            // frame bytes, FCS included
  int  frames;            // frames per port
  int  port_ppm;          // port 0 runs this much fast, each further port 7 ppm less
  int  link_ppm;          // upstream link word clock against nominal, negative is slow
  int  link_mbps;         // upstream payload rate at nominal clock
  int  spread;            // first frames spread over this percentage of a frame time, 0 in step

  initial begin
    if (!$value$plusargs("length=%d", length))       length = 64;
    if (!$value$plusargs("frames=%d", frames))       frames = 10000;
    if (!$value$plusargs("port_ppm=%d", port_ppm))   port_ppm = 100;
    if (!$value$plusargs("link_ppm=%d", link_ppm))   link_ppm = -100;
    if (!$value$plusargs("link_mbps=%d", link_mbps)) link_mbps = 8000;
    if (!$value$plusargs("spread=%d", spread))       spread = 0;
  end

  // CLOCKS
  // All eight receive clocks are one nominal 125 MHz clock. Each port's
  // own rate is in its frame schedule below, which lands every frame end on
  // the rx cycle that its clock error gives.
  logic core_clk = 0, rx_clk = 0, rst = 1, rx_rst = 1;

  always #6.4ns core_clk = ~core_clk;
  always #4ns   rx_clk   = ~rx_clk;

  // DUT
  localparam int RD_STAGES = 1;
  localparam int SLICES    = 2;

  logic [PORTS-1:0]                 rd_ready, rd_en, flush_request;
  logic [PORTS-1:0][BUF_ADDR_W-1:0] rd_addr;
  logic [PORTS-1:0][BUF_DATA_W-1:0] rd_data;
  logic [PORTS-1:0][BUF_PTR_W-1:0]  rd_commit, rd_release;
  logic [PORTS-1:0][31:0]           rx_parity;
  logic [PORTS-1:0]                 read_valid, read_ready, stream_valid, stream_ready;
  rx_word_t [PORTS-1:0]             read_word, stream_word;
  logic        resp_ready;
  logic [15:0] up_grant;
  logic        fifo_ready = 1'b1, fifo_write;
  logic [9:0]  fifo_level;
  logic [159:0] fifo_data;

  packer u_packer (
    .clk(core_clk), .rst,
    .stream_valid, .stream_ready, .stream_word,
    .resp_valid(1'b0), .resp_header('0), .resp_ready,
    .up_grant, .far_pause(1'b0), .link_up(1'b1),
    .fifo_ready, .fifo_level, .fifo_write, .fifo_data
  );

  // FRAME CONTENTS
  // The local variable avoids an internal fault of Verilator 5.046 on a bare return.
  function automatic logic [7:0] frame_byte(int port, int serial, int index);
    logic [7:0] value;
    value = 8'(port * 37 + serial * 11 + index * 7 + (index >> 3));
    return value;
  endfunction

  function automatic logic [95:0] header_of(int port, int serial);
    frame_header_t header = '0;
    header.kind        = REC_FRAME;
    header.port        = 3'(port);
    header.length      = 11'(length);
    header.seconds     = 32'(serial);
    header.nanoseconds = 32'(port * 1000 + serial);
    return header;
  endfunction

  function automatic logic [127:0] record_word(int port, int serial, int index);
    logic [95:0]  header;
    logic [127:0] data;
    header = header_of(port, serial);
    for (int b = 0; b < 16; b++) begin
      automatic int position = 16 * index + b;
      if (position < 12)               data[8*b +: 8] = header[8*position +: 8];
      else if (position < 12 + length) data[8*b +: 8] = frame_byte(port, serial, position - 12);
      else                             data[8*b +: 8] = 8'hEE;
    end
    return data;
  endfunction

  // SCHEDULE
  // Frame n of port p ends on the wire at rx cycle
  //   START + offset(p) + floor((n + 1) * (length + 20) * (1 - ppm(p))),
  // and its first byte length - 1 cycles earlier. The offsets place the
  // ports' first frames evenly over the spread.
  localparam longint MICRO = 1_000_000;
  localparam int     START = 200;

  int     words;
  longint period_micro [PORTS];   // rx cycles per frame, in millionths
  longint offset [PORTS];
  longint schedule_cycles;        // rx cycles from START to the last frame end of the slowest port
  longint rx_cycle = 0;

  initial begin
    #1ps;
    words = (12 + length + 15) / 16;
    for (int p = 0; p < PORTS; p++) begin
      period_micro[p] = longint'(length + 20) * (MICRO - longint'(port_ppm - 7 * p));
      offset[p]       = longint'(p) * longint'(length + 20) * longint'(spread) / (100 * PORTS);
    end
    schedule_cycles = offset[PORTS-1] + longint'(frames) * period_micro[PORTS-1] / MICRO;
  end

  always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;

  // BACKLOG COUNTS
  // A word waits from its commit to the buffer until the packer takes it.
  longint committed_words [PORTS];
  longint committed_records [PORTS];
  longint taken_words [PORTS];
  longint taken_records [PORTS];
  int     lost [PORTS];
  int     errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%t ERROR %s", $time, message);
  endtask

  // BUFFERS, WRITERS AND READ SIDES
  for (genvar p = 0; p < PORTS; p++) begin : port
    localparam int WR_STAGES = (p < 6) ? 2 : 0;   // as the top level places them

    logic               wr_ready;
    logic               wr_en = 1'b0;
    logic [9:0]         wr_addr = '0;
    logic [143:0]       wr_data = '0;
    logic [10:0]        wr_commit = '0;
    logic [10:0]        wr_released;

    frame_buffer #(.WR_STAGES(WR_STAGES), .RD_STAGES(RD_STAGES)) u_buffer (
      .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_ready, .wr_en, .wr_addr, .wr_data, .wr_commit,
      .wr_released,
      .rd_clk(core_clk), .rd_rst(rst), .rd_ready(rd_ready[p]), .rd_en(rd_en[p]),
      .rd_addr(rd_addr[p]), .rd_data(rd_data[p]), .rd_commit(rd_commit[p]),
      .rd_release(rd_release[p])
    );

    rx_read_stage #(.RD_LATENCY(2 + RD_STAGES)) u_read (
      .clk(core_clk), .rst, .port_rst(rst),
      .rd_ready(rd_ready[p]), .rd_en(rd_en[p]), .rd_addr(rd_addr[p]), .rd_data(rd_data[p]),
      .rd_commit(rd_commit[p]), .rd_release(rd_release[p]), .flush_request(flush_request[p]),
      .out_valid(read_valid[p]), .out_ready(read_ready[p]), .out_word(read_word[p]),
      .parity_errors(rx_parity[p])
    );

    stream_pipe #(.WIDTH($bits(rx_word_t)), .STAGES(SLICES)) u_pipe (
      .clk(core_clk), .rst,
      .in_valid(read_valid[p]), .in_ready(read_ready[p]), .in_data(read_word[p]),
      .out_valid(stream_valid[p]), .out_ready(stream_ready[p]), .out_data(stream_word[p])
    );

    // WRITER
    // Words are written as the receive MAC writes them: a data word once its
    // last byte has arrived, the partial last word one cycle after the last
    // byte, and the header word with the commit one cycle later. A word with
    // no room drops the frame, as the MAC does.
    int          serial = 0;
    longint      frame_end;           // rx cycle of the frame's last byte
    logic [10:0] frame_start = '0;
    logic        dropped = 1'b0;

    function automatic longint end_of(int n);
      return START + offset[p] + longint'(n + 1) * period_micro[p] / MICRO;
    endfunction

    initial begin
      #2ps;
      frame_end = end_of(0);
    end

    always @(posedge rx_clk) begin
      automatic longint byte_index;
      automatic logic [127:0] data;
      wr_en <= 1'b0;
      byte_index = rx_cycle - (frame_end - length + 1);   // frame byte on the wire in this cycle
      if (serial < frames && byte_index >= 0 && byte_index <= length + 1) begin
        automatic int index = -1;
        for (int i = 1; i < words; i++)
          if (byte_index == ((16 * i + 3 <= length - 1) ? 16 * i + 4 : length)) index = i;
        if (index > 0) begin
          if (!wr_ready) fail($sformatf("port %0d buffer not ready", p));
          else if (11'(index) >= 11'(wr_released + 11'(BUF_WORDS) - frame_start)) dropped = 1'b1;
          else if (!dropped) begin
            wr_en   <= 1'b1;
            wr_addr <= 10'(frame_start + 11'(index));
            data     = record_word(p, serial, index);
            wr_data <= {byte_parity(data), data};
          end
        end
        if (byte_index == length + 1) begin
          if (dropped || 11'(0) >= 11'(wr_released + 11'(BUF_WORDS) - frame_start)) begin
            lost[p]++;
            fail($sformatf("port %0d frame %0d dropped, no room in the buffer", p, serial));
          end else begin
            wr_en       <= 1'b1;
            wr_addr     <= frame_start[9:0];
            data         = record_word(p, serial, 0);
            wr_data     <= {byte_parity(data), data};
            wr_commit   <= frame_start + 11'(words);
            frame_start <= frame_start + 11'(words);
            committed_words[p]   += words;
            committed_records[p] += 1;
          end
          dropped = 1'b0;
          serial++;
          frame_end = end_of(serial);
        end
      end
    end

    always @(posedge core_clk)
      if (!rst) begin
        if (flush_request[p]) fail($sformatf("port %0d flush", p));
        if (u_packer.take && u_packer.cur_select[p]) begin
          taken_words[p]++;
          if (u_packer.last_any) taken_records[p]++;
        end
      end
  end

  // UPSTREAM LINK
  // The transmitter starts an entry of two words every 16 ns of its own
  // clock while the FIFO has one, and banks no slot while it is empty.
  localparam longint UNIT = 1_000_000_000;
  longint slot_rate;               // entries per core cycle, in units of 1e-9
  longint slots = 0;
  int     link_level = 0;

  initial slot_rate = longint'(real'(UNIT) * 0.8 * (real'(link_mbps) / 8000.0) *
                              (1.0 + real'(link_ppm) * 1.0e-6));

  logic link_pop;

  always @(posedge core_clk) begin
    slots = slots + slot_rate;
    link_pop = slots >= UNIT && link_level != 0;
    if (link_pop) slots = slots - UNIT;
    else if (slots > UNIT) slots = UNIT;
    if (fifo_write && link_level - int'(link_pop) >= LINK_FIFO_WORDS) fail("link FIFO overflow");
    link_level = link_level + int'(fifo_write) - int'(link_pop);
    fifo_level <= 10'(link_level);
  end

  // STREAM PARSER
  // Every byte of every record is compared as it arrives.
  int          next_serial [PORTS];
  int          frames_total = 0;
  longint      spent_seen = 0;
  logic        in_record = 0;
  longint      fill_bytes = 0;       // bytes of written entries outside records
  longint      fill_tenth [10];
  longint      frames_tenth [10];

  function automatic int tenth_now();
    if (rx_cycle < START) return 0;
    if (rx_cycle >= START + schedule_cycles) return 9;
    return int'((rx_cycle - START) * 10 / schedule_cycles);
  endfunction
  int          record_bytes = 0;     // bytes of the current record so far
  logic [95:0] record_header;
  int          record_port, record_serial;

  always @(posedge core_clk) up_grant <= 16'(spent_seen + 4000);

  function automatic int cost_of(logic ended);
    return ended ? words : 0;
  endfunction

  task automatic parse_word(logic [3:0] code, logic [63:0] payload, output logic ended);
    int start_lane;
    ended = 0;
    start_lane = code[3] ? int'(code[2:0]) : 8;
    if (code == CODE_IDLE && in_record) fail("IDLE inside a record");
    if (code == CODE_CONT && !in_record) fail("CONT outside a record");
    if (code != CODE_IDLE && code != CODE_CONT && !code[3]) fail($sformatf("code %h", code));
    for (int b = 0; b < 8; b++) begin
      automatic logic [7:0] value = payload[8*b +: 8];
      if (b == start_lane) begin
        if (in_record) fail("START inside a record");
        in_record    = 1;
        record_bytes = 0;
      end
      if (!in_record) begin
        if (value != 0) fail("fill byte not zero");
        fill_bytes++;
        fill_tenth[tenth_now()]++;
        continue;
      end
      if (record_bytes < 12) begin
        record_header[8*record_bytes +: 8] = value;
        if (record_bytes == 11) begin
          frame_header_t header = record_header;
          record_port   = header.port;
          record_serial = header.seconds;
          if (header.kind != REC_FRAME) fail($sformatf("record kind %0d", header.kind));
          if (header.length != 11'(length)) fail($sformatf("port %0d length %0d", record_port, header.length));
          if (record_serial != next_serial[record_port])
            fail($sformatf("port %0d frame %0d, expected %0d", record_port, record_serial,
                           next_serial[record_port]));
          if (header.nanoseconds != 32'(record_port * 1000 + record_serial)) fail("time field wrong");
        end
      end else if (value != frame_byte(record_port, record_serial, record_bytes - 12)) begin
        fail($sformatf("port %0d frame %0d byte %0d is %02h", record_port, record_serial,
                       record_bytes - 12, value));
      end
      record_bytes++;
      if (record_bytes == 12 + length) begin
        next_serial[record_port] = record_serial + 1;
        frames_total++;
        frames_tenth[tenth_now()]++;
        in_record = 0;
        ended     = 1;
      end
    end
  endtask

  always @(posedge core_clk)
    if (fifo_write) begin
      logic ended_low, ended_high;
      parse_word(fifo_data[67:64], fifo_data[63:0], ended_low);
      parse_word(fifo_data[135:132], fifo_data[131:68], ended_high);
      if (fifo_data[142:136] != 7'(cost_of(ended_low) + cost_of(ended_high)))
        fail($sformatf("entry cost %0d", fifo_data[142:136]));
      spent_seen += longint'(fifo_data[142:136]);
      if (fifo_data[159:144] != 16'(spent_seen)) fail("entry spent count wrong");
    end

  // BACKLOG BOUNDS
  // A record waits for the read latency and at most one round of the eight
  // ports, which the packer's budget keeps within one frame time, so a port
  // never has more than two records waiting.
  // Below the hold level every record ends its last entry with fill, so
  // eight records taken back to back write 8c entries in 8c cycles (c
  // words a record, 9 at 117 to 130 bytes) while the link drains 0.8
  // entries a cycle, at most 14.4 entries more than it drains. Three more
  // allow for the registered level, the phase of the link's slots and the
  // first entry's way to the read side, before which the link drains none.
  localparam int RECORDS_BOUND = 2;
  localparam int LEVEL_BOUND   = 17;

  logic records_seen = 0, level_seen = 0;   // each bound is reported once

  always @(posedge core_clk)
    if (!rst) begin
      for (int p = 0; p < PORTS; p++)
        if (committed_records[p] - taken_records[p] > RECORDS_BOUND && !records_seen) begin
          records_seen = 1;
          fail($sformatf("port %0d has %0d records waiting", p, committed_records[p] - taken_records[p]));
        end
      if (link_level > LEVEL_BOUND && !level_seen) begin
        level_seen = 1;
        fail($sformatf("link FIFO level %0d", link_level));
      end
    end

  // BACKLOG BY TENTHS
  // Ports that start in step, their worst burst, drift apart by up to half
  // a frame over the run. A packer that keeps up then shows its highest
  // backlog at its inputs in the first tenth, and one that falls behind
  // shows it later. Ports that start spread drift closer, so only the
  // bounds above judge them. The link level is reported but not compared,
  // because its highest value moves by an entry with the ports' phases.
  localparam int METRICS  = 4;
  localparam int COMPARED = 3;
  string  metric_name [METRICS] = '{"words_waiting", "records_waiting", "total_words", "link_level"};
  longint tenth_max [10][METRICS];
  longint overall_max [METRICS];

  always @(posedge core_clk)
    if (!rst && rx_cycle >= START && rx_cycle < START + schedule_cycles) begin
      automatic longint value [METRICS] = '{default: 0};
      automatic int tenth = tenth_now();
      for (int p = 0; p < PORTS; p++) begin
        automatic longint waiting = committed_words[p] - taken_words[p];
        automatic longint records = committed_records[p] - taken_records[p];
        if (waiting > value[0]) value[0] = waiting;
        if (records > value[1]) value[1] = records;
        value[2] += waiting;
      end
      value[3] = link_level;
      for (int m = 0; m < METRICS; m++) begin
        if (value[m] > tenth_max[tenth][m]) tenth_max[tenth][m] = value[m];
        if (value[m] > overall_max[m]) overall_max[m] = value[m];
      end
    end

  // RUN
  initial begin
    longint limit;
    #50ns;
    rx_rst = 0;
    #20ns;
    rst = 0;
    #1ns;
    // the schedule's length at 8 ns a cycle, and 100 us to drain
    limit = (START + schedule_cycles) * 8 + 100_000;
    fork
      wait (frames_total == PORTS * frames);
      begin
        #(limit * 1ns);
        fail($sformatf("time-out, %0d of %0d frames arrived", frames_total, PORTS * frames));
      end
    join_any
    repeat (20) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (next_serial[p] != frames) fail($sformatf("port %0d: %0d of %0d frames", p, next_serial[p], frames));
      if (rx_parity[p] != 0) fail($sformatf("port %0d RX_PARITY %0d", p, rx_parity[p]));
    end
    if (in_record) fail("stream ends inside a record");
    if (16'(u_packer.grant_used - u_packer.avail) != 16'(spent_seen)) fail("packer spent count differs");

    begin
      automatic string line = $sformatf("TENTHS length %0d spread %0d fill_per_frame", length, spread);
      for (int t = 0; t < 10; t++)
        line = {line, $sformatf(" %0.1f", real'(fill_tenth[t]) / real'(frames_tenth[t] > 0 ? frames_tenth[t] : 1))};
      $display("%s", line);
    end
    for (int m = 0; m < METRICS; m++) begin
      automatic string line = $sformatf("TENTHS length %0d spread %0d %s", length, spread, metric_name[m]);
      for (int t = 0; t < 10; t++) line = {line, $sformatf(" %0d", tenth_max[t][m])};
      $display("%s", line);
      if (spread == 0 && m < COMPARED && tenth_max[9][m] > tenth_max[0][m])
        fail($sformatf("%s grows: %0d in the last tenth, %0d in the first", metric_name[m],
                       tenth_max[9][m], tenth_max[0][m]));
    end
    $display("MEASURE length %0d spread %0d frames %0d lost %0d words_waiting %0d records_waiting %0d total_words %0d link_level %0d fill_per_frame %0.2f simulated_us %0d",
             length, spread, frames_total, lost.sum(), overall_max[0], overall_max[1], overall_max[2],
             overall_max[3], real'(fill_bytes) / real'(frames_total), $time / 1us);
    if (errors == 0) $display("PASS length %0d spread %0d, %0d frames on %0d ports", length, spread, frames_total, PORTS);
    else $display("FAIL length %0d spread %0d, %0d errors", length, spread, errors);
    $finish;
  end

endmodule
