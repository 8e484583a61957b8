// Smoke test of the packer behind real frame buffers, read stages and register slices, against a link stream parser.
module packer_tb;
  import hn_pkg::*;

  // OPTIONS
  int length_fixed;      // 0 draws lengths from 64 to 2000
  int records_per_port;
  int stall_percent;     // fifo_ready low this often
  int drain_percent;     // link takes an entry in this share of cycles
  int grant_limit;       // 0 grants without limit
  int bad_header_port;   // -1 none
  int bad_data_port;     // -1 none
  int bad_data_word;     // word of the record with a parity error, negative counts from the end
  int bad_data_every;    // 0 corrupts record 2 only, else every record whose serial is 2 modulo this
  int response_count;
  int measure;           // report cycles per record once all ports are backlogged
  int reset_port;        // -1 none, else this port is reset at 30 us in mid-traffic
  int bad_serial;        // record of bad_header_port whose header is corrupted
  int flush_drops;       // the flush must drop at least this many prefetched records
  int seed;

  initial begin
    if (!$value$plusargs("length=%d", length_fixed))     length_fixed = 0;
    if (!$value$plusargs("records=%d", records_per_port)) records_per_port = 40;
    if (!$value$plusargs("stall=%d", stall_percent))     stall_percent = 0;
    if (!$value$plusargs("drain=%d", drain_percent))     drain_percent = 100;
    if (!$value$plusargs("grant=%d", grant_limit))       grant_limit = 0;
    if (!$value$plusargs("bad_header=%d", bad_header_port)) bad_header_port = -1;
    if (!$value$plusargs("bad_data=%d", bad_data_port))   bad_data_port = -1;
    if (!$value$plusargs("bad_data_word=%d", bad_data_word)) bad_data_word = 2;
    if (!$value$plusargs("bad_data_every=%d", bad_data_every)) bad_data_every = 0;
    if (!$value$plusargs("responses=%d", response_count)) response_count = 0;
    if (!$value$plusargs("measure=%d", measure))         measure = 0;
    if (!$value$plusargs("seed=%d", seed))               seed = 1;
    if (!$value$plusargs("reset_port=%d", reset_port))   reset_port = -1;
    if (!$value$plusargs("bad_serial=%d", bad_serial))   bad_serial = 1;
    if (!$value$plusargs("flush_drops=%d", flush_drops)) flush_drops = 0;
  end

  // CLOCKS
  logic core_clk = 0, rst = 1;
  logic [PORTS-1:0] rx_clk = '0;
  logic [PORTS-1:0] rx_rst = '1;
  logic rx_rst_initial = 1;

  always #6.4ns core_clk = ~core_clk;
  for (genvar p = 0; p < PORTS; p++) begin : rx_clock
    always #(4ns + p * 1ps) rx_clk[p] = ~rx_clk[p];
  end

  // DUT
  localparam int RD_STAGES = 1;
  localparam int SLICES    = 2;

  logic [PORTS-1:0]                 rd_ready, rd_en, flush_request, rd_rst;
  logic [PORTS-1:0][BUF_ADDR_W-1:0] rd_addr;
  logic [PORTS-1:0][BUF_DATA_W-1:0] rd_data;
  logic [PORTS-1:0][BUF_PTR_W-1:0]  rd_commit, rd_release;
  logic [PORTS-1:0][31:0]           rx_parity;
  logic [PORTS-1:0]                 port_reset = '0;
  logic [PORTS-1:0]                 read_valid, read_ready, stream_valid, stream_ready;
  rx_word_t [PORTS-1:0]             read_word, stream_word;
  logic        resp_valid, resp_ready;
  reg_header_t resp_header;
  logic [15:0] up_grant;
  logic        fifo_ready, fifo_write;
  logic [9:0]  fifo_level;
  logic [159:0] fifo_data;

  packer u_packer (
    .clk(core_clk), .rst,
    .stream_valid, .stream_ready, .stream_word,
    .resp_valid, .resp_header, .resp_ready,
    .up_grant, .far_pause(1'b0), .link_up(1'b1),
    .fifo_ready, .fifo_level, .fifo_write, .fifo_data
  );

  // BUFFERS AND WRITERS
  logic [PORTS-1:0]                 wr_ready, wr_en;
  logic [PORTS-1:0][9:0]            wr_addr;
  logic [PORTS-1:0][143:0]          wr_data;
  logic [PORTS-1:0][10:0]           wr_commit, wr_released;
  int expected_length [PORTS][$];
  int expected_serial [PORTS][$];
  int lost [PORTS];
  int damaged [PORTS];
  logic [PORTS-1:0] writer_reset = '0;     // wr_ready fell, the writer restarts at zero
  int written [PORTS];
  int flushed_records = 0;
  int data_errors [PORTS];

  function automatic logic data_corrupted(int port, int serial);
    return port == bad_data_port && (bad_data_every == 0 ? serial == 2 : serial % bad_data_every == 2);
  endfunction

  // A parity error inverts the FCS bytes from the word that holds it onwards.
  function automatic logic fcs_inverted(int port, int serial, int length, int index);
    automatic int words = (12 + length + 15) / 16;
    automatic int bad_word = bad_data_word >= 0 ? bad_data_word : words + bad_data_word;
    return data_corrupted(port, serial) && index >= length - 4 && (12 + index) / 16 >= bad_word;
  endfunction
  logic [PORTS-1:0] deep_in_record;      // the read stage has four or more words of a record to go

  function automatic logic [7:0] frame_byte(int port, int serial, int index);
    return 8'(port * 37 + serial * 11 + index * 7 + (index >> 3));
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : port
    frame_buffer #(.RD_STAGES(RD_STAGES)) u_buffer (
      .wr_clk(rx_clk[p]), .wr_rst(rx_rst[p]), .wr_ready(wr_ready[p]), .wr_en(wr_en[p]),
      .wr_addr(wr_addr[p]), .wr_data(wr_data[p]), .wr_commit(wr_commit[p]),
      .wr_released(wr_released[p]),
      .rd_clk(core_clk), .rd_rst(rd_rst[p]), .rd_ready(rd_ready[p]), .rd_en(rd_en[p]),
      .rd_addr(rd_addr[p]), .rd_data(rd_data[p]), .rd_commit(rd_commit[p]),
      .rd_release(rd_release[p])
    );

    rx_read_stage #(.RD_LATENCY(2 + RD_STAGES)) u_read (
      .clk(core_clk), .rst, .port_rst(rst | port_reset[p]),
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

    // A record whose first word has left the prefetch FIFO is always sent,
    // and at a flush every record behind it is lost.
    int handed = -1;

    assign deep_in_record[p] = u_read.hand_left > 7'd3;

    always @(posedge core_clk) begin
      if (u_read.pop && u_read.head.first) handed = int'(u_read.head.data[63:32]);
      if (flush_request[p]) begin
        automatic int dropped = 0;
        while (expected_serial[p].size() != 0 && expected_serial[p][$] > handed) begin
          void'(expected_serial[p].pop_back());
          void'(expected_length[p].pop_back());
          dropped++;
        end
        lost[p] += dropped;
        flushed_records += dropped;
        $display("%t port %0d flush after record %0d, %0d prefetched records dropped", $time, p,
                 handed, dropped);
      end
    end

    // flush handshake as the top level does it
    initial rd_rst[p] = 1'b1;
    always @(posedge core_clk)
      if (flush_request[p]) begin
        rd_rst[p] <= 1'b1;
        repeat (3) @(posedge core_clk);
        rd_rst[p] <= 1'b0;
      end

    always @(negedge wr_ready[p])
      if (!rx_rst_initial) begin
        writer_reset[p] = 1'b1;
        wr_commit[p] <= 0;
      end

    initial begin : writer
      automatic int serial = 0;
      automatic logic [10:0] pointer = 0;
      automatic int state = $urandom(seed * 8 + p);
      wr_en[p] = 0; wr_addr[p] = 0; wr_data[p] = 0; wr_commit[p] = 0;
      wait (!rx_rst[p]);
      while (serial < records_per_port) begin
        automatic int length = length_fixed != 0 ? length_fixed : 64 + $urandom(state) % 1937;
        automatic int words = (12 + length + 15) / 16;
        automatic logic [7:0] bytes [$];
        automatic frame_header_t header = '0;
        automatic logic corrupt_header = p == bad_header_port && serial == bad_serial;
        automatic logic corrupt_data = data_corrupted(p, serial);
        automatic int bad_word = bad_data_word >= 0 ? bad_data_word : words + bad_data_word;
        state = $urandom(state);
        @(posedge rx_clk[p]);
        while (!wr_ready[p] || 11'(pointer - wr_released[p]) > 11'(1024 - words) || writer_reset[p]) begin
          if (writer_reset[p] && wr_ready[p]) begin
            pointer = 0;
            writer_reset[p] = 1'b0;
          end
          if (!wr_ready[p]) wr_commit[p] <= 0;
          @(posedge rx_clk[p]);
        end
        header.kind = REC_FRAME;
        header.port = 3'(p);
        header.length = 11'(length);
        header.seconds = 32'(serial);
        header.nanoseconds = 32'(p * 1000 + serial);
        for (int b = 0; b < 12; b++) bytes.push_back(header[8*b +: 8]);
        for (int b = 0; b < length; b++) bytes.push_back(frame_byte(p, serial, b));
        while (bytes.size() % 16 != 0) bytes.push_back(8'hEE);
        for (int w = 0; w < words; w++) begin
          automatic logic [127:0] data;
          automatic logic [15:0] parity;
          if (writer_reset[p]) break;
          for (int b = 0; b < 16; b++) data[8*b +: 8] = bytes[16 * w + b];
          parity = byte_parity(data);
          if (corrupt_header && w == 0) parity[2] = ~parity[2];
          // byte 0 is valid in every word, byte 5 lies in the frame of the header word
          if (corrupt_data && w == bad_word) begin
            if (w == 0) parity[14] = ~parity[14];
            else        parity[0] = ~parity[0];
          end
          wr_en[p] <= 1'b1;
          wr_addr[p] <= pointer[9:0];
          wr_data[p] <= {parity, data};
          pointer = pointer + 1'b1;
          @(posedge rx_clk[p]);
        end
        wr_en[p] <= 1'b0;
        if (writer_reset[p]) begin
          // the port was reset, so the buffer is empty and pointers restart at zero
          wr_commit[p] <= 0;
          pointer = 0;
          wait (wr_ready[p]);
          writer_reset[p] = 1'b0;
          serial++;
          written[p] = serial;
          continue;
        end
        wr_commit[p] <= pointer;
        if (corrupt_data) data_errors[p]++;
        if (!corrupt_header) begin
          expected_length[p].push_back(length);
          expected_serial[p].push_back(serial);
        end
        serial++;
        written[p] = serial;
        if (corrupt_header) begin
          // the flush empties the buffer, so the writer starts again at zero
          wait (!wr_ready[p]);
          @(posedge rx_clk[p]);
          wr_commit[p] <= 0;
          pointer = 0;
          wait (wr_ready[p]);
        end
      end
    end
  end

  // RESPONSES
  int responses_issued = 0;
  int responses_seen = 0;

  always @(posedge core_clk)
    if (rst) begin
      resp_valid <= 0;
    end else if (!resp_valid || resp_ready) begin
      resp_valid <= 0;
      if (responses_issued < response_count && ($urandom % 4 == 0)) begin
        reg_header_t header = '0;
        header.kind    = REC_REG_RESP;
        header.tag     = 8'(responses_issued);
        header.address = 16'h1234;
        header.data    = 32'hCAFE0000 + 32'(responses_issued);
        resp_header <= header;
        resp_valid  <= 1;
        responses_issued++;
      end
    end

  // GRANT AND STALLS
  // A limited grant holds for the first 100 us, then the grant opens.
  int spent_seen = 0;
  logic grant_open = 0;
  initial begin
    #100us;
    if (grant_limit != 0) begin
      if (spent_seen > grant_limit || spent_seen < grant_limit - 126)
        fail($sformatf("spent %0d against a grant of %0d", spent_seen, grant_limit));
      else $display("grant %0d held, spent %0d", grant_limit, spent_seen);
    end
    grant_open = 1;
  end

  // The link FIFO drains as often as fifo_ready is high. A slower drain
  // fills it, so that lone partial words are held.
  int link_level = 0;
  logic link_pop;

  always @(posedge core_clk) begin
    fifo_ready <= ($urandom % 100) >= stall_percent;
    if (fifo_write && link_level >= LINK_FIFO_WORDS) fail("link FIFO overflow");
    link_pop = link_level != 0 && fifo_ready && ($urandom % 100) < drain_percent;
    link_level = link_level + int'(fifo_write) - int'(link_pop);
    fifo_level <= 10'(link_level);
    up_grant <= (grant_limit == 0 || grant_open) ? 16'(spent_seen + 4000) : 16'(grant_limit);
  end

  // STREAM PARSER
  int errors = 0;
  int records_seen [PORTS];
  int frames_total = 0;
  logic [7:0] record [$];
  int record_needed = 0;          // bytes of the current record, 0 outside one
  logic in_record = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("%t ERROR %s", $time, message);
  endtask

  task automatic finish_record(output int cost);
    frame_header_t header;
    reg_header_t response;
    for (int b = 0; b < 12; b++) header[8*b +: 8] = record[b];
    response = header;
    cost = 0;
    if (header.kind == REC_REG_RESP) begin
      cost = 1;
      if (response.tag != 8'(responses_seen) || response.data != 32'hCAFE0000 + 32'(responses_seen))
        fail($sformatf("response %0d out of order (tag %0d)", responses_seen, response.tag));
      for (int b = 12; b < 16; b++) if (record[b] != 0) fail("response padding not zero");
      responses_seen++;
    end else if (header.kind == REC_FRAME) begin
      automatic int p = header.port;
      automatic int serial = header.seconds;
      cost = (12 + header.length + 15) / 16;
      // a port that was reset loses the records its buffer held
      while (p == reset_port && expected_serial[p].size() != 0 && expected_serial[p][0] < serial) begin
        void'(expected_serial[p].pop_front());
        void'(expected_length[p].pop_front());
        lost[p]++;
      end
      if (expected_length[p].size() == 0) fail($sformatf("port %0d unexpected record", p));
      else begin
        automatic int length = expected_length[p].pop_front();
        automatic int expected = expected_serial[p].pop_front();
        if (expected != serial) fail($sformatf("port %0d record %0d, expected %0d", p, serial, expected));
        if (length != header.length) fail($sformatf("port %0d length %0d, expected %0d", p, header.length, length));
        if (header.nanoseconds != 32'(p * 1000 + serial)) fail("time field wrong");
        for (int b = 0; b < length; b++)
          // a parity error in the frame inverts its FCS
          if (record[12 + b] != (frame_byte(p, serial, b) ^
                                 {8{fcs_inverted(p, serial, length, b)}})) begin
            // the record being read when the reset came is finished with zeros
            if (p == reset_port && damaged[p] == 0) damaged[p]++;
            else fail($sformatf("port %0d record %0d byte %0d", p, serial, b));
            break;
          end
      end
      records_seen[p]++;
      frames_total++;
    end else begin
      fail($sformatf("record kind %0d", header.kind));
    end
    record.delete();
  endtask

  // one link word, returns the cost of a record that ended in it
  task automatic parse_word(logic [3:0] code, logic [63:0] payload, output int ended_cost);
    int start_lane;
    ended_cost = 0;
    start_lane = code[3] ? int'(code[2:0]) : 8;
    if (code == CODE_IDLE && in_record) fail("IDLE inside a record");
    if (code == CODE_CONT && !in_record) fail("CONT outside a record");
    if (code != CODE_IDLE && code != CODE_CONT && !code[3]) fail($sformatf("code %h", code));
    for (int b = 0; b < 8; b++) begin
      if (b == start_lane) begin
        if (in_record) fail("START inside a record");
        in_record = 1;
        record_needed = 16;
      end
      if (in_record) begin
        record.push_back(payload[8*b +: 8]);
        if (record.size() == 12) begin
          frame_header_t header;
          for (int i = 0; i < 12; i++) header[8*i +: 8] = record[i];
          if (header.kind == REC_FRAME) record_needed = 12 + header.length;
        end
        if (record.size() == record_needed) begin
          int cost;
          finish_record(cost);
          ended_cost = cost;
          in_record = 0;
        end
      end else if (payload[8*b +: 8] != 0) begin
        fail("fill byte not zero");
      end
    end
  endtask

  always @(posedge core_clk)
    if (fifo_write) begin
      int cost_low, cost_high;
      parse_word(fifo_data[67:64], fifo_data[63:0], cost_low);
      parse_word(fifo_data[135:132], fifo_data[131:68], cost_high);
      if (fifo_data[142:136] != 7'(cost_low + cost_high))
        fail($sformatf("entry cost %0d, records ended %0d", fifo_data[142:136], cost_low + cost_high));
      spent_seen += int'(fifo_data[142:136]);
      if (fifo_data[143]) fail("entry bit 143 set");
      if (fifo_data[159:144] != 16'(spent_seen))
        fail($sformatf("entry spent count %0d, costs so far %0d", fifo_data[159:144], spent_seen % 65536));
      if (grant_limit != 0 && !grant_open && spent_seen > grant_limit) fail("spent past the grant");
    end

  // THROUGHPUT
  // Writers fill faster than the packer drains, so every buffer stays full
  // from the first few records until the first writer runs out.
  // Inside the window every cycle must take a word, so records follow each
  // other with no idle cycle, whichever source they come from.
  int starts = 0, response_starts = 0, idle_cycles = 0;
  longint first_cycle = 0, last_cycle = 0, cycle = 0;
  logic window_closed = 0;
  always @(posedge core_clk) begin
    cycle++;
    for (int p = 0; p < PORTS; p++) if (written[p] == records_per_port) window_closed = 1;
    if (!window_closed && starts >= 4 * PORTS && !u_packer.take)
      idle_cycles++;
    if (u_packer.take && !window_closed) begin
      if ((u_packer.head_first & u_packer.cur_select) != '0 && !u_packer.cur_select[PORTS]) begin
        starts++;
        if (starts == 4 * PORTS) first_cycle = cycle;
      end else if ((u_packer.head_first & u_packer.cur_select) != '0 && starts >= 4 * PORTS) begin
        response_starts++;
      end
      if (starts >= 4 * PORTS) last_cycle = cycle;
    end
  end

  // RUN
  initial begin
    int expected_total;
    #50ns;
    rx_rst = '0;
    #20ns;
    rst = 0;
    rd_rst = '0;
    rx_rst_initial = 0;
    expected_total = PORTS * records_per_port - (bad_header_port >= 0 ? 1 : 0);
    fork
      if (reset_port < 0) begin
        wait (frames_total + flushed_records >= expected_total && responses_seen >= response_count);
      end else begin
        // records lost in the reset never show up, so wait for the stream to go quiet
        int last_total;
        for (int p = 0; p < PORTS; p++) wait (written[p] == records_per_port);
        do begin
          last_total = frames_total;
          #20us;
        end while (frames_total != last_total);
        lost[reset_port] += expected_serial[reset_port].size();
        expected_serial[reset_port].delete();
        expected_length[reset_port].delete();
      end
      begin
        #(5ms);
        fail("time-out");
      end
      begin
        if (reset_port >= 0) begin
          // reset while the packer is in the middle of one of this port's records
          #30us;
          wait (u_packer.cur_valid && u_packer.cur_select[reset_port] &&
                deep_in_record[reset_port]);
          rx_rst[reset_port] = 1;
          rd_rst[reset_port] = 1;
          #500ns;
          rx_rst[reset_port] = 0;
          rd_rst[reset_port] = 0;
        end
        wait (0);
      end
    join_any
    repeat (50) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++)
      if (expected_length[p].size() != 0) fail($sformatf("port %0d: %0d records missing", p, expected_length[p].size()));
    if (bad_data_port >= 0 && rx_parity[bad_data_port] != 32'(data_errors[bad_data_port]))
      fail($sformatf("RX_PARITY %0d for %0d data errors", rx_parity[bad_data_port], data_errors[bad_data_port]));
    if (bad_header_port >= 0 && rx_parity[bad_header_port] != 1) fail("RX_PARITY not counted for header");
    for (int p = 0; p < PORTS; p++)
      if (p != bad_data_port && p != bad_header_port && rx_parity[p] != 0) fail("stray RX_PARITY");
    if (16'(u_packer.grant_used - u_packer.avail) != 16'(spent_seen))
      fail($sformatf("packer spent %0d, costs on the link %0d", 16'(u_packer.grant_used - u_packer.avail),
                     spent_seen));
    if (flushed_records < flush_drops)
      fail($sformatf("flush dropped %0d prefetched records, expected at least %0d", flushed_records,
                     flush_drops));
    if (bad_header_port >= 0 && reset_port < 0 && frames_total + flushed_records != expected_total)
      fail("records unaccounted for after the flush");
    @(posedge core_clk) port_reset <= '1;
    @(posedge core_clk) port_reset <= '0;
    repeat (3) @(posedge core_clk);
    if (rx_parity != '0) fail("port reset did not clear RX_PARITY");
    if (reset_port >= 0) begin
      $display("port %0d reset: %0d records lost, %0d cut short", reset_port, lost[reset_port],
               damaged[reset_port]);
      if (frames_total + lost[reset_port] != expected_total) fail("records unaccounted for");
    end
    if (measure != 0 && length_fixed != 0) begin
      automatic real per_record = real'(last_cycle - first_cycle) / real'(starts - 4 * PORTS);
      automatic real budget = real'(length_fixed + 20) / 12.8;
      $display("MEASURE length %0d cost %0d cycles_per_record %0.3f budget %0.3f responses %0d idle %0d",
               length_fixed, (12 + length_fixed + 15) / 16, per_record, budget, response_starts,
               idle_cycles);
      if (starts < 8 * PORTS) fail("measuring window too short");
      if (per_record > budget) fail("packer budget missed");
      if (idle_cycles != 0) fail("idle cycles between records");
    end
    if (errors == 0) $display("PASS frames %0d responses %0d", frames_total, responses_seen);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
