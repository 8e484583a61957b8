// RGMII receive MAC that writes each good frame into the receive buffer as a record.
module rx_mac
  import hn_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,

  input  logic         wr_ready,
  output logic         wr_en,
  output logic [9:0]   wr_addr,
  output logic [143:0] wr_data,
  output logic [10:0]  wr_commit,
  input  logic [10:0]  wr_released,

  output logic         sfd_toggle,
  input  logic         stamp_toggle,
  input  logic [63:0]  stamp_time,

  output logic [255:0] stats
);

  // LOCAL RESET
  logic rst_local;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // RGMII INPUT DELAY
  // RX_CTL and RXD are delayed by the taps of 25 ps that the receive budget
  // of the pin plan gives each port, to match the longer path of RXC through
  // its global buffer. The simulation models give RXC no such path, so the
  // delay is left out of simulation.
  logic       ctl_delayed;
  logic [3:0] rxd_delayed;

`ifdef SYNTHESIS
  localparam int DELAY_TAPS [8] = '{21, 21, 33, 49, 21, 52, 59, 57};

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS[PORT])) ctl_delay (.A(rgmii_rx_ctl), .Z(ctl_delayed));

  for (genvar i = 0; i < 4; i++) begin : data_delay
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS[PORT])) delay (.A(rgmii_rxd[i]), .Z(rxd_delayed[i]));
  end
`else
  assign ctl_delayed = rgmii_rx_ctl;
  assign rxd_delayed = rgmii_rxd;
