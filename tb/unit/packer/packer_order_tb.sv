// Word order, queue bound and first records after each reset of the packer, with its streams driven directly.
module packer_order_tb;
  import hn_pkg::*;

  // OPTIONS
  int seed;
  int latency;            // core cycles from a take to its link FIFO write
  int queue_bound;        // entries the output queue may hold

  initial begin
    if (!$value$plusargs("seed=%d", seed))               seed = 1;
    if (!$value$plusargs("latency=%d", latency))         latency = 5;
    if (!$value$plusargs("queue_bound=%d", queue_bound)) queue_bound = 14;
  end

  // CLOCK AND DUT
  logic core_clk = 0, rst = 1;

  always #6.4ns core_clk = ~core_clk;

  logic [PORTS-1:0] stream_valid = '0, stream_ready;
  rx_word_t [PORTS-1:0] stream_word = '0;
  logic        resp_valid = 0, resp_ready;
  reg_header_t resp_header = '0;
  logic [15:0] up_grant = '0;
  logic        far_pause = 0, link_up = 1;
  logic        fifo_ready = 0, fifo_write;
  logic [9:0]  fifo_level = '0;
  logic [159:0] fifo_data;

  packer u_packer (
    .clk(core_clk), .rst,
    .stream_valid, .stream_ready, .stream_word,
    .resp_valid, .resp_header, .resp_ready,
    .up_grant, .far_pause, .link_up,
    .fifo_ready, .fifo_level, .fifo_write, .fifo_data
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) $display("%t ERROR %s", $time, message);
  endtask

  // TRAFFIC SETTINGS
  // Each phase of the run below sets them.
  // A record's first word always fills its 16 bytes (a frame of 64 bytes or
  // more, or a response), since only a word that is written carries a START.
  // Four bytes, one whole word, is the shortest length used here.
  int length_low = 64, length_high = 200;   // frame bytes, FCS included
  int word_gap = 0;                         // percent of cycles a stream shows no word between words
  int offer_percent = 70;                   // chance of a new record in a cycle with none shown
  logic [PORTS-1:0] port_offering = '1;     // ports that start new records
  int response_percent = 10;
  int stall_percent = 0;                    // fifo_ready low
  int drain_percent = 100;                  // link takes an entry
  int pause_percent = 0;                    // far_pause high
  logic offering = 0;                       // sources start new records
  logic link_reset = 0;                     // fifo_ready and link_up low, link FIFO emptied
  int epoch = 0;                            // counts the core resets, so no old record can match

  // RECORD CONTENTS
  function automatic logic [7:0] frame_byte(int port, int serial, int index);
    return 8'(port * 37 + serial * 11 + index * 7 + (index >> 3) + epoch * 5);
  endfunction

  // Every seventh record has a parity error, so its FCS bytes arrive inverted.
  function automatic logic inverted(int serial);
    return serial % 7 == 3;
  endfunction

  // Each source draws from a generator of its own, so that its records do
  // not depend on the other sources' timing.
  function automatic int draw(ref int state, input int range);
    state = state * 1103515245 + 12345;
    return int'(state[30:16]) % range;
  endfunction

  // SOURCES
  // A word stays valid until it is taken, as from the stream pipe's output
  // register, and the next one may follow in the next cycle.
  int offered [PORTS][$];         // serials offered, in order
  int offered_length [PORTS][$];
  int serial_next [PORTS];
  int records_taken = 0;

  for (genvar p = 0; p < PORTS; p++) begin : source
    rx_word_t words [$];
    int state;

    initial state = seed * 16 + p;

    always @(posedge core_clk or posedge rst)
      if (rst) begin
        stream_valid[p] <= 1'b0;
        words.delete();
      end else begin
        automatic logic taken = stream_valid[p] && stream_ready[p];
        if (taken) void'(words.pop_front());

        // a new record once the last one is out
        if (words.size() == 0 && offering && port_offering[p] && draw(state, 100) < offer_percent) begin
          automatic int length = length_low + draw(state, length_high - length_low + 1);
          automatic int serial = serial_next[p];
          automatic int total = 12 + length;
          automatic int count = (total + 15) / 16;
          automatic frame_header_t header = '0;
          automatic logic [7:0] bytes [$];
          header.kind = REC_FRAME;
          header.port = 3'(p);
          header.length = 11'(length);
          header.seconds = 32'(serial) | (32'(epoch) << 24);
          header.nanoseconds = 32'(p * 1000 + serial);
          for (int b = 0; b < 12; b++) bytes.push_back(header[8*b +: 8]);
          for (int b = 0; b < length; b++) bytes.push_back(frame_byte(p, serial, b));
          while (bytes.size() % 16 != 0) bytes.push_back(8'hEE);
          for (int w = 0; w < count; w++) begin
            automatic rx_word_t word = '0;
            automatic int last_end = (total - 1) % 16;
            word.first  = w == 0;
            word.last   = w == count - 1;
            word.cost   = 7'(count);
            word.end_m1 = 4'(last_end);
            // the FCS bytes are in the last word, and in the one before when the last has fewer than four
            word.invert = inverted(serial) && (w == count - 1 || (w == count - 2 && last_end < 3));
            for (int b = 0; b < 16; b++) word.data[8*b +: 8] = bytes[16 * w + b];
            words.push_back(word);
          end
          offered[p].push_back(serial);
          offered_length[p].push_back(length);
          serial_next[p] = serial + 1;
        end

        if (words.size() != 0 && (taken || !stream_valid[p])) begin
          // a gap only between words, never under a word already shown
          if (draw(state, 100) >= word_gap) begin
            stream_valid[p] <= 1'b1;
            stream_word[p]  <= words[0];
          end else stream_valid[p] <= 1'b0;
        end else if (words.size() == 0 || taken) stream_valid[p] <= 1'b0;
      end
  end

  // RESPONSES
  int responses_issued = 0, responses_seen = 0;

  always @(posedge core_clk or posedge rst)
    if (rst) resp_valid <= 1'b0;
    else if (!resp_valid || resp_ready) begin
      resp_valid <= 1'b0;
      if (offering && ($urandom % 100) < response_percent) begin
        reg_header_t header = '0;
        header.kind    = REC_REG_RESP;
        header.tag     = 8'(responses_issued);
        header.address = 16'h0101;
        header.data    = 32'hCAFE0000 + 32'(responses_issued);
        resp_header <= header;
        resp_valid  <= 1'b1;
        responses_issued++;
      end
    end

  // LINK
  // The link FIFO is a count, drained as often as drain_percent allows.
  // Entries count as delivered when written, so a link reset empties the
  // count without losing them from the check.
  int link_level = 0;
  int spent_seen = 0;

  always @(posedge core_clk) begin
    automatic logic pop;
    if (rst || link_reset) link_level = 0;
    else begin
      if (fifo_write && link_level >= LINK_FIFO_WORDS) fail("link FIFO overflow");
      pop = link_level != 0 && ($urandom % 100) < drain_percent;
      link_level = link_level + int'(fifo_write) - int'(pop);
    end
    fifo_level <= 10'(link_level);
    fifo_ready <= !rst && !link_reset && ($urandom % 100) >= stall_percent;
    link_up    <= !link_reset;
    far_pause  <= ($urandom % 100) < pause_percent;
    up_grant   <= 16'(spent_seen + 4000);
  end

  // STREAM PARSER
  logic [7:0] record [$];
  int record_needed = 0;
  logic in_record = 0;
  int records_seen = 0;
  int fill_bytes = 0;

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
      automatic int serial = header.seconds[23:0];
      cost = (12 + header.length + 15) / 16;
      if (header.seconds[31:24] != 8'(epoch)) fail($sformatf("port %0d record from before the reset", p));
      if (offered[p].size() == 0) fail($sformatf("port %0d record %0d not offered", p, serial));
      else begin
        automatic int expected = offered[p].pop_front();
        automatic int length = offered_length[p].pop_front();
        if (serial != expected) fail($sformatf("port %0d record %0d, expected %0d", p, serial, expected));
        else if (header.length != 11'(length)) fail($sformatf("port %0d record %0d length", p, serial));
        else
          for (int b = 0; b < length; b++)
            if (record[12 + b] != (frame_byte(p, serial, b) ^ {8{inverted(serial) && b >= length - 4}})) begin
              fail($sformatf("port %0d record %0d byte %0d is %h", p, serial, b, record[12 + b]));
              break;
            end
      end
      records_seen++;
    end else fail($sformatf("record kind %0d", header.kind));
    record.delete();
  endtask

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
      end else begin
        fill_bytes++;
        if (payload[8*b +: 8] != 0) fail("fill byte not zero");
      end
    end
  endtask

  int entries = 0;

  always @(posedge core_clk)
    if (rst) begin
      in_record = 0;
      record.delete();
      spent_seen = 0;
    end else if (fifo_write) begin
      int cost_low, cost_high;
      entries++;
      parse_word(fifo_data[67:64], fifo_data[63:0], cost_low);
      parse_word(fifo_data[135:132], fifo_data[131:68], cost_high);
      if (fifo_data[142:136] != 7'(cost_low + cost_high))
        fail($sformatf("entry cost %0d, records ended %0d", fifo_data[142:136], cost_low + cost_high));
      spent_seen += int'(fifo_data[142:136]);
      if (fifo_data[159:144] != 16'(spent_seen)) fail("entry spent count");
    end

  // CYCLE MONITORS
  // The queue bound is the specification's 14 of 16, not QUEUE_LIMIT plus
  // the stages in flight, so that a wrong limit shows. A switch is a take
  // from another source than the take of the cycle before.
  longint cycle = 0;
  int queue_high = 0;
  int switch_run = 0, switch_run_longest = 0;
  logic [8:0] last_take_select = '0;
  logic last_take = 0;
  longint first_take_cycle = -1, first_write_cycle = -1;

  always @(posedge core_clk) begin
    cycle++;
    if (!rst) begin
      if (int'(u_packer.queue_count) > queue_high) queue_high = int'(u_packer.queue_count);
      if (int'(u_packer.queue_count) > queue_bound)
        fail($sformatf("output queue holds %0d entries", u_packer.queue_count));
      if (u_packer.take && last_take && u_packer.cur_select != last_take_select) begin
        switch_run++;
        if (switch_run > switch_run_longest) switch_run_longest = switch_run;
      end else switch_run = 0;
      last_take        = u_packer.take;
      last_take_select = u_packer.cur_select;
      if (u_packer.take && first_take_cycle < 0) first_take_cycle = cycle;
      if (fifo_write && first_write_cycle < 0) first_write_cycle = cycle;
    end else begin
      last_take = 0;
      switch_run = 0;
      first_take_cycle = -1;
      first_write_cycle = -1;
    end
  end

  // +trace prints every take and every link FIFO entry.
  logic trace;
  initial trace = $test$plusargs("trace");

  always @(posedge core_clk)
    if (trace && !rst) begin
      if (u_packer.take)
        for (int s = 0; s < 9; s++)
          if (u_packer.cur_select[s])
            $display("%0d take source %0d first %0d last %0d end %0d", cycle, s, u_packer.head_first[s],
                     u_packer.head_last[s], u_packer.head_end[s]);
      if (fifo_write)
        $display("%0d write codes %h %h cost %0d", cycle, fifo_data[67:64], fifo_data[135:132], fifo_data[142:136]);
    end

  // Waits for every offered record and response to reach the link.
  task automatic drain(string name);
    int waited = 0;
    offering = 0;
    while (waited < 20000) begin
      automatic int open = responses_issued - responses_seen;
      for (int p = 0; p < PORTS; p++) open += offered[p].size();
      if (open == 0 && !in_record && u_packer.queue_count == 0 && !u_packer.out_valid) break;
      @(posedge core_clk);
      waited++;
    end
    if (waited == 20000) begin
      fail($sformatf("%s: records still missing after 20000 cycles", name));
      for (int p = 0; p < PORTS; p++)
        if (offered[p].size() != 0) $display("port %0d: %0d records open", p, offered[p].size());
      $display("responses open %0d, queue %0d, fill %0d", responses_issued - responses_seen,
               u_packer.queue_count, u_packer.fill);
    end
  endtask

  // The first word after a reset must reach the link FIFO exactly latency
  // cycles after its take, with the link free.
  task automatic first_after_reset(string name, longint release_cycle);
    wait (first_write_cycle >= 0);
    $display("%s: first take %0d cycles after the reset fell, written %0d cycles after the take", name,
             first_take_cycle - release_cycle, first_write_cycle - first_take_cycle);
    if (first_write_cycle - first_take_cycle != latency)
      fail($sformatf("%s: first word written %0d cycles after its take, not %0d", name,
                     first_write_cycle - first_take_cycle, latency));
  endtask

  task automatic core_reset(string name);
    longint release_cycle;
    @(negedge core_clk);
    rst = 1;
    repeat (4) @(negedge core_clk);
    epoch++;
    for (int p = 0; p < PORTS; p++) begin
      offered[p].delete();
      offered_length[p].delete();
    end
    responses_seen = responses_issued;
    rst = 0;
    release_cycle = cycle;
    first_after_reset(name, release_cycle);
  endtask

  // RUN
  initial begin
    #50ns;

    // power-up, then every size from one word up with responses, stalls and pauses
    length_low = 64; length_high = 300;
    offering = 1;
    @(negedge core_clk);
    rst = 0;
    first_after_reset("after power-up", cycle);
    length_low = 4;
    word_gap = 20; stall_percent = 20; drain_percent = 70; pause_percent = 5; response_percent = 30;
    repeat (4000) @(posedge core_clk);
    drain("mixed sizes");

    // one-word records from every source, so that the source changes in every cycle
    length_low = 4; length_high = 4;
    word_gap = 0; stall_percent = 0; drain_percent = 100; pause_percent = 0; response_percent = 100;
    offering = 1;
    repeat (2000) @(posedge core_clk);
    drain("one-word records");
    $display("one-word records: longest run of takes each from another source %0d cycles", switch_run_longest);
    if (switch_run_longest < 16) fail("the source did not change in every cycle");

    // Link stalled with its FIFO empty, so that partial words are sent with
    // fill and the queue fills. Short records make the word in flight the
    // last of its record in most stalls. With the FIFO empty no partial word
    // is kept, every record starts at lane 0, and a last word never leaves a
    // remainder for the flush, so the queue's bound here is one below
    // queue_bound, which needs a word kept while the FIFO was busy.
    length_low = 5; length_high = 20; response_percent = 10;
    offering = 1;
    repeat (100) @(posedge core_clk);
    queue_high = 0;
    repeat (20) begin
      stall_percent = 100;
      repeat (60) @(posedge core_clk);
      stall_percent = 0;
      repeat (40) @(posedge core_clk);
    end
    $display("link stalled: output queue held at most %0d entries", queue_high);
    if (queue_high != queue_bound - 1)
      fail($sformatf("queue held at most %0d, not the bound of %0d", queue_high, queue_bound - 1));
    length_high = 300;
    repeat (300) @(posedge core_clk);

    // Slow link and one sparse source, so that records often end with
    // nothing behind them. While the link FIFO shows 12 or more entries such
    // a word is held and the next record packs behind it, so little fill is
    // sent.
    begin
      int records_before, fill_before;
      length_low = 69; length_high = 75; response_percent = 0; drain_percent = 20;
      port_offering = 8'h01; offer_percent = 10;
      repeat (200) @(posedge core_clk);
      records_before = records_seen;
      fill_before = fill_bytes;
      repeat (3000) @(posedge core_clk);
      $display("slow link: %0d fill bytes over %0d records, link FIFO at %0d", fill_bytes - fill_before,
               records_seen - records_before, link_level);
      if (link_level < 12) fail("slow link: the link FIFO did not fill");
      if ((fill_bytes - fill_before) * 4 > records_seen - records_before)
        fail("slow link: more than one fill byte in four records, partial words were not held");
      drain_percent = 100; response_percent = 10; port_offering = '1; offer_percent = 70;
      repeat (300) @(posedge core_clk);
    end

    // core reset in mid-record, first records after it
    wait (u_packer.cur_valid && u_packer.take && !u_packer.cur_select[PORTS]);
    stall_percent = 0; drain_percent = 100; length_low = 64;
    core_reset("after a core reset");
    length_low = 4; word_gap = 20; stall_percent = 20; drain_percent = 70; response_percent = 30;
    repeat (3000) @(posedge core_clk);

    // link reset in mid-record: fifo_ready and link_up fall and the FIFO empties
    wait (u_packer.cur_valid && u_packer.take);
    link_reset = 1;
    repeat (40) @(posedge core_clk);
    link_reset = 0;
    repeat (3000) @(posedge core_clk);
    drain("after a link reset");

    // a second core reset straight after a link reset
    offering = 1;
    repeat (500) @(posedge core_clk);
    link_reset = 1;
    repeat (10) @(posedge core_clk);
    link_reset = 0;
    stall_percent = 0; drain_percent = 100; length_low = 64;
    core_reset("after a link and a core reset");
    repeat (2000) @(posedge core_clk);
    drain("end");

    if (16'(u_packer.grant_used - u_packer.avail) != 16'(spent_seen))
      fail($sformatf("packer spent %0d, costs on the link %0d", 16'(u_packer.grant_used - u_packer.avail), spent_seen));
    $display("records %0d, responses %0d, entries %0d, output queue at most %0d", records_seen, responses_seen,
             entries, queue_high);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
