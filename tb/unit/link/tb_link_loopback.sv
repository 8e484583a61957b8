// Loopback of link_tx into link_rx with lane skew, a drifting clock and link drops.
module tb_link_loopback;

  import hn_pkg::*;

  // lane l lags by LANE_LAG ps per lane number, through LAG_STAGES delays
  // of which none may hold more than one edge
  parameter int LANE_LAG   = 83;
  parameter int LAG_STAGES = 2;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  // The reference period wanders between 7999 and 8001 ps (125 ppm), and the
  // transmit PLL and the forwarded clock follow it.
  logic    ref_clk = 1'b0, core_clk = 1'b0;
  logic    ref_rst = 1'b1, core_rst = 1'b1;
  realtime ref_half = 4000;

  always #(ref_half) ref_clk = ~ref_clk;
  always #6400 core_clk = ~core_clk;

  initial forever begin
    #10_000_000 ref_half = 3999.5;
    #10_000_000 ref_half = 4000;
    #10_000_000 ref_half = 4000.5;
    #10_000_000 ref_half = 4000;
  end

  initial begin
    #200_000;
    ref_rst  = 1'b0;
    core_rst = 1'b0;
  end

  // LINK CLOCKS
  logic tx_edge, tx_word, tx_rst, rx_edge, rx_word, rx_rst, pll_lock;
  logic rx_pin_clk, activity;

  link_clocks clocks (
    .ref_clk, .ref_rst, .core_clk, .core_rst,
    .link_rx_clk(rx_pin_clk), .link_rx_activity(activity),
    .link_tx_edge(tx_edge), .link_tx_word(tx_word), .link_tx_rst(tx_rst),
    .link_rx_edge(rx_edge), .link_rx_word(rx_word), .link_rx_rst(rx_rst),
    .pll_b_lock(pll_lock)
  );

  // UPSTREAM ENTRIES
  // Entry n carries payloads 2n and 2n+1, and every third entry costs five
  // words. They are written on the core clock with a gap now and then.
  logic         fifo_valid, fifo_pop, up_ready, up_write;
  logic [159:0] fifo_data, up_entry;
  int           next_entry = 0;
  logic         gap = 1'b0;

  function automatic logic [6:0] entry_cost(input int n);
    return (n % 3 == 0) ? 7'd5 : 7'd0;
  endfunction

  always @(posedge core_clk) begin
    if (up_write) next_entry <= next_entry + 1;
    gap <= ($urandom % 8) == 0;
  end

  assign up_write = up_ready && !gap;
  assign up_entry = {16'(5 * (next_entry / 3 + 1)), 1'b0, entry_cost(next_entry),
                     CODE_CONT, 64'(2 * next_entry + 1),
                     (next_entry % 4 == 0) ? CODE_START : CODE_CONT, 64'(2 * next_entry)};

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.W(160)) upstream (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_ready(up_ready), .wr_en(up_write),
    .wr_data(up_entry), .wr_level(),
    .rd_clk(tx_word), .rd_rst(tx_rst), .rd_valid(fifo_valid), .rd_en(fifo_pop),
    .rd_data(fifo_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [PORTS-1:0][15:0] port_limit;
  for (genvar p = 0; p < PORTS; p++) begin : g_limit
    assign port_limit[p] = 16'h1000 + 16'(p);
  end

  // LINK
  logic [1:0]       rx_state;
  logic             far_lock, pause_request;
  logic [LANES-1:0] tx_data, rx_data;
  logic             tx_clk;
  logic             fifo_write, fifo_ready;
  logic [143:0]     rx_write_data, rx_entry;
  logic [9:0]       fifo_level;
  logic             down_valid, down_pop, stall = 1'b0;
  logic             bad_block;
  logic [63:0]      stats;
  logic             cut = 1'b0, corrupt = 1'b0;

  logic deny_far_lock = 1'b0;

  // The training hold and the far-lock time-out are cut down to keep the run short.
  link_tx #(.HOLD_WORDS(1000), .TIMEOUT_WORDS(2500), .BURST_WORDS(500)) transmitter (
    .eclk(tx_edge), .sclk(tx_word), .rst(tx_rst),
    .fifo_valid, .fifo_data, .fifo_pop,
    .core_clk, .core_rst, .port_limit, .reg_retired(8'h5A),
    .rx_state, .far_lock(far_lock && !deny_far_lock), .pause_request,
    .link_tx_clk(tx_clk), .link_tx_data(tx_data)
  );

  // By default the lag is up to 1.41 ns in two stages. A lag of more than a
  // word gives each lane a delay of its own in the deskew.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_wire
    logic [LAG_STAGES:0] stage;
    assign stage[0] = corrupt && lane == 0 ? 1'b0 : tx_data[lane];
    for (genvar s = 0; s < LAG_STAGES; s++) begin : g_stage
      always @(stage[s])
        stage[s+1] <= #(lane * LANE_LAG * (s + 1) / LAG_STAGES - lane * LANE_LAG * s / LAG_STAGES) stage[s];
    end
    assign rx_data[lane] = stage[LAG_STAGES];
  end

  assign rx_pin_clk = cut ? 1'b0 : tx_clk;

  link_rx receiver (
    .eclk(rx_edge), .sclk(rx_word), .rst(rx_rst),
    .link_rx_data(rx_data),
    .fifo_ready, .fifo_write, .fifo_data(rx_write_data), .fifo_level,
    .rx_state, .far_lock, .pause_request, .activity, .bad_block
  );

  link_stats counters (
    .link_clk(rx_word), .core_clk, .core_rst, .bad_block, .rx_locked(rx_state[1]), .stats
  );

  // The core side reads every entry unless stalled to show the pause.
  async_fifo #(.W(144)) downstream (
    .wr_clk(rx_word), .wr_rst(rx_rst), .wr_ready(fifo_ready), .wr_en(fifo_write),
    .wr_data(rx_write_data), .wr_level(fifo_level),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(down_valid), .rd_en(down_pop),
    .rd_data(rx_entry)
  );

  assign down_pop = down_valid && !stall;

  // CHECKS
  logic    damaged = 1'b0;
  int      errors = 0, entries = 0, reports = 0, good_reports = 0, bad_reports = 0, bad_before;
  int      pause_reports = 0;
  int      expected_entry = -1, resyncs = 0;
  int      block_cost = 0, cost_one_back = 0, cost_two_back = 0;
  int      last_stream = -1, last_port = -1;
  realtime first_lock = 0;

  // Counts restart after every loss of lock, because blocks were lost.
  always @(posedge core_clk) if (rx_state != 2'd2 || damaged) begin
    last_stream = -1;
    last_port   = -1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("%0t ERROR %s", $realtime, what);
  endtask

  always @(posedge core_clk) if (down_pop) begin
    if (rx_entry[E_REPORT]) begin
      report_t report;
      report = report_t'(rx_entry[67:0]);
      reports++;
      if (!report.good) begin
        bad_reports++;
        last_stream = -1;
        last_port   = -1;
      end else begin
        good_reports++;
        if (report.pause) pause_reports++;
        if (report.port_count != 16'h1000 + 16'(report.port)) fail("port count");
        if (report.reg_sent != 8'h5A) fail("register count");
        if (!report.lock) fail("lock flag");
        if (last_port >= 0 && int'(report.port) != (last_port + 1) % 8) fail("port rotation");
        if (last_stream >= 0 && int'(report.stream) != (last_stream + cost_two_back) % 65536)
          fail($sformatf("stream count %0d, expected %0d", report.stream, last_stream + cost_two_back));
        last_port   = int'(report.port);
        last_stream = int'(report.stream);
      end
    end else begin
      logic [67:0] first, second;
      first  = rx_entry[67:0];
      second = rx_entry[135:68];
      // The report of block m arrives in block m + 1, and its stream count
      // moved by the costs of the entries of block m - 1.
      if (rx_entry[E_BLOCK]) begin
        cost_two_back = cost_one_back;
        cost_one_back = block_cost;
        block_cost    = 0;
      end
      // Entries of a block with a forced lane are checked by its report only.
      if (damaged) expected_entry = -1;
      else if (first[67:64] != CODE_IDLE || second[67:64] != CODE_IDLE) begin
        int n;
        n = int'(first[63:0]) / 2;
        if (first[63:0] != 64'(2 * n) || second[63:0] != 64'(2 * n + 1)) fail("entry payload");
        if (expected_entry >= 0 && n != expected_entry) begin
          if (n < expected_entry) fail($sformatf("entry %0d after %0d", n, expected_entry - 1));
          resyncs++;
        end
        expected_entry = n + 1;
        block_cost += int'(entry_cost(n));
        entries++;
      end
    end
  end

  // A wait that never ends fails the test, at almost four times the length
  // of a passing run.
  initial begin
    #2_000_000_000;
    $fatal(1, "FAIL time-out at %0t", $realtime);
  end

  // SEQUENCE
  task automatic wait_lock(input string what, input realtime limit);
    realtime start;
    start = $realtime;
    while (!(rx_state == 2'd2 && far_lock) && $realtime - start < limit) #100_000;
    if (rx_state != 2'd2) fail({what, ": no lock"});
    else $display("%0t %s: locked after %0.1f us", $realtime, what, ($realtime - start) / 1e6);
  endtask

  initial begin
    wait_lock("power-up", 1_000_000_000);
    #100_000_000;
    $display("%0t traffic: %0d entries, %0d reports", $realtime, entries, reports);
    if (entries < 1000 || good_reports < 100) fail("too little traffic");
    if (pause_reports != 0) fail("pause without a reason");

    // The reader stops until the FIFO is past half full, and the pause flag
    // must come back in the reports and clear again.
    stall = 1'b1;
    wait (fifo_level >= 10'd300);
    stall = 1'b0;
    #10_000_000;
    $display("%0t pause: %0d reports with pause", $realtime, pause_reports);
    if (pause_reports == 0) fail("no pause");
    if (pause_request) fail("pause stuck");

    // lane 0 held low for more than four blocks
    bad_before = bad_reports;
    corrupt = 1'b1;
    damaged = 1'b1;
    #2_000_000;
    corrupt = 1'b0;
    wait (rx_state != 2'd2);
    #1_000_000;
    if (bad_reports == bad_before) fail("no report of the lost lock");
    wait_lock("after bad blocks", 1_000_000_000);
    damaged = 1'b0;
    #20_000_000;

    $display("bad blocks %0d, retrains %0d", stats[31:0], stats[63:32]);
    if (stats[63:32] != 1 || stats[31:0] < 4) fail("statistics");

    // Without the far lock flag the transmitter trains for a burst after
    // 2,500 words, which takes the receiver out of lock.
    deny_far_lock = 1'b1;
    damaged = 1'b1;
    begin
      realtime start;
      start = $realtime;
      wait (rx_state != 2'd2);
      $display("%0t far-lock time-out: lock lost after %0.1f us", $realtime, ($realtime - start) / 1e6);
      if ($realtime - start < 19_000_000 || $realtime - start > 22_000_000) fail("far-lock time-out");
    end
    deny_far_lock = 1'b0;
    wait_lock("after far-lock time-out", 1_000_000_000);
    damaged = 1'b0;
    #20_000_000;

    // forwarded clock and data gone for 3 us
    // The reset that follows the loss must leave both counters alone and
    // count the loss of lock once. The receiver cannot see the loss itself,
    // so only the report that it writes after its reset tells the reader.
    begin
      logic [63:0] counts_before;
      counts_before = stats;
      bad_before = bad_reports;
      cut = 1'b1;
      #3_000_000;
      cut = 1'b0;
      wait_lock("after clock loss", 1_000_000_000);
      if (bad_reports == bad_before) fail("no lock-loss report after the reset of the receiver");
      #20_000_000;
      $display("bad blocks %0d, retrains %0d", stats[31:0], stats[63:32]);
      if (stats[63:32] != counts_before[63:32] + 1 || stats[31:0] != counts_before[31:0])
        fail($sformatf("statistics after the clock loss, were %0d and %0d", counts_before[31:0], counts_before[63:32]));
    end

    $display("entries %0d, reports %0d (good %0d, bad %0d), resyncs %0d, lane delays %h",
             entries, reports, good_reports, bad_reports, resyncs, receiver.core.skew);
    if (LANE_LAG * (LANES - 1) > 8000 && receiver.core.skew == '0)
      fail("the lanes lag by more than a word, and the deskew set no delay");
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
