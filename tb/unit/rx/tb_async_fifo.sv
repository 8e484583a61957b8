// Link FIFO smoke test with stalls, a full FIFO and resets of each side in mid-traffic.
`timescale 1ns/1ps
module tb_async_fifo;

  parameter int  RESETS     = 40;
  parameter bit  READ_STAGE = 1'b0;
  parameter real WR_HALF    = 6.4;      // upstream FIFO: core clock writes, link clock reads
  parameter real RD_HALF    = 3.997;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;

  always #(WR_HALF) wr_clk = ~wr_clk;
  always #(RD_HALF) rd_clk = ~rd_clk;

  logic         wr_ready, wr_en, rd_valid, rd_en;
  logic [143:0] wr_data, rd_data;
  logic [9:0]   wr_level;

  async_fifo #(.W(144), .READ_STAGE(READ_STAGE)) dut (.*);

  int errors = 0;
  int next_value = 1;
  int stale_limit = 0;
  int reader_limit = 0;
  int last_value = 0;
  int values_read = 0;
  int max_level = 0;
  logic wr_release = 1'b0, rd_release = 1'b0;
  logic read_slow = 1'b0;
  logic read_stop = 1'b0, read_all = 1'b0;
  int   drain_reads = 0, drain_gaps = 0;

  // WRITER
  // Inputs change on the falling edge, where ready and valid are stable.
  initial begin
    logic ready_seen = 1'b0;
    wr_en = 1'b0; wr_data = '0;
    forever begin
      @(negedge wr_clk);
      if (wr_en && ready_seen && !wr_rst) next_value++;
      ready_seen = wr_ready;
      if (wr_release) begin
        // an access in the first cycle after release must be ignored
        wr_release = 1'b0;
        @(posedge wr_clk);
        wr_rst  <= 1'b0;
        wr_en   <= 1'b1;
        wr_data <= '0;
      end else begin
        wr_en   <= $urandom_range(3) != 0;
        wr_data <= {{4{32'(next_value)}}, 16'(next_value)};
      end
    end
  end

  always @(posedge wr_clk) begin
    if (int'(wr_level) > max_level) max_level = int'(wr_level);
    if (wr_level > 10'd512) begin $display("ERROR: level %0d", wr_level); errors++; end
  end

  // wr_ready falls through the asynchronous set of wr_reset_req, so it is
  // checked half a cycle after the edge.
  always @(negedge wr_clk)
    if (wr_rst && wr_ready) begin $display("ERROR: wr_ready in reset"); errors++; end

  // READER
  initial begin
    int value;
    logic read_now;
    rd_en = 1'b0;
    forever begin
      @(negedge rd_clk);
      if (rd_release) begin
        rd_release = 1'b0;
        @(posedge rd_clk);
        rd_rst <= 1'b0;
        rd_en  <= 1'b1;
      end else begin
        if (dut.rd_busy) reader_limit = stale_limit;
        read_now = read_slow ? $urandom_range(7) == 0 : $urandom_range(3) != 0;
        if (read_stop) read_now = 1'b0;
        if (read_all) begin
          read_now = 1'b1;
          if (rd_en) begin
            drain_reads++;
            if (!rd_valid) drain_gaps++;
          end
        end
        rd_en <= read_now;
        if (read_now && rd_valid) begin
          value = int'(rd_data[47:16]);
          if (rd_data !== {{4{rd_data[47:16]}}, rd_data[31:16]}) begin
            $display("ERROR %t: torn entry %h", $time, rd_data); errors++;
          end
          if (reader_limit == 0 && value != last_value + 1) begin
            $display("ERROR %t: read %0d after %0d", $time, value, last_value); errors++;
          end
          if (reader_limit != 0 && value < reader_limit) begin
            $display("ERROR %t: stale entry %0d (limit %0d)", $time, value, reader_limit); errors++;
          end
          reader_limit = 0;
          last_value = value;
          values_read++;
        end
      end
    end
  end

  always @(posedge rd_clk)
    if (rd_rst && rd_valid) begin $display("ERROR: rd_valid in reset"); errors++; end

  task automatic pulse_reset(input int side);
    stale_limit = next_value;
    if (side != 1) wr_rst = 1'b1;
    if (side != 0) rd_rst = 1'b1;
    #($urandom_range(5, 300));
    if (side != 1) wr_release = 1'b1;
    if (side != 0) rd_release = 1'b1;
    wait (!wr_rst && !rd_rst);
  endtask

  initial begin
    int values_before;
    #100;
    wr_release = 1'b1;
    rd_release = 1'b1;
    wait (!wr_rst && !rd_rst);
    for (int r = 0; r < RESETS; r++) begin
      read_slow = r % 4 == 1;
      #($urandom_range(2000, 20000));
      pulse_reset(r % 3);
    end
    read_slow = 1'b0;
    values_before = values_read;
    #20000;
    if (values_read - values_before < 1000) begin
      $display("ERROR: only %0d entries after the last reset", values_read - values_before); errors++;
    end
    if (max_level != 512) begin $display("ERROR: never full, level %0d", max_level); errors++; end

    // A full FIFO must give the reader an entry in every cycle.
    read_stop = 1'b1;
    wait (!wr_ready);
    @(negedge rd_clk);
    read_stop = 1'b0;
    read_all  = 1'b1;
    wait (drain_reads == 400);
    read_all  = 1'b0;
    if (drain_gaps != 0) begin
      $display("ERROR: %0d empty cycles in 400 reads from a full FIFO", drain_gaps); errors++;
    end
    $display("async_fifo: %0d entries read, %0d written, highest level %0d, %0d errors",
             values_read, next_value - 1, max_level, errors);
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL");
    $finish;
  end

endmodule
