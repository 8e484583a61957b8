// Behavioural ECP5 DDR output register for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  logic held = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q    <= 1'b0;
      held <= 1'b0;
    end else if (SCLK) begin
      Q    <= D0;
      held <= D1;
    end else
      Q <= held;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
