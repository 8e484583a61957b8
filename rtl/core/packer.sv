// Packs receive buffer records and register responses back to back into the upstream link FIFO.
module packer
  import hn_pkg::*;
#(
  parameter int RD_LATENCY = 2        // rd_en to rd_data, 2 + RD_STAGES of the buffers
) (
  input  logic clk,
  input  logic rst,

  input  logic [PORTS-1:0]                 rd_ready,
  output logic [PORTS-1:0]                 rd_en,
  output logic [PORTS-1:0][BUF_ADDR_W-1:0] rd_addr,
  input  logic [PORTS-1:0][BUF_DATA_W-1:0] rd_data,
  input  logic [PORTS-1:0][BUF_PTR_W-1:0]  rd_commit,
  output logic [PORTS-1:0][BUF_PTR_W-1:0]  rd_release,
  output logic [PORTS-1:0]                 flush_request,   // pulse, buffer must be emptied
  input  logic [PORTS-1:0]                 port_reset,      // clears the port's counter

  input  logic        resp_valid,
  input  reg_header_t resp_header,
  output logic        resp_ready,

  input  logic [15:0] up_grant,
  input  logic        far_pause,
  input  logic        link_up,

  input  logic         fifo_ready,
  output logic         fifo_write,
  output logic [143:0] fifo_data,

  output logic [PORTS-1:0][31:0] rx_parity
);

  // A bad header is found RD_LATENCY + 2 cycles after its read, and the
  // reads issued until then must stay inside the shortest record (5 words).
  if (RD_LATENCY > 2) begin : latency_check
    $error("packer: RD_LATENCY above 2 lets a bad header read past its record");
  end

  localparam int SOURCES      = PORTS + 1;   // eight buffers, then the response queue
  localparam int RESPONSE     = PORTS;
  localparam int QUEUE_DEPTH  = 16;
  // Issue stops at this queue level. Up to RD_LATENCY + 6 entries are still
  // in flight behind it, one of them a flushed partial word.
  localparam int QUEUE_LIMIT  = QUEUE_DEPTH - RD_LATENCY - 8;

  typedef struct packed {
    logic       valid;
    logic [3:0] source;
    logic       first;
    logic       last;
    logic       live;          // buffer still ready, data can be used
    logic [PORTS:0] select;    // one-hot source, zero when not live
    logic [3:0] bytes_m1;      // valid bytes less one
    logic [6:0] cost;          // on the last word only
    logic [BUF_PTR_W-1:0] addr;
  } word_tag_t;

  // INPUT REGISTERS
  logic [15:0] grant_q;
  logic        send_enable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant_q     <= '0;
      send_enable <= 1'b0;
    end else begin
      grant_q     <= up_grant;
      send_enable <= link_up & ~far_pause;
    end

  // PORT STATE
  logic [PORTS-1:0][BUF_PTR_W-1:0] next_ptr;      // header of the next record
  logic [PORTS-1:0]                header_valid;
  logic [PORTS-1:0]                header_bad;
  logic [PORTS-1:0][6:0]           header_cost;
  logic [PORTS-1:0][3:0]           header_last_m1;
  logic [PORTS-1:0]                peek_pending;     // peek in flight
  logic [PORTS-1:0]                flushing;
  logic [PORTS-1:0]                peek_go;
  logic [PORTS-1:0]                port_quiet;

  // HEADER CHECK
  // The peek takes only the length. The header's parity is checked when its
  // word reaches the check stage, and a bad header stops its record there.
  // Records are at least five words long, so every read issued before the
  // stop still lies inside the record.
  word_tag_t                       mux_tag;
  word_tag_t                       check_tag;
  logic                            kill_now;      // header at the check stage is bad
  logic                            kill;          // remove the rest of that record
  logic [3:0]                      kill_source;

  // STREAM STATE
  logic                 busy;
  logic [3:0]           cur_source;
  logic [BUF_PTR_W-1:0] cur_addr;
  logic [6:0]           words_left;
  logic [3:0]           cur_last_m1;
  logic [6:0]           cur_cost;
  logic                 cur_dead;
  logic [2:0]           started;

  logic                 pick_valid;
  logic [3:0]           pick_source;
  logic [6:0]           pick_cost;
  logic [3:0]           pick_last_m1;
  logic [BUF_PTR_W-1:0] pick_ptr;
  logic [BUF_PTR_W-1:0] pick_next_ptr;
  logic [3:0]           last_source;

  logic [15:0]          spent;
  logic [15:0]          avail;
  logic [15:0]          spent_next;
  logic [4:0]           queue_count;
  logic                 space_ok;

  // ISSUE
  logic                 start, stream_read, issue_last, source_ready;
  logic [3:0]           issue_source;
  logic [BUF_PTR_W-1:0] issue_addr;
  word_tag_t            issue_tag;
  logic [SOURCES-1:0]   issue_select;

  assign space_ok     = queue_count <= 5'(QUEUE_LIMIT);
  assign source_ready = (pick_source == 4'(RESPONSE)) ||
                        (rd_ready[pick_source[2:0]] && !header_bad[pick_source[2:0]]);
  assign start        = ~busy & pick_valid & started == '0 & space_ok & send_enable & source_ready;
  assign stream_read  = start | (busy & space_ok & ~kill);
  assign issue_source = start ? pick_source : cur_source;
  assign issue_addr   = start ? pick_ptr : cur_addr;
  assign pick_next_ptr = pick_ptr + BUF_PTR_W'(pick_cost);
  assign issue_last   = start ? (pick_cost == 7'd1) : (words_left == 7'd1);
  assign resp_ready   = start & (pick_source == 4'(RESPONSE));

  // A killed record never reaches the link, so its cost is returned. A
  // five-word record ends in the cycle before its stop, so the next record
  // can start in the cycle of the refund.
  assign spent_next = spent + (start ? 16'(pick_cost) : 16'd0) - (kill ? 16'(cur_cost) : 16'd0);

  always_comb begin
    issue_tag.valid    = stream_read;
    issue_tag.source   = issue_source;
    issue_tag.first    = start;
    issue_tag.last     = issue_last;
    issue_tag.live     = issue_source == 4'(RESPONSE) ||
                         (rd_ready[issue_source[2:0]] && !(busy && cur_dead));
    issue_tag.bytes_m1 = !issue_last ? 4'd15 : start ? pick_last_m1 : cur_last_m1;
    issue_tag.cost     = !issue_last ? 7'd0 : start ? pick_cost : cur_cost;
    issue_tag.addr     = issue_addr;
    for (int s = 0; s < SOURCES; s++)
      issue_select[s] = stream_read && issue_tag.live && issue_source == 4'(s);
    issue_tag.select = issue_select;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      cur_source  <= '0;
      cur_addr    <= '0;
      words_left  <= '0;
      cur_last_m1 <= '0;
      cur_cost    <= '0;
      cur_dead    <= 1'b0;
      started     <= '0;
      last_source <= 4'(RESPONSE);
      spent       <= '0;
      avail       <= '0;
    end else begin
      started <= {started[1:0], start};
      if (start) begin
        busy        <= pick_cost != 7'd1;
        cur_source  <= pick_source;
        cur_addr    <= pick_ptr + 1'b1;
        words_left  <= pick_cost - 1'b1;
        cur_last_m1 <= pick_last_m1;
        cur_cost    <= pick_cost;
        cur_dead    <= 1'b0;
        last_source <= pick_source;
      end else if (kill) begin
        busy <= 1'b0;
      end else if (busy && space_ok) begin
        cur_addr   <= cur_addr + 1'b1;
        words_left <= words_left - 1'b1;
        if (words_left == 7'd1) busy <= 1'b0;
      end

      // A buffer that leaves ready in mid-record sends zeros for the rest,
      // because the header already on the link fixes the length.
      if (busy && cur_source != 4'(RESPONSE) && !rd_ready[cur_source[2:0]]) cur_dead <= 1'b1;

      spent <= spent_next;
      avail <= grant_q - spent;
    end

  // SOURCE PICK
  // The available credit, the credit check and the pick are each registered,
  // so a start reaches the pick three cycles later, and no record starts in
  // those cycles.
  logic [SOURCES-1:0] eligible, credit_ok;
  logic [6:0]         source_cost [SOURCES];
  logic [3:0]         source_last_m1 [SOURCES];

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      source_cost[s]    = header_cost[s];
      source_last_m1[s] = header_last_m1[s];
      eligible[s]       = header_valid[s] & ~header_bad[s] & rd_ready[s] & ~flushing[s];
    end
    source_cost[RESPONSE]    = 7'd1;
    source_last_m1[RESPONSE] = 4'd15;
    eligible[RESPONSE]       = resp_valid;
    eligible = eligible & credit_ok;
  end

  // A header that has just arrived gets its credit check one cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) credit_ok <= '0;
    else begin
      for (int s = 0; s < PORTS; s++)
        credit_ok[s] <= header_valid[s] && (avail[15:7] != '0 || avail[6:0] >= source_cost[s]);
      credit_ok[RESPONSE] <= avail != '0;
    end

  logic [SOURCES-1:0] above_last, eligible_above;
  logic               found;
  logic [3:0]         choice;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) above_last[s] = 4'(s) > last_source;
    eligible_above = eligible & above_last;
    found  = 1'b0;
    choice = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (eligible[s]) begin
        found  = 1'b1;
        choice = 4'(s);
      end
    for (int s = SOURCES - 1; s >= 0; s--)
      if (eligible_above[s]) choice = 4'(s);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_valid   <= 1'b0;
      pick_source  <= '0;
      pick_cost    <= '0;
      pick_last_m1 <= '0;
      pick_ptr     <= '0;
    end else begin
      pick_ptr     <= next_ptr[choice[2:0]];
      pick_valid   <= found;
      pick_source  <= choice;
      pick_cost    <= source_cost[choice];
      pick_last_m1 <= source_last_m1[choice];
    end

  // READ PORTS
  for (genvar p = 0; p < PORTS; p++) begin : read_port
    assign rd_en[p]   = issue_select[p] || peek_go[p];
    assign rd_addr[p] = (stream_read && issue_source == 4'(p)) ? issue_addr[BUF_ADDR_W-1:0]
                                                                : next_ptr[p][BUF_ADDR_W-1:0];
  end

  // TAG PIPELINE
  word_tag_t tag_pipe [1:RD_LATENCY];
  reg_header_t response_word;

  logic [SOURCES-1:0] stage_select [1:RD_LATENCY];

  // only the select field is taken, the rest of the tag is unused here
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SOURCES-1:0] select_of(input word_tag_t tag);
    return tag.select;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 1; k <= RD_LATENCY; k++) begin : tag_stage
    word_tag_t previous;

    assign stage_select[k] = select_of(tag_pipe[k]);

    always_comb begin
      previous = k == 1 ? issue_tag : tag_pipe[k == 1 ? 1 : k-1];
      if (kill && previous.source == kill_source) begin
        previous.valid  = 1'b0;
        previous.select = '0;
      end
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) tag_pipe[k] <= '0;
      else     tag_pipe[k] <= previous;
  end

  always_ff @(posedge clk)
    if (resp_ready) response_word <= resp_header;

  word_tag_t return_tag;
  assign return_tag = tag_pipe[RD_LATENCY];

  // HEADER PEEK
  // Each port's next header is read ahead on its own read port, in a cycle
  // when the stream is not reading that port, so the length is known before
  // the record starts. One peek is issued per cycle, so a single unit checks
  // the lengths that come back.
  logic [PORTS-1:0] peek_want;
  logic [RD_LATENCY:1] peek_valid_pipe;
  logic [2:0]       peek_port_pipe [1:RD_LATENCY];
  logic [2:0]       peek_port, peek_return_port;
  logic             peek_return;
  logic [10:0]      peek_length;
  logic             length_ok;

  always_comb begin
    peek_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      peek_want[p] = rd_ready[p] && !flushing[p] && !header_valid[p] && !header_bad[p] &&
                     !peek_pending[p] && next_ptr[p] != rd_commit[p] &&
                     !(stream_read && issue_source == 4'(p));
      if (peek_want[p]) peek_port = 3'(p);
    end
    peek_go = '0;
    if (peek_want != '0) peek_go[peek_port] = 1'b1;
  end

  assign peek_return      = peek_valid_pipe[RD_LATENCY];
  assign peek_return_port = peek_port_pipe[RD_LATENCY];
  assign length_ok        = peek_length >= 11'(MIN_FRAME) && peek_length <= 11'(MAX_FRAME);

  logic [10:0] peek_length_term [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : peek_length_select
    assign peek_length_term[p] = peek_return_port == 3'(p) ? rd_data[p][26:16] : '0;
  end

  always_comb begin
    peek_length = '0;
    for (int p = 0; p < PORTS; p++) peek_length = peek_length | peek_length_term[p];
  end

  for (genvar k = 1; k <= RD_LATENCY; k++) begin : peek_stage
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        peek_valid_pipe[k] <= 1'b0;
        peek_port_pipe[k]  <= '0;
      end else if (k == 1) begin
        peek_valid_pipe[k] <= peek_want != '0;
        peek_port_pipe[k]  <= peek_port;
      end else begin
        peek_valid_pipe[k] <= peek_valid_pipe[k == 1 ? 1 : k-1];
        peek_port_pipe[k]  <= peek_port_pipe[k == 1 ? 1 : k-1];
      end
  end

  logic [SOURCES-1:0] in_flight;

  always_comb begin
    in_flight = mux_tag.select;
    for (int k = 1; k <= RD_LATENCY; k++) in_flight = in_flight | stage_select[k];
  end

  for (genvar p = 0; p < PORTS; p++) begin : quiet
    assign port_quiet[p] = !(busy && cur_source == 4'(p)) && !in_flight[p];
  end

  for (genvar p = 0; p < PORTS; p++) begin : port_state
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        next_ptr[p]          <= '0;
        header_valid[p]      <= 1'b0;
        header_bad[p]        <= 1'b0;
        header_cost[p]       <= '0;
        header_last_m1[p]    <= '0;
        peek_pending[p]         <= '0;
        flushing[p]          <= 1'b0;
        flush_request[p]     <= 1'b0;
        rd_release[p]        <= '0;
      end else if (!rd_ready[p]) begin
        next_ptr[p]          <= '0;
        header_valid[p]      <= 1'b0;
        header_bad[p]        <= 1'b0;
        peek_pending[p]         <= '0;
        flushing[p]          <= 1'b0;
        flush_request[p]     <= 1'b0;
        rd_release[p]        <= '0;
      end else begin
        flush_request[p]     <= 1'b0;
        if (peek_go[p]) peek_pending[p] <= 1'b1;

        if (start && pick_source == 4'(p)) begin
          next_ptr[p]     <= pick_next_ptr;
          header_valid[p] <= 1'b0;
        end

        // A bad header leaves the record length unknown, so the whole
        // buffer is flushed once no read of this port is in flight.
        if (peek_return && peek_return_port == 3'(p) && peek_pending[p]) begin
          peek_pending[p]      <= 1'b0;
          header_valid[p]   <= length_ok;
          header_bad[p]     <= !length_ok;
          header_cost[p]    <= record_cost(peek_length);
          header_last_m1[p] <= 4'(peek_length + 11'd11);
        end
        if (kill_now && check_tag.source == 4'(p)) header_bad[p] <= 1'b1;

        if (header_bad[p] && !flushing[p] && port_quiet[p]) begin
          flushing[p]      <= 1'b1;
          flush_request[p] <= 1'b1;
        end

        if (return_tag.select[p])
          rd_release[p] <= return_tag.addr + 1'b1;
      end
  end

  // SOURCE MUX
  logic [127:0] mux_word;
  logic [15:0]  mux_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst) mux_tag <= '0;
    else begin
      mux_tag <= return_tag;
      if (kill && return_tag.source == kill_source) begin
        mux_tag.valid  <= 1'b0;
        mux_tag.select <= '0;
      end
    end

  logic [127:0] select_word;
  logic [15:0]  select_parity;

  logic [143:0] select_term [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : select_port
    assign select_term[p] = rd_data[p] & {144{return_tag.select[p]}};
  end

  always_comb begin
    select_word   = {32'd0, response_word} & {128{return_tag.select[RESPONSE]}};
    select_parity = '0;
    for (int p = 0; p < PORTS; p++) begin
      select_word   = select_word   | select_term[p][127:0];
      select_parity = select_parity | select_term[p][143:128];
    end
  end

  always_ff @(posedge clk)
    if (kill && return_tag.source == kill_source) begin
      mux_word   <= '0;
      mux_parity <= '0;
    end else begin
      mux_word   <= select_word;
      mux_parity <= select_parity;
    end

  // PARITY CHECK
  logic [15:0]  byte_valid, byte_error;
  logic [127:0] check_word;
  logic [15:0]  check_error;
  logic         word_parity_error;
  /* verilator lint_off UNUSEDSIGNAL */
  word_tag_t    merge_tag;     // source, live and address are no longer needed here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] merge_word;

  always_comb begin
    for (int b = 0; b < 16; b++) byte_valid[b] = 4'(b) <= mux_tag.bytes_m1;
    byte_error = (byte_parity(mux_word) ^ mux_parity) & byte_valid;
    if (!mux_tag.valid || !mux_tag.live || mux_tag.source == 4'(RESPONSE)) byte_error = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      check_tag   <= '0;
      check_error <= '0;
    end else begin
      check_tag   <= mux_tag;
      check_error <= byte_error;
      if (kill && mux_tag.source == kill_source) begin
        check_tag.valid  <= 1'b0;
        check_tag.select <= '0;
        check_error      <= '0;
      end
    end

  always_ff @(posedge clk)
    if (kill && mux_tag.source == kill_source) check_word <= '0;
    else check_word <= mux_word;

  assign word_parity_error = check_error != '0;
  assign kill_now          = check_tag.first && check_error[11:0] != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      merge_tag   <= '0;
      kill        <= 1'b0;
      kill_source <= '0;
    end else begin
      merge_tag   <= check_tag;
      kill        <= kill_now;
      kill_source <= check_tag.source;
      if (kill_now || (kill && check_tag.source == kill_source)) merge_tag.valid <= 1'b0;
    end

  // merge_word stays zero unless merge_tag is valid, which the fill bytes of
  // a flushed word rely on
  always_ff @(posedge clk)
    if (kill_now || (kill && check_tag.source == kill_source)) merge_word <= '0;
    else merge_word <= check_word;

  // COUNTERS
  logic [PORTS-1:0] stream_error;

  always_ff @(posedge clk or posedge rst)
    if (rst) stream_error <= '0;
    else     stream_error <= word_parity_error ? check_tag.select[PORTS-1:0] : '0;

  // The clear is synchronous so that it lands on the flip-flops' own reset.
  logic [PORTS-1:0] counter_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) counter_clear <= '1;
    else     counter_clear <= port_reset;

  for (genvar p = 0; p < PORTS; p++) begin : counter
    always_ff @(posedge clk)
      if (counter_clear[p]) rx_parity[p] <= '0;
      else rx_parity[p] <= rx_parity[p] + 32'(stream_error[p]);
  end

  // BYTE PACKING
  // Each word is rotated to the current fill and merged behind the bytes
  // already held. A record that ends with nothing behind it in the next
  // cycle goes out at once, padded with fill.
  logic [127:0] held;
  logic [3:0]   fill;
  logic [6:0]   held_cost;
  logic         boundary;

  logic [127:0] rotated;
  logic [15:0]  lane_held;
  logic [4:0]   total;
  logic         emit;
  logic [127:0] emit_payload;
  logic [3:0]   emit_code_low, emit_code_high;
  logic [6:0]   emit_cost;

  always_comb begin
    rotated = merge_word;
    if (fill[0]) rotated = {rotated[119:0], rotated[127:120]};
    if (fill[1]) rotated = {rotated[111:0], rotated[127:112]};
    if (fill[2]) rotated = {rotated[95:0],  rotated[127:96]};
    if (fill[3]) rotated = {rotated[63:0],  rotated[127:64]};
    for (int b = 0; b < 16; b++) begin
      lane_held[b] = 4'(b) < fill;
      emit_payload[8*b +: 8] = lane_held[b] ? held[8*b +: 8] : rotated[8*b +: 8];
    end
    total = 5'(fill) + 5'(merge_tag.bytes_m1) + 5'd1;

    emit           = 1'b0;
    emit_code_low  = CODE_CONT;
    emit_code_high = CODE_CONT;
    emit_cost      = held_cost;

    if (merge_tag.valid) begin
      emit = total[4];
      if (merge_tag.first) begin
        if (fill[3]) emit_code_high = CODE_START | {1'b0, fill[2:0]};
        else         emit_code_low  = CODE_START | {1'b0, fill[2:0]};
      end
      if (merge_tag.last && total <= 5'd16) emit_cost = merge_tag.cost;
    end else if (boundary && fill != '0) begin
      emit = 1'b1;
      if (fill <= 4'd8) emit_code_high = CODE_IDLE;
    end
  end

  logic         entry_valid;
  logic [142:0] entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill        <= '0;
      held_cost   <= '0;
      boundary    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= emit;
      if (merge_tag.valid) begin
        boundary <= merge_tag.last;
        fill     <= total[3:0];
        if (total[4]) held_cost <= (merge_tag.last && total > 5'd16) ? merge_tag.cost : 7'd0;
        else if (merge_tag.last) held_cost <= merge_tag.cost;
      end else if (boundary && fill != '0) begin
        fill      <= '0;
        held_cost <= '0;
      end
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++)
      if (merge_tag.valid && (total[4] || !lane_held[b])) held[8*b +: 8] <= rotated[8*b +: 8];
    entry <= {emit_cost, emit_code_high, emit_payload[127:64], emit_code_low, emit_payload[63:0]};
  end

  // OUTPUT QUEUE
  (* syn_ramstyle = "block_ram" *) logic [142:0] queue [QUEUE_DEPTH];
  logic [3:0]   queue_write_ptr, queue_read_ptr;
  logic         out_valid;
  logic [142:0] out_entry;
  logic         queue_pop;

  assign queue_pop = queue_count != '0 && (!out_valid || fifo_ready);

  always_ff @(posedge clk)
    if (entry_valid) queue[queue_write_ptr] <= entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      out_valid       <= 1'b0;
      out_entry       <= '0;
    end else begin
      if (entry_valid) queue_write_ptr <= queue_write_ptr + 1'b1;
      if (queue_pop)   queue_read_ptr  <= queue_read_ptr + 1'b1;
      queue_count <= queue_count + 5'(entry_valid) - 5'(queue_pop);
      if (queue_pop) begin
        out_valid <= 1'b1;
        out_entry <= queue[queue_read_ptr];
      end else if (fifo_ready) begin
        out_valid <= 1'b0;
      end
    end

  assign fifo_write = out_valid & fifo_ready;
  assign fifo_data  = {1'b0, out_entry};

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (entry_valid && !queue_pop && queue_count == 5'(QUEUE_DEPTH))
      $error("packer: output queue overflow");
    if (!merge_tag.valid && merge_word != '0)
      $error("packer: data without a word at the merge stage");
  end
`endif

endmodule
