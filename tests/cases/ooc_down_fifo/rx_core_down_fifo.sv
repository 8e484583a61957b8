// Link receiver fabric and downstream link FIFO together, for timing the FIFO's write side out of context.
module rx_core_down_fifo
  import hn_pkg::*;
(
  input  logic             sclk,
  input  logic             rst,
  input  logic [71:0]      raw,
  output logic [LANES-1:0] delay_loadn,
  output logic [LANES-1:0] delay_move,
  output logic             delay_direction,
  output logic [1:0]       rx_state,
  output logic             far_lock,
  output logic             pause_request,
  output logic             activity,
  output logic             bad_block,

  input  logic             core_clk,
  input  logic             core_rst,
  output logic             rd_valid,
  input  logic             rd_en,
  output logic [143:0]     rd_data
);

  logic         fifo_ready, fifo_write;
  logic [143:0] fifo_data;
  logic [9:0]   fifo_level;

  link_rx_core core (
    .sclk, .rst, .raw,
    .delay_loadn, .delay_move, .delay_direction,
    .fifo_ready, .fifo_write, .fifo_data, .fifo_level,
    .rx_state, .far_lock, .pause_request, .activity, .bad_block
  );

  async_fifo #(.W(144), .READ_STAGE(1'b1)) fifo (
    .wr_clk(sclk), .wr_rst(rst), .wr_ready(fifo_ready), .wr_en(fifo_write),
    .wr_data(fifo_data), .wr_level(fifo_level),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid, .rd_en, .rd_data
  );

endmodule
