  // Each case runs in a process of its own, so that Verilator compiles it
  // as a function of its own. Inlined into one function, the cases took
  // the C++ compiler well over half an hour.
  task automatic reset_cases(input string name, output bit found);
    found = 1'b1;
    case (name)
      "reset_receive_clocks": begin fork case_reset_receive_clocks(); join_none wait fork; end
      "reset_port_register":  begin fork case_reset_port_register(); join_none wait fork; end
      "reset_reference":      begin fork case_reset_reference(); join_none wait fork; end
      "reset_core":           begin fork case_reset_core(); join_none wait fork; end
      "reset_reference_calibrated": begin fork case_reset_reference_calibrated(); join_none wait fork; end
      "reset_link_receive":   begin fork case_reset_link_receive(); join_none wait fork; end
      "reset_link_transmit":  begin fork case_reset_link_transmit(); join_none wait fork; end
      "reset_time_of_day":    begin fork case_reset_time_of_day(); join_none wait fork; end
      "reset_time_of_day_calibrated": begin fork case_reset_time_of_day_calibrated(); join_none wait fork; end
      "cable_pull_each_port": begin fork case_cable_pull_each(); join_none wait fork; end
      "link_drop_up":         begin fork link_event(DROP_UP); join_none wait fork; end
      "bad_blocks_credit":    begin fork case_bad_blocks_credit(); join_none wait fork; end
      "bad_blocks_down":      begin fork case_bad_blocks_down(); join_none wait fork; end
      "resync_while_aligned": begin fork case_resync_while_aligned(); join_none wait fork; end
      "parity_transmit":      begin fork case_parity_transmit(); join_none wait fork; end
      "parity_receive":       begin fork case_parity_receive(); join_none wait fork; end
      "parity_receive_data":  begin fork case_parity_receive_data(); join_none wait fork; end
      default: found = 1'b0;
    endcase
  endtask

  // DOMAIN RESETS
  // A domain's reset is asserted alone by forcing the three flops of its
  // reset synchronizer high. On release the flops keep that value and shift
  // it out on the domain's own clock, so the reset ends exactly as it would
  // after the system reset. The link transmit domain has no synchronizer of
  // its own: its start-up sequence runs again when PLL B loses lock, so the
  // synchronized lock is forced low instead.
  bit force_receive_reset[PORTS];
  bit force_reference_reset;
  bit force_core_reset;
  bit force_transmit_unlock;

  for (genvar p = 0; p < PORTS; p++) begin : receive_reset_force
    always @(force_receive_reset[p])
      if (force_receive_reset[p]) force dut.port[p].rx_reset.stage = '1;
      else release dut.port[p].rx_reset.stage;
  end

  always @(force_reference_reset)
    if (force_reference_reset) force dut.u_clock_reset.ref_reset.stage = '1;
    else release dut.u_clock_reset.ref_reset.stage;

  always @(force_core_reset)
    if (force_core_reset) force dut.u_clock_reset.core_reset.stage = '1;
    else release dut.u_clock_reset.core_reset.stage;

  always @(force_transmit_unlock)
    if (force_transmit_unlock) force dut.u_link_clocks.tx_lock_synced = 1'b0;
    else release dut.u_link_clocks.tx_lock_synced;

  // rises of ready on the read side of each receive buffer
  int rx_read_rises[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : read_ready
    always @(posedge dut.rx_rd_ready[p]) rx_read_rises[p]++;
  end

  // last rise of ready on the receive write side, and the adapter's receiver
  // leaving lock, for the windows of the reset and link cases
  longint rx_write_ready_time[PORTS];
  longint rx_release_time[PORTS];
  int     adapter_lock_losses;
  longint adapter_lock_lost_time;

  for (genvar p = 0; p < PORTS; p++) begin : ready_time
    always @(posedge dut.port[p].rx_wr_ready) rx_write_ready_time[p] = $time;
    always @(negedge dut.rx_rst[p]) rx_release_time[p] = $time;
  end

  always @(negedge dut.rx_state[1]) begin
    adapter_lock_losses++;
    adapter_lock_lost_time = $time;
  end

  // the adapter's receiver entering reset and locking again
  longint link_receive_reset_time;
  longint adapter_lock_time;

  always @(posedge dut.rst_link_rx) link_receive_reset_time = $time;
  always @(posedge dut.rx_state[1]) adapter_lock_time = $time;

  // PIN-TO-STAMP DELAY
  // Bank 0 of a port holds the delays measured before the event, bank 1
  // those after it. The delay may differ by one 8 ns cycle, no more.
  task automatic stamp_begin();
    tb_lib::stamp_delay_clear(0);
    tb_lib::stamp_delay_clear(1);
    for (int p = 0; p < PORTS; p++) stamp_bank[p] = 0;
  endtask

  function automatic void stamp_compare(input int port, input string event_name);
    longint low, high;
    if (stamp_delay_count[0][port] == 0 || stamp_delay_count[1][port] == 0) begin
      tb_lib::error($sformatf("port %0d: no pin-to-stamp delay measured %s the %s", port,
                      stamp_delay_count[0][port] == 0 ? "before" : "after", event_name));
      return;
    end
    low = stamp_delay_min[0][port] < stamp_delay_min[1][port] ? stamp_delay_min[0][port] : stamp_delay_min[1][port];
    high = stamp_delay_max[0][port] > stamp_delay_max[1][port] ? stamp_delay_max[0][port] : stamp_delay_max[1][port];
    if (high - low > 8)
      tb_lib::error($sformatf("port %0d: pin-to-stamp delay %0d to %0d ns before the %s, %0d to %0d ns after", port,
                      stamp_delay_min[0][port], stamp_delay_max[0][port], event_name,
                      stamp_delay_min[1][port], stamp_delay_max[1][port]));
  endfunction

  function automatic string stamp_span();
    longint low = 64'sh7FFF_FFFF_FFFF_FFFF, high = -64'sh7FFF_FFFF_FFFF_FFFF;
    for (int b = 0; b < 2; b++)
      for (int p = 0; p < PORTS; p++)
        if (stamp_delay_count[b][p] != 0) begin
          if (stamp_delay_min[b][p] < low) low = stamp_delay_min[b][p];
          if (stamp_delay_max[b][p] > high) high = stamp_delay_max[b][p];
        end
    return $sformatf(", pin-to-stamp %0d to %0d ns", low, high);
  endfunction

  // COUNTER HELPERS
  task automatic read_port_counter(input int offset, output int unsigned values[PORTS]);
    for (int p = 0; p < PORTS; p++) reg_read(port_reg(p, offset), values[p]);
  endtask

  task automatic adopt_receive_counts(input int port);
    int unsigned value;
    reg_read(port_reg(port, P_RX_FRAMES), value);     counts[port].rx_frames = value;
    reg_read(port_reg(port, P_RX_BYTES), value);      counts[port].rx_bytes = value;
    reg_read(port_reg(port, P_RX_FCS_ERRORS), value); counts[port].rx_fcs_errors = value;
    reg_read(port_reg(port, P_RX_RUNTS), value);      counts[port].rx_runts = value;
    reg_read(port_reg(port, P_RX_OVERSIZE), value);   counts[port].rx_oversize = value;
  endtask

  // Up frames of one port tagged from now on may be lost until the window
  // closes. Down frames of that port stay checked.
  task automatic up_loss_open(input int port);
    loss_tag_limit_up[port] = 24'hFFFFFF;
  endtask

  task automatic up_loss_close(input int port);
    loss_tag_limit_up[port] = tag_next[0][port];
  endtask

  task automatic wait_port_ready(input int port, input longint timeout);
    longint deadline = $time + timeout;
    while (!dut.port_ready[port] && $time < deadline) #(100000);
    if (!dut.port_ready[port]) tb_lib::error($sformatf("port %0d not ready %0d us after its reset", port, timeout / US));
  endtask

  // Full-rate traffic both ways with no loss, then the counters.
  task automatic clean_traffic(input int frames);
    allow_loss = 1'b0;
    traffic_stop = 1'b0;
    run_traffic(frames, MIX_RANDOM, 0, 1'b1, 1'b1);
    drain(1000 * US);
  endtask

  // Up frames whose SFD falls between the release of the receive side and
  // the rise of its buffer's ready are dropped whole and counted in
  // RX_OVERFLOW. No frame that starts after ready may be lost. 200 ns on
  // either side cover the reset synchronizer and the MAC's own latency.
  function automatic void handshake_check(input int port, input int unsigned overflow, inout int handshake_frames);
    int least = 0, most = 0;
    longint released = rx_release_time[port];
    longint ready = rx_write_ready_time[port];
    if (ready < released) begin
      tb_lib::error($sformatf("port %0d: receive buffer ready did not rise after the release", port));
      return;
    end
    foreach (lost_up_frames[port][i]) begin
      longint sfd = lost_up_frames[port][i].sfd_time;
      if (sfd >= released + 200000 && sfd <= ready - 200000) least++;
      if (sfd >= released && sfd <= ready + 200000) most++;
      if (sfd > ready + 200000)
        tb_lib::error($sformatf("port %0d lost tag %0d, whose SFD came %0d ns after the buffer was ready", port,
                        lost_up_frames[port][i].tag, (sfd - ready) / 1000));
    end
    if (overflow < least || overflow > most)
      tb_lib::error($sformatf("port %0d RX_OVERFLOW %0d, %0d to %0d frames lost in the buffer handshake (%0d ns)", port,
                      overflow, least, most, (ready - released) / 1000));
    handshake_frames += least;
  endfunction

  // RECEIVE CLOCK DOMAINS
  // Each rxN domain is reset alone in turn, under full traffic both ways.
  // Only the up frames of that port may be lost, its transmit side and the
  // other ports carry on, and its receive counters restart from zero. The
  // port's PHY holds a preamble across the reset, so that the SFD reaches
  // the MAC in the first cycle of the receive buffer's ready, and a read of
  // the port's statistics is left open across the release.
  task automatic case_reset_receive_clocks();
    int unsigned overflow[PORTS];
    int handshake_frames = 0;
    int tag;
    stamp_begin();
    first_transfers_mark();
    tb_lib::loss_notes_clear();
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        #(40 * US);
        for (int p = 0; p < PORTS; p++) begin
          hold_preamble(PORTS'(1) << p);
          up_loss_open(p);
          port_overflow_allowed[p] = 1'b1;
          up_cut_allowed[p] = 1'b1;
          stamp_bank[p] = 1;
          force_receive_reset[p] = 1'b1;
          tag = reg_read_send(port_reg(p, P_RX_FRAMES));
          #(2 * US);
          wait_request_open(p, 20 * US);
          if (dut.port_ready[p]) tb_lib::error($sformatf("port %0d reports ready with its receive domain in reset", p));
          force_receive_reset[p] = 1'b0;
          wait_port_ready(p, 20 * US);
          #(1 * US);
          up_loss_close(p);
          reg_read_wait(tag, port_reg(p, P_RX_FRAMES));
          #(15 * US);
        end
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    first_transfers_report();
    first_transfers_check("rx write", '1, 0);
    first_transfers_check("rx read", '1, DUE_ANY);
    first_transfers_check("rx statistics", '1, 0);
    read_port_counter(P_RX_OVERFLOW, overflow);
    for (int p = 0; p < PORTS; p++) begin
      handshake_check(p, overflow[p], handshake_frames);
      adopt_receive_counts(p);
    end
    clean_traffic(10);
    check_counters();
    for (int p = 0; p < PORTS; p++) begin
      stamp_compare(p, "receive reset");
      port_overflow_allowed[p] = overflow[p] != 0;
      up_cut_allowed[p] = 1'b0;
    end
    case_detail = $sformatf(", %0d up frames lost in the windows, RX_OVERFLOW %0d for %0d frames in the handshakes, %0d bad FCS at the host%s, %0d first transfers checked",
                            total_lost(), sum_unsigned(overflow), handshake_frames, sum(bad_fcs_up), stamp_span(),
                            releases_checked);
  endtask

  function automatic int sum_unsigned(input int unsigned values[PORTS]);
    int total = 0;
    foreach (values[i]) total += int'(values[i]);
    return total;
  endfunction

  // PORT RESET BY REGISTER
  // Port 6, whose RXC reaches the MAC through fabric routing, is reset by
  // RESET[6] under full traffic, with its PHY holding a preamble across the
  // reset as above. A fragment of two bytes goes out first, timed for the
  // ingress stamp's cycle 3, and the receive buffer drops it as begun before
  // ready and counts it as a runt.
  //
  // The register bus runs one access at a time, so a statistics read cannot
  // wait behind the write that releases the port. A read of the port in
  // reset is sent instead and left to time out. Its request stays open at
  // the crossing, and the receive side takes it in its third cycle after
  // the release.
  //
  // The host queues no down frames for a few microseconds before the
  // release, so that the link is idle and the record aimed at the transmit
  // buffer's first ready cycle starts in the host word chosen for it.
  task automatic case_reset_port_register();
    int port = 6;
    int unsigned discards, overflow, value, timeouts_before, timeouts_after, runts;
    int handshake_frames = 0;
    bit flagged, calibrated;
    reg_read(R_REG_TIMEOUTS, timeouts_before);
    stamp_begin();
    first_transfers_mark();
    tb_lib::loss_notes_clear();
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        #(40 * US);
        hold_preamble(PORTS'(1) << port, 1'b0, 1'b1);
        loss_window_open(port);
        port_overflow_allowed[port] = 1'b1;
        up_cut_allowed[port] = 1'b1;
        stamp_bank[port] = 1;
        reg_write(R_RESET, 32'(1 << port));
        #(5 * US);
        reg_access(1'b0, port_reg(port, P_RX_FRAMES), 0, value, flagged);
        if (!flagged)
          tb_lib::error($sformatf("read of port %0d RX_FRAMES in reset answered without the error flag", port));
        wait_request_open(port, 1 * US);
        aim_calibrate(port, calibrated);
        fork
          if (calibrated) aim_release(port);
          reset_write_at_block(0);
        join
        aim_watch = 1'b0;
        down_hold = 1'b0;
        wait_port_ready(port, 20 * US);
        #(1 * US);
        loss_window_close(port);
        #(30 * US);
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    first_transfers_report();
    first_transfers_check("rx write", PORTS'(1) << port, 0);
    first_transfers_check("rx read", PORTS'(1) << port, DUE_ANY);
    first_transfers_check("tx write", PORTS'(1) << port, 0);
    first_transfers_check("tx read", PORTS'(1) << port, DUE_ANY);
    first_transfers_check("rx statistics", PORTS'(1) << port, 0);
    first_transfers_check("sfd event", PORTS'(1) << port, 3);
    reg_read(port_reg(port, P_RX_RUNTS), runts);
    if (runts != 1) tb_lib::error($sformatf("port %0d RX_RUNTS reads %0d after the fragment, expected 1", port, runts));
    reg_read(R_REG_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != 1)
      tb_lib::error($sformatf("REG_TIMEOUTS rose by %0d for one timed-out read", timeouts_after - timeouts_before));
    for (int p = 0; p < PORTS; p++)
      if (p != port && (case_lost_up[p] != 0 || case_lost_down[p] != 0))
        tb_lib::error($sformatf("port %0d lost frames while port %0d was reset", p, port));
    reg_read(port_reg(port, P_TX_DISCARDS), discards);
    if (case_lost_down[port] != 0 && discards == 0) tb_lib::error("TX_DISCARDS did not count the records of the reset port");
    reg_read(port_reg(port, P_RX_OVERFLOW), overflow);
    handshake_check(port, overflow, handshake_frames);
    adopt_counts(port);
    clean_traffic(10);
    check_counters();
    stamp_compare(port, "port reset");
    port_overflow_allowed[port] = overflow != 0;
    up_cut_allowed[port] = 1'b0;
    case_detail = $sformatf(", port %0d lost %0d up and %0d down, TX_DISCARDS %0d, RX_OVERFLOW %0d, %0d cut on the wire, %0d bad FCS at the host%s, %0d first transfers checked%s",
                            port, case_lost_up[port], case_lost_down[port], discards, overflow, cut_frames_down[port],
                            bad_fcs_up[port], stamp_span(), releases_checked, aim_note);
  endtask

  // REFERENCE AND CORE DOMAINS
  // The reference reset stops every transmit MAC, restarts the time of day
  // and PLL B, so the link retrains. The core reset clears the locator,
  // packer, register bus and every rxN domain, and the receive side of the
  // link starts again. Both are checked for what any reset must give: no
  // port takes a transfer while in reset, the link relocks within 1 ms, and
  // after the host sets the ports up again the traffic is lossless with an
  // unchanged pin-to-stamp delay. Every PHY holds a preamble across either
  // reset. After the core reset its SFD is placed in the receive buffer's
  // first ready cycle, after the reference reset in the ingress stamp's
  // cycle 3, or as soon as a round trip that the reset reopened is closed,
  // and that frame must arrive with a time stamp. Across the reference
  // reset a read of TOD_NS is left open.
  //
  // Both resets empty the transmit buffers, so a frame on the wire is cut
  // without TX_ER and must reach the PHY with a bad FCS. A frame whose SFD
  // arrives while the reference domain is in reset has no time to take, and
  // is delivered later with the no-time-stamp flag. The window for that
  // closes STAMP_LOSS_AFTER past the release, which covers the two
  // synchronizers and the local copy of the ingress stamp's reset, its three
  // settling cycles and the return of the answer to a round trip left open.
  localparam longint STAMP_LOSS_AFTER = 128_000;   // ps, 16 ref cycles

  task automatic big_reset(input bit core);
    longint took, released;
    int no_stamp;
    int unsigned overflow_before[PORTS], overflow_after[PORTS];
    int tag;
    longint asserted;
    stamp_begin();
    first_transfers_mark();
    tb_lib::loss_notes_clear();
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        #(40 * US);
        hold_preamble('1, !core);
        allow_loss = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          port_overflow_allowed[p] = 1'b1;
          transmit_cut_allowed[p] = 1'b1;
          up_cut_allowed[p] = 1'b1;
          stamp_bank[p] = 1;
        end
        asserted = $time;
        if (core) force_core_reset = 1'b1;
        else begin
          force_reference_reset = 1'b1;
          stamp_loss_from = $time;
          tag = reg_read_send(R_TOD_NS);
          wait_request_open(-1, 20 * US);
        end
        if ($time < asserted + 1 * US) #(asserted + 1 * US - $time);
        if (dut.port_ready != '0) tb_lib::error($sformatf("ports ready %02x while in reset", dut.port_ready));
        force_core_reset = 1'b0;
        force_reference_reset = 1'b0;
        released = $time;
        if (!core) stamp_loss_to = released + STAMP_LOSS_AFTER;
        traffic_stop = 1'b1;
      end
    join
    while (locked() && $time - released < 100 * US) #(100000);
    wait_lock(1000 * US - ($time - released), took);
    took = $time - released;
    if (!locked()) begin
      tb_lib::error($sformatf("no relock within 1 ms of the reset (host state %0d)", hn_host_status(0)));
      return;
    end
    drain(500 * US);
    if (!core) reg_read_wait(tag, R_TOD_NS);
    first_transfers_report();
    first_transfers_check("tx write", '1, DUE_ANY);
    first_transfers_check("tx read", '1, DUE_ANY);
    first_transfers_check("up write", '0, core ? DUE_ANY : 0);
    first_transfers_check("up read", '0, DUE_ANY);
    if (core) begin
      first_transfers_check("rx write", '1, 0);
      first_transfers_check("rx read", '1, DUE_ANY);
      first_transfers_check("down write", '0, DUE_ANY);
      first_transfers_check("down read", '0, DUE_ANY);
      first_transfers_check("configuration source", '1, 0);
    end else begin
      first_transfers_check("ref register", '0, 0);
      first_transfers_check("configuration", '1, 0);
      if (held_high != '1) first_transfers_check("sfd event", ~held_high, 3);
      if (held_high != '0) first_transfers_check("sfd event", held_high, DUE_ANY);
    end
    if (core) setup_ports();
    for (int p = 0; p < PORTS; p++) begin
      adopt_counts(p);
      transmit_cut_allowed[p] = 1'b0;
      up_cut_allowed[p] = 1'b0;
    end
    read_port_counter(P_RX_OVERFLOW, overflow_before);
    clean_traffic(10);
    read_port_counter(P_RX_OVERFLOW, overflow_after);
    for (int p = 0; p < PORTS; p++) begin
      port_overflow_allowed[p] = overflow_after[p] != 0;
      if (overflow_after[p] != overflow_before[p])
        tb_lib::error($sformatf("port %0d RX_OVERFLOW rose by %0d after relock", p, overflow_after[p] - overflow_before[p]));
      stamp_compare(p, core ? "core reset" : "reference reset");
    end
    check_counters();
    no_stamp = 0;
    for (int p = 0; p < PORTS; p++) no_stamp += int'(counts[p].rx_no_stamp);
    case_detail = $sformatf(", relocked %0.1f us after the release, %0d frames lost, %0d cut on the wire, %0d bad FCS at the host, %0d without a time stamp%s, %0d first transfers checked",
                            real'(took) / 1.0e6, total_lost(), sum(cut_frames_down), sum(bad_fcs_up), no_stamp,
                            stamp_span(), releases_checked);
  endtask

  task automatic case_reset_reference();
    big_reset(1'b0);
  endtask

  task automatic case_reset_core();
    big_reset(1'b1);
  endtask

  // The reference reset with INGRESS_CAL at -100 ns on every port. The SFD
  // of the stamp's cycle 3 meets a leaf still at zero, so the clock and
  // reset plan asks for a stamp of zero. The core side keeps the
  // calibration, and its crossing hands it over again before the stamp
  // leaves reset.
  task automatic case_reset_reference_calibrated();
    for (int p = 0; p < PORTS; p++) begin
      ingress_cal[p] = -100;
      reg_write(port_reg(p, P_INGRESS_CAL), 32'(-100));
    end
    #(1 * US);
    big_reset(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, P_INGRESS_CAL), 0);
      ingress_cal[p] = 0;
    end
  endtask

  // LINK EVENTS
  // A drop of either direction, a reset of the link receive domain by
  // RESET[8], and a reset of the link transmit domain by a loss of PLL B
  // lock, each under full traffic both ways. The link must relock within
  // 1 ms, measured from the return of the far end's signal or from the
  // reset. No port is reset and no counter cleared, and a loss of lock
  // counts once in LINK_RETRAINS. Every up frame lost is counted in
  // RX_OVERFLOW, apart from at most eight records per port cut on the link,
  // whose words the host returns through its count. No down frame is
  // counted twice, and LINK_DISCARDS never exceeds the down frames lost.
  // When the far end retrains, a down frame lost is counted in
  // LINK_DISCARDS if it was uncommitted at the lock loss, or in
  // LINK_FRAMING if training words cut it. When the adapter's receiver
  // stops (its signal gone or RESET[8]), every down frame lost is counted
  // in LINK_DISCARDS, LINK_FRAMING does not move, and only frames that the
  // host began less than LINK_RECEIVE_SPAN before the stop, or after it,
  // may go uncounted. The host's credit returns whole, and full-rate
  // traffic afterwards loses nothing.
  localparam int DROP_DOWN = 0, DROP_UP = 1, RESET_LINK_RX = 2, RESET_LINK_TX = 3;
  localparam int LINK_CUT_LIMIT = 8;   // up records per port lost on the link
  localparam longint LINK_RECEIVE_SPAN = 192_000;   // ps, 24 link words from the host to the locator

  task automatic link_event(input int kind);
    longint took, started;
    int unsigned retrains_before, retrains_after, bad_before, bad_after, discards_before, discards_after;
    int unsigned framing_before, framing_after;
    int unsigned overflow_before[PORTS], overflow_after[PORTS], overflow_clean[PORTS];
    int lost_down, losses_before, repaired_before, repaired, cut_on_link;
    longint stopped;
    int unseen;
    string names[4] = '{"downstream drop", "upstream drop", "link receive reset", "link transmit reset"};
    string cause;

    stamp_begin();
    first_transfers_mark();
    tb_lib::loss_notes_clear();
    reg_read(R_LINK_RETRAINS, retrains_before);
    reg_read(R_LINK_BAD_BLOCKS, bad_before);
    reg_read(R_LINK_DISCARDS, discards_before);
    reg_read(R_LINK_FRAMING, framing_before);
    read_port_counter(P_RX_OVERFLOW, overflow_before);
    repaired_before = hn_host_status(6);
    allow_loss = 1'b1;
    port_overflow_allowed = '{default: 1'b1};
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        #(40 * US);
        for (int p = 0; p < PORTS; p++) stamp_bank[p] = 1;
        losses_before = adapter_lock_losses;
        case (kind)
          DROP_DOWN: begin
            hn_host_control(1, 1);
            link_stop = 1'b1;
            stopped = $time;
            #(20 * US);
            link_stop = 1'b0;
            hn_host_control(1, 0);
          end
          DROP_UP: begin
            link_up_cut = 1'b1;
            #(20 * US);
            link_up_cut = 1'b0;
          end
          RESET_LINK_RX: begin
            started = $time;
            reg_write(R_RESET, 32'h100);
          end
          default: begin
            force_transmit_unlock = 1'b1;
            #(1 * US);
            force_transmit_unlock = 1'b0;
          end
        endcase
        if (kind != RESET_LINK_RX) started = $time;

        // The write of RESET[8] answers only once the link has relocked, so
        // the reset and its lock loss are taken from the adapter.
        if (kind == RESET_LINK_RX) begin
          started = link_receive_reset_time;
          stopped = link_receive_reset_time;
        end
        while (locked() && adapter_lock_losses == losses_before && $time - started < 100 * US) #(100000);
        if (kind != DROP_UP && kind != RESET_LINK_TX && adapter_lock_losses == losses_before)
          tb_lib::error($sformatf("the adapter's receiver stayed locked for 100 us after the %s", names[kind]));
        while (!(locked() && dut.rx_state[1]) && $time - started < 1000 * US) #(100000);
        took = $time - started;
        // frames begun too late to reach the locator before the receiver stopped
        unseen = 0;
        if (kind == DROP_DOWN || kind == RESET_LINK_RX)
          foreach (frame_start_times[i])
            if (frame_start_times[i] >= stopped - LINK_RECEIVE_SPAN && frame_start_times[i] < adapter_lock_time)
              unseen++;
        if (!(locked() && dut.rx_state[1]))
          tb_lib::error($sformatf("no relock within 1 ms after the %s (host state %0d, far lock %0d, adapter state %0d)",
                          names[kind], hn_host_status(0), hn_host_status(1), dut.rx_state));
        #(30 * US);
        traffic_stop = 1'b1;
      end
    join
    drain(1000 * US);
    if (dut.port_ready != '1) tb_lib::error($sformatf("ports ready %02x after the %s", dut.port_ready, names[kind]));
    if (kind == RESET_LINK_RX) begin
      first_transfers_report();
      first_transfers_check("down write", '0, DUE_ANY);
      first_transfers_check("down read", '0, DUE_ANY);
    end else if (kind == RESET_LINK_TX) begin
      first_transfers_report();
      first_transfers_check("up write", '0, 0);
      first_transfers_check("up read", '0, DUE_ANY);
    end

    lost_down = 0;
    for (int p = 0; p < PORTS; p++) lost_down += case_lost_down[p];
    reg_read(R_LINK_DISCARDS, discards_after);
    reg_read(R_LINK_FRAMING, framing_after);
    if (discards_after - discards_before > lost_down)
      tb_lib::error($sformatf("LINK_DISCARDS rose by %0d, only %0d down frames were lost", discards_after - discards_before,
                      lost_down));
    if (kind == DROP_DOWN || kind == RESET_LINK_RX) begin
      if (framing_after != framing_before)
        tb_lib::error($sformatf("LINK_FRAMING rose by %0d over the %s", framing_after - framing_before, names[kind]));
      if (discards_after - discards_before + unseen < lost_down)
        tb_lib::error($sformatf("%0d down frames lost, LINK_DISCARDS rose by %0d, %0d frames begun too late to be seen",
                        lost_down, discards_after - discards_before, unseen));
    end else if ((discards_after - discards_before) + (framing_after - framing_before) < lost_down)
      tb_lib::error($sformatf("%0d down frames lost, LINK_DISCARDS rose by %0d and LINK_FRAMING by %0d", lost_down,
                      discards_after - discards_before, framing_after - framing_before));
    read_port_counter(P_RX_OVERFLOW, overflow_after);
    repaired = int'(16'(hn_host_status(6) - repaired_before));
    overflow_lost_check(overflow_before, overflow_after, repaired, cut_on_link);
    reg_read(R_LINK_RETRAINS, retrains_after);
    if (retrains_after - retrains_before != 1)
      tb_lib::error($sformatf("LINK_RETRAINS went from %0d to %0d over the %s", retrains_before, retrains_after, names[kind]));
    reg_read(R_LINK_BAD_BLOCKS, bad_after);
    if (bad_after < bad_before)
      tb_lib::error($sformatf("LINK_BAD_BLOCKS went back from %0d to %0d over the %s", bad_before, bad_after, names[kind]));
    overflow_adopt(overflow_before, overflow_after);
    credit_check();

    clean_traffic(10);
    read_port_counter(P_RX_OVERFLOW, overflow_clean);
    for (int p = 0; p < PORTS; p++) begin
      if (overflow_clean[p] != overflow_after[p])
        tb_lib::error($sformatf("port %0d RX_OVERFLOW rose by %0d after the relock", p, overflow_clean[p] - overflow_after[p]));
      stamp_compare(p, names[kind]);
    end
    check_counters();
    for (int p = 0; p < PORTS; p++) port_overflow_allowed[p] = overflow_clean[p] != 0;
    // Each format is a single literal, so the text is built in three parts.
    cause = "reset";
    if (kind < RESET_LINK_RX) cause = "signal returned";
    case_detail = {$sformatf(", relocked %0.1f us after the %s, lost %0d up (RX_OVERFLOW %0d, %0d cut on the link,",
                             real'(took) / 1.0e6, cause,
                             total_lost() - lost_down, sum_difference(overflow_before, overflow_after), cut_on_link),
                   $sformatf(" %0d words returned by the host) and %0d down (LINK_DISCARDS %0d, LINK_FRAMING %0d, %0d begun late),",
                             repaired, lost_down, discards_after - discards_before, framing_after - framing_before,
                             unseen),
                   $sformatf(" LINK_RETRAINS +%0d, LINK_BAD_BLOCKS +%0d%s%s",
                             retrains_after - retrains_before, bad_after - bad_before, stamp_span(),
                             kind >= RESET_LINK_RX ? $sformatf(", %0d first transfers checked", releases_checked) : "")};
  endtask

  task automatic case_reset_link_receive();
    link_event(RESET_LINK_RX);
  endtask

  task automatic case_reset_link_transmit();
    link_event(RESET_LINK_TX);
  endtask

  // RESYNC WHILE ALIGNED
  // After a downstream drop the host's blocks are corrupted from its third
  // block on, so our receiver has checked one good block and taken its
  // counter but cannot lock. The host's far-lock time-out then sends 16 us
  // of training, which loses our sync while we stay aligned. The blocks
  // after the training are good. Lock is known at word 11 of the third of
  // them, and the limit of eight blocks leaves room for the lanes, the
  // deskew and the crossing.
  localparam longint RESYNC_LOCK_LIMIT = 8 * BLOCK_WORDS * 8000;
  localparam int     HOST_TRAINING = 10 + PORTS;

  task automatic next_host_block_word(input int word, input longint deadline);
    while (host_block_word == word && $time < deadline && hn_host_status(HOST_TRAINING) == 0) #1000;
    while (host_block_word != word && $time < deadline && hn_host_status(HOST_TRAINING) == 0) #1000;
  endtask

  task automatic case_resync_while_aligned();
    longint started, blocks_began, training_began, training_ended, locked_at, deadline;
    int unsigned retrains_before, retrains_after;
    int corrupted = 0;
    bit counter_held, sync_lost;

    reg_read(R_LINK_RETRAINS, retrains_before);

    // downstream drop
    hn_host_control(1, 1);
    link_stop = 1'b1;
    started = $time;
    #(20 * US);
    link_stop = 1'b0;
    hn_host_control(1, 0);

    // the host trains, then sends its first blocks
    deadline = started + 1000 * US;
    while (hn_host_status(HOST_TRAINING) == 0 && $time < deadline) #1000;
    while (hn_host_status(HOST_TRAINING) == 1 && $time < deadline) #1000;
    blocks_began = $time;
    if ($time >= deadline) begin
      tb_lib::error("the host sent no blocks after training within 1 ms of the drop");
      return;
    end
    if (dut.rx_state != 2'd1)
      tb_lib::error($sformatf("adapter state %0d when the host's blocks began, not aligned", dut.rx_state));

    // block 0 carries the sync and block 1 is checked good, the rest are corrupted
    deadline = blocks_began + 300 * US;
    #(6 * 8000);
    next_host_block_word(8, deadline);
    next_host_block_word(8, deadline);
    while (hn_host_status(HOST_TRAINING) == 0 && dut.rx_state == 2'd1 && $time < deadline) begin
      hn_host_control(0, 1);
      corrupted++;
      next_host_block_word(8, deadline);
    end
    training_began = $time;
    counter_held = dut.u_link_rx.core.have_counter;
    if (dut.rx_state != 2'd1 || hn_host_status(HOST_TRAINING) != 1) begin
      tb_lib::error($sformatf("no far-lock training from the host within 300 us of its first blocks (adapter state %0d)",
                      dut.rx_state));
      return;
    end
    if (!counter_held) tb_lib::error("the adapter held no expected counter when the host's training began");

    // training, with our sync lost while aligned
    deadline = training_began + 100 * US;
    sync_lost = 1'b0;
    while (hn_host_status(HOST_TRAINING) == 1 && $time < deadline) begin
      if (!dut.u_link_rx.core.tracking && dut.rx_state == 2'd1) sync_lost = 1'b1;
      #1000;
    end
    training_ended = $time;
    if (!sync_lost) tb_lib::error("the adapter did not lose its sync during the host's training");

    // lock on the good blocks after the training
    deadline = started + 1000 * US;
    while (dut.rx_state != 2'd2 && $time < deadline) #1000;
    locked_at = $time;
    if (dut.rx_state != 2'd2)
      tb_lib::error($sformatf("adapter not locked 1 ms after the drop, %0.1f us after the host's training ended (state %0d)",
                      real'(locked_at - training_ended) / 1.0e6, dut.rx_state));
    else if (locked_at - training_ended > RESYNC_LOCK_LIMIT)
      tb_lib::error($sformatf("adapter locked %0.3f us after the host's training ended, limit %0.3f us",
                      real'(locked_at - training_ended) / 1.0e6, real'(RESYNC_LOCK_LIMIT) / 1.0e6));
    while (!locked() && $time < deadline) #1000;
    if (!locked())
      tb_lib::error($sformatf("link not up 1 ms after the drop (host state %0d, far lock %0d, adapter state %0d)",
                      hn_host_status(0), hn_host_status(1), dut.rx_state));

    // traffic after the relock
    clean_traffic(10);
    reg_read(R_LINK_RETRAINS, retrains_after);
    if (retrains_after - retrains_before != 1)
      tb_lib::error($sformatf("LINK_RETRAINS rose by %0d over one drop", retrains_after - retrains_before));
    check_counters();
    case_detail = $sformatf(", %0d blocks corrupted, locked %0.3f us after the host's training and %0.1f us after the drop",
                            corrupted, real'(locked_at - training_ended) / 1.0e6, real'(locked_at - started) / 1.0e6);
  endtask

  // TIME OF DAY
  // RESET[9] alone, under full traffic both ways. Ports 0 to 5 hold a
  // preamble across the reset and have their SFD events placed in cycles 2
  // and 5 to 9 after the stamp's copy of the counter's reset falls. Cycles
  // up to 8 read a leaf below the ingress latency, and cycle 9 reads it
  // equal, so each of the six frames must be stamped exactly zero. Ports 6
  // and 7 run on through the reset. No port is reset, no frame is lost, the
  // link stays locked and every counter moves with the traffic. Every stamp
  // after the reset lies in the first second, and the pin-to-stamp delay
  // keeps to one cycle.
  localparam int RESTART_PORTS = 6;
  localparam int RESTART_CYCLES[RESTART_PORTS] = '{2, 5, 6, 7, 8, 9};

  int port_reset_rises;
  int port_ready_falls;

  for (genvar p = 0; p < PORTS; p++) begin : port_reset_watch
    always @(posedge dut.rx_rst[p]) port_reset_rises++;
    always @(posedge dut.port[p].rst_port_ref) port_reset_rises++;
    always @(posedge dut.port[p].rst_port_core) port_reset_rises++;
    always @(negedge dut.port_ready[p]) port_ready_falls++;
  end

  task automatic case_reset_time_of_day();
    int unsigned retrains_before, retrains_after, bad_before, bad_after, discards_before, discards_after;
    int unsigned framing_before, framing_after;
    int unsigned overflow_before[PORTS], overflow_after[PORTS];
    int losses_before, resets_before, falls_before;
    longint deadline, restarted;
    longint unsigned seconds;
    int unsigned nanoseconds;
    bit [PORTS-1:0] held = '0;
    string cycles = "";

    stamp_begin();
    first_transfers_mark();
    tb_lib::loss_notes_clear();
    reg_read(R_LINK_RETRAINS, retrains_before);
    reg_read(R_LINK_BAD_BLOCKS, bad_before);
    reg_read(R_LINK_DISCARDS, discards_before);
    reg_read(R_LINK_FRAMING, framing_before);
    read_port_counter(P_RX_OVERFLOW, overflow_before);
    losses_before = adapter_lock_losses;
    resets_before = port_reset_rises;
    falls_before = port_ready_falls;
    tod_reset_time = 0;

    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        #(40 * US);
        for (int i = 0; i < RESTART_PORTS; i++) begin
          held[i] = 1'b1;
          sfd_restart_cycle[i] = RESTART_CYCLES[i];
        end
        hold_preamble(held, 1'b1);
        for (int p = 0; p < PORTS; p++) stamp_bank[p] = 1;
        tod_restart_watch = 1'b1;
        reg_write(R_RESET, 32'h200);
        deadline = $time + 20 * US;
        while (armed_count() != 0 && $time < deadline) #(100000);
        if (armed_count() != 0) tb_lib::error($sformatf("%0d held SFDs not sent 20 us after the write", armed_count()));
        tod_restart_watch = 1'b0;
        for (int i = 0; i < RESTART_PORTS; i++) sfd_restart_cycle[i] = -1;
        #(30 * US);
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    if (tod_reset_time == 0) tb_lib::error("the write of RESET[9] did not reset the time of day");

    // the placed SFDs and the leaf
    first_transfers_report();
    first_transfers_check("time of day leaf", '1, 0);
    for (int i = 0; i < RESTART_PORTS; i++) begin
      tb_frame frame = held_frames[i];
      first_transfers_check("restart sfd event", PORTS'(1) << i, RESTART_CYCLES[i]);
      if (!frame.stamp_seen)
        tb_lib::error($sformatf("port %0d: the frame placed for cycle %0d arrived without a time stamp", i,
                        RESTART_CYCLES[i]));
      else if (frame.seen_seconds != 0 || frame.seen_nanoseconds != 0)
        tb_lib::error($sformatf("port %0d: SFD event in cycle %0d after the restart stamped %0d.%09d, not zero", i,
                        RESTART_CYCLES[i], frame.seen_seconds, frame.seen_nanoseconds));
      if (i != 0) cycles = {cycles, ", "};
      cycles = {cycles, $sformatf("%0d", RESTART_CYCLES[i])};
    end
    first_transfers_check("restart sfd event", ~held, DUE_ANY);

    // The counter shows 8 ns in cycle 4. Its rate may differ by 100 ppm.
    restarted = stamp_release_edge();
    tb_lib::tod_now(seconds, nanoseconds);
    if (restarted < 0) tb_lib::error("the stamps' copy of the counter's reset did not fall");
    else begin
      longint elapsed = (tod_last_edge - restarted) / 1000 - 32;
      if (seconds != 0 || longint'(nanoseconds) - elapsed > elapsed / 10000 + 8 ||
          elapsed - longint'(nanoseconds) > elapsed / 10000 + 8)
        tb_lib::error($sformatf("time of day %0d.%09d, %0d ns after the restart", seconds, nanoseconds,
                        elapsed + 32));
    end

    // ports, link and counters
    if (port_reset_rises != resets_before)
      tb_lib::error($sformatf("%0d port reset(s) asserted by the time-of-day reset", port_reset_rises - resets_before));
    if (port_ready_falls != falls_before || dut.port_ready != '1)
      tb_lib::error($sformatf("port ready fell %0d times, reads %02x", port_ready_falls - falls_before, dut.port_ready));
    if (adapter_lock_losses != losses_before || !locked())
      tb_lib::error($sformatf("the link lost lock over the time-of-day reset (%0d losses)",
                      adapter_lock_losses - losses_before));
    reg_read(R_LINK_RETRAINS, retrains_after);
    reg_read(R_LINK_BAD_BLOCKS, bad_after);
    reg_read(R_LINK_DISCARDS, discards_after);
    reg_read(R_LINK_FRAMING, framing_after);
    if (retrains_after != retrains_before || bad_after != bad_before || discards_after != discards_before ||
        framing_after != framing_before)
      tb_lib::error($sformatf("link counters rose: LINK_RETRAINS +%0d, LINK_BAD_BLOCKS +%0d, LINK_DISCARDS +%0d, LINK_FRAMING +%0d",
                      retrains_after - retrains_before, bad_after - bad_before, discards_after - discards_before,
                      framing_after - framing_before));
    case_detail = $sformatf(", SFD events in cycles %s stamped zero, %0d frames up and %0d down, %0d lost, %0d stamped zero in the %0d ns before the reset",
                            cycles, sum(up_frames), sum(down_frames), total_lost(), stamp_jump_hits,
                            STAMP_JUMP_BEFORE / 1000);
    clean_traffic(10);
    read_port_counter(P_RX_OVERFLOW, overflow_after);
    for (int p = 0; p < PORTS; p++) begin
      if (overflow_after[p] != overflow_before[p])
        tb_lib::error($sformatf("port %0d RX_OVERFLOW rose by %0d", p, overflow_after[p] - overflow_before[p]));
      stamp_compare(p, "time-of-day reset");
    end
    check_counters();
    case_detail = {case_detail, stamp_span(), $sformatf(", %0d first transfers checked", releases_checked)};
  endtask

  // The same reset with INGRESS_CAL at -100 ns on every port. The six
  // placed SFDs reach the stamp before the new time has passed the ingress
  // latency, so they must still be stamped zero. The clamp decides on the
  // difference after the calibration, which a negative calibration keeps
  // at or above zero, so the stamps come out at the leaf plus 68 ns.
  task automatic case_reset_time_of_day_calibrated();
    for (int p = 0; p < PORTS; p++) begin
      ingress_cal[p] = -100;
      reg_write(port_reg(p, P_INGRESS_CAL), 32'(-100));
    end
    #(1 * US);
    case_reset_time_of_day();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, P_INGRESS_CAL), 0);
      ingress_cal[p] = 0;
    end
  endtask

  function automatic int armed_count();
    int count = 0;
    for (int i = 0; i < RESTART_PORTS; i++) count += int'(sfd_armed[i]);
    return count;
  endfunction

  // ref edge that began cycle 0 of the last release of the stamps' copy of
  // the counter's reset, or -1
  function automatic longint stamp_release_edge();
    for (int i = releases.size() - 1; i >= releases_mark; i--)
      if (releases[i].crossing == "time of day leaf") return releases[i].ready_time - ref_period;
    return -1;
  endfunction

  function automatic int sum_difference(input int unsigned earlier[PORTS], input int unsigned later[PORTS]);
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += int'(later[p] - earlier[p]);
    return total;
  endfunction

  // A frame that overflows is counted by the PHY model as received good,
  // but the MAC counts it in RX_OVERFLOW instead of RX_FRAMES. Its bytes
  // are not known here, so RX_BYTES is taken as it is.
  task automatic overflow_adopt(input int unsigned earlier[PORTS], input int unsigned later[PORTS]);
    int unsigned value;
    for (int p = 0; p < PORTS; p++) begin
      counts[p].rx_frames -= longint'(later[p] - earlier[p]);
      reg_read(port_reg(p, P_RX_BYTES), value);
      counts[p].rx_bytes = value;
    end
  endtask

  // An up frame is lost either in a full receive buffer, where RX_OVERFLOW
  // counts it, or on the link, where the host finds its words missing at the
  // next good block and returns them. A record costs at least five words.
  function automatic void overflow_lost_check(input int unsigned earlier[PORTS], input int unsigned later[PORTS],
                                              input int repaired, output int uncounted);
    uncounted = 0;
    for (int p = 0; p < PORTS; p++) begin
      int overflow = int'(later[p] - earlier[p]);
      if (case_lost_up[p] < overflow)
        tb_lib::error($sformatf("port %0d RX_OVERFLOW rose by %0d, only %0d up frames were lost", p, overflow, case_lost_up[p]));
      else if (case_lost_up[p] - overflow > LINK_CUT_LIMIT)
        tb_lib::error($sformatf("port %0d lost %0d up frames, RX_OVERFLOW counts %0d", p, case_lost_up[p], overflow));
      else uncounted += case_lost_up[p] - overflow;
    end
    if (repaired < tb_lib::up_record_words(MIN_FRAME) * uncounted || repaired > lost_up_words)
      tb_lib::error($sformatf("%0d up records lost on the link, the host returned %0d words, %0d words of up frames lost",
                      uncounted, repaired, lost_up_words));
  endfunction

  // The host's credit of every port returns to the whole buffer once idle.
  task automatic credit_check();
    longint deadline = $time + 200 * US;
    while ($time < deadline && !credit_full()) #(1 * US);
    if (!credit_full())
      for (int p = 0; p < PORTS; p++)
        if (hn_host_status(10 + p) != BUF_WORDS)
          tb_lib::error($sformatf("port %0d credit stays at %0d words", p, hn_host_status(10 + p)));
  endtask

  // CABLE PULL ON EACH PORT
  // Every port in turn loses its receive clock while all eight ports carry
  // 256-byte frames both ways at line rate. A statistics read of the pulled
  // port ends with the error flag after the time-out, and meanwhile the
  // other seven deliver frames upstream and every port, the pulled one too,
  // keeps sending.
  task automatic case_cable_pull_each();
    int unsigned value, status, timeouts_before, timeouts_after;
    int up_before[PORTS], down_before[PORTS];
    int timed_out;
    bit flagged;
    reg_read(R_REG_TIMEOUTS, timeouts_before);
    fork
      run_traffic(0, MIX_FIXED, 256, 1'b1, 1'b1);
      begin
        #(10 * US);
        for (int p = 0; p < PORTS; p++) begin
          phy_stop[p] = 1'b1;
          #(2 * US);
          up_before = up_frames;
          down_before = down_frames;
          reg_access(1'b0, port_reg(p, P_RX_FRAMES), 0, value, flagged);
          if (flagged) timed_out++;
          else tb_lib::error($sformatf("read of port %0d RX_FRAMES with its RXC stopped answered without the error flag", p));
          reg_read(port_reg(p, P_TX_FRAMES), value);
          reg_read(R_STATUS, status);
          if (status[8 + p]) tb_lib::error($sformatf("STATUS shows the stopped receive clock of port %0d running", p));
          for (int q = 0; q < PORTS; q++) begin
            if (q != p && up_frames[q] - up_before[q] < 10)
              tb_lib::error($sformatf("port %0d delivered %0d frames up while port %0d was pulled", q,
                              up_frames[q] - up_before[q], p));
            if (down_frames[q] - down_before[q] < 10)
              tb_lib::error($sformatf("port %0d sent %0d frames while port %0d was pulled", q,
                              down_frames[q] - down_before[q], p));
          end
          phy_stop[p] = 1'b0;
          #(5 * US);
          reg_read(R_STATUS, status);
          if (!status[8 + p]) tb_lib::error($sformatf("STATUS shows the receive clock of port %0d still stopped", p));
        end
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    reg_read(R_REG_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != timed_out)
      tb_lib::error($sformatf("REG_TIMEOUTS rose by %0d for %0d timed-out reads", timeouts_after - timeouts_before, timed_out));
    check_counters();
    case_detail = $sformatf(", %0d of 8 reads timed out, %0d frames up, %0d down", timed_out, sum(up_frames),
                            sum(down_frames));
  endtask

  // UPSTREAM CREDIT AFTER BAD BLOCKS
  // Isolated upstream bad blocks, one every one to two microseconds (the
  // host drops the check of a block it receives), under full traffic both
  // ways. A record in a lost block keeps its credit unless the adapter's
  // spent count returns it, so afterwards 2000-byte and 64-byte frames at
  // line rate must pass without loss or overflow. The short run holds 300
  // bad blocks, the long run 3,000. Downstream bad blocks are left to the
  // bad_block cases.
  task automatic case_bad_blocks_credit();
    int blocks = long_run ? 3000 : 300;
    int unsigned overflow_start[PORTS], overflow_before[PORTS], overflow_after[PORTS];
    int host_bad_before, lost_phase;
    read_port_counter(P_RX_OVERFLOW, overflow_start);
    host_bad_before = hn_host_status(2);
    allow_loss = 1'b1;
    port_overflow_allowed = '{default: 1'b1};
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        for (int i = 0; i < blocks; i++) begin
          #($urandom_range(1000, 2000) * 1000);
          hn_host_control(5, 1);
        end
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    lost_phase = total_lost();
    if (hn_host_status(2) - host_bad_before != blocks)
      tb_lib::error($sformatf("the host saw %0d bad blocks of %0d", hn_host_status(2) - host_bad_before, blocks));
    for (int p = 0; p < PORTS; p++)
      if (case_lost_down[p] != 0) tb_lib::error($sformatf("port %0d lost %0d down frames", p, case_lost_down[p]));
    read_port_counter(P_RX_OVERFLOW, overflow_before);
    overflow_adopt(overflow_start, overflow_before);
    credit_check();

    allow_loss = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      case_lost_up[p] = 0;
      case_lost_down[p] = 0;
    end
    traffic_stop = 1'b0;
    run_traffic(long_run ? 100 : 8, MIX_FIXED, 2000, 1'b1, 1'b1);
    run_traffic(long_run ? 1000 : 100, MIX_FIXED, 64, 1'b1, 1'b1);
    drain(2000 * US);
    read_port_counter(P_RX_OVERFLOW, overflow_after);
    for (int p = 0; p < PORTS; p++)
      if (overflow_after[p] != overflow_before[p])
        tb_lib::error($sformatf("port %0d RX_OVERFLOW rose by %0d at line rate after the bad blocks", p,
                        overflow_after[p] - overflow_before[p]));
    if (total_lost() != 0) tb_lib::error($sformatf("%0d frames lost at line rate after the bad blocks", total_lost()));
    check_counters();
    for (int p = 0; p < PORTS; p++) port_overflow_allowed[p] = overflow_after[p] != 0;
    case_detail = $sformatf(", %0d upstream bad blocks, %0d up frames lost in them, RX_OVERFLOW %0d, %0d frames each way after",
                            blocks, lost_phase, sum_difference(overflow_start, overflow_before), sum(down_frames));
  endtask

  // DOWNSTREAM CREDIT AFTER BAD BLOCKS
  // Isolated downstream bad blocks, one every 0.7 to 1.3 us (the host flips
  // one bit of the next block it sends, so two bad blocks always have a good
  // one between them), under full random traffic down on every port.
  // Records that touch a bad block are discarded, and their words come back
  // only when the locator adopts the host's sent counts. Afterwards every
  // port's credit must be whole, LINK_LOST_WORDS must have risen by exactly
  // the words of the lost frames, and 2000-byte and 64-byte frames must
  // leave every port at line rate without loss. The short run holds 400 bad
  // blocks, the long run 3,000. A flipped header bit can end its record as a
  // framing error instead of a discard, so the lost frames must lie between
  // the rise of LINK_DISCARDS and that plus the rise of LINK_FRAMING.
  task automatic case_bad_blocks_down();
    int blocks = long_run ? 3000 : 400;
    int sizes[2] = '{2000, 64};
    int frames[2];
    int unsigned bad[2], discards[2], lost_words[2], retrains[2], framing[2], credit_errors[2];
    int lost_frames;
    longint words_lost;
    real rates[2];
    if (long_run) frames = '{100, 1000};
    else frames = '{16, 200};

    reg_read(R_LINK_BAD_BLOCKS, bad[0]);
    reg_read(R_LINK_DISCARDS, discards[0]);
    reg_read(U_LINK_LOST_WORDS, lost_words[0]);
    reg_read(R_LINK_RETRAINS, retrains[0]);
    reg_read(R_LINK_FRAMING, framing[0]);
    reg_read(R_LINK_CREDIT_ERR, credit_errors[0]);

    // BAD BLOCKS UNDER TRAFFIC
    allow_loss = 1'b1;
    lost_down_words = 0;
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b0, 1'b1);
      begin
        for (int i = 0; i < blocks; i++) begin
          #($urandom_range(700, 1300) * 1000);
          hn_host_control(0, 1);
        end
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    lost_frames = total_lost();
    words_lost = lost_down_words;
    credit_check();

    reg_read(R_LINK_BAD_BLOCKS, bad[1]);
    reg_read(R_LINK_DISCARDS, discards[1]);
    reg_read(U_LINK_LOST_WORDS, lost_words[1]);
    reg_read(R_LINK_RETRAINS, retrains[1]);
    reg_read(R_LINK_FRAMING, framing[1]);
    reg_read(R_LINK_CREDIT_ERR, credit_errors[1]);
    if (bad[1] - bad[0] != blocks)
      tb_lib::error($sformatf("LINK_BAD_BLOCKS rose by %0d for %0d bad blocks", bad[1] - bad[0], blocks));
    if (retrains[1] != retrains[0])
      tb_lib::error($sformatf("LINK_RETRAINS rose by %0d over isolated bad blocks", retrains[1] - retrains[0]));
    if (credit_errors[1] != credit_errors[0])
      tb_lib::error($sformatf("LINK_CREDIT_ERR rose by %0d", credit_errors[1] - credit_errors[0]));
    if (lost_frames == 0) tb_lib::error("no down frame was lost in the bad blocks");
    if (longint'(lost_words[1] - lost_words[0]) != words_lost)
      tb_lib::error($sformatf("LINK_LOST_WORDS rose by %0d, the %0d lost frames held %0d words",
                      lost_words[1] - lost_words[0], lost_frames, words_lost));
    if (discards[1] - discards[0] > lost_frames || lost_frames > (discards[1] - discards[0]) + (framing[1] - framing[0]))
      tb_lib::error($sformatf("%0d frames lost, LINK_DISCARDS rose by %0d and LINK_FRAMING by %0d", lost_frames,
                      discards[1] - discards[0], framing[1] - framing[0]));

    // A port whose credit did not come back would hold the line-rate phase
    // until the case's time limit, so the case ends here.
    if (case_errors != 0) begin
      case_detail = $sformatf(", %0d downstream bad blocks, %0d frames lost in them", blocks, lost_frames);
      return;
    end

    // LINE RATE AFTER
    allow_loss = 1'b0;
    traffic_stop = 1'b0;
    check_rate_down = 1'b1;
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        case_lost_down[p] = 0;
        down_frames[p] = 0;
        down_byte_times[p] = 0;
      end
      run_traffic(frames[s], MIX_FIXED, sizes[s], 1'b0, 1'b1);
      drain(2000 * US);
      rates[s] = 1.0;
      for (int p = 0; p < PORTS; p++) begin
        real rate = 0.0;
        if (down_last_time[p] > down_first_time[p])
          rate = real'(down_byte_times[p]) * 8000.0 / real'(down_last_time[p] - down_first_time[p]);
        if (rate < rates[s]) rates[s] = rate;
        if (down_frames[p] != frames[s] || case_lost_down[p] != 0)
          tb_lib::error($sformatf("port %0d sent %0d of %0d frames of %0d bytes after the bad blocks", p, down_frames[p],
                          frames[s], sizes[s]));
      end
      if (rates[s] < 0.99)
        tb_lib::error($sformatf("down rate %0.4f of line rate at %0d bytes after the bad blocks", rates[s], sizes[s]));
    end
    check_rate_down = 1'b0;
    expect_reg(R_LINK_CREDIT_ERR, credit_errors[0], "LINK_CREDIT_ERR");
    check_counters();
    case_detail = $sformatf(", %0d downstream bad blocks, %0d frames lost in them (LINK_DISCARDS +%0d, LINK_FRAMING +%0d), LINK_LOST_WORDS +%0d, then %0d and %0d frames per port at %0.4f and %0.4f of line rate",
                            blocks, lost_frames, discards[1] - discards[0], framing[1] - framing[0],
                            lost_words[1] - lost_words[0], frames[0], frames[1], rates[0], rates[1]);
  endtask

  // HEADER PARITY
  // Three frames wait in the transmit buffer while PORT_CTRL holds the MAC
  // with transmit disabled. The MAC already holds the first header, so one
  // bit of the length in the second record's header word is flipped in the
  // buffer memory. The first frame must pass, the second and third must
  // never appear, the error is counted once, and the next frame passes.
  localparam int PARITY_TX_PORT = 4;
  localparam int PARITY_RX_PORT = 6;

  function automatic int cost_words(input int length);
    return (12 + length + 15) / 16;
  endfunction

  task automatic case_parity_transmit();
    int port = PARITY_TX_PORT;
    int unsigned value;
    tb_frame frames[4];
    logic [10:0] release_pointer;
    logic [9:0] address;
    longint deadline;
    int lengths[3] = '{200, 300, 400};
    int expected_words = 0;

    reg_write(port_reg(port, P_CTRL), 32'h1);
    #(2 * US);
    for (int i = 0; i < 3; i++) begin
      frames[i] = tb_lib::plain_frame(1'b1, port, lengths[i]);
      expected_words += cost_words(lengths[i]);
      send_down(frames[i]);
    end
    deadline = $time + 50 * US;
    while (11'(dut.port[PARITY_TX_PORT].u_tx_buffer.rd_commit - dut.port[PARITY_TX_PORT].u_tx_buffer.rd_release)
           != 11'(expected_words) && $time < deadline) #(100000);
    if ($time >= deadline) begin
      tb_lib::error("the three frames did not reach the transmit buffer");
      return;
    end
    release_pointer = dut.port[PARITY_TX_PORT].u_tx_buffer.rd_release;
    address = 10'(release_pointer + 11'(cost_words(lengths[0])));
    dut.port[PARITY_TX_PORT].u_tx_buffer.memory[address][16] = ~dut.port[PARITY_TX_PORT].u_tx_buffer.memory[address][16];

    loss_tag_limit_down[port] = frames[2].tag + 1;
    reg_write(port_reg(port, P_CTRL), 32'h3);
    #(20 * US);
    frames[3] = tb_lib::plain_frame(1'b1, port, 250);
    send_down(frames[3]);
    drain(200 * US);
    reg_read(port_reg(port, P_TX_PARITY), value);
    if (value != 1) tb_lib::error($sformatf("TX_PARITY reads %0d after one header parity error", value));
    counts[port].tx_parity = value;
    if (case_lost_down[port] != 2)
      tb_lib::error($sformatf("%0d of the two frames behind the bad header were lost", case_lost_down[port]));
    credit_check();
    clean_traffic(4);
    check_counters();
    case_detail = $sformatf(", TX_PARITY %0d, %0d frames emptied from the buffer", value, case_lost_down[port]);
  endtask

  // The read stage of a receive buffer checks a header when it prefetches
  // it, so the bit is flipped in the first header that the stage has not
  // read while the host's pause holds the packer. Every frame here is longer
  // than the prefetch FIFO, so each record ahead of the bad header has begun
  // to leave when that header is read and must arrive whole. The bad record
  // and the records behind it are lost with the buffer, the read side's ready
  // falls and rises once, RX_PARITY counts one, and the next frame passes.
  localparam int PARITY_RX_FRAMES = 5;

  task automatic case_parity_receive();
    int port = PARITY_RX_PORT;
    int lengths[PARITY_RX_FRAMES] = '{300, 400, 500, 350, 280};
    int headers[PARITY_RX_FRAMES];
    tb_frame frames[PARITY_RX_FRAMES + 1];
    int unsigned parity_before, value;
    logic [10:0] base, prefetched;
    logic [9:0] address;
    longint deadline;
    int words = 0, bad = -1, rises_before, rises;

    reg_read(port_reg(port, P_RX_PARITY), parity_before);
    hn_host_control(4, 1);
    #(5 * US);
    base = dut.port[PARITY_RX_PORT].u_rx_buffer.rd_commit;
    if (base != dut.port[PARITY_RX_PORT].u_rx_buffer.rd_release) begin
      tb_lib::error("the receive buffer of port 6 is not empty at the start");
      hn_host_control(4, 0);
      return;
    end
    for (int i = 0; i < PARITY_RX_FRAMES; i++) begin
      frames[i] = tb_lib::plain_frame(1'b0, port, lengths[i]);
      headers[i] = words;
      words += cost_words(lengths[i]);
      phy_queue[port].push_back(frames[i]);
    end

    // all records committed, and the read stage stopped on a full FIFO
    deadline = $time + 50 * US;
    while ((11'(dut.port[PARITY_RX_PORT].u_rx_buffer.rd_commit - base) != 11'(words) ||
            dut.port[PARITY_RX_PORT].u_rx_read.reserved != 16) && $time < deadline) #(100000);
    #(1 * US);
    prefetched = 11'(dut.port[PARITY_RX_PORT].u_rx_read.read_ptr - base);
    if (11'(dut.port[PARITY_RX_PORT].u_rx_buffer.rd_commit - base) != 11'(words) ||
        dut.port[PARITY_RX_PORT].u_rx_read.reserved != 16) begin
      tb_lib::error($sformatf("%0d of %0d words committed and %0d prefetched with the packer paused",
                      11'(dut.port[PARITY_RX_PORT].u_rx_buffer.rd_commit - base), words, prefetched));
      hn_host_control(4, 0);
      return;
    end
    for (int i = PARITY_RX_FRAMES - 1; i >= 0; i--) if (headers[i] >= prefetched) bad = i;
    if (bad < 1 || bad > PARITY_RX_FRAMES - 2) begin
      tb_lib::error($sformatf("the read stage has prefetched %0d words, no header to flip between two records",
                      prefetched));
      hn_host_control(4, 0);
      return;
    end
    address = 10'(base + 11'(headers[bad]));
    dut.port[PARITY_RX_PORT].u_rx_buffer.memory[address][16] = ~dut.port[PARITY_RX_PORT].u_rx_buffer.memory[address][16];

    // the records ahead of the bad header
    rises_before = rx_read_rises[port];
    hn_host_control(4, 0);
    deadline = $time + 100 * US;
    while (up_expected[port].size() > PARITY_RX_FRAMES - bad && $time < deadline) #(1 * US);
    if (up_expected[port].size() != PARITY_RX_FRAMES - bad)
      tb_lib::error($sformatf("%0d of the %0d records ahead of the bad header arrived", PARITY_RX_FRAMES -
                      up_expected[port].size(), bad));

    // the rest are lost, and the buffer takes the next frame
    loss_tag_limit_up[port] = frames[PARITY_RX_FRAMES - 1].tag + 1;
    #(20 * US);
    frames[PARITY_RX_FRAMES] = tb_lib::plain_frame(1'b0, port, 250);
    phy_queue[port].push_back(frames[PARITY_RX_FRAMES]);
    drain(200 * US);
    rises = rx_read_rises[port] - rises_before;
    if (rises != 1) tb_lib::error($sformatf("the read side of the receive buffer became ready %0d times", rises));
    if (case_lost_up[port] != PARITY_RX_FRAMES - bad)
      tb_lib::error($sformatf("%0d frames lost, %0d from the bad header on", case_lost_up[port], PARITY_RX_FRAMES - bad));
    reg_read(port_reg(port, P_RX_PARITY), value);
    if (value != parity_before + 1)
      tb_lib::error($sformatf("RX_PARITY went from %0d to %0d over one header parity error", parity_before, value));
    counts[port].rx_parity = parity_before + 1;
    clean_traffic(4);
    check_counters();
    case_detail = $sformatf(", header of frame %0d of %0d flipped with %0d words prefetched, RX_PARITY %0d, %0d frames emptied from the buffer",
                            bad + 1, PARITY_RX_FRAMES, prefetched, value, case_lost_up[port]);
  endtask

  // DATA PARITY IN A RECEIVE BUFFER
  // With the host's pause holding the packer, eight frames are committed to
  // the receive buffer of port 3, and bits are flipped in the buffer memory
  // of words that lie behind the first 2000-byte frame, far beyond what the
  // read stage and its stream pipe can hold (34 words). No header is hit, so
  // the buffer is never emptied. Every frame must reach the host with its
  // own stamp, with its flipped data bit, and with the FCS bytes inverted
  // from the flagged word on: all four for an error before the last word,
  // only those of the last word when it holds fewer than four bytes and
  // carries the error. A flip in a byte past the record's end is no error.
  // RX_PARITY counts one per flagged word.
  localparam int PARITY_DATA_PORT = 3;

  typedef struct {
    int frame;         // index into the frames
    int byte_index;    // frame byte, FCS included
    int bit_index;     // 0 to 7 for a data bit, 8 for the byte's parity bit
  } parity_flip_t;

  task automatic case_parity_receive_data();
    int port = PARITY_DATA_PORT;
    int lengths[8] = '{2000, 300, 262, 262, 300, 400, 200, 100};
    int expect_inverted[8] = '{0, 4, 2, 4, 0, 4, 4, 0};   // FCS bytes inverted, counted from the last
    int flagged_words = 6;
    parity_flip_t flips[$];
    int headers[8];
    tb_frame frames[8];
    int unsigned parity_before, value;
    logic [10:0] base;
    longint deadline;
    int words = 0, rises_before, rises, reach;

    // data bit in a middle word, parity bit of the 2-byte last word, data bit
    // in the word before it, parity bit past the record's end, two words in
    // one record, and the parity bit of frame byte 1, which shares the
    // header's word
    flips = '{'{1, 150, 0}, '{2, 260, 8}, '{3, 250, 7}, '{4, 300 + 4, 8}, '{5, 40, 3}, '{5, 200, 8}, '{6, 1, 8}};

    reg_read(port_reg(port, P_RX_PARITY), parity_before);
    hn_host_control(4, 1);
    #(5 * US);
    base = dut.port[PARITY_DATA_PORT].u_rx_buffer.rd_commit;
    if (base != dut.port[PARITY_DATA_PORT].u_rx_buffer.rd_release) begin
      tb_lib::error("the receive buffer of port 3 is not empty at the start");
      hn_host_control(4, 0);
      return;
    end
    for (int i = 0; i < 8; i++) begin
      frames[i] = tb_lib::plain_frame(1'b0, port, lengths[i]);
      frames[i].expect_data = frames[i].data;
      headers[i] = words;
      words += cost_words(lengths[i]);
      phy_queue[port].push_back(frames[i]);
    end
    deadline = $time + 100 * US;
    while (11'(dut.port[PARITY_DATA_PORT].u_rx_buffer.rd_commit - base) != 11'(words) && $time < deadline) #(100000);
    #(1 * US);
    reach = int'(10'(dut.port[PARITY_DATA_PORT].u_rx_buffer.rd_addr - base[9:0]));
    if (11'(dut.port[PARITY_DATA_PORT].u_rx_buffer.rd_commit - base) != 11'(words) || reach >= headers[1]) begin
      tb_lib::error($sformatf("%0d of %0d words committed and the read stage at word %0d with the packer paused",
                      11'(dut.port[PARITY_DATA_PORT].u_rx_buffer.rd_commit - base), words, reach));
      hn_host_control(4, 0);
      return;
    end

    // Record byte 12 + i holds frame byte i, so it lies in record word
    // (12 + i) / 16. The flipped data bits reach the host.
    foreach (flips[k]) begin
      int record_byte = 12 + flips[k].byte_index;
      int lane = record_byte % 16;
      logic [9:0] address = 10'(base + 11'(headers[flips[k].frame] + record_byte / 16));
      int position = flips[k].bit_index == 8 ? 128 + lane : 8 * lane + flips[k].bit_index;
      dut.port[PARITY_DATA_PORT].u_rx_buffer.memory[address][position] =
        ~dut.port[PARITY_DATA_PORT].u_rx_buffer.memory[address][position];
      if (flips[k].bit_index < 8)
        frames[flips[k].frame].expect_data[flips[k].byte_index] ^= 8'(1 << flips[k].bit_index);
    end
    foreach (frames[i])
      for (int b = 0; b < expect_inverted[i]; b++) frames[i].expect_data[lengths[i] - 1 - b] ^= 8'hFF;

    rises_before = rx_read_rises[port];
    hn_host_control(4, 0);
    drain(200 * US);
    rises = rx_read_rises[port] - rises_before;
    if (rises != 0) tb_lib::error($sformatf("the read side of the receive buffer became ready %0d times", rises));
    if (case_lost_up[port] != 0) tb_lib::error($sformatf("%0d frames lost", case_lost_up[port]));
    foreach (frames[i])
      if (tb_lib::fcs_good(frames[i].expect_data) != (expect_inverted[i] == 0))
        tb_lib::error($sformatf("frame %0d is expected with a%s FCS", i, expect_inverted[i] == 0 ? " good" : " bad"));
    reg_read(port_reg(port, P_RX_PARITY), value);
    if (value != parity_before + flagged_words)
      tb_lib::error($sformatf("RX_PARITY went from %0d to %0d over %0d flagged words", parity_before, value,
                      flagged_words));
    counts[port].rx_parity = value;
    clean_traffic(4);
    check_counters();
    case_detail = $sformatf(", %0d bits flipped in %0d frames behind %0d words, RX_PARITY +%0d, read stage at word %0d",
                            flips.size(), 6, headers[1], value - parity_before, reach);
  endtask
