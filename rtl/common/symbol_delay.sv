// Fixed delay of DELAY clocks in distributed RAM, equal at its output to a
// chain of DELAY registers cleared by rst.
//
// The input is written into a ring of DEPTH words on every clock, and the
// output register reads the word written DELAY - 1 clocks before. The ring
// is not cleared, so the output stays zero until DELAY - 1 clocks have
// written it after a reset, as the cleared register chain does. The
// equality is proven against the register chain (tb/formal).
module symbol_delay #(
  parameter int WIDTH = 11,
  parameter int DELAY = 61,          // at least 3
  parameter int DEPTH = 64           // a power of two, at least DELAY
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int AW = $clog2(DEPTH);
  localparam int FW = $clog2(DELAY);

  (* syn_ramstyle = "distributed" *) logic [WIDTH-1:0] ring [DEPTH];
  logic [AW-1:0] write_ptr, read_ptr;
  logic [FW-1:0] filled;            // clocks written since the reset, up to DELAY - 1
  logic          full;

  always_ff @(posedge clk)
    ring[write_ptr] <= d;

  // The read pointer runs DELAY - 1 words behind the write pointer.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= AW'(DEPTH - (DELAY - 1));
      filled    <= '0;
      full      <= 1'b0;
      q         <= '0;
    end else begin
      write_ptr <= write_ptr + 1'b1;
      read_ptr  <= read_ptr + 1'b1;
      if (!full) filled <= filled + 1'b1;
      full      <= full || filled == FW'(DELAY - 2);
      q         <= full ? ring[read_ptr] : '0;
    end

`ifdef FORMAL
  // invariants of the counters, for the induction of the proof
  always @(*) begin
    assert (read_ptr == AW'(write_ptr - AW'(DELAY - 1)));
    assert (filled <= FW'(DELAY - 1));
    assert (full == (filled == FW'(DELAY - 1)));
  end
`endif

endmodule
