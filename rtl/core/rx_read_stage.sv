// Reads committed records out of a receive buffer beside its block RAM and hands them out as a checked word stream.
module rx_read_stage
  import hn_pkg::*;
#(
  parameter int RD_LATENCY = 3,       // rd_en to rd_data, 2 + RD_STAGES of the buffer
  parameter int DEPTH      = 16       // prefetch FIFO entries
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst,              // clears the parity counter

  input  logic                  rd_ready,
  output logic                  rd_en,
  output logic [BUF_ADDR_W-1:0] rd_addr,
  input  logic [BUF_DATA_W-1:0] rd_data,
  input  logic [BUF_PTR_W-1:0]  rd_commit,
  output logic [BUF_PTR_W-1:0]  rd_release,
  output logic                  flush_request,   // pulse, buffer must be emptied

  (* keep *) output logic out_valid,       // kept by name for the floorplan
  input  logic     out_ready,
  output rx_word_t out_word,

  output logic [31:0] parity_errors
);

  // LOCAL RESET
  logic rst_local;
  logic port_rst_local;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));
  reset_local port_reset_copy (.clk(clk), .rst_in(port_rst), .rst_out(port_rst_local));

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  if (RD_LATENCY < 2) begin : latency_check
    $error("rx_read_stage: RD_LATENCY below 2 is not a frame buffer");
  end

  logic               bad;            // a bad header stopped the reads
  logic               flushing;       // flush requested, waiting for rd_ready to fall
  logic               flush_now;
  logic               clear;
  logic               pop;
  logic               handing;        // a record is partly handed out
  logic [COUNT_W-1:0] fifo_count;

  // A flush waits until the record being handed out is complete, because
  // its first word may already be on its way to the packer. Every word
  // behind it is dropped with the buffer.
  assign flush_now = bad & ~flushing & ~handing;
  assign clear     = ~rd_ready | flush_now;

  // READ ISSUE
  logic [BUF_PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0]   reserved;     // words in flight or in the FIFO

  assign rd_en   = rd_ready & ~bad & ~flushing & (read_ptr != rd_commit) & (reserved < COUNT_W'(DEPTH));
  assign rd_addr = read_ptr[BUF_ADDR_W-1:0];

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      read_ptr   <= '0;
      reserved   <= '0;
      rd_release <= '0;
    end else if (clear) begin
      read_ptr   <= '0;
      reserved   <= '0;
      if (!rd_ready) rd_release <= '0;
    end else begin
      read_ptr   <= read_ptr + BUF_PTR_W'(rd_en);
      reserved   <= reserved + COUNT_W'(rd_en) - COUNT_W'(pop);
      rd_release <= rd_release + BUF_PTR_W'(pop);
    end

  logic [RD_LATENCY-1:0] return_pipe;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)        return_pipe <= '0;
    else if (clear) return_pipe <= '0;
    else            return_pipe <= {return_pipe[RD_LATENCY-2:0], rd_en};

  // PARITY CHECK
  logic         check_valid;
  logic [127:0] check_word;
  logic [15:0]  check_error;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) check_valid <= 1'b0;
    else     check_valid <= return_pipe[RD_LATENCY-1] & ~clear;

  always_ff @(posedge clk) begin
    check_word  <= rd_data[127:0];
    check_error <= byte_parity(rd_data[127:0]) ^ rd_data[143:128];
  end

  // RECORD PARSE
  logic [6:0]  words_left;            // words of the record still to come, zero at a header
  logic [6:0]  record_words;
  logic [3:0]  record_end;
  logic        record_error;

  logic        at_header, at_last, length_ok, header_bad;
  logic [10:0] length;
  logic [3:0]  header_end;
  logic [15:0] byte_valid;
  logic        word_error, error_so_far, write;
  rx_word_t    write_word;

  always_comb begin
    at_header  = words_left == 7'd0;
    at_last    = words_left == 7'd1;
    length     = check_word[26:16];
    length_ok  = length >= 11'(MIN_FRAME) && length <= 11'(MAX_FRAME);
    header_end = 4'(length + 11'd11);
    header_bad = check_error[11:0] != '0 || !length_ok;

    for (int b = 0; b < 16; b++) byte_valid[b] = !at_last || 4'(b) <= record_end;
    word_error   = (check_error & byte_valid) != '0;
    error_so_far = word_error | (record_error & ~at_header);

    write                 = check_valid && !bad && !(at_header && header_bad);
    write_word.first      = at_header;
    write_word.last       = at_last;
    write_word.cost       = at_header ? record_cost(length) : record_words;
    write_word.end_m1     = at_header ? header_end : record_end;
    write_word.data       = check_word;

    // The FCS lies in the last word, or in the last two when the last word
    // holds fewer than four bytes. The packer inverts it in a flagged word,
    // once for all buffers, so a frame with a parity error is dropped by the
    // host.
    write_word.invert     = error_so_far && !at_header &&
                            (at_last || (words_left == 7'd2 && record_end < 4'd3));
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      words_left   <= '0;
      record_error <= 1'b0;
      bad          <= 1'b0;
    end else if (clear) begin
      words_left   <= '0;
      record_error <= 1'b0;
      bad          <= 1'b0;
    end else if (check_valid && !bad) begin
      if (at_header) begin
        bad          <= header_bad;
        words_left   <= record_cost(length) - 7'd1;
        record_error <= word_error;
      end else begin
        words_left   <= words_left - 7'd1;
        record_error <= error_so_far;
      end
    end

  always_ff @(posedge clk)
    if (check_valid && at_header) begin
      record_words <= record_cost(length);
      record_end   <= header_end;
    end

  // PARITY COUNTER
  logic parity_event;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) parity_event <= 1'b0;
    else     parity_event <= check_valid & ~bad & ~clear & word_error;

  always_ff @(posedge clk or posedge port_rst_local)
    if (port_rst_local) parity_errors <= '0;
    else          parity_errors <= parity_errors + 32'(parity_event);

  // PREFETCH FIFO
  (* ram_style = "distributed" *) rx_word_t fifo [DEPTH];
  logic [INDEX_W-1:0] write_index, read_index;
  rx_word_t           head;

  always_ff @(posedge clk)
    if (write && !clear) fifo[write_index] <= write_word;

  assign head = fifo[read_index];

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      write_index <= '0;
      read_index  <= '0;
      fifo_count  <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      fifo_count  <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(write);
      read_index  <= read_index + INDEX_W'(pop);
      fifo_count  <= fifo_count + COUNT_W'(write) - COUNT_W'(pop);
    end

  // HAND-OUT
  // A record whose first word has been handed out is always completed. If
  // the buffer leaves ready in mid-record, the rest is sent as zeros, because
  // the header already handed out fixes the length.
  logic       out_free, filling, fill;
  logic [6:0] hand_left;              // words of the record not yet handed out
  logic [6:0] hand_cost;
  logic [3:0] hand_end;

  assign out_free = ~out_valid | out_ready;
  assign pop      = rd_ready & ~filling & out_free & (fifo_count != '0) & (~bad | handing);
  assign fill     = filling & out_free;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      hand_left <= '0;
      hand_cost <= '0;
      hand_end  <= '0;
      filling   <= 1'b0;
    end else begin
      if (pop) begin
        if (head.first) begin
          hand_left <= head.cost - 7'd1;
          hand_cost <= head.cost;
          hand_end  <= head.end_m1;
        end else begin
          hand_left <= hand_left - 7'd1;
        end
      end else if (fill) begin
        hand_left <= hand_left - 7'd1;
        if (hand_left == 7'd1) filling <= 1'b0;
      end
      if (!rd_ready && handing && !filling) filling <= 1'b1;
    end

  // handing is hand_left != 0 kept as a flop, so that the flush decision
  // and the FIFO's clear do not wait on the count's compare (port 3 of
  // run 70 seed 2 ran from hand_left through handing, flush_now and clear
  // into the FIFO's write enable in 12.67 ns).
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) handing <= 1'b0;
    else if (pop)  handing <= head.first ? head.cost != 7'd1 : hand_left != 7'd1;
    else if (fill) handing <= hand_left != 7'd1;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) out_valid <= 1'b0;
    else     out_valid <= pop | fill | (out_valid & ~out_ready);

  always_ff @(posedge clk)
    if (pop) begin
      out_word <= head;
    end else if (fill) begin
      out_word        <= '0;
      out_word.last   <= hand_left == 7'd1;
      out_word.cost   <= hand_cost;
      out_word.end_m1 <= hand_end;
    end

  // FLUSH
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      flushing      <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      flush_request <= flush_now;
      if (!rd_ready)      flushing <= 1'b0;
      else if (flush_now) flushing <= 1'b1;
    end

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (write && !clear && fifo_count == COUNT_W'(DEPTH) && !pop)
      $error("rx_read_stage: prefetch FIFO overflow");
    if (pop && head.first == handing)
      $error("rx_read_stage: record boundary lost at the hand-out");
    if (handing != (hand_left != '0))
      $error("rx_read_stage: handing differs from the words left");
  end
`endif

endmodule
