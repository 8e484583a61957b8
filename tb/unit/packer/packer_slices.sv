// The packer behind the register slices of its eight streams, as the top level wires them, for out-of-context timing.
module packer_slices
  import hn_pkg::*;
#(
  parameter int SLICES = 2
) (
  input  logic clk,
  input  logic rst,

  input  logic     [PORTS-1:0] read_valid,
  output logic     [PORTS-1:0] read_ready,
  input  rx_word_t [PORTS-1:0] read_word,

  input  logic        resp_valid,
  input  reg_header_t resp_header,
  output logic        resp_ready,

  input  logic [15:0] up_grant,
  input  logic        far_pause,
  input  logic        link_up,

  input  logic         fifo_ready,
  input  logic [9:0]   fifo_level,
  output logic         fifo_write,
  output logic [159:0] fifo_data
);

  logic     [PORTS-1:0] stream_valid, stream_ready;
  rx_word_t [PORTS-1:0] stream_word;

  for (genvar p = 0; p < PORTS; p++) begin : port
    stream_pipe #(.WIDTH($bits(rx_word_t)), .STAGES(SLICES)) u_rx_pipe (
      .clk, .rst,
      .in_valid(read_valid[p]), .in_ready(read_ready[p]), .in_data(read_word[p]),
      .out_valid(stream_valid[p]), .out_ready(stream_ready[p]), .out_data(stream_word[p])
    );
  end

  packer u_packer (
    .clk, .rst,
    .stream_valid, .stream_ready, .stream_word,
    .resp_valid, .resp_header, .resp_ready,
    .up_grant, .far_pause, .link_up,
    .fifo_ready, .fifo_level, .fifo_write, .fifo_data
  );

endmodule
