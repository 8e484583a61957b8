  // Each case runs in a process of its own, as in interface_cases.
  task automatic fault_cases(input string name, output bit found);
    found = 1'b1;
    case (name)
      "upstream_partial_tail":   begin fork case_upstream_partial_tail(); join_none wait fork; end
      default: found = 1'b0;
    endcase
  endtask

  // UPSTREAM RECORDS ENDING IN A PARTIAL WORD
  // A 64-byte frame makes a record of 76 bytes, four full entries and a last
  // one of 12 bytes. Such records go up alone on an idle link, one every
  // 776 ns, which moves each one PHY byte further into the 256 ns in which
  // the core clock, the link word clock and the blocks repeat, until frames
  // have ended in every core cycle of that span. Then two or three ports end
  // frames of one length together, so that a record begins behind the
  // partial word of the one before. Last, the host's pause holds three
  // frames of every port, and on its release the packer fills the upstream
  // link FIFO far past the hold level of 12 entries before the last record
  // of the burst ends in a partial word. The host must see no framing error,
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
    int framing_before, repaired_before, bad_before, records_before, behind_before, behind_groups;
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
    if (behind_groups < GROUP_ROUNDS / 2)
      tb_lib::error($sformatf("only %0d records of %0d rounds began behind bytes of the record before",
                      behind_groups, GROUP_ROUNDS));

    // BURST AFTER A PAUSE
    // The records of a burst pack back to back, so its last one ends in a
    // partial word when their lengths plus headers are no multiple of 16.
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
    case_detail = $sformatf(", %0d records alone ending in %0d of the %0d core cycles of %0d ns, %0d begun behind another in %0d rounds of two or three ports, %0d bursts with last words of %s bytes, host framing errors +%0d, words returned +%0d",
                            singles, phases, PHASE_CYCLES, PHASE_SPAN / 1000, behind_groups, GROUP_ROUNDS, BURST_ROUNDS, tails,
                            hn_host_status(9) - framing_before, hn_host_status(6) - repaired_before);
  endtask
