// The time-of-day counter beside its form in release 1.0, with the same inputs, from a reset in the first cycle.
module tod_release_miter (
  input logic        clk,
  input logic        rst,
  input logic [31:0] rate,
  input logic        load,
  input logic [47:0] load_seconds,
  input logic [29:0] load_nanoseconds,
  input logic        step,
  input logic [31:0] step_nanoseconds
);

  logic first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @(*) if (first) assume (rst);

  logic [47:0] release_seconds, current_seconds;
  logic [29:0] release_nanoseconds, current_nanoseconds;
  logic [31:0] release_fraction, current_fraction;
  logic        release_pps, current_pps;

  tod_release u_release (
    .clk, .rst, .rate, .load, .load_seconds, .load_nanoseconds, .step, .step_nanoseconds,
    .seconds(release_seconds), .nanoseconds(release_nanoseconds), .fraction(release_fraction),
    .pps(release_pps)
  );

  tod u_current (
    .clk, .rst, .rate, .load, .load_seconds, .load_nanoseconds, .step, .step_nanoseconds,
    .seconds(current_seconds), .nanoseconds(current_nanoseconds), .fraction(current_fraction),
    .restarted(), .pps(current_pps)
  );

  // STATE OF BOTH COUNTERS
  // Driven by connect in the script after flattening, because read_verilog
  // takes no hierarchical names. The induction needs them: two counters
  // whose count and offset differ by opposite amounts show equal outputs
  // until the next rollover.
  logic [47:0] release_base_seconds, current_base_seconds;
  logic [29:0] release_base_nanoseconds, current_base_nanoseconds;
  logic [31:0] release_base_fraction, current_base_fraction;
  logic        release_carry_pending, current_carry_pending;
  logic        release_second_pending, current_second_pending;
  logic        release_reset_held, current_reset_held;
  logic [47:0] release_offset_seconds, current_offset_seconds;
  logic [29:0] release_offset_nanoseconds, current_offset_nanoseconds;
  logic [47:0] release_work_seconds, current_work_seconds;
  logic [32:0] release_work_nanoseconds, current_work_nanoseconds;
  logic [2:0]  release_step_count, current_step_count;

  always @(posedge clk)
    if (!first) begin
      assert (current_seconds == release_seconds);
      assert (current_nanoseconds == release_nanoseconds);
      assert (current_fraction == release_fraction);
      assert (current_pps == release_pps);

      assert (current_reset_held == release_reset_held);
      assert (current_base_seconds == release_base_seconds);
      assert (current_base_nanoseconds == release_base_nanoseconds);
      assert (current_base_fraction == release_base_fraction);
      assert (current_carry_pending == release_carry_pending);
      assert (current_second_pending == release_second_pending);
      assert (current_offset_seconds == release_offset_seconds);
      assert (current_offset_nanoseconds == release_offset_nanoseconds);
      assert (current_work_seconds == release_work_seconds);
      assert (current_work_nanoseconds == release_work_nanoseconds);
      assert (current_step_count == release_step_count);
    end

endmodule
