// Smoke test of the register bus with MDIO, its crossings and the time-of-day counter.
module regbus_tb;
  import hn_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  logic core_clk = 0, ref_clk = 0;
  logic [PORTS-1:0] rx_clk = '0;
  logic rst = 1, ref_rst = 1;
  logic [PORTS-1:0] rx_rst = '1;
  logic [PORTS-1:0] rx_stopped = '0;

  always #6.4ns core_clk = ~core_clk;
  always #4ns ref_clk = ~ref_clk;
  for (genvar p = 0; p < PORTS; p++) begin : rx_clock
    always #(3.9996ns + p * 0.1ps) if (!rx_stopped[p]) rx_clk[p] = ~rx_clk[p];
  end

  // DUT
  logic        reg_valid, reg_ready, resp_valid, resp_ready;
  reg_header_t reg_request, resp_header;
  logic [3:0]  reg_outstanding;
  logic        mdc, mdio_out, mdio_oe, mdio_in;
  logic [PORTS-1:0] port_reset;
  logic        link_reset, tod_reset;
  logic [23:0] status;
  logic [PORTS-1:0] one_step_enable, transmit_enable;
  logic [PORTS-1:0][31:0] ingress_cal, egress_cal;
  logic [31:0] tod_rate, tod_step_nanoseconds;
  logic        tod_load, tod_step;
  logic [47:0] tod_load_seconds;
  logic [29:0] tod_load_nanoseconds;
  logic [PORTS-1:0][255:0] rx_stats;
  logic [PORTS-1:0][191:0] tx_stats;
  logic [63:0] link_stats;
  logic [PORTS-1:0][31:0] tx_discards, tx_overflow, rx_parity;
  logic [PORTS-1:0][2:0]  rx_stat_index;
  logic [PORTS-1:0]       rx_stat_read;
  logic [PORTS-1:0][31:0] rx_stat_value, tx_stat_value;
  logic [2:0]  tx_stat_index, tx_stat_port, packer_stat_index;
  logic [4:0]  locator_stat_index;
  logic        tx_stat_read, link_stat_index, core_stat_read;
  logic [31:0] link_stat_value, locator_stat_value, packer_stat_value;
  logic [21*32-1:0] locator_stats;

  regbus u_regbus (
    .clk(core_clk), .rst, .ref_clk, .ref_rst, .tod_held(ref_rst | tod_reset), .config_rst({PORTS{ref_rst}}), .rx_clk,
    .rx_rst(rx_rst | port_reset),
    .reg_valid, .reg_request, .reg_ready, .reg_outstanding,
    .resp_valid, .resp_header, .resp_ready,
    .mdc, .mdio_out, .mdio_oe, .mdio_in,
    .port_reset, .link_reset, .tod_reset, .status,
    .one_step_enable, .transmit_enable, .ingress_cal, .egress_cal,
    .tod_rate, .tod_load, .tod_load_seconds, .tod_load_nanoseconds,
    .tod_step, .tod_step_nanoseconds,
    .tod_seconds(u_tod.seconds), .tod_nanoseconds(u_tod.nanoseconds), .tod_fraction(u_tod.fraction),
    .rx_stat_index, .rx_stat_read, .rx_stat_value,
    .tx_stat_index, .tx_stat_port, .tx_stat_read, .tx_stat_value,
    .link_stat_index, .locator_stat_index, .packer_stat_index, .core_stat_read,
    .link_stat_value, .locator_stat_value, .packer_stat_value
  );

  // STATISTICS SELECTION
  // Wired as at the top level, one selection per owner in the owner's domain.
  for (genvar p = 0; p < PORTS; p++) begin : port_select
    reg_select #(.WORDS(8)) u_rx_stat_select (
      .clk(rx_clk[p]), .enable(rx_stat_read[p]), .words(rx_stats[p]), .index(rx_stat_index[p]),
      .value(rx_stat_value[p]));

    // the port's copy of the index and its delayed read pulse, as at the top level
    logic [1:0] tx_stat_take;
    logic [2:0] tx_stat_index_copy;

    always_ff @(posedge ref_clk) begin
      tx_stat_take       <= {tx_stat_take[0], tx_stat_read};
      tx_stat_index_copy <= tx_stat_port == 3'(p) ? tx_stat_index : 3'd7;
    end

    reg_select #(.WORDS(6), .INDEX_WIDTH(3)) u_tx_stat_select (
      .clk(ref_clk), .enable(tx_stat_take[1]), .words(tx_stats[p]), .index(tx_stat_index_copy),
      .value(tx_stat_value[p]));

    assign locator_stats[64*p +: 64] = {tx_overflow[p], tx_discards[p]};
  end

  assign locator_stats[512 +: 160] = {32'h2600_0026, 32'h2500_0025, 32'h2400_0024, 32'h2300_0023,
                                      32'h2200_0022};

  reg_select #(.WORDS(2)) u_link_stat_select (
    .clk(core_clk), .enable(core_stat_read), .words(link_stats), .index(link_stat_index),
    .value(link_stat_value));

  reg_select #(.WORDS(21)) u_locator_stat_select (
    .clk(core_clk), .enable(core_stat_read), .words(locator_stats), .index(locator_stat_index),
    .value(locator_stat_value));

  reg_select #(.WORDS(PORTS)) u_packer_stat_select (
    .clk(core_clk), .enable(core_stat_read), .words(rx_parity), .index(packer_stat_index),
    .value(packer_stat_value));

  tod u_tod (
    .clk(ref_clk), .rst(ref_rst | tod_reset), .rate(tod_rate),
    .load(tod_load), .load_seconds(tod_load_seconds), .load_nanoseconds(tod_load_nanoseconds),
    .step(tod_step), .step_nanoseconds(tod_step_nanoseconds),
    .seconds(), .nanoseconds(), .fraction(), .restarted(), .pps()
  );

  // STATISTICS
  // Every counter holds a value that names it, so a read of the wrong one shows.
  function automatic logic [31:0] stat_value(int domain, int port, int index);
    return {8'(domain), 8'(port), 16'(index * 257 + 1)};
  endfunction

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) rx_stats[p][32*k +: 32] = stat_value(1, p, k);
      for (int k = 0; k < 6; k++) tx_stats[p][32*k +: 32] = stat_value(2, p, k);
      tx_discards[p] = stat_value(3, p, 0);
      tx_overflow[p] = stat_value(3, p, 1);
      rx_parity[p]   = stat_value(3, p, 2);
    end
    link_stats = {stat_value(4, 0, 1), stat_value(4, 0, 0)};
  end

  assign status = 24'hA5C3_5A;

  // MDIO PHY
  // One Clause 22 PHY model answers for every address. A register reads as
  // its last written value, or as {phy, register} before any write.
  logic [15:0] phy_registers [32][32];
  logic [15:0] phy_written [32][32];
  logic        phy_drive = 0, phy_bit = 1;

  assign mdio_in = mdio_oe ? mdio_out : phy_drive ? phy_bit : 1'b1;

  initial begin
    for (int a = 0; a < 32; a++)
      for (int r = 0; r < 32; r++) begin
        phy_registers[a][r] = {1'b0, 5'(a), 5'(r), 5'h15};
        phy_written[a][r] = 0;
      end
  end

  initial begin : phy
    forever begin
      logic [63:0] bits;
      int ones;
      logic [4:0] address, register_number;
      ones = 0;
      // preamble, then ST 01
      forever begin
        @(posedge mdc);
        if (mdio_in) ones++;
        else if (ones >= 32) break;
        else ones = 0;
      end
      @(posedge mdc);
      if (mdio_in !== 1'b1) continue;
      bits = '0;
      for (int i = 0; i < 12; i++) begin
        @(posedge mdc);
        bits = {bits[62:0], mdio_in};
      end
      address = bits[9:5];
      register_number = bits[4:0];
      if (bits[11:10] == 2'b10) begin
        // read: turnaround, then 16 bits, each launched time_after a rising edge
        #100ns phy_drive = 0;
        @(posedge mdc);
        #100ns begin phy_drive = 1; phy_bit = 0; end
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          #150ns phy_bit = phy_registers[address][register_number][i];
        end
        @(posedge mdc);
        #100ns phy_drive = 0;
      end else begin
        for (int i = 0; i < 18; i++) begin
          @(posedge mdc);
          bits = {bits[62:0], mdio_in};
        end
        phy_registers[address][register_number] = bits[15:0];
      end
    end
  end

  logic seen_link_reset = 0, seen_tod_reset = 0;
  always @(posedge core_clk) begin
    if (link_reset) seen_link_reset <= 1;
    if (tod_reset)  seen_tod_reset <= 1;
  end

  // TIME-OF-DAY MONITOR
  // Outside loads and steps the time must advance by 7 to 9 ns a cycle and
  // keep its nanoseconds below 10^9.
  longint previous_time = 0;
  logic poke = 0;
  int quiet_cycles = 0;
  always @(posedge ref_clk) begin
    longint now;
    now = tod_now();
    if (tod_load || tod_step || ref_rst || tod_reset || poke) quiet_cycles = 0;
    else if (quiet_cycles < 16) quiet_cycles++;
    if (quiet_cycles >= 16 && (now - previous_time < 7 || now - previous_time > 9))
      fail($sformatf("time of day moved by %0d ns in one cycle", now - previous_time));
    if (u_tod.nanoseconds >= 30'd1_000_000_000) fail("nanoseconds out of range");
    previous_time = now;
  end

  // HOST SIDE
  int errors = 0;
  logic [7:0] next_tag = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 30) $display("%t ERROR %s", $time, message);
  endtask

  typedef struct {
    logic [7:0]  tag;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } sent_t;

  sent_t sent [$];

  task automatic send(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_header_t header = '0;
    header.kind    = REC_REG_REQ;
    header.write   = write;
    header.tag     = next_tag;
    header.address = address;
    header.data    = data;
    sent.push_back('{next_tag, write, address, data});
    next_tag++;
    @(posedge core_clk);
    reg_valid   <= 1;
    reg_request <= header;
    do @(posedge core_clk); while (!reg_ready);
    reg_valid <= 0;
  endtask

  // responses, checked for order and kind as they arrive
  reg_header_t responses [$];

  always @(posedge core_clk)
    if (resp_valid && resp_ready) begin
      if (sent.size() == 0) fail("response without request");
      else begin
        sent_t request;
        request = sent.pop_front();
        if (resp_header.tag != request.tag || resp_header.address != request.address ||
            resp_header.write != request.write || resp_header.kind != REC_REG_RESP)
          fail($sformatf("response tag %0d address %h, expected tag %0d address %h",
                         resp_header.tag, resp_header.address, request.tag, request.address));
        if (request.write && resp_header.data != request.data) fail("write response data");
      end
      responses.push_back(resp_header);
    end

  // Held high, the answers leave in their first respond cycle.
  bit resp_hold = 0;

  always @(posedge core_clk) begin
    bit taken;
    taken = $urandom % 4 != 0;
    resp_ready <= taken || resp_hold;
  end

  // cycles of each pop and each answer
  int core_cycle = 0;
  int pop_cycles [$], answer_cycles [$];

  always @(posedge core_clk) begin
    if (u_regbus.pop) pop_cycles.push_back(core_cycle);
    if (resp_valid && resp_ready) answer_cycles.push_back(core_cycle);
    core_cycle++;
  end

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    int count_before = responses.size();
    send(write, address, data);
    wait (responses.size() > count_before);
    value = responses[$].data;
    error = responses[$].error;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    access(0, address, 0, value, error);
    if (error || value !== expected)
      fail($sformatf("read %h gave %h error %0d, expected %h", address, value, error, expected));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address);
    logic [31:0] value;
    logic error;
    access(write, address, 32'h1111_2222, value, error);
    if (!error) fail($sformatf("access to %h did not give the error flag", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    access(1, address, data, value, error);
    if (error) fail($sformatf("write %h gave the error flag", address));
  endtask

  // FIRST ACCEPTED CYCLE
  // The first request is offered from the cycle in which the core reset
  // falls, so it is taken in the first cycle with reg_ready high, and each
  // further one in the cycle after the one before it. Every answer must
  // carry the register's value after the requests ahead of it and leave
  // three cycles after its pop, as in the first release.
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;       // written, or expected back
  } step_t;

  function automatic logic [31:0] config_mask(input logic [15:0] address);
    if (address[9:8] != 2'd0 && address[5:0] == 6'h00) return 32'h0000_0003;
    if (address == 16'h0010)                            return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  task automatic back_to_back(input string name, input step_t steps [$], input bit from_reset);
    int first_ready = -1, release_cycle;
    int answers_before;
    resp_hold = 1;
    pop_cycles.delete();
    answer_cycles.delete();
    answers_before = responses.size();

    // Inputs change and reg_ready is read at the falling edge, away from
    // the rising edge that takes them.
    @(negedge core_clk);
    if (from_reset) begin
      rst = 1;
      repeat (4) @(negedge core_clk);
      rst = 0;
      release_cycle = core_cycle;
    end

    foreach (steps[i]) begin
      reg_header_t header;
      header         = '0;
      header.kind    = REC_REG_REQ;
      header.write   = steps[i].write;
      header.tag     = next_tag;
      header.address = steps[i].address;
      header.data    = steps[i].write ? steps[i].data : 32'h0;
      sent.push_back('{next_tag, steps[i].write, steps[i].address, header.data});
      next_tag++;
      reg_valid   = 1;
      reg_request = header;
      while (!reg_ready) @(negedge core_clk);
      if (i == 0) first_ready = core_cycle;
      @(negedge core_clk);
    end
    reg_valid = 0;
    wait (responses.size() == answers_before + steps.size());
    @(posedge core_clk);

    if (from_reset)
      $display("%s: first request taken %0d core cycles after the reset fell", name, first_ready - release_cycle);
    foreach (steps[i]) begin
      reg_header_t answer;
      answer = responses[answers_before + i];
      if (!steps[i].write && (answer.error || answer.data !== steps[i].data))
        fail($sformatf("%s, step %0d: read %h gave %h error %0d, expected %h", name, i, steps[i].address,
                       answer.data, answer.error, steps[i].data));
      if (answer_cycles[i] - pop_cycles[i] != 3)
        fail($sformatf("%s, step %0d: answered %0d cycles after its pop, not 3", name, i,
                       answer_cycles[i] - pop_cycles[i]));
    end
    resp_hold = 0;
  endtask

  // PORT SETTINGS
  // A model of each port's settings follows every configuration write from
  // its execute cycle, decoded here from the request's address. The port's
  // register must change to the written value exactly port_latency core
  // cycles later (3, or 2 for the register bus of release 1.0), and the
  // reference outputs must show it once the crossing has settled. Reads
  // come from the bus's copy, so only this shows a write lost at the port.
  int port_latency;
  initial if (!$value$plusargs("port_latency=%d", port_latency)) port_latency = 3;

  logic [PORTS-1:0]       model_one_step, model_transmit;
  logic [PORTS-1:0][31:0] model_ingress, model_egress;
  logic [PORTS-1:0][65:0] model_before;    // settings ahead of the latest write
  int                     write_cycle [PORTS];
  int                     settings_cycle = 0;
  logic                   settings_reset;

  function automatic logic [65:0] model_word(int p);
    return {model_egress[p], model_ingress[p], model_transmit[p], model_one_step[p]};
  endfunction

  always @(posedge core_clk) begin
    settings_cycle <= settings_cycle + 1;
    settings_reset = rst || u_regbus.rst_local;
    if (settings_reset) begin
      model_one_step <= '0;
      model_transmit <= '1;
      model_ingress  <= '0;
      model_egress   <= '0;
      for (int p = 0; p < PORTS; p++) write_cycle[p] <= -100;
    end else if (u_regbus.config_write && u_regbus.current.address[15:10] == '0 &&
                 u_regbus.current.address[9:8] inside {2'd1, 2'd2} && u_regbus.current.address[5:0] <= 6'h02) begin
      automatic int p = {u_regbus.current.address[9], u_regbus.current.address[7:6]};
      automatic logic [31:0] data = u_regbus.current.data;
      model_before[p] <= model_word(p);
      write_cycle[p]  <= settings_cycle;
      case (u_regbus.current.address[1:0])
        2'd0:    {model_transmit[p], model_one_step[p]} <= data[1:0];
        2'd1:    model_ingress[p] <= data;
        default: model_egress[p]  <= data;
      endcase
    end
  end

  int settings_errors = 0;

  // Cycles from the release of the ports' reset copy to the first write
  // after it, which must reach write_stage after that release.
  int port_release_cycle = -1;
  logic port_release_seen = 0, first_write_pending = 0;

  always @(posedge core_clk) begin
    if (u_regbus.port_config[0].rst_port) begin
      port_release_seen   <= 1'b0;
      first_write_pending <= 1'b1;
    end else if (!port_release_seen) begin
      port_release_seen  <= 1'b1;
      port_release_cycle <= settings_cycle;
    end
    if (first_write_pending && port_release_seen && u_regbus.config_write) begin
      first_write_pending <= 1'b0;
      $display("first configuration write executes %0d core cycles after the ports' reset copy fell",
               settings_cycle - port_release_cycle);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : port_settings
    logic [65:0] held;

    assign held = {u_regbus.port_config[p].egress, u_regbus.port_config[p].ingress,
                   u_regbus.port_config[p].transmit, u_regbus.port_config[p].one_step};

    always @(posedge core_clk)
      if (!rst && !u_regbus.rst_local && !u_regbus.port_config[p].rst_port) begin
        automatic int age = settings_cycle - write_cycle[p];
        automatic logic [65:0] expected = age >= port_latency ? model_word(p) : model_before[p];
        if (age > 0 && held !== expected) begin
          settings_errors++;
          fail($sformatf("port %0d settings %h, %0d cycles after its write %h expected", p, held, age,
                         expected));
        end
      end
  end

  task automatic check_settled(input string name);
    repeat (40) @(posedge ref_clk);
    for (int p = 0; p < PORTS; p++)
      if ({egress_cal[p], ingress_cal[p], transmit_enable[p], one_step_enable[p]} !== model_word(p))
        fail($sformatf("%s: port %0d reference outputs %h, written %h", name, p,
                       {egress_cal[p], ingress_cal[p], transmit_enable[p], one_step_enable[p]}, model_word(p)));
  endtask

  // time of day as {seconds, nanoseconds} in nanoseconds
  function automatic longint tod_now();
    return longint'(u_tod.seconds) * 64'd1_000_000_000 + longint'(u_tod.nanoseconds);
  endfunction

  task automatic read_tod(output longint time_ns);
    logic [31:0] ns, low, high;
    logic error;
    access(0, 16'h000A, 0, ns, error);
    access(0, 16'h0009, 0, low, error);
    access(0, 16'h0008, 0, high, error);
    time_ns = longint'({high[15:0], low}) * 64'd1_000_000_000 + longint'(ns);
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    logic error;
    longint time_before, time_after, expected;
    int pps_rises;

    reg_valid = 0;
    #100ns;
    ref_rst = 0; rx_rst = '0;

    // configuration registers from the first accepted cycle after power-up
    back_to_back("after power-up", '{
      '{0, 16'h0101, 32'h0},
      '{1, 16'h0101, 32'h0000_0123},
      '{0, 16'h0101, 32'h0000_0123},
      '{1, 16'h0101, 32'h0},
      '{0, 16'h0101, 32'h0},
      '{1, 16'h0002, 32'h5A5A_A5A5},
      '{0, 16'h0002, 32'h5A5A_A5A5},
      '{1, 16'h0002, 32'h0}}, 1);
    repeat (5) @(posedge core_clk);

    // global registers
    expect_read(16'h0000, 32'h484E_4943);
    expect_read(16'h0001, 32'h0002_0001);
    expect_read(16'h0002, 32'h0);
    write_register(16'h0002, 32'hDEAD_BEEF);
    expect_read(16'h0002, 32'hDEAD_BEEF);
    expect_read(16'h0004, 32'h00A5_C35A);
    expect_error(0, 16'h0005);
    expect_error(1, 16'h0300);
    expect_error(0, 16'h0800);

    // port configuration and its crossing to ref
    for (int p = 0; p < PORTS; p++) expect_read(16'h0100 + 16'(p * 64), 32'd2);
    write_register(16'h0100 + 16'(3 * 64), 32'd1);
    write_register(16'h0101 + 16'(5 * 64), 32'd1234);
    write_register(16'h0102 + 16'(7 * 64), 32'hFFFF_FF00);
    expect_read(16'h0100 + 16'(3 * 64), 32'd1);
    expect_read(16'h0101 + 16'(5 * 64), 32'd1234);
    expect_read(16'h0102 + 16'(7 * 64), 32'hFFFF_FF00);
    repeat (20) @(posedge ref_clk);
    if (one_step_enable != 8'h08 || transmit_enable != 8'hF7 || ingress_cal[5] != 1234 ||
        egress_cal[7] != 32'hFFFF_FF00)
      fail("configuration outputs in ref");

    // statistics in every domain
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) expect_read(16'h0110 + 16'(p * 64 + k), stat_value(1, p, k));
      for (int k = 0; k < 6; k++) expect_read(16'h0120 + 16'(p * 64 + k), stat_value(2, p, k));
      for (int k = 0; k < 3; k++) expect_read(16'h0130 + 16'(p * 64 + k), stat_value(3, p, k));
    end
    expect_read(16'h0020, stat_value(4, 0, 0));
    expect_read(16'h0021, stat_value(4, 0, 1));
    expect_read(16'h0022, 32'h2200_0022);
    expect_read(16'h0026, 32'h2600_0026);
    expect_read(16'h0027, 32'd0);

    // MDIO
    expect_read(16'h0400 + {6'd0, 5'd3, 5'd2}, {16'd0, 1'b0, 5'd3, 5'd2, 5'h15});
    write_register(16'h0400 + {6'd0, 5'd17, 5'd9}, 32'h0000_BEEF);
    expect_read(16'h0400 + {6'd0, 5'd17, 5'd9}, 32'h0000_BEEF);

    // resets
    write_register(16'h0003, 32'h0000_0305);
    if (port_reset != 8'h05) fail("port reset level");
    repeat (20) @(posedge core_clk);
    if (!seen_link_reset || !seen_tod_reset) fail("link and time-of-day reset pulses");
    if (link_reset || tod_reset) fail("reset pulses did not clear");
    expect_read(16'h0003, 32'h0000_0005);
    write_register(16'h0003, 32'h0);

    // time of day: load, read, step both ways
    write_register(16'h0010, 32'h0000_0001);
    write_register(16'h0011, 32'h0000_0010);
    write_register(16'h0012, 32'd999_000_000);
    write_register(16'h0014, 32'd1);
    read_tod(time_before);
    expected = longint'({16'd1, 32'h10}) * 64'd1_000_000_000 + 64'd999_000_000;
    if (time_before < expected || time_before > expected + 64'd20_000)
      fail($sformatf("time time_after load %0d, loaded %0d", time_before, expected));
    write_register(16'h0013, 32'd1_500_000_000);
    time_before = tod_now();
    write_register(16'h0014, 32'd2);
    time_after = tod_now();
    if (time_after - time_before < 64'd1_500_000_000 || time_after - time_before > 64'd1_500_020_000)
      fail($sformatf("step of 1.5 s moved the time by %0d", time_after - time_before));
    write_register(16'h0013, -32'sd700_000_000);
    time_before = tod_now();
    write_register(16'h0014, 32'd2);
    time_after = tod_now();
    if (time_before - time_after < 64'd699_980_000 || time_before - time_after > 64'd700_000_000)
      fail($sformatf("step of -0.7 s moved the time by %0d", time_after - time_before));
    // the snapshot holds until the next TOD_NS read
    access(0, 16'h000A, 0, value, error);
    access(0, 16'h000B, 0, value, error);
    repeat (200) @(posedge core_clk);
    expect_read(16'h000B, value);

    // rate: +0.5 ns per cycle runs 1/16 fast
    write_register(16'h0015, 32'h8000_0000 - 32'd1);
    time_before = tod_now();
    #80us;
    time_after = tod_now();
    if (time_after - time_before < 64'd84_900 || time_after - time_before > 64'd85_100)
      fail($sformatf("rate adjust: %0d ns in 80 us", time_after - time_before));
    write_register(16'h0015, 32'd0);

    // pulse per second over a rollover
    write_register(16'h0012, 32'd999_990_000);
    write_register(16'h0014, 32'd1);
    pps_rises = 0;
    fork
      begin
        logic last;
        last = u_tod.pps;
        repeat (3000) begin
          @(posedge ref_clk);
          if (u_tod.pps && !last) begin
            pps_rises++;
            if (u_tod.nanoseconds > 30'd24) fail("pps rose late");
          end
          last = u_tod.pps;
        end
      end
    join
    if (pps_rises != 1) fail($sformatf("pps rose %0d times over one rollover", pps_rises));

    // The counter's own rollover comes once a second after a load, so the
    // test moves the counter close to it.
    for (int r = 0; r < 2; r++) begin
      write_register(16'h0015, r == 0 ? 32'h7FFF_FFFF : 32'h8000_0000);
      @(negedge ref_clk);
      poke = 1;
      u_tod.base_nanoseconds = 30'd999_999_500;
      repeat (6) @(negedge ref_clk);
      poke = 0;
      time_before = tod_now();
      #2us;
      time_after = tod_now();
      if (time_after - time_before < 64'd1_850 || time_after - time_before > 64'd2_150)
        fail($sformatf("%0d ns over a counter rollover", time_after - time_before));
    end
    write_register(16'h0015, 32'd0);

    // a port whose receive clock stops
    rx_stopped[2] = 1;
    #100ns;
    begin
      realtime start_time;
      start_time = $realtime;
      expect_error(0, 16'h0110 + 16'(2 * 64));
      if ($realtime - start_time < 4096 * 12.8ns) fail("time-out came early");
    end
    expect_read(16'h0110 + 16'(3 * 64), stat_value(1, 3, 0));
    expect_read(16'h0400 + {6'd0, 5'd3, 5'd2}, {16'd0, 1'b0, 5'd3, 5'd2, 5'h15});
    access(0, 16'h000A, 0, value, error);
    if (error) fail("time of day did not answer with port 2 stopped");
    expect_error(0, 16'h0112 + 16'(2 * 64));
    expect_read(16'h0027, 32'd2);
    rx_stopped[2] = 0;
    #2us;
    expect_read(16'h0113 + 16'(2 * 64), stat_value(1, 2, 3));

    // a port held in reset answers its statistics with the error flag
    write_register(16'h0003, 32'h0000_0010);
    expect_error(0, 16'h0111 + 16'(4 * 64));
    expect_read(16'h0111 + 16'(5 * 64), stat_value(1, 5, 1));
    write_register(16'h0003, 32'h0);
    #1us;
    expect_read(16'h0111 + 16'(4 * 64), stat_value(1, 4, 1));
    expect_read(16'h0027, 32'd3);

    // eight requests back to back fill the credit
    fork
      for (int i = 0; i < 8; i++) send(0, 16'h0400 + {6'd0, 5'd1, 5'(i)}, 0);
      begin
        wait (reg_outstanding == 4'd8);
        @(posedge core_clk);
        if (reg_ready) fail("reg_ready high with eight outstanding");
      end
    join
    wait (sent.size() == 0);

    // Every configuration register, written and read back to back, then
    // after a core reset read again from the first accepted cycle, when the
    // copy still holds the written words but must answer the reset values.
    begin
      logic [15:0] addresses [$];
      step_t writes [$], reads [$], after_reset [$];
      addresses = '{16'h0002, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0015};
      for (int p = 0; p < PORTS; p++)
        for (int r = 0; r < 3; r++) addresses.push_back(16'h0100 + 16'(p * 64 + r));
      foreach (addresses[i]) begin
        // a rate of a few units keeps the time-of-day monitor quiet
        logic [31:0] data;
        data = addresses[i] == 16'h0015 ? 32'h0000_0123 : {8'(i), 8'hC3, 8'(~i), 8'(7 * i + 1)};
        writes.push_back('{1, addresses[i], data});
        writes.push_back('{0, addresses[i], data & config_mask(addresses[i])});
        reads.push_back('{0, addresses[i], data & config_mask(addresses[i])});
        after_reset.push_back('{0, addresses[i], config_mask(addresses[i]) == 32'h3 ? 32'd2 : 32'd0});
      end
      back_to_back("each register written then read", writes, 0);
      check_settled("each register written then read");
      back_to_back("each register read", reads, 0);
      back_to_back("after a core reset", after_reset, 1);
      check_settled("after a core reset");
    end

    // Port settings from the first accepted cycle after a core reset: a
    // write first, then writes to the same port and to others back to back,
    // then each read from the copy.
    back_to_back("port writes after a core reset", '{
      '{1, 16'h0100 + 16'(2 * 64), 32'h0000_0001},
      '{1, 16'h0101 + 16'(2 * 64), 32'h8000_0011},
      '{1, 16'h0102 + 16'(2 * 64), 32'h0000_7777},
      '{1, 16'h0101 + 16'(5 * 64), 32'h0000_0321},
      '{1, 16'h0100 + 16'(6 * 64), 32'h0000_0003},
      '{1, 16'h0102 + 16'(7 * 64), 32'hFFFF_0001},
      '{0, 16'h0100 + 16'(2 * 64), 32'h0000_0001},
      '{0, 16'h0101 + 16'(2 * 64), 32'h8000_0011},
      '{0, 16'h0102 + 16'(2 * 64), 32'h0000_7777},
      '{0, 16'h0101 + 16'(5 * 64), 32'h0000_0321},
      '{0, 16'h0100 + 16'(6 * 64), 32'h0000_0003},
      '{0, 16'h0102 + 16'(7 * 64), 32'hFFFF_0001}}, 1);
    check_settled("port writes after a core reset");
    if (one_step_enable != 8'h44 || transmit_enable != 8'hFB || ingress_cal[5] != 32'h321 ||
        egress_cal[2] != 32'h7777)
      fail("port writes after a core reset: reference outputs");

    repeat (100) @(posedge core_clk);
    $display("port settings: %0d mismatches at the ports, latency %0d core cycles checked", settings_errors,
             port_latency);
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
