// Frames, scoreboards and time-of-day history shared by the top-level testbench.
package tb_pkg;

  // The arrival times here are compared with $time in tb_top, so they must
  // be taken in the same unit. Without this the package falls back to the
  // 1 ns of the command line.
  timeunit 1ps;
  timeprecision 1ps;

  import hn_pkg::*;

  `include "hn_model_dpi.svh"

  // TESTBENCH DPI
  import "DPI-C" function real tb_wall_seconds();
  import "DPI-C" function void tb_set_result(input int failed);

  // MODEL BUFFERS
  localparam int BUF_HOST_TX = 0;
  localparam int BUF_HOST_RX = 1;
  localparam int BUF_SOURCE  = 2;
  localparam int BUF_REWRITE = 3;
  localparam int BUF_FCS     = 4;
  localparam int BUF_AIMED   = 5;

  // FRAME KINDS
  localparam int KIND_GOOD     = 0;
  localparam int KIND_BAD_FCS  = 1;
  localparam int KIND_RUNT     = 2;
  localparam int KIND_OVERSIZE = 3;
  localparam int KIND_RX_ERROR = 4;   // RX_ER during the frame, whatever else is wrong with it
  localparam int KIND_PREAMBLE = 5;   // a preamble byte other than 0x55, never counted

  localparam int ENCAP_L2   = 0;
  localparam int ENCAP_IPV4 = 1;
  localparam int ENCAP_IPV6 = 2;

  // expected result of hn_rewrite for a flagged frame
  localparam int REWRITE_ANY       = -1;
  localparam int REWRITE_EVENT     = 1;
  localparam int REWRITE_NOT_EVENT = 2;

  localparam longint unsigned NS_PER_S = 64'd1_000_000_000;

  class tb_frame;
    byte unsigned data[];          // up: with FCS as sent, down: without FCS
    int           port;
    int           tag;
    int           kind = KIND_GOOD;
    int           gap = 12;        // idle bytes after the frame at the PHY
    int           error_at = -1;   // byte sent with RX_ER
    int           preamble_fault = -1;  // preamble byte sent as 0x5D
    int           preamble_error_at = -1;  // preamble byte sent with RX_ER, 7 for the SFD
    byte unsigned preamble_error_value = 8'h55;  // value of that byte if it is a preamble byte
    bit           held;            // preamble runs on until sfd_cue of its port
    bit           stamp_required;  // SFD placed for the ingress stamp, so it must be stamped
    bit           one_step;
    int           expect_rewrite = REWRITE_ANY;
    int unsigned  ref_seconds;
    int unsigned  ref_nanoseconds;
    longint       queued_time;     // ps
    longint       sfd_time;        // ps, RXC edge or TXC edge of the SFD
    longint       end_time;        // ps
    // ingress expectation, resolved when the frame has left the PHY
    bit           stamp_known;
    longint unsigned stamp_seconds;
    int unsigned  stamp_nanoseconds;
    int           stamp_edge;      // -1 near the cycle start, +1 near its end, 0 clear of both
    longint unsigned stamp_next_seconds;
    int unsigned  stamp_next_nanoseconds;
    // ingress leaf less the latency in the cycles that can capture the SFD,
    // pin cycle plus 4 to 7, kept while ingress_leaf_note is set
    bit           leaf_known;
    longint unsigned leaf_seconds[4];
    int unsigned  leaf_nanoseconds[4];
    // bytes the host must receive, when a case corrupts the frame inside the adapter
    byte unsigned expect_data[];
    // ingress time as delivered
    bit           stamp_seen;
    int unsigned  seen_seconds;
    int unsigned  seen_nanoseconds;
  endclass

  // SHARED STATE
  tb_frame phy_queue[PORTS][$];       // waiting at the PHY
  tb_frame up_expected[PORTS][$];     // left the PHY good, not yet at the host
  tb_frame down_expected[PORTS][$];   // queued at the host, not yet at the PHY

  bit      host_ready;
  int      phy_ppm[PORTS];            // receive clock offset, 0.001 ppm, set before host_ready
  bit      long_run;
  bit      phy_stop[PORTS];
  bit      phy_busy[PORTS];
  bit      link_stop;
  int      ingress_cal[PORTS];
  int      egress_cal[PORTS];
  bit      allow_loss;                // frames may be lost (bad block, link drop, reset)
  bit      allow_loss_port[PORTS];
  int      loss_tag_limit_up[PORTS];  // frames tagged below these may be lost
  int      loss_tag_limit_down[PORTS];
  bit      check_rate_down;           // record departure times at the PHYs
  bit      transmit_cut_allowed[PORTS];  // a reset may cut the frame on the wire
  bit      up_cut_allowed[PORTS];     // a reset may leave a record with a bad FCS
  int      up_zero_fill_left[PORTS];  // records a port reset may still finish with zeros
  longint  stamp_loss_from;           // ps, an SFD from here on may come without a time stamp
  longint  stamp_loss_to;             // ps, and one from here on may not
  longint  stamp_jump_from;           // ps, an SFD from here on may be stamped zero
  longint  stamp_jump_to;             // ps, and one from here on may not
  longint  stamp_restart_from = 64'h7FFF_FFFF_FFFF_FFFF;  // ps, SFDs from here on lie in the first second
  longint  stamp_zero_before[PORTS];  // ps, an earlier SFD whose ingress time lies before zero is stamped zero

  // case bookkeeping
  int      case_errors;
  int      case_lost_up[PORTS];
  int      case_lost_down[PORTS];
  int      stamp_tolerance_hits;
  int      stamp_jump_hits;
  int      stamp_zero_hits;
  int      cut_frames_down[PORTS];    // frames with TX_ER or short, in a cut window
  int      bad_fcs_up[PORTS];         // records the host drops on its FCS check
  int      zero_filled_up[PORTS];     // of those, records finished with zeros after a port reset
  longint  lost_down_words;           // link words of the down frames lost
  longint  lost_up_words;             // link words of the up frames lost
  tb_frame lost_up_frames[PORTS][$];
  bit      reg_frame_lanes[8];
  int      saw_zero_checksum;

  // counters the port registers should show, since the port was last reset
  typedef struct {
    longint rx_frames, rx_bytes, rx_fcs_errors, rx_runts, rx_oversize;
    longint tx_frames, tx_bytes, tx_one_step, tx_not_event, tx_saturated;
    longint tx_parity, rx_parity;
    longint rx_errors, rx_no_stamp;
  } port_counts_t;
  port_counts_t counts[PORTS];

  // departures at the PHYs for the rate check
  longint  down_first_time[PORTS];
  longint  down_last_time[PORTS];
  longint  down_byte_times[PORTS];    // sum of L + 20 over frames after the first
  int      down_frames[PORTS];
  int      up_frames[PORTS];
  longint  up_latency_last;           // ps, PHY frame end to host
  longint  down_latency_last;         // ps, host queue to PHY SFD

  int      tag_next[2][PORTS];
  longint  last_arrival;              // ps, last frame at a PHY or at the host

  // egress times of the last two one-step frames per port
  longint unsigned last_egress_seconds[PORTS], prev_egress_seconds[PORTS];
  int unsigned     last_egress_ns[PORTS], prev_egress_ns[PORTS];

  // one-step frames by seconds difference s_e - s_r, -2 for -2 or less, +2 for 2 or more,
  // in all and with the SFD at the pins in the first 16 ns of a second
  int      seconds_difference_seen[5];
  int      rollover_window_seen[5];
  int      last_down_tag[PORTS];      // tag and SFD time of the last frame each port sent
  longint  last_down_sfd[PORTS];
  longint  case_lost_up_bytes[PORTS];

  // link monitor
  int      record_starts;             // START codes sent by the host
  longint  frame_start_times[$];      // when the host began each of its last 64 frame records
  int      host_block_word = -1;      // word of the block the host is sending, -1 before sync
  bit      link_up_cut;               // the host receives nothing from the adapter

  // upstream records followed at the pins by host_link while up_word_check is set
  bit      up_word_check;
  bit      up_word_locked;            // block sync found on the adapter's lanes
  int      up_records_checked;        // records followed to their last byte
  int      up_records_behind;         // of those, begun behind bytes of the record before

  // pin-to-stamp delay in ns (time of day at the SFD less INGRESS_CAL less the stamp),
  // per port, in two banks so that a case can compare before and after an event
  int      stamp_bank[PORTS];
  longint  stamp_delay_min[2][PORTS];
  longint  stamp_delay_max[2][PORTS];
  int      stamp_delay_count[2][PORTS];

  // FIRST TRANSFERS AFTER A RELEASE
  // One record per rise of ready on one side of a crossing. Offsets count
  // that side's cycles from the first ready cycle (0), -1 until seen.
  class release_record;
    string  crossing;
    int     port;                     // -1 for a crossing of its own
    longint ready_time;               // ps, edge that ends the first ready cycle
    int     due_from = -1;            // first cycle in which the transfer becomes due
    int     delay;                    // cycles from due_from to the transfer
    int     taken = -1;               // first cycle with a transfer
    bit     closed;                   // ready fell again
  endclass

  release_record releases[$];

  // held preambles: the case arms a port, the testbench top raises the cue
  // two receive cycles before the receive buffer's write side becomes ready
  bit      sfd_armed[PORTS];
  bit      sfd_cue[PORTS];
  bit      phy_holding[PORTS];
  bit      sfd_fragment[PORTS];       // a fragment goes out at the first cue, the frame at the second

  // aimed records: the host hands the frame in BUF_AIMED to the model just
  // before it forms word aimed_word, so that the record starts in that word
  longint  host_words;                // words the host has formed
  longint  aimed_word = -1;
  int      aimed_port;

  // PIN TRACE
  int      trace_file;                // +trace=<file>, 0 when off

  // TIME OF DAY HISTORY
  // Entry i holds the value u_tod shows during the ref cycle that starts at
  // tod_start[i]. It is filled on every ref edge by the testbench top.
  localparam int TOD_DEPTH = 16384;
  longint          tod_start[TOD_DEPTH];
  longint unsigned tod_seconds_h[TOD_DEPTH];
  int unsigned     tod_nanoseconds_h[TOD_DEPTH];
  int unsigned     tod_fraction_h[TOD_DEPTH];
  longint          tod_count;
  longint          tod_last_edge;

  // EGRESS LEAVES
  // Entry i holds what each port's egress leaf (u_tod_egress) shows in the
  // same cycle as tod history entry i: {seconds[31:0], nanoseconds,
  // fraction[31:16]}. The gate-level build has no leaf names and leaves it empty.
  localparam int TOD_TREE_CYCLES      = 2;    // counter to leaf
  localparam int EGRESS_OUTPUT_CYCLES = 2;    // output mux to the SFD at the pins
  localparam int EGRESS_LATENCY_NS    = 32;
  logic [77:0]     egress_leaf_h[PORTS][TOD_DEPTH];
  bit              egress_mux_note;       // keep the mux cycle of every one-step frame
  longint          egress_mux_entries[$];

  // INGRESS LEAVES
  // The same for each port's ingress leaf (u_tod_ingress), {seconds[31:0],
  // nanoseconds}. While ingress_leaf_note is set every stamp is checked
  // against the leaf less the ingress latency, as the specification defines
  // it, instead of against the counter at the pins.
  localparam int INGRESS_LATENCY_NS = 32;
  localparam int INGRESS_FIRST_CAPTURE = 4;   // pin cycle to the earliest capture cycle checked
  logic [61:0]     ingress_leaf_h[PORTS][TOD_DEPTH];
  bit              ingress_leaf_note;
  int              ingress_leaf_checked;      // stamps checked against the leaf
  int              ingress_counter_differs;   // of those, 1 ns off the counter at the pins or 8 ns before
  int              ingress_command_differs;   // further off, a command between the pins and the capture
  longint          ingress_pin_entries[$];

  // The functions are static methods of a class, because Verilator inlines
  // a package function at every call site and the frame builders then grow
  // the testbench module's C++ past what its conversion handles in minutes.
  // Class methods are compiled once.
  class tb_lib;

    // ERRORS
    static function automatic void error(input string message);
      case_errors++;
      if (case_errors <= 12) $display("  error at %0t ps: %s", $time, message);
      if (case_errors == 12) $display("  further errors of this case are not shown");
    endfunction

    static function automatic bit loss_allowed(input bit down, input int port, input int tag);
      if (allow_loss || allow_loss_port[port]) return 1'b1;
      return down ? (tag < loss_tag_limit_down[port]) : (tag < loss_tag_limit_up[port]);
    endfunction

    static function automatic void tod_record(input longint edge_time, input longint unsigned seconds,
                                       input int unsigned nanoseconds, input int unsigned fraction);
      int index;
      if (tod_last_edge > 0) begin
        index = int'(tod_count % TOD_DEPTH);
        tod_start[index]         = tod_last_edge;
        tod_seconds_h[index]     = seconds;
        tod_nanoseconds_h[index] = nanoseconds;
        tod_fraction_h[index]    = fraction;
        tod_count++;
      end
      tod_last_edge = edge_time;
    endfunction

    // Called before tod_record on the same edge, so that both fill one entry.
    static function automatic void egress_leaf_record(input int port, input logic [77:0] value);
      if (tod_last_edge > 0) egress_leaf_h[port][int'(tod_count % TOD_DEPTH)] = value;
    endfunction

    static function automatic void ingress_leaf_record(input int port, input logic [61:0] value);
      if (tod_last_edge > 0) ingress_leaf_h[port][int'(tod_count % TOD_DEPTH)] = value;
    endfunction

    // The ingress leaf in a capture cycle less the ingress latency. The leaf
    // must show the counter of two cycles before. Returns 0 beyond the history.
    static function automatic bit ingress_leaf_time(input int port, input longint capture,
                                                    output longint unsigned seconds,
                                                    output int unsigned nanoseconds);
      longint unsigned counter_seconds;
      int unsigned counter_nanoseconds, counter_fraction;
      logic [61:0] leaf, counter;
      if (capture - TOD_TREE_CYCLES <= tod_count - TOD_DEPTH || capture >= tod_count) return 1'b0;
      tod_value(capture - TOD_TREE_CYCLES, counter_seconds, counter_nanoseconds, counter_fraction);
      counter = {counter_seconds[31:0], counter_nanoseconds[29:0]};
`ifdef GATE_LEVEL
      leaf = counter;
