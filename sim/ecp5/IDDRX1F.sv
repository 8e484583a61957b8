// Behavioural ECP5 DDR input register for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0 = 1'b0,
  output logic Q1 = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  logic rise = 1'b0;
  logic fall = 1'b0;

  // Q0 and Q1 leave together on the rising edge after the falling one.
  always @(posedge SCLK or posedge RST)
    if (RST) {rise, Q0, Q1} <= '0;
    else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
