// Smoke test of the locator against a packed record stream with reports, resets and errors.
`timescale 1ns/1ps
module tb_locator;
  import hn_pkg::*;

  // SETUP
  logic clk = 0, rst = 1;
  always #6.4 clk = ~clk;

  logic                            fifo_valid = 0, fifo_pop;
  logic [143:0]                    fifo_data = '0;
  logic [PORTS-1:0]                wr_ready = '1, wr_en;
  logic [PORTS-1:0]                port_reset = '0;
  logic [BUF_ADDR_W-1:0]           wr_addr;
  logic [BUF_DATA_W-1:0]           wr_data;
  logic [PORTS-1:0][BUF_PTR_W-1:0] wr_commit, wr_released = '0;
  logic                            reg_valid, reg_ready = 1;
  reg_header_t                     reg_request;
  logic [7:0]                      reg_accounted;
  logic [PORTS-1:0][15:0]          port_limit;
  logic [15:0]                     up_grant;
  logic                            far_pause, link_up;
  logic [21*32-1:0]                stats;

  locator dut (.*);

  int errors = 0;
  function automatic void fail(input string text);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, text);
  endfunction

  function automatic logic [31:0] crc32(input byte unsigned bytes[$]);
    logic [31:0] c = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      c ^= 32'(bytes[i]);
      for (int k = 0; k < 8; k++) c = (c >> 1) ^ (c[0] ? 32'hEDB88320 : 32'h0);
    end
    return ~c;
  endfunction

  // HOST STREAM
  typedef struct {
    int          port;
    int          length;       // L with FCS, or 0 for a register request
    int          kind;
    byte unsigned bytes[$];    // record as sent on the link
    int          end_word;     // link word that holds the last byte
  } record_t;

  record_t     records[$];
  byte unsigned stream[$];
  bit          starts[$];
  bit          in_record[$];

  function automatic void add_record(input int kind, input int port, input int length, input bit write = 0,
                                     input int cut_after = 0);
    record_t r;
    int body;
    r.port = port;
    r.length = length;
    r.kind = kind;
    if (kind == REC_REG_REQ) begin
      r.bytes = {8'(kind | (write << 4)), 8'($urandom), 8'($urandom), 8'($urandom)};
      repeat (4) r.bytes.push_back(8'($urandom));
      repeat (8) r.bytes.push_back(8'h00);
    end else begin
      r.bytes = {8'(kind), 8'(port), 8'(length), 8'(length >> 8)};
      repeat (8) r.bytes.push_back(8'($urandom));
      body = (length >= 4) ? length - 4 : 0;
      repeat (body) r.bytes.push_back(8'($urandom));
    end
    // a broken host stops the record early
    if (cut_after > 0) while (r.bytes.size() > cut_after) void'(r.bytes.pop_back());
    foreach (r.bytes[i]) begin
      stream.push_back(r.bytes[i]);
      starts.push_back(i == 0);
      in_record.push_back(1'b1);
    end
    r.end_word = (stream.size() - 1) / 8;
    records.push_back(r);
  endfunction

  // finish the current link word with fill and add whole idle words
  function automatic void add_idle(input int words);
    while (stream.size() % 8 != 0) begin
      stream.push_back(8'hEE); starts.push_back(0); in_record.push_back(0);
    end
    repeat (8 * words) begin
      stream.push_back(8'hEE); starts.push_back(0); in_record.push_back(0);
    end
  endfunction

  // LINK FIFO ENTRIES
  logic [143:0] entries[$];
  int           bad_block[int];     // blocks whose report is bad
  int           lock_loss[int];     // blocks whose report is followed by a lock-loss report
  int           sent_words[PORTS];   // host counts over all phases
  int           reg_sent_total;

  function automatic void build_entries();
    int words, blocks, cost;
    logic [67:0] word[2];
    logic [3:0] code;
    report_t report;
    int reg_sent;
    int base[PORTS] = sent_words;
    add_idle(0);
    words = stream.size() / 8;
    // pad to whole blocks plus eight idle blocks so every port count is reported
    add_idle((32 - words % 32) % 32 + 32 * 10);
    words = stream.size() / 8;
    blocks = words / 32;
    for (int e = 0; e < words / 2; e++) begin
      logic [143:0] entry = '0;
      for (int h = 0; h < 2; h++) begin
        int w = 2 * e + h;
        logic [63:0] payload;
        bit any = 0;
        code = CODE_IDLE;
        for (int b = 0; b < 8; b++) begin
          payload[8*b +: 8] = stream[8*w + b];
          if (in_record[8*w + b]) any = 1;
        end
        if (any) code = CODE_CONT;
        for (int b = 0; b < 8; b++) if (starts[8*w + b]) code = CODE_START | 4'(b);
        word[h] = {code, payload};
      end
      entry[67:0] = word[0];
      entry[135:68] = word[1];
      entry[E_BLOCK] = (e % 16) == 0;
      entries.push_back(entry);
      // report of the previous block after word 11 of this one
      if (e % 16 == 5 && e >= 16) begin
        int m = e / 16 - 1;
        report = '0;
        report.good = !bad_block.exists(m);
        report.lock = 1;
        report.port = 3'(m);
        cost = base[m % 8];
        reg_sent = reg_sent_total;
        foreach (records[i])
          if (records[i].end_word < 32 * m) begin
            if (records[i].kind == REC_FRAME && records[i].port == m % 8)
              cost += int'(record_cost(11'(records[i].length)));
            if (records[i].kind == REC_REG_REQ) reg_sent++;
          end
        report.port_count = 16'(cost);
        report.reg_sent = 8'(reg_sent);
        report.stream = 16'(m);
        entry = '0;
        entry[67:0] = 68'(report);
        entry[E_REPORT] = 1;
        entries.push_back(entry);
        if (lock_loss.exists(m)) begin
          entry = '0;
          entry[E_REPORT] = 1;
          entries.push_back(entry);
        end
      end
    end
    foreach (records[i]) begin
      if (records[i].kind == REC_FRAME) sent_words[records[i].port] += int'(record_cost(11'(records[i].length)));
      if (records[i].kind == REC_REG_REQ) reg_sent_total++;
    end
  endfunction

  // FIFO AND FEED
  logic [143:0] fifo[$];
  int feed_index = 0, feed_credit = 0, max_level = 0, cycles = 0;
  bit feed_on = 0;

  always @(posedge clk) begin
    if (fifo_pop) begin
      if (fifo.size() == 0) fail("pop of an empty FIFO");
      else void'(fifo.pop_front());
    end
    // two link words per 8 ns against 12.8 ns core cycles: 4 entries every 5 cycles
    if (feed_on) begin
      feed_credit += 4;
      while (feed_credit >= 5 && feed_index < entries.size()) begin
        fifo.push_back(entries[feed_index]);
        feed_index++;
        feed_credit -= 5;
        while (feed_index < entries.size() && entries[feed_index][E_REPORT]) begin
          fifo.push_back(entries[feed_index]);
          feed_index++;
        end
      end
    end
    if (fifo.size() > max_level) max_level = fifo.size();
    fifo_valid <= fifo.size() != 0;
    fifo_data  <= fifo.size() != 0 ? fifo[0] : '0;
    cycles++;
  end

  // BUFFERS
  logic [143:0] memory[PORTS][1024];
  int           next_record[PORTS];     // index into records of the next one to match
  logic [10:0]  seen_commit[PORTS];
  int           committed[PORTS], skipped_words[PORTS];
  bit           hold_release[PORTS];
  int           release_delay = 3;
  logic [10:0]  release_queue[PORTS][$];

  function automatic void check_record(input int p, input logic [10:0] start, output int words);
    logic [143:0] w0;
    int length, idx;
    byte unsigned got[$], frame[$];
    logic [31:0] fcs;
    w0 = memory[p][start[9:0]];
    length = int'(w0[26:16]);
    words = int'(record_cost(11'(length)));
    for (int i = 0; i < words; i++) begin
      logic [143:0] w = memory[p][10'(start + 11'(i))];
      if (w[143:128] != byte_parity(w[127:0])) fail($sformatf("port %0d parity", p));
      for (int b = 0; b < 16; b++) got.push_back(w[8*b +: 8]);
    end
    // match the next record for this port, skipping records lost to bad blocks
    idx = next_record[p];
    while (idx < records.size() && !(records[idx].kind == REC_FRAME && records[idx].port == p
           && records[idx].length == length && records[idx].bytes[4] == got[4]
           && records[idx].bytes[8] == got[8] && records[idx].bytes[11] == got[11])) begin
      if (records[idx].kind == REC_FRAME && records[idx].port == p)
        skipped_words[p] += int'(record_cost(11'(records[idx].length)));
      idx++;
    end
    if (idx >= records.size()) begin
      fail($sformatf("port %0d committed a record that was not sent (L %0d)", p, length));
      return;
    end
    next_record[p] = idx + 1;
    for (int b = 0; b < length + 8; b++)
      if (got[b] != records[idx].bytes[b]) begin
        fail($sformatf("port %0d record %0d byte %0d: %02x, expected %02x", p, idx, b, got[b], records[idx].bytes[b]));
        break;
      end
    for (int b = 12; b < length + 8; b++) frame.push_back(records[idx].bytes[b]);
    fcs = crc32(frame);
    for (int b = 0; b < 4; b++)
      if (got[length + 8 + b] != fcs[8*b +: 8])
        fail($sformatf("port %0d record %0d FCS byte %0d: %02x, expected %02x", p, idx, b, got[length + 8 + b], fcs[8*b +: 8]));
    for (int b = length + 12; b < 16 * words; b++)
      if (got[b] != 0) fail($sformatf("port %0d record %0d pad byte %0d not zero", p, idx, b));
    committed[p]++;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (wr_en[p]) begin
        if (!wr_ready[p]) fail($sformatf("write to port %0d in reset", p));
        memory[p][wr_addr] = wr_data;
      end
      if (!wr_ready[p]) begin
        seen_commit[p] = '0;
        release_queue[p].delete();
        wr_released[p] <= '0;
      end else if (wr_commit[p] != seen_commit[p]) begin
        while (seen_commit[p] != wr_commit[p]) begin
          int words;
          check_record(p, seen_commit[p], words);
          seen_commit[p] += 11'(words);
          if (words == 0) break;
        end
        release_queue[p].push_back(wr_commit[p]);
      end
      if (!hold_release[p] && release_queue[p].size() > 0 && $urandom_range(release_delay) == 0)
        wr_released[p] <= release_queue[p].pop_front();
    end
  end

  // REGISTER REQUESTS
  int reg_seen = 0, reg_dropped_tb = 0, reg_index = 0;
  always @(posedge clk)
    if (reg_valid) begin
      while (reg_index < records.size() && records[reg_index].kind != REC_REG_REQ) reg_index++;
      if (reg_index >= records.size()) fail("register request that was not sent");
      else begin
        record_t r;
        r = records[reg_index];
        if (reg_request.kind != REC_REG_REQ || reg_request.write != r.bytes[0][4]
            || reg_request.tag != r.bytes[1] || reg_request.address != {r.bytes[3], r.bytes[2]}
            || reg_request.data != {r.bytes[7], r.bytes[6], r.bytes[5], r.bytes[4]})
          fail($sformatf("register request %0d fields: got w%0d t%02x a%04x d%08x, sent w%0d t%02x a%02x%02x d%02x%02x%02x%02x", reg_index,
               reg_request.write, reg_request.tag, reg_request.address, reg_request.data, r.bytes[0][4], r.bytes[1], r.bytes[3], r.bytes[2],
               r.bytes[7], r.bytes[6], r.bytes[5], r.bytes[4]));
        reg_index++;
      end
      if (reg_ready) reg_seen++;
      else reg_dropped_tb++;
    end

  // STIMULUS
  function automatic int random_length();
    int pick = $urandom_range(9);
    if (pick < 3) return 64 + $urandom_range(20);
    if (pick < 5) return 1500 + $urandom_range(500);
    return 64 + $urandom_range(1936);
  endfunction

  int sweep_lengths[] = '{64, 65, 69, 70, 71, 81, 1522, 2000};

  function automatic logic [31:0] stat(input int index);
    return stats[32*index +: 32];
  endfunction

  task automatic run_stream(input string name, input int limit_level);
    int start_cycle;
    build_entries();
    feed_index = 0;
    feed_credit = 0;
    max_level = 0;
    start_cycle = cycles;
    feed_on = 1;
    wait (feed_index == entries.size() && fifo.size() == 0);
    repeat (200) @(posedge clk);
    feed_on = 0;
    $display("%s: %0d entries in %0d cycles, FIFO high-water %0d", name, entries.size(), cycles - start_cycle, max_level);
    if (limit_level > 0 && max_level > limit_level)
      fail($sformatf("%s: FIFO level %0d above %0d", name, max_level, limit_level));
  endtask

  task automatic reset_stream();
    for (int p = 0; p < PORTS; p++) next_record[p] = 0;
    reg_index = 0;
    records.delete(); stream.delete(); starts.delete(); in_record.delete(); entries.delete();
    bad_block.delete();
    lock_loss.delete();
  endtask

  task automatic check_ports(input string name, input bit exact);
    for (int p = 0; p < PORTS; p++) begin
      logic [15:0] held = 16'(wr_commit[p] - wr_released[p]);
      logic [15:0] want = 16'(sent_words[p]) - held + 16'd1024;
      if (port_limit[p] != want)
        fail($sformatf("%s: port %0d limit %0d, expected %0d", name, p, port_limit[p], want));
      if (exact) begin
        while (next_record[p] < records.size() && !(records[next_record[p]].kind == REC_FRAME
               && records[next_record[p]].port == p)) next_record[p]++;
        if (next_record[p] < records.size())
          fail($sformatf("%s: port %0d has uncommitted records from %0d", name, p, next_record[p]));
      end
    end
  endtask

  initial begin
    int frames;
    for (int p = 0; p < PORTS; p++) begin
      seen_commit[p] = '0;
      hold_release[p] = 0;
    end
    repeat (5) @(posedge clk);
    rst = 0;
    repeat (5) @(posedge clk);

    // RATE SWEEP
    // Back-to-back frames of one size at link rate. The FIFO must stay shallow.
    foreach (sweep_lengths[i]) begin
      reset_stream();
      frames = sweep_lengths[i] < 200 ? 4000 : 60;
      for (int n = 0; n < frames; n++) add_record(REC_FRAME, $urandom_range(7), sweep_lengths[i]);
      run_stream($sformatf("sweep L=%0d", sweep_lengths[i]), 40);
      check_ports($sformatf("sweep L=%0d", sweep_lengths[i]), 1);
    end

    // MIXED TRAFFIC WITH REGISTER REQUESTS
    reset_stream();
    for (int n = 0; n < 400; n++) begin
      if ($urandom_range(7) == 0) add_record(REC_REG_REQ, 0, 0, 1'($urandom));
      else add_record(REC_FRAME, $urandom_range(7), random_length());
      if ($urandom_range(5) == 0) add_idle($urandom_range(3));
    end
    run_stream("mixed", 40);
    check_ports("mixed", 1);
    if (reg_seen + reg_dropped_tb != reg_sent_total || reg_dropped_tb != 0) fail("register requests lost");

    // REGISTER QUEUE FULL
    reset_stream();
    reg_ready = 0;
    for (int n = 0; n < 6; n++) add_record(REC_REG_REQ, 0, 0);
    add_record(REC_FRAME, 1, 100);
    run_stream("register drops", 0);
    reg_ready = 1;
    if (stat(20) != 32'(reg_dropped_tb) || reg_dropped_tb != 6)
      fail($sformatf("REG_DROPS %0d, expected 6", stat(20)));
    if (reg_accounted != 8'(reg_sent_total)) fail($sformatf("reg_accounted %0d, expected %0d", reg_accounted, reg_sent_total));

    // PORT IN RESET AND FULL BUFFER
    reset_stream();
    wr_ready[3] = 0;
    hold_release[5] = 1;
    for (int n = 0; n < 20; n++) add_record(REC_FRAME, 3, 200);
    for (int n = 0; n < 20; n++) add_record(REC_FRAME, 5, 1000);
    run_stream("reset and overflow", 0);
    if (stat(6) != 20) fail($sformatf("TX_DISCARDS of port 3 is %0d, expected 20", stat(6)));
    if (stat(11) != 4) fail($sformatf("TX_OVERFLOW of port 5 is %0d, expected 4", stat(11)));
    wr_ready[3] = 1;
    hold_release[5] = 0;
    repeat (50) @(posedge clk);
    for (int p = 0; p < PORTS; p++) next_record[p] = records.size();
    check_ports("reset and overflow", 0);

    // BAD BLOCK
    reset_stream();
    for (int n = 0; n < 200; n++) add_record(REC_FRAME, $urandom_range(7), random_length());
    bad_block[20] = 1;
    bad_block[21] = 1;
    bad_block[40] = 1;
    run_stream("bad blocks", 0);
    check_ports("bad blocks", 0);
    begin
      int lost = 0;
      for (int p = 0; p < PORTS; p++) lost += skipped_words[p];
      if (stat(18) != 32'(lost)) fail($sformatf("LINK_LOST_WORDS %0d, expected %0d", stat(18), lost));
      if (stat(17) == 0) fail("LINK_DISCARDS did not count");
      $display("bad blocks: LINK_DISCARDS %0d, LINK_LOST_WORDS %0d", stat(17), stat(18));
    end

    // LOCK LOSS
    // A lock-loss report right behind a good one, with no data between them.
    reset_stream();
    for (int n = 0; n < 100; n++) add_record(REC_FRAME, $urandom_range(7), 100 + $urandom_range(60));
    for (int m = 3; m < 20; m += 4) lock_loss[m] = 1;
    begin
      int discards = stat(17);
      run_stream("lock loss", 0);
      check_ports("lock loss", 0);
      if (stat(17) == discards) fail("lock loss discarded nothing");
    end

    // FRAMING ERRORS
    reset_stream();
    committed[2] = 0;
    add_record(REC_FRAME, 2, 300);
    add_record(7, 2, 300);
    add_record(REC_FRAME, 2, 40);
    add_record(REC_FRAME, 2, 2001);
    add_record(REC_FRAME, 2, 64);
    add_record(REC_FRAME, 2, 300, 0, 100);
    add_record(REC_FRAME, 2, 64);
    add_record(REC_FRAME, 2, 500, 0, 203);
    add_idle(2);
    add_record(REC_FRAME, 2, 64);
    run_stream("framing", 0);
    if (stat(16) != 5) fail($sformatf("LINK_FRAMING %0d, expected 5", stat(16)));
    if (committed[2] != 4) fail($sformatf("%0d good frames around framing errors, expected 4", committed[2]));

    if (stat(19) != 0) fail($sformatf("LINK_CREDIT_ERR %0d", stat(19)));
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
