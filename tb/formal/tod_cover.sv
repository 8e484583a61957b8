// The time-of-day counter from a reset in the first cycle, with covers of the traces that the proof relies on.
module tod_cover (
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

  logic [47:0] seconds;
  logic [29:0] nanoseconds;
  logic [31:0] fraction;
  logic        pps;

  tod u_tod (
    .clk, .rst, .rate, .load, .load_seconds, .load_nanoseconds, .step, .step_nanoseconds,
    .seconds, .nanoseconds, .fraction, .restarted(), .pps
  );

  // COUNTING AFTER RESET
  // With no load or step since the reset, the output is the bare count, so
  // 42 and 54 ns are six steps of 7 and of 9 ns. Reaching them shows that
  // the reset assumption leaves the counter free to run.
  logic touched;              // load or step since the reset

  always @(posedge clk)
    if (rst)               touched <= 1'b0;
    else if (load || step) touched <= 1'b1;

  always @(posedge clk) begin
    cover (!rst && !touched && nanoseconds == 30'd42);
    cover (!rst && !touched && nanoseconds == 30'd54);
    cover (!rst && !touched && nanoseconds == 30'd48 && fraction != '0);
    cover (!rst && touched && nanoseconds == 30'd16);
    cover (!rst && !touched && pps && nanoseconds != '0);
  end

endmodule
