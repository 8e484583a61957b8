// Toggle synchronizer that turns each source toggle into one destination pulse.
module sync_toggle (
  input  logic clk,
  input  logic rst,
  input  logic toggle_in,    // from another domain
  output logic pulse
);

  logic synced, last;

  sync_bit sync (.clk, .rst, .d(toggle_in), .q(synced));

  always_ff @(posedge clk or posedge rst)
    if (rst) last <= 1'b0;
    else     last <= synced;

  assign pulse = synced ^ last;

endmodule
