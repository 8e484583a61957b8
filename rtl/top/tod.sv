// Time-of-day counter with rate adjust, load, step and pulse per second.
module tod (
  input  logic        clk,                 // ref, 125 MHz
  input  logic        rst,

  input  logic [31:0] rate,                // signed, 2^-32 ns added every cycle
  input  logic        load,                // pulse, load and step at least 8 cycles apart
  input  logic [47:0] load_seconds,
  input  logic [29:0] load_nanoseconds,    // below 10^9
  input  logic        step,                // pulse
  input  logic [31:0] step_nanoseconds,    // signed

  output logic [47:0] seconds,
  output logic [29:0] nanoseconds,
  output logic [31:0] fraction,
  output logic        restarted,           // no load or step since reset, with the outputs
  output logic        pps
);

  localparam logic [30:0] SECOND   = 31'd1_000_000_000;
  localparam logic [29:0] PPS_HIGH = 30'd100_000_000;

  // The counter itself only counts up from zero. A load or a step goes into
  // an offset that the output pipeline adds, so neither has to pass through
  // the counter's own carry logic.

  // COUNTER
  // Two carries reach the counter one cycle late: the fraction carry into
  // the nanoseconds and the rollover into the seconds. The output pipeline
  // adds both back, so no output is ever behind.
  logic [47:0] base_seconds;
  logic [29:0] base_nanoseconds;
  logic [31:0] base_fraction;
  logic        carry_pending;
  logic        second_pending;

  logic [32:0] fraction_sum;
  logic [1:0]  increment_select;           // 0, 1, 2 for 7, 8, 9 ns
  logic [3:0]  increment;
  logic [29:0] plus;
  logic [29:0] next_nanoseconds;
  logic        next_wrap;

  // The rollover is decided a cycle ahead: near[i] holds base_nanoseconds
  // >= SECOND - (7 + i), from compares of the present count against
  // constants, so that no carry chain drives the select of the count. A
  // rollover leaves at most 8 and SECOND is a multiple of 16, so the
  // wrapped count is the low four bits of the plain sum.
  logic [2:0] near;
  logic [2:0] near_next;
  logic [2:0] reach [3];                  // reach[i][j]: rollover of increment i after increment j

  always_comb begin
    fraction_sum     = {1'b0, base_fraction} + {1'b0, rate};
    increment_select = 2'({1'b0, !rate[31]} + {1'b0, carry_pending});
    increment        = 4'd7 + 4'(increment_select);
    plus             = base_nanoseconds + 30'(increment);
    next_wrap        = near[increment_select];
    next_nanoseconds = next_wrap ? {26'd0, plus[3:0]} : plus;

    // After a rollover the count is far below every threshold.
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++)
        reach[i][j] = {1'b0, base_nanoseconds} >= SECOND - 31'(14 + i + j);
      near_next[i] = !next_wrap && reach[i][increment_select];
    end
  end

  // Reset and load clear the counter through the flip-flops' synchronous
  // reset, which keeps the load off the counter's data inputs.
  logic reset_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_held <= 1'b1;
    else     reset_held <= 1'b0;

  always_ff @(posedge clk)
    if (reset_held || load) begin
      base_seconds     <= '0;
      base_nanoseconds <= '0;
      base_fraction    <= '0;
      carry_pending    <= 1'b0;
      second_pending   <= 1'b0;
      near             <= '0;
    end else begin
      base_fraction    <= fraction_sum[31:0];
      carry_pending    <= fraction_sum[32];
      base_nanoseconds <= next_nanoseconds;
      second_pending   <= next_wrap;
      base_seconds     <= base_seconds + 48'(second_pending);
      near             <= near_next;
    end

`ifdef FORMAL
  // The flags and the count against the count's plain sum
  logic [30:0] reference_sum;
  logic        reference_wrap;
  logic [30:0] reference_wrapped;

  always_comb begin
    reference_sum     = {1'b0, base_nanoseconds} + 31'(increment);
    reference_wrap    = reference_sum >= SECOND;
    reference_wrapped = reference_sum - SECOND;
  end

  always @(posedge clk)
    if (!reset_held) begin
      assert ({1'b0, base_nanoseconds} < SECOND);
      for (int i = 0; i < 3; i++)
        assert (near[i] == ({1'b0, base_nanoseconds} >= SECOND - 31'(7 + i)));
      assert (next_wrap == reference_wrap);
      assert (next_nanoseconds == (reference_wrap ? reference_wrapped[29:0] : reference_sum[29:0]));
    end
`endif

  // OFFSET
  // A step is normalized over four cycles and then replaces the offset in
  // one, so the outputs jump by exactly the step.
  // The step is added to both the load value and the offset, and the load
  // selects between the two sums: with the select in front of the sum, the
  // load's route from the register bus crossing ran on through the 33-bit
  // carry chain (8.02 to 8.19 ns at grade 7, runs 82, 91 and 94). Both sums
  // keep their own carry chains, since the select sits on their outputs.
  logic [47:0] offset_seconds;
  logic [29:0] offset_nanoseconds;
  logic [47:0] work_seconds;
  logic [32:0] work_nanoseconds;          // signed
  logic [2:0]  step_count;
  logic        offset_restarted;
  (* keep *) logic [32:0] load_step_sum, offset_step_sum;

  assign load_step_sum   = {3'd0, load_nanoseconds} + {step_nanoseconds[31], step_nanoseconds};
  assign offset_step_sum = {3'd0, offset_nanoseconds} + {step_nanoseconds[31], step_nanoseconds};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offset_seconds     <= '0;
      offset_nanoseconds <= '0;
      work_seconds       <= '0;
      work_nanoseconds   <= '0;
      step_count         <= '0;
      offset_restarted   <= 1'b1;
    end else begin
      if (step) begin
        work_seconds     <= load ? load_seconds : offset_seconds;
        work_nanoseconds <= load ? load_step_sum : offset_step_sum;
        step_count       <= 3'd4;
      end else if (step_count != '0) begin
        step_count <= step_count - 1'b1;
        if (work_nanoseconds[32]) begin
          work_nanoseconds <= work_nanoseconds + 33'(SECOND);
          work_seconds     <= work_seconds - 1'b1;
        end else if (work_nanoseconds >= 33'(SECOND)) begin
          work_nanoseconds <= work_nanoseconds - 33'(SECOND);
          work_seconds     <= work_seconds + 1'b1;
        end
      end

      if (load) begin
        offset_seconds     <= load_seconds;
        offset_nanoseconds <= load_nanoseconds;
        offset_restarted   <= 1'b0;
        if (!step) step_count <= '0;
      end else if (step_count == 3'd1) begin
        offset_seconds     <= work_seconds;
        offset_nanoseconds <= work_nanoseconds[29:0];
        offset_restarted   <= 1'b0;
      end
    end

  // OUTPUT PIPELINE
  // Three registers from the counter to the outputs, and one more to pps.
  logic [30:0] sum_nanoseconds;
  logic [47:0] sum_seconds, wrap_seconds;
  logic [31:0] sum_fraction, wrap_fraction;
  logic [30:0] wrap_difference;           // signed
  logic [29:0] wrap_nanoseconds;
  logic        sum_pending;
  logic [1:0]  wrap_carry;
  logic        sum_restarted, wrap_restarted;

  assign wrap_difference = sum_nanoseconds - SECOND;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sum_nanoseconds  <= '0;
      sum_seconds      <= '0;
      sum_fraction     <= '0;
      sum_pending      <= 1'b0;
      wrap_nanoseconds <= '0;
      wrap_seconds     <= '0;
      wrap_fraction    <= '0;
      wrap_carry       <= '0;
      seconds          <= '0;
      nanoseconds      <= '0;
      fraction         <= '0;
      sum_restarted    <= 1'b1;
      wrap_restarted   <= 1'b1;
      restarted        <= 1'b1;
      pps              <= 1'b0;
    end else begin
      sum_nanoseconds  <= {1'b0, base_nanoseconds} + {1'b0, offset_nanoseconds} + 31'(carry_pending);
      sum_seconds      <= base_seconds + offset_seconds;
      sum_fraction     <= base_fraction;
      sum_pending      <= second_pending;
      sum_restarted    <= offset_restarted;

      wrap_carry       <= {1'b0, !wrap_difference[30]} + {1'b0, sum_pending};
      wrap_nanoseconds <= wrap_difference[30] ? sum_nanoseconds[29:0] : wrap_difference[29:0];
      wrap_seconds     <= sum_seconds;
      wrap_fraction    <= sum_fraction;
      wrap_restarted   <= sum_restarted;

      seconds          <= wrap_seconds + 48'(wrap_carry);
      nanoseconds      <= wrap_nanoseconds;
      fraction         <= wrap_fraction;
      restarted        <= wrap_restarted;

      pps              <= nanoseconds < PPS_HIGH;
    end

endmodule
