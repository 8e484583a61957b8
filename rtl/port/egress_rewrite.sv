// One-step PTP rewrite in the transmit byte stream, with a 64-byte lookahead.
module egress_rewrite
  import hn_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 2,              // cycles from the output mux to the SFD at the pins
  parameter int TOD_DELAY    = TOD_TREE_DEPTH  // cycles the time of day arrives late
) (
  input  logic        clk,
  input  logic        rst,

  // byte stream from the framer
  input  logic        in_valid,
  input  logic [1:0]  in_kind,            // preamble, SFD, data, FCS
  input  logic [7:0]  in_byte,
  input  logic        in_parity_error,
  input  logic        in_one_step,        // these three are read with the SFD
  input  logic [31:0] in_ref_seconds,
  input  logic [31:0] in_ref_nanoseconds,

  input  logic [31:0] tod_seconds,        // low 32 bits of the time of day
  input  logic [29:0] tod_nanoseconds,
  input  logic [15:0] tod_fraction,       // top 16 bits of the fraction
  input  logic [31:0] egress_cal,

  output logic        out_valid,
  output logic [7:0]  out_byte,

  output logic        frame_sent,
  output logic [10:0] frame_length,
  output logic        count_one_step,
  output logic        count_not_event,
  output logic        count_saturated
);

  localparam int LOOKAHEAD = 64;

  localparam logic [1:0] KIND_SFD      = 2'd1;
  localparam logic [1:0] KIND_DATA     = 2'd2;
  localparam logic [1:0] KIND_FCS      = 2'd3;

  localparam logic [63:0] CORRECTION_MAX = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;             // preamble, SFD, data, FCS
    logic [7:0] data;
  } symbol_t;

  // reflected CRC-32 over one byte, no inversion
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  // DELAY LINE
  // The parser reads the first stage and the output mux the last, 64 bytes
  // later. The extra stage holds the byte classes that the parser needs.
  // Stages 1 to 61 are a delay in distributed RAM, equal to the register
  // chain that they replace (proven in tb/formal). That chain was 660
  // flops in each port, and the port regions' flops were 70 to 80 % full
  // (grade 7, run 105 seed 2), where synchronizer flops of the receive
  // buffers found no place within 40 columns of their port. The stages
  // after the delay are registers, since the patch reads three of them.
  symbol_t head, parse, early, scan, pretail, tail;

  assign head = {in_valid, in_kind, in_byte};

  symbol_delay #(.WIDTH($bits(symbol_t)), .DELAY(LOOKAHEAD - 3), .DEPTH(64)) line_delay (
    .clk, .rst, .d(parse), .q(early)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse   <= '0;
      scan    <= '0;
      pretail <= '0;
      tail    <= '0;
    end else begin
      parse   <= head;
      scan    <= early;
      pretail <= scan;
      tail    <= pretail;
    end

  logic head_sfd, parse_sfd, parse_data, tail_sfd, pretail_sfd, pretail_data;

  assign head_sfd     = head.valid && head.kind == KIND_SFD;
  assign parse_sfd    = parse.valid && parse.kind == KIND_SFD;
  assign parse_data   = parse.valid && parse.kind == KIND_DATA;
  assign pretail_sfd  = pretail.valid && pretail.kind == KIND_SFD;
  assign pretail_data = pretail.valid && pretail.kind == KIND_DATA;
  assign tail_sfd     = tail.valid && tail.kind == KIND_SFD;

  // FRAME PARITY HANDOFF
  // A frame's flag is complete when it leaves the head and is read when its
  // FCS reaches the tail about 61 cycles later. The next frame leaves the
  // head at least 84 cycles later, so one register is enough.
  logic head_parity_error, head_was_valid, frame_parity_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_parity_error  <= 1'b0;
      head_was_valid     <= 1'b0;
      frame_parity_error <= 1'b0;
    end else begin
      head_was_valid <= in_valid;
      if (head_sfd)
        head_parity_error <= 1'b0;
      else if (in_valid && in_parity_error)
        head_parity_error <= 1'b1;
      if (head_was_valid && !in_valid)
        frame_parity_error <= head_parity_error;
    end

  // BYTE CLASSES
  typedef struct packed {
    logic zero, x01, x08, x11, x3f, x81, x86, x88, xa8, xdd, xf7;
    logic version4, version6, ihl_legal, event_type, first_fragment;
  } class_t;

  class_t head_class, parse_class;
  logic [3:0] unused_second_byte;       // classes needed only for the byte after

  assign unused_second_byte = {parse_class.x3f, parse_class.xa8, parse_class.xdd, parse_class.xf7};

  always_comb begin
    head_class.zero           = in_byte == 8'h00;
    head_class.x01            = in_byte == 8'h01;
    head_class.x08            = in_byte == 8'h08;
    head_class.x11            = in_byte == 8'h11;
    head_class.x3f            = in_byte == 8'h3F;
    head_class.x81            = in_byte == 8'h81;
    head_class.x86            = in_byte == 8'h86;
    head_class.x88            = in_byte == 8'h88;
    head_class.xa8            = in_byte == 8'hA8;
    head_class.xdd            = in_byte == 8'hDD;
    head_class.xf7            = in_byte == 8'hF7;
    head_class.version4       = in_byte[7:4] == 4'd4;
    head_class.version6       = in_byte[7:4] == 4'd6;
    head_class.ihl_legal      = in_byte[3:0] >= 4'd5;
    head_class.event_type     = in_byte[3:2] == 2'd0;
    head_class.first_fragment = in_byte[5:0] == 6'd0;      // MF clear, offset high bits zero
  end

  // PARSER
  typedef enum logic [2:0] {
    P_ADDRESS, P_TYPE, P_TAG, P_IPV4, P_IPV6, P_UDP, P_PTP, P_DONE
  } parse_state_t;

  // The state is kept as coded: the FSM recoding of synthesis turned it into
  // one-hot bits and decoded them back into the code for the enables below,
  // seven LUT levels from a state bit to an enable at full size.
  (* fsm_encoding = "none" *) parse_state_t parse_state;
  logic [5:0]  rel;                 // byte within the current header
  logic [6:0]  position;            // byte within the frame, held at 127
  logic [1:0]  tags;
  logic [5:0]  ip_before_last;      // last byte of the IPv4 header, less one
  logic        is_ipv4, is_udp, checksum_zero;

  logic        parse_done, parse_match, parse_has_checksum, parse_flagged;
  logic [31:0] parse_ref_seconds, parse_ref_nanoseconds;
  logic [6:0]  parse_checksum_offset, parse_correction_offset;
  logic [15:0] parse_checksum;
  logic [63:0] parse_correction;

  logic        result_pending;      // parse result not yet taken by the engine
  logic        take;
  logic        correction_shift;    // shift parse.data into parse_correction, a flop

  logic        type_vlan, type_ptp, type_ipv4, type_ipv6, port_event, word_zero;   // this byte and the one before
  logic        fail, failed, next;
  parse_state_t next_state;

  // rel decoded a cycle early, to keep the decisions shallow
  typedef struct packed {
    logic r0, r1, r3, r6, r7, r8, r9, r11, r15, r39, ip_end;
  } mark_t;

  mark_t mark;

  always_comb begin
    fail       = 1'b0;
    next       = 1'b0;
    next_state = parse_state;
    case (parse_state)
      P_ADDRESS:
        if (mark.r11) begin next = 1'b1; next_state = P_TYPE; end

      P_TYPE:
        if (mark.r1) begin
          next = 1'b1;
          if (type_vlan && tags != 2'd2) next_state = P_TAG;
          else if (type_ptp)             next_state = P_PTP;
          else if (type_ipv4)            next_state = P_IPV4;
          else if (type_ipv6)            next_state = P_IPV6;
          else                           fail = 1'b1;
        end

      P_TAG:
        if (mark.r1) begin next = 1'b1; next_state = P_TYPE; end

      P_IPV4: begin
        if (mark.r0) fail = !(parse_class.version4 && parse_class.ihl_legal);
        if (mark.r6) fail = !parse_class.first_fragment;
        if (mark.r7) fail = !parse_class.zero;
        if (mark.r9) fail = !parse_class.x11;
        if (mark.ip_end) begin next = 1'b1; next_state = P_UDP; end
      end

      P_IPV6: begin
        if (mark.r0) fail = !parse_class.version6;
        if (mark.r6) fail = !parse_class.x11;
        if (mark.r39) begin next = 1'b1; next_state = P_UDP; end
      end

      P_UDP: begin
        if (mark.r3) fail = !port_event;
        if (mark.r7) begin next = 1'b1; next_state = P_PTP; end
      end

      P_PTP: begin
        if (mark.r0) fail = !parse_class.event_type;
        if (mark.r15) next_state = P_DONE;
      end

      default: ;
    endcase

    // FCS or end of frame before the correction field
    if (!parse_data) fail = 1'b1;
  end

  // The enables of the parser's flags are its transitions, written out so
  // that they do not wait for next_state. P_PTP goes to P_DONE at mark.r15,
  // where mark.r0 is clear, so the only check that can fail there is the
  // end of the data. Assertions below compare them with the case.
  logic enter_tag, enter_ipv4, enter_ptp, parse_end;

  assign enter_tag  = parse_state == P_TYPE && mark.r1 && type_vlan && tags != 2'd2;
  assign enter_ipv4 = parse_state == P_TYPE && mark.r1 && !(type_vlan && tags != 2'd2) && !type_ptp
                      && type_ipv4;
  assign enter_ptp  = parse_state == P_UDP && mark.r7;
  assign parse_end  = parse_state == P_PTP && mark.r15 && parse_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state             <= P_DONE;
      rel                     <= '0;
      position                <= '0;
      parse_class             <= '0;
      type_vlan               <= 1'b0;
      type_ptp                <= 1'b0;
      type_ipv4               <= 1'b0;
      type_ipv6               <= 1'b0;
      port_event              <= 1'b0;
      word_zero               <= 1'b0;
      failed                  <= 1'b0;
      tags                    <= '0;
      ip_before_last          <= '0;
      mark                    <= '0;
      is_ipv4                 <= 1'b0;
      is_udp                  <= 1'b0;
      checksum_zero           <= 1'b0;
      parse_done              <= 1'b1;
      parse_match             <= 1'b0;
      parse_has_checksum      <= 1'b0;
      parse_flagged           <= 1'b0;
      parse_ref_seconds       <= '0;
      parse_ref_nanoseconds   <= '0;
      parse_checksum_offset   <= '0;
      parse_correction_offset <= '0;
      parse_checksum          <= '0;
      parse_correction        <= '0;
      correction_shift        <= 1'b0;
      count_not_event         <= 1'b0;
      result_pending          <= 1'b0;
    end else begin
      parse_class     <= head_class;
      type_vlan       <= (parse_class.x81 && head_class.zero) || (parse_class.x88 && head_class.xa8);
      type_ptp        <= parse_class.x88 && head_class.xf7;
      type_ipv4       <= parse_class.x08 && head_class.zero;
      type_ipv6       <= parse_class.x86 && head_class.xdd;
      port_event      <= parse_class.x01 && head_class.x3f;
      word_zero       <= parse_class.zero && head_class.zero;
      count_not_event <= 1'b0;
      if (take) result_pending <= 1'b0;

      // The correction bytes are rel 8 to 15 of P_PTP. The shift enable is
      // a flop set a byte ahead, when the parser steps from rel 7 to 14
      // without a restart or a failure: as a decode of the parser's state
      // it fanned out to the 64 enables over 7 ns of routes (clk_ref, grade
      // 7, runs 80 and 88). It also shifts in the byte of a restart or of a
      // failure that ends the parse; such a frame has no match, and a later
      // match shifts in eight new bytes first. Checked against the decode
      // at every take in simulation.
      if (correction_shift) parse_correction <= {parse_correction[55:0], parse.data};
      correction_shift <= !parse_sfd && !failed && parse_state == P_PTP
                          && rel >= 6'd7 && rel <= 6'd14;

      // read only at take, when the flags below have settled for the frame
      parse_has_checksum <= is_udp && !(is_ipv4 && checksum_zero);

      // T_ref and the flag are read from the framer with the SFD
      if (head_sfd) begin
        parse_flagged         <= in_one_step;
        parse_ref_seconds     <= in_ref_seconds;
        parse_ref_nanoseconds <= in_ref_nanoseconds;
      end

      if (parse_sfd) begin
        parse_state        <= P_ADDRESS;
        rel                <= '0;
        mark               <= '0;
        mark.r0            <= 1'b1;
        position           <= '0;
        tags               <= '0;
        is_ipv4            <= 1'b0;
        is_udp             <= 1'b0;
        parse_done         <= 1'b0;
        parse_match        <= 1'b0;
        failed             <= 1'b0;
      end else if (failed) begin
        // a failed check ends the parse one byte later, off the decision path
        failed          <= 1'b0;
        parse_state     <= P_DONE;
        parse_done      <= 1'b1;
        result_pending  <= 1'b1;
        count_not_event <= parse_flagged;
      end else if (parse_state != P_DONE) begin
        failed         <= fail;
        rel            <= next ? 6'd0 : rel + 6'd1;
        if (next) begin
          mark    <= '0;
          mark.r0 <= 1'b1;
        end else begin
          mark.r0     <= 1'b0;
          mark.r1     <= rel == 6'd0;
          mark.r3     <= rel == 6'd2;
          mark.r6     <= rel == 6'd5;
          mark.r7     <= rel == 6'd6;
          mark.r8     <= rel == 6'd7;
          mark.r9     <= rel == 6'd8;
          mark.r11    <= rel == 6'd10;
          mark.r15    <= rel == 6'd14;
          mark.r39    <= rel == 6'd38;
          mark.ip_end <= rel != 6'd0 && rel == ip_before_last;
        end
        if (position != 7'd127) position <= position + 7'd1;

        if (parse_state == P_IPV4 && mark.r0) ip_before_last <= {parse.data[3:0] - 4'd1, 2'b10};
        if (enter_tag)  tags    <= tags + 2'd1;
        if (enter_ipv4) is_ipv4 <= 1'b1;
        if (enter_ptp)  is_udp  <= 1'b1;

        if (parse_state == P_UDP && mark.r6) begin
          parse_checksum_offset <= position;
          parse_checksum[15:8]  <= parse.data;
        end
        if (parse_state == P_UDP && mark.r7) begin
          parse_checksum[7:0] <= parse.data;
          checksum_zero       <= word_zero;
        end
        if (parse_state == P_PTP && mark.r8) parse_correction_offset <= position;

        parse_state <= next_state;
        if (parse_end) begin
          parse_done     <= 1'b1;
          parse_match    <= 1'b1;
          result_pending <= 1'b1;
        end
      end
    end

  // TIME DIFFERENCE
  // T_egress is the time of day seen here in the cycle that the SFD is at
  // the output mux, plus TOD_DELAY and OUTPUT_DEPTH cycles, carried into the
  // seconds. The rate adjust over those cycles is not added, which is below
  // the 2^-16 ns resolution only for small rates.
  localparam int          DEPTH       = 8 * (TOD_DELAY + OUTPUT_DEPTH);
  localparam logic [33:0] DEPTH_NS    = 34'(DEPTH);
  localparam logic [29:0] LATE_NS     = 30'(NS_PER_SECOND - DEPTH);
  localparam logic [63:0] SECOND_UP   = 64'(NS_PER_SECOND) << 16;
  localparam logic [63:0] SECOND_DOWN = -SECOND_UP;

  logic [4:0]  time_step;
  logic        frame_flagged;
  logic [31:0] capture_seconds, capture_ref_seconds, capture_ref_nanoseconds;
  logic [29:0] capture_nanoseconds;
  logic [15:0] capture_fraction;
  logic        capture_late;             // T_egress lies in the next second
  logic [33:0] capture_depth;            // signed
  logic [31:0] calibration;
  logic [31:0] second_difference;
  logic [33:0] nanosecond_difference;
  logic        second_up, second_down, time_saturated;
  logic [31:0] scaled_low;
  logic        scaled_carry;
  logic [63:0] scaled, second_adjust;
  logic [32:0] delta_low;
  logic [63:0] delta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      time_step               <= '0;
      frame_flagged           <= 1'b0;
      capture_seconds         <= '0;
      capture_nanoseconds     <= '0;
      capture_fraction        <= '0;
      capture_late            <= 1'b0;
      capture_depth           <= '0;
      capture_ref_seconds     <= '0;
      capture_ref_nanoseconds <= '0;
      calibration             <= '0;
      second_difference       <= '0;
      nanosecond_difference   <= '0;
      second_up               <= 1'b0;
      second_down             <= 1'b0;
      time_saturated          <= 1'b0;
      scaled_low              <= '0;
      scaled_carry            <= 1'b0;
      scaled                  <= '0;
      second_adjust           <= '0;
      delta_low               <= '0;
      delta                   <= '0;
    end else begin
      time_step <= {time_step[3:0], tail_sfd};

      // capture in the SFD cycle
      if (tail_sfd) begin
        capture_seconds         <= tod_seconds;
        capture_nanoseconds     <= tod_nanoseconds;
        capture_fraction        <= tod_fraction;
        capture_late            <= tod_nanoseconds >= LATE_NS;
        capture_depth           <= tod_nanoseconds >= LATE_NS ? DEPTH_NS - 34'(NS_PER_SECOND) : DEPTH_NS;
        capture_ref_seconds     <= parse_ref_seconds;
        capture_ref_nanoseconds <= parse_ref_nanoseconds;
        frame_flagged           <= parse_flagged;
        calibration             <= egress_cal;
      end

      // seconds and nanoseconds apart
      // A late capture has its second already taken from the nanoseconds, so
      // the seconds difference is classified one higher.
      if (time_step[0]) begin
        second_difference     <= capture_seconds - capture_ref_seconds;
        nanosecond_difference <= {4'b0, capture_nanoseconds} + capture_depth - {2'b0, capture_ref_nanoseconds};
      end

      // classify the seconds, scale the nanoseconds to 2^-16 ns and add the calibration
      if (time_step[1]) begin
        if (capture_late) begin
          second_up      <= second_difference == 32'd0;
          second_down    <= second_difference == 32'hFFFF_FFFE;
          time_saturated <= second_difference != 32'hFFFF_FFFF && second_difference != 32'd0
                            && second_difference != 32'hFFFF_FFFE;
        end else begin
          second_up      <= second_difference == 32'd1;
          second_down    <= second_difference == 32'hFFFF_FFFF;
          time_saturated <= second_difference != 32'd0 && second_difference != 32'd1
                            && second_difference != 32'hFFFF_FFFF;
        end
        {scaled_carry, scaled_low} <= {1'b0, nanosecond_difference[15:0], capture_fraction}
                                      + {1'b0, calibration};
      end
      if (time_step[2]) begin
        scaled <= {32'({{14{nanosecond_difference[33]}}, nanosecond_difference[33:16]}
                       + {32{calibration[31]}} + {31'd0, scaled_carry}), scaled_low};
        second_adjust <= second_up ? SECOND_UP : second_down ? SECOND_DOWN : 64'd0;
      end

      // whole seconds, low half first
      if (time_step[3])
        delta_low <= {1'b0, scaled[31:0]} + {1'b0, second_adjust[31:0]};
      if (time_step[4])
        delta <= {scaled[63:32] + second_adjust[63:32] + {31'd0, delta_low[32]}, delta_low[31:0]};
    end

  // CORRECTION AND CHECKSUM ENGINE
  logic        delta_ready, taken, ready;
  logic [6:0]  engine_step;
  logic        match, has_checksum, saturated;
  logic [6:0]  checksum_offset, correction_offset;
  logic [15:0] old_checksum;
  logic [63:0] old_correction;
  logic [32:0] sum_low;
  logic [31:0] sum_high;
  logic [63:0] new_correction;
  logic [17:0] old_partial_a;
  logic [16:0] old_partial_b;
  logic [18:0] old_sum;
  logic [16:0] new_partial_a, new_partial_b;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] new_checksum;
  logic        overflow;
  logic [15:0] folded;
  logic        fold_zero;             // folded == 0, read from the fold's flops

  assign take     = delta_ready && !taken && parse_done;
  assign overflow = old_correction[63] == delta[63] && sum_high[31] != old_correction[63];
  assign folded   = ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
  // The end-around sum is all ones exactly when folded is zero. Compared on
  // the fold's own bits beside the carry chain instead of behind it: the
  // chain and a 16-bit zero test in a row set clk_ref on run 84 seed 4
  // (8.00 ns). With the carry set the low bits are at most 0x000E, so the
  // sum never wraps.
  assign fold_zero = checksum_fold[16] ? checksum_fold[15:0] == 16'hFFFE : checksum_fold[15:0] == 16'hFFFF;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delta_ready       <= 1'b0;
      taken             <= 1'b0;
      ready             <= 1'b0;
      engine_step       <= '0;
      match             <= 1'b0;
      has_checksum      <= 1'b0;
      saturated         <= 1'b0;
      checksum_offset   <= '0;
      correction_offset <= '0;
      old_checksum      <= '0;
      old_correction    <= '0;
      sum_low           <= '0;
      sum_high          <= '0;
      new_correction    <= '0;
      old_partial_a     <= '0;
      old_partial_b     <= '0;
      old_sum           <= '0;
      new_partial_a     <= '0;
      new_partial_b     <= '0;
      checksum_sum      <= '0;
      checksum_fold     <= '0;
      new_checksum      <= '0;
      count_one_step    <= 1'b0;
      count_saturated   <= 1'b0;
    end else begin
      count_one_step  <= 1'b0;
      count_saturated <= 1'b0;
      engine_step     <= {engine_step[5:0], take};

      if (tail_sfd) begin
        delta_ready <= 1'b0;
        taken       <= 1'b0;
        ready       <= 1'b0;
        match       <= 1'b0;
        engine_step <= '0;
      end else begin
        if (time_step[4]) delta_ready <= 1'b1;
        if (take) begin
          taken             <= 1'b1;
          match             <= parse_match;
          has_checksum      <= parse_has_checksum;
          checksum_offset   <= parse_checksum_offset;
          correction_offset <= parse_correction_offset;
          old_checksum      <= parse_checksum;
          old_correction    <= parse_correction;
        end
      end

      // add, low half
      if (engine_step[0]) begin
        sum_low       <= {1'b0, old_correction[31:0]} + {1'b0, delta[31:0]};
        old_partial_a <= {2'b0, ~old_checksum} + {2'b0, ~old_correction[63:48]} + {2'b0, ~old_correction[47:32]};
        old_partial_b <= {1'b0, ~old_correction[31:16]} + {1'b0, ~old_correction[15:0]};
      end

      // add, high half
      if (engine_step[1]) begin
        sum_high <= old_correction[63:32] + delta[63:32] + {31'd0, sum_low[32]};
        old_sum  <= {1'b0, old_partial_a} + {2'b0, old_partial_b};
      end

      // overflow and saturation
      if (engine_step[2]) begin
        saturated      <= overflow || time_saturated;
        new_correction <= (overflow || time_saturated) ? CORRECTION_MAX : {sum_high, sum_low[31:0]};
      end

      // RFC 1624 update, sum of the new words
      if (engine_step[3]) begin
        new_partial_a <= {1'b0, new_correction[63:48]} + {1'b0, new_correction[47:32]};
        new_partial_b <= {1'b0, new_correction[31:16]} + {1'b0, new_correction[15:0]};
      end
      if (engine_step[4])
        checksum_sum <= {3'b0, new_partial_a} + {3'b0, new_partial_b} + {1'b0, old_sum};

      // end-around carry
      if (engine_step[5])
        checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
      if (engine_step[6]) begin
        new_checksum    <= fold_zero ? 16'hFFFF : folded;
        ready           <= 1'b1;
        count_one_step  <= frame_flagged && match;
        count_saturated <= frame_flagged && match && saturated;
      end
    end

  // PATCH SELECT
  // Byte positions are compared two stages before the output mux and the
  // patch byte is chosen one stage before it, so that the mux and the delta
  // CRC start from registers. Offsets are fixed at take, well before the
  // first patched byte.
  logic        scan_sfd, scan_data, early_sfd, early_data;
  logic [7:0]  unused_scan_data, unused_early_data;
  logic [10:0] scan_count;             // data bytes past the scan stage
  logic [10:0] early_count;            // data bytes past the stage before it
  logic [6:0]  correction_rel, checksum_rel;
  logic        hit_correction, hit_checksum;
  logic [2:0]  hit_select;
  logic [10:0] pretail_count;          // data bytes past the pre-tail stage
  logic [1:0]  pretail_fcs, tail_fcs;
  logic        patch_enable, in_correction, in_checksum;
  logic [7:0]  patch_next;
  logic        patch_valid;
  logic [7:0]  patch_byte, patch_difference;

  assign scan_sfd       = scan.valid && scan.kind == KIND_SFD;
  assign scan_data      = scan.valid && scan.kind == KIND_DATA;
  assign unused_scan_data = scan.data;
  assign early_sfd      = early.valid && early.kind == KIND_SFD;
  assign early_data     = early.valid && early.kind == KIND_DATA;
  assign unused_early_data = early.data;

  // The positions relative to the offsets are registered, formed from the
  // scan count of the next cycle and the offsets held, so that the hit
  // compare and select start from flops (the carry chain of the subtraction
  // ahead of them set clk_ref on three seeds of runs 76 and 77). In the
  // cycle after take they still hold the old offsets: take's fanout ahead
  // of the subtraction set clk_ref in runs 78 and 79. The hits formed from
  // them are not used, because ready rises eight cycles after take; the
  // simulation checks below hold both. The scan count of the next cycle is
  // the count of the stage before the scan, kept in a register of its own:
  // formed from the scan count, its increment and the subtraction were two
  // carry chains in a row (clk_ref, run 80 seed 2). The line shifts on
  // every clock, so the scan count is that count a cycle later.

  assign patch_enable   = ready && match && frame_flagged && pretail_data;
  assign in_correction  = patch_enable && hit_correction;
  assign in_checksum    = patch_enable && hit_checksum && has_checksum;
  assign patch_next     = hit_correction ? new_correction[8 * (3'd7 - hit_select) +: 8]
                                         : new_checksum[8 * (1 - 32'(hit_select[0])) +: 8];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      early_count      <= '0;
      scan_count       <= '0;
      correction_rel   <= '0;
      checksum_rel     <= '0;
      hit_correction   <= 1'b0;
      hit_checksum     <= 1'b0;
      hit_select       <= '0;
      pretail_count    <= '0;
      pretail_fcs      <= '0;
      tail_fcs         <= '0;
      patch_valid      <= 1'b0;
      patch_byte       <= '0;
      patch_difference <= '0;
    end else begin
      if (early_sfd)       early_count <= '0;
      else if (early_data) early_count <= early_count + 11'd1;
      scan_count     <= early_count;
      correction_rel <= early_count[6:0] - correction_offset;
      checksum_rel   <= early_count[6:0] - checksum_offset;
      hit_correction <= scan_count[10:7] == 4'd0 && correction_rel[6:3] == 4'd0;
      hit_checksum   <= scan_count[10:7] == 4'd0 && checksum_rel[6:1] == 6'd0;
      hit_select     <= correction_rel[6:3] == 4'd0 ? correction_rel[2:0] : checksum_rel[2:0];

      if (pretail_sfd) begin
        pretail_count <= '0;
        pretail_fcs   <= '0;
      end else begin
        if (pretail_data) pretail_count <= pretail_count + 11'd1;
        if (pretail.valid && pretail.kind == KIND_FCS) pretail_fcs <= pretail_fcs + 2'd1;
      end
      tail_fcs         <= pretail_fcs;
      patch_valid      <= in_correction || in_checksum;
      patch_byte       <= patch_next;
      patch_difference <= (in_correction || in_checksum) ? patch_next ^ pretail.data : 8'h00;
    end

  // OUTPUT MUX AND DELTA CRC
  logic [31:0] delta_crc;
  logic [10:0] tail_count;
  logic [7:0]  fcs_mask, mux_byte;

  assign fcs_mask = delta_crc[8 * tail_fcs +: 8] ^ {8{frame_parity_error}};

  always_comb begin
    mux_byte = tail.data;
    if (!tail.valid)
      mux_byte = 8'h00;
    else if (tail.kind == KIND_FCS)
      mux_byte = tail.data ^ fcs_mask;
    else if (patch_valid)
      mux_byte = patch_byte;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      delta_crc    <= '0;
      tail_count   <= '0;
      out_valid    <= 1'b0;
      out_byte     <= '0;
      frame_sent   <= 1'b0;
      frame_length <= '0;
    end else begin
      out_valid  <= tail.valid;
      out_byte   <= mux_byte;
      frame_sent <= 1'b0;

      if (tail_sfd) begin
        delta_crc  <= '0;
        tail_count <= '0;
      end else if (tail.valid && tail.kind == KIND_DATA) begin
        delta_crc  <= crc_byte(delta_crc, patch_difference);
        tail_count <= tail_count + 11'd1;
      end else if (tail.valid && tail.kind == KIND_FCS) begin
        tail_count <= tail_count + 11'd1;
        if (tail_fcs == 2'd3) begin
          frame_sent   <= 1'b1;
          frame_length <= tail_count + 11'd1;
        end
      end
    end

  // DEADLINE CHECKS
`ifndef SYNTHESIS
  logic [6:0] first_patched;
  assign first_patched = has_checksum ? checksum_offset : correction_offset;

  // the scan count by its own recurrence
  logic [10:0] scan_count_model;

  always @(posedge clk or posedge rst)
    if (rst)            scan_count_model <= '0;
    else if (scan_sfd)  scan_count_model <= '0;
    else if (scan_data) scan_count_model <= scan_count_model + 11'd1;

  // the correction field shifted on the parser's decode, as before the
  // shift enable was registered
  logic [63:0] correction_model;

  always @(posedge clk or posedge rst)
    if (rst)
      correction_model <= '0;
    else if (!parse_sfd && !failed && parse_state == P_PTP && rel[5:3] == 3'd1)
      correction_model <= {correction_model[55:0], parse.data};

  always @(posedge clk or posedge rst)
    if (!rst) begin
      if (take && parse_match && parse_correction != correction_model)
        $error("egress_rewrite: correction field %h taken, the parser's decode gives %h",
               parse_correction, correction_model);
      // every patched byte must still be ahead of the patch stage when the
      // engine finishes
      if (engine_step[6] && frame_flagged && match
          && pretail_count + {10'd0, pretail_data} > {4'd0, first_patched})
        $error("egress_rewrite: correction ready after byte %0d passed, first patched byte %0d",
               pretail_count, first_patched);
      if (tail.valid && tail.kind == KIND_FCS && tail_fcs == 2'd0 && !taken)
        $error("egress_rewrite: frame ended before its parse result was taken");
      if (tail.valid && tail.kind == KIND_FCS && tail_fcs == 2'd0 && frame_flagged && match && !ready)
        $error("egress_rewrite: frame ended before its correction was ready");
      if (parse_sfd && result_pending && !take)
        $error("egress_rewrite: parser restarted before its result was taken");
      // the written-out enables of the parser match its case
      if (!parse_sfd && !failed && parse_state != P_DONE) begin
        if (parse_end != (next_state == P_DONE && !fail))
          $error("egress_rewrite: parse end enable differs from the parser's transition");
        if (enter_tag != (parse_state == P_TYPE && next_state == P_TAG))
          $error("egress_rewrite: tag enable differs from the parser's transition");
        if (enter_ipv4 != (parse_state == P_TYPE && next_state == P_IPV4))
          $error("egress_rewrite: IPv4 enable differs from the parser's transition");
        if (enter_ptp != (parse_state == P_UDP && next_state == P_PTP))
          $error("egress_rewrite: UDP enable differs from the parser's transition");
      end
      if (engine_step[6] && fold_zero != (folded == 16'h0000))
        $error("egress_rewrite: zero test of the fold differs from the folded checksum");
      // the scan count taken from the stage before equals the scan's own count
      if (scan_count != scan_count_model)
        $error("egress_rewrite: scan count differs from the bytes past the scan stage");
      // the positions are current in every cycle but the one after take
      if (!engine_step[0] && (correction_rel != 7'(scan_count[6:0] - correction_offset)
                              || checksum_rel != 7'(scan_count[6:0] - checksum_offset)))
        $error("egress_rewrite: registered patch positions differ from the scan count and offsets");
      // the hits formed from them are used one cycle later
      if (engine_step[1] && patch_enable)
        $error("egress_rewrite: patch enabled on hits formed from the old offsets");
    end
`endif

endmodule
