// Runs the synthesized receive pipe, its data bits in block RAM, in step with the RTL pipe.
module stream_pipe_tb;

  // OPTIONS
  int cycles;
  int seed;
  int reset_at;          // 0 for no reset in mid-traffic

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))     cycles = 20000;
    if (!$value$plusargs("seed=%d", seed))         seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
  end

  // CLOCK AND RESET
  logic clk = 0, rst = 1;
  always #6.4ns clk = ~clk;

  // PIPES
  localparam int WIDTH      = 141;
  localparam int STAGES     = 2;
  localparam int BLOCK_BITS = 128;
  localparam int COPIES     = 3;     // RTL in the fabric, RTL with block RAM, netlist

  logic             in_valid, out_ready;
  logic [WIDTH-1:0] in_data;
  logic             in_ready  [COPIES];
  logic             out_valid [COPIES];
  logic [WIDTH-1:0] out_data  [COPIES];

  stream_pipe #(.WIDTH(WIDTH), .STAGES(STAGES)) u_fabric (
    .clk, .rst, .in_valid, .in_ready(in_ready[0]), .in_data,
    .out_valid(out_valid[0]), .out_ready, .out_data(out_data[0])
  );

  stream_pipe #(.WIDTH(WIDTH), .STAGES(STAGES), .BLOCK_BITS(BLOCK_BITS)) u_block (
    .clk, .rst, .in_valid, .in_ready(in_ready[1]), .in_data,
    .out_valid(out_valid[1]), .out_ready, .out_data(out_data[1])
  );

  stream_pipe_netlist u_netlist (
    .clk, .rst, .in_valid, .in_ready(in_ready[2]), .in_data,
    .out_valid(out_valid[2]), .out_ready, .out_data(out_data[2])
  );

  // STIMULUS
  // The output readiness changes its rate every 500 cycles, so the far FIFO
  // both fills to its last credit and runs empty.
  int ready_percent, valid_percent;

  initial begin
    void'($urandom(seed));
    in_valid  = 0;
    out_ready = 0;
    in_data   = '0;
    repeat (5) @(posedge clk);
    #1ns rst = 0;
  end

  always @(posedge clk) begin
    int cycle;
    cycle++;
    if (cycle % 500 == 1) begin
      ready_percent <= $urandom_range(0, 4) * 25;
      valid_percent <= $urandom_range(1, 4) * 25;
    end
    if (reset_at != 0 && cycle == reset_at) rst <= #1ns 1'b1;
    if (reset_at != 0 && cycle == reset_at + 3) rst <= #1ns 1'b0;
    in_valid  <= #1ns $urandom_range(0, 99) < valid_percent;
    out_ready <= #1ns $urandom_range(0, 99) < ready_percent;
    in_data   <= #1ns WIDTH'({$urandom, $urandom, $urandom, $urandom, $urandom});
  end

  // CHECKS
  // Every copy must match the fabric pipe in every cycle, and the fabric
  // pipe must hand out the words sent, in order.
  logic [WIDTH-1:0] sent [$];
  int errors, words, full_cycles;

  always @(posedge clk) begin
    if (rst) sent.delete();
    else begin
      for (int c = 1; c < COPIES; c++) begin
        if (in_ready[c] !== in_ready[0] || out_valid[c] !== out_valid[0]) begin
          errors++;
          if (errors <= 10) $display("ERROR %0t copy %0d: in_ready %b/%b out_valid %b/%b", $time, c,
                                     in_ready[c], in_ready[0], out_valid[c], out_valid[0]);
        end
        if (out_valid[0] && out_data[c] !== out_data[0]) begin
          errors++;
          if (errors <= 10) $display("ERROR %0t copy %0d: out_data %h, expected %h", $time, c,
                                     out_data[c], out_data[0]);
        end
      end

      if (in_valid && in_ready[0]) sent.push_back(in_data);
      if (!in_ready[0]) full_cycles++;
      if (out_valid[0] && out_ready) begin
        words++;
        if (sent.size() == 0 || out_data[0] !== sent[0]) begin
          errors++;
          if (errors <= 10) $display("ERROR %0t word %0d out of order", $time, words);
        end
        if (sent.size() != 0) void'(sent.pop_front());
      end
    end
  end

  // END
  initial begin
    wait (!rst);
    repeat (cycles) @(posedge clk);
    if (words < cycles / 8 || full_cycles == 0) begin
      $display("FAIL %0d words, %0d cycles without credit", words, full_cycles);
    end else if (errors != 0) begin
      $display("FAIL %0d errors in %0d words", errors, words);
    end else begin
      $display("PASS %0d words, %0d cycles without credit", words, full_cycles);
    end
    $finish;
  end

endmodule
