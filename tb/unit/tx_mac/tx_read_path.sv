// Transmit buffer of ports 0 to 5 with the transmit MAC that reads it, for timing out of context.
module tx_read_path (
  input  logic         wr_clk,
  input  logic         wr_rst,
  output logic         wr_ready,
  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [143:0] wr_data,
  input  logic [10:0]  wr_commit,
  output logic [10:0]  wr_released,

  input  logic         clk,
  input  logic         rst,
  output logic         buffer_flush_request,
  input  logic [31:0]  tod_seconds,
  input  logic [29:0]  tod_nanoseconds,
  input  logic [15:0]  tod_fraction,
  input  logic         one_step_enable,
  input  logic         transmit_enable,
  input  logic [31:0]  egress_cal,
  output logic         gmii_tx_en,
  output logic [7:0]   gmii_txd,
  output logic [191:0] stats
);

  localparam int RD_STAGES = 2;

  logic         rd_ready, rd_en;
  logic [9:0]   rd_addr;
  logic [143:0] rd_data;
  logic [10:0]  rd_commit, rd_release;

  frame_buffer #(.WR_STAGES(1), .RD_STAGES(RD_STAGES), .OUTPUT_REGISTER(1)) buffer (
    .wr_clk, .wr_rst, .wr_ready, .wr_en, .wr_addr, .wr_data, .wr_commit, .wr_released,
    .rd_clk(clk), .rd_rst(rst), .rd_ready, .rd_en, .rd_addr, .rd_data, .rd_commit, .rd_release
  );

  tx_mac_core #(.RD_STAGES(RD_STAGES)) mac (
    .clk, .rst, .rst_words(rst), .rst_rewrite(rst),
    .rd_ready, .rd_en, .rd_addr, .rd_data, .rd_commit, .rd_release, .buffer_flush_request,
    .tod_seconds, .tod_nanoseconds, .tod_fraction, .one_step_enable, .transmit_enable, .egress_cal,
    .gmii_tx_en, .gmii_txd, .stats
  );

endmodule