`else
      leaf = ingress_leaf_h[port][int'(capture % TOD_DEPTH)];
      if (leaf != counter)
        error($sformatf("port %0d ingress leaf shows %0d.%09d, the counter two cycles before %0d.%09d", port,
                        leaf[61:30], leaf[29:0], counter[61:30], counter[29:0]));
`endif
      hn_time_sub({counter_seconds[47:32], leaf[61:30]}, 32'(leaf[29:0]), INGRESS_LATENCY_NS, seconds, nanoseconds);
      return 1'b1;
    endfunction

    // T_e of an SFD whose low nibble is on the pins in cycle pin_entry: the
    // port's egress leaf in the cycle in which the SFD was in the output mux,
    // plus the egress latency. The leaf must show the counter of two cycles
    // before. Returns the mux entry, or -1 beyond the history.
    static function automatic longint egress_time(input int port, input longint pin_entry,
                                                  output longint unsigned seconds, output int unsigned nanoseconds,
                                                  output int unsigned fraction);
      longint mux = pin_entry - EGRESS_OUTPUT_CYCLES;
      longint unsigned counter_seconds;
      int unsigned counter_nanoseconds, counter_fraction;
      logic [77:0] leaf, counter;
      if (mux - TOD_TREE_CYCLES <= tod_count - TOD_DEPTH) return -1;
      tod_value(mux - TOD_TREE_CYCLES, counter_seconds, counter_nanoseconds, counter_fraction);
      counter = {counter_seconds[31:0], counter_nanoseconds[29:0], counter_fraction[31:16]};
`ifdef GATE_LEVEL
      leaf = counter;
`else
      leaf = egress_leaf_h[port][int'(mux % TOD_DEPTH)];
      if (leaf != counter)
        error($sformatf("port %0d egress leaf shows %0d.%09d fraction %04x, the counter two cycles before %0d.%09d fraction %04x",
                        port, leaf[77:46], leaf[45:16], leaf[15:0], counter[77:46], counter[45:16], counter[15:0]));
`endif
      hn_time_sub({counter_seconds[47:32], leaf[77:46]}, 32'(leaf[45:16]), -EGRESS_LATENCY_NS, seconds, nanoseconds);
      fraction = {leaf[15:0], 16'h0000};
      return mux;
    endfunction

    // entry number of the ref cycle holding time t, or -1
    static function automatic longint tod_find(input longint t);
      longint entry, guess;
      if (tod_count == 0) return -1;
      entry = tod_count - 1;
      if (t >= tod_last_edge) return -1;
      guess = (tod_last_edge - t) / 8000;
      entry = entry - guess + 1;
      if (entry > tod_count - 1) entry = tod_count - 1;
      while (entry >= 0 && entry > tod_count - TOD_DEPTH && tod_start[entry % TOD_DEPTH] > t) entry--;
      if (entry < 0 || entry <= tod_count - TOD_DEPTH) return -1;
      while (entry + 1 < tod_count && tod_start[(entry + 1) % TOD_DEPTH] <= t) entry++;
      return entry;
    endfunction

    static function automatic void tod_value(input longint entry, output longint unsigned seconds,
                                      output int unsigned nanoseconds, output int unsigned fraction);
      int index = int'(entry % TOD_DEPTH);
      seconds     = tod_seconds_h[index];
      nanoseconds = tod_nanoseconds_h[index];
      fraction    = tod_fraction_h[index];
    endfunction

    // start of the first recorded cycle whose seconds reach the given value, or 0
    static function automatic longint tod_rollover(input longint unsigned seconds);
      longint entry = tod_count - 1;
      longint found = 0;
      while (entry >= 0 && entry > tod_count - TOD_DEPTH && tod_seconds_h[entry % TOD_DEPTH] >= seconds) begin
        found = tod_start[entry % TOD_DEPTH];
        entry--;
      end
      return found;
    endfunction

    // current time of day, as last recorded
    static function automatic void tod_now(output longint unsigned seconds, output int unsigned nanoseconds);
      int unsigned fraction;
      if (tod_count == 0) begin
        seconds = 0;
        nanoseconds = 0;
      end else tod_value(tod_count - 1, seconds, nanoseconds, fraction);
    endfunction

    // BYTE HELPERS
    static function automatic void put16(ref byte unsigned q[$], input int value);
      q.push_back(byte'(value >> 8));
      q.push_back(byte'(value));
    endfunction

    static function automatic void put32(ref byte unsigned q[$], input int unsigned value);
      put16(q, int'(value >> 16));
      put16(q, int'(value & 32'hFFFF));
    endfunction

    // ones' complement sum of 16-bit big-endian words of q[first, first + count)
    static function automatic int unsigned ones_sum(ref byte unsigned q[$], input int first, input int count,
                                             input int unsigned start = 0);
      int unsigned sum = start;
      for (int i = 0; i < count; i += 2) begin
        sum += {q[first + i], (i + 1 < count) ? q[first + i + 1] : 8'h00};
        sum = (sum & 32'hFFFF) + (sum >> 16);
      end
      return sum;
    endfunction

    static function automatic int unsigned fold(input int unsigned sum);
      while (sum >> 16 != 0) sum = (sum & 32'hFFFF) + (sum >> 16);
      return sum;
    endfunction

    static function automatic void to_buffer(input int buffer, const ref byte unsigned data[], input int count);
      hn_buf_clear(buffer);
      for (int i = 0; i < count; i++) hn_buf_put(buffer, i, data[i]);
      hn_buf_set_len(buffer, count);
    endfunction

    static function automatic int unsigned fcs_of(const ref byte unsigned data[], input int count);
      to_buffer(BUF_FCS, data, count);
      return hn_fcs(BUF_FCS);
    endfunction

    // the tag sits in the source address: 02, direction, port, tag[23:0]
    static function automatic int tag_of(const ref byte unsigned data[]);
      if (data.size() < 12) return -1;
      return {8'h00, data[9], data[10], data[11]};
    endfunction

    static function automatic int port_of(const ref byte unsigned data[]);
      if (data.size() < 12) return -1;
      return int'(data[8]);
    endfunction

    static function automatic int new_tag(input bit down, input int port);
      int tag = tag_next[down][port];
      tag_next[down][port] = (tag + 1) & 24'hFFFFFF;
      return tag;
    endfunction

    static function automatic void put_addresses(ref byte unsigned q[$], input bit down, input int port,
                                          input int tag, input logic [47:0] destination);
      for (int i = 5; i >= 0; i--) q.push_back(destination[8*i +: 8]);
      q.push_back(8'h02);
      q.push_back(down ? 8'hD0 : 8'hA0);
      q.push_back(byte'(port));
      q.push_back(byte'(tag >> 16));
      q.push_back(byte'(tag >> 8));
      q.push_back(byte'(tag));
    endfunction

    static function automatic void put_vlans(ref byte unsigned q[$], input int vlans);
      if (vlans == 2) begin
        put16(q, 16'h88A8);
        put16(q, $urandom_range(1, 4094));
      end
      if (vlans >= 1) begin
        put16(q, 16'h8100);
        put16(q, $urandom_range(1, 4094));
      end
    endfunction

    static function automatic tb_frame frame_from(ref byte unsigned q[$], input int port, input int tag,
                                           input int length, input bit with_fcs);
      tb_frame frame = new;
      while (q.size() < length - 4) q.push_back(8'h00);
      frame.data = new[with_fcs ? length : length - 4];
      for (int i = 0; i < length - 4; i++) frame.data[i] = q[i];
      if (with_fcs) begin
        int unsigned fcs = fcs_of(frame.data, length - 4);
        for (int i = 0; i < 4; i++) frame.data[length - 4 + i] = fcs[8*i +: 8];
      end
      frame.port = port;
      frame.tag = tag;
      return frame;
    endfunction

    // PLAIN FRAMES
    // length includes the FCS. Up frames carry their FCS, down frames do not.
    static function automatic tb_frame plain_frame(input bit down, input int port, input int length);
      byte unsigned q[$];
      int tag = new_tag(down, port);
      put_addresses(q, down, port, tag, 48'h0200_0000_0100 | 48'(port));
      put16(q, 16'h88B5);
      for (int i = q.size(); i < length - 4; i++) q.push_back(byte'($urandom));
      return frame_from(q, port, tag, length, !down);
    endfunction

    // PTP FRAMES
    static function automatic int ptp_message_length(input int message_type);
      case (message_type)
        2, 3:    return 54;
        4'hB:    return 64;
        default: return 44;
      endcase
    endfunction

    // shortest legal frame for a form, FCS included
    static function automatic int ptp_min_length(input int encap, input int vlans, input int ihl,
                                          input int message_type);
      int length = 14 + 4 * vlans + ptp_message_length(message_type) + 4;
      if (encap == ENCAP_IPV4) length += 4 * ihl + 8;
      if (encap == ENCAP_IPV6) length += 48;
      return length < MIN_FRAME ? MIN_FRAME : length;
    endfunction

    static function automatic void put_ptp(ref byte unsigned q[$], input int message_type, input int tag,
                                    input longint correction);
      int length = ptp_message_length(message_type);
      q.push_back(byte'(message_type));
      q.push_back(8'h02);
      put16(q, length);
      q.push_back(8'h00);                                // domain
      q.push_back(8'h00);
      put16(q, 16'h0000);                                // flags, not two-step
      for (int i = 7; i >= 0; i--) q.push_back(correction[8*i +: 8]);
      put32(q, 0);
      for (int i = 0; i < 8; i++) q.push_back(byte'($urandom));  // clock identity
      put16(q, 16'h0001);
      put16(q, tag & 16'hFFFF);                          // sequence id
      q.push_back(byte'(message_type < 4 ? message_type : 5));
      q.push_back(8'h00);
      for (int i = 34; i < length; i++) q.push_back(byte'($urandom));
    endfunction

    // Builds a PTP frame. length 0 gives the shortest legal frame for the form.
    // With zero_udp the UDP/IPv4 checksum is sent as zero.
    static function automatic tb_frame ptp_frame(input bit down, input int port, input int encap,
                                          input int vlans, input int message_type, input int ihl,
                                          input int length, input bit zero_udp,
                                          input longint correction);
      byte unsigned q[$];
      int tag = new_tag(down, port);
      int ptp_length = ptp_message_length(message_type);
      int ip_start, udp_start;
      int unsigned sum;
      if (length == 0) length = ptp_min_length(encap, vlans, ihl, message_type);

      case (encap)
        ENCAP_L2:   put_addresses(q, down, port, tag, 48'h011B_1900_0000);
        ENCAP_IPV4: put_addresses(q, down, port, tag, 48'h0100_5E00_0181);
        default:    put_addresses(q, down, port, tag, 48'h3333_0000_0181);
      endcase
      put_vlans(q, vlans);

      case (encap)
        ENCAP_L2: begin
          put16(q, 16'h88F7);
          put_ptp(q, message_type, tag, correction);
        end

        ENCAP_IPV4: begin
          put16(q, 16'h0800);
          ip_start = q.size();
          q.push_back(byte'(8'h40 | ihl));
          q.push_back(8'h00);
          put16(q, 4 * ihl + 8 + ptp_length);
          put16(q, tag & 16'hFFFF);
          put16(q, 16'h4000);
          q.push_back(8'h01);
          q.push_back(8'd17);
          put16(q, 0);
          put32(q, 32'h0A00_0001 | (port << 8));
          put32(q, 32'hE000_0181);
          for (int i = 20; i < 4 * ihl; i++) q.push_back(8'h01);   // NOP options
          sum = ones_sum(q, ip_start, 4 * ihl);
          q[ip_start + 10] = byte'(~sum >> 8);
          q[ip_start + 11] = byte'(~sum);

          udp_start = q.size();
          put16(q, 319);
          put16(q, 319);
          put16(q, 8 + ptp_length);
          put16(q, 0);
          put_ptp(q, message_type, tag, correction);
          if (!zero_udp) begin
            sum = ones_sum(q, ip_start + 12, 8);
            sum = fold(sum + 17 + 8 + ptp_length);
            sum = ones_sum(q, udp_start, 8 + ptp_length, sum);
            sum = ~sum & 16'hFFFF;
            if (sum == 0) sum = 16'hFFFF;
            q[udp_start + 6] = byte'(sum >> 8);
            q[udp_start + 7] = byte'(sum);
          end
        end

        default: begin
          put16(q, 16'h86DD);
          ip_start = q.size();
          put32(q, 32'h6000_0000);
          put16(q, 8 + ptp_length);
          q.push_back(8'd17);
          q.push_back(8'h01);
          put32(q, 32'hFE80_0000);
          put32(q, 0);
          put32(q, 0);
          put32(q, 32'h0002_0000 | port);
          put32(q, 32'hFF02_0000);
          put32(q, 0);
          put32(q, 0);
          put32(q, 32'h0000_006B);

          udp_start = q.size();
          put16(q, 319);
          put16(q, 319);
          put16(q, 8 + ptp_length);
          put16(q, 0);
          put_ptp(q, message_type, tag, correction);
          sum = ones_sum(q, ip_start + 8, 32);
          sum = fold(sum + 17 + 8 + ptp_length);
          sum = ones_sum(q, udp_start, 8 + ptp_length, sum);
          sum = ~sum & 16'hFFFF;
          if (sum == 0) sum = 16'hFFFF;
          q[udp_start + 6] = byte'(sum >> 8);
          q[udp_start + 7] = byte'(sum);
        end
      endcase

      for (int i = q.size(); i < length - 4; i++) q.push_back(byte'($urandom));
      return frame_from(q, port, tag, length, !down);
    endfunction

    // random event frame of any form, shortest or padded
    static function automatic tb_frame random_event_frame(input bit down, input int port, input bit shortest);
      int encap = $urandom_range(0, 2);
      int vlans = $urandom_range(0, 2);
      int message_type = $urandom_range(0, 3);
      int ihl = ($urandom_range(0, 1) == 1) ? $urandom_range(6, 15) : 5;
      int length = 0;
      longint correction = longint'({$urandom, $urandom}) >>> 20;
      tb_frame frame;
      if (!shortest)
        length = $urandom_range(ptp_min_length(encap, vlans, ihl, message_type), 300);
      frame = ptp_frame(down, port, encap, vlans, message_type, ihl, length,
                        encap == ENCAP_IPV4 && $urandom_range(0, 7) == 0, correction);
      frame.one_step = 1;
      frame.expect_rewrite = REWRITE_EVENT;
      return frame;
    endfunction

    // UP FRAMES WITH FAULTS
    static function automatic tb_frame bad_fcs_frame(input int port, input int length);
      tb_frame frame = plain_frame(1'b0, port, length);
      frame.data[length - 1] ^= 8'h10;
      frame.kind = KIND_BAD_FCS;
      return frame;
    endfunction

    static function automatic tb_frame runt_frame(input int port, input int length);
      byte unsigned q[$];
      int tag = new_tag(1'b0, port);
      put_addresses(q, 1'b0, port, tag, 48'h0200_0000_0100);
      put16(q, 16'h88B5);
      return frame_from(q, port, tag, length, 1'b1);
    endfunction

    static function automatic tb_frame sized_frame(input int port, input int length, input int kind);
      tb_frame frame = (kind == KIND_RUNT) ? runt_frame(port, length) : plain_frame(1'b0, port, length);
      frame.kind = kind;
      return frame;
    endfunction

    // TIME HELPERS
    static function automatic longint signed_ns(input longint unsigned seconds, input int unsigned nanoseconds);
      return longint'(seconds) * 1_000_000_000 + longint'(nanoseconds);
    endfunction

    // reference time for a one-step frame, mostly a little before now
    static function automatic void pick_ref_time(output int unsigned seconds, output int unsigned nanoseconds);
      longint unsigned now_seconds, total;
      int unsigned now_nanoseconds;
      int choice = $urandom_range(0, 99);
      tod_now(now_seconds, now_nanoseconds);
      total = now_seconds * NS_PER_S + now_nanoseconds + 5 * NS_PER_S;
      if (choice < 80) total -= $urandom_range(0, 100_000);
      else if (choice < 90) total += $urandom_range(0, 900_000_000);
      else if (choice < 95) total -= 64'd1_000_000_000 + $urandom_range(0, 800_000_000);
      else total += 64'd5_000_000_000;
      total -= 5 * NS_PER_S;
      seconds = int'(total / NS_PER_S);
      nanoseconds = int'(total % NS_PER_S);
    endfunction

    // DOWN CHECK
    // Called by a PHY at the end of each frame the adapter sent it.
    static function automatic void check_down_frame(input int port, const ref byte unsigned bytes[],
                                             input longint sfd_time, input bit tx_error);
      tb_frame frame;
      int tag, position, result, length;
      longint entry;
      longint unsigned egress_seconds;
      int unsigned egress_nanoseconds, egress_fraction, fcs;
      byte unsigned expected[];

      length = bytes.size();

      // A reset of the transmit side cuts the frame on the wire, and the
      // partner counts a bad frame. Its record stays expected and is written
      // off as lost when the next frame of the port arrives.
      if ((transmit_cut_allowed[port] || allow_loss_port[port]) && (tx_error || length < MIN_FRAME)) begin
        cut_frames_down[port]++;
        return;
      end
      if (tx_error) error($sformatf("port %0d sent TX_ER in a frame", port));
      if (length < MIN_FRAME || length > MAX_FRAME) begin
        error($sformatf("port %0d sent a frame of %0d bytes", port, length));
        return;
      end
      if (port_of(bytes) != port || bytes[7] != 8'hD0) begin
        error($sformatf("port %0d sent a frame with source address of another stream (%02x %02x)",
                        port, bytes[7], bytes[8]));
        return;
      end

      tag = tag_of(bytes);
      position = -1;
      foreach (down_expected[port][i])
        if (down_expected[port][i].tag == tag) begin
          position = i;
          break;
        end
      if (position < 0) begin
        error($sformatf("port %0d sent tag %0d, which is not outstanding (stale, repeated or corrupt)",
                        port, tag));
        return;
      end
      for (int i = 0; i < position; i++) begin
        frame = down_expected[port].pop_front();
        if (!loss_allowed(1'b1, port, frame.tag))
          error($sformatf("port %0d skipped tag %0d before tag %0d", port, frame.tag, tag));
        case_lost_down[port]++;
        lost_down_words += up_record_words(frame.data.size() + 4);
      end
      frame = down_expected[port].pop_front();

      // expected bytes from the model
      to_buffer(BUF_SOURCE, frame.data, frame.data.size());
      fcs = hn_fcs(BUF_SOURCE);
      for (int i = 0; i < 4; i++) hn_buf_put(BUF_SOURCE, frame.data.size() + i, fcs[8*i +: 8]);
      hn_buf_set_len(BUF_SOURCE, frame.data.size() + 4);
      expected = new[frame.data.size() + 4];
      if (frame.one_step) begin
        entry = tod_find(sfd_time - 1000);
        if (entry >= 0) entry = egress_time(port, entry, egress_seconds, egress_nanoseconds, egress_fraction);
        if (entry < 0) begin
          error($sformatf("port %0d: no time of day recorded for the SFD at %0t", port, sfd_time));
          return;
        end
        if (egress_mux_note) egress_mux_entries.push_back(entry);
        prev_egress_seconds[port] = last_egress_seconds[port];
        prev_egress_ns[port] = last_egress_ns[port];
        last_egress_seconds[port] = egress_seconds;
        last_egress_ns[port] = egress_nanoseconds;
        result = hn_rewrite(BUF_SOURCE, BUF_REWRITE, frame.ref_seconds, frame.ref_nanoseconds,
                            egress_seconds, egress_nanoseconds, egress_fraction, egress_cal[port]);
        if (frame.expect_rewrite == REWRITE_EVENT && result != 1 && result != 3)
          error($sformatf("model did not take tag %0d on port %0d as an event message (%0d)",
                          tag, port, result));
        if (frame.expect_rewrite == REWRITE_NOT_EVENT && result != 2)
          error($sformatf("model took tag %0d on port %0d as an event message (%0d)", tag, port, result));
        begin
          int difference = int'(egress_seconds[31:0] - frame.ref_seconds);
          difference = difference < -2 ? -2 : difference > 2 ? 2 : difference;
          seconds_difference_seen[difference + 2]++;
          if (egress_nanoseconds < 16) rollover_window_seen[difference + 2]++;
        end
        if (result == 1 || result == 3) counts[port].tx_one_step++;
        if (result == 3) counts[port].tx_saturated++;
        if (result == 2) counts[port].tx_not_event++;
        if (hn_buf_len(BUF_REWRITE) != expected.size())
          error($sformatf("model rewrite of tag %0d changed the length", tag));
        for (int i = 0; i < expected.size(); i++) expected[i] = hn_buf_get(BUF_REWRITE, i);
        if (result == 1 && frame.expect_rewrite == REWRITE_EVENT && frame.data[12] != 8'h88) begin
          // UDP forms: note a checksum that the rewrite turned into 0xFFFF
          int checksum_at = -1;
          int offset = 12;
          while ({frame.data[offset], frame.data[offset + 1]} == 16'h8100 ||
                 {frame.data[offset], frame.data[offset + 1]} == 16'h88A8) offset += 4;
          if ({frame.data[offset], frame.data[offset + 1]} == 16'h0800)
            checksum_at = offset + 2 + 4 * (frame.data[offset + 2] & 8'hF) + 6;
          else if ({frame.data[offset], frame.data[offset + 1]} == 16'h86DD)
            checksum_at = offset + 2 + 40 + 6;
          if (checksum_at > 0 && {expected[checksum_at], expected[checksum_at + 1]} == 16'hFFFF &&
              {frame.data[checksum_at], frame.data[checksum_at + 1]} != 16'hFFFF)
            saw_zero_checksum++;
        end
      end else begin
        for (int i = 0; i < expected.size(); i++) expected[i] = hn_buf_get(BUF_SOURCE, i);
      end

      if (length != expected.size()) begin
        // A reset of the transmit buffer cuts the frame on the wire without
        // TX_ER, which the specification allows. The partner drops it on its
        // FCS, so the FCS must be bad.
        if ((transmit_cut_allowed[port] || allow_loss_port[port]) && length < expected.size()
            && !fcs_good(bytes)) begin
          cut_frames_down[port]++;
          return;
        end
        error($sformatf("port %0d tag %0d: %0d bytes, expected %0d", port, tag, length, expected.size()));
        return;
      end
      for (int i = 0; i < length; i++)
        if (bytes[i] != expected[i]) begin
          error($sformatf("port %0d tag %0d: byte %0d is %02x, expected %02x%s", port, tag, i,
                          bytes[i], expected[i], frame.one_step ? " (one-step)" : ""));
          return;
        end

      counts[port].tx_frames++;
      counts[port].tx_bytes += length;
      last_down_tag[port] = tag;
      last_down_sfd[port] = sfd_time;
      last_arrival = $time;
      down_latency_last = sfd_time - frame.queued_time;
      if (check_rate_down) begin
        if (down_frames[port] == 0) down_first_time[port] = sfd_time;
        else down_byte_times[port] += length + 20;
        down_last_time[port] = sfd_time;
      end
      down_frames[port]++;
    endfunction

    // INGRESS EXPECTATION
    // Called by a PHY once the frame has left it, so the history covers the SFD.
    static function automatic void resolve_ingress(tb_frame frame);
      longint entry = tod_find(frame.sfd_time);
      int unsigned fraction;
      longint offset;
      if (entry < 0) return;
      tod_value(entry, frame.stamp_seconds, frame.stamp_nanoseconds, fraction);
      if (entry + 1 < tod_count)
        tod_value(entry + 1, frame.stamp_next_seconds, frame.stamp_next_nanoseconds, fraction);
      offset = frame.sfd_time - tod_start[entry % TOD_DEPTH];
      frame.stamp_edge = (offset < 100) ? -1 : (offset > 7900) ? 1 : 0;
      frame.stamp_known = 1;
      if (ingress_leaf_note) begin
        frame.leaf_known = 1'b1;
        for (int k = 0; k < 4; k++)
          if (!ingress_leaf_time(frame.port, entry + INGRESS_FIRST_CAPTURE + k, frame.leaf_seconds[k],
                                 frame.leaf_nanoseconds[k]))
            frame.leaf_known = 1'b0;
        ingress_pin_entries.push_back(entry);
      end
    endfunction

    // UP CHECK
    // Called for every frame record the host model delivers.
    static function automatic void check_up_frame(input int port, input int no_stamp, input int unsigned seconds,
                                           input int unsigned nanoseconds);
      tb_frame frame;
      int length = hn_buf_len(BUF_HOST_RX);
      byte unsigned bytes[];
      int tag, position;
      longint unsigned expect_seconds;
      int unsigned expect_nanoseconds;
      bit matched, jumped, zero_window, zeroed;
      longint offset;

      if (port < 0 || port >= PORTS) begin
        error($sformatf("host received a frame for port %0d", port));
        return;
      end
      bytes = new[length];
      for (int i = 0; i < length; i++) bytes[i] = hn_buf_get(BUF_HOST_RX, i);
      // A record cut right after its header word keeps only the first four
      // bytes of its frame, so its tag is taken from the expected frames.
      if (port_of(bytes) != port || length < 12 || bytes[7] != 8'hA0) begin
        position = cut_after_header(port, bytes);
        if (position < 0) begin
          error($sformatf("host received a frame on port %0d that no PHY %0d sent", port, port));
          return;
        end
        tag = up_expected[port][position].tag;
      end else begin
        tag = tag_of(bytes);
      end
      position = -1;
      foreach (up_expected[port][i])
        if (up_expected[port][i].tag == tag) begin
          position = i;
          break;
        end
      if (position < 0) begin
        error($sformatf("host received tag %0d of port %0d, not outstanding (stale, repeated or bad)",
                        tag, port));
        return;
      end
      for (int i = 0; i < position; i++) begin
        frame = up_expected[port].pop_front();
        if (!loss_allowed(1'b0, port, frame.tag))
          error($sformatf("host missed tag %0d of port %0d before tag %0d", frame.tag, port, tag));
        case_lost_up_bytes[port] += frame.data.size();
        up_lost_note(frame);
      end
      frame = up_expected[port].pop_front();

      // The packer finishes a record begun before a reset of its receive
      // side with zeros, and the host drops it on its FCS check.
      if (up_cut_allowed[port] && loss_allowed(1'b0, port, tag) && !fcs_good(bytes)) begin
        bad_fcs_up[port]++;
        up_lost_note(frame);
        return;
      end

      // A port reset finishes the record in its read stage with zeros in
      // place of the words not yet handed out. Only a record tagged inside
      // the case's loss window and of exactly that form is taken, and only as
      // many as the case allows.
      if (up_zero_fill_left[port] > 0 && loss_allowed(1'b0, port, tag) && !fcs_good(bytes) &&
          zero_finished(bytes, frame.data)) begin
        up_zero_fill_left[port]--;
        bad_fcs_up[port]++;
        zero_filled_up[port]++;
        up_lost_note(frame);
        return;
      end

      if (length != frame.data.size()) begin
        error($sformatf("port %0d tag %0d reached the host with %0d bytes, sent %0d", port, tag, length,
                        frame.data.size()));
        return;
      end
      if (frame.expect_data.size() == length) begin
        for (int i = 0; i < length; i++)
          if (bytes[i] != frame.expect_data[i]) begin
            error($sformatf("port %0d tag %0d: host byte %0d is %02x, expected %02x (sent %02x)", port, tag, i,
                            bytes[i], frame.expect_data[i], frame.data[i]));
            return;
          end
      end else
        for (int i = 0; i < length; i++)
          if (bytes[i] != frame.data[i]) begin
            error($sformatf("port %0d tag %0d: host byte %0d is %02x, sent %02x", port, tag, i, bytes[i],
                            frame.data[i]));
            return;
          end

      frame.stamp_seen = no_stamp == 0;
      frame.seen_seconds = seconds;
      frame.seen_nanoseconds = nanoseconds;

      // The time of day can be cleared under an SFD that has left the pins
      // but not yet reached the stamp, which then gives zero.
      jumped = no_stamp == 0 && seconds == 0 && nanoseconds == 0 &&
               frame.sfd_time >= stamp_jump_from && frame.sfd_time < stamp_jump_to;
      // A case may name a port that has stamped nothing at or after zero
      // since a reset. An SFD whose ingress time lies before zero must then
      // be stamped zero, and may be where the capture cycle decides it.
      zero_window = frame.stamp_known && frame.sfd_time < stamp_zero_before[port];
      zeroed = no_stamp == 0 && seconds == 0 && nanoseconds == 0 && zero_window &&
               ingress_before_zero(port, frame, 1'b0);
      if (no_stamp == 0 && !jumped && !zeroed) stamp_delay_note(port, frame, seconds, nanoseconds);

      // ingress time: the cycle of the SFD edge or the one before
      if (no_stamp != 0) begin
        if (frame.stamp_required)
          error($sformatf("port %0d tag %0d, whose SFD was placed for the ingress stamp, arrived without a time stamp",
                          port, tag));
        else if (frame.sfd_time < stamp_loss_from || frame.sfd_time >= stamp_loss_to)
          error($sformatf("port %0d tag %0d arrived without a time stamp", port, tag));
      end else if (!frame.stamp_known) error($sformatf("port %0d tag %0d: SFD time not in the history", port, tag));
      else if (zeroed) stamp_zero_hits++;
      else if (zero_window && ingress_before_zero(port, frame, 1'b1))
        error($sformatf("port %0d tag %0d: ingress time %0d.%09d before zero since the reset, expected zero, cal %0d",
                        port, tag, seconds, nanoseconds, ingress_cal[port]));
      else if (frame.leaf_known) begin
        // the leaf in capture cycle 5 or 6 after the pin cycle, or 4 and 7 at a ref edge
        for (int k = 0; k < 4 && !matched; k++)
          if (k == 1 || k == 2 || (k == 0 && frame.stamp_edge == -1) || (k == 3 && frame.stamp_edge == 1)) begin
            hn_time_sub(frame.leaf_seconds[k], frame.leaf_nanoseconds[k], ingress_cal[port], expect_seconds,
                        expect_nanoseconds);
            matched = seconds == expect_seconds[31:0] && nanoseconds == expect_nanoseconds;
            if (matched && (k == 0 || k == 3)) stamp_tolerance_hits++;
          end
        if (!matched)
          error($sformatf("port %0d tag %0d: ingress time %0d.%09d, ingress leaf less %0d ns %0d.%09d six cycles after the pin cycle and %0d.%09d five, cal %0d",
                          port, tag, seconds, nanoseconds, INGRESS_LATENCY_NS, frame.leaf_seconds[2][31:0],
                          frame.leaf_nanoseconds[2], frame.leaf_seconds[1][31:0], frame.leaf_nanoseconds[1],
                          ingress_cal[port]));
        else begin
          ingress_leaf_checked++;
          // The same stamp against the counter at the pins, as without a
          // rate: off by 1 ns where the rate of the leaf's lag carried, or
          // further where a command reached the counter after the pin cycle.
          offset = signed_ns(seconds, nanoseconds) + ingress_cal[port] -
                   signed_ns(frame.stamp_seconds[31:0], frame.stamp_nanoseconds);
          if (frame.stamp_edge == 0 && offset != 0 && offset != -8) begin
            if (offset >= -9 && offset <= 1) ingress_counter_differs++;
            else ingress_command_differs++;
          end
        end
      end else begin
        hn_time_sub(frame.stamp_seconds, frame.stamp_nanoseconds, ingress_cal[port],
                    expect_seconds, expect_nanoseconds);
        matched = (seconds == expect_seconds[31:0] && nanoseconds == expect_nanoseconds);
        hn_time_sub(frame.stamp_seconds, frame.stamp_nanoseconds, ingress_cal[port] + 8,
                    expect_seconds, expect_nanoseconds);
        matched |= (seconds == expect_seconds[31:0] && nanoseconds == expect_nanoseconds);
        // An SFD edge within 100 ps of a ref edge may fall on either side of it
        // once the clock models add their delays, so one more cycle is accepted there.
        if (!matched && frame.stamp_edge == -1) begin
          hn_time_sub(frame.stamp_seconds, frame.stamp_nanoseconds, ingress_cal[port] + 16,
                      expect_seconds, expect_nanoseconds);
          matched = (seconds == expect_seconds[31:0] && nanoseconds == expect_nanoseconds);
          if (matched) stamp_tolerance_hits++;
        end
        if (!matched && frame.stamp_edge == 1) begin
          hn_time_sub(frame.stamp_next_seconds, frame.stamp_next_nanoseconds, ingress_cal[port],
                      expect_seconds, expect_nanoseconds);
          matched = (seconds == expect_seconds[31:0] && nanoseconds == expect_nanoseconds);
          if (matched) stamp_tolerance_hits++;
        end
        if (!matched && jumped) begin
          matched = 1'b1;
          stamp_jump_hits++;
        end
        if (!matched)
          error($sformatf("port %0d tag %0d: ingress time %0d.%09d, time of day at the SFD %0d.%09d, cal %0d",
                          port, tag, seconds, nanoseconds, frame.stamp_seconds[31:0],
                          frame.stamp_nanoseconds, ingress_cal[port]));
        // At a pin time of zero the 8 ns earlier that the rule allows wraps
        // the seconds, so after a restart the seconds must also stay zero.
        else if (frame.sfd_time >= stamp_restart_from && seconds != 0)
          error($sformatf("port %0d tag %0d: ingress time %0d.%09d, not in the first second after the restart",
                          port, tag, seconds, nanoseconds));
      end
      up_latency_last = longint'($time) - frame.end_time;
      last_arrival = $time;
      up_frames[port]++;
    endfunction

    // The time less the calibration lies below zero. Seconds that hn_time_sub
    // borrowed below zero have wrapped in 48 bits.
    static function automatic bit before_zero(input longint unsigned seconds, input int unsigned nanoseconds,
                                              input int cal);
      longint whole = seconds[47] ? longint'(seconds) - (64'sd1 <<< 48) : longint'(seconds);
      return whole * 1_000_000_000 + longint'(nanoseconds) - longint'(cal) < 0;
    endfunction

    // before zero at the pins and, where the leaf is known, in capture cycle 5 or 6, or in both
    static function automatic bit ingress_before_zero(input int port, tb_frame frame, input bit both);
      bit fifth, sixth;
      if (!before_zero(frame.stamp_seconds, frame.stamp_nanoseconds, ingress_cal[port])) return 1'b0;
      if (!frame.leaf_known) return 1'b1;
      fifth = before_zero(frame.leaf_seconds[1], frame.leaf_nanoseconds[1], ingress_cal[port]);
      sixth = before_zero(frame.leaf_seconds[2], frame.leaf_nanoseconds[2], ingress_cal[port]);
      return both ? fifth && sixth : fifth || sixth;
    endfunction

    // LOST UP FRAMES
    static function automatic int up_record_words(input int length);
      return (12 + length + 15) / 16;
    endfunction

    static function automatic void up_lost_note(tb_frame frame);
      case_lost_up[frame.port]++;
      lost_up_words += up_record_words(frame.data.size());
      lost_up_frames[frame.port].push_back(frame);
    endfunction

    static function automatic bit zero_from(const ref byte unsigned bytes[], input int first);
      for (int i = first; i < bytes.size(); i++) if (bytes[i] != 8'h00) return 1'b0;
      return 1'b1;
    endfunction

    // The sent length, the sent bytes up to a record word boundary after the
    // header word, and zeros from there on. Frame byte i lies in record word
    // (12 + i) / 16.
    static function automatic bit zero_finished(const ref byte unsigned bytes[], const ref byte unsigned sent[]);
      int first_difference, boundary;
      if (bytes.size() != sent.size()) return 1'b0;
      first_difference = bytes.size();
      for (int i = 0; i < bytes.size(); i++)
        if (bytes[i] != sent[i]) begin
          first_difference = i;
          break;
        end
      if (first_difference < 4) return 1'b0;
      boundary = (first_difference + 12) / 16 * 16 - 12;
      for (int i = boundary; i < bytes.size(); i++) if (bytes[i] != 8'h00) return 1'b0;
      return 1'b1;
    endfunction

    // The first expected frame of the port that a record cut after its
    // header word can stand for: same length and first four bytes, zeros
    // after them, a bad FCS, and tagged inside a loss window.
    static function automatic int cut_after_header(input int port, const ref byte unsigned bytes[]);
      if (!up_cut_allowed[port] && up_zero_fill_left[port] == 0) return -1;
      if (bytes.size() < 12 || fcs_good(bytes)) return -1;
      for (int i = 4; i < bytes.size(); i++) if (bytes[i] != 8'h00) return -1;
      foreach (up_expected[port][i]) begin
        tb_frame frame = up_expected[port][i];
        bit same = frame.data.size() == bytes.size() && loss_allowed(1'b0, port, frame.tag);
        for (int b = 0; b < 4 && same; b++) same = frame.data[b] == bytes[b];
        if (same) return i;
      end
      return -1;
    endfunction

    static function automatic bit fcs_good(const ref byte unsigned bytes[]);
      int unsigned fcs;
      if (bytes.size() < 8) return 1'b0;
      fcs = fcs_of(bytes, bytes.size() - 4);
      for (int i = 0; i < 4; i++) if (bytes[bytes.size() - 4 + i] != fcs[8*i +: 8]) return 1'b0;
      return 1'b1;
    endfunction

    static function automatic void loss_notes_clear();
      lost_up_words = 0;
      for (int p = 0; p < PORTS; p++) begin
        cut_frames_down[p] = 0;
        bad_fcs_up[p] = 0;
        zero_filled_up[p] = 0;
        lost_up_frames[p].delete();
      end
    endfunction

    // PIN-TO-STAMP DELAY
    static function automatic void stamp_delay_clear(input int bank);
      for (int p = 0; p < PORTS; p++) begin
        stamp_delay_min[bank][p] = 64'sh7FFF_FFFF_FFFF_FFFF;
        stamp_delay_max[bank][p] = -64'sh7FFF_FFFF_FFFF_FFFF;
        stamp_delay_count[bank][p] = 0;
      end
    endfunction

    // Only SFDs clear of a ref edge count, so the figure holds no edge effect of the models.
    static function automatic void stamp_delay_note(input int port, tb_frame frame, input int unsigned seconds,
                                             input int unsigned nanoseconds);
      longint delay;
      if (!frame.stamp_known || frame.stamp_edge != 0) return;
      delay = signed_ns(frame.stamp_seconds[31:0], frame.stamp_nanoseconds) - ingress_cal[port]
              - signed_ns(seconds, nanoseconds);
      if (delay < stamp_delay_min[stamp_bank[port]][port]) stamp_delay_min[stamp_bank[port]][port] = delay;
      if (delay > stamp_delay_max[stamp_bank[port]][port]) stamp_delay_max[stamp_bank[port]][port] = delay;
      stamp_delay_count[stamp_bank[port]][port]++;
    endfunction

    // QUEUE STATE
    static function automatic int frames_outstanding();
      int total = 0;
      for (int p = 0; p < PORTS; p++)
        total += phy_queue[p].size() + up_expected[p].size() + down_expected[p].size() + int'(phy_busy[p]);
      return total;
    endfunction

  endclass

endpackage
