// Register bus that executes host register requests in order and answers each one.
module regbus
  import hn_pkg::*;
#(
  parameter int MDC_DIVIDE = 32               // 78.125 MHz / 32 = 2.44 MHz
) (
  input  logic clk,                           // core
  input  logic rst,
  input  logic ref_clk,
  input  logic ref_rst,
  input  logic tod_held,                      // the time of day's reset, asserted from any domain
  input  logic [PORTS-1:0] config_rst,        // ref, copies beside the ports
  input  logic [PORTS-1:0] rx_clk,
  input  logic [PORTS-1:0] rx_rst,

  input  logic        reg_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_header_t reg_request,            // kind and zero fields are not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ready,
  output logic [3:0]  reg_outstanding,

  output logic        resp_valid,
  output reg_header_t resp_header,
  input  logic        resp_ready,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  output logic [PORTS-1:0] port_reset,        // core, level
  output logic             link_reset,        // core, pulse
  output logic             tod_reset,         // core, pulse

  input  logic [23:0]      status,            // STATUS layout, asynchronous

  // ref domain
  output logic [PORTS-1:0]       one_step_enable,
  output logic [PORTS-1:0]       transmit_enable,
  output logic [PORTS-1:0][31:0] ingress_cal,
  output logic [PORTS-1:0][31:0] egress_cal,
  output logic [31:0]            tod_rate,
  output logic                   tod_load,
  output logic [47:0]            tod_load_seconds,
  output logic [29:0]            tod_load_nanoseconds,
  output logic                   tod_step,
  output logic [31:0]            tod_step_nanoseconds,
  input  logic [47:0]            tod_seconds,
  input  logic [29:0]            tod_nanoseconds,
  input  logic [31:0]            tod_fraction,

  // statistics, selected next to their owners
  // An owner registers the selected counter on the read pulse and holds it
  // until the next one.
  output logic [PORTS-1:0][2:0]  rx_stat_index,      // rxN, port registers 0x10 to 0x17
  output logic [PORTS-1:0]       rx_stat_read,
  input  logic [PORTS-1:0][31:0] rx_stat_value,
  output logic [2:0]             tx_stat_index,      // ref, port registers 0x20 to 0x25
  output logic [2:0]             tx_stat_port,
  output logic                   tx_stat_read,
  input  logic [PORTS-1:0][31:0] tx_stat_value,
  output logic                   link_stat_index,    // core, LINK_BAD_BLOCKS or LINK_RETRAINS
  output logic [4:0]             locator_stat_index, // core, word of the locator's stats
  output logic [2:0]             packer_stat_index,  // core, port of RX_PARITY
  output logic                   core_stat_read,
  input  logic [31:0]            link_stat_value,
  input  logic [31:0]            locator_stat_value,
  input  logic [31:0]            packer_stat_value
);

  // LOCAL RESET
  logic rst_local;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // The first copy drives only further copies, each placed with the logic
  // it resets, so that no reset net spans the bus's spread over the die.
  logic rst_bus, rst_config;
  reset_local bus_reset (.clk, .rst_in(rst_local), .rst_out(rst_bus));
  reset_local config_reset (.clk, .rst_in(rst_local), .rst_out(rst_config));

  localparam logic [31:0] ID_VALUE      = 32'h484E_4943;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0002;
  localparam int          RESET_PULSE   = 8;            // core cycles
  localparam int          STAT_LATENCY  = 1;            // read pulse to value, owner cycles

  // ref crossing index
  localparam logic [1:0] REF_STATS   = 2'd0;           // {port, counter}
  localparam logic [1:0] REF_TOD     = 2'd1;           // SEC_HI, SEC_LO, NS, FRAC
  localparam logic [1:0] REF_COMMAND = 2'd2;           // TOD_CMD bits

  // REQUEST QUEUE
  typedef struct packed {
    logic        write;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } request_t;

  request_t   queue [REG_CREDIT];
  logic [2:0] queue_write_ptr, queue_read_ptr;
  logic [3:0] queue_count;
  logic       running, in_progress, accept, pop;

  assign reg_outstanding = queue_count + 4'(in_progress);
  assign reg_ready       = running && reg_outstanding < 4'(REG_CREDIT);
  assign accept          = reg_valid && reg_ready;

  always_ff @(posedge clk)
    if (accept) queue[queue_write_ptr] <= '{reg_request.write, reg_request.tag,
                                            reg_request.address, reg_request.data};

  always_ff @(posedge clk or posedge rst_bus)
    if (rst_bus) begin
      running         <= 1'b0;
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      running <= 1'b1;
      if (accept) queue_write_ptr <= queue_write_ptr + 1'b1;
      if (pop)    queue_read_ptr  <= queue_read_ptr + 1'b1;
      queue_count <= queue_count + 4'(accept) - 4'(pop);
    end

  // DECODE
  typedef enum logic [3:0] {
    TARGET_CORE,         // answered from core registers
    TARGET_CONFIG,       // configuration register, core
    TARGET_RX,           // receive statistics of one port
    TARGET_REF,          // transmit statistics, time of day and its commands
    TARGET_MDIO,
    TARGET_NONE
  } target_t;

  // The decode is registered at the end of the decode state, because the
  // crossings and the result mux hang off it.
  request_t    current;
  target_t     target, decode_target;
  logic [2:0]  port;
  logic [5:0]  offset;
  logic [7:0]  ref_index, decode_ref_index;
  logic [4:0]  config_index, decode_config_index;
  logic        port_space, global_space;

  assign port_space   = current.address[15:10] == '0 &&
                        (current.address[9:8] == 2'd1 || current.address[9:8] == 2'd2);
  assign global_space = current.address[15:6] == '0;
  assign port         = {current.address[9], current.address[7:6]};   // (address - 0x100) / 0x40
  assign offset       = current.address[5:0];

  // Slot of a configuration register in the copy below. The value is only
  // meaningful for an address that decodes as TARGET_CONFIG.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] config_slot(input logic [9:0] address);
  /* verilator lint_on UNUSEDSIGNAL */
    if (address[9:8] != 2'd0) config_slot = {address[1:0] + 2'd1, address[9], address[7:6]};
    else if (address[4])      config_slot = {2'd0, address[2:0] + 3'd1};
    else                      config_slot = '0;
  endfunction

  always_comb begin
    decode_target       = TARGET_NONE;
    decode_ref_index    = '0;
    decode_config_index = '0;
    if (current.address[15:10] == 6'd1) begin
      decode_target = TARGET_MDIO;
    end else if (port_space) begin
      if (offset <= 6'h02) begin
        decode_target       = TARGET_CONFIG;
        decode_config_index = config_slot(current.address[9:0]);
      end else if (offset[5:3] == 3'd2) begin
        decode_target = TARGET_RX;
      end else if (offset >= 6'h20 && offset <= 6'h25) begin
        decode_target    = TARGET_REF;
        decode_ref_index = {REF_STATS, port, offset[2:0]};
      end else if (offset >= 6'h30 && offset <= 6'h32) begin
        decode_target = TARGET_CORE;
      end
    end else if (global_space) begin
      case (offset)
        6'h00, 6'h01, 6'h03, 6'h04, 6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26, 6'h27:
          decode_target = TARGET_CORE;
        6'h02: decode_target = TARGET_CONFIG;
        6'h08, 6'h09, 6'h0A, 6'h0B: begin
          decode_target    = TARGET_REF;
          decode_ref_index = {REF_TOD, 4'd0, offset[1:0]};
        end
        6'h10, 6'h11, 6'h12, 6'h13, 6'h15: begin
          decode_target       = TARGET_CONFIG;
          decode_config_index = config_slot(current.address[9:0]);
        end
        6'h14: begin
          decode_target    = TARGET_CORE;
          if (current.write) decode_target = TARGET_REF;
          decode_ref_index = {REF_COMMAND, 4'd0, current.data[1:0]};
        end
        default: ;
      endcase
    end
  end

  // CONFIGURATION
  // The flip-flops drive the outputs. A copy in distributed RAM serves reads,
  // and an entry not yet written reads as its reset value.
  logic [47:0]            set_seconds;
  logic [29:0]            set_nanoseconds;
  logic [31:0]            step_nanoseconds, rate;
  logic [31:0]            config_copy [32];
  logic [31:0]            config_written;
  logic [31:0]            config_value, config_read;
  logic [4:0]             config_read_index;
  logic                   config_write;

  // The copy is written through a relay of the write, its index and its
  // data, one cycle after the execute state: the copy's distributed RAM
  // sits by its readers, and the write data's route from the request
  // register took 12.20 ns over 59 columns (clk_core, grade 7, run 101
  // seed 1).
  logic        config_write_relay;
  logic [4:0]  config_index_relay;
  logic [31:0] config_data_relay;

  always_ff @(posedge clk or posedge rst_bus)
    if (rst_bus) config_write_relay <= 1'b0;
    else         config_write_relay <= config_write;

  always_ff @(posedge clk) begin
    config_index_relay <= config_index;
    config_data_relay  <= current.data;
  end

  always_ff @(posedge clk)
    if (config_write_relay) config_copy[config_index_relay] <= config_data_relay;

  // The copy is read in the decode state through an index of its own, taken
  // with the request, so that the read and the result mux sit in different
  // cycles (one path over 37 columns in run 31 seed 4). A write lands in the
  // cycle after its execute state, in the respond state, at least one cycle
  // ahead of the next request's decode state (checked in simulation).
  always_comb begin
    config_value = config_copy[config_read_index];
    if (config_read_index[4:3] == 2'd1) config_value = {30'd0, config_value[1:0]};
    if (config_read_index == 5'd1)      config_value = {16'd0, config_value[15:0]};
    if (!config_written[config_read_index]) config_value = config_read_index[4:3] == 2'd1 ? 32'd2 : 32'd0;
  end

  always_ff @(posedge clk) config_read <= config_value;

  always_ff @(posedge clk or posedge rst_config)
    if (rst_config) begin
      config_written   <= '0;
      set_seconds      <= '0;
      set_nanoseconds  <= '0;
      step_nanoseconds <= '0;
      rate             <= '0;
    end else if (config_write) begin
      config_written[config_index] <= 1'b1;
      case (config_index[4:3])
        2'd0:
          case (config_index[2:0])
            3'd1: set_seconds[47:32] <= current.data[15:0];
            3'd2: set_seconds[31:0]  <= current.data;
            3'd3: set_nanoseconds    <= current.data[29:0];
            3'd4: step_nanoseconds   <= current.data;
            3'd6: rate               <= current.data;
            default: ;
          endcase
        default: ;
      endcase
    end

  // Each port's settings are held and cross in a bundle of their own,
  // beside the port, so that no load enable spans the die. A write reaches
  // them through two register stages, a relay on the way and a stage at the
  // port, and their reset through two copies placed the same way. Settings
  // of different ports may take effect a few cycles apart.

  // Each port takes its own copy of the request's data in the decode
  // state, as echo_data does, so that current's data bits do not run to
  // the eight relays across the die: from current to port 6's relay was
  // a route of 12.13 ns with no logic (clk_core, grade 7, run 104 seed 6).
  // current holds from the pop to the response, so the copies equal it in
  // the execute state, where a write takes them (checked below).
  logic decoding;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar p = 0; p < PORTS; p++) begin : port_config
    logic        rst_relay, rst_port;
    logic        write_relay, write_stage;
    logic [1:0]  field_relay, field_stage;
    logic [31:0] data_relay, data_stage;
    logic        one_step, transmit;
    logic [31:0] ingress, egress;

    reset_local relay (.clk, .rst_in(rst_local), .rst_out(rst_relay));
    reset_local copy  (.clk, .rst_in(rst_relay), .rst_out(rst_port));

    always_ff @(posedge clk or posedge rst_relay)
      if (rst_relay) write_relay <= 1'b0;
      else           write_relay <= config_write && config_index[2:0] == 3'(p);

    always_ff @(posedge clk or posedge rst_port)
      if (rst_port) write_stage <= 1'b0;
      else          write_stage <= write_relay;

    logic [31:0] data_copy;

    // The copies are equal, and the keep stops synthesis from merging them.
    (* keep *)
    always_ff @(posedge clk)
      if (decoding) data_copy <= current.data;

    (* keep *)
    always_ff @(posedge clk) begin
      field_relay <= config_index[4:3];
      data_relay  <= data_copy;
      field_stage <= field_relay;
      data_stage  <= data_relay;
    end

    always_ff @(posedge clk or posedge rst_port)
      if (rst_port) begin
        one_step <= 1'b0;
        transmit <= 1'b1;
        ingress  <= '0;
        egress   <= '0;
      end else if (write_stage)
        case (field_stage)
          2'd1: {transmit, one_step} <= data_stage[1:0];
          2'd2: ingress <= data_stage;
          2'd3: egress  <= data_stage;
          default: ;
        endcase

    cdc_bundle #(.WIDTH(66), .RESET_VALUE({32'd0, 32'd0, 1'b1, 1'b0})) u_cdc (
      .src_clk(clk), .src_rst(rst_port),
      .src_data({egress, ingress, transmit, one_step}),
      .dst_clk(ref_clk), .dst_rst(config_rst[p]),
      .dst_data({egress_cal[p], ingress_cal[p], transmit_enable[p], one_step_enable[p]}),
      .dst_update()
    );
  end

  cdc_bundle #(.WIDTH(32)) u_rate_cdc (
    .src_clk(clk), .src_rst(rst_config), .src_data(rate),
    .dst_clk(ref_clk), .dst_rst(ref_rst), .dst_data(tod_rate), .dst_update()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STATUS
  logic [23:0] status_synced;

  // The synchronizers take no reset, so they are placed beside their
  // sources and not drawn to the bus's reset copy.
  for (genvar i = 0; i < 24; i++) begin : status_sync
    sync_bit u_sync (.clk, .rst(1'b0), .d(status[i]), .q(status_synced[i]));
  end

  // RESETS
  logic [$clog2(RESET_PULSE+1)-1:0] link_pulse, tod_pulse;
  logic                             reset_write;

  assign link_reset = link_pulse != '0;
  assign tod_reset  = tod_pulse != '0;

  always_ff @(posedge clk or posedge rst_bus)
    if (rst_bus) begin
      port_reset <= '0;
      link_pulse <= '0;
      tod_pulse  <= '0;
    end else begin
      if (link_pulse != '0) link_pulse <= link_pulse - 1'b1;
      if (tod_pulse != '0)  tod_pulse  <= tod_pulse - 1'b1;
      if (reset_write) begin
        port_reset <= current.data[7:0];
        if (current.data[8]) link_pulse <= RESET_PULSE[$bits(link_pulse)-1:0];
        if (current.data[9]) tod_pulse  <= RESET_PULSE[$bits(tod_pulse)-1:0];
      end
    end

  // CORE READS
  // The core counters are selected in the decode state and read in the
  // execute state.
  logic [31:0] reg_timeouts;
  logic [31:0] core_value;

  // The counter indices are registered with the request, because the
  // selections they drive sit next to the locator and packer across the die.
  function automatic logic [7:0] stat_indices(input logic [15:6] page, input logic [2:0] word);
    logic in_ports;
    in_ports = page[15:10] == '0 && (page[9:8] == 2'd1 || page[9:8] == 2'd2);
    stat_indices[7:3] = in_ports ? {1'b0, page[9], page[7:6], word[0]} : {2'b10, word - 3'd2};
    stat_indices[2:0] = {page[9], page[7:6]};
  endfunction

  // Only the address of the head request is used here. The whole entry is
  // copied because Icarus cannot select a field of an array element.
  /* verilator lint_off UNUSEDSIGNAL */
  request_t queue_head;
  /* verilator lint_on UNUSEDSIGNAL */
  assign queue_head = queue[queue_read_ptr];

  always_ff @(posedge clk or posedge rst_bus)
    if (rst_bus) begin
      {locator_stat_index, packer_stat_index} <= '0;
      config_read_index <= '0;
    end else if (pop) begin
      {locator_stat_index, packer_stat_index} <= stat_indices(queue_head.address[15:6], queue_head.address[2:0]);
      config_read_index <= config_slot(queue_head.address[9:0]);
    end
  assign link_stat_index    = offset[0];

  // The source of a core read is decoded in the decode state, so that the
  // execute state only selects among registers.
  typedef enum logic [3:0] {
    CORE_ZERO, CORE_LOCATOR, CORE_PACKER, CORE_ID, CORE_VERSION, CORE_RESETS, CORE_STATUS,
    CORE_LINK, CORE_TIMEOUTS
  } core_source_t;

  core_source_t core_source, decode_core_source;

  always_comb begin
    decode_core_source = CORE_ZERO;
    if (port_space) begin
      if (offset[1]) decode_core_source = CORE_PACKER;
      else           decode_core_source = CORE_LOCATOR;
    end else
      case (offset)
        6'h00: decode_core_source = CORE_ID;
        6'h01: decode_core_source = CORE_VERSION;
        6'h03: decode_core_source = CORE_RESETS;
        6'h04: decode_core_source = CORE_STATUS;
        6'h20, 6'h21: decode_core_source = CORE_LINK;
        6'h22, 6'h23, 6'h24, 6'h25, 6'h26: decode_core_source = CORE_LOCATOR;
        6'h27: decode_core_source = CORE_TIMEOUTS;
        default: ;
      endcase
  end

  always_comb
    case (core_source)
      CORE_LOCATOR:  core_value = locator_stat_value;
      CORE_PACKER:   core_value = packer_stat_value;
      CORE_ID:       core_value = ID_VALUE;
      CORE_VERSION:  core_value = VERSION_VALUE;
      CORE_RESETS:   core_value = {22'd0, tod_reset, link_reset, port_reset};
      CORE_STATUS:   core_value = {8'd0, status_synced};
      CORE_LINK:     core_value = link_stat_value;
      CORE_TIMEOUTS: core_value = reg_timeouts;
      default:       core_value = '0;
    endcase

  // CROSSINGS
  logic [PORTS-1:0] rx_request, rx_done, rx_error;
  logic [PORTS-1:0][31:0] rx_value;
  logic ref_request, ref_done, ref_error;
  logic [31:0] ref_value;

  // Each crossing sits beside the domain it reads, so it takes a second
  // copy of the reset.
  for (genvar p = 0; p < PORTS; p++) begin : rx_domain
    logic rst_crossing;

    reset_local crossing_reset (.clk, .rst_in(rst_local), .rst_out(rst_crossing));

    reg_cdc #(.INDEX_WIDTH(3), .VALUE_LATENCY(STAT_LATENCY)) u_cdc (
      .clk, .rst(rst_crossing), .request(rx_request[p]), .index(offset[2:0]),
      .done(rx_done[p]), .error(rx_error[p]), .value(rx_value[p]),
      .dst_clk(rx_clk[p]), .dst_rst(rx_rst[p]), .dst_hold(1'b0), .dst_index(rx_stat_index[p]),
      .dst_read(rx_stat_read[p]), .dst_value(rx_stat_value[p])
    );
  end

  // REF DOMAIN
  // Reading TOD_NS takes the snapshot that the other time registers return.
  // A command reads the load and step values from core registers that stay
  // unchanged until its access completes.
  logic [7:0]  ref_dst_index;
  logic        ref_read;
  logic [31:0] ref_dst_value;
  logic [47:0] snapshot_seconds;
  logic [29:0] snapshot_nanoseconds;
  logic [31:0] snapshot_fraction;
  logic [1:0]  ref_kind;
  logic [1:0]  ref_kind_q;
  logic [1:0]  ref_tod_q;
  logic [31:0] tx_value;

  logic rst_ref_crossing;

  reset_local ref_crossing_reset (.clk, .rst_in(rst_local), .rst_out(rst_ref_crossing));

  // A time-of-day command waits while the counter is in reset, so one
  // written right behind RESET bit 9 reaches the counter after its release
  // and is not dropped there. The reset rises from the core pulse at least
  // four core cycles before the next request's toggle leaves, and both pass
  // two flops here. Other reference reads do not wait, so their first
  // transfer after a reference reset keeps its cycle.
  logic tod_held_ref;

  sync_bit #(.RESET_VALUE(1'b1)) tod_held_sync (.clk(ref_clk), .rst(ref_rst), .d(tod_held), .q(tod_held_ref));

  reg_cdc #(.INDEX_WIDTH(8), .VALUE_LATENCY(8)) u_ref_cdc (
    .clk, .rst(rst_ref_crossing), .request(ref_request), .index(ref_index),
    .done(ref_done), .error(ref_error), .value(ref_value),
    .dst_clk(ref_clk), .dst_rst(ref_rst), .dst_hold(tod_held_ref && ref_kind == REF_COMMAND), .dst_index(ref_dst_index), .dst_read(ref_read),
    .dst_value(ref_dst_value)
  );

  assign ref_kind = ref_dst_index[7:6];

  // transmit statistics
  // Each port copies the port and counter indices and delays the read pulse
  // by two registers, then registers its value, zero unless the port is the
  // one addressed. The eight values are ORed in two registered levels, so
  // the reply is ready seven cycles after the read pulse, inside the
  // crossing's eight.
  assign tx_stat_read = ref_read && ref_kind == REF_STATS;

  // The indices are taken under the read pulse, so that the crossing ends
  // in registers beside the synchronizer and the paths to the ports stay
  // inside the reference domain. The counter index reached port 5's
  // selection straight from the core side in 11.0 ns (run 19), and a
  // central 8:1 selection of the port values took 8.01 ns (run 29).
  logic [2:0][31:0] tx_value_group;

  always_ff @(posedge ref_clk) begin
    if (ref_read) begin
      tx_stat_port  <= ref_dst_index[5:3];
      tx_stat_index <= ref_dst_index[2:0];
    end
    tx_value_group[0] <= tx_stat_value[0] | tx_stat_value[1] | tx_stat_value[2];
    tx_value_group[1] <= tx_stat_value[3] | tx_stat_value[4] | tx_stat_value[5];
    tx_value_group[2] <= tx_stat_value[6] | tx_stat_value[7];
    tx_value          <= tx_value_group[0] | tx_value_group[1] | tx_value_group[2];
  end

  always_ff @(posedge ref_clk or posedge ref_rst)
    if (ref_rst) begin
      snapshot_seconds     <= '0;
      snapshot_nanoseconds <= '0;
      snapshot_fraction    <= '0;
      tod_load             <= 1'b0;
      tod_step             <= 1'b0;
      tod_load_seconds     <= '0;
      tod_load_nanoseconds <= '0;
      tod_step_nanoseconds <= '0;
      ref_kind_q           <= '0;
      ref_tod_q            <= '0;
      ref_dst_value        <= '0;
    end else begin
      tod_load   <= 1'b0;
      tod_step   <= 1'b0;
      ref_kind_q <= ref_kind;
      ref_tod_q  <= ref_dst_index[1:0];

      if (ref_read && ref_kind == REF_TOD && ref_dst_index[1:0] == 2'd2) begin
        snapshot_seconds     <= tod_seconds;
        snapshot_nanoseconds <= tod_nanoseconds;
        snapshot_fraction    <= tod_fraction;
      end

      if (ref_read && ref_kind == REF_COMMAND) begin
        tod_load             <= ref_dst_index[0];
        tod_step             <= ref_dst_index[1];
        tod_load_seconds     <= set_seconds;
        tod_load_nanoseconds <= set_nanoseconds;
        tod_step_nanoseconds <= step_nanoseconds;
      end

      case (ref_kind_q)
        REF_STATS: ref_dst_value <= tx_value;
        REF_TOD:
          case (ref_tod_q)
            2'd0:    ref_dst_value <= {16'd0, snapshot_seconds[47:32]};
            2'd1:    ref_dst_value <= snapshot_seconds[31:0];
            2'd2:    ref_dst_value <= {2'd0, snapshot_nanoseconds};
            default: ref_dst_value <= snapshot_fraction;
          endcase
        default: ref_dst_value <= '0;
      endcase
    end

  // MDIO
  logic        mdio_start, mdio_done;
  logic [15:0] mdio_read_data;

  logic rst_mdio;

  reset_local mdio_reset (.clk, .rst_in(rst_local), .rst_out(rst_mdio));

  mdio #(.DIVIDE(MDC_DIVIDE)) u_mdio (
    .clk, .rst(rst_mdio), .start(mdio_start), .write(current.write),
    .phy(current.address[9:5]), .register_address(current.address[4:0]),
    .write_data(current.data[15:0]), .done(mdio_done), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // EXECUTION
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_WAIT,
    STATE_CAPTURE,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic [31:0] result;
  logic        result_error;
  logic        crossing_done, crossing_error;
  logic [31:0] crossing_value;

  assign in_progress    = state != STATE_IDLE;
  assign pop            = state == STATE_IDLE && queue_count != '0;
  assign core_stat_read = state == STATE_DECODE;
  assign config_write   = state == STATE_EXECUTE && target == TARGET_CONFIG && current.write;
  assign reset_write    = state == STATE_EXECUTE && target == TARGET_CORE && current.write &&
                          global_space && offset == 6'h03;

  always_comb begin
    rx_request   = '0;
    ref_request  = 1'b0;
    mdio_start   = 1'b0;
    if (state == STATE_EXECUTE)
      case (target)
        TARGET_RX:   rx_request[port] = !current.write;
        TARGET_REF:  ref_request      = !current.write || ref_index[7:6] == REF_COMMAND;
        TARGET_MDIO: mdio_start       = 1'b1;
        default: ;
      endcase
  end

  // Only the crossing in use can finish, and a crossing's value is zero
  // outside its done cycle, so the outputs are merged by OR. The merged
  // value is registered and taken into the result a cycle after the done,
  // in a state of its own, because the nine crossings end beside their own
  // domains (12.83 ns from them into the result in run 24). The done stays
  // unregistered, so the wait for a reference-side write still ends on the
  // synchronized event itself.
  logic [31:0] value_merged;

  always_comb begin
    crossing_done  = |rx_done | ref_done;
    crossing_error = |rx_error | ref_error;
    value_merged   = ref_value;
    for (int p = 0; p < PORTS; p++) value_merged |= rx_value[p];
  end

  always_ff @(posedge clk) crossing_value <= value_merged;

  // A write answers with its data, taken from a copy made in the decode
  // state beside the result; current's data bits fan out to the MDIO, time
  // and configuration writes, and one reached the result over a 10.98 ns
  // route (clk_core, run 78 seed 6). current holds from the pop to the
  // response, so the copy equals it in the execute state (checked below).
  logic [31:0] echo_data;

  always_ff @(posedge clk)
    if (state == STATE_DECODE) echo_data <= current.data;

  assign decoding = state == STATE_DECODE;

  always_ff @(posedge clk or posedge rst_bus)
    if (rst_bus) begin
      state        <= STATE_IDLE;
      current      <= '0;
      target       <= TARGET_NONE;
      core_source  <= CORE_ZERO;
      ref_index    <= '0;
      config_index <= '0;
      result       <= '0;
      result_error <= 1'b0;
      reg_timeouts <= '0;
    end else begin
      if (crossing_done && crossing_error) reg_timeouts <= reg_timeouts + 1'b1;

      case (state)
        STATE_IDLE:
          if (pop) begin
            current <= queue[queue_read_ptr];
            state   <= STATE_DECODE;
          end

        STATE_DECODE: begin
          target       <= decode_target;
          core_source  <= decode_core_source;
          ref_index    <= decode_ref_index;
          config_index <= decode_config_index;
          state        <= STATE_EXECUTE;
        end

        STATE_EXECUTE: begin
          result       <= echo_data;
          result_error <= target == TARGET_NONE;
          state        <= STATE_RESPOND;
          if (!current.write)
            case (target)
              TARGET_CORE:   result <= core_value;
              TARGET_CONFIG: result <= config_read;
              TARGET_NONE:   result <= '0;
              default:       state  <= STATE_WAIT;
            endcase
          else if (target == TARGET_MDIO || (target == TARGET_REF && ref_index[7:6] == REF_COMMAND))
            state <= STATE_WAIT;
        end

        STATE_WAIT:
          if (target == TARGET_MDIO) begin
            if (mdio_done) begin
              if (!current.write) result <= {16'd0, mdio_read_data};
              state <= STATE_RESPOND;
            end
          end else if (crossing_done) begin
            result_error <= crossing_error;
            state        <= STATE_CAPTURE;
          end

        STATE_CAPTURE: begin
          if (!current.write) result <= crossing_value;
          state <= STATE_RESPOND;
        end

        STATE_RESPOND:
          if (resp_ready) state <= STATE_IDLE;

        default: state <= STATE_IDLE;
      endcase
    end

  // RESPONSE
  assign resp_valid = state == STATE_RESPOND;

  always_comb begin
    resp_header         = '0;
    resp_header.kind    = REC_REG_RESP;
    resp_header.write   = current.write;
    resp_header.error   = result_error;
    resp_header.tag     = current.tag;
    resp_header.address = current.address;
    resp_header.data    = result;
  end

`ifndef SYNTHESIS
  // CHECKS (simulation only)
  always @(posedge clk)
    if (state == STATE_EXECUTE && echo_data != current.data)
      $error("regbus: the write's data copy differs from the request");
  for (genvar p = 0; p < PORTS; p++) begin : port_copy_check
    always @(posedge clk)
      if (state == STATE_EXECUTE && port_config[p].data_copy != current.data)
        $error("regbus: port %0d's data copy differs from the request", p);
  end
  always @(posedge clk)
    if (state == STATE_DECODE && config_write_relay)
      $error("regbus: a configuration write is still on its way to the copy when a request reads it");
`endif

endmodule
