  // Each case runs in a process of its own, as in interface_cases.
  task automatic fault_cases(input string name, output bit found);
    found = 1'b1;
    case (name)
      "upstream_partial_tail":   begin fork case_upstream_partial_tail(); join_none wait fork; end
      "ingress_stamp_high_load": begin fork case_ingress_stamp_high_load(); join_none wait fork; end
      "ingress_stamp_high_load_calibrated": begin fork case_ingress_stamp_high_load_calibrated(); join_none wait fork; end
      "tod_cmd_behind_reset":    begin fork case_tod_cmd_behind_reset(); join_none wait fork; end
      "rx_error_preamble":       begin fork case_rx_error_preamble(); join_none wait fork; end
      "rx_error_preamble_value": begin fork case_rx_error_preamble_value(); join_none wait fork; end
      "tx_discards_port_reset":  begin fork case_tx_discards_port_reset(); join_none wait fork; end
      default: found = 1'b0;
    endcase
  endtask

  // UPSTREAM RECORDS ENDING IN A PARTIAL WORD
  // A 64-byte frame makes a record of 76 bytes, four full entries and a last
  // one of 12 bytes. Such records go up alone on an idle link, one every
  // 776 ns, which moves each one PHY byte further into the 256 ns in which
  // the core clock, the link word clock and the blocks repeat, until frames
  // have ended in every core cycle of that span. Then two or three ports end
  // frames of one length together, so that a record follows the partial
  // last word of the one before in the next cycle. Last, the host's pause
  // holds three frames of every port, and on its release the packer fills
  // the upstream link FIFO far past the hold level of 12 entries, where
  // records begin behind the kept partial word of the one before, before
  // the last record of the burst ends in a partial word. Below the hold
  // level no record packs behind another, so the rounds count those that
  // do but need none. The host must see no framing error,
  // neither at the pins nor in the model, receive every frame and return no
  // words as lost.
  localparam longint PHASE_SPAN   = 256_000;     // ps
  localparam longint PHASE_STEP   = 776_000;     // ps, three spans and a PHY byte
  localparam longint GROUP_STEP   = 1_032_000;   // ps, four spans and a PHY byte
  localparam longint PHASE_CYCLE  = 12_800;      // ps, a core cycle
  localparam int     PHASE_CYCLES = 20;
  localparam int     SINGLE_LIMIT = 200;
  localparam int     GROUP_ROUNDS = 48;
  localparam int     BURST_ROUNDS = 4;
  localparam int     BURST_FRAMES = 3;
  localparam bit [PORTS-1:0] GROUP_MASKS[6] = '{8'h03, 8'h0C, 8'h30, 8'hC0, 8'h83, 8'h54};

  task automatic case_upstream_partial_tail();
    int framing_before, repaired_before, bad_before, records_before, behind_before, behind_groups, behind_bursts;
    int phases, singles, sent;
    bit covered[PHASE_CYCLES];
    string tails = "";

    drain(50 * US);
    framing_before = hn_host_status(9);
    repaired_before = hn_host_status(6);
    bad_before = hn_host_status(2);
    up_word_check = 1'b1;
    if (!up_word_locked) tb_lib::error("no block sync found on the adapter's lanes at the pins");
    records_before = up_records_checked;

    // ALONE ON AN IDLE LINK
    while (phases < PHASE_CYCLES && singles < SINGLE_LIMIT) begin
      tb_frame frame = tb_lib::plain_frame(1'b0, 0, MIN_FRAME);
      phy_queue[0].push_back(frame);
      #(PHASE_STEP);
      if (frame.end_time == 0) tb_lib::error("PHY 0 had not sent its frame after one step");
      else begin
        int cycle = int'((frame.end_time % PHASE_SPAN) / PHASE_CYCLE);
        if (!covered[cycle]) phases++;
        covered[cycle] = 1'b1;
      end
      singles++;
    end
    if (phases < PHASE_CYCLES)
      tb_lib::error($sformatf("%0d frames ended in only %0d of the %0d core cycles of the span", singles, phases,
                      PHASE_CYCLES));
    sent = singles;

    // BEHIND THE PARTIAL WORD OF ANOTHER PORT
    behind_before = up_records_behind;
    for (int r = 0; r < GROUP_ROUNDS; r++) begin
      int length = MIN_FRAME + (r * 7) % 16;
      for (int p = 0; p < PORTS; p++)
        if (GROUP_MASKS[r % 6][p]) begin
          phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, length));
          sent++;
        end
      #(GROUP_STEP);
    end
    drain(50 * US);
    behind_groups = up_records_behind - behind_before;

    // BURST AFTER A PAUSE
    // The records of a burst pack back to back, so its last one ends in a
    // partial word when their lengths plus headers are no multiple of 16.
    behind_before = up_records_behind;
    for (int r = 0; r < BURST_ROUNDS; r++) begin
      int total = 0;
      hn_host_control(4, 1);
      #(2 * US);
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < BURST_FRAMES; i++) begin
          int length = $urandom_range(400, 600);
          if (p == PORTS - 1 && i == BURST_FRAMES - 1 && (total + HEADER_BYTES + length) % 16 == 0) length++;
          total += HEADER_BYTES + length;
          phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, length));
          sent++;
        end
      for (int p = 0; p < PORTS; p++) while (phy_queue[p].size() != 0 || phy_busy[p]) #(1 * US);
      #(2 * US);
      hn_host_control(4, 0);
      drain(100 * US);
      if (r != 0) tails = {tails, ", "};
      tails = {tails, $sformatf("%0d", total % 16)};
    end
    behind_bursts = up_records_behind - behind_before;
    if (behind_bursts < BURST_ROUNDS)
      tb_lib::error($sformatf("only %0d records of %0d bursts began behind bytes of the record before",
                      behind_bursts, BURST_ROUNDS));

    up_word_check = 1'b0;
    if (up_records_checked - records_before != sent)
      tb_lib::error($sformatf("%0d records followed to their end at the pins, %0d frames sent",
                      up_records_checked - records_before, sent));
    if (hn_host_status(9) != framing_before)
      tb_lib::error($sformatf("the host counted %0d framing errors", hn_host_status(9) - framing_before));
    if (hn_host_status(6) != repaired_before)
      tb_lib::error($sformatf("the host returned %0d words lost on the link", hn_host_status(6) - repaired_before));
    if (hn_host_status(2) != bad_before)
      tb_lib::error($sformatf("the host saw %0d bad blocks", hn_host_status(2) - bad_before));
    check_counters();
    case_detail = $sformatf(", %0d records alone ending in %0d of the %0d core cycles of %0d ns, %0d begun behind another in %0d rounds of two or three ports, %0d in %0d bursts with last words of %s bytes, host framing errors +%0d, words returned +%0d",
                            singles, phases, PHASE_CYCLES, PHASE_SPAN / 1000, behind_groups, GROUP_ROUNDS, behind_bursts, BURST_ROUNDS, tails,
                            hn_host_status(9) - framing_before, hn_host_status(6) - repaired_before);
  endtask

  // FIRST STAMPS SINCE A RESET
  // A case that needs ports with no frame received since a reset runs first
  // in its simulation, as in the short run. Behind other cases it takes a
  // time-of-day reset instead, which restarts the stamps' first-stamp rule
  // as the board reset does.
  task automatic fault_fresh_start(output string start);
    bit fresh = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (counts[p].rx_frames != 0 || counts[p].rx_fcs_errors != 0 || counts[p].rx_runts != 0 ||
          counts[p].rx_oversize != 0 || counts[p].rx_errors != 0) fresh = 1'b0;
    start = "the board reset";
    if (fresh) return;
    drain(50 * US);
    reg_write(R_RESET, 32'h200);
    #(5 * US);
    start = "a time-of-day reset";
  endtask

  task automatic fault_feed_up(input int length_low, input int length_high);
    while (!traffic_stop) begin
      for (int p = 0; p < PORTS; p++)
        if (phy_queue[p].size() < 2)
          phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, $urandom_range(length_low, length_high)));
      #100000;
    end
  endtask

  // INGRESS STAMPS AFTER A LOAD OF 2^31 SECONDS OR MORE
  // No port has received a frame since a reset. With INGRESS_CAL zero on
  // every port the time of day is loaded to 2,985,755,465 s, whose bit 31
  // is set, and 5 us later every port receives frames. Each stamp must be
  // the counter's time at the pin or 8 ns earlier.
  localparam longint unsigned HIGH_LOAD_SECONDS = 64'd2_985_755_465;
  localparam int              HIGH_LOAD_FRAMES  = 8;

  task automatic case_ingress_stamp_high_load();
    longint jump;
    string start;
    fault_fresh_start(start);
    for (int p = 0; p < PORTS; p++)
      if (ingress_cal[p] != 0) tb_lib::error($sformatf("port %0d INGRESS_CAL is %0d", p, ingress_cal[p]));
    unit_tod_load(HIGH_LOAD_SECONDS, 637_690_000, jump);
    #(2 * US);
    run_traffic(HIGH_LOAD_FRAMES, MIX_RANDOM, 0, 1'b1, 1'b0);
    drain(200 * US);
    for (int p = 0; p < PORTS; p++)
      if (up_frames[p] != HIGH_LOAD_FRAMES)
        tb_lib::error($sformatf("port %0d delivered %0d of %0d frames", p, up_frames[p], HIGH_LOAD_FRAMES));
    check_counters();
    case_detail = $sformatf(", %0d frames on every port after %s and a load of %0d.637690000", HIGH_LOAD_FRAMES,
                            start, HIGH_LOAD_SECONDS);
  endtask

  // The same after a reset with INGRESS_CAL 999,999 ns on port 5 and
  // 52,682,419 ns on port 7. Frames arrive on every port from the start, and
  // those of ports 5 and 7 have ingress times before zero and are stamped
  // zero. Under traffic the time is loaded to 3044505024.999980000,
  // rolls over 20 us later, is loaded again and runs at +100 ppm and then
  // -100 ppm. Then both calibrations change sign. Every stamp is checked
  // against the ingress leaf, as in ingress_rate_adjust.
  localparam int  HIGH_CAL_PORTS = 2;
  localparam int  HIGH_CAL_PORT[HIGH_CAL_PORTS] = '{5, 7};
  localparam int  HIGH_CAL[HIGH_CAL_PORTS] = '{999_999, 52_682_419};

  task automatic case_ingress_stamp_high_load_calibrated();
    int at_load[PORTS], at_end[PORTS];
    int delivered;
    longint jump;
    string start;
    fault_fresh_start(start);
    for (int i = 0; i < HIGH_CAL_PORTS; i++) begin
      ingress_cal[HIGH_CAL_PORT[i]] = HIGH_CAL[i];
      reg_write(port_reg(HIGH_CAL_PORT[i], P_INGRESS_CAL), 32'(HIGH_CAL[i]));
      stamp_zero_before[HIGH_CAL_PORT[i]] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    ingress_leaf_checked = 0;
    ingress_counter_differs = 0;
    ingress_command_differs = 0;
    ingress_pin_entries.delete();
    ingress_leaf_note = 1'b1;

    fork
      fault_feed_up(MIN_FRAME, 100);
      begin
        #(15 * US);
        unit_tod_load(64'd3_044_505_024, 999_980_000, jump);
        // Earlier SFDs may still be before zero, later ones never are.
        for (int i = 0; i < HIGH_CAL_PORTS; i++) stamp_zero_before[HIGH_CAL_PORT[i]] = $time;
        at_load = up_frames;
        #(30 * US);
        unit_tod_load(64'd3_044_505_031, 250_000_000, jump);
        #(10 * US);
        unit_set_rate(RATE_100_PPM);
        #(15 * US);
        unit_set_rate(-RATE_100_PPM);
        #(15 * US);
        traffic_stop = 1'b1;
      end
    join
    drain(300 * US);

    // calibrations of the other sign
    for (int i = 0; i < HIGH_CAL_PORTS; i++) begin
      ingress_cal[HIGH_CAL_PORT[i]] = -HIGH_CAL[i];
      reg_write(port_reg(HIGH_CAL_PORT[i], P_INGRESS_CAL), 32'(-HIGH_CAL[i]));
    end
    traffic_stop = 1'b0;
    fork
      fault_feed_up(MIN_FRAME, 100);
      begin
        #(20 * US);
        traffic_stop = 1'b1;
      end
    join
    drain(300 * US);
    ingress_leaf_note = 1'b0;
    unit_set_rate(0);
    at_end = up_frames;

    delivered = sum(up_frames);
    if (ingress_leaf_checked + stamp_zero_hits != delivered)
      tb_lib::error($sformatf("%0d stamps checked against the ingress leaf and %0d before zero of %0d frames delivered",
                      ingress_leaf_checked, stamp_zero_hits, delivered));
    for (int i = 0; i < HIGH_CAL_PORTS; i++) begin
      int port = HIGH_CAL_PORT[i];
      if (at_load[port] == 0) tb_lib::error($sformatf("port %0d delivered no frame before the load", port));
      if (at_end[port] - at_load[port] < 40)
        tb_lib::error($sformatf("port %0d delivered only %0d frames after the load", port, at_end[port] - at_load[port]));
      ingress_cal[port] = 0;
      reg_write(port_reg(port, P_INGRESS_CAL), 0);
    end
    check_counters();
    case_detail = $sformatf(", from %s %0d stamps checked against the leaf and %0d before zero stamped zero, ports 5 and 7 %0d and %0d frames after the load",
                            start, ingress_leaf_checked, stamp_zero_hits, at_end[5] - at_load[5],
                            at_end[7] - at_load[7]);
  endtask

  // TOD_CMD RIGHT BEHIND RESET[9]
  // RESET = 0x200 and then at once TOD_CMD, in one downstream block: a load
  // of a set time written before, then a step. Requests are executed in
  // arrival order, so the time of day must restart at zero and then take
  // the command exactly once, whether TOD_CMD is answered at once or with
  // the error flag while the reference domain is in reset. The time read
  // back afterwards must follow from it.
  localparam longint unsigned BEHIND_SECONDS = 64'h0000_0000_5A00_0123;
  localparam int unsigned     BEHIND_NS      = 250_000_000;
  localparam int              BEHIND_STEP    = 123_456_789;

  task automatic case_tod_cmd_behind_reset();
    string results = "";
    unit_set_rate(0);
    reg_write(R_TOD_SET_SEC_HI, 32'(BEHIND_SECONDS >> 32));
    reg_write(R_TOD_SET_SEC_LO, 32'(BEHIND_SECONDS));
    reg_write(R_TOD_SET_NS, BEHIND_NS);
    reg_write(U_TOD_STEP, BEHIND_STEP);

    for (int command = 1; command <= 2; command++) begin
      string what = command == 1 ? "load" : "step";
      int tags[2], words[2];
      bit flags[2];
      int starts, expected_words;
      longint mark, restart, sent, deadline, jump, read_sent, read_done, low, high, seen;
      longint jumps[$];
      longint unsigned seconds, before_seconds;
      int unsigned nanoseconds, fraction, before_nanoseconds, before_fraction;
      bit write[$];
      int address[$];
      int unsigned data[$], result[$];
      bit read_flags[$];
      longint answered[$];

      // both requests in one block of the host
      #(5 * US);
      mark = tod_count - 1;
      deadline = $time + 5 * US;
      while (host_block_word != 2 && $time < deadline) #1000;
      starts = record_starts;
      sent = $time;
      tags[0] = hn_host_send_reg(1, R_RESET, 32'h200) & 255;
      reg_done[tags[0]] = 1'b0;
      tags[1] = hn_host_send_reg(1, R_TOD_CMD, command) & 255;
      reg_done[tags[1]] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        while (record_starts == starts + k && $time < sent + 1 * US) #1000;
        words[k] = host_block_word;
      end
      if (record_starts != starts + 2 || words[1] != words[0] + 2)
        tb_lib::error($sformatf("%s: the two requests started at host block words %0d and %0d, not back to back in one block",
                        what, words[0], words[1]));

      deadline = $time + 2000 * US;
      while (!(reg_done[tags[0]] && reg_done[tags[1]]) && $time < deadline) #16000;
      if (!(reg_done[tags[0]] && reg_done[tags[1]])) begin
        tb_lib::error($sformatf("%s: RESET and TOD_CMD writes not both answered", what));
        reg_unanswered++;
        continue;
      end
      for (int k = 0; k < 2; k++) begin
        reg_done[tags[k]] = 1'b0;
        flags[k] = reg_error_flag[tags[k]];
      end
      if (flags[0]) tb_lib::error($sformatf("%s: the write of RESET[9] answered with the error flag", what));
      #(3 * US);

      // restart, then the command once
      restart = -1;
      for (longint e = mark; e < tod_count; e++) begin
        tb_lib::tod_value(e, seconds, nanoseconds, fraction);
        if (seconds == 0 && nanoseconds == 0) restart = e;
      end
      if (restart < 0) begin
        tb_lib::error($sformatf("%s: the time of day did not restart at zero after RESET[9]", what));
        continue;
      end
      unit_tod_jumps(restart, 0, jumps);
      jump = jumps.size() == 1 ? jumps[0] : -1;
      tb_lib::tod_now(seconds, nanoseconds);
      if (jump < 0)
        tb_lib::error($sformatf("%s behind RESET[9] (TOD_CMD answered %s the error flag): %0d jumps in the time of day after its restart, expected one, time now %0d.%09d",
                        what, flags[1] ? "with" : "without", jumps.size(), seconds, nanoseconds));
      else begin
        tb_lib::tod_value(jump, seconds, nanoseconds, fraction);
        tb_lib::tod_value(jump - 1, before_seconds, before_nanoseconds, before_fraction);
        if (command == 1 && (seconds != BEHIND_SECONDS || nanoseconds != BEHIND_NS || fraction != 0))
          tb_lib::error($sformatf("load behind RESET[9] shows %0d.%09d fraction %08x, expected %0d.%09d", seconds,
                          nanoseconds, fraction, BEHIND_SECONDS, BEHIND_NS));
        if (command == 2 && tb_lib::signed_ns(seconds, nanoseconds) !=
                            tb_lib::signed_ns(before_seconds, before_nanoseconds) + 8 + BEHIND_STEP)
          tb_lib::error($sformatf("step behind RESET[9] went from %0d.%09d to %0d.%09d, expected a step of %0d ns",
                          before_seconds, before_nanoseconds, seconds, nanoseconds, BEHIND_STEP));
      end

      // read back, from the rule alone
      write = '{0, 0, 0};
      address = '{R_TOD_NS, U_TOD_SEC_HI, R_TOD_SEC_LO};
      data = '{0, 0, 0};
      read_sent = $time;
      unit_requests(write, address, data, result, read_flags, answered);
      read_done = $time;
      foreach (read_flags[k]) if (read_flags[k]) tb_lib::error("time-of-day read answered with the error flag");
      seen = tb_lib::signed_ns({result[1][15:0], result[2]}, result[0]);
      if (command == 1) begin
        low = tb_lib::signed_ns(BEHIND_SECONDS, BEHIND_NS);
        high = low + (read_done - sent) / 1000;
      end else begin
        low = (read_sent - tod_start[restart % TOD_DEPTH]) / 1000 - 8 + BEHIND_STEP;
        high = (read_done - tod_start[restart % TOD_DEPTH]) / 1000 + BEHIND_STEP;
      end
      if (seen < low || seen > high)
        tb_lib::error($sformatf("%s behind RESET[9]: the time reads %0d.%09d, expected %0d.%09d to %0d.%09d", what,
                        {result[1][15:0], result[2]}, result[0], low / 1_000_000_000, low % 1_000_000_000,
                        high / 1_000_000_000, high % 1_000_000_000));
      if (command == 2) results = {results, ", "};
      results = {results, $sformatf("%s at host words %0d and %0d, TOD_CMD answered %s the error flag, read %0d.%09d",
                                    what, words[0], words[1], flags[1] ? "with" : "without",
                                    {result[1][15:0], result[2]}, result[0])};
    end
    reg_write(U_TOD_STEP, 0);
    case_detail = {", ", results};
  endtask

  // RX_ER IN THE PREAMBLE
  // Port p receives a good frame whose preamble byte p carries RX_ER (RX_CTL
  // high on the rising and low on the falling edge of RXC), byte 7 being the
  // SFD, and then a good frame. The first must be dropped and counted in
  // RX_ERRORS alone, and the second received as usual.
  task automatic case_rx_error_preamble();
    int unsigned errors_before[PORTS], frames_before[PORTS], errors_after[PORTS], frames_after[PORTS];
    int received_before;
    drain(50 * US);
    fault_read_counter(P_RX_ERRORS, errors_before);
    fault_read_counter(P_RX_FRAMES, frames_before);
    received_before = hn_host_status(5);
    for (int p = 0; p < PORTS; p++) begin
      tb_frame frame = tb_lib::plain_frame(1'b0, p, $urandom_range(MIN_FRAME, 200));
      frame.preamble_error_at = p;
      frame.kind = KIND_RX_ERROR;
      phy_queue[p].push_back(frame);
      phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, $urandom_range(MIN_FRAME, 200)));
    end
    drain(200 * US);
    fault_read_counter(P_RX_ERRORS, errors_after);
    fault_read_counter(P_RX_FRAMES, frames_after);
    for (int p = 0; p < PORTS; p++) begin
      if (errors_after[p] - errors_before[p] != 1)
        tb_lib::error($sformatf("port %0d RX_ERRORS rose by %0d over RX_ER on preamble byte %0d", p,
                        errors_after[p] - errors_before[p], p));
      if (frames_after[p] - frames_before[p] != 1)
        tb_lib::error($sformatf("port %0d RX_FRAMES rose by %0d over RX_ER on preamble byte %0d and one good frame", p,
                        frames_after[p] - frames_before[p], p));
    end
    if (hn_host_status(5) - received_before != PORTS)
      tb_lib::error($sformatf("the host received %0d frames, %0d good ones were sent", hn_host_status(5) - received_before,
                      PORTS));
    check_counters();
    case_detail = $sformatf(", RX_ER on preamble bytes 0 to 7 of ports 0 to 7, RX_ERRORS +%0d in all, host frames +%0d",
                            fault_sum(errors_after) - fault_sum(errors_before),
                            hn_host_status(5) - received_before);
  endtask

  task automatic fault_read_counter(input int offset, output int unsigned values[PORTS]);
    for (int p = 0; p < PORTS; p++) reg_read(port_reg(p, offset), values[p]);
  endtask

  function automatic int fault_sum(input int unsigned values[PORTS]);
    int total = 0;
    foreach (values[i]) total += int'(values[i]);
    return total;
  endfunction

  // RX_ER ON A PREAMBLE BYTE OTHER THAN 0x55
  // Every port receives a good frame with RX_ER on one preamble byte that
  // is not 0x55, then a good frame. A byte other than 0x55 ahead of the SFD
  // makes the MAC discard the rest of the RX_DV period, and the RX_ER seen
  // on that byte must still count the period once in RX_ERRORS and in no
  // other counter. Between the two, port 4 also receives a frame with 0x5D
  // in its preamble and no RX_ER, which stays uncounted.
  localparam int         VALUE_ERROR_AT[PORTS] = '{1, 0, 1, 2, 3, 4, 5, 6};
  localparam logic [7:0] VALUE_ERROR[PORTS]    = '{8'h0E, 8'h00, 8'hFF, 8'h1F, 8'h5D, 8'h00, 8'hFF, 8'h1F};
  localparam int         VALUE_CONTRAST_PORT   = 4;
  localparam int         VALUE_CONTRAST_AT     = 2;
  localparam int         VALUE_COUNTERS        = 6;

  task automatic case_rx_error_preamble_value();
    int offsets[VALUE_COUNTERS] = '{P_RX_ERRORS, P_RX_FRAMES, P_RX_RUNTS, P_RX_OVERSIZE, P_RX_FCS_ERRORS,
                                    P_RX_OVERFLOW};
    string names[VALUE_COUNTERS] = '{"RX_ERRORS", "RX_FRAMES", "RX_RUNTS", "RX_OVERSIZE", "RX_FCS_ERRORS",
                                     "RX_OVERFLOW"};
    int unsigned rises[VALUE_COUNTERS] = '{1, 1, 0, 0, 0, 0};
    int unsigned counts_before[VALUE_COUNTERS][PORTS], counts_after[VALUE_COUNTERS][PORTS];
    int unsigned status;
    int up_before[PORTS];
    int received_before;
    string bytes = "";

    // link up, ports ready and idle
    drain(50 * US);
    if (!locked()) tb_lib::error("the link is not up ahead of the frames");
    reg_read(R_STATUS, status);
    for (int p = 0; p < PORTS; p++)
      if (!status[16 + p]) tb_lib::error($sformatf("STATUS shows port %0d not ready ahead of the frames", p));
    for (int c = 0; c < VALUE_COUNTERS; c++) fault_read_counter(offsets[c], counts_before[c]);
    up_before = up_frames;
    received_before = hn_host_status(5);

    // frames
    for (int p = 0; p < PORTS; p++) begin
      tb_frame frame = tb_lib::plain_frame(1'b0, p, $urandom_range(MIN_FRAME, 200));
      frame.preamble_error_at = VALUE_ERROR_AT[p];
      frame.preamble_error_value = VALUE_ERROR[p];
      frame.kind = KIND_RX_ERROR;
      phy_queue[p].push_back(frame);
      if (p == VALUE_CONTRAST_PORT) begin
        frame = tb_lib::plain_frame(1'b0, p, $urandom_range(MIN_FRAME, 200));
        frame.preamble_fault = VALUE_CONTRAST_AT;
        frame.kind = KIND_PREAMBLE;
        phy_queue[p].push_back(frame);
      end
      phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, $urandom_range(MIN_FRAME, 200)));
    end
    drain(200 * US);

    // counters and host
    for (int c = 0; c < VALUE_COUNTERS; c++) fault_read_counter(offsets[c], counts_after[c]);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < VALUE_COUNTERS; c++)
        if (counts_after[c][p] - counts_before[c][p] != rises[c])
          tb_lib::error($sformatf("port %0d %s rose by %0d over %02x with RX_ER on preamble byte %0d, expected %0d", p,
                          names[c], counts_after[c][p] - counts_before[c][p], VALUE_ERROR[p], VALUE_ERROR_AT[p],
                          rises[c]));
      if (up_frames[p] - up_before[p] != 1)
        tb_lib::error($sformatf("the host received %0d frames from port %0d, one good frame was sent",
                        up_frames[p] - up_before[p], p));
      if (p != 0) bytes = {bytes, ", "};
      bytes = {bytes, $sformatf("%0d as %02x", VALUE_ERROR_AT[p], VALUE_ERROR[p])};
    end
    if (hn_host_status(5) - received_before != PORTS)
      tb_lib::error($sformatf("the host received %0d frames, %0d good ones were sent", hn_host_status(5) - received_before,
                      PORTS));
    check_counters();
    case_detail = $sformatf(", RX_ER on preamble bytes %s of ports 0 to 7, RX_ERRORS +%0d in all, host frames +%0d", bytes,
                            fault_sum(counts_after[0]) - fault_sum(counts_before[0]), hn_host_status(5) - received_before);
  endtask

  // TX_DISCARDS ACROSS PORT RESETS
  // Port 7 is held by RESET[7] and two records are sent to it, then it runs
  // a few frames each way and is held again. TX_DISCARDS and TX_OVERFLOW
  // are cleared when RESET[p] is set and then count the records discarded
  // while it stays set, so they read 2 after the first hold, 0 in the second
  // before any record is sent, and 5 after five more.
  localparam int DISCARD_PORT = 7;

  task automatic fault_wait_ready(input int port, input longint timeout);
    int unsigned status;
    longint deadline = $time + timeout;
    do reg_read(R_STATUS, status);
    while (!status[16 + port] && $time < deadline);
    if (!status[16 + port]) tb_lib::error($sformatf("STATUS shows port %0d not ready %0d us after its release", port,
                                            timeout / US));
  endtask

  task automatic fault_send_discarded(input int count);
    for (int i = 0; i < count; i++) begin
      tb_frame frame = tb_lib::plain_frame(1'b1, DISCARD_PORT, $urandom_range(MIN_FRAME, 300));
      tb_lib::to_buffer(BUF_HOST_TX, frame.data, frame.data.size());
      void'(hn_host_send_frame(DISCARD_PORT, BUF_HOST_TX, 0, 0, 0));
    end
    #(20 * US);
  endtask

  task automatic fault_discard_counts(input int unsigned discards, input string when);
    expect_reg(port_reg(DISCARD_PORT, P_TX_DISCARDS), discards, $sformatf("port %0d TX_DISCARDS %s", DISCARD_PORT, when));
    expect_reg(port_reg(DISCARD_PORT, P_TX_OVERFLOW), 0, $sformatf("port %0d TX_OVERFLOW %s", DISCARD_PORT, when));
  endtask

  task automatic fault_release(input int frames);
    reg_write(R_RESET, 0);
    fault_wait_ready(DISCARD_PORT, 50 * US);
    unit_zero_counts(DISCARD_PORT);
    run_traffic(frames, MIX_RANDOM, 0, 1'b1, 1'b1, PORTS'(1) << DISCARD_PORT);
    drain(200 * US);
    check_counters(PORTS'(1) << DISCARD_PORT);
  endtask

  task automatic case_tx_discards_port_reset();
    drain(50 * US);
    reg_write(R_RESET, 32'(1 << DISCARD_PORT));
    #(2 * US);
    fault_send_discarded(2);
    fault_discard_counts(2, "after two records in reset");
    fault_release(4);
    fault_discard_counts(2, "after the release");

    reg_write(R_RESET, 32'(1 << DISCARD_PORT));
    #(2 * US);
    fault_discard_counts(0, "held again, before any record");
    expect_reg(port_reg(DISCARD_PORT, P_TX_FRAMES), 0, $sformatf("port %0d TX_FRAMES held again", DISCARD_PORT));
    expect_reg(port_reg(DISCARD_PORT, P_TX_BYTES), 0, $sformatf("port %0d TX_BYTES held again", DISCARD_PORT));
    fault_send_discarded(5);
    fault_discard_counts(5, "after five records in the second hold");
    fault_release(4);
    case_detail = $sformatf(", port %0d held twice with 2 and 5 records sent into the reset", DISCARD_PORT);
  endtask
