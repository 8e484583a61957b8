// Loopback check of the ECP5 primitive models.
module tb_ecp5_models;

  timeunit 1ps;
  timeprecision 1ps;

  logic ref_clk = 1'b0;
  always #4000 ref_clk = ~ref_clk;

  // CLOCKS
  logic pll_clk, pll_lock;
  logic stop = 1'b1, gear_rst = 1'b1;
  logic eclk, sclk;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) pll (
    .CLKI(ref_clk), .CLKFB(pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB());

  logic eclk_bank;
  ECLKSYNCB edge_sync (.ECLKI(pll_clk), .STOP(stop), .ECLKO(eclk_bank));
  ECLKBRIDGECS bridge (.CLK0(eclk_bank), .CLK1(1'b0), .SEL(1'b0), .ECSOUT(eclk));
  CLKDIVF divider (.CLKI(eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  // X2 LOOPBACK
  logic [3:0] sent = '0, received;
  logic       line, line_delayed;

  always @(posedge sclk) sent <= sent + 4'd3;

  ODDRX2F out_gear (.SCLK(sclk), .ECLK(eclk), .RST(gear_rst),
    .D0(sent[0]), .D1(sent[1]), .D2(sent[2]), .D3(sent[3]), .Q(line));
  DELAYF #(.DEL_VALUE(20)) line_delay (.A(line), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
    .Z(line_delayed), .CFLAG());
  IDDRX2F in_gear (.D(line_delayed), .SCLK(sclk), .ECLK(eclk), .RST(gear_rst), .ALIGNWD(1'b0),
    .Q0(received[0]), .Q1(received[1]), .Q2(received[2]), .Q3(received[3]));

  // X1 LOOPBACK
  logic [1:0] sent_x1 = '0, received_x1;
  logic       line_x1, line_x1_delayed;

  always @(posedge sclk) sent_x1 <= sent_x1 + 2'd1;

  ODDRX1F out_x1 (.SCLK(sclk), .RST(gear_rst), .D0(sent_x1[0]), .D1(sent_x1[1]), .Q(line_x1));
  // Three quarters of a cycle of delay puts the rising edge in the middle
  // of D0. Each stage is shorter than a bit, so no edge is lost.
  logic [1:0] line_x1_stage;

  always @(line_x1)          line_x1_stage[0] <= #2000 line_x1;
  always @(line_x1_stage[0]) line_x1_stage[1] <= #2000 line_x1_stage[0];
  always @(line_x1_stage[1]) line_x1_delayed  <= #2000 line_x1_stage[1];

  IDDRX1F in_x1 (.D(line_x1_delayed), .SCLK(sclk), .RST(gear_rst), .Q0(received_x1[0]), .Q1(received_x1[1]));

  // CHECKS
  // The 4:1 words may arrive rotated by whole bits, so the check searches
  // for a latency and a bit offset once and then holds them.
  int errors = 0, checked = 0, latency = -1, offset = -1, latency_x1 = -1;
  logic [3:0] history [8];
  logic [1:0] history_x1 [8];

  always @(posedge sclk) begin
    for (int i = 7; i > 0; i--) begin
      history[i]    <= history[i-1];
      history_x1[i] <= history_x1[i-1];
    end
    history[0]    <= sent;
    history_x1[0] <= sent_x1;
  end

  function automatic logic [3:0] expected(input int lat, input int off);
    logic [7:0] pair;
    pair = {history[lat], history[lat+1]};
    return pair[4 - off +: 4];
  endfunction

  initial begin
    wait (pll_lock);
    repeat (4) @(posedge ref_clk);
    gear_rst = 1'b0;
    repeat (4) @(posedge ref_clk);
    stop = 1'b0;
    repeat (20) @(posedge sclk);
    for (int lat = 0; lat < 7; lat++)
      for (int off = 0; off < 4; off++)
        if (latency < 0) begin
          bit match;
          match = 1'b1;
          for (int k = 0; k < 3; k++) begin
            @(negedge sclk);
            if (expected(lat, off) !== received) match = 1'b0;
          end
          if (match) begin
            latency = lat;
            offset  = off;
          end
        end
    @(negedge sclk);
    for (int i = 0; i < 7; i++)
      if (latency_x1 < 0 && history_x1[i] == received_x1) latency_x1 = i;
    repeat (200) begin
      @(negedge sclk);
      checked++;
      if (latency < 0 || expected(latency, offset) !== received) errors++;
      if (latency_x1 < 0 || history_x1[latency_x1] !== received_x1) errors++;
    end
    $display("ecp5 models: x2 latency %0d offset %0d, x1 latency %0d, %0d words, %0d errors",
             latency, offset, latency_x1, checked, errors);
    if (errors != 0 || checked != 200) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #10_000_000;
    $fatal(1, "FAIL time-out");
  end

endmodule
