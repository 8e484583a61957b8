// Receive inputs of ports 2, 6 and 7 alone, for checking the route of their RXC to the global buffer.
module rxc_route_top (
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic        pps,
  output logic        mdc
);

  logic [2:0] folded;

  for (genvar k = 0; k < 3; k++) begin : port
    localparam int p = k == 0 ? 2 : k + 5;
    logic [4:0] pins, delayed, rise, fall;
    logic       sample;

    assign pins = {rgmii_rx_ctl[p], rgmii_rxd[4*p +: 4]};

    for (genvar i = 0; i < 5; i++) begin : bit_path
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) delay (.A(pins[i]), .Z(delayed[i]));
      IDDRX1F iddr (.D(delayed[i]), .SCLK(rgmii_rxc[p]), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end

    always_ff @(posedge rgmii_rxc[p]) sample <= ^{rise, fall};
    assign folded[k] = sample;
  end

  assign pps = folded[0];
  assign mdc = folded[1] ^ folded[2];

endmodule
