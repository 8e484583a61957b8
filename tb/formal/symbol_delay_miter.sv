// The RAM delay beside a chain of cleared registers of the same depth, with the same input, from a reset in the first cycle.
module symbol_delay_miter (
  input logic        clk,
  input logic        rst,
  input logic [10:0] d
);

  localparam int DELAY = 61;

  logic first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @(*) if (first) assume (rst);

  logic [10:0] chain [DELAY];
  logic [10:0] q;

  always @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < DELAY; i++) chain[i] <= '0;
    end else begin
      chain[0] <= d;
      for (int i = 1; i < DELAY; i++) chain[i] <= chain[i-1];
    end

  symbol_delay #(.WIDTH(11), .DELAY(DELAY), .DEPTH(64)) u_delay (.clk, .rst, .d, .q);

  always @(*) if (!first) assert (q == chain[DELAY-1]);

endmodule
