// Time of day through one branch and one leaf copy, for out-of-context timing.
module tod_path (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] rate,
  input  logic        load,
  input  logic [47:0] load_seconds,
  input  logic [29:0] load_nanoseconds,
  input  logic        step,
  input  logic [31:0] step_nanoseconds,

  output logic [77:0] leaf,
  output logic        pps
);

  logic [47:0] seconds;
  logic [29:0] nanoseconds;
  logic [31:0] fraction;
  logic [77:0] branch;

  tod u_tod (
    .clk, .rst, .rate, .load, .load_seconds, .load_nanoseconds, .step, .step_nanoseconds,
    .seconds, .nanoseconds, .fraction, .restarted(), .pps
  );

  tod_copy u_tod_branch (.clk, .d({seconds[31:0], nanoseconds, fraction[31:16]}), .q(branch));
  tod_copy u_tod_leaf (.clk, .d(branch), .q(leaf));

  // seconds[47:32] and fraction[15:0] stay at the root
  logic unused;
  assign unused = ^{seconds[47:32], fraction[15:0]};

endmodule
