// The time-of-day counter from a reset in the first cycle, with every other input free.
module tod_start (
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

  tod u_tod (
    .clk, .rst, .rate, .load, .load_seconds, .load_nanoseconds, .step, .step_nanoseconds,
    .seconds(), .nanoseconds(), .fraction(), .restarted(), .pps()
  );

endmodule