`endif

  // RGMII INPUT
  logic       ctl_rise, ctl_fall;
  logic [3:0] rxd_rise, rxd_fall;

  IDDRX1F ctl_iddr (.D(ctl_delayed), .SCLK(clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : data_iddr
    IDDRX1F iddr (.D(rxd_delayed[i]), .SCLK(clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  // GMII
  logic       gmii_dv, gmii_er;
  logic [7:0] gmii_data;
  logic       gmii_sfd, gmii_preamble;   // classes of gmii_data, formed with it
  logic       gmii_parity;               // ^gmii_data, formed with it

  // The byte is classed as SFD or preamble in the same edge that registers
  // it, so the frame state and the counters behind it start from single
  // flops (the compare was two of five LUT levels into byte_count on port 6
  // in run 26). No stage is added on the way to sfd_toggle.
  // Its parity is formed there too: from gmii_data it was two LUTs and
  // 7 ns of routes to the twenty parity flops of the lanes (receive clock
  // of port 6, grade 7, run 94 seed 1).
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      gmii_dv       <= 1'b0;
      gmii_er       <= 1'b0;
      gmii_data     <= '0;
      gmii_sfd      <= 1'b0;
      gmii_preamble <= 1'b0;
      gmii_parity   <= 1'b0;
    end else begin
      gmii_dv       <= ctl_rise;
      gmii_er       <= ctl_rise ^ ctl_fall;
      gmii_data     <= {rxd_fall, rxd_rise};
      gmii_sfd      <= {rxd_fall, rxd_rise} == SFD_BYTE;
      gmii_preamble <= {rxd_fall, rxd_rise} == PREAMBLE_BYTE;
      gmii_parity   <= ^{rxd_fall, rxd_rise};
    end

  // FRAME STATE
  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;
  state_t state;

  logic   sfd_seen, frame_byte, frame_end;
  state_t state_next;

  // The pin sample of the first SFD nibble reaches sfd_toggle in exactly
  // three clock edges (IDDRX1F, GMII register, toggle). FIXED_LATENCY in
  // ingress_stamp counts on this, so no stage may be added in between.
  //
  // The three decodes below are registered in the GMII edge, formed from
  // the IDDRX1F outputs and the next state, so they hold in each cycle the
  // value of their decode of gmii_dv, gmii_sfd and state (checked in
  // simulation) and every path behind them starts from a flop. As decodes
  // they were shared between the frame checks beside the pins and the
  // word assembly and buffer writes 18 rows away, and the round trip set
  // the receive clock (7.56 to 8.00 ns on runs 78 and 82 at grade 7). No
  // stage moves.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:     if (sfd_seen) state_next = FRAME;
                else if (gmii_dv && gmii_preamble) state_next = PREAMBLE;
                else if (gmii_dv) state_next = DISCARD;
      PREAMBLE: if (!gmii_dv) state_next = IDLE;
                else if (sfd_seen) state_next = FRAME;
                else if (!gmii_preamble) state_next = DISCARD;
      FRAME:    if (!gmii_dv) state_next = IDLE;
      DISCARD:  if (!gmii_dv) state_next = IDLE;
      default:  state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      state      <= IDLE;
      sfd_seen   <= 1'b0;
      frame_byte <= 1'b0;
      frame_end  <= 1'b0;
    end else begin
      state      <= state_next;
      sfd_seen   <= ctl_rise && {rxd_fall, rxd_rise} == SFD_BYTE
                    && (state_next == IDLE || state_next == PREAMBLE);
      frame_byte <= ctl_rise && state_next == FRAME;
      frame_end  <= !ctl_rise && state_next == FRAME;
    end

  // TIME STAMP ROUND TRIP
  // The reference side returns the level of sfd_toggle that it answered, so
  // a trip is open exactly while the two levels differ. A reset of either
  // side therefore closes or answers any trip it left behind. An answer with
  // nanoseconds bit 31 set carries no time.
  logic stamp_level, stamp_last, trip_open, stamp_arrived;
  logic trip_owned;                 // the frame in progress started the open trip
  logic stamp_valid;
  logic [31:0] frame_seconds, frame_nanoseconds;

  sync_bit stamp_sync (.clk, .rst(rst_local), .d(stamp_toggle), .q(stamp_level));

  assign trip_open     = sfd_toggle != stamp_level;
  assign stamp_arrived = stamp_level != stamp_last && !trip_open;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      sfd_toggle  <= 1'b0;
      stamp_last  <= 1'b0;
      trip_owned  <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      stamp_last <= stamp_level;
      if (stamp_arrived && trip_owned) begin
        stamp_valid <= !stamp_time[31];
        trip_owned  <= 1'b0;
      end
      if (sfd_seen) begin
        stamp_valid <= 1'b0;
        trip_owned  <= !trip_open;
        if (!trip_open) sfd_toggle <= ~sfd_toggle;
      end
    end

  always_ff @(posedge clk)
    if (stamp_arrived && trip_owned && !sfd_seen) {frame_seconds, frame_nanoseconds} <= stamp_time;

  // FRAME CHECKS
  logic [10:0] byte_count;          // saturates above MAX_FRAME
  logic        below_max;           // byte_count < MAX_FRAME, kept as a flop
  logic [31:0] crc;
  logic        frame_rx_error;
  logic        preamble_error;      // RX_ER on a byte ahead of the SFD
  logic        frame_dropped;       // buffer full or not ready
  logic        discard_error;       // RX_DV period with RX_ER ended without an SFD

  // RX_ER on a preamble byte or on the SFD marks the frame that follows
  // as errored too, as it does on any byte after the SFD. A byte ahead of
  // the SFD other than 0x55 discards the rest of the RX_DV period, so an
  // RX_ER seen before that period ends is counted when RX_DV falls.
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)                    preamble_error <= 1'b0;
    else if (!gmii_dv || sfd_seen)    preamble_error <= 1'b0;
    else if (gmii_er)                 preamble_error <= 1'b1;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) discard_error <= 1'b0;
    else           discard_error <= preamble_error && !gmii_dv && state != FRAME;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      byte_count     <= '0;
      below_max      <= 1'b1;
      crc            <= '1;
      frame_rx_error <= 1'b0;
    end else if (sfd_seen) begin
      byte_count     <= '0;
      below_max      <= 1'b1;
      crc            <= '1;
      frame_rx_error <= preamble_error || gmii_er;
    end else if (frame_byte) begin
      if (byte_count <= 11'(MAX_FRAME)) byte_count <= byte_count + 11'd1;
      below_max <= byte_count < 11'(MAX_FRAME - 1);
      crc <= crc_byte(crc, gmii_data);
      if (gmii_er) frame_rx_error <= 1'b1;
    end

  // WORD ASSEMBLY
  // Bytes 0 to 3 wait in first_bytes for the header write at the end of the
  // frame. Every later byte goes to its lane, and a full word is written in
  // the cycle after its last byte.
  logic [127:0] word_data;
  logic [15:0]  word_parity;
  logic [31:0]  first_bytes;
  logic [3:0]   first_parity;
  logic [3:0]   lane;
  logic [6:0]   word_index;
  logic         word_full;
  logic [6:0]   full_index;         // word_index of the word that word_full writes
  logic         byte_stored;
  logic         lane_last;          // lane == 15, kept as a flop
  logic [15:0]  lane_select;        // one-hot copy of lane

  assign byte_stored = frame_byte && below_max;

  // The lanes are written from a one-hot copy of the lane, so that each
  // lane's enable is one LUT of frame_byte, below_max and its bit. The
  // indexed part-select was mapped with carry chains for its range, which
  // shared logic with lane == 15 and put two carry cells and four LUTs in
  // front of word_index's enable (receive clock of port 6, grade 7, run 88
  // seed 2), and the decode of the lane's number put three LUTs and 6.9 ns
  // of routes between frame_byte and the lanes (port 0, run 101 seed 1).
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++)
      if (byte_stored && lane_select[l]) begin
        word_data[8*l +: 8] <= gmii_data;
        word_parity[l]      <= gmii_parity;
      end
    for (int l = 0; l < 4; l++)
      if (byte_stored && word_index == 0 && lane[1:0] == 2'(l)) begin
        first_bytes[8*l +: 8] <= gmii_data;
        first_parity[l]       <= gmii_parity;
      end
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      lane        <= 4'd12;
      lane_last   <= 1'b0;
      lane_select <= 16'h1000;
      word_index  <= '0;
      word_full   <= 1'b0;
      full_index  <= '0;
    end else begin
      word_full  <= byte_stored && lane_last && word_index != 0;
      full_index <= word_index;
      if (sfd_seen) begin
        lane        <= 4'd12;
        lane_last   <= 1'b0;
        lane_select <= 16'h1000;
        word_index  <= '0;
      end else if (byte_stored) begin
        lane        <= lane + 4'd1;
        lane_last   <= lane == 4'd14;
        lane_select <= {lane_select[14:0], lane_select[15]};
        if (lane_last) word_index <= word_index + 7'd1;
      end
    end

  // END OF FRAME
  // The verdict is registered in the cycle after the last byte and acted on
  // in the next one. The gap between frames leaves room for both.
  logic finish;
  logic finish_rx_error, finish_runt, finish_oversize, finish_fcs_bad, finish_dropped;
  logic finish_good, finish_commit;
  logic [10:0] finish_length;
  logic write_request, write_fits;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      finish          <= 1'b0;
      finish_rx_error <= 1'b0;
      finish_runt     <= 1'b0;
      finish_oversize <= 1'b0;
      finish_fcs_bad  <= 1'b0;
      finish_dropped  <= 1'b0;
      finish_length   <= '0;
    end else begin
      finish <= frame_end;
      if (frame_end) begin
        finish_length   <= byte_count;
        finish_rx_error <= frame_rx_error;
        finish_runt     <= byte_count < 11'(MIN_FRAME);
        finish_oversize <= byte_count > 11'(MAX_FRAME);
        finish_fcs_bad  <= crc != CRC_RESIDUE;
        finish_dropped  <= frame_dropped || (write_request && !write_fits) || !wr_ready;
      end
    end

  assign finish_good   = !finish_rx_error && !finish_runt && !finish_oversize && !finish_fcs_bad
                         && !finish_dropped;
  assign finish_commit = finish && finish_good && wr_ready;

  // BUFFER WRITES
  // Every word of the frame is checked against the released pointer before
  // it is written, and the first word that does not fit drops the frame.
  // room is one cycle old, which is safe because the released pointer only
  // moves forward and no data word follows a commit within twenty cycles.
  logic [10:0]  frame_start;
  logic [10:0]  room;               // free words from frame_start on
  logic [6:0]   write_index;
  logic [6:0]   frame_words;
  logic [11:0]  header_parity;
  logic         frame_no_stamp;
  frame_header_t header;

  always_ff @(posedge clk)
    room <= wr_released + 11'(BUF_WORDS) - frame_start;

  always_comb begin
    write_index   = word_full ? full_index : word_index;
    write_fits    = 11'(write_index) < room;
    write_request = (word_full || (frame_end && lane != 0)) && !frame_dropped;
  end

  assign frame_no_stamp = !stamp_valid;

  always_comb begin
    header             = '0;
    header.kind        = REC_FRAME;
    header.flag        = frame_no_stamp;
    header.port        = 3'(PORT);
    header.length      = byte_count;
    header.seconds     = frame_no_stamp ? 32'd0 : frame_seconds;
    header.nanoseconds = frame_no_stamp ? 32'd0 : frame_nanoseconds;
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      wr_en         <= 1'b0;
      wr_addr       <= '0;
      wr_commit     <= '0;
      frame_start   <= '0;
      frame_dropped <= 1'b0;
      frame_words   <= '0;
    end else if (!wr_ready) begin
      wr_en         <= 1'b0;
      wr_commit     <= '0;
      frame_start   <= '0;
      frame_dropped <= state == FRAME || sfd_seen;
    end else begin
      wr_en   <= 1'b0;
      wr_addr <= frame_start[9:0] + 10'(write_index);

      if (sfd_seen) frame_dropped <= 1'b0;

      // data word, or the partial last word at the end
      if (write_request) begin
        if (write_fits) wr_en <= 1'b1;
        else            frame_dropped <= 1'b1;
      end

      if (frame_end) frame_words <= lane == 0 ? word_index : word_index + 7'd1;

      // header word and commit
      if (finish_commit) begin
        wr_en       <= 1'b1;
        wr_addr     <= frame_start[9:0];
        wr_commit   <= frame_start + 11'(frame_words);
        frame_start <= frame_start + 11'(frame_words);
      end
    end

  always_comb
    for (int b = 0; b < 12; b++) header_parity[b] = ^header[8*b +: 8];

  always_ff @(posedge clk)
    if (finish) wr_data <= {first_parity, header_parity, first_bytes, header};
    else        wr_data <= {word_parity, word_data};

  // STATISTICS
  logic [31:0] counter [8];
  logic [7:0]  count_event;
  logic        sized;                // no RX_ER, length legal

  assign sized = !finish_rx_error && !finish_runt && !finish_oversize;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) count_event <= '0;
    else begin
      count_event    <= '0;
      count_event[0] <= finish_commit;
      count_event[1] <= finish_commit;
      count_event[2] <= finish && sized && finish_fcs_bad;
      count_event[3] <= finish && !finish_rx_error && finish_runt;
      count_event[4] <= finish && !finish_rx_error && finish_oversize;
      count_event[5] <= finish && sized && !finish_fcs_bad && !finish_commit;
      count_event[6] <= finish_commit && frame_no_stamp;
      count_event[7] <= finish && finish_rx_error || discard_error;
    end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      for (int i = 0; i < 8; i++) counter[i] <= '0;
    end else begin
      for (int i = 0; i < 8; i++)
        if (i != 1 && count_event[i]) counter[i] <= counter[i] + 32'd1;
      if (count_event[1]) counter[1] <= counter[1] + 32'(finish_length);
    end

  for (genvar i = 0; i < 8; i++) begin : stats_out
    assign stats[32*i +: 32] = counter[i];
  end

  // CHECKS
`ifndef SYNTHESIS
  // the registered decodes against gmii_dv, gmii_sfd and state
  always @(posedge clk)
    if (sfd_seen != (gmii_dv && gmii_sfd && (state == IDLE || state == PREAMBLE))
        || frame_byte != (gmii_dv && state == FRAME) || frame_end != (!gmii_dv && state == FRAME))
      $error("rx_mac: registered frame decodes differ from the GMII register and state");

  always @(posedge clk)
    if (frame_byte && below_max != (byte_count < 11'(MAX_FRAME)))
      $error("rx_mac: below_max differs from the byte count %0d", byte_count);

  // a discarded period and a frame never end in the same cycle
  always @(posedge clk)
    if (discard_error && finish)
      $error("rx_mac: a discarded RX_ER period ends with a frame's verdict");

  always @(posedge clk)
    if (gmii_parity != ^gmii_data)
      $error("rx_mac: registered parity differs from the byte %h", gmii_data);

  // the one-hot lane takes its value from the first reset
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge rst_local) reset_seen <= 1'b1;

  always @(posedge clk)
    if (reset_seen && lane_select != 16'(1 << lane))
      $error("rx_mac: one-hot lane %h differs from lane %0d", lane_select, lane);

  always @(posedge clk)
    if (lane_last != (lane == 4'd15))
      $error("rx_mac: lane_last differs from lane %0d", lane);
`endif

endmodule
