// Transmit MAC of one port, from its transmit buffer to the RGMII pins.
module tx_mac #(
  parameter int RD_STAGES = 0     // extra register stages on the buffer read path
) (
  input  logic         clk,
  input  logic         clk_90,
  input  logic         rst,

  input  logic         rd_ready,
  output logic         rd_en,
  output logic [9:0]   rd_addr,
  input  logic [143:0] rd_data,
  input  logic [10:0]  rd_commit,
  output logic [10:0]  rd_release,
  output logic         buffer_flush_request,

  input  logic [31:0]  tod_seconds,
  input  logic [29:0]  tod_nanoseconds,
  input  logic [15:0]  tod_fraction,        // top 16 bits
  input  logic         one_step_enable,
  input  logic         transmit_enable,
  input  logic [31:0]  egress_cal,

  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic [191:0] stats
);

  // LOCAL RESET
  // Three equal copies, each placed with its own loads: the queue and
  // framer, the queue's words, and the rewrite with the output cells by the
  // pins. With one copy the reset reached the far rewrite and word flops of
  // the port's region over routes of 7.0 to 7.3 ns (clk_ref, grade 7, runs
  // 104 and 106 seed 2; grade 8, run 107 seed 6). All three release on the
  // same edge, so the reset order is that of one copy.
  logic rst_local, rst_words, rst_output;
  reset_local reset_copy  (.clk(clk), .rst_in(rst), .rst_out(rst_local));
  reset_local words_reset (.clk(clk), .rst_in(rst), .rst_out(rst_words));
  reset_local output_reset (.clk(clk), .rst_in(rst), .rst_out(rst_output));

  // The output register in the core and the ODDRX1F capture stage put the
  // SFD on the pins two cycles after it leaves the output mux.
  localparam int OUTPUT_DEPTH = 2;

  logic       tx_en;
  logic [7:0] txd;

  tx_mac_core #(.RD_STAGES(RD_STAGES), .OUTPUT_DEPTH(OUTPUT_DEPTH)) core (
    .clk,
    .rst(rst_local),
    .rst_words(rst_words),
    .rst_rewrite(rst_output),
    .rd_ready,
    .rd_en,
    .rd_addr,
    .rd_data,
    .rd_commit,
    .rd_release,
    .buffer_flush_request,
    .tod_seconds,
    .tod_nanoseconds,
    .tod_fraction,
    .one_step_enable,
    .transmit_enable,
    .egress_cal,
    .gmii_tx_en (tx_en),
    .gmii_txd   (txd),
    .stats
  );

  // RGMII OUTPUT CELLS
  for (genvar i = 0; i < 4; i++) begin : data_out
    ODDRX1F pin (.D0(txd[i]), .D1(txd[i+4]), .SCLK(clk), .RST(rst_output), .Q(rgmii_txd[i]));
  end

  // TX_ER is never driven, so the falling-edge bit equals TX_EN
  ODDRX1F control_out (.D0(tx_en), .D1(tx_en), .SCLK(clk), .RST(rst_output), .Q(rgmii_tx_ctl));

  // TXC's cell takes its reset through a synchronizer on clk_90, so that
  // the release is a path inside clk_90. Straight from rst_output it
  // arrived 1.6 to 4.7 ns after its clk_ref edge, around the clk_90 edge
  // 2 ns later (port 6 at 1.62 ns, grade 8, run 121 seed 1). TXC starts a
  // few cycles after the data cells, which send idle then.
  logic rst_clock_out;
  reset_sync clock_out_reset (.clk(clk_90), .rst_in(rst_output), .rst_out(rst_clock_out));

  ODDRX1F clock_out (.D0(1'b1), .D1(1'b0), .SCLK(clk_90), .RST(rst_clock_out), .Q(rgmii_txc));

`ifndef SYNTHESIS
  // CHECKS (simulation only)
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (rst_words != rst_local || rst_output != rst_local)
      $error("tx_mac: the reset copies differ");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
