// Self-checking top-level testbench of hn_top against the reference model.
module tb_top;

  timeunit 1ps;
  timeprecision 1ps;

  import hn_pkg::*;
  import tb_pkg::*;

  localparam longint US = 64'd1_000_000;   // ps

  // PINS
  logic        clk_osc = 1'b0;
  logic        rst_n = 1'b0;
  wire  [7:0]  rgmii_rxc, rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire  [7:0]  phy_rst_n;
  wire         mdc;
  wire         mdio;
  wire         pps;
  wire         link_rx_clk;
  wire  [17:0] link_rx_data;
  wire         link_tx_clk;
  wire  [17:0] link_tx_data;

  always #20000 clk_osc = ~clk_osc;

  hn_top dut (
    .clk_osc, .rst_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_rst_n, .mdc, .mdio, .pps,
    .link_rx_clk, .link_rx_data, .link_tx_clk, .link_tx_data
  );

  // PHYS
  for (genvar p = 0; p < PORTS; p++) begin : phy
    rgmii_phy #(.PORT(p)) u_phy (
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]),
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4*p +: 4])
    );
  end

  // RECEIVE CLOCK OFFSETS
  // Each receive clock is timed at the pins over its first 10,000 periods.
  // The model rounds its half period to whole femtoseconds, which makes up
  // to 0.25 ppm over that span, so an offset may differ by 0.5 ppm.
  localparam int RXC_PERIODS   = 10_000;
  localparam int RXC_TOLERANCE = 500;    // 0.001 ppm

  longint rxc_first_rise[PORTS];
  longint rxc_last_rise[PORTS];
  int     rxc_rises[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : rxc_timing
    always @(posedge rgmii_rxc[p])
      if (rxc_rises[p] <= RXC_PERIODS) begin
        if (rxc_rises[p] == 0) rxc_first_rise[p] = $time;
        rxc_last_rise[p] = $time;
        rxc_rises[p]++;
      end
  end

  task automatic check_receive_clocks();
    longint span, nominal = longint'(RXC_PERIODS) * 8000;
    int offset;
    for (int p = 0; p < PORTS; p++) begin
      if (rxc_rises[p] <= RXC_PERIODS) begin
        tb_lib::error($sformatf("receive clock %0d rose only %0d times", p, rxc_rises[p]));
        continue;
      end
      span = rxc_last_rise[p] - rxc_first_rise[p];
      offset = int'((span - nominal) * 1_000_000_000 / nominal);
      if (offset - phy_ppm[p] > RXC_TOLERANCE || phy_ppm[p] - offset > RXC_TOLERANCE)
        tb_lib::error($sformatf("receive clock %0d runs at %0.3f ppm, set to %0.3f ppm", p, real'(offset) / 1000.0,
                        real'(phy_ppm[p]) / 1000.0));
    end
  endtask

  // PIN TRACE
  // +trace=<file> writes the time of every frame start at the PHYs, every
  // link word and every frame the host queues, so that two builds can be
  // compared at the pins.
  for (genvar p = 0; p < PORTS; p++) begin : pin_trace
    always @(posedge rgmii_tx_ctl[p])
      if (trace_file != 0) $fdisplay(trace_file, "%0d tx_ctl %0d", $time, p);
    always @(posedge rgmii_rx_ctl[p])
      if (trace_file != 0) $fdisplay(trace_file, "%0d rx_ctl %0d", $time, p);
  end

  // HOST
  host_link u_host (
    .link_rx_clk, .link_rx_data, .link_tx_clk, .link_tx_data
  );

  // TIME OF DAY AT THE PINS
  // The synthesized netlist is flat, but it keeps the counter's nets under
  // their hierarchical names.
`ifdef GATE_LEVEL
  always @(posedge dut.\u_tod.clk )
    tb_lib::tod_record($time, 64'(dut.\u_tod.seconds ), 32'(dut.\u_tod.nanoseconds ), dut.\u_tod.fraction );
`else
  logic [77:0] egress_leaf[PORTS];
  logic [61:0] ingress_leaf[PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : leaf
    assign egress_leaf[p] = dut.port[p].tod_egress;
    assign ingress_leaf[p] = dut.port[p].tod_ingress;
  end

  always @(posedge dut.u_tod.clk) begin
    for (int p = 0; p < PORTS; p++) begin
      tb_lib::egress_leaf_record(p, egress_leaf[p]);
      tb_lib::ingress_leaf_record(p, ingress_leaf[p]);
    end
    tb_lib::tod_record($time, 64'(dut.u_tod.seconds), 32'(dut.u_tod.nanoseconds), dut.u_tod.fraction);
  end
`endif

  longint pps_rise_time;
  always @(posedge pps) pps_rise_time = $time;

  // MDIO PHYS
  // PHY addresses 0 to 7 answer Clause 22 frames. Read data leaves 10 ns
  // after the rising MDC edge that sampled the bit before.
  logic        mdio_drive = 1'b0;
  logic        mdio_out = 1'b1;
  logic [15:0] mdio_regs[PORTS][32];
  int          mdio_ones;
  int          mdio_position = -1;
  logic [13:0] mdio_header;
  logic [15:0] mdio_shift;
  int          mdio_reads_served;

  assign mdio = mdio_drive ? mdio_out : 1'bz;
  pullup (mdio);

  initial
    for (int a = 0; a < PORTS; a++)
      for (int r = 0; r < 32; r++) mdio_regs[a][r] = 16'h1000 * (r % 16) + 16'h0100 * a + 16'(r * 7);

  always @(posedge mdc) begin
    logic bit_in, read, present;
    logic [4:0] phy_address, reg_address;
    bit_in = (mdio !== 1'b0);
    if (mdio_position < 0) begin
      if (bit_in) mdio_ones++;
      else begin
        if (mdio_ones >= 32) mdio_position = 1;
        mdio_ones = 0;
      end
    end else begin
      if (mdio_position < 14) mdio_header[13 - mdio_position] = bit_in;
      phy_address = mdio_header[9:5];
      reg_address = mdio_header[4:0];
      read = (mdio_header[11:10] == 2'b10);
      present = (phy_address < PORTS);
      if (mdio_position == 14 && read && present) begin
        mdio_out   <= #10000 1'b0;
        mdio_drive <= #10000 1'b1;
        mdio_shift = mdio_regs[phy_address][reg_address];
        mdio_reads_served++;
      end else if (mdio_position >= 15 && mdio_position <= 30 && read && present) begin
        mdio_out <= #10000 mdio_shift[15];
        mdio_shift = {mdio_shift[14:0], 1'b0};
      end else if (mdio_position >= 16 && !read) begin
        mdio_shift = {mdio_shift[14:0], bit_in};
      end
      if (mdio_position == 31) begin
        if (read) mdio_drive <= #10000 1'b0;
        else if (present && mdio_header[11:10] == 2'b01) mdio_regs[phy_address][reg_address] = mdio_shift;
        mdio_position = -1;
      end else mdio_position++;
    end
  end

  // HOST RECEIVE POLLING
  bit          reg_done[256];
  bit          reg_error_flag[256];
  int          reg_answer_address[256];
  int unsigned reg_answer_data[256];
  longint      reg_responses;

  initial begin
    int port, no_stamp, tag, write, flag, address;
    int unsigned seconds, nanoseconds, data;
    wait (host_ready);
    forever begin
      #16000;
      while (hn_host_rx_frame(BUF_HOST_RX, port, no_stamp, seconds, nanoseconds) != 0)
        tb_lib::check_up_frame(port, no_stamp, seconds, nanoseconds);
      while (hn_host_rx_reg(tag, write, flag, address, data) != 0) begin
        tag &= 255;
        reg_done[tag] = 1'b1;
        reg_error_flag[tag] = (flag != 0);
        reg_answer_address[tag] = address;
        reg_answer_data[tag] = data;
        reg_responses++;
      end
    end
  end

  // REGISTER ACCESS
  localparam int R_ID = 16'h0000, R_VERSION = 16'h0001, R_SCRATCH = 16'h0002, R_RESET = 16'h0003;
  localparam int R_STATUS = 16'h0004;
  localparam int R_TOD_SEC_LO = 16'h0009, R_TOD_NS = 16'h000A;
  localparam int R_TOD_SET_SEC_HI = 16'h0010, R_TOD_SET_SEC_LO = 16'h0011, R_TOD_SET_NS = 16'h0012;
  localparam int R_TOD_CMD = 16'h0014;
  localparam int R_LINK_BAD_BLOCKS = 16'h0020, R_LINK_RETRAINS = 16'h0021, R_LINK_FRAMING = 16'h0022;
  localparam int R_LINK_DISCARDS = 16'h0023, R_LINK_CREDIT_ERR = 16'h0025;
  localparam int R_REG_DROPS = 16'h0026, R_REG_TIMEOUTS = 16'h0027;
  localparam int R_MDIO = 16'h0400;

  localparam int P_CTRL = 16'h00, P_INGRESS_CAL = 16'h01, P_EGRESS_CAL = 16'h02;
  localparam int P_RX_FRAMES = 16'h10, P_RX_BYTES = 16'h11, P_RX_FCS_ERRORS = 16'h12;
  localparam int P_RX_RUNTS = 16'h13, P_RX_OVERSIZE = 16'h14, P_RX_OVERFLOW = 16'h15;
  localparam int P_RX_NO_STAMP = 16'h16, P_RX_ERRORS = 16'h17;
  localparam int P_TX_FRAMES = 16'h20, P_TX_BYTES = 16'h21, P_TX_ONE_STEP = 16'h22;
  localparam int P_TX_NOT_EVENT = 16'h23, P_TX_SATURATED = 16'h24, P_TX_PARITY = 16'h25;
  localparam int P_TX_DISCARDS = 16'h30, P_TX_OVERFLOW = 16'h31, P_RX_PARITY = 16'h32;

  function automatic int port_reg(input int port, input int offset);
    return 16'h0100 + 16'h40 * port + offset;
  endfunction

  int reg_unanswered;

  // One access. The time-out is far beyond the 4096-cycle register time-out
  // plus an MDIO frame and eight requests queued ahead.
  task automatic reg_access(input bit write, input int address, input int unsigned data,
                            output int unsigned result, output bit flagged);
    int tag;
    longint deadline = $time + 2000 * US;
    tag = hn_host_send_reg(write, address, data) & 255;
    reg_done[tag] = 1'b0;
    while (!reg_done[tag] && $time < deadline) #16000;
    if (!reg_done[tag]) begin
      tb_lib::error($sformatf("register %04x %s got no answer", address, write ? "write" : "read"));
      reg_unanswered++;
      result = 0;
      flagged = 1'b1;
      return;
    end
    reg_done[tag] = 1'b0;
    if (reg_answer_address[tag] != address)
      tb_lib::error($sformatf("answer to register %04x names register %04x", address, reg_answer_address[tag]));
    result = reg_answer_data[tag];
    flagged = reg_error_flag[tag];
  endtask

  task automatic reg_read(input int address, output int unsigned data);
    bit flagged;
    reg_access(1'b0, address, 0, data, flagged);
    if (flagged) tb_lib::error($sformatf("read of register %04x answered with the error flag", address));
  endtask

  task automatic reg_write(input int address, input int unsigned data);
    int unsigned echo;
    bit flagged;
    reg_access(1'b1, address, data, echo, flagged);
    if (flagged) tb_lib::error($sformatf("write of register %04x answered with the error flag", address));
  endtask

  task automatic expect_reg(input int address, input int unsigned expected, input string name);
    int unsigned value;
    reg_read(address, value);
    if (value != expected)
      tb_lib::error($sformatf("%s (%04x) reads %0d, expected %0d", name, address, value, expected));
  endtask

  // PORT COUNTERS
  // The reads of one port go out together and are matched by tag, so a check
  // costs about one link round trip per port.
  task automatic check_port(input int port);
    int          offsets[$];
    int unsigned expected[$];
    string       names[$];
    int          tags[$];
    longint      deadline;

    offsets = '{P_RX_FRAMES, P_RX_BYTES, P_RX_FCS_ERRORS, P_RX_RUNTS, P_RX_OVERSIZE, P_RX_NO_STAMP,
                P_RX_ERRORS, P_TX_FRAMES, P_TX_BYTES, P_TX_ONE_STEP, P_TX_NOT_EVENT, P_TX_SATURATED,
                P_TX_PARITY, P_RX_PARITY, P_TX_OVERFLOW};
    names = '{"RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_RUNTS", "RX_OVERSIZE", "RX_NO_STAMP",
              "RX_ERRORS", "TX_FRAMES", "TX_BYTES", "TX_ONE_STEP", "TX_NOT_EVENT", "TX_SATURATED",
              "TX_PARITY", "RX_PARITY", "TX_OVERFLOW"};
    expected = '{32'(counts[port].rx_frames), 32'(counts[port].rx_bytes), 32'(counts[port].rx_fcs_errors),
                 32'(counts[port].rx_runts), 32'(counts[port].rx_oversize), 32'(counts[port].rx_no_stamp),
                 32'(counts[port].rx_errors),
                 32'(counts[port].tx_frames), 32'(counts[port].tx_bytes), 32'(counts[port].tx_one_step),
                 32'(counts[port].tx_not_event), 32'(counts[port].tx_saturated), 32'(counts[port].tx_parity),
                 32'(counts[port].rx_parity), 0};
    if (!port_overflow_allowed[port]) begin
      offsets.push_back(P_RX_OVERFLOW);
      names.push_back("RX_OVERFLOW");
      expected.push_back(0);
    end

    foreach (offsets[i]) begin
      automatic int tag = hn_host_send_reg(0, port_reg(port, offsets[i]), 0) & 255;
      reg_done[tag] = 1'b0;
      tags.push_back(tag);
    end
    deadline = $time + 2000 * US;
    foreach (tags[i]) begin
      while (!reg_done[tags[i]] && $time < deadline) #16000;
      if (!reg_done[tags[i]]) begin
        tb_lib::error($sformatf("register %04x read got no answer", port_reg(port, offsets[i])));
        reg_unanswered++;
      end else begin
        reg_done[tags[i]] = 1'b0;
        if (reg_error_flag[tags[i]])
          tb_lib::error($sformatf("read of register %04x answered with the error flag", port_reg(port, offsets[i])));
        else if (reg_answer_data[tags[i]] != expected[i])
          tb_lib::error($sformatf("port %0d %s (%04x) reads %0d, expected %0d", port, names[i],
                          port_reg(port, offsets[i]), reg_answer_data[tags[i]], expected[i]));
      end
    end
  endtask

  bit port_overflow_allowed[PORTS];

  // all ports in parallel, so the reads overlap on the link
  // Ports are checked one after another. Checking them in forked processes
  // mixed up the port numbers of concurrent calls under Verilator.
  task automatic check_counters(input bit [PORTS-1:0] mask = '1);
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) check_port(p);
  endtask

  // take the counters of a port as they are, after a reset made them uncertain
  task automatic adopt_counts(input int port);
    int unsigned value;
    reg_read(port_reg(port, P_RX_FRAMES), value);     counts[port].rx_frames = value;
    reg_read(port_reg(port, P_RX_BYTES), value);      counts[port].rx_bytes = value;
    reg_read(port_reg(port, P_RX_FCS_ERRORS), value); counts[port].rx_fcs_errors = value;
    reg_read(port_reg(port, P_RX_RUNTS), value);      counts[port].rx_runts = value;
    reg_read(port_reg(port, P_RX_OVERSIZE), value);   counts[port].rx_oversize = value;
    reg_read(port_reg(port, P_RX_NO_STAMP), value);   counts[port].rx_no_stamp = value;
    reg_read(port_reg(port, P_TX_FRAMES), value);     counts[port].tx_frames = value;
    reg_read(port_reg(port, P_TX_BYTES), value);      counts[port].tx_bytes = value;
    reg_read(port_reg(port, P_TX_ONE_STEP), value);   counts[port].tx_one_step = value;
    reg_read(port_reg(port, P_TX_NOT_EVENT), value);  counts[port].tx_not_event = value;
    reg_read(port_reg(port, P_TX_SATURATED), value);  counts[port].tx_saturated = value;
  endtask

  // TRAFFIC
  localparam int MIX_FIXED  = 0;   // plain frames of one size
  localparam int MIX_RANDOM = 1;   // plain frames of random size
  localparam int MIX_FULL   = 2;   // PTP forms, flagged frames, bad frames

  function automatic int random_size();
    return ($urandom_range(0, 1) == 1) ? $urandom_range(MIN_FRAME, MAX_FRAME) : $urandom_range(MIN_FRAME, 256);
  endfunction

  function automatic tb_frame make_up_frame(input int port, input int mix, input int size);
    int choice = $urandom_range(0, 99);
    tb_frame frame;
    if (mix == MIX_FIXED) return tb_lib::plain_frame(1'b0, port, size);
    if (mix == MIX_RANDOM || choice < 60) return tb_lib::plain_frame(1'b0, port, random_size());
    if (choice < 78) return tb_lib::random_event_frame(1'b0, port, $urandom_range(0, 1) == 1);
    if (choice < 88) return tb_lib::bad_fcs_frame(port, random_size());
    if (choice < 94) return tb_lib::sized_frame(port, $urandom_range(24, 63), KIND_RUNT);
    return tb_lib::sized_frame(port, $urandom_range(MAX_FRAME + 1, MAX_FRAME + 100), KIND_OVERSIZE);
  endfunction

  function automatic tb_frame make_down_frame(input int port, input int mix, input int size);
    int choice = $urandom_range(0, 99);
    tb_frame frame;
    if (mix == MIX_FIXED) return tb_lib::plain_frame(1'b1, port, size);
    if (mix == MIX_RANDOM || choice < 55) return tb_lib::plain_frame(1'b1, port, random_size());
    if (choice < 85) return tb_lib::random_event_frame(1'b1, port, $urandom_range(0, 1) == 1);
    if (choice < 90) begin
      // general message, flagged
      frame = tb_lib::ptp_frame(1'b1, port, $urandom_range(0, 2), $urandom_range(0, 2),
                        ($urandom_range(0, 1) == 1) ? 8 : 11, 5, 0, 1'b0, 0);
      frame.one_step = 1'b1;
      frame.expect_rewrite = REWRITE_NOT_EVENT;
      return frame;
    end
    if (choice < 95) begin
      frame = tb_lib::plain_frame(1'b1, port, random_size());
      frame.one_step = 1'b1;
      frame.expect_rewrite = REWRITE_NOT_EVENT;
      return frame;
    end
    // event form, not flagged
    frame = tb_lib::random_event_frame(1'b1, port, 1'b0);
    frame.one_step = 1'b0;
    frame.expect_rewrite = REWRITE_ANY;
    return frame;
  endfunction

  task automatic send_down(tb_frame frame);
    if (frame.one_step) tb_lib::pick_ref_time(frame.ref_seconds, frame.ref_nanoseconds);
    tb_lib::to_buffer(BUF_HOST_TX, frame.data, frame.data.size());
    frame.queued_time = $time;
    if (trace_file != 0) $fdisplay(trace_file, "%0d queue %0d tag %0d", $time, frame.port, frame.tag);
    down_expected[frame.port].push_back(frame);
    void'(hn_host_send_frame(frame.port, BUF_HOST_TX, int'(frame.one_step), frame.ref_seconds,
                             frame.ref_nanoseconds));
  endtask

  bit traffic_stop;
  bit down_hold;      // the host queues no further down frames

  // Keeps every PHY in the mask busy and the host queue filled until each
  // port has had its frames. A count of 0 runs until traffic_stop.
  // +up_spread=N lengthens the gap after each port's first frame by p / 8
  // of N percent of a frame time, so that the ports' frames spread apart.
  int up_spread = 0;
  initial void'($value$plusargs("up_spread=%d", up_spread));

  task automatic feed_up(input int frames, input int mix, input int size, input bit [PORTS-1:0] mask,
                         input int gap);
    int sent[PORTS];
    bit busy;
    do begin
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (mask[p] && (frames == 0 || sent[p] < frames)) begin
          busy = 1'b1;
          if (phy_queue[p].size() < 2 && !phy_stop[p]) begin
            tb_frame frame = make_up_frame(p, mix, size);
            frame.gap = gap;
            if (sent[p] == 0) frame.gap += p * (size + 20) * up_spread / (100 * PORTS);
            phy_queue[p].push_back(frame);
            sent[p]++;
          end
        end
      #100000;
    end while (busy && !traffic_stop);
  endtask

  task automatic feed_down(input int frames, input int mix, input int size, input bit [PORTS-1:0] mask);
    int sent[PORTS];
    int port = 0;
    bit busy;
    do begin
      busy = 1'b0;
      for (int i = 0; i < PORTS; i++)
        if (mask[i] && (frames == 0 || sent[i] < frames)) busy = 1'b1;
      for (int i = 0; i < 2 * PORTS && busy && !down_hold && hn_host_status(8) < 48; i++) begin
        port = (port + 1) % PORTS;
        if (mask[port] && (frames == 0 || sent[port] < frames)) begin
          send_down(make_down_frame(port, mix, size));
          sent[port]++;
        end
      end
      #100000;
    end while (busy && !traffic_stop);
  endtask

  task automatic run_traffic(input int frames, input int mix, input int size, input bit up, input bit down,
                             input bit [PORTS-1:0] mask = '1, input int gap = 12);
    fork
      if (up) feed_up(frames, mix, size, mask, gap);
      if (down) feed_down(frames, mix, size, mask);
    join
  endtask

  // Waits until every frame has arrived, or until nothing has arrived for
  // 50 us with the host queue and the PHYs empty. Frames still missing then
  // are lost, which is an error unless the case allows it.
  task automatic drain(input longint timeout);
    longint deadline = $time + timeout;
    longint started = $time;
    bit quiet;
    do begin
      #1000000;
      // Frames already sent by the host are still in flight, so silence
      // counts only from the start of the drain.
      quiet = hn_host_status(8) == 0 && $time - (last_arrival > started ? last_arrival : started) > 50 * US;
      for (int p = 0; p < PORTS; p++) if (phy_queue[p].size() != 0 || phy_busy[p]) quiet = 1'b0;
    end while ($time < deadline && tb_lib::frames_outstanding() != 0 && !quiet);
    for (int p = 0; p < PORTS; p++) begin
      if (phy_queue[p].size() != 0 || phy_busy[p])
        tb_lib::error($sformatf("PHY %0d still holds %0d frames", p, phy_queue[p].size()));
      foreach (down_expected[p][i])
        if (!tb_lib::loss_allowed(1'b1, p, down_expected[p][i].tag))
          tb_lib::error($sformatf("tag %0d for port %0d never left the port", down_expected[p][i].tag, p));
      foreach (up_expected[p][i])
        if (!tb_lib::loss_allowed(1'b0, p, up_expected[p][i].tag))
          tb_lib::error($sformatf("tag %0d from port %0d never reached the host", up_expected[p][i].tag, p));
      case_lost_down[p] += down_expected[p].size();
      foreach (down_expected[p][i]) lost_down_words += tb_lib::up_record_words(down_expected[p][i].data.size() + 4);
      case_lost_up[p] += up_expected[p].size();
      down_expected[p].delete();
      up_expected[p].delete();
    end
  endtask

  function automatic int total_lost();
    int total = 0;
    for (int p = 0; p < PORTS; p++) total += case_lost_up[p] + case_lost_down[p];
    return total;
  endfunction

  // waits until the host endpoint is locked and sees the far end locked
  task automatic wait_lock(input longint timeout, output longint took);
    longint start = $time;
    while ($time - start < timeout && !(hn_host_status(0) == 2 && hn_host_status(1) == 1)) #100000;
    took = $time - start;
  endtask

  function automatic bit locked();
    return hn_host_status(0) == 2 && hn_host_status(1) == 1;
  endfunction

  // CASES
  string   case_name;
  string   case_detail;
  int      cases_passed;
  int      cases_failed;
  longint  case_started;
  bit      link_up_seen;

  task automatic begin_case(input string name);
    case_name = name;
    case_detail = "";
    case_errors = 0;
    case_started = $time;
    stamp_tolerance_hits = 0;
    stamp_jump_hits = 0;
    stamp_zero_hits = 0;
    stamp_jump_from = 0;
    stamp_jump_to = 0;
    stamp_restart_from = 64'h7FFF_FFFF_FFFF_FFFF;
    allow_loss = 1'b0;
    traffic_stop = 1'b0;
    check_rate_down = 1'b0;
    watch_levels = 1'b0;
    watch_case = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      case_lost_up[p] = 0;
      case_lost_down[p] = 0;
      up_zero_fill_left[p] = 0;
      stamp_zero_before[p] = 0;
      down_frames[p] = 0;
      up_frames[p] = 0;
      down_byte_times[p] = 0;
    end
  endtask

  task automatic end_case();
    string line;
    if (stamp_tolerance_hits != 0)
      case_detail = {case_detail, $sformatf(", %0d stamps within 100 ps of a ref edge", stamp_tolerance_hits)};
    line = $sformatf("%s, %0.1f us", case_name, real'($time - case_started) / 1.0e6);
    if (case_errors == 0) begin
      cases_passed++;
      $display("PASS %s%s", line, case_detail);
    end else begin
      cases_failed++;
      $display("FAIL %s%s (%0d errors)", line, case_detail, case_errors);
    end
  endtask

  // A case that overruns its limit is stopped, counted as failed, and its
  // frames are dropped so that the next case starts clean.
  task automatic run_case(input string name, input longint limit);
    begin_case(name);
    if (!link_up_seen && name != "power_up_lock") begin
      tb_lib::error("not run, the link never locked");
      end_case();
      return;
    end
    fork
      case_body(name);
      begin
        #(limit);
        tb_lib::error($sformatf("simulation time-out after %0d us", limit / US));
      end
    join_any
    disable fork;
    traffic_stop = 1'b1;
    if (case_errors != 0) begin
      link_stop = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        phy_stop[p] = 1'b0;
        phy_queue[p].delete();
      end
      #(20 * US);
      for (int p = 0; p < PORTS; p++) begin
        up_expected[p].delete();
        down_expected[p].delete();
      end
    end
    end_case();
  endtask

  task automatic case_body(input string name);
    case (name)
      "power_up_lock":        case_power_up();
      "registers":            case_registers();
      "single_frame_idle":    case_single_frame();
      "reg_then_frame_lanes": case_reg_then_frame();
      "mixed_traffic":        case_mixed();
      "bad_block_mid_frame":  begin fork case_bad_block(1'b1); join_none wait fork; end
      "bad_block_then_idle":  begin fork case_bad_block(1'b0); join_none wait fork; end
      "ingress_rollover":     case_rollover();
      "rate_64":              case_rate(64);
      "rate_65":              case_rate(65);
      "rate_69":              case_rate(69);
      "rate_1522":            case_rate(1522);
      "rate_2000":            case_rate(2000);
      "size_sweep":           case_size_sweep();
      "cable_pull":           case_cable_pull();
      "mdio_reads":           case_mdio();
      "credit_overflow":      case_overflow();
      "checksum_deadline":    case_deadline();
      "checksum_zero":        case_checksum_zero();
`ifndef GATE_LEVEL
      "link_drop_relock":     begin fork case_link_drop(); join_none wait fork; end
      "port_reset":           case_port_reset();
`endif
      default: begin
        bit found = 1'b0;
        unit_cases(name, found);
        if (!found) interface_cases(name, found);
        if (!found) fault_cases(name, found);
`ifndef GATE_LEVEL
        if (!found) reset_cases(name, found);
`endif
        if (!found) tb_lib::error($sformatf("no case named %s", name));
      end
    endcase
  endtask

  // UNIT AND RESET CASES
  // The reset cases and the first-transfer probes follow names inside the
  // design, so the gate-level build leaves them out.
  `include "cases_units.svh"
  `include "cases_interface.svh"
  `include "cases_faults.svh"
`ifndef GATE_LEVEL
  `include "crossings.svh"
  `include "cases_resets.svh"
`endif

  // POWER-UP
  task automatic case_power_up();
    longint took;
    int unsigned status;
    wait_lock(1000 * US - ($time - rst_release), took);
    if (!locked()) begin
      tb_lib::error($sformatf("link not locked %0d us after reset (host state %0d, far lock %0d)",
                      ($time - rst_release) / US, hn_host_status(0), hn_host_status(1)));
      return;
    end
    link_up_seen = 1'b1;
    case_detail = $sformatf(", locked %0.1f us after reset", real'($time - rst_release) / 1.0e6);
    check_receive_clocks();
    // The PHY resets stay low for 2^20 core cycles (13.4 ms) after power-on.
    if (phy_rst_n !== 8'h00) tb_lib::error($sformatf("phy_rst_n is %b during the PHY reset hold", phy_rst_n));
    reg_read(R_STATUS, status);
    if (status[1:0] != 2'd2) tb_lib::error($sformatf("STATUS receiver state %0d", status[1:0]));
    if (!status[2]) tb_lib::error("STATUS shows no far lock");
    if (!status[5] || !status[6]) tb_lib::error("STATUS shows a PLL unlocked");
    if (status[15:8] != 8'hFF) tb_lib::error($sformatf("STATUS receive clocks running %02x", status[15:8]));
    if (status[23:16] != 8'hFF) tb_lib::error($sformatf("STATUS ports ready %02x", status[23:16]));
  endtask

  task automatic setup_ports();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, P_CTRL), 32'h3);
      reg_write(port_reg(p, P_EGRESS_CAL), 32'(egress_cal[p]));
      reg_write(port_reg(p, P_INGRESS_CAL), 32'(ingress_cal[p]));
    end
  endtask

  // REGISTERS
  task automatic case_registers();
    int unsigned value;
    bit flagged;
    expect_reg(R_ID, 32'h484E4943, "ID");
    expect_reg(R_VERSION, 32'h00020002, "VERSION");
    reg_write(R_SCRATCH, 32'hA5C3_0F96);
    expect_reg(R_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    reg_write(R_SCRATCH, 32'h0);
    for (int p = 0; p < PORTS; p++) expect_reg(port_reg(p, P_CTRL), 32'h3, $sformatf("port %0d PORT_CTRL", p));
    expect_reg(port_reg(3, P_EGRESS_CAL), 32'(egress_cal[3]), "port 3 EGRESS_CAL");
    reg_access(1'b0, 16'h00FF, 0, value, flagged);
    if (!flagged) tb_lib::error("read of unused register 00FF answered without the error flag");
    expect_reg(R_LINK_FRAMING, 0, "LINK_FRAMING");
    expect_reg(R_REG_DROPS, 0, "REG_DROPS");
    check_counters();
  endtask

  // ONE FRAME, THEN IDLE
  task automatic case_single_frame();
    longint worst_down, worst_up, started;
    tb_frame frame;
    for (int p = 0; p < PORTS; p++) begin
      frame = tb_lib::plain_frame(1'b1, p, 64);
      send_down(frame);
      started = $time;
      while (down_expected[p].size() != 0 && $time - started < 20 * US) #8000;
      if (down_expected[p].size() != 0) tb_lib::error($sformatf("frame for port %0d not sent within 20 us", p));
      else if (down_latency_last > worst_down) worst_down = down_latency_last;

      frame = tb_lib::plain_frame(1'b0, p, 64);
      phy_queue[p].push_back(frame);
      started = $time;
      while ((phy_queue[p].size() != 0 || phy_busy[p] || up_expected[p].size() != 0) &&
             $time - started < 20 * US) #8000;
      if (up_expected[p].size() != 0) tb_lib::error($sformatf("frame from port %0d not delivered within 20 us", p));
      else if (up_latency_last > worst_up) worst_up = up_latency_last;
    end
    case_detail = $sformatf(", latency down %0.3f us (host queue to SFD), up %0.3f us (last byte to host)",
                            real'(worst_down) / 1.0e6, real'(worst_up) / 1.0e6);
  endtask

  // REGISTER RECORD, THEN A FRAME, AT EVERY START LANE
  // A frame of 64 + k bytes takes 72 + k link bytes, so the request behind
  // it starts at lane k, and the next frame at lane k too.
  task automatic case_reg_then_frame();
    int starts, tag;
    int unsigned value;
    bit flagged;
    longint deadline;
    for (int k = 0; k < 8; k++) reg_frame_lanes[k] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      drain(50 * US);
      #(2 * US);
      starts = record_starts;
      send_down(tb_lib::plain_frame(1'b1, k, 64 + k));
      deadline = $time + 20 * US;
      while (record_starts == starts && $time < deadline) #1000;
      tag = hn_host_send_reg(0, R_SCRATCH, 0) & 255;
      reg_done[tag] = 1'b0;
      send_down(tb_lib::plain_frame(1'b1, k, 64));
      deadline = $time + 2000 * US;
      while (!reg_done[tag] && $time < deadline) #16000;
      if (!reg_done[tag]) tb_lib::error($sformatf("request behind a %0d-byte frame got no answer", 64 + k));
      reg_done[tag] = 1'b0;
    end
    drain(100 * US);
    for (int k = 0; k < 8; k++)
      if (!reg_frame_lanes[k]) tb_lib::error($sformatf("no request at lane %0d was followed by a frame", k));
  endtask

  // PARTS OF A LONG CASE
  // The long run splits its longest cases into parts that run side by side,
  // each in a simulation of its own. A group name/A/B gives the case
  // +part_from=A +part_to=B. A part reseeds from its first index, because
  // parts run with one seed would otherwise draw the same frames.
  function automatic bit part_range(input int count, output int from, output int to);
    int value;
    from = 1;
    to = count;
    if ($value$plusargs("part_from=%d", value)) from = value;
    if ($value$plusargs("part_to=%d", value)) to = value;
    if (from < 1 || to > count || from > to) begin
      tb_lib::error($sformatf("part %0d to %0d is not within 1 to %0d", from, to, count));
      return 1'b0;
    end
    if (from != 1 || to != count) void'($urandom(run_seed * 7919 + from));
    return 1'b1;
  endfunction

  // MIXED TRAFFIC
  task automatic case_mixed();
    int frames = long_run ? 3000 : 120;
    int from, to;
    if (!part_range(frames, from, to)) return;
    run_traffic(to - from + 1, MIX_FULL, 0, 1'b1, 1'b1);
    drain(2000 * US);
    check_counters();
    case_detail = $sformatf(", frames %0d to %0d of %0d per port, %0d frames up, %0d down", from, to, frames,
                            sum(up_frames), sum(down_frames));
  endtask

  function automatic int sum(input int values[PORTS]);
    int total = 0;
    foreach (values[i]) total += values[i];
    return total;
  endfunction

  // BAD BLOCKS
  // The corruption is requested in the middle of a 2000-byte record, or
  // while a short record straddles two blocks with idle after it, so that
  // the bad block holds part of the frame under either reading of "next block".
  // Each frame is queued only once the link is locked and idle, and its
  // START must be seen in the block before the corrupted one. The case used
  // to queue the next frame while the link was retraining after the
  // previous bad block, so the host sent it later in good blocks, and it
  // reached its port after the case had written it off as hit. One bad
  // block must cost exactly one LINK_BAD_BLOCKS count, the one frame and no
  // retrain.
  task automatic case_bad_block(input bit mid_frame);
    int unsigned bad_before, bad_after, discards_before, discards_after, retrains_before, retrains_after;
    longint deadline, took;
    tb_frame frame;
    int count = mid_frame ? 1 : 4;
    int starts, start_word;
    reg_read(R_LINK_BAD_BLOCKS, bad_before);
    reg_read(R_LINK_DISCARDS, discards_before);
    reg_read(R_LINK_RETRAINS, retrains_before);
    allow_loss = 1'b1;
    for (int i = 0; i < count; i++) begin
      drain(50 * US);
      wait_lock(1000 * US, took);
      if (!locked()) begin
        tb_lib::error("link not locked before the bad block");
        break;
      end
      #(3 * US);
      while (host_block_word != (mid_frame ? 0 : 24)) #1000;
      starts = record_starts;
      frame = tb_lib::plain_frame(1'b1, i % PORTS, mid_frame ? 2000 : 200);
      send_down(frame);
      deadline = $time + 1 * US;
      while (record_starts == starts && $time < deadline) #1000;
      start_word = host_block_word;
      if (record_starts == starts) tb_lib::error($sformatf("frame for port %0d not started within 1 us", i % PORTS));
      else if (!mid_frame && start_word < 25)
        tb_lib::error($sformatf("frame for port %0d started at block word %0d, not in the last seven words", i % PORTS,
                        start_word));
      if (mid_frame) #(96 * 8000);
      hn_host_control(0, 1);
      #(20 * US);
    end
    drain(200 * US);
    for (int i = 0; i < count; i++)
      if (case_lost_down[i % PORTS] != 1)
        tb_lib::error($sformatf("frame in a bad block reached port %0d", i % PORTS));
    reg_read(R_LINK_BAD_BLOCKS, bad_after);
    reg_read(R_LINK_DISCARDS, discards_after);
    reg_read(R_LINK_RETRAINS, retrains_after);
    if (bad_after - bad_before != count)
      tb_lib::error($sformatf("LINK_BAD_BLOCKS rose by %0d for %0d bad blocks", bad_after - bad_before, count));
    if (discards_after - discards_before != count)
      tb_lib::error($sformatf("LINK_DISCARDS rose by %0d for %0d frames", discards_after - discards_before, count));
    if (retrains_after != retrains_before)
      tb_lib::error($sformatf("LINK_RETRAINS rose by %0d over isolated bad blocks", retrains_after - retrains_before));

    // the lost words come back to the host
    deadline = $time + 200 * US;
    while ($time < deadline && !credit_full()) #(1 * US);
    if (!credit_full()) tb_lib::error($sformatf("port 0 credit stays at %0d words", hn_host_status(10)));
    allow_loss = 1'b0;
    run_traffic(8, MIX_RANDOM, 0, 1'b1, 1'b1);
    drain(500 * US);
    check_counters();
    case_detail = $sformatf(", %0d frames dropped in bad blocks", total_lost());
  endtask

  function automatic bit credit_full();
    for (int p = 0; p < PORTS; p++) if (hn_host_status(10 + p) != BUF_WORDS) return 1'b0;
    return 1'b1;
  endfunction

`ifndef GATE_LEVEL
  // LINK DROP
  // The host's forwarded clock and words stop for 20 us under full load
  // both ways. The relock takes about 180 us after the clock returns, and a
  // PHY that keeps sending at 1 Gb/s fills its 16 KB receive buffer in
  // 16,384 x 8 ns = 131 us, so receive overflow is expected on the ports with
  // the most traffic. The case therefore checks that every up frame lost is
  // counted in RX_OVERFLOW, and that every frame delivered after the relock
  // carries a correct ingress time (see link_event for the other checks).
  task automatic case_link_drop();
    link_event(DROP_DOWN);
  endtask
`endif

  // INGRESS TIME STAMPS ACROSS A SECOND
  localparam longint unsigned SET_SECONDS = 64'h0000_1234_5678;

  task automatic case_rollover();
    longint unsigned seconds;
    int unsigned nanoseconds, fraction;
    longint deadline, rollover_time;
    ingress_cal[7] = 100;
    reg_write(port_reg(7, P_INGRESS_CAL), 100);
    ingress_cal[6] = -100;
    reg_write(port_reg(6, P_INGRESS_CAL), -100);
    reg_write(R_TOD_SET_SEC_HI, 32'(SET_SECONDS >> 32));
    reg_write(R_TOD_SET_SEC_LO, 32'(SET_SECONDS));
    reg_write(R_TOD_SET_NS, 999_970_000);
    reg_write(R_TOD_CMD, 1);
    #(1 * US);
    tb_lib::tod_now(seconds, nanoseconds);
    if (seconds != SET_SECONDS || nanoseconds < 999_970_000)
      tb_lib::error($sformatf("time of day %0d.%09d after the load", seconds, nanoseconds));
    pps_rise_time = 0;
    fork
      run_traffic(0, MIX_FIXED, 64, 1'b1, 1'b0);
      begin
        deadline = $time + 100 * US;
        while ($time < deadline && seconds == SET_SECONDS) begin
          #(1 * US);
          tb_lib::tod_now(seconds, nanoseconds);
        end
        #(10 * US);
        rollover_time = tb_lib::tod_rollover(SET_SECONDS + 1);
        traffic_stop = 1'b1;
      end
    join
    drain(200 * US);
    if (seconds != SET_SECONDS + 1) tb_lib::error("time of day did not roll over");
    if (pps_rise_time == 0 || rollover_time == 0) tb_lib::error("no PPS pulse at the rollover");
    else case_detail = $sformatf(", PPS rose %0d ps after the first cycle of the new second",
                                 pps_rise_time - rollover_time);
    ingress_cal[7] = 0;
    reg_write(port_reg(7, P_INGRESS_CAL), 0);
    ingress_cal[6] = 0;
    reg_write(port_reg(6, P_INGRESS_CAL), 0);
    check_counters();
  endtask

  // RATE RUNS
  // Both directions at line rate on every port. Down, the departures at the
  // PHYs must reach 99% of line rate once the first frame has left.
  task automatic case_rate(input int length);
    int frames;
    real worst;
    if (long_run) frames = long_frames(length, rate_line_us);
    else frames = (length > 1000) ? 24 : 200;
    check_rate_down = 1'b1;
    watch_begin();
    run_traffic(frames, MIX_FIXED, length, 1'b1, 1'b1);
    drain(long_run ? 200_000 * US : 3000 * US);
    worst = 1.0;
    for (int p = 0; p < PORTS; p++)
      if (down_last_time[p] > down_first_time[p]) begin
        real rate = real'(down_byte_times[p]) * 8000.0 / real'(down_last_time[p] - down_first_time[p]);
        if (rate < worst) worst = rate;
      end
    if (worst < 0.99) tb_lib::error($sformatf("down rate %0.4f of line rate", worst));
    for (int p = 0; p < PORTS; p++)
      if (up_frames[p] != frames || down_frames[p] != frames)
        tb_lib::error($sformatf("port %0d delivered %0d up and %0d down of %0d", p, up_frames[p], down_frames[p], frames));
    if (long_run) long_report($sformatf("rate_%0d", length), length, frames);
    watch_end();
    check_counters();
    case_detail = $sformatf(", %0d frames per port each way, down rate %0.4f of line rate, downstream FIFO at most %0d",
                            frames, worst, down_fifo_case_high);
  endtask

  // SIZE SWEEP
  // Every size in turn on every port, with the host queue held full so that
  // its credit decides when each record goes. The long run drains after each
  // size and reports it on its own.
  task automatic case_size_sweep();
    int sizes[$];
    int unsigned value;
    int from, to, frames, total;
    if (long_run) begin
      if (!$value$plusargs("part_from=%d", from)) from = MIN_FRAME;
      if (!$value$plusargs("part_to=%d", to)) to = 130;
      for (int l = from; l <= to; l++) sizes.push_back(l);
    end else begin
      for (int l = MIN_FRAME; l <= 100; l++) sizes.push_back(l);
      sizes = {sizes, 127, 128, 129, 500, 1000, 1517, 1518, 1519, 1522, 1999, 2000};
    end
    if (long_run)
      foreach (sizes[i]) begin
        frames = long_frames(sizes[i], sweep_line_us);
        check_rate_down = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          down_frames[p] = 0;
          up_frames[p] = 0;
          down_byte_times[p] = 0;
          case_lost_up[p] = 0;
          case_lost_down[p] = 0;
        end
        watch_begin();
        run_traffic(frames, MIX_FIXED, sizes[i], 1'b1, 1'b1);
        drain(3000 * US);
        long_report($sformatf("size_sweep %0d", sizes[i]), sizes[i], frames);
        total += sum(down_frames);
      end
    else begin
      watch_begin();
      foreach (sizes[i]) run_traffic(2, MIX_FIXED, sizes[i], 1'b1, 1'b1);
    end
    drain(3000 * US);
    watch_end();
    expect_reg(R_LINK_CREDIT_ERR, 0, "LINK_CREDIT_ERR");
    check_counters();
    case_detail = $sformatf(", %0d sizes, %0d frames each way, downstream FIFO at most %0d", sizes.size(),
                            long_run ? total : sum(down_frames), down_fifo_case_high);
  endtask

  // LONG RUNS
  // A long case runs each size for a fixed span of line time on every port
  // (+rate_us= for the rate cases, +sweep_us= per sweep size), and reports
  // per port the frames each way, the rates and the buffer high-water marks.
  // Levels are committed words as the writer sees them, so a frame still
  // being written is not counted.
  int  rate_line_us = 2000;
  int  sweep_line_us = 131;
  bit  watch_levels;
  int  rx_buffer_high[PORTS];
  int  tx_buffer_high[PORTS];
  int  host_credit_low[PORTS];
  int  down_fifo_high, up_fifo_high;
  int  down_fifo_case_high;
  bit  watch_case;
  localparam int DOWN_FIFO_BOUND = 6;   // entries, the pointers' round trip at link rate
  int  up_first_count[PORTS], up_last_count[PORTS];
  longint up_first_seen[PORTS], up_last_seen[PORTS];

  initial begin
    void'($value$plusargs("rate_us=%d", rate_line_us));
    void'($value$plusargs("sweep_us=%d", sweep_line_us));
  end

  function automatic int long_frames(input int length, input int line_us);
    longint frame_time = longint'(length + 20) * 8000;
    return int'((longint'(line_us) * US + frame_time - 1) / frame_time);
  endfunction

  task automatic watch_begin();
    for (int p = 0; p < PORTS; p++) begin
      rx_buffer_high[p] = 0;
      tx_buffer_high[p] = 0;
      host_credit_low[p] = BUF_WORDS;
      up_first_count[p] = 0;
      up_last_count[p] = 0;
      up_first_seen[p] = 0;
      up_last_seen[p] = 0;
    end
    down_fifo_high = 0;
    up_fifo_high = 0;
    if (!watch_case) down_fifo_case_high = 0;
    watch_levels = 1'b1;
    watch_case = 1'b1;
  endtask

  // The downstream FIFO is checked over the whole case, also while the long
  // sweep reports between sizes.
  task automatic watch_end();
    watch_levels = 1'b0;
    watch_case = 1'b0;
`ifdef GATE_LEVEL
    tb_lib::error("the downstream FIFO level is not visible in the netlist");
`endif
    if (down_fifo_case_high > DOWN_FIFO_BOUND)
      tb_lib::error($sformatf("downstream FIFO reached %0d entries against a bound of %0d", down_fifo_case_high,
                      DOWN_FIFO_BOUND));
  endtask

`ifndef GATE_LEVEL
  for (genvar p = 0; p < PORTS; p++) begin : water
    always @(posedge dut.port[p].u_rx_buffer.wr_clk)
      if (watch_levels) begin
        int level;
        level = int'(11'(dut.port[p].u_rx_buffer.wr_commit - dut.port[p].u_rx_buffer.wr_released));
        if (level > rx_buffer_high[p]) rx_buffer_high[p] = level;
      end

    always @(posedge dut.port[p].u_tx_buffer.wr_clk)
      if (watch_levels) begin
        int level;
        level = int'(11'(dut.port[p].u_tx_buffer.wr_commit - dut.port[p].u_tx_buffer.wr_released));
        if (level > tx_buffer_high[p]) tx_buffer_high[p] = level;
      end
  end

  always @(posedge dut.u_down_fifo.wr_clk) begin
    int level;
    level = int'(dut.u_down_fifo.wr_level);
    if (watch_levels && level > down_fifo_high) down_fifo_high = level;
    if (watch_case && level > down_fifo_case_high) begin
      if (level == DOWN_FIFO_BOUND + 1)
        tb_lib::error($sformatf("downstream FIFO holds %0d entries, bound %0d", level, DOWN_FIFO_BOUND));
      down_fifo_case_high = level;
    end
  end

  always @(posedge dut.u_up_fifo.wr_clk)
    if (watch_levels && int'(dut.u_up_fifo.wr_level) > up_fifo_high) up_fifo_high = int'(dut.u_up_fifo.wr_level);
`endif

  // Arrivals at the host are sampled every 100 ns, so the span of the up rate
  // is known to 200 ns. The packer's turns between ports add more than that.
  initial forever begin
    #100000;
    if (watch_levels)
      for (int p = 0; p < PORTS; p++) begin
        if (hn_host_status(10 + p) < host_credit_low[p]) host_credit_low[p] = hn_host_status(10 + p);
        if (up_frames[p] != up_last_count[p]) begin
          if (up_first_seen[p] == 0) begin
            up_first_seen[p] = $time;
            up_first_count[p] = up_frames[p];
          end
          up_last_seen[p] = $time;
          up_last_count[p] = up_frames[p];
        end
      end
  end

  task automatic long_report(input string name, input int length, input int frames);
    real down_rate, up_rate;
    watch_levels = 1'b0;
    $display("  %s: %0d bytes, %0d frames per port each way, link FIFO high-water down %0d, up %0d of 512",
             name, length, frames, down_fifo_high, up_fifo_high);
    for (int p = 0; p < PORTS; p++) begin
      down_rate = 0.0;
      up_rate = 0.0;
      if (down_last_time[p] > down_first_time[p])
        down_rate = real'(down_byte_times[p]) * 8000.0 / real'(down_last_time[p] - down_first_time[p]);
      if (up_last_seen[p] > up_first_seen[p])
        up_rate = real'(up_last_count[p] - up_first_count[p]) * real'(length + 20) * 8000.0 /
                  real'(up_last_seen[p] - up_first_seen[p]);
      // The line is built in two parts because a concatenated format prints as a value here.
      $display("  %s port %0d: up %0d of %0d lost %0d rate %0.4f, down %0d of %0d lost %0d rate %0.4f, %s",
               name, p, up_frames[p], frames, case_lost_up[p], up_rate, down_frames[p], frames,
               case_lost_down[p], down_rate,
               $sformatf("rx buffer %0d, tx buffer %0d of 1024 words, host credit low %0d",
                         rx_buffer_high[p], tx_buffer_high[p], host_credit_low[p]));
      if (up_rate < 0.99) tb_lib::error($sformatf("port %0d up rate %0.4f of line rate at %0d bytes", p, up_rate, length));
      if (down_rate < 0.99)
        tb_lib::error($sformatf("port %0d down rate %0.4f of line rate at %0d bytes", p, down_rate, length));
      if (up_frames[p] != frames || down_frames[p] != frames)
        tb_lib::error($sformatf("port %0d delivered %0d up and %0d down of %0d at %0d bytes", p, up_frames[p],
                        down_frames[p], frames, length));
    end
  endtask

`ifndef GATE_LEVEL
  // PORT RESET IN MID-TRAFFIC
  // Frames queued at the host after the release write has answered, and
  // frames whose SFD leaves the PHY after it, must all arrive. The record
  // that the port's read stage was handing out at the reset may arrive
  // finished with zeros, once. A frame whose SFD falls in the receive
  // buffer's reset handshake is counted in RX_OVERFLOW.
  task automatic case_port_reset();
    int port = 5;
    int unsigned discards, overflow, value;
    int handshake_frames = 0;
    longint released;
    allow_loss = 1'b0;
    tb_lib::loss_notes_clear();
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        #(20 * US);
        loss_window_open(port);
        port_overflow_allowed[port] = 1'b1;
        up_zero_fill_left[port] = 1;
        reg_write(R_RESET, 32'(1 << port));
        #(10 * US);
        reg_write(R_RESET, 0);
        released = $time;
        #(2 * US);
        loss_window_close(port);
        #(40 * US);
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    up_zero_fill_left[port] = 0;
    for (int p = 0; p < PORTS; p++) if (p != port && (case_lost_up[p] != 0 || case_lost_down[p] != 0))
      tb_lib::error($sformatf("port %0d lost frames while port %0d was reset", p, port));
    reg_read(port_reg(port, P_TX_DISCARDS), discards);
    if (case_lost_down[port] != 0 && discards == 0) tb_lib::error("TX_DISCARDS did not count the records of the reset port");
    reg_read(port_reg(port, P_RX_OVERFLOW), overflow);
    handshake_check(port, overflow, handshake_frames);
    adopt_counts(port);
    run_traffic(10, MIX_RANDOM, 0, 1'b1, 1'b1);
    drain(500 * US);
    port_overflow_allowed[port] = overflow != 0;
    check_counters();
    if (overflow != 0) expect_reg(port_reg(port, P_RX_OVERFLOW), overflow, $sformatf("port %0d RX_OVERFLOW", port));
    case_detail = $sformatf(", port %0d lost %0d up (%0d finished with zeros) and %0d down, TX_DISCARDS %0d, RX_OVERFLOW %0d",
                            port, case_lost_up[port], zero_filled_up[port], case_lost_down[port], discards, overflow);
  endtask

  // Loss is allowed on one port for frames tagged before the window closes.
  task automatic loss_window_open(input int port);
    allow_loss_port[port] = 1'b1;
  endtask

  task automatic loss_window_close(input int port);
    loss_tag_limit_up[port] = tag_next[0][port];
    loss_tag_limit_down[port] = tag_next[1][port];
    allow_loss_port[port] = 1'b0;
  endtask
`endif

  // CABLE PULL
  task automatic case_cable_pull();
    int port = 2;
    int unsigned status, value;
    bit flagged;
    int answered_error, reads;
    int unsigned timeouts_before, timeouts_after;
    reg_read(R_REG_TIMEOUTS, timeouts_before);
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1, 8'hFF & ~(8'h1 << port));
      run_traffic(0, MIX_RANDOM, 0, 1'b0, 1'b1, 8'h1 << port);
      begin
        #(10 * US);
        phy_stop[port] = 1'b1;
        #(5 * US);
        for (int i = 0; i < (long_run ? 4 : 1); i++) begin
          for (int offset = P_RX_FRAMES; offset <= P_RX_ERRORS; offset++) begin
            reg_access(1'b0, port_reg(port, offset), 0, value, flagged);
            if (flagged) answered_error++;
            else tb_lib::error($sformatf("read of %04x in the stopped domain answered without the error flag",
                                 port_reg(port, offset)));
            reads++;
          end
          expect_reg(R_ID, 32'h484E4943, "ID");
          reg_read(port_reg(port ^ 1, P_RX_FRAMES), value);
          reg_read(port_reg(port, P_TX_FRAMES), value);
        end
        reg_read(R_STATUS, status);
        if (status[8 + port]) tb_lib::error("STATUS shows the stopped receive clock running");
        phy_stop[port] = 1'b0;
        #(20 * US);
        reg_read(R_STATUS, status);
        if (!status[8 + port]) tb_lib::error("STATUS shows the receive clock still stopped");
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    run_traffic(10, MIX_RANDOM, 0, 1'b1, 1'b1);
    drain(500 * US);
    reg_read(R_REG_TIMEOUTS, timeouts_after);
    if (timeouts_after - timeouts_before != answered_error)
      tb_lib::error($sformatf("REG_TIMEOUTS rose by %0d for %0d timed-out reads", timeouts_after - timeouts_before,
                      answered_error));
    check_counters();
    case_detail = $sformatf(", %0d of %0d reads in the stopped domain timed out", answered_error, reads);
  endtask

  // MDIO READS DURING TRAFFIC
  // Read n goes to PHY register (n x 97) mod 256, the PHY in its low three
  // bits, so that any 256 reads in a row visit every register of every PHY
  // once, however the case is split into parts. Four reads are kept in
  // flight.
  task automatic case_mdio();
    int reads = long_run ? 1000 : 40;
    int from, to, next, done_reads, served_before;
    if (!part_range(reads, from, to)) return;
    next = from;
    served_before = mdio_reads_served;
    fork
      run_traffic(0, MIX_RANDOM, 0, 1'b1, 1'b1);
      begin
        reg_write(R_MDIO + (3 << 5) + 17, 32'h0000_BEEF);
        if (mdio_regs[3][17] != 16'hBEEF) tb_lib::error($sformatf("MDIO write left %04x", mdio_regs[3][17]));
        for (int w = 0; w < 4; w++) begin
          fork
            while (next <= to) begin
              int pair = (next * 97) % 256;
              int phy = pair % PORTS;
              int register = pair / PORTS;
              int unsigned value;
              next++;
              reg_read(R_MDIO + (phy << 5) + register, value);
              if (value[15:0] != mdio_regs[phy][register])
                tb_lib::error($sformatf("MDIO PHY %0d register %0d read %04x, holds %04x", phy, register, value[15:0],
                                mdio_regs[phy][register]));
              done_reads++;
            end
          join_none
        end
        wait fork;
        traffic_stop = 1'b1;
      end
    join
    drain(500 * US);
    if (done_reads != to - from + 1 || mdio_reads_served - served_before != done_reads)
      tb_lib::error($sformatf("%0d reads done and %0d served by the PHYs for reads %0d to %0d", done_reads,
                      mdio_reads_served - served_before, from, to));
    expect_reg(R_REG_DROPS, 0, "REG_DROPS");
    check_counters();
    case_detail = $sformatf(", reads %0d to %0d of %0d", from, to, reads);
  endtask

  // RECEIVE BUFFER OVERFLOW
  // With the upstream grant withheld, port 0 receives more than its 16 KB
  // buffer holds. The frames that fit must arrive with their own time stamps.
  task automatic case_overflow();
    int unsigned overflow;
    allow_loss_port[0] = 1'b1;
    port_overflow_allowed[0] = 1'b1;
    hn_host_control(3, 1);
    #(5 * US);
    // 120 frames of 1000 bytes are 7,680 words, more than the host's window
    // of 4,096 words and the 1,024 of the receive buffer together.
    for (int i = 0; i < 120; i++) begin
      tb_frame frame = tb_lib::plain_frame(1'b0, 0, 1000);
      phy_queue[0].push_back(frame);
    end
    for (int p = 1; p < PORTS; p++) phy_queue[p].push_back(tb_lib::plain_frame(1'b0, p, 200));
    while (phy_queue[0].size() != 0 || phy_busy[0]) #(1 * US);
    #(5 * US);
    hn_host_control(3, 0);
    drain(500 * US);
    allow_loss_port[0] = 1'b0;
    reg_read(port_reg(0, P_RX_OVERFLOW), overflow);
    if (case_lost_up[0] == 0) tb_lib::error("no frame was dropped, the buffer did not overflow");
    if (overflow != case_lost_up[0])
      tb_lib::error($sformatf("RX_OVERFLOW is %0d, %0d frames were lost", overflow, case_lost_up[0]));
    adopt_counts(0);
    check_counters();
    case_detail = $sformatf(", %0d of 120 frames dropped and counted", case_lost_up[0]);
  endtask

  // CHECKSUM DEADLINE
  // Every event form at its shortest length, 64 bytes where it fits, back to
  // back on every port.
  task automatic case_deadline();
    tb_frame frame;
    int total;
    for (int p = 0; p < PORTS; p++)
      for (int encap = 0; encap < 3; encap++)
        for (int vlans = 0; vlans < 3; vlans++)
          for (int message_type = 0; message_type < 4; message_type++)
            for (int ihl = 5; ihl <= ((encap == ENCAP_IPV4) ? 15 : 5); ihl += 10) begin
              while (hn_host_status(8) >= 48) #(1 * US);
              frame = tb_lib::ptp_frame(1'b1, p, encap, vlans, message_type, ihl, 0, 1'b0,
                                longint'({$urandom, $urandom}) >>> 24);
              frame.one_step = 1'b1;
              frame.expect_rewrite = REWRITE_EVENT;
              send_down(frame);
              total++;
            end
    drain(1000 * US);
    check_counters();
    case_detail = $sformatf(", %0d frames", total);
  endtask

  // CHECKSUM BECOMING ZERO
  // A calibration burst gives the departure time of each frame in a burst
  // queued at the same point of a block. Frame i of the second burst is then
  // built for a departure i cycles off that estimate, with the reference
  // time chosen so that its updated UDP checksum is 0x0000 there.
  localparam int ZERO_BURST = 24;

  task automatic case_checksum_zero();
    tb_frame frame;
    longint unsigned queue_seconds, egress_seconds, hyp_seconds, ref_seconds_full;
    int unsigned queue_ns, egress_ns, hyp_ns, ref_ns, frac;
    longint latency, spacing, first_egress[2];
    int checksum, k, found;
    int unsigned base_checksum;

    saw_zero_checksum = 0;
    for (int round = 0; round < 2; round++) begin
      drain(50 * US);
      while (host_block_word != 4) #1000;
      tb_lib::tod_now(queue_seconds, queue_ns);
      for (int i = 0; i < (round == 0 ? 2 : ZERO_BURST); i++) begin
        frame = tb_lib::ptp_frame(1'b1, 0, ENCAP_IPV4, 0, 0, 5, 0, 1'b0, 64'h0000_0000_1000_0000);
        frame.one_step = 1'b1;
        frame.expect_rewrite = REWRITE_EVENT;
        if (round == 0) send_down(frame);
        else begin
          // departure estimate of frame i
          longint hyp = tb_lib::signed_ns(queue_seconds, queue_ns) + latency + i * spacing + (i - ZERO_BURST / 2) * 8;
          hyp_seconds = hyp / 1_000_000_000;
          hyp_ns = hyp % 1_000_000_000;
          tb_lib::to_buffer(BUF_SOURCE, frame.data, frame.data.size());
          base_checksum = hn_fcs(BUF_SOURCE);
          for (int b = 0; b < 4; b++) hn_buf_put(BUF_SOURCE, frame.data.size() + b, base_checksum[8*b +: 8]);
          hn_buf_set_len(BUF_SOURCE, frame.data.size() + 4);
          found = 0;
          void'(hn_rewrite(BUF_SOURCE, BUF_REWRITE, 32'(hyp_seconds), hyp_ns, hyp_seconds, hyp_ns, 0, egress_cal[0]));
          checksum = {hn_buf_get(BUF_REWRITE, 40), hn_buf_get(BUF_REWRITE, 41)};
          k = (65535 - ((~checksum & 16'hFFFF) % 65535)) % 65535;
          for (int d = -3; d <= 3 && found == 0; d++) begin
            hn_time_sub(hyp_seconds, hyp_ns, k + d, ref_seconds_full, ref_ns);
            void'(hn_rewrite(BUF_SOURCE, BUF_REWRITE, 32'(ref_seconds_full), ref_ns, hyp_seconds, hyp_ns, 0,
                             egress_cal[0]));
            if ({hn_buf_get(BUF_REWRITE, 40), hn_buf_get(BUF_REWRITE, 41)} == 16'hFFFF) found = 1;
          end
          if (found == 0) begin
            tb_lib::error("no reference time gives an updated checksum of 0x0000");
            return;
          end
          frame.ref_seconds = 32'(ref_seconds_full);
          frame.ref_nanoseconds = ref_ns;
          tb_lib::to_buffer(BUF_HOST_TX, frame.data, frame.data.size());
          frame.queued_time = $time;
          down_expected[0].push_back(frame);
          void'(hn_host_send_frame(0, BUF_HOST_TX, 1, frame.ref_seconds, frame.ref_nanoseconds));
        end
      end
      if (round == 0) begin
        drain(50 * US);
        latency = tb_lib::signed_ns(last_egress_seconds[0], last_egress_ns[0]) - tb_lib::signed_ns(queue_seconds, queue_ns);
        spacing = tb_lib::signed_ns(last_egress_seconds[0], last_egress_ns[0]) -
                  tb_lib::signed_ns(prev_egress_seconds[0], prev_egress_ns[0]);
        latency -= spacing;
      end
    end
    drain(100 * US);
    if (saw_zero_checksum == 0) tb_lib::error("no frame of the burst left at its estimated time");
    case_detail = $sformatf(", %0d frame(s) with the checksum sent as 0xFFFF", saw_zero_checksum);
  endtask

  // MAIN SEQUENCE
  longint rst_release;
  real    wall_start;
  int     run_seed;

  initial begin
    int seed;
    int ppm_list[PORTS] = '{-100_000, -71_000, -38_000, -9_000, 17_000, 46_000, 74_000, 100_000};
    string cases[$];

    long_run = $test$plusargs("long");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_seed = seed;
    void'($urandom(seed));
    begin
      string trace_name;
      if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");
    end
    wall_start = tb_wall_seconds();
    ppm_list.shuffle();
    for (int p = 0; p < PORTS; p++) begin
      phy_ppm[p] = ppm_list[p] + int'($urandom_range(0, 2000)) - 1000;
      if (phy_ppm[p] > 100_000) phy_ppm[p] = 100_000;
      if (phy_ppm[p] < -100_000) phy_ppm[p] = -100_000;
      egress_cal[p] = (p == 3) ? -1234 : 0;
    end
    if (trace_file != 0) $fdisplay(trace_file, "phy ppm %p", phy_ppm);
    hn_host_init(seed, 4096);
    host_ready = 1'b1;
    $display("seed %0d, %s run", seed, long_run ? "long" : "short");

    #(1 * US);
    rst_n = 1'b1;
    rst_release = $time;

    cases = '{"registers", "single_frame_idle", "reg_then_frame_lanes", "mixed_traffic",
              "checksum_deadline", "checksum_zero", "bad_block_mid_frame", "bad_block_then_idle",
              "ingress_rollover", "rate_64", "rate_65", "rate_69", "rate_1522", "rate_2000",
              "size_sweep", "credit_overflow", "port_reset", "cable_pull", "mdio_reads",
              "link_drop_relock", "reset_receive_clocks", "reset_port_register", "reset_reference",
              "reset_core", "reset_link_receive", "reset_link_transmit", "reset_time_of_day", "reset_time_of_day_calibrated",
              "cable_pull_each_port",
              "link_drop_up", "bad_blocks_credit", "parity_transmit", "parity_receive",
              "statistics", "link_counters", "mdio_low", "mdio_high", "regbus_map", "regbus_order",
              "tod_set_step", "tod_pps", "tod_rate_plus", "tod_rate_minus", "tod_rate_ppb", "ptp_forms",
              "ptp_untouched", "ptp_saturation", "ptp_rollover", "ptp_rate_adjust", "bad_blocks_down",
              "ingress_rate_adjust", "parity_receive_data", "tod_load_step", "ptp_one_step_off", "tod_pps_edge",
              "tod_cmd_read", "resync_while_aligned", "upstream_partial_tail", "ingress_stamp_high_load",
              "ingress_stamp_high_load_calibrated", "tod_cmd_behind_reset", "rx_error_preamble", "rx_error_preamble_value",
              "tx_discards_port_reset"};
    // +cases=a,b,c runs only those cases after power-up, so that groups of
    // cases can run in processes of their own
    begin
      string selection, name;
      string chosen[$];
      if ($value$plusargs("cases=%s", selection)) begin
        name = "";
        for (int i = 0; i <= selection.len(); i++) begin
          if (i == selection.len() || selection[i] == ",") begin
            if (name != "") chosen.push_back(name);
            name = "";
          end else name = {name, selection[i]};
        end
        cases = chosen;
      end
    end
    // One call site of run_case, because Verilator copies a task into each
    // of its callers. Power-up runs first, and the ports are set up after it.
    cases.push_front("power_up_lock");
    foreach (cases[i]) begin
      run_case(cases[i], i == 0 ? 1100 * US : long_run ? 400_000 * US : 8000 * US);
      if (i == 0 && link_up_seen) setup_ports();
    end

    $display("simulated %0.3f ms in %0.1f s of wall time, %0.1f us per second", real'($time) / 1.0e9,
             tb_wall_seconds() - wall_start, real'($time) / 1.0e6 / (tb_wall_seconds() - wall_start + 1e-9));
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    tb_set_result(cases_failed);
    #(1 * US);
    $finish;
  end

endmodule
