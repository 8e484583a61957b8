// ECP5 fixed input delay for simulation of the synthesized netlist, without its delay.
// Lint waivers: unused vendor parameters.
/* verilator lint_off UNUSEDPARAM */
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  // The taps match the path of RXC through its global buffer, which the
  // simulation models do not have, so the delay is left out as in the RTL
  // build. With it the data of ports 6 and 7 would change after their RXC
  // edges.
  assign Z = A;

endmodule
/* verilator lint_on UNUSEDPARAM */
