// Frame buffer smoke test with records, stalls and resets of each side in mid-traffic.
`timescale 1ns/1ps
module tb_frame_buffer;
  import hn_pkg::*;

  parameter int WR_STAGES = 2;
  parameter int RD_STAGES = 2;
  parameter int RESETS    = 40;
  parameter bit OUTPUT_REGISTER = 0;

  // CLOCKS
  // The read clock starts rd_delay after the write clock. Both periods and
  // the delay can be given in ns (+wr_period, +rd_period, +rd_delay).
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  real  wr_period = 8.0, rd_period = 12.782, rd_delay = 0.0;

  initial begin
    void'($value$plusargs("wr_period=%f", wr_period));
    forever #(wr_period / 2.0) wr_clk = ~wr_clk;
  end

  initial begin
    void'($value$plusargs("rd_period=%f", rd_period));
    void'($value$plusargs("rd_delay=%f", rd_delay));
    #(rd_delay);
    forever #(rd_period / 2.0) rd_clk = ~rd_clk;
  end

  // DUT
  logic         wr_ready, wr_ready_far, wr_en, rd_ready, rd_en;
  logic [9:0]   wr_addr, rd_addr;
  logic [143:0] wr_data, rd_data;
  logic [10:0]  wr_commit, wr_released, rd_commit, rd_release;

  frame_buffer #(.WR_STAGES(WR_STAGES), .RD_STAGES(RD_STAGES), .OUTPUT_REGISTER(OUTPUT_REGISTER)) dut (.*);

  // ARRAY BESIDE THE BLOCKS
  // With the read register in the blocks, a buffer on the fabric array takes
  // the same inputs, and the two must read the same word in every cycle,
  // stale words after a reset included. A reader that waits out each read
  // would not see a word that arrives a cycle early.
  int array_mismatches = 0;

  if (OUTPUT_REGISTER) begin : array_copy
    logic         wr_ready_array, rd_ready_array;
    logic [143:0] rd_data_array;
    logic [10:0]  wr_released_array, rd_commit_array;

    frame_buffer #(.WR_STAGES(WR_STAGES), .RD_STAGES(RD_STAGES), .OUTPUT_REGISTER(0)) array (
      .wr_clk, .wr_rst, .wr_ready(wr_ready_array), .wr_en, .wr_addr, .wr_data, .wr_commit,
      .wr_released(wr_released_array),
      .rd_clk, .rd_rst, .rd_ready(rd_ready_array), .rd_en, .rd_addr, .rd_data(rd_data_array),
      .rd_commit(rd_commit_array), .rd_release
    );

    always @(negedge rd_clk)
      if (rd_data_array !== rd_data) begin
        array_mismatches++;
        if (array_mismatches <= 5)
          $display("ERROR %t: the blocks read %h, the array %h", $time, rd_data, rd_data_array);
      end
  end

  function automatic logic [143:0] word_of(input int id, input int index, input int words);
    logic [127:0] data;
    data = {32'(id * 32'h9E3779B1 + index), 32'(index * 7 + id), 16'(words), 16'(index), 32'(id)};
    return {byte_parity(data), data};
  endfunction

  int errors = 0;
  int next_id = 1;
  int stale_limit = 0;
  int records_read = 0;
  int last_read_id = 0;

  // WRITER
  logic wr_release = 1'b0;
  int   writer_id, writer_words, writer_index;
  logic [10:0] writer_pointer;

  initial begin
    wr_en = 1'b0; wr_addr = '0; wr_data = '0; wr_commit = '0;
    writer_index = -1; writer_pointer = '0;
    forever begin
      @(posedge wr_clk);
      if (wr_release) begin
        // an access in the first cycle after release must be ignored
        wr_release = 1'b0;
        wr_rst    <= 1'b0;
        wr_en     <= 1'b1;
        wr_addr   <= 10'd0;
        wr_data   <= '1;
        wr_commit <= 11'd7;
      end else if (!wr_ready) begin
        wr_en <= 1'b0; wr_commit <= '0;
        writer_pointer = '0; writer_index = -1;
      end else begin
        wr_en <= 1'b0;
        if (writer_index < 0 && $urandom_range(3) != 0) begin
          writer_words = $urandom_range(2, 60);
          if (11'(writer_pointer + 11'(writer_words) - wr_released) <= 11'd1024) begin
            writer_id = next_id++;
            writer_index = 0;
          end
        end
        if (writer_index >= 0 && $urandom_range(4) != 0) begin
          wr_en   <= 1'b1;
          wr_addr <= 10'(writer_pointer + 11'(writer_index));
          wr_data <= word_of(writer_id, writer_index, writer_words);
          writer_index++;
          if (writer_index == writer_words) begin
            writer_pointer = writer_pointer + 11'(writer_words);
            wr_commit <= writer_pointer;
            writer_index = -1;
          end
        end
      end
    end
  end

  // READER
  logic rd_release_reset = 1'b0;
  int   reader_limit = 0;
  int   record_id, record_words, record_index;
  logic [10:0] reader_pointer;

  // A reader holds its pointers at zero while rd_ready is low, also when
  // ready falls and rises again within one read.
  task automatic reader_reset();
    rd_release <= '0;
    reader_pointer = '0;
    record_index = -1;
    reader_limit = stale_limit;
  endtask

  task automatic read_word(input logic [9:0] address, output logic [143:0] data, output logic lost);
    rd_en   <= 1'b1;
    rd_addr <= address;
    @(posedge rd_clk);
    rd_en <= 1'b0;
    lost = !rd_ready;
    if (lost) reader_reset();
    repeat (2 + RD_STAGES) begin
      @(posedge rd_clk);
      if (!rd_ready) begin
        lost = 1'b1;
        reader_reset();
      end
    end
    data = rd_data;
  endtask

  initial begin
    logic [143:0] data;
    logic lost;
    rd_en = 1'b0; rd_addr = '0; rd_release = '0;
    reader_pointer = '0; record_index = -1;
    forever begin
      @(posedge rd_clk);
      if (rd_release_reset) begin
        rd_release_reset = 1'b0;
        rd_rst  <= 1'b0;
        rd_en   <= 1'b1;
        rd_addr <= 10'd5;
      end else if (!rd_ready) begin
        rd_en <= 1'b0;
        reader_reset();
      end else if (rd_commit != reader_pointer && $urandom_range(3) != 0) begin
        read_word(reader_pointer[9:0], data, lost);
        if (!lost) begin
          if (record_index < 0) begin
            record_id = int'(data[31:0]);
            record_words = int'(data[63:48]);
            record_index = 0;
            if (record_id < reader_limit || record_id <= last_read_id) begin
              $display("ERROR %t: stale or repeated record %0d (limit %0d, last %0d)",
                       $time, record_id, reader_limit, last_read_id);
              errors++;
            end
            last_read_id = record_id;
          end
          if (data !== word_of(record_id, record_index, record_words)) begin
            $display("ERROR %t: record %0d word %0d reads %h", $time, record_id, record_index, data);
            errors++;
          end
          record_index++;
          if (record_index == record_words) begin
            record_index = -1;
            records_read++;
          end
          reader_pointer = reader_pointer + 11'd1;
          rd_release <= reader_pointer;
        end
      end
    end
  end

  // WORDS IN FLIGHT
  // Every read of the memory must come at least one write period after the
  // write of its word, or the block RAM could return the word half written.
  // A word taken at a write edge reaches the memory WR_STAGES edges later,
  // and a read address RD_STAGES - RD_STAGES / 2 edges later. Both ports are
  // followed from the testbench's side. With no stages, a reference to the
  // design's enables made the simulator evaluate them after the clock edge,
  // and the words landed a cycle late.
  localparam int READ_ADDRESS_STAGES = RD_STAGES - RD_STAGES / 2;

  realtime written_at [1024];
  realtime closest_read = 1.0e9;

  always @(posedge wr_clk)
    if (wr_en && wr_ready) written_at[wr_addr] = $realtime + WR_STAGES * wr_period;

  always @(posedge rd_clk)
    if (rd_en && rd_ready && !rd_rst) begin
      realtime gap;
      gap = $realtime + READ_ADDRESS_STAGES * rd_period - written_at[rd_addr];
      if (gap < closest_read) closest_read = gap;
      if (gap < wr_period) begin
        $display("ERROR %t: word %0d read %0.3f ns after its write", $time, rd_addr, gap);
        errors++;
      end
    end

  realtime wr_rst_at = 0.0, rd_rst_at = 0.0;

  task automatic pulse_reset(input int side);
    stale_limit = next_id;
    if (side != 1) begin
      wr_rst_at = $realtime;
      wr_rst = 1'b1;
    end
    if (side != 0) begin
      rd_rst_at = $realtime;
      rd_rst = 1'b1;
    end
    #($urandom_range(5, 200));
    if (side != 1) wr_release = 1'b1;
    if (side != 0) rd_release_reset = 1'b1;
    wait (!wr_rst && !rd_rst);
  endtask

  // ready must be low while its own side is in reset
  // The ready outputs are registers with an asynchronous reset, so they are
  // checked a little after each edge, once a reset in that time step has acted.
  // A reset that rises in the time step of the check is left to the next one,
  // because its edge may not have reached the register yet.
  always @(negedge wr_clk) begin
    #0.1;
    if (wr_rst && wr_ready && $realtime > wr_rst_at) begin
      $display("ERROR %t: wr_ready in reset", $time);
      errors++;
    end
  end

  always @(negedge rd_clk) begin
    #0.1;
    if (rd_rst && rd_ready && $realtime > rd_rst_at) begin
      $display("ERROR %t: rd_ready in reset", $time);
      errors++;
    end
  end

  initial begin
    int records_before;
    #100;
    wr_release = 1'b1;
    rd_release_reset = 1'b1;
    wait (!wr_rst && !rd_rst);
    for (int r = 0; r < RESETS; r++) begin
      #($urandom_range(2000, 20000));
      pulse_reset(r % 3);
    end
    records_before = records_read;
    #100000;
    if (records_read - records_before < 20) begin
      $display("ERROR: only %0d records after the last reset", records_read - records_before);
      errors++;
    end
    errors += array_mismatches;
    $display("frame_buffer: %0d records read, %0d written, %0d resets, %0d errors",
             records_read, next_id - 1, RESETS, errors);
    $display("frame_buffer: write stages %0d, read stages %0d, output register %0d, periods %0.3f and %0.3f ns, read clock %0.1f ns later, closest read %0.1f ns after its write",
             WR_STAGES, RD_STAGES, OUTPUT_REGISTER, wr_period, rd_period, rd_delay, closest_read);
    if (errors == 0 && records_read > 0) $display("PASS");
    else $fatal(1, "FAIL");
    $finish;
  end

endmodule
