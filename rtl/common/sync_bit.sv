// Two-flop synchronizer for a level that may change at any time.
module sync_bit #(
  parameter int  STAGES = 2,
  parameter bit  RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  (* keep *) logic [STAGES-1:0] stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage <= {STAGES{RESET_VALUE}};
    else     stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
