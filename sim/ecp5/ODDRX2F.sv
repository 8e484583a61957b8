// Behavioural ECP5 4:1 output gearing for simulation.
// Lint waivers: a timed model with power-up values and unused vendor pins.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q = 1'b0
);

  timeunit 1ps;
  timeprecision 1ps;

  // WORD CAPTURE
  logic [3:0] word_sclk = '0;

  always @(posedge SCLK or posedge RST)
    if (RST) word_sclk <= '0;
    else     word_sclk <= {D3, D2, D1, D0};

  // EDGE OUTPUT
  // The word moves to the edge domain on the rising ECLK edge halfway
  // through the SCLK cycle, where neither clock is changing it, and leaves
  // from the next SCLK edge on, D0 first. That needs ECLK and the divider
  // started together, as for IDDRX2F.
  logic       phase     = 1'b1;
  logic [3:0] word_edge = '0;
  logic [3:0] word_out  = '0;

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      phase     <= 1'b1;
      word_edge <= '0;
      word_out  <= '0;
      Q         <= 1'b0;
    end else if (ECLK) begin
      phase <= ~phase;
      if (phase) begin
        word_out <= word_edge;
        Q        <= word_edge[0];
      end else begin
        word_edge <= word_sclk;
        Q         <= word_out[2];
      end
    end else
      Q <= phase ? word_out[3] : word_out[1];

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
