// Registered selection of one 32-bit register from a flat bus by index.
module reg_select #(
  parameter int WORDS = 8,
  parameter int INDEX_WIDTH = $clog2(WORDS)
) (
  input  logic                   clk,
  input  logic                   enable,
  input  logic [WORDS*32-1:0]    words,
  input  logic [INDEX_WIDTH-1:0] index,
  output logic [31:0]            value
);

  always_ff @(posedge clk)
    if (enable) value <= 32'(index) < WORDS ? words[32*index +: 32] : '0;

endmodule
