// Behavioural ECP5 input delay line for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,   // 0 adds delay, 1 removes it
  output logic Z = 1'b0,
  output logic CFLAG
);

  timeunit 1ps;
  timeprecision 1ps;

  int tap = DEL_VALUE;

  initial
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF model: only USER_DEFINED is modelled");

  // TAP CONTROL
  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)                  tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127) tap <= tap + 1;
    else if (DIRECTION && tap > 0)    tap <= tap - 1;

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  // The delay is split into four stages so that no stage holds more than one
  // pending edge, because Verilator keeps only the last delayed assignment to
  // a variable. Pulses down to a quarter of the delay pass.
  logic [2:0] stage = '0;

  always @(A)        stage[0] <= #(tap * 25 / 4) A;
  always @(stage[0]) stage[1] <= #(tap * 25 / 4) stage[0];
  always @(stage[1]) stage[2] <= #(tap * 25 / 4) stage[1];
  always @(stage[2]) Z        <= #(tap * 25 - 3 * (tap * 25 / 4)) stage[2];

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
