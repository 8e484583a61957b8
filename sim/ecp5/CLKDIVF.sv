// Behavioural ECP5 edge clock divider for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  initial
    if (DIV != "2.0") $fatal(1, "CLKDIVF model: only DIV \"2.0\" is modelled");

  // The first rising input edge after RST makes the first rising output edge.
  // ALIGNWD holds the output for one input cycle to slip the word.
  always @(posedge CLKI or posedge RST)
    if (RST)          CDIVX <= 1'b0;
    else if (ALIGNWD) CDIVX <= CDIVX;
    else              CDIVX <= ~CDIVX;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
