  task automatic unit_cases(input string name, output bit found);
    found = 1'b1;
    case (name)
      "statistics":       case_statistics();
      "mdio_low":         case_mdio_every(0);
      "mdio_high":        case_mdio_every(16);
      "tod_set_step":     case_tod_set_step();
      "tod_pps":          case_tod_pps();
      "tod_rate_plus":    case_tod_rate(100_000.0);
      "tod_rate_minus":   case_tod_rate(-100_000.0);
      "tod_rate_ppb":     case_tod_rate(5.0);
      "regbus_map":       case_regbus_map();
      "regbus_order":     case_regbus_order();
      "link_counters":    case_link_counters();
      "ptp_forms":        case_ptp_forms();
      "ptp_untouched":    case_ptp_untouched();
      "ptp_saturation":   case_ptp_saturation();
      "ptp_rollover":     case_ptp_rollover();
      "ptp_rate_adjust":  case_ptp_rate_adjust();
      default: found = 1'b0;
    endcase
  endtask

  // ADDRESSES
  localparam int U_TOD_SEC_HI = 16'h0008, U_TOD_FRAC = 16'h000B;
  localparam int U_TOD_STEP = 16'h0013, U_TOD_RATE = 16'h0015;
  localparam int U_LINK_LOST_WORDS = 16'h0024;
  localparam longint U_TIMEOUT_PS = 4096 * 64'd12_800;   // register time-out, 4096 core cycles

  // SHARED HELPERS
  // Queues a frame with a reference time of the case's choice. The flag
  // sent may differ from frame.one_step, which sets what the PHY expects.
  task automatic unit_send(tb_frame frame, input bit flag, input int unsigned seconds,
                           input int unsigned nanoseconds);
    frame.ref_seconds = seconds;
    frame.ref_nanoseconds = nanoseconds;
    tb_lib::to_buffer(BUF_HOST_TX, frame.data, frame.data.size());
    frame.queued_time = $time;
    down_expected[frame.port].push_back(frame);
    void'(hn_host_send_frame(frame.port, BUF_HOST_TX, int'(flag), seconds, nanoseconds));
  endtask

  task automatic unit_wait_host_queue(input int limit);
    while (hn_host_status(8) >= limit) #(1 * US);
  endtask

  // sends several requests at once and waits for all answers
  task automatic unit_requests(input bit write[$], input int address[$], input int unsigned data[$],
                               output int unsigned result[$], output bit flagged[$], output longint answered[$]);
    int tags[$];
    longint deadline;
    result.delete();
    flagged.delete();
    answered.delete();
    foreach (address[i]) begin
      int tag = hn_host_send_reg(write[i], address[i], data[i]) & 255;
      reg_done[tag] = 1'b0;
      tags.push_back(tag);
      result.push_back(0);
      flagged.push_back(1'b1);
      answered.push_back(0);
    end
    // Twenty requests behind three MDIO frames and a time-out take under 200 us.
    deadline = $time + 400 * US;
    while ($time < deadline) begin
      bit all = 1'b1;
      foreach (tags[i])
        if (answered[i] == 0) begin
          if (reg_done[tags[i]]) begin
            reg_done[tags[i]] = 1'b0;
            answered[i] = $time;
            result[i] = reg_answer_data[tags[i]];
            flagged[i] = reg_error_flag[tags[i]];
            if (reg_answer_address[tags[i]] != address[i])
              tb_lib::error($sformatf("answer to register %04x names register %04x", address[i],
                              reg_answer_address[tags[i]]));
          end else all = 1'b0;
        end
      if (all) break;
      #4000;
    end
    foreach (tags[i])
      if (answered[i] == 0) begin
        tb_lib::error($sformatf("register %04x %s got no answer", address[i], write[i] ? "write" : "read"));
        reg_unanswered++;
      end
  endtask

  // every register of every port against what the testbench expects
  longint unit_rx_overflow[PORTS];
  longint unit_tx_discards[PORTS];

  task automatic unit_check_every_counter(input bit [PORTS-1:0] mask = '1);
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) begin
        bit write[$];
        int address[$];
        int unsigned data[$], result[$], expected[$];
        bit flagged[$];
        longint answered[$];
        string names[$];
        int offsets[$] = '{P_RX_FRAMES, P_RX_BYTES, P_RX_FCS_ERRORS, P_RX_RUNTS, P_RX_OVERSIZE, P_RX_OVERFLOW,
                           P_RX_NO_STAMP, P_RX_ERRORS, P_TX_FRAMES, P_TX_BYTES, P_TX_ONE_STEP, P_TX_NOT_EVENT,
                           P_TX_SATURATED, P_TX_PARITY, P_TX_DISCARDS, P_TX_OVERFLOW, P_RX_PARITY};
        names = '{"RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_OVERFLOW",
                  "RX_NO_STAMP", "RX_ERRORS", "TX_FRAMES", "TX_BYTES", "TX_ONE_STEP", "TX_NOT_EVENT",
                  "TX_SATURATED", "TX_PARITY", "TX_DISCARDS", "TX_OVERFLOW", "RX_PARITY"};
        expected = '{32'(counts[p].rx_frames), 32'(counts[p].rx_bytes), 32'(counts[p].rx_fcs_errors),
                     32'(counts[p].rx_runts), 32'(counts[p].rx_oversize), 32'(unit_rx_overflow[p]), 0,
                     32'(counts[p].rx_errors), 32'(counts[p].tx_frames), 32'(counts[p].tx_bytes),
                     32'(counts[p].tx_one_step), 32'(counts[p].tx_not_event), 32'(counts[p].tx_saturated), 0,
                     32'(unit_tx_discards[p]), 0, 0};
        foreach (offsets[i]) begin
          write.push_back(1'b0);
          address.push_back(port_reg(p, offsets[i]));
          data.push_back(0);
        end
        unit_requests(write, address, data, result, flagged, answered);
        foreach (offsets[i])
          if (flagged[i]) tb_lib::error($sformatf("port %0d %s answered with the error flag", p, names[i]));
          else if (result[i] != expected[i])
            tb_lib::error($sformatf("port %0d %s reads %0d, expected %0d", p, names[i], result[i], expected[i]));
      end
  endtask

  function automatic void unit_zero_counts(input int port);
    counts[port] = '{default: 0};
    unit_rx_overflow[port] = 0;
    unit_tx_discards[port] = 0;
  endfunction

  // STATISTICS
  // An up frame of one error variant, classified by the first rule that
  // applies: RX_ER, then size, then FCS.
  function automatic tb_frame unit_error_frame(input int port, input int variant);
    tb_frame frame;
    int length;
    case (variant)
      0: frame = tb_lib::bad_fcs_frame(port, random_size());
      1: frame = tb_lib::sized_frame(port, $urandom_range(24, 63), KIND_RUNT);
      2: begin
        frame = tb_lib::sized_frame(port, $urandom_range(24, 63), KIND_RUNT);
        frame.data[frame.data.size() - 1] ^= 8'h01;
      end
      3: frame = tb_lib::sized_frame(port, $urandom_range(MAX_FRAME + 1, MAX_FRAME + 40), KIND_OVERSIZE);
      4: begin
        frame = tb_lib::sized_frame(port, $urandom_range(MAX_FRAME + 1, MAX_FRAME + 40), KIND_OVERSIZE);
        frame.data[20] ^= 8'h80;
      end
      5, 6, 7, 8: begin
        length = (variant == 6) ? $urandom_range(24, 63) : random_size();
        frame = (variant == 6) ? tb_lib::runt_frame(port, length) : tb_lib::plain_frame(1'b0, port, length);
        if (variant == 7) frame.data[length - 3] ^= 8'h04;
        frame.error_at = (variant == 8) ? length - 2 : $urandom_range(14, length - 5);
        frame.kind = KIND_RX_ERROR;
      end
      default: begin
        frame = tb_lib::plain_frame(1'b0, port, random_size());
        frame.preamble_fault = $urandom_range(0, 6);
        frame.kind = KIND_PREAMBLE;
      end
    endcase
    return frame;
  endfunction

  localparam int ERROR_VARIANTS = 10;

  task automatic case_statistics();
    tb_frame pending[PORTS][$];
    tb_frame stream[$];
    int unsigned value, previous_frames;
    int reads, lost_full;
    int phase_errors[$];
    longint base_frames, base_bytes;
    bit busy;

    // ERRORS AMONG TRAFFIC
    for (int p = 0; p < PORTS; p++) begin
      for (int round = 0; round < 2; round++)
        for (int variant = 0; variant < ERROR_VARIANTS; variant++) pending[p].push_back(unit_error_frame(p, variant));
      for (int i = 0; i < 20; i++) pending[p].push_back(tb_lib::plain_frame(1'b0, p, random_size()));
      pending[p].shuffle();
    end
    fork
      feed_down(30, MIX_FULL, 0, '1);
      begin
        do begin
          busy = 1'b0;
          for (int p = 0; p < PORTS; p++)
            if (pending[p].size() != 0) begin
              busy = 1'b1;
              if (phy_queue[p].size() < 2) phy_queue[p].push_back(pending[p].pop_front());
            end
          #100000;
        end while (busy);
      end
    join
    drain(1000 * US);
    unit_check_every_counter();
    phase_errors.push_back(case_errors);

    // FULL RECEIVE BUFFERS
    // With the grant withheld, 16 frames of 2000 bytes on every port fill
    // the host's window of 4096 words and the eight buffers of 1024 words.
    // Error frames then still count as errors, and good frames as overflow.
    hn_host_control(3, 1);
    #(5 * US);
    for (int p = 0; p < PORTS; p++) begin
      allow_loss_port[p] = 1'b1;
      port_overflow_allowed[p] = 1'b1;
      case_lost_up[p] = 0;
      case_lost_up_bytes[p] = 0;
      for (int i = 0; i < 16; i++) pending[p].push_back(tb_lib::plain_frame(1'b0, p, MAX_FRAME));
      for (int variant = 0; variant < ERROR_VARIANTS; variant += 2) pending[p].push_back(unit_error_frame(p, variant));
      for (int i = 0; i < 3; i++) pending[p].push_back(tb_lib::plain_frame(1'b0, p, $urandom_range(MIN_FRAME, 300)));
    end
    do begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (pending[p].size() != 0 || phy_queue[p].size() != 0 || phy_busy[p]) busy = 1'b1;
        if (pending[p].size() != 0 && phy_queue[p].size() < 2) phy_queue[p].push_back(pending[p].pop_front());
      end
      #100000;
    end while (busy);
    #(5 * US);
    hn_host_control(3, 0);

    // One last frame per port, once the buffers have drained, so that every
    // lost frame is seen missing at the host with its size.
    begin
      int received;
      do begin
        received = hn_host_status(5);
        #(10 * US);
      end while (hn_host_status(5) != received);
    end
    for (int p = 0; p < PORTS; p++) phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, MIN_FRAME));
    drain(1000 * US);
    lost_full = unit_lost_total();
    for (int p = 0; p < PORTS; p++) begin
      allow_loss_port[p] = 1'b0;
      unit_rx_overflow[p] += case_lost_up[p];
      counts[p].rx_frames -= case_lost_up[p];
      counts[p].rx_bytes -= case_lost_up_bytes[p];
      if (case_lost_up[p] == 0) tb_lib::error($sformatf("port %0d lost no frame, its buffer never filled", p));
    end
    unit_check_every_counter();

    // READS AS THE COUNTERS MOVE
    // Each value must lie between the frames that had ended 1 us before the
    // request and those that had ended when the answer came, and RX_BYTES
    // must stay a whole number of 300-byte frames.
    phase_errors.push_back(case_errors);
    reg_read(port_reg(4, P_RX_FRAMES), value);
    base_frames = value;
    reg_read(port_reg(4, P_RX_BYTES), value);
    base_bytes = value;
    for (int i = 0; i < 40; i++) begin
      tb_frame frame = tb_lib::plain_frame(1'b0, 4, 300);
      frame.gap = 12;
      stream.push_back(frame);
      phy_queue[4].push_back(frame);
    end
    previous_frames = 32'(base_frames);
    while (phy_queue[4].size() != 0 || phy_busy[4]) begin
      longint sent;
      int low, high;
      bit flagged, bytes;
      sent = $time;
      low = 0;
      high = 0;
      bytes = reads % 2 == 1;
      reg_access(1'b0, port_reg(4, bytes ? P_RX_BYTES : P_RX_FRAMES), 0, value, flagged);
      foreach (stream[i]) if (stream[i].end_time != 0) begin
        if (stream[i].end_time < sent - 1 * US) low++;
        if (stream[i].end_time < $time) high++;
      end
      if (flagged) tb_lib::error("counter read answered with the error flag");
      else if (bytes) begin
        if ((value - 32'(base_bytes)) % 300 != 0 || (value - 32'(base_bytes)) / 300 < low ||
            (value - 32'(base_bytes)) / 300 > high)
          tb_lib::error($sformatf("RX_BYTES %0d in mid-count, %0d to %0d frames of 300 bytes after %0d", value, low,
                          high, base_bytes));
      end else begin
        if (value < previous_frames || value - 32'(base_frames) < low || value - 32'(base_frames) > high)
          tb_lib::error($sformatf("RX_FRAMES %0d in mid-count, expected %0d to %0d after %0d (last read %0d)", value,
                          low, high, base_frames, previous_frames));
        previous_frames = value;
      end
      reads++;
    end
    drain(200 * US);
    unit_check_every_counter();
    phase_errors.push_back(case_errors);

    // PORT RESET AGAINST INCREMENTS
    // Every port is reset while frames arrive and one record per port is sent
    // into the reset. The counters must read zero afterwards, and
    // TX_DISCARDS one. Up frames may be lost, and on each port the record
    // being read at the reset may arrive finished with zeros.
    allow_loss = 1'b1;
    tb_lib::loss_notes_clear();
    fork
      feed_up(0, MIX_RANDOM, 0, '1, 12);
      begin
        #(10 * US);
        for (int p = 0; p < PORTS; p++) up_zero_fill_left[p] = 1;
        reg_write(R_RESET, 32'hFF);
        traffic_stop = 1'b1;
      end
    join
    for (int p = 0; p < PORTS; p++) while (phy_queue[p].size() != 0 || phy_busy[p]) #(1 * US);
    #(5 * US);
    for (int p = 0; p < PORTS; p++) begin
      tb_frame frame = tb_lib::plain_frame(1'b1, p, 100);
      tb_lib::to_buffer(BUF_HOST_TX, frame.data, frame.data.size());
      void'(hn_host_send_frame(p, BUF_HOST_TX, 0, 0, 0));
    end
    #(20 * US);
    reg_write(R_RESET, 0);
    #(20 * US);
    drain(100 * US);
    allow_loss = 1'b0;
    traffic_stop = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      up_zero_fill_left[p] = 0;
      unit_zero_counts(p);
      unit_tx_discards[p] = 1;
      port_overflow_allowed[p] = 1'b0;
    end
    unit_check_every_counter();
    phase_errors.push_back(case_errors);
    case_detail = $sformatf(", %0d frames lost at full buffers, %0d reads in mid-count, %0d records finished with zeros at the reset, errors after each step %p",
                            lost_full, reads, sum(zero_filled_up), phase_errors);
  endtask

  function automatic int unit_lost_total();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += case_lost_up[p];
    return total;
  endfunction

  // MDIO AT THE PINS
  // Every frame on MDC and MDIO is decoded from the pins and compared with
  // the access that the case expects next. Clause 22 timing is checked as
  // well: MDC period at least 400 ns, high and low at least 160 ns, data
  // 10 ns before and after the rising edge.
  typedef struct {
    bit          write;
    int          phy;
    int          register;
    int unsigned data;
  } mdio_access_t;

  mdio_access_t mdio_expected[$];
  bit           mdio_checking;
  int           mdio_frames_seen;
  longint       mdc_rise_time, mdc_fall_time, mdio_change_time;
  int           mdio_ones_seen;
  int           mdio_bit = -1;
  logic [31:0]  mdio_frame_bits;

  always @(mdio) begin
    if (mdio_checking && mdc_rise_time > 0 && $time - mdc_rise_time < 10000)
      tb_lib::error($sformatf("MDIO changed %0d ps after the rising MDC edge", $time - mdc_rise_time));
    mdio_change_time = $time;
  end

  always @(negedge mdc) begin
    if (mdio_checking && $time - mdc_rise_time < 160000)
      tb_lib::error($sformatf("MDC high for %0d ps", $time - mdc_rise_time));
    mdc_fall_time = $time;
  end

  always @(posedge mdc) begin
    bit value = (mdio !== 1'b0);
    if (mdio_checking && mdc_rise_time > 0) begin
      if ($time - mdc_rise_time < 400000) tb_lib::error($sformatf("MDC period %0d ps", $time - mdc_rise_time));
      if (mdc_fall_time > mdc_rise_time && $time - mdc_fall_time < 160000)
        tb_lib::error($sformatf("MDC low for %0d ps", $time - mdc_fall_time));
      if ($time - mdio_change_time < 10000)
        tb_lib::error($sformatf("MDIO changed %0d ps before the rising MDC edge", $time - mdio_change_time));
    end
    mdc_rise_time = $time;
    if (mdio_bit < 0) begin
      if (value) mdio_ones_seen++;
      else begin
        if (mdio_ones_seen >= 32) begin
          mdio_bit = 1;
          mdio_frame_bits = '0;
        end else if (mdio_checking) tb_lib::error($sformatf("MDIO frame after a preamble of %0d ones", mdio_ones_seen));
        mdio_ones_seen = 0;
      end
    end else begin
      mdio_frame_bits[31 - mdio_bit] = value;
      mdio_bit++;
      if (mdio_bit == 32) begin
        mdio_bit = -1;
        mdio_ones_seen = 0;
        mdio_frame_check(mdio_frame_bits);
      end
    end
  end

  // ST, OP, PHYAD, REGAD, TA and data, 32 bits from the pins
  function automatic void mdio_frame_check(input logic [31:0] bits);
    mdio_access_t access;
    logic [1:0] operation = bits[29:28];
    int phy = int'(bits[27:23]);
    int register = int'(bits[22:18]);
    if (!mdio_checking) return;
    mdio_frames_seen++;
    if (bits[31:30] != 2'b01) tb_lib::error($sformatf("MDIO start %b", bits[31:30]));
    if (mdio_expected.size() == 0) begin
      tb_lib::error($sformatf("MDIO frame for PHY %0d register %0d that no access asked for", phy, register));
      return;
    end
    access = mdio_expected.pop_front();
    if (operation != (access.write ? 2'b01 : 2'b10) || phy != access.phy || register != access.register)
      tb_lib::error($sformatf("MDIO frame op %b PHY %0d register %0d, expected %s of PHY %0d register %0d", operation, phy,
                      register, access.write ? "a write" : "a read", access.phy, access.register));
    if (access.write) begin
      if (bits[17:16] != 2'b10) tb_lib::error($sformatf("MDIO write turnaround %b", bits[17:16]));
      if (bits[15:0] != access.data[15:0])
        tb_lib::error($sformatf("MDIO write data %04x at the pins, expected %04x", bits[15:0], access.data[15:0]));
    end else begin
      // The first turnaround bit is driven by nobody, so the pull-up shows.
      if (bits[17] != 1'b1) tb_lib::error("MDIO read turnaround: the first bit was driven low");
      if (bits[16] != (phy < PORTS ? 1'b0 : 1'b1)) tb_lib::error($sformatf("MDIO read turnaround %b", bits[17:16]));
      if (bits[15:0] != access.data[15:0])
        tb_lib::error($sformatf("MDIO read data %04x at the pins, expected %04x", bits[15:0], access.data[15:0]));
    end
  endfunction

  // MDIO, EVERY PHY ADDRESS
  // One write and one read for each of 16 PHY addresses, with traffic on
  // every port. PHYs 0 to 7 answer, the others leave the line pulled up.
  task automatic case_mdio_every(input int first);
    int accesses;
    mdio_expected.delete();
    mdio_frames_seen = 0;
    mdio_checking = 1'b1;
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        for (int phy = first; phy < first + 16; phy++) begin
          int register = (phy * 7 + 3) % 32;
          int unsigned value = 32'(16'((16'h5A00 ^ (phy * 16'h0111)) + register));
          int unsigned answer;
          int unsigned expected = (phy < PORTS) ? value : 32'h0000_FFFF;
          mdio_expected.push_back('{1'b1, phy, register, value});
          reg_write(R_MDIO + (phy << 5) + register, value);
          if (mdio_expected.size() != 0) tb_lib::error($sformatf("write to PHY %0d answered before its frame ended", phy));
          if (phy < PORTS && mdio_regs[phy][register] != value[15:0])
            tb_lib::error($sformatf("PHY %0d register %0d holds %04x after the write", phy, register, mdio_regs[phy][register]));
          mdio_expected.push_back('{1'b0, phy, register, expected});
          reg_read(R_MDIO + (phy << 5) + register, answer);
          if (mdio_expected.size() != 0) tb_lib::error($sformatf("read of PHY %0d answered before its frame ended", phy));
          if (answer != expected)
            tb_lib::error($sformatf("read of PHY %0d register %0d gave %08x, expected %08x", phy, register, answer, expected));
          accesses += 2;
        end
        traffic_stop = 1'b1;
      end
    join
    mdio_checking = 1'b0;
    drain(500 * US);
    if (mdio_frames_seen != accesses)
      tb_lib::error($sformatf("%0d MDIO frames at the pins for %0d accesses", mdio_frames_seen, accesses));
    expect_reg(R_REG_DROPS, 0, "REG_DROPS");
    check_counters();
    case_detail = $sformatf(", PHYs %0d to %0d, %0d frames checked at the pins", first, first + 15, mdio_frames_seen);
  endtask

  // TIME OF DAY HELPERS
  // b - a in 2^-32 ns, valid for differences below about two seconds
  function automatic longint unit_tod_difference(input longint a, input longint b);
    longint unsigned seconds_a, seconds_b;
    int unsigned ns_a, ns_b, fraction_a, fraction_b;
    tb_lib::tod_value(a, seconds_a, ns_a, fraction_a);
    tb_lib::tod_value(b, seconds_b, ns_b, fraction_b);
    return ((longint'(seconds_b) - longint'(seconds_a)) * 1_000_000_000 + longint'(ns_b) - longint'(ns_a)) *
           64'sd4294967296 + longint'(fraction_b) - longint'(fraction_a);
  endfunction

  // entries after from at which the time does not advance by 8 ns plus the rate
  function automatic void unit_tod_jumps(input longint from, input int rate, ref longint jumps[$]);
    longint increment = 64'sd8 * 64'sd4294967296 + longint'(rate);
    jumps.delete();
    if (from <= tod_count - TOD_DEPTH) from = tod_count - TOD_DEPTH + 1;
    for (longint e = from; e + 1 < tod_count; e++)
      if (unit_tod_difference(e, e + 1) != increment) jumps.push_back(e + 1);
  endfunction

  function automatic void unit_time_add(inout longint unsigned seconds, inout longint nanoseconds);
    while (nanoseconds < 0) begin
      nanoseconds += 1_000_000_000;
      seconds--;
    end
    while (nanoseconds >= 1_000_000_000) begin
      nanoseconds -= 1_000_000_000;
      seconds++;
    end
    seconds &= 64'hFFFF_FFFF_FFFF;
  endfunction

  // Writes TOD_CMD and finds the one edge at which the command took effect.
  // With a step, the time after it must be the time before plus 8 ns plus
  // TOD_RATE plus the step. With a load alone, the loaded time.
  task automatic unit_tod_command(input int command, input longint unsigned load_seconds,
                                  input int unsigned load_nanoseconds, input int step, input string what,
                                  output longint jump);
    longint mark = tod_count - 1;
    longint jumps[$];
    longint unsigned seconds, before_seconds, expect_seconds;
    int unsigned nanoseconds, fraction, before_nanoseconds, before_fraction, expect_fraction;
    longint expect_nanoseconds, fraction_sum;
    jump = -1;
    reg_write(R_TOD_CMD, command);
    #(3 * US);
    unit_tod_jumps(mark, unit_rate, jumps);
    if (command == 0) begin
      if (jumps.size() != 0) tb_lib::error($sformatf("%s: the time jumped", what));
      return;
    end
    // A load and a step in one write may show as the load and then the step.
    if (command == 3 && jumps.size() == 2) begin
      tb_lib::tod_value(jumps[0], seconds, nanoseconds, fraction);
      if (seconds != load_seconds || nanoseconds != load_nanoseconds)
        tb_lib::error($sformatf("%s: loaded %0d.%09d before the step, expected %0d.%09d", what, seconds, nanoseconds,
                        load_seconds, load_nanoseconds));
      jumps.pop_front();
      command = 2;
      unit_load_then_step++;
    end
    if (jumps.size() != 1) begin
      tb_lib::error($sformatf("%s: %0d jumps in the time of day, expected one", what, jumps.size()));
      return;
    end
    jump = jumps[0];
    tb_lib::tod_value(jump, seconds, nanoseconds, fraction);
    tb_lib::tod_value(jump - 1, before_seconds, before_nanoseconds, before_fraction);
    if (command[0]) begin
      expect_seconds = load_seconds;
      expect_nanoseconds = load_nanoseconds;
    end else begin
      fraction_sum = longint'(before_fraction) + longint'(unit_rate);
      expect_seconds = before_seconds;
      expect_nanoseconds = longint'(before_nanoseconds) + 8 + (fraction_sum >>> 32);
      expect_fraction = 32'(fraction_sum);
    end
    if (command[1]) expect_nanoseconds += step;
    unit_time_add(expect_seconds, expect_nanoseconds);
    if (seconds != expect_seconds || nanoseconds != expect_nanoseconds ||
        (!command[0] && fraction != expect_fraction))
      tb_lib::error($sformatf("%s: time %0d.%09d (fraction %08x) after %0d.%09d, expected %0d.%09d", what, seconds,
                      nanoseconds, fraction, before_seconds, before_nanoseconds, expect_seconds, expect_nanoseconds));
  endtask

  // TOD_RATE as last written
  int unit_rate;
  int unit_load_then_step;

  task automatic unit_set_rate(input int rate);
    reg_write(U_TOD_RATE, 32'(rate));
    unit_rate = rate;
    #(1 * US);
  endtask

  task automatic unit_tod_load(input longint unsigned seconds, input int unsigned nanoseconds, output longint jump);
    reg_write(R_TOD_SET_SEC_HI, 32'(seconds >> 32));
    reg_write(R_TOD_SET_SEC_LO, 32'(seconds));
    reg_write(R_TOD_SET_NS, nanoseconds);
    unit_tod_command(1, seconds, nanoseconds, 0, $sformatf("load of %0d.%09d", seconds, nanoseconds), jump);
  endtask

  // TIME OF DAY: LOAD, STEP, SNAPSHOT
  task automatic case_tod_set_step();
    longint jump;
    longint unsigned seconds;
    int unsigned value, nanoseconds, fraction, snapshot_seconds_low;
    int snapshots;
    bit stop_frames;

    unit_set_rate(0);
    reg_write(R_TOD_SET_SEC_HI, 32'h0000_ABCD);
    reg_write(R_TOD_SET_SEC_LO, 32'h1234_5678);
    reg_write(R_TOD_SET_NS, 999_999_000);
    expect_reg(R_TOD_SET_SEC_HI, 32'h0000_ABCD, "TOD_SET_SEC_HI");
    expect_reg(R_TOD_SET_SEC_LO, 32'h1234_5678, "TOD_SET_SEC_LO");
    expect_reg(R_TOD_SET_NS, 999_999_000, "TOD_SET_NS");

    // Sparse one-step frames see the steps; the model judges each from
    // the time of day at its SFD.
    fork
      begin
        int port = 0;
        while (!stop_frames) begin
          tb_frame frame = tb_lib::random_event_frame(1'b1, port, 1'b1);
          send_down(frame);
          port = (port + 1) % PORTS;
          #(3 * US);
        end
      end
      begin
        unit_tod_command(1, 64'h0000_ABCD_1234_5678, 999_999_000, 0, "load", jump);
        reg_write(U_TOD_STEP, 999_999_995);
        expect_reg(U_TOD_STEP, 999_999_995, "TOD_STEP");
        unit_tod_command(2, 0, 0, 999_999_995, "step of +999999995 ns", jump);
        reg_write(U_TOD_STEP, 32'(-1_500_000_003));
        unit_tod_command(2, 0, 0, -1_500_000_003, "step of -1500000003 ns", jump);
        reg_write(U_TOD_STEP, 32'(-5));
        unit_tod_command(2, 0, 0, -5, "step of -5 ns", jump);
        unit_tod_command(0, 0, 0, 0, "TOD_CMD of zero", jump);
        // load and step in one write: the load goes first
        reg_write(R_TOD_SET_SEC_HI, 32'h0000_0001);
        reg_write(R_TOD_SET_SEC_LO, 32'hFFFF_FFFF);
        reg_write(R_TOD_SET_NS, 999_999_999);
        reg_write(U_TOD_STEP, 1);
        unit_tod_command(3, 64'h0000_0001_FFFF_FFFF, 999_999_999, 1, "load and step", jump);
        stop_frames = 1'b1;
      end
    join
    drain(100 * US);
    reg_write(U_TOD_STEP, 0);

    // SNAPSHOT ACROSS A ROLLOVER
    // Reading TOD_NS takes seconds, nanoseconds and fraction from one
    // cycle. With a rate applied the fraction moves every cycle, so the
    // four values must match exactly one entry of the history.
    unit_set_rate(32'h0123_4567);
    unit_tod_load(64'h0000_0000_0000_0FFF, 999_990_000, jump);
    for (int i = 0; i < 12; i++) begin
      bit write[$];
      int address[$];
      int unsigned data[$], result[$];
      bit flagged[$];
      longint answered[$], first, last, found;
      longint sent = $time;
      write = '{0, 0, 0, 0};
      address = '{R_TOD_NS, U_TOD_SEC_HI, R_TOD_SEC_LO, U_TOD_FRAC};
      data = '{0, 0, 0, 0};
      unit_requests(write, address, data, result, flagged, answered);
      foreach (flagged[k]) if (flagged[k]) tb_lib::error("time-of-day read answered with the error flag");
      first = tb_lib::tod_find(sent);
      last = tb_lib::tod_find(answered[0]);
      found = -1;
      for (longint e = first; e >= 0 && e <= last; e++) begin
        tb_lib::tod_value(e, seconds, nanoseconds, fraction);
        if (seconds == {result[1][15:0], result[2]} && nanoseconds == result[0] && fraction == result[3]) found = e;
      end
      if (first < 0 || last < 0) tb_lib::error("time-of-day history does not cover the snapshot");
      else if (found < 0)
        tb_lib::error($sformatf("snapshot %0d.%09d fraction %08x is no time of day between request and answer",
                        {result[1][15:0], result[2]}, result[0], result[3]));
      snapshot_seconds_low = result[2];
      snapshots++;
    end
    // the snapshot stays until the next TOD_NS read
    #(3 * US);
    expect_reg(R_TOD_SEC_LO, snapshot_seconds_low, "TOD_SEC_LO read again");
    unit_set_rate(0);
    check_counters();
    case_detail = $sformatf(", %0d snapshots, the last at %0d.%09d, load and step in one write took %s", snapshots,
                            seconds, nanoseconds, unit_load_then_step != 0 ? "two edges" : "one edge");
  endtask

  // TIME OF DAY: RATE
  // The expected advance over N reference cycles is N * (8 ns + TOD_RATE
  // * 2^-32 ns) exactly. The drift against simulated time follows from that
  // and the reference period measured in the same cycles.
  task automatic case_tod_rate(input real ppb);
    int rate = int'(ppb * 8.0e-9 * 4294967296.0);
    longint first, previous, current, cycles, advance, expected;
    longint first_time, last_time;
    real period_ps, measured_ppb, expected_ppb;
    longint jumps[$];

    unit_set_rate(rate);
    expect_reg(U_TOD_RATE, 32'(rate), "TOD_RATE");
    #(5 * US);

    // The history keeps 16384 cycles, so the advance is summed over spans
    // of 100 us, each taken while it is still recorded.
    first = tod_count - 1;
    first_time = tod_start[first % TOD_DEPTH];
    previous = first;
    advance = 0;
    for (int i = 0; i < 10; i++) begin
      #(101 * US);
      current = tod_count - 1;
      unit_tod_jumps(previous, rate, jumps);
      if (jumps.size() != 0) tb_lib::error($sformatf("%0d cycles did not advance by 8 ns plus the rate", jumps.size()));
      advance += unit_tod_difference(previous, current);
      previous = current;
    end
    last_time = tod_start[previous % TOD_DEPTH];
    cycles = previous - first;
    expected = cycles * (64'sd8 * 64'sd4294967296 + longint'(rate));
    period_ps = real'(last_time - first_time) / real'(cycles);
    measured_ppb = (real'(advance) / 4294967296.0 * 1000.0 / real'(last_time - first_time) - 1.0) * 1.0e9;
    expected_ppb = ((8.0 + real'(rate) / 4294967296.0) * 1000.0 / period_ps - 1.0) * 1.0e9;
    if (advance != expected)
      tb_lib::error($sformatf("time advanced %0d units of 2^-32 ns in %0d cycles, expected %0d", advance, cycles, expected));
    if (measured_ppb - expected_ppb > 0.01 || expected_ppb - measured_ppb > 0.01)
      tb_lib::error($sformatf("drift %0.4f ppb, expected %0.4f ppb", measured_ppb, expected_ppb));
    unit_set_rate(0);
    case_detail = $sformatf(", TOD_RATE %0d, ref period %0.3f ps, drift %0.4f ppb measured, %0.4f ppb expected, over %0.3f ms",
                            rate, period_ps, measured_ppb, expected_ppb, real'(last_time - first_time) / 1.0e9);
  endtask

  // PPS
  // The edge of each second must sit the same fixed time after the first
  // cycle of the second in the time of day, within two reference cycles.
  longint unit_pps_edge_time[$];
  bit     unit_pps_edge_level[$];

  always @(pps) begin
    unit_pps_edge_time.push_back($time);
    unit_pps_edge_level.push_back(pps);
  end

  // edges of one level since a time
  function automatic int unit_pps_edges(input longint since, input bit level, output longint first);
    int count = 0;
    first = 0;
    foreach (unit_pps_edge_time[i])
      if (unit_pps_edge_time[i] > since && unit_pps_edge_level[i] == level) begin
        if (count == 0) first = unit_pps_edge_time[i];
        count++;
      end
    return count;
  endfunction

  // first entry after from with nanoseconds at or above a value, or seconds above
  function automatic longint unit_tod_first(input longint from, input longint unsigned seconds,
                                            input int unsigned nanoseconds);
    longint unsigned s;
    int unsigned n, f;
    for (longint e = from; e < tod_count; e++) begin
      tb_lib::tod_value(e, s, n, f);
      if (s > seconds || (s == seconds && n >= nanoseconds)) return e;
    end
    return -1;
  endfunction

  task automatic case_tod_pps();
    longint jump, entry, edge_time, since, offsets[$];
    int count;
    longint unsigned seconds = 64'h0000_0000_0000_0100;

    unit_set_rate(0);

    // rising edges at three rollovers
    for (int r = 0; r < 3; r++) begin
      since = $time;
      unit_tod_load(seconds + 7 * r, 999_999_000, jump);
      #(3 * US);
      entry = jump < 0 ? -1 : unit_tod_first(jump, seconds + 7 * r + 1, 0);
      count = unit_pps_edges(since, 1'b1, edge_time);
      if (entry < 0) tb_lib::error("no rollover after the load");
      else if (count != 1) tb_lib::error($sformatf("%0d rising PPS edges at rollover %0d", count, r));
      else offsets.push_back(edge_time - tod_start[entry % TOD_DEPTH]);
    end
    foreach (offsets[i]) begin
      if (offsets[i] < 0 || offsets[i] > 17000)
        tb_lib::error($sformatf("PPS rose %0d ps after the first cycle of the second", offsets[i]));
      if (offsets[i] != offsets[0]) tb_lib::error($sformatf("PPS edge moved from %0d to %0d ps", offsets[0], offsets[i]));
    end
    if (offsets.size() == 0) return;

    // falling edge where the nanoseconds reach 10^8
    since = $time;
    unit_tod_load(seconds + 30, 99_999_000, jump);
    #(3 * US);
    entry = jump < 0 ? -1 : unit_tod_first(jump, seconds + 30, 100_000_000);
    count = unit_pps_edges(since, 1'b0, edge_time);
    if (entry < 0 || count == 0) tb_lib::error("PPS did not fall at 100 ms");
    else if (edge_time - tod_start[entry % TOD_DEPTH] != offsets[0])
      tb_lib::error($sformatf("PPS fell %0d ps after the cycle that reached 100 ms, it rose %0d ps after the second",
                      edge_time - tod_start[entry % TOD_DEPTH], offsets[0]));

    // levels inside and outside the first 100 ms
    unit_tod_load(seconds + 40, 50_000_000, jump);
    #(1 * US);
    if (pps !== 1'b1) tb_lib::error("PPS low at 50 ms");
    unit_tod_load(seconds + 40, 500_000_000, jump);
    #(1 * US);
    if (pps !== 1'b0) tb_lib::error("PPS high at 500 ms");

    // a step into a new second raises PPS at the step
    unit_tod_load(seconds + 50, 999_000_000, jump);
    since = $time;
    reg_write(U_TOD_STEP, 1_500_000);
    unit_tod_command(2, 0, 0, 1_500_000, "step across a second", jump);
    count = unit_pps_edges(since, 1'b1, edge_time);
    if (jump < 0 || count != 1) tb_lib::error($sformatf("%0d rising PPS edges at a step into a new second", count));
    else if (edge_time - tod_start[jump % TOD_DEPTH] != offsets[0])
      tb_lib::error($sformatf("PPS rose %0d ps after a step into a new second, %0d ps after a rollover",
                      edge_time - tod_start[jump % TOD_DEPTH], offsets[0]));
    reg_write(U_TOD_STEP, 0);
    case_detail = $sformatf(", PPS edges %0d ps after the cycle of the second and of 100 ms", offsets[0]);
  endtask

  // REGISTER MAP
  task automatic case_regbus_map();
    int unsigned value, old_value, status;
    bit flagged;
    int read_only[$], unused[$];
    int unsigned patterns[$], retrains_before;
    longint deadline;

    reg_read(R_LINK_RETRAINS, retrains_before);

    // IDENTITY AND SCRATCH
    expect_reg(R_ID, 32'h484E4943, "ID");
    expect_reg(R_VERSION, 32'h00020002, "VERSION");
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'h5A5A_A5A5, 32'h8000_0001};
    foreach (patterns[i]) begin
      reg_write(R_SCRATCH, patterns[i]);
      expect_reg(R_SCRATCH, patterns[i], "SCRATCH");
    end

    // WRITES TO READ-ONLY REGISTERS
    read_only = '{R_ID, R_VERSION, R_STATUS, U_TOD_SEC_HI, R_TOD_SEC_LO, U_TOD_FRAC, R_LINK_BAD_BLOCKS,
                  R_LINK_RETRAINS, R_LINK_FRAMING, R_LINK_DISCARDS, U_LINK_LOST_WORDS, R_LINK_CREDIT_ERR,
                  R_REG_DROPS, R_REG_TIMEOUTS};
    for (int offset = P_RX_FRAMES; offset <= P_RX_ERRORS; offset++) read_only.push_back(port_reg(1, offset));
    for (int offset = P_TX_FRAMES; offset <= P_TX_PARITY; offset++) read_only.push_back(port_reg(6, offset));
    for (int offset = P_TX_DISCARDS; offset <= P_RX_PARITY; offset++) read_only.push_back(port_reg(7, offset));
    foreach (read_only[i]) begin
      int unsigned echo;
      reg_read(read_only[i], old_value);
      reg_access(1'b1, read_only[i], ~old_value, echo, flagged);
      if (flagged) tb_lib::error($sformatf("write to read-only %04x answered with the error flag", read_only[i]));
      reg_read(read_only[i], value);
      if (value != old_value) tb_lib::error($sformatf("write to read-only %04x changed it from %08x to %08x", read_only[i],
                                           old_value, value));
    end
    reg_access(1'b1, R_TOD_NS, 0, value, flagged);
    if (flagged) tb_lib::error("write to TOD_NS answered with the error flag");

    // UNUSED ADDRESSES
    unused = '{16'h0005, 16'h0007, 16'h000C, 16'h000F, 16'h0016, 16'h001F, 16'h0028, 16'h003F, 16'h0040,
               16'h00FF, 16'h0103, 16'h010F, 16'h0118, 16'h0126, 16'h0133, 16'h013F, 16'h02FF, 16'h0300,
               16'h03FF, 16'h0800, 16'h8000, 16'hFFFF};
    foreach (unused[i]) begin
      reg_access(1'b0, unused[i], 0, value, flagged);
      if (!flagged) tb_lib::error($sformatf("read of unused %04x answered without the error flag", unused[i]));
      reg_access(1'b1, unused[i], 32'h1234_5678, value, flagged);
      if (!flagged) tb_lib::error($sformatf("write to unused %04x answered without the error flag", unused[i]));
    end

    // TIME-OF-DAY SETTINGS READ BACK
    reg_write(R_TOD_SET_SEC_HI, 32'hFFFF_1234);
    reg_read(R_TOD_SET_SEC_HI, value);
    if (value[15:0] != 16'h1234) tb_lib::error($sformatf("TOD_SET_SEC_HI reads %08x", value));
    reg_write(R_TOD_SET_SEC_LO, 32'hDEAD_BEEF);
    expect_reg(R_TOD_SET_SEC_LO, 32'hDEAD_BEEF, "TOD_SET_SEC_LO");
    reg_write(R_TOD_SET_NS, 999_999_999);
    expect_reg(R_TOD_SET_NS, 999_999_999, "TOD_SET_NS");
    reg_write(U_TOD_STEP, 32'h8000_0001);
    expect_reg(U_TOD_STEP, 32'h8000_0001, "TOD_STEP");
    reg_write(U_TOD_STEP, 0);
    unit_set_rate(32'hFFFF_FFFF);
    expect_reg(U_TOD_RATE, 32'hFFFF_FFFF, "TOD_RATE");
    unit_set_rate(0);

    // STATUS
    reg_read(R_STATUS, status);
    if (status != 32'h00FF_FF66)
      tb_lib::error($sformatf("STATUS %08x, expected locked, far lock, no far pause, PLLs locked, clocks and ports up",
                      status));
    // The host's pause holds the answer until it clears, so the read
    // shows the pause.
    hn_host_control(4, 1);
    #(10 * US);
    begin
      int tag = hn_host_send_reg(0, R_STATUS, 0) & 255;
      reg_done[tag] = 1'b0;
      #(20 * US);
      if (reg_done[tag]) tb_lib::error("a register answer came up while the host asked for pause");
      hn_host_control(4, 0);
      deadline = $time + 100 * US;
      while (!reg_done[tag] && $time < deadline) #16000;
      if (!reg_done[tag]) tb_lib::error("STATUS read during pause got no answer");
      else if (!reg_answer_data[tag][3]) tb_lib::error($sformatf("STATUS %08x during the host's pause", reg_answer_data[tag]));
      reg_done[tag] = 1'b0;
    end

    // PORT CONTROL
    // Transmit enable low holds frames in the buffer until it is set again.
    reg_write(port_reg(2, P_CTRL), 32'h1);
    expect_reg(port_reg(2, P_CTRL), 32'h1, "port 2 PORT_CTRL");
    for (int i = 0; i < 2; i++) send_down(tb_lib::plain_frame(1'b1, 2, 200));
    #(20 * US);
    if (down_expected[2].size() != 2) tb_lib::error("port 2 sent with transmit enable low");
    reg_write(port_reg(2, P_CTRL), 32'h3);
    #(20 * US);
    if (down_expected[2].size() != 0) tb_lib::error("port 2 did not send after transmit enable was set");

    // INGRESS_CAL moves the stamps of port 1, EGRESS_CAL the corrections of port 5.
    reg_write(port_reg(1, P_INGRESS_CAL), 1000);
    expect_reg(port_reg(1, P_INGRESS_CAL), 1000, "port 1 INGRESS_CAL");
    ingress_cal[1] = 1000;
    reg_write(port_reg(5, P_EGRESS_CAL), 32'h0001_2345);
    expect_reg(port_reg(5, P_EGRESS_CAL), 32'h0001_2345, "port 5 EGRESS_CAL");
    egress_cal[5] = 32'h0001_2345;
    for (int i = 0; i < 4; i++) begin
      phy_queue[1].push_back(tb_lib::plain_frame(1'b0, 1, 100));
      send_down(tb_lib::random_event_frame(1'b1, 5, 1'b1));
    end
    drain(100 * US);
    reg_write(port_reg(1, P_INGRESS_CAL), 0);
    ingress_cal[1] = 0;
    reg_write(port_reg(5, P_EGRESS_CAL), 0);
    egress_cal[5] = 0;

    // PORT RESET
    // The port's ready bit falls, its receive statistics time out, its
    // transmit statistics read as zero, and its counters restart at zero.
    reg_write(R_RESET, 32'h10);
    expect_reg(R_RESET, 32'h10, "RESET");
    #(5 * US);
    reg_read(R_STATUS, status);
    if (status[16 + 4]) tb_lib::error("STATUS shows port 4 ready while it is in reset");
    reg_read(port_reg(4, P_TX_FRAMES), value);
    if (value != 0) tb_lib::error($sformatf("port 4 TX_FRAMES reads %0d in reset", value));
    reg_write(R_RESET, 0);
    #(10 * US);
    reg_read(R_STATUS, status);
    if (!status[16 + 4]) tb_lib::error("STATUS shows port 4 not ready after its reset");
    expect_reg(port_reg(4, P_CTRL), 32'h3, "port 4 PORT_CTRL after its reset");
    counts[4] = '{default: 0};

    // RESET PULSE RESTARTED
    // A second write of RESET[9] inside the pulse restarts it, so the time of
    // day is held at zero for longer than after a single write.
    begin
      int held[2];
      for (int k = 0; k < 2; k++) begin
        bit write[$];
        int address[$];
        int unsigned data[$], result[$];
        bit flags[$];
        longint answered[$];
        longint mark = tod_count - 1;
        longint unsigned s;
        int unsigned n, f;
        write = '{1'b1};
        address = '{R_RESET};
        data = '{32'h200};
        if (k == 1) begin
          write.push_back(1'b1);
          address.push_back(R_RESET);
          data.push_back(32'h200);
        end
        unit_requests(write, address, data, result, flags, answered);
        #(2 * US);
        held[k] = 0;
        for (longint e = mark; e < tod_count; e++) begin
          tb_lib::tod_value(e, s, n, f);
          if (s == 0 && n == 0) held[k]++;
        end
        expect_reg(R_RESET, 0, "RESET after the time-of-day reset");
      end
      if (held[0] == 0) tb_lib::error("RESET[9] did not reset the time of day");
      else if (held[1] <= held[0])
        tb_lib::error($sformatf("two RESET[9] writes held the time of day at zero for %0d cycles, one for %0d", held[1],
                        held[0]));
      case_detail = $sformatf(", time of day held %0d cycles by one reset write, %0d by two", held[0], held[1]);
    end

    expect_reg(R_REG_DROPS, 0, "REG_DROPS");
    expect_reg(R_LINK_RETRAINS, retrains_before, "LINK_RETRAINS");
    check_counters();
  endtask

  // LINK COUNTERS
  // One bad block in the middle of a 2000-byte record: the record is
  // discarded and its 126 words return through the host's count. Nothing
  // else may move.
  task automatic case_link_counters();
    int unsigned bad_blocks[2], discards[2], lost_words[2], retrains[2], framing[2], credit_errors[2];
    tb_frame frame;
    reg_read(R_LINK_BAD_BLOCKS, bad_blocks[0]);
    reg_read(R_LINK_DISCARDS, discards[0]);
    reg_read(U_LINK_LOST_WORDS, lost_words[0]);
    reg_read(R_LINK_RETRAINS, retrains[0]);
    reg_read(R_LINK_FRAMING, framing[0]);
    reg_read(R_LINK_CREDIT_ERR, credit_errors[0]);
    allow_loss = 1'b1;
    drain(20 * US);
    while (host_block_word != 0) #1000;
    frame = tb_lib::plain_frame(1'b1, 0, MAX_FRAME);
    send_down(frame);
    #(96 * 8000);
    hn_host_control(0, 1);
    #(30 * US);
    drain(50 * US);
    allow_loss = 1'b0;
    reg_read(R_LINK_BAD_BLOCKS, bad_blocks[1]);
    reg_read(R_LINK_DISCARDS, discards[1]);
    reg_read(U_LINK_LOST_WORDS, lost_words[1]);
    reg_read(R_LINK_RETRAINS, retrains[1]);
    reg_read(R_LINK_FRAMING, framing[1]);
    reg_read(R_LINK_CREDIT_ERR, credit_errors[1]);
    if (bad_blocks[1] - bad_blocks[0] != 1) tb_lib::error($sformatf("LINK_BAD_BLOCKS rose by %0d", bad_blocks[1] - bad_blocks[0]));
    if (discards[1] - discards[0] != 1) tb_lib::error($sformatf("LINK_DISCARDS rose by %0d", discards[1] - discards[0]));
    if (lost_words[1] - lost_words[0] != 126)
      tb_lib::error($sformatf("LINK_LOST_WORDS rose by %0d, expected 126", lost_words[1] - lost_words[0]));
    if (retrains[1] != retrains[0]) tb_lib::error("LINK_RETRAINS rose without a loss of lock");
    if (framing[1] != framing[0]) tb_lib::error("LINK_FRAMING rose without a framing error");
    if (credit_errors[1] != credit_errors[0]) tb_lib::error("LINK_CREDIT_ERR rose");
    expect_reg(R_REG_DROPS, 0, "REG_DROPS");
    check_counters();
    case_detail = $sformatf(", one corrupted block: bad blocks +%0d, discards +%0d, lost words +%0d, retrains +%0d",
                            bad_blocks[1] - bad_blocks[0], discards[1] - discards[0], lost_words[1] - lost_words[0],
                            retrains[1] - retrains[0]);
  endtask

  // REGISTER ORDER, LIMIT AND TIME-OUT
  task automatic case_regbus_order();
    bit write[$];
    int address[$];
    int unsigned data[$], result[$], expected[$];
    bit flagged[$];
    longint answered[$];
    int most_outstanding;
    bit watching;
    int unsigned timeouts[2], value, status;
    longint normal, timed_out;

    // TWENTY REQUESTS AT ONCE
    // MDIO accesses hold the requests behind them. Reads of SCRATCH show
    // the write before them, so the order of execution is visible.
    mdio_expected.delete();
    mdio_frames_seen = 0;
    mdio_checking = 1'b1;
    mdio_expected.push_back('{1'b0, 1, 5, mdio_regs[1][5]});
    mdio_expected.push_back('{1'b1, 2, 6, 32'h1357});
    mdio_expected.push_back('{1'b0, 2, 6, 32'h1357});
    write = '{0, 1, 0, 1, 0, 1, 0, 0, 0};
    address = '{R_MDIO + (1 << 5) + 5, R_SCRATCH, R_SCRATCH, R_SCRATCH, R_SCRATCH, R_MDIO + (2 << 5) + 6, R_ID,
                R_MDIO + (2 << 5) + 6, R_SCRATCH};
    data = '{0, 1, 0, 2, 0, 32'h1357, 0, 0, 0};
    expected = '{mdio_regs[1][5], 1, 1, 2, 2, 32'h1357, 32'h484E4943, 32'h1357, 2};
    for (int i = 0; i < 11; i++) begin
      write.push_back(i % 2 == 0);
      address.push_back(R_SCRATCH);
      data.push_back(100 + i / 2);
      expected.push_back(100 + i / 2);
    end
    reg_read(R_REG_DROPS, value);
    watching = 1'b1;
    fork
      begin
        unit_requests(write, address, data, result, flagged, answered);
        watching = 1'b0;
      end
      while (watching) begin
        if (hn_host_status(7) > most_outstanding) most_outstanding = hn_host_status(7);
        #8000;
      end
    join
    mdio_checking = 1'b0;
    foreach (address[i]) begin
      if (flagged[i]) tb_lib::error($sformatf("request %0d answered with the error flag", i));
      else if (result[i] != expected[i])
        tb_lib::error($sformatf("request %0d (%04x) answered %08x, expected %08x", i, address[i], result[i], expected[i]));
      if (i > 0 && answered[i] < answered[i - 1])
        tb_lib::error($sformatf("request %0d answered before request %0d", i, i - 1));
    end
    if (mdio_expected.size() != 0 || mdio_frames_seen != 3)
      tb_lib::error($sformatf("%0d MDIO frames at the pins, %0d expected frames left", mdio_frames_seen, mdio_expected.size()));
    if (most_outstanding != REG_CREDIT)
      tb_lib::error($sformatf("at most %0d requests outstanding, the credit is %0d", most_outstanding, REG_CREDIT));
    expect_reg(R_REG_DROPS, value, "REG_DROPS");

    // STOPPED RECEIVE CLOCK
    // The read ends with the error flag after 4096 core cycles, and the read
    // queued behind it waits for it.
    reg_read(R_REG_TIMEOUTS, timeouts[0]);
    begin
      longint sent = $time;
      reg_read(port_reg(3, P_RX_FRAMES), value);
      normal = $time - sent;
    end
    phy_stop[3] = 1'b1;
    #(5 * US);
    write = '{0, 0};
    address = '{port_reg(3, P_RX_FRAMES), R_ID};
    data = '{0, 0};
    begin
      longint sent = $time;
      unit_requests(write, address, data, result, flagged, answered);
      timed_out = answered[0] - sent;
    end
    if (!flagged[0]) tb_lib::error("read of a stopped receive domain answered without the error flag");
    if (timed_out - normal < U_TIMEOUT_PS - 1 * US || timed_out - normal > U_TIMEOUT_PS + 3 * US)
      tb_lib::error($sformatf("read of a stopped domain took %0d ns, a normal read %0d ns, the time-out is %0d ns",
                      timed_out / 1000, normal / 1000, U_TIMEOUT_PS / 1000));
    if (flagged[1] || result[1] != 32'h484E4943 || answered[1] < answered[0])
      tb_lib::error("the read behind the timed-out read was not answered after it");
    reg_read(port_reg(3, P_TX_FRAMES), value);
    if (value != counts[3].tx_frames) tb_lib::error($sformatf("port 3 TX_FRAMES %0d with its receive clock stopped", value));
    reg_read(R_STATUS, status);
    if (status[8 + 3]) tb_lib::error("STATUS shows the stopped receive clock running");
    phy_stop[3] = 1'b0;
    #(10 * US);
    expect_reg(port_reg(3, P_RX_FRAMES), 32'(counts[3].rx_frames), "port 3 RX_FRAMES after its clock returned");

    // PORT IN RESET
    reg_write(R_RESET, 32'h20);
    #(5 * US);
    write = '{0, 0};
    address = '{port_reg(5, P_RX_BYTES), port_reg(5, P_TX_FRAMES)};
    data = '{0, 0};
    begin
      longint sent = $time;
      unit_requests(write, address, data, result, flagged, answered);
      timed_out = answered[0] - sent;
    end
    if (!flagged[0]) tb_lib::error("read of receive statistics in reset answered without the error flag");
    if (timed_out - normal < U_TIMEOUT_PS - 1 * US || timed_out - normal > U_TIMEOUT_PS + 3 * US)
      tb_lib::error($sformatf("read of a port in reset took %0d ns, a normal read %0d ns", timed_out / 1000, normal / 1000));
    if (flagged[1] || result[1] != 0) tb_lib::error($sformatf("port 5 TX_FRAMES in reset answered %0d, flag %0d", result[1],
                                                       flagged[1]));
    reg_write(R_RESET, 0);
    #(10 * US);
    counts[5] = '{default: 0};
    reg_read(R_REG_TIMEOUTS, timeouts[1]);
    if (timeouts[1] - timeouts[0] != 2) tb_lib::error($sformatf("REG_TIMEOUTS rose by %0d for two time-outs",
                                                        timeouts[1] - timeouts[0]));
    run_traffic(4, MIX_RANDOM, 0, 1'b1, 1'b1);
    drain(200 * US);
    check_counters();
    case_detail = $sformatf(", %0d requests outstanding at most, time-out %0.1f us beyond a normal read of %0.1f us",
                            most_outstanding, real'(timed_out - normal) / 1.0e6, real'(normal) / 1.0e6);
  endtask

  // ONE-STEP FORMS
  // Every event message in every form at its shortest length, back to back
  // over all ports, IPv4 with IHL 5 and 15 and with a zero UDP checksum.
  task automatic case_ptp_forms();
    tb_frame frame;
    int total, port, zeros;
    for (int round = 0; round < 2; round++)
      for (int encap = 0; encap < 3; encap++)
        for (int vlans = 0; vlans < 3; vlans++)
          for (int message_type = 0; message_type < 4; message_type++)
            for (int ihl = 5; ihl <= ((encap == ENCAP_IPV4) ? 15 : 5); ihl += 10)
              for (int zero = 0; zero <= ((encap == ENCAP_IPV4) ? 1 : 0); zero++) begin
                unit_wait_host_queue(48);
                frame = tb_lib::ptp_frame(1'b1, port, encap, vlans, message_type, ihl, 0, zero == 1,
                                  longint'({$urandom, $urandom}) >>> 24);
                frame.one_step = 1'b1;
                frame.expect_rewrite = REWRITE_EVENT;
                send_down(frame);
                port = (port + 1) % PORTS;
                zeros += zero;
                total++;
              end
    drain(1000 * US);
    check_counters();
    case_detail = $sformatf(", %0d frames, %0d with a zero IPv4 UDP checksum", total, zeros);
  endtask

  // FRAMES THAT MUST LEAVE UNCHANGED
  task automatic case_ptp_untouched();
    tb_frame frame;
    int total, offset, not_event;
    int unsigned value;

    // event messages without the flag
    for (int encap = 0; encap < 3; encap++)
      for (int vlans = 0; vlans < 3; vlans++)
        for (int message_type = 0; message_type < 4; message_type++) begin
          unit_wait_host_queue(48);
          frame = tb_lib::ptp_frame(1'b1, total % PORTS, encap, vlans, message_type, 5, 0, 1'b0,
                            longint'({$urandom, $urandom}) >>> 24);
          frame.one_step = 1'b0;
          unit_send(frame, 1'b0, $urandom, $urandom_range(0, 999_999_999));
          total++;
        end

    // flagged frames that match no event form
    for (int i = 0; i < 24; i++) begin
      int encap = i % 3, vlans = (i / 3) % 3;
      unit_wait_host_queue(48);
      frame = tb_lib::ptp_frame(1'b1, i % PORTS, encap, vlans, 0, 5, 0, 1'b0, 64'h1000);
      offset = 12 + 4 * vlans + 2;
      case (i / 9)
        0: frame.data[offset + ((encap == ENCAP_L2) ? 0 : (encap == ENCAP_IPV4) ? 28 : 48)] = 8'h08; // Follow_Up
        1: if (encap == ENCAP_L2) frame.data[offset - 1] = 8'hF8;                                     // EtherType
           else frame.data[offset + ((encap == ENCAP_IPV4) ? 23 : 43)] = 8'h40;                        // port 320
        default: if (encap == ENCAP_IPV4) frame.data[offset + 6] = 8'h20;                            // MF
                 else if (encap == ENCAP_IPV6) frame.data[offset + 6] = 8'd6;                         // TCP
                 else frame.data[offset] = 8'h0C;                                                     // Announce
      endcase
      frame.one_step = 1'b1;
      frame.expect_rewrite = REWRITE_NOT_EVENT;
      send_down(frame);
      not_event++;
      total++;
    end

    // flagged event messages on a port whose one-step enable is clear
    drain(500 * US);
    reg_write(port_reg(6, P_CTRL), 32'h2);
    for (int i = 0; i < 12; i++) begin
      frame = tb_lib::random_event_frame(1'b1, 6, 1'b1);
      frame.one_step = 1'b0;
      unit_send(frame, 1'b1, $urandom, $urandom_range(0, 999_999_999));
      total++;
    end
    drain(500 * US);
    reg_write(port_reg(6, P_CTRL), 32'h3);
    // With one-step off the flag is dropped, so TX_NOT_EVENT must not count these.
    reg_read(port_reg(6, P_TX_NOT_EVENT), value);
    if (value != counts[6].tx_not_event)
      tb_lib::error($sformatf("port 6 TX_NOT_EVENT rose by %0d over 12 flagged frames with one-step off",
                      value - counts[6].tx_not_event));
    case_detail = $sformatf(", %0d frames, %0d flagged but no event, port 6 TX_NOT_EVENT +%0d after 12 flagged frames with one-step off",
                            total, not_event, value - counts[6].tx_not_event);
    check_counters();
  endtask

  // SATURATION
  // Seconds differences of -3 to +3 and corrections next to both ends of
  // the signed 64-bit range, every form. The time of day is kept clear of a
  // rollover, so the difference is the one chosen at queueing.
  task automatic case_ptp_saturation();
    tb_frame frame;
    longint jump;
    longint unsigned now_seconds;
    int unsigned now_ns;
    int total;
    longint corrections[5] = '{64'h0000_0000_0001_0000, 64'h7FFF_FFFF_FFF0_0000, 64'h8000_0000_0010_0000,
                               64'h7FFF_FF00_0000_0000, 64'hFFFF_FFFF_FFFF_0000};
    unit_tod_load(64'h0000_0000_1234_5678, 200_000_000, jump);
    for (int i = 0; i < 5; i++) seconds_difference_seen[i] = 0;
    for (int difference = -3; difference <= 3; difference++)
      for (int c = 0; c < 5; c++)
        for (int encap = 0; encap < 3; encap++) begin
          int unsigned ref_ns;
          unit_wait_host_queue(48);
          frame = tb_lib::ptp_frame(1'b1, total % PORTS, encap, $urandom_range(0, 2), $urandom_range(0, 3), 5, 0, 1'b0,
                            corrections[c]);
          frame.one_step = 1'b1;
          frame.expect_rewrite = REWRITE_EVENT;
          tb_lib::tod_now(now_seconds, now_ns);
          // near the ends of the range a difference of 1 ms decides the overflow
          if (c == 1) ref_ns = now_ns - 1_000_000;
          else if (c == 2) ref_ns = now_ns + 1_000_000;
          else ref_ns = $urandom_range(0, 999_999_999);
          unit_send(frame, 1'b1, 32'(now_seconds) - difference, ref_ns);
          total++;
        end
    drain(1000 * US);
    for (int i = 0; i < 5; i++)
      if (seconds_difference_seen[i] == 0) tb_lib::error($sformatf("no frame left with a seconds difference of %0d", i - 2));
    check_counters();
    case_detail = $sformatf(", %0d frames, %0d saturated", total, unit_saturated_total());
  endtask

  function automatic longint unit_saturated_total();
    longint total = 0;
    for (int p = 0; p < PORTS; p++) total += counts[p].tx_saturated;
    return total;
  endfunction

  // SECONDS ROLLOVER
  // Port 0 sends 64-byte Sync frames back to back, so their SFDs leave
  // every 84 reference cycles. A step then moves the rollover of second S
  // into the cycle of a chosen future SFD or the one after it, that is, into
  // the first 16 ns of the second at the pins. Even tags carry T_ref in
  // second S - 1 and odd tags in S + 2, so the true differences there are
  // +2 and -1: the first saturates and the second is exact.
  localparam longint unsigned ROLLOVER_SECOND = 64'h0000_0000_3000_0000;

  task automatic case_ptp_rollover();
    longint jump;
    bit stop_stream;
    int targets_hit;
    int target_parity[4] = '{0, 1, 0, 1};
    int target_offset[4] = '{0, 8, 8, 0};

    unit_set_rate(0);
    unit_tod_load(ROLLOVER_SECOND, 100_000_000, jump);
    for (int i = 0; i < 5; i++) begin
      seconds_difference_seen[i] = 0;
      rollover_window_seen[i] = 0;
    end
    fork
      while (!stop_stream) begin
        if (down_expected[0].size() < 12) begin
          tb_frame frame = tb_lib::ptp_frame(1'b1, 0, ENCAP_L2, 0, 0, 5, 0, 1'b0, 64'h0000_0000_0001_0000);
          frame.one_step = 1'b1;
          frame.expect_rewrite = REWRITE_EVENT;
          unit_send(frame, 1'b1, 32'(frame.tag % 2 == 0 ? ROLLOVER_SECOND - 1 : ROLLOVER_SECOND + 2),
                    $urandom_range(0, 999_999_999));
        end else #(100 * 1000);
      end
      begin
        longint spacing, first_sfd, last_sfd, target_time, cycles, latest, step;
        int first_tag, last_tag, target_tag;
        longint unsigned seconds;
        int unsigned nanoseconds, fraction;
        longint predicted;
        #(20 * US);
        first_sfd = unit_last_sfd(0);
        first_tag = last_down_tag[0];
        #(10 * US);
        last_sfd = unit_last_sfd(0);
        last_tag = last_down_tag[0];
        spacing = (last_tag > first_tag) ? (last_sfd - first_sfd) / (last_tag - first_tag) : 0;
        if (spacing != 84 * 8000 || (last_sfd - first_sfd) != spacing * (last_tag - first_tag))
          tb_lib::error($sformatf("SFDs of port 0 are %0d ps apart on average, not back to back", spacing));
        else
          for (int t = 0; t < 4; t++) begin
            last_sfd = unit_last_sfd(0);
            last_tag = last_down_tag[0];
            target_tag = last_tag + int'(($time + 25 * US - last_sfd) / spacing);
            if (target_tag % 2 != target_parity[t]) target_tag++;
            target_time = last_sfd + longint'(target_tag - last_tag) * spacing;

            // time of day that the PHY's check will look up for that SFD
            latest = tod_count - 1;
            if (tod_start[(latest % TOD_DEPTH)] - tod_start[((latest - 1) % TOD_DEPTH)] != 8000)
              tb_lib::error("reference period is not 8000 ps");
            cycles = (target_time - 1000 - tod_start[latest % TOD_DEPTH]) / 8000;
            tb_lib::tod_value(latest, seconds, nanoseconds, fraction);
            predicted = longint'(nanoseconds) + 8 * cycles;
            step = (longint'(ROLLOVER_SECOND + 1) - longint'(seconds)) * 1_000_000_000 +
                   target_offset[t] - predicted;
            reg_write(U_TOD_STEP, 32'(step));
            reg_write(R_TOD_CMD, 2);
            if ($time > target_time - 2 * US) tb_lib::error("the step was applied too close to its target");
            while ($time < target_time + 5 * US) #(1 * US);
            begin
              longint entry = tb_lib::tod_find(target_time - 1000);
              tb_lib::tod_value(entry, seconds, nanoseconds, fraction);
              if (seconds != ROLLOVER_SECOND + 1 || nanoseconds != target_offset[t])
                tb_lib::error($sformatf("time of day %0d.%09d at the planned SFD of tag %0d, planned %0d.%09d", seconds,
                                nanoseconds, target_tag, ROLLOVER_SECOND + 1, target_offset[t]));
              else targets_hit++;
            end
          end
        stop_stream = 1'b1;
      end
    join
    drain(200 * US);
    reg_write(U_TOD_STEP, 0);
    if (rollover_window_seen[4] == 0)
      tb_lib::error("no frame with a true seconds difference of +2 left in the first 16 ns of a second");
    if (rollover_window_seen[1] == 0)
      tb_lib::error("no frame with a true seconds difference of -1 left in the first 16 ns of a second");
    check_counters();
    case_detail = $sformatf(", %0d of 4 planned SFDs in the window, differences +2 %0d and -1 %0d there", targets_hit,
                            rollover_window_seen[4], rollover_window_seen[1]);
  endtask

  // ONE-STEP UNDER RATE ADJUST
  // Sync and Delay_Req frames of every form, most at their shortest length,
  // keep all ports busy while TOD_RATE is +100 ppm and then -100 ppm, and
  // under each rate the time of day is stepped and loaded three times each.
  // The leaves lag the counter by two cycles, which at 100 ppm moves the
  // egress time by 210 units of 2^-16 ns, so every correction is checked
  // against the egress leaf as the specification defines it. Between
  // commands each counter cycle must advance by 8 ns plus the rate.
  localparam int RATE_100_PPM = 3_435_974;   // 100 ppm of 8 ns in 2^-32 ns

  task automatic case_ptp_rate_adjust();
    int rates[2] = '{RATE_100_PPM, -RATE_100_PPM};
    int steps[3] = '{1_000_003, -2_500_001, 123_456_789};
    int loads[3] = '{300_000_017, -200_000_011, 999};
    int sent[3][2];
    longint commands[$];
    longint jump, checked_from;
    int total, straddled;
    longint saturated_before = unit_saturated_total();
    bit stop_frames;

    egress_mux_entries.delete();
    egress_mux_note = 1'b1;
    fork
      begin
        int port = 0;
        while (!stop_frames) begin
          if (hn_host_status(8) < 48) begin
            int encap = $urandom_range(0, 2);
            int message_type = $urandom_range(0, 1);
            int vlans = $urandom_range(0, 2);
            int ihl = (encap == ENCAP_IPV4 && $urandom_range(0, 3) == 0) ? $urandom_range(6, 15) : 5;
            int length = 0;
            tb_frame frame;
            if ($urandom_range(0, 3) == 0)
              length = $urandom_range(tb_lib::ptp_min_length(encap, vlans, ihl, message_type), 200);
            frame = tb_lib::ptp_frame(1'b1, port, encap, vlans, message_type, ihl, length, 1'b0,
                                      longint'({$urandom, $urandom}) >>> 24);
            frame.one_step = 1'b1;
            frame.expect_rewrite = REWRITE_EVENT;
            send_down(frame);
            sent[encap][message_type]++;
            total++;
            port = (port + 1) % PORTS;
          end else #(100 * 1000);
        end
      end
      begin
        #(5 * US);
        for (int r = 0; r < 2; r++) begin
          unit_set_rate(rates[r]);
          checked_from = tod_count - 1;
          for (int c = 0; c < 6; c++) begin
            #(2 * US);
            unit_rate_check(checked_from);
            if (c % 2 == 0) begin
              reg_write(U_TOD_STEP, 32'(steps[c / 2]));
              unit_tod_command(2, 0, 0, steps[c / 2], $sformatf("step of %0d ns at rate %0d", steps[c / 2], rates[r]),
                               jump);
            end else begin
              longint unsigned seconds;
              int unsigned nanoseconds;
              longint target;
              tb_lib::tod_now(seconds, nanoseconds);
              target = longint'(nanoseconds) + loads[c / 2];
              unit_time_add(seconds, target);
              unit_tod_load(seconds, 32'(target), jump);
            end
            if (jump >= 0) commands.push_back(jump);
            checked_from = tod_count - 1;
          end
          #(5 * US);
          unit_rate_check(checked_from);
        end
        stop_frames = 1'b1;
      end
    join
    drain(500 * US);
    egress_mux_note = 1'b0;
    reg_write(U_TOD_STEP, 0);
    unit_set_rate(0);

    for (int encap = 0; encap < 3; encap++)
      for (int message_type = 0; message_type < 2; message_type++)
        if (sent[encap][message_type] == 0)
          tb_lib::error($sformatf("no %s frame of form %0d was sent", message_type == 0 ? "Sync" : "Delay_Req", encap));
    if (egress_mux_entries.size() != total)
      tb_lib::error($sformatf("%0d one-step frames checked of %0d sent", egress_mux_entries.size(), total));

    // SFD in the mux before a command reached the leaf, and on the pins after it
    foreach (egress_mux_entries[i])
      foreach (commands[k])
        if (egress_mux_entries[i] >= commands[k] - 2 && egress_mux_entries[i] <= commands[k] + 1) straddled++;
    check_counters();
    case_detail = $sformatf(", %0d frames (Layer 2 %0d, IPv4 %0d, IPv6 %0d) at +-%0d units of TOD_RATE, %0d commands, %0d frames between a command's edge and its leaf, %0d saturated",
                            total, sent[0][0] + sent[0][1], sent[1][0] + sent[1][1], sent[2][0] + sent[2][1],
                            RATE_100_PPM, commands.size(), straddled, unit_saturated_total() - saturated_before);
  endtask

  // every counter cycle since from advanced by 8 ns plus TOD_RATE
  function automatic void unit_rate_check(input longint from);
    longint jumps[$];
    if (from <= tod_count - TOD_DEPTH) tb_lib::error("time-of-day history no longer holds the span to check");
    unit_tod_jumps(from, unit_rate, jumps);
    if (jumps.size() != 0)
      tb_lib::error($sformatf("%0d cycles did not advance by 8 ns plus TOD_RATE %0d, the first at %0t", jumps.size(),
                      unit_rate, tod_start[jumps[0] % TOD_DEPTH]));
  endfunction

  function automatic longint unit_last_sfd(input int port);
    return last_down_sfd[port];
  endfunction
