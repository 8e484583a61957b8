// Eight-port gigabit adapter with one-step PTP time-stamping and a host LVDS link.
module hn_top
  import hn_pkg::*;
(
  input  logic        clk_osc,
  input  logic        rst_n,

  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic [7:0]  phy_rst_n,
  output logic        mdc,
  inout  wire         mdio,
  output logic        pps,

  input  logic        link_rx_clk,
  input  logic [17:0] link_rx_data,
  output logic        link_tx_clk,
  output logic [17:0] link_tx_data
);

  // CLOCKS AND SYSTEM RESET
  (* keep *) logic clk_ref, clk_ref_90, clk_core;
  logic pll_a_lock, rst_ref, rst_core, phy_reset;

  clock_reset u_clock_reset (
    .clk_osc, .rst_n,
    .clk_ref, .clk_ref_90, .clk_core, .pll_locked(pll_a_lock),
    .rst_ref, .rst_core, .phy_reset
  );

  assign phy_rst_n = {PORTS{~phy_reset}};

  // REFERENCE RESET RELAYS
  // The synchronizer of rst_ref sits by PLL A at the left edge, and its
  // route to port 6's relay took 8.07 ns at grade 7 (run 35 seed 2), so
  // each edge with ports takes a relay of its own on the way. The link,
  // the register bus and the time of day take a relay of the same level,
  // so that the whole domain leaves reset one cycle later in its old order
  // and the stamps keep their distance to the counter's restart.
  logic rst_ref_top;       // ports 0 to 5
  logic rst_ref_bottom;    // ports 6 and 7
  logic rst_ref_to_link;
  logic rst_ref_bus;
  logic rst_ref_time;

  reset_local top_relay    (.clk(clk_ref), .rst_in(rst_ref), .rst_out(rst_ref_top));
  reset_local bottom_relay (.clk(clk_ref), .rst_in(rst_ref), .rst_out(rst_ref_bottom));
  reset_local link_relay   (.clk(clk_ref), .rst_in(rst_ref), .rst_out(rst_ref_to_link));
  reset_local bus_relay    (.clk(clk_ref), .rst_in(rst_ref), .rst_out(rst_ref_bus));
  reset_local time_relay   (.clk(clk_ref), .rst_in(rst_ref), .rst_out(rst_ref_time));

  // REGISTER BUS OUTPUTS
  logic [PORTS-1:0]       port_reset;            // core, level
  logic                   link_reset, tod_reset; // core, pulses
  logic [PORTS-1:0]       config_rst;                         // ref, per port
  logic [PORTS-1:0]       one_step_enable, transmit_enable;   // ref
  logic [PORTS-1:0][31:0] ingress_cal, egress_cal;            // ref
  logic [31:0]            tod_rate;
  logic                   tod_load, tod_step;
  logic [47:0]            tod_load_seconds;
  logic [29:0]            tod_load_nanoseconds;
  logic [31:0]            tod_step_nanoseconds;

  // TIME OF DAY
  // The tree gives every port two leaf copies, fed by one branch copy per
  // pair of ports, so all sixteen consumers see a change in the same cycle.
  localparam int TOD_WIDTH    = 78;      // {seconds[31:0], nanoseconds, fraction[31:16]}
  localparam int TOD_BRANCHES = PORTS / 2;

  logic [47:0] tod_seconds;
  logic [29:0] tod_nanoseconds;
  logic [31:0] tod_fraction;
  logic        tod_restarted;              // no load or step since the counter's reset
  logic [TOD_BRANCHES-1:0][TOD_WIDTH:0] tod_branch;   // the restart flag on top
  logic rst_tod;                           // the counter's reset, RESET bit 9 or clk_ref's

  tod_copy #(.WIDTH(TOD_WIDTH + 1)) u_tod_branch [TOD_BRANCHES-1:0] (
    .clk(clk_ref), .d({tod_restarted, tod_seconds[31:0], tod_nanoseconds, tod_fraction[31:16]}),
    .q(tod_branch)
  );

  // PORTS
  logic [PORTS-1:0]                 tx_wr_ready, tx_wr_ready_far, tx_wr_en;
  logic [BUF_ADDR_W-1:0]            tx_wr_addr;
  logic [BUF_DATA_W-1:0]            tx_wr_data;
  logic [PORTS-1:0][BUF_PTR_W-1:0]  tx_wr_commit, tx_wr_released;

  logic [PORTS-1:0]                 rx_rd_ready;
  logic [PORTS-1:0]                 rx_stream_valid, rx_stream_ready;
  rx_word_t [PORTS-1:0]             rx_stream_word;
  logic [PORTS-1:0][31:0]           rx_parity;

  logic [PORTS-1:0][255:0] rx_stats;     // rxN domains
  logic [PORTS-1:0][191:0] tx_stats;     // ref domain
  logic [PORTS-1:0][2:0]   rx_stat_index;
  logic [PORTS-1:0]        rx_stat_read;
  logic [PORTS-1:0][31:0]  rx_stat_value;
  logic [2:0]              tx_stat_index;
  logic [2:0]              tx_stat_port;
  logic                    tx_stat_read;
  logic [PORTS-1:0][31:0]  tx_stat_value;
  logic [PORTS-1:0]        rx_clock_alive;
  logic [PORTS-1:0]        port_ready;
  logic [PORTS-1:0]        rx_clk;
  logic [PORTS-1:0]        rx_rst;

  // The read stage sits beside the receive buffer's EBRs and a pipe of plain
  // register stages carries its stream across the die to the packer.
  localparam int RX_RD_STAGES   = 1;
  localparam int RX_PIPE_STAGES = 2;

  for (genvar p = 0; p < PORTS; p++) begin : port
    // Buffers of ports 0 to 5 sit in EBR rows 22 and 46, far from their pins
    // on the top edge, so their port sides get two register stages. The
    // transmit reads of ports 6 and 7 take one, because their enable is a
    // compare of the pointers that missed clk_ref by 0.1 ns (run 19).
    localparam int STAGES    = (p < 6) ? 2 : 0;
    localparam int TX_STAGES = (p < 6) ? 2 : 1;

    // PORT RESETS
    logic rst_port_ref, rst_port_core, rst_tx_read, flush_request;
    logic [2:0] flush_hold;

    assign rx_clk[p] = rgmii_rxc[p];

    // The system resets reach each port through two copies of their own,
    // so that no route from a synchronizer crosses the whole die in one
    // cycle. The first copy is placed on the way, and the reference reset
    // comes to it from the relay of the port's edge.
    logic rst_ref_edge, rst_ref_relay, rst_core_relay, rst_ref_copy, rst_core_copy;

    assign rst_ref_edge = (p < 6) ? rst_ref_top : rst_ref_bottom;

    reset_local ref_relay  (.clk(clk_ref),  .rst_in(rst_ref_edge),   .rst_out(rst_ref_relay));
    reset_local core_relay (.clk(clk_core), .rst_in(rst_core),       .rst_out(rst_core_relay));
    reset_local ref_copy   (.clk(clk_ref),  .rst_in(rst_ref_relay),  .rst_out(rst_ref_copy));
    reset_local core_copy  (.clk(clk_core), .rst_in(rst_core_relay), .rst_out(rst_core_copy));

    // The port's settings crossing has a copy of its own, equal to ref_copy:
    // with one copy for both, port 3's was placed at X13 Y90 and reached the
    // crossing's flops at the top edge over a 7.28 ns route (clk_ref, grade
    // 8, run 112 seed 6). Both release on the same edge.
    reset_local config_copy (.clk(clk_ref), .rst_in(rst_ref_relay), .rst_out(config_rst[p]));

    reset_sync rx_reset   (.clk(rx_clk[p]), .rst_in(rst_core_copy | port_reset[p]), .rst_out(rx_rst[p]));
    reset_sync ref_reset  (.clk(clk_ref),   .rst_in(rst_ref_copy  | port_reset[p]), .rst_out(rst_port_ref));
    reset_sync core_reset (.clk(clk_core),  .rst_in(rst_core_copy | port_reset[p]), .rst_out(rst_port_core));

    // A header parity error empties the transmit buffer through its own
    // reset handshake, so the read side is held for a few cycles.
    always_ff @(posedge clk_ref or posedge rst_port_ref)
      if (rst_port_ref)       flush_hold <= '0;
      else if (flush_request) flush_hold <= 3'd4;
      else if (flush_hold != 0) flush_hold <= flush_hold - 1'b1;

    assign rst_tx_read = rst_port_ref | (flush_hold != 0);

    // TIME-OF-DAY LEAVES
    logic [TOD_WIDTH-1:0] tod_egress;
    logic [62:0]          tod_ingress;   // {restarted, seconds[31:0], nanoseconds}

    tod_copy #(.WIDTH(TOD_WIDTH)) u_tod_egress (
      .clk(clk_ref), .d(tod_branch[p / 2][TOD_WIDTH-1:0]), .q(tod_egress)
    );

    tod_copy #(.WIDTH(63)) u_tod_ingress (
      .clk(clk_ref), .d(tod_branch[p / 2][78:16]), .q(tod_ingress)
    );

    // Flags of the seconds' high 29 bits, registered with the copy, for the
    // stamp's compare with its offset. Kept, like the copies, per port.
    logic tod_high_zero, tod_high_ones;

    (* keep *)
    always_ff @(posedge clk_ref) begin
      tod_high_zero <= tod_branch[p / 2][77:49] == '0;
      tod_high_ones <= &tod_branch[p / 2][77:49];
    end

    // TRANSMIT
    logic                  tx_rd_ready, tx_rd_en;
    logic [BUF_ADDR_W-1:0] tx_rd_addr;
    logic [BUF_DATA_W-1:0] tx_rd_data;
    logic [BUF_PTR_W-1:0]  tx_rd_commit, tx_rd_release;

    // The locator's write bus reaches all 64 transmit-buffer EBRs across the
    // die, so every transmit buffer takes one register stage on its write side.
    // Its first read register is the EBRs' output register, because the array
    // alone takes 5.05 ns at grade 7 before the route to a fabric register
    // (run 35). The read latency stays the same. The locator reads the
    // write side's ready through a copy of its own, which the placer can put
    // beside the locator (run 63 seed 2 routed it 5.26 ns across the die).
    frame_buffer #(.WR_STAGES(1), .RD_STAGES(TX_STAGES), .OUTPUT_REGISTER(1), .WR_READY_COPY(1)) u_tx_buffer (
      .wr_clk(clk_core), .wr_rst(rst_port_core), .wr_ready(tx_wr_ready[p]), .wr_ready_far(tx_wr_ready_far[p]),
      .wr_en(tx_wr_en[p]), .wr_addr(tx_wr_addr), .wr_data(tx_wr_data),
      .wr_commit(tx_wr_commit[p]), .wr_released(tx_wr_released[p]),
      .rd_clk(clk_ref), .rd_rst(rst_tx_read), .rd_ready(tx_rd_ready),
      .rd_en(tx_rd_en), .rd_addr(tx_rd_addr), .rd_data(tx_rd_data),
      .rd_commit(tx_rd_commit), .rd_release(tx_rd_release)
    );

    tx_mac #(.RD_STAGES(TX_STAGES)) u_tx_mac (
      .clk(clk_ref), .clk_90(clk_ref_90), .rst(rst_port_ref),
      .rd_ready(tx_rd_ready), .rd_en(tx_rd_en), .rd_addr(tx_rd_addr), .rd_data(tx_rd_data),
      .rd_commit(tx_rd_commit), .rd_release(tx_rd_release),
      .buffer_flush_request(flush_request),
      .tod_seconds(tod_egress[77:46]), .tod_nanoseconds(tod_egress[45:16]), .tod_fraction(tod_egress[15:0]),
      .one_step_enable(one_step_enable[p]), .transmit_enable(transmit_enable[p]), .egress_cal(egress_cal[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[4*p +: 4]),
      .stats(tx_stats[p])
    );

    // The read pulse and the counter index are registered beside each port,
    // so that their broadcast from the register bus is a path of its own.
    // The index is taken a cycle after the bus registers it and the pulse
    // waits for it. A port that is not addressed takes index 7, which
    // selects zero, so the register bus can OR the eight values. The keep
    // stops synthesis from merging the copies. The 7 is ORed in rather than
    // chosen, so that synthesis does not make it a synchronous set: each
    // port's set was a control set of its own, and port 3's copy was placed
    // at X16 Y8 with its source and loads at X78 to X85 (clk_ref, grade 7,
    // run 114 seed 6).
    logic [1:0] tx_stat_take;
    logic [2:0] tx_stat_index_copy;

    (* keep *)
    always_ff @(posedge clk_ref) begin
      tx_stat_take       <= {tx_stat_take[0], tx_stat_read};
      tx_stat_index_copy <= tx_stat_index | {3{tx_stat_port != 3'(p)}};
    end

    reg_select #(.WORDS(6), .INDEX_WIDTH(3)) u_tx_stat_select (
      .clk(clk_ref), .enable(tx_stat_take[1]), .words(tx_stats[p]), .index(tx_stat_index_copy),
      .value(tx_stat_value[p])
    );

    // RECEIVE
    logic                  rx_wr_ready, rx_wr_en;
    logic [BUF_ADDR_W-1:0] rx_wr_addr;
    logic [BUF_DATA_W-1:0] rx_wr_data;
    logic [BUF_PTR_W-1:0]  rx_wr_commit, rx_wr_released;
    logic                  sfd_toggle, stamp_toggle;
    logic [63:0]           stamp_time;
    logic [2:0]            rx_flush_hold;
    logic                  rx_rd_en, rx_flush;
    logic [BUF_ADDR_W-1:0] rx_rd_addr;
    logic [BUF_DATA_W-1:0] rx_rd_data;
    logic [BUF_PTR_W-1:0]  rx_rd_commit, rx_rd_release;
    logic                  rx_read_valid, rx_read_ready;
    rx_word_t              rx_read_word;

    always_ff @(posedge clk_core or posedge rst_port_core)
      if (rst_port_core)          rx_flush_hold <= '0;
      else if (rx_flush)          rx_flush_hold <= 3'd4;
      else if (rx_flush_hold != 0) rx_flush_hold <= rx_flush_hold - 1'b1;

    frame_buffer #(.WR_STAGES(STAGES), .RD_STAGES(RX_RD_STAGES)) u_rx_buffer (
      .wr_clk(rx_clk[p]), .wr_rst(rx_rst[p]), .wr_ready(rx_wr_ready), .wr_ready_far(),
      .wr_en(rx_wr_en), .wr_addr(rx_wr_addr), .wr_data(rx_wr_data),
      .wr_commit(rx_wr_commit), .wr_released(rx_wr_released),
      .rd_clk(clk_core), .rd_rst(rst_port_core | (rx_flush_hold != 0)), .rd_ready(rx_rd_ready[p]),
      .rd_en(rx_rd_en), .rd_addr(rx_rd_addr), .rd_data(rx_rd_data),
      .rd_commit(rx_rd_commit), .rd_release(rx_rd_release)
    );

    // The read stage runs on the core reset, so that a record it has begun
    // to hand out is completed through a port reset.
    rx_read_stage #(.RD_LATENCY(2 + RX_RD_STAGES)) u_rx_read (
      .clk(clk_core), .rst(rst_core_copy), .port_rst(rst_port_core),
      .rd_ready(rx_rd_ready[p]), .rd_en(rx_rd_en), .rd_addr(rx_rd_addr), .rd_data(rx_rd_data),
      .rd_commit(rx_rd_commit), .rd_release(rx_rd_release), .flush_request(rx_flush),
      .out_valid(rx_read_valid), .out_ready(rx_read_ready), .out_word(rx_read_word),
      .parity_errors(rx_parity[p])
    );

    stream_pipe #(.WIDTH($bits(rx_word_t)), .STAGES(RX_PIPE_STAGES)) u_rx_pipe (
      .clk(clk_core), .rst(rst_core_copy),
      .in_valid(rx_read_valid), .in_ready(rx_read_ready), .in_data(rx_read_word),
      .out_valid(rx_stream_valid[p]), .out_ready(rx_stream_ready[p]), .out_data(rx_stream_word[p])
    );

    rx_mac #(.PORT(p)) u_rx_mac (
      .clk(rx_clk[p]), .rst(rx_rst[p]),
      .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .wr_ready(rx_wr_ready), .wr_en(rx_wr_en), .wr_addr(rx_wr_addr), .wr_data(rx_wr_data),
      .wr_commit(rx_wr_commit), .wr_released(rx_wr_released),
      .sfd_toggle, .stamp_toggle, .stamp_time,
      .stats(rx_stats[p])
    );

    reg_select #(.WORDS(8)) u_rx_stat_select (
      .clk(rx_clk[p]), .enable(rx_stat_read[p]), .words(rx_stats[p]), .index(rx_stat_index[p]),
      .value(rx_stat_value[p])
    );

    // the time of day's reset, for the stamp's start at zero
    logic rst_tod_port;
    reset_local tod_relay (.clk(clk_ref), .rst_in(rst_tod), .rst_out(rst_tod_port));

    ingress_stamp u_ingress_stamp (
      .clk(clk_ref), .rst(rst_port_ref), .tod_rst(rst_tod_port),
      .sfd_toggle, .tod_restarted(tod_ingress[62]), .tod_seconds(tod_ingress[61:30]),
      .tod_nanoseconds(tod_ingress[29:0]),
      .tod_high_zero, .tod_high_ones, .ingress_cal(ingress_cal[p]),
      .stamp_toggle, .stamp_time
    );

    // RECEIVE CLOCK ACTIVITY
    logic activity_toggle, activity_seen;
    logic [7:0] idle_count;

    always_ff @(posedge rx_clk[p] or posedge rx_rst[p])
      if (rx_rst[p]) activity_toggle <= 1'b0;
      else           activity_toggle <= ~activity_toggle;

    sync_toggle activity_sync (.clk(clk_core), .rst(rst_core), .toggle_in(activity_toggle), .pulse(activity_seen));

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core)            idle_count <= '1;
      else if (activity_seen)  idle_count <= '0;
      else if (idle_count != '1) idle_count <= idle_count + 1'b1;

    assign rx_clock_alive[p] = (idle_count != '1);
    assign port_ready[p]     = tx_wr_ready[p] & rx_rd_ready[p];
  end

  // LINK CLOCKS
  // A link reset from the register bus reruns the start-up of the receive
  // side only. The link then retrains, and the transmit side keeps its spent
  // count, so the upstream credit stays consistent.
  (* keep *) logic clk_link_tx_edge, clk_link_tx_word, clk_link_rx_edge, clk_link_rx_word;
  logic rst_link_tx, rst_link_rx, rst_link_sequence;
  logic pll_b_lock, link_rx_activity;
  logic [3:0] link_reset_hold;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                  link_reset_hold <= '0;
    else if (link_reset)           link_reset_hold <= '1;
    else if (link_reset_hold != 0) link_reset_hold <= link_reset_hold - 1'b1;

  assign rst_link_sequence = rst_core | (link_reset_hold != 0);

  // The link clock sequencer sits by the link banks, across the die from
  // the reset synchronizer, so it takes the reference reset through a relay
  // and a copy like the ports do (9.34 ns to one of its flops in run 22).
  logic rst_ref_link_relay, rst_ref_link;
  reset_local link_ref_relay (.clk(clk_ref), .rst_in(rst_ref_to_link),    .rst_out(rst_ref_link_relay));
  reset_local link_ref_copy  (.clk(clk_ref), .rst_in(rst_ref_link_relay), .rst_out(rst_ref_link));

  link_clocks u_link_clocks (
    .ref_clk(clk_ref), .ref_rst(rst_ref_link),
    .core_clk(clk_core), .core_rst(rst_link_sequence),
    .link_rx_clk, .link_rx_activity,
    .link_tx_edge(clk_link_tx_edge), .link_tx_word(clk_link_tx_word), .link_tx_rst(rst_link_tx),
    .link_rx_edge(clk_link_rx_edge), .link_rx_word(clk_link_rx_word), .link_rx_rst(rst_link_rx),
    .pll_b_lock
  );

  // DOWNSTREAM
  logic         down_wr_ready, down_wr_en;
  logic [143:0] down_wr_data;
  logic [9:0]   down_wr_level;
  logic         down_rd_valid, down_rd_en;
  logic [143:0] down_rd_data;
  logic [1:0]   rx_state;
  logic         far_lock, pause_request;
  logic         link_bad_block;
  logic [63:0]  link_rx_stats;
  logic         link_stat_index;
  logic [31:0]  link_stat_value;

  link_rx u_link_rx (
    .eclk(clk_link_rx_edge), .sclk(clk_link_rx_word), .rst(rst_link_rx),
    .link_rx_data,
    .fifo_ready(down_wr_ready), .fifo_write(down_wr_en), .fifo_data(down_wr_data),
    .fifo_level(down_wr_level),
    .rx_state, .far_lock, .pause_request, .activity(link_rx_activity),
    .bad_block(link_bad_block)
  );

  link_stats u_link_stats (
    .link_clk(clk_link_rx_word), .core_clk(clk_core), .core_rst(rst_core),
    .bad_block(link_bad_block), .rx_locked(rx_state[1]), .stats(link_rx_stats)
  );

  // The pause request reads the level at half the depth, so the extra
  // register on the read pointer's way to the write side costs nothing.
  async_fifo #(.W(144), .READ_STAGE(1'b1)) u_down_fifo (
    .wr_clk(clk_link_rx_word), .wr_rst(rst_link_rx), .wr_ready(down_wr_ready),
    .wr_en(down_wr_en), .wr_data(down_wr_data), .wr_level(down_wr_level),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_valid(down_rd_valid),
    .rd_en(down_rd_en), .rd_data(down_rd_data)
  );

  logic              reg_valid, reg_ready;
  reg_header_t       reg_request;
  logic [7:0]        reg_accounted;
  logic [3:0]        reg_outstanding;
  logic [PORTS-1:0][15:0] port_limit;
  logic [15:0]       up_grant;
  logic              far_pause, link_up;
  logic [21*32-1:0]  locator_stats;

  locator u_locator (
    .clk(clk_core), .rst(rst_core),
    .fifo_valid(down_rd_valid), .fifo_data(down_rd_data), .fifo_pop(down_rd_en),
    .wr_ready(tx_wr_ready_far), .wr_en(tx_wr_en), .wr_addr(tx_wr_addr), .wr_data(tx_wr_data),
    .wr_commit(tx_wr_commit), .wr_released(tx_wr_released), .port_reset,
    .reg_valid, .reg_request, .reg_ready, .reg_accounted,
    .port_limit, .up_grant, .far_pause, .link_up,
    .stats(locator_stats)
  );

  // UPSTREAM
  logic         up_wr_ready, up_wr_en;
  logic [UP_ENTRY_W-1:0] up_wr_data;
  logic [9:0]   up_wr_level;
  logic         up_rd_valid, up_rd_en;
  logic [UP_ENTRY_W-1:0] up_rd_data;
  logic         resp_valid, resp_ready;
  reg_header_t  resp_header;
  logic [7:0]   reg_retired;

  packer u_packer (
    .clk(clk_core), .rst(rst_core),
    .stream_valid(rx_stream_valid), .stream_ready(rx_stream_ready), .stream_word(rx_stream_word),
    .resp_valid, .resp_header, .resp_ready,
    .up_grant, .far_pause, .link_up,
    .fifo_ready(up_wr_ready), .fifo_level(up_wr_level), .fifo_write(up_wr_en), .fifo_data(up_wr_data)
  );

  async_fifo #(.W(UP_ENTRY_W)) u_up_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_ready(up_wr_ready),
    .wr_en(up_wr_en), .wr_data(up_wr_data), .wr_level(up_wr_level),
    .rd_clk(clk_link_tx_word), .rd_rst(rst_link_tx), .rd_valid(up_rd_valid),
    .rd_en(up_rd_en), .rd_data(up_rd_data)
  );

  assign reg_retired = reg_accounted - 8'(reg_outstanding);

  link_tx u_link_tx (
    .eclk(clk_link_tx_edge), .sclk(clk_link_tx_word), .rst(rst_link_tx),
    .fifo_valid(up_rd_valid), .fifo_data(up_rd_data), .fifo_pop(up_rd_en),
    .core_clk(clk_core), .core_rst(rst_core), .port_limit, .reg_retired,
    .rx_state, .far_lock, .pause_request,
    .link_tx_clk, .link_tx_data
  );

  // CORE STATISTICS
  logic [4:0]  locator_stat_index;
  logic [2:0]  packer_stat_index;
  logic        core_stat_read;
  logic [31:0] locator_stat_value, packer_stat_value;

  reg_select #(.WORDS(21)) u_locator_stat_select (
    .clk(clk_core), .enable(core_stat_read), .words(locator_stats), .index(locator_stat_index),
    .value(locator_stat_value)
  );

  reg_select #(.WORDS(2)) u_link_stat_select (
    .clk(clk_core), .enable(core_stat_read), .words(link_rx_stats), .index(link_stat_index),
    .value(link_stat_value)
  );

  reg_select #(.WORDS(PORTS)) u_packer_stat_select (
    .clk(clk_core), .enable(core_stat_read), .words(rx_parity), .index(packer_stat_index),
    .value(packer_stat_value)
  );

  // REGISTER BUS
  logic mdio_out, mdio_oe;
  logic [23:0] status;

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  assign status = {port_ready, rx_clock_alive, 1'b0, pll_b_lock, pll_a_lock, pause_request,
                   far_pause, far_lock, rx_state};

  regbus u_regbus (
    .clk(clk_core), .rst(rst_core), .ref_clk(clk_ref), .ref_rst(rst_ref_bus), .tod_held(rst_tod), .config_rst,
    .rx_clk, .rx_rst,
    .reg_valid, .reg_request, .reg_ready, .reg_outstanding,
    .resp_valid, .resp_header, .resp_ready,
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio),
    .port_reset, .link_reset, .tod_reset, .status,
    .one_step_enable, .transmit_enable, .ingress_cal, .egress_cal,
    .tod_rate, .tod_load, .tod_load_seconds, .tod_load_nanoseconds,
    .tod_step, .tod_step_nanoseconds,
    .tod_seconds, .tod_nanoseconds, .tod_fraction,
    .rx_stat_index, .rx_stat_read, .rx_stat_value,
    .tx_stat_index, .tx_stat_port, .tx_stat_read, .tx_stat_value,
    .link_stat_index, .link_stat_value,
    .locator_stat_index, .packer_stat_index, .core_stat_read,
    .locator_stat_value, .packer_stat_value
  );

  // TIME OF DAY
  reset_sync tod_reset_sync (.clk(clk_ref), .rst_in(rst_ref_time | tod_reset), .rst_out(rst_tod));

  tod u_tod (
    .clk(clk_ref), .rst(rst_tod),
    .rate(tod_rate), .load(tod_load), .load_seconds(tod_load_seconds),
    .load_nanoseconds(tod_load_nanoseconds), .step(tod_step),
    .step_nanoseconds(tod_step_nanoseconds),
    .seconds(tod_seconds), .nanoseconds(tod_nanoseconds), .fraction(tod_fraction),
    .restarted(tod_restarted), .pps
  );

`ifndef SYNTHESIS
  // CHECKS (simulation only)
  always @(posedge clk_ref)
    if (rst_tod && (tod_load || tod_step))
      $error("hn_top: a time-of-day command reached the counter while its reset was asserted");
`endif

endmodule
