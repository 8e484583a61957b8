// Four-state check that no control output of the receive-side units is unknown after reset.
`timescale 1ns/1ps
module tb_four_state;

  reg rxc = 1'b0, ref_clk = 1'b0, core_clk = 1'b0;
  reg rx_rst = 1'b1, ref_rst = 1'b1, core_rst = 1'b1;

  always #4.0 rxc = ~rxc;
  always #4.1 ref_clk = ~ref_clk;
  always #6.4 core_clk = ~core_clk;

  // RECEIVE PATH
  wire         wr_ready, wr_en, rd_ready, sfd_toggle, stamp_toggle;
  wire [9:0]   wr_addr;
  wire [143:0] wr_data, rd_data;
  wire [10:0]  wr_commit, wr_released, rd_commit;
  wire [63:0]  stamp_time;
  wire [255:0] stats;

  rx_mac #(.PORT(3)) mac (
    .clk(rxc), .rst(rx_rst), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .wr_ready(wr_ready), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
    .wr_commit(wr_commit), .wr_released(wr_released),
    .sfd_toggle(sfd_toggle), .stamp_toggle(stamp_toggle), .stamp_time(stamp_time), .stats(stats));

  ingress_stamp stamp (
    .clk(ref_clk), .rst(ref_rst), .tod_rst(1'b0), .tod_restarted(1'b1), .sfd_toggle(sfd_toggle), .tod_seconds(32'd7),
    .tod_nanoseconds(30'd100), .tod_high_zero(1'b1), .tod_high_ones(1'b0), .ingress_cal(32'd0), .stamp_toggle(stamp_toggle), .stamp_time(stamp_time));

  frame_buffer #(.WR_STAGES(2), .RD_STAGES(0)) buffer (
    .wr_clk(rxc), .wr_rst(rx_rst), .wr_ready(wr_ready), .wr_en(wr_en), .wr_addr(wr_addr),
    .wr_data(wr_data), .wr_commit(wr_commit), .wr_released(wr_released),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_ready(rd_ready), .rd_en(1'b0), .rd_addr(10'd0),
    .rd_data(rd_data), .rd_commit(rd_commit), .rd_release(11'd0));

  // LINK FIFO
  wire         fifo_ready, fifo_valid;
  wire [9:0]   fifo_level;
  wire [143:0] fifo_data;

  async_fifo #(.W(144)) fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_ready(fifo_ready), .wr_en(1'b0), .wr_data(144'd0),
    .wr_level(fifo_level), .rd_clk(rxc), .rd_rst(rx_rst), .rd_valid(fifo_valid), .rd_en(1'b0),
    .rd_data(fifo_data));

  integer unknown = 0;

  task check;
    input [8*16-1:0] name;
    input [511:0] value;
    begin
      if (^value === 1'bx) begin
        $display("ERROR: %0s unknown at %0t", name, $time);
        unknown = unknown + 1;
      end
    end
  endtask

  initial begin
    #200;
    rx_rst = 1'b0;
    ref_rst = 1'b0;
    core_rst = 1'b0;
    #400;
    check("wr_ready", wr_ready);
    check("wr_en", wr_en);
    check("wr_addr", wr_addr);
    check("wr_commit", wr_commit);
    check("wr_released", wr_released);
    check("rd_ready", rd_ready);
    check("rd_commit", rd_commit);
    check("sfd_toggle", sfd_toggle);
    check("stamp_toggle", stamp_toggle);
    check("stamp_time", stamp_time);
    check("stats", stats);
    check("fifo_ready", fifo_ready);
    check("fifo_level", fifo_level);
    check("fifo_valid", fifo_valid);
    if (unknown == 0 && wr_ready === 1'b1 && rd_ready === 1'b1 && fifo_ready === 1'b1) $display("PASS");
    else begin
      $display("FAIL: %0d unknown, ready %b %b %b", unknown, wr_ready, rd_ready, fifo_ready);
      $fatal(1);
    end
    $finish;
  end

endmodule
