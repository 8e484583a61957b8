// Behavioural ECP5 edge clock gate for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  timeunit 1ps;
  timeprecision 1ps;

  // STOP is taken on falling edges, so the output stops and restarts low
  // and never gives a short pulse.
  logic [1:0] stop_sync = 2'b00;

  always @(negedge ECLKI) stop_sync <= {stop_sync[0], STOP};

  assign ECLKO = ECLKI & ~stop_sync[1];

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
