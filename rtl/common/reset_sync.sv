// Reset asserted asynchronously and released on the destination clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* keep *) logic [STAGES-1:0] stage;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= '1;
    else        stage <= {stage[STAGES-2:0], 1'b0};

  assign rst_out = stage[STAGES-1];

endmodule
