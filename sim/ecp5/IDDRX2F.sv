// Behavioural ECP5 4:1 input gearing for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0 = 1'b0,
  output logic Q1 = 1'b0,
  output logic Q2 = 1'b0,
  output logic Q3 = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  // EDGE SAMPLING
  // slot counts ECLK edges from the release of RST. Slot 0 is the first
  // rising edge, which is also the first rising SCLK edge out of CLKDIVF, so
  // RST must be released while ECLK is stopped.
  logic [1:0] slot      = 2'd3;
  logic [7:0] history   = '0;      // newest bit in [7]
  logic [1:0] slip      = 2'd0;
  logic [3:0] word_edge = '0;
  logic [8:0] window;

  assign window = {D, history};

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      slot      <= 2'd3;
      history   <= '0;
      word_edge <= '0;
    end else begin
      slot    <= slot + 2'd1;
      history <= {D, history[7:1]};
      if (slot == 2'd2) word_edge <= window[5 - slip +: 4];
    end

  // Each ALIGNWD pulse moves the word boundary one bit later.
  always @(posedge SCLK or posedge RST)
    if (RST)          slip <= 2'd0;
    else if (ALIGNWD) slip <= slip + 2'd1;

  // WORD OUTPUT
  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= word_edge;

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
