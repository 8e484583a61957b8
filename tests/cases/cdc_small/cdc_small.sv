// Two-clock test block for the hold and crossing checks.
module cdc_small (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       clk_osc,
  input  logic [1:0] rgmii_rxc,
  input  logic       rst_n,
  input  logic [3:0] din,
  output logic [3:0] dout,
  output logic       events,
  output logic       txc
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .rst_in(~rst_n), .rst_out(rst_a));
  reset_sync reset_b (.clk(clk_b), .rst_in(~rst_n), .rst_out(rst_b));

  // DDR PINS
  logic [1:0] din_pair;
  logic [1:0] dout_pair;
  logic [3:0] dout_fabric;

  IDDRX1F din_ddr (.D(din[2]), .SCLK(clk_a), .RST(1'b0), .Q0(din_pair[0]), .Q1(din_pair[1]));
  ODDRX1F dout_ddr (.D0(dout_pair[0]), .D1(dout_pair[1]), .SCLK(clk_b), .RST(1'b0), .Q(dout[3]));

  // SOURCE DOMAIN
  logic [31:0] lfsr;
  logic [15:0] count;
  logic        flag;

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) begin
      lfsr  <= 32'h1;
      count <= '0;
      flag  <= 1'b0;
    end else begin
      lfsr  <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0] ^ din[0]};
      count <= count + 16'(din[1]);
      flag  <= lfsr[7] ^ din_pair[0] ^ din_pair[1];
    end

  // CROSSINGS
  logic [31:0] bundle_b;
  logic        bundle_update;
  logic        flag_b;
  logic        fifo_ready, fifo_valid;
  logic [15:0] fifo_data;
  logic [9:0]  fifo_level;

  cdc_bundle #(.WIDTH(32)) bundle (
    .src_clk(clk_a), .src_rst(rst_a), .src_data(lfsr),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_data(bundle_b), .dst_update(bundle_update)
  );

  sync_bit flag_sync (.clk(clk_b), .rst(rst_b), .d(flag), .q(flag_b));

  async_fifo #(.W(16)) fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_ready(fifo_ready), .wr_en(din[3]),
    .wr_data(count), .wr_level(fifo_level),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(fifo_valid), .rd_en(1'b1), .rd_data(fifo_data)
  );

  // DESTINATION DOMAIN
  logic [31:0] sum;
  logic [15:0] unsafe;

`ifdef BAD_CROSSING
  // A counter sampled with no synchronizer, for the negative test.
  always_ff @(posedge clk_b) unsafe <= count;
`elsif BAD_BUNDLE
  // A counter taken under the bundle's update, which does not hold it.
  always_ff @(posedge clk_b) if (bundle_update) unsafe <= count;
`else
  assign unsafe = '0;
`endif

  always_ff @(posedge clk_b or posedge rst_b)
    if (rst_b) sum <= '0;
    else       sum <= sum + (bundle_update ? bundle_b : 32'd0) + {16'd0, fifo_valid ? fifo_data : 16'd0}
                      + {31'd0, flag_b} + {16'd0, unsafe};

  assign dout_fabric = sum[31:28] ^ sum[3:0];
  assign dout[2:0]   = dout_fabric[2:0] ^ {fifo_ready, fifo_level[9:8]};

  always_ff @(posedge clk_b) dout_pair <= {dout_fabric[3], sum[16]};

  // REFERENCE CLOCKS
  // The phases of clk_ref_90 are those of the adapter's PLL A, 2 ns after
  // clk_ref with LATE_CAPTURE, and the same as clk_ref without.
  logic clk_ref, clk_ref_90, rst_ref;

`ifdef LATE_CAPTURE
  localparam int SHIFTED_CPHASE = 5, SHIFTED_FPHASE = 2;
`else
  localparam int SHIFTED_CPHASE = 4, SHIFTED_FPHASE = 0;
`endif

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(5),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOS_CPHASE(SHIFTED_CPHASE), .CLKOS_FPHASE(SHIFTED_FPHASE),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(clk_osc), .CLKFB(clk_ref), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_ref), .CLKOS(clk_ref_90), .CLKOS2(), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  reset_sync reset_ref (.clk(clk_ref), .rst_in(~rst_n), .rst_out(rst_ref));

  // The reset of a clk_ref_90 output register, as at TXC
  ODDRX1F txc_ddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_ref_90), .RST(rst_ref), .Q(txc));

  // SFD EVENTS
  logic [1:0] event_toggle, event_level;

  for (genvar i = 0; i < 2; i++) begin : receive
    logic rst_rx;

    reset_sync reset_rx (.clk(rgmii_rxc[i]), .rst_in(~rst_n), .rst_out(rst_rx));

    always_ff @(posedge rgmii_rxc[i] or posedge rst_rx)
      if (rst_rx)      event_toggle[i] <= 1'b0;
      else if (din[i]) event_toggle[i] <= ~event_toggle[i];

    sync_bit event_sync (.clk(clk_ref), .rst(rst_ref), .d(event_toggle[i]), .q(event_level[i]));
  end

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) events <= 1'b0;
    else         events <= ^event_level;

endmodule
