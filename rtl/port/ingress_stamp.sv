// Reference-side half of the ingress time stamp round trip for one port.
module ingress_stamp
  import hn_pkg::*;
#(
  // Six cycles of 8 ns from the pin sample of the first SFD nibble to the
  // capture (three receive edges to sfd_toggle, two synchronizer flops and
  // the capture edge), less the TOD_TREE_DEPTH cycles by which the captured
  // time of day is already old. A slow synchronizer adds a cycle, so the
  // stamp is the time of day at the pin edge or 8 ns earlier.
  parameter int FIXED_LATENCY = 8 * (6 - TOD_TREE_DEPTH)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tod_rst,        // the time of day's own reset, a local copy

  input  logic        sfd_toggle,
  input  logic        tod_restarted,  // no load or step since the time of day's reset
  input  logic [31:0] tod_seconds,    // the header carries seconds[31:0] only
  input  logic [29:0] tod_nanoseconds,
  input  logic        tod_high_zero,  // tod_seconds[31:3] all zeros, registered with the copy
  input  logic        tod_high_ones,  // tod_seconds[31:3] all ones
  input  logic [31:0] ingress_cal,    // signed

  output logic        stamp_toggle,
  output logic [63:0] stamp_time
);

  // LOCAL RESET
  logic rst_local;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam logic [33:0] SECOND   = 34'(NS_PER_SECOND);
  localparam logic [63:0] NO_STAMP = {32'd0, 32'hFFFF_FFFF};

  // CROSSINGS
  // sfd_toggle          rx -> ref  toggle, two flops, routed delay below one
  //                                ref period less setup to keep the 8 ns window
  // stamp_toggle        ref -> rx  toggle, two flops in rx_mac
  // stamp_time[63:0]    ref -> rx  bundled with stamp_toggle, routed delay
  //                                below two rx periods less setup

  // OFFSET NORMALIZATION
  // The signed calibration may exceed a second either way, so the total
  // offset is split into whole seconds and nanoseconds below 10^9 by
  // repeated steps of a second. The split is redone every few cycles and
  // published only when complete, so a stamp never sees half of an update.
  logic [33:0] work_ns;               // signed
  logic [2:0]  work_seconds;          // signed, -3 to +2
  logic [29:0] offset_ns;
  logic [2:0]  offset_seconds;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      work_ns        <= 34'(FIXED_LATENCY);
      work_seconds   <= '0;
      offset_ns      <= 30'(FIXED_LATENCY);
      offset_seconds <= '0;
    end else if (work_ns[33]) begin
      work_ns      <= work_ns + SECOND;
      work_seconds <= work_seconds - 3'd1;
    end else if (work_ns >= SECOND) begin
      work_ns      <= work_ns - SECOND;
      work_seconds <= work_seconds + 3'd1;
    end else begin
      offset_ns      <= work_ns[29:0];
      offset_seconds <= work_seconds;
      work_ns        <= 34'(FIXED_LATENCY) + {{2{ingress_cal[31]}}, ingress_cal};
      work_seconds   <= '0;
    end

  // SFD EVENT
  // A request left open across a reset of this side has lost its time, so
  // for three cycles after reset the level is only adopted, and a level that
  // differs from stamp_toggle is answered with the no-stamp marker.
  logic       sfd_level, sfd_last, sfd_event;
  logic [1:0] settle;
  logic       stale;

  sync_bit sfd_sync (.clk, .rst(rst_local), .d(sfd_toggle), .q(sfd_level));

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      sfd_last <= 1'b0;
      settle   <= 2'd3;
    end else begin
      sfd_last <= sfd_level;
      if (settle != 0) settle <= settle - 2'd1;
    end

  assign sfd_event = sfd_level != sfd_last && settle == 0;
  assign stale     = settle == 2'd1 && sfd_level != stamp_toggle;

  // CAPTURE AND SUBTRACT
  logic        captured;
  logic        captured_level;
  logic [30:0] difference_ns;       // two's complement, negative means borrow
  logic [31:0] difference_seconds;
  logic        seconds_zero;        // difference_seconds == 0

  // The seconds' compare with the offset takes its high 29 bits from flags
  // registered beside the time-of-day copy: as a 32-bit compare it was six
  // LUTs from the copy to seconds_zero (8.09 ns, clk_ref, grade 7, run 114
  // seed 2). The flags equal the compare of the copy (checked below).

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      captured           <= 1'b0;
      captured_level     <= 1'b0;
      difference_ns      <= '0;
      difference_seconds <= '0;
      seconds_zero       <= 1'b1;
    end else begin
      captured <= sfd_event;
      if (sfd_event) begin
        captured_level     <= sfd_level;
        difference_ns      <= {1'b0, tod_nanoseconds} - {1'b0, offset_ns};
        difference_seconds <= tod_seconds - {{29{offset_seconds[2]}}, offset_seconds};
        seconds_zero       <= (offset_seconds[2] ? tod_high_ones : tod_high_zero)
                              && tod_seconds[2:0] == offset_seconds;
      end
    end

  // BORROW AND RETURN
  // The time of day restarts from zero with this side's reset and with its
  // own reset alone (RESET bit 9), and an SFD taken before it has passed
  // the offset would be stamped before zero, with its seconds wrapped.
  // While the time runs from that restart, with no load or step since, and
  // until the first stamp at or after zero, such a frame gets zero, the
  // counter's time at its pin. Every other stamp wraps as the counter does.
  // The leaf's restart flag changes with the time it goes with, so fresh
  // clears in the cycle in which the first time after a load or step is
  // captured, and a time of 2^31 s or more, whose seconds read as negative
  // here, is never taken for one before zero. The counter is
  // held at zero while its reset is asserted, longer than the tree's depth,
  // so no stamp after the set of fresh sees a time from before the restart.
  // The counter's own reset sets fresh on the clock: as an asynchronous set
  // of its own, the flop found no slice with a matching reset near its
  // logic and was placed 50 to 73 tiles away (run 29).
  logic [30:0] wrapped_ns;
  logic        fresh, before_zero;

  assign wrapped_ns  = difference_ns + 31'(NS_PER_SECOND);
  // The zero test of the seconds is registered beside the difference: as a
  // 32-bit reduction behind it, synthesis built a chain of six LUTs ahead
  // of fresh's enable (clk_ref, run 78 seed 1).
  assign before_zero = difference_ns[30] ? seconds_zero || difference_seconds[31]
                                         : difference_seconds[31];

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)                     fresh <= 1'b1;
    else if (tod_rst)                  fresh <= 1'b1;
    else if (!tod_restarted)           fresh <= 1'b0;
    else if (captured && !before_zero) fresh <= 1'b0;

  // RESULT
  // Both candidates and the choice between them are registered a cycle
  // ahead of the output, which then only selects. The borrow add, the
  // seconds less one and the zero decision in front of the output mux were
  // a clk_ref limit at full size (9.23 ns in run 22). The stamp's value does
  // not change; the round trip takes one reference cycle more.
  logic        result_valid, result_level, result_zero, result_borrow;
  logic [31:0] result_seconds, result_seconds_less;
  logic [30:0] result_ns, result_wrapped;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      result_valid        <= 1'b0;
      result_level        <= 1'b0;
      result_zero         <= 1'b0;
      result_borrow       <= 1'b0;
      result_seconds      <= '0;
      result_seconds_less <= '0;
      result_ns           <= '0;
      result_wrapped      <= '0;
    end else begin
      result_valid <= captured;
      if (captured) begin
        result_level        <= captured_level;
        result_zero         <= fresh && before_zero;
        result_borrow       <= difference_ns[30];
        result_seconds      <= difference_seconds;
        result_seconds_less <= difference_seconds - 32'd1;
        result_ns           <= difference_ns;
        result_wrapped      <= wrapped_ns;
      end
    end

  // stamp_toggle returns the level that was answered and changes in the
  // same edge as stamp_time, which the receive side samples as bundled data.
  // Nanoseconds with bit 31 set mark an answer without a time. The reset
  // value carries the mark too, because clearing stamp_toggle can itself
  // look like an answer to the receive side.
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      stamp_toggle <= 1'b0;
      stamp_time   <= NO_STAMP;
    end else if (stale) begin
      stamp_toggle <= sfd_level;
      stamp_time   <= NO_STAMP;
    end else if (result_valid) begin
      stamp_toggle <= result_level;
      if (result_zero) begin
        stamp_time <= '0;
      end else if (result_borrow) begin
        stamp_time[63:32] <= result_seconds_less;
        stamp_time[31:0]  <= {1'b0, result_wrapped};
      end else begin
        stamp_time[63:32] <= result_seconds;
        stamp_time[31:0]  <= {1'b0, result_ns};
      end
    end

`ifndef SYNTHESIS
  // CHECKS (simulation only)
  always @(posedge clk)
    if (captured && seconds_zero != (difference_seconds == '0))
      $error("ingress_stamp: registered seconds zero test differs from the difference");
`endif

`ifndef SYNTHESIS
  // The copy and its flags have no reset, so they are compared from the
  // second clock on, once both have been loaded from the same input.
  /* verilator lint_off PROCASSINIT */
  logic tod_loaded = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    if (tod_loaded
        && (tod_high_zero !== (tod_seconds[31:3] == '0) || tod_high_ones !== (&tod_seconds[31:3])))
      $error("ingress_stamp: the seconds' high flags differ from the time of day");
    tod_loaded <= 1'b1;
  end
`endif

endmodule
