// Transmit MAC logic ahead of the RGMII output cells.
module tx_mac_core
  import hn_pkg::*;
#(
  parameter int RD_STAGES    = 0,   // extra register stages on the buffer read path
  parameter int OUTPUT_DEPTH = 2    // cycles from the output mux to the SFD at the pins
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_words,           // equal copies of rst, for the queue's words
  input  logic         rst_rewrite,         // and the rewrite

  // transmit buffer, read side
  input  logic         rd_ready,
  output logic         rd_en,
  output logic [9:0]   rd_addr,
  input  logic [143:0] rd_data,
  input  logic [10:0]  rd_commit,
  output logic [10:0]  rd_release,
  output logic         buffer_flush_request,

  input  logic [31:0]  tod_seconds,
  input  logic [29:0]  tod_nanoseconds,
  input  logic [15:0]  tod_fraction,        // top 16 bits
  input  logic         one_step_enable,
  input  logic         transmit_enable,
  input  logic [31:0]  egress_cal,

  output logic         gmii_tx_en,
  output logic [7:0]   gmii_txd,
  output logic [191:0] stats
);

  localparam int READ_LATENCY = 3 + RD_STAGES;     // with the request register below

  localparam logic [1:0] KIND_PREAMBLE = 2'd0;
  localparam logic [1:0] KIND_SFD      = 2'd1;
  localparam logic [1:0] KIND_DATA     = 2'd2;
  localparam logic [1:0] KIND_FCS      = 2'd3;

  // WORD QUEUE
  // Two words are held. A new read is issued only while fewer than two are
  // held or in flight, so an arriving word always has a slot.
  logic [10:0]  read_pointer;               // next word to read
  logic [10:0]  head_pointer;               // word at the front of the queue
  logic [READ_LATENCY-1:0] read_pipe;
  logic [2:0]   in_flight;
  logic [1:0]   queue_count;
  logic [143:0] word0, word1;
  logic [15:0]  bad0, bad1;                  // byte parity errors of word0 and word1
  logic [15:0]  arrive_bad;
  logic         pop, restart, flushing, flush_next, issue, arrive;
  logic [10:0]  commit_local;               // rd_commit a cycle late
  logic [1:0]   release_behind;             // head_pointer - rd_release, so no compare of the two
  logic         ready_local;                // rd_ready a cycle late
  logic [10:0]  read_next;                  // read_pointer + 1
  logic         word_waiting;               // read_pointer differs from the last commit copy
  logic         commit_moved;               // commit_local differs from the last commit copy
  logic         room;                       // fewer than two words held or in flight, no flush

  // The buffer's ready is copied beside the queue and the framer, which it
  // resets: its own flop sits with the buffer's handshake and reached the
  // framer of port 4 in 8.10 ns in run 26. The MAC leaves and enters ready
  // a cycle after the buffer, inside the buffer's reset handshake.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) ready_local <= 1'b0;
    else     ready_local <= rd_ready;

  assign restart = !ready_local;

  // The framer has a copy of its own: the one flop, placed between the
  // buffer and the queue, reached the framer's enables over a 4.91 ns route
  // (clk_ref, grade 8, run 91 seed 4). The keeps stop synthesis merging
  // the two.
  logic ready_framer, restart_framer;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) ready_framer <= 1'b0;
    else     ready_framer <= rd_ready;

  assign restart_framer = !ready_framer;
  assign arrive  = read_pipe[READ_LATENCY-1];
  assign issue   = (word_waiting || commit_moved) && room;

  // The commit pointer is copied beside the queue: from the buffer's
  // register it ran into the issue decision across the port's region
  // (8.05 ns on port 7 in run 25). A late copy only delays a read, and it
  // is zero before the buffer is ready again after a reset.
  always_ff @(posedge clk or posedge rst)
    if (rst)          commit_local <= '0;
    else if (restart) commit_local <= '0;
    else              commit_local <= rd_commit;

  // ISSUE FLAGS
  // The pointer compare and the count are taken a cycle ahead, so that the
  // read request is one LUT from flops (the compare and count ran into
  // rd_en at 8.0 to 8.3 ns on grade 7 in run 35). The compare is made
  // against the commit copy of the cycle before, and a commit that moved in
  // between always leaves a word to read, because the read pointer never
  // passes the older copy and the commit is never more than 1024 words
  // ahead of it. Together the two flags equal the compare of the read
  // pointer with commit_local, so no read comes later than before.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_next    <= 11'd1;
      word_waiting <= 1'b0;
      commit_moved <= 1'b0;
      room         <= 1'b1;
    end else if (restart) begin
      read_next    <= 11'd1;
      word_waiting <= 1'b0;
      commit_moved <= 1'b0;
      room         <= 1'b1;
    end else begin
      if (issue) read_next <= read_next + 11'd1;
      word_waiting <= issue ? read_next != commit_local : read_pointer != commit_local;
      commit_moved <= rd_commit != commit_local;
      room         <= !flush_next
                      && 3'({1'b0, queue_count} + in_flight + {2'd0, issue} - {2'd0, pop}) < 3'd2;
    end

  // The read request is registered here, so that the issue decision stays
  // beside the queue and the buffer's read stages get a whole cycle (port
  // 2's issue was placed by the buffer in run 23, with 6.2 ns of routing
  // through it). A request made as the buffer leaves ready reaches it in
  // its reset handshake, and its word is not awaited.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_en   <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en   <= issue && !restart;
      rd_addr <= read_pointer[9:0];
    end

  always_comb
    for (int b = 0; b < 16; b++)
      arrive_bad[b] = ^{rd_data[128 + b], rd_data[8*b +: 8]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pointer <= '0;
      head_pointer <= '0;
      rd_release   <= '0;
      release_behind <= '0;
      read_pipe    <= '0;
      in_flight    <= '0;
      queue_count  <= '0;
    end else if (restart) begin
      read_pointer <= '0;
      head_pointer <= '0;
      rd_release   <= '0;
      release_behind <= '0;
      read_pipe    <= '0;
      in_flight    <= '0;
      queue_count  <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], issue};
      in_flight <= in_flight + {2'd0, issue} - {2'd0, arrive};
      if (issue) read_pointer <= read_pointer + 11'd1;

      if (pop) head_pointer <= head_pointer + 11'd1;
      queue_count <= queue_count + {1'b0, arrive} - {1'b0, pop};

      // the released pointer crosses in Gray code, so it moves one word at a time
      if (release_behind != 2'd0) rd_release <= rd_release + 11'd1;
      release_behind <= release_behind + {1'b0, pop} - {1'b0, release_behind != 2'd0};
    end

  // The queue's words are not held in a restart, which empties the queue:
  // the restart in their enables took the copy of ready to 288 enables
  // over a 4.11 ns route (clk_ref, grade 8, run 93 seed 2). A word written
  // then is never read, because the count is zero after it and the next
  // arrival writes word0.
  always_ff @(posedge clk or posedge rst_words)
    if (rst_words) begin
      word0 <= '0;
      word1 <= '0;
      bad0  <= '0;
      bad1  <= '0;
    end else begin
      if (pop) begin
        word0 <= word1;
        bad0  <= bad1;
      end
      if (arrive) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
          word0 <= rd_data;
          bad0  <= arrive_bad;
        end else begin
          word1 <= rd_data;
          bad1  <= arrive_bad;
        end
      end
    end

  // HEADER FIELDS
  frame_header_t header;

  assign header = frame_header_t'(word0[95:0]);

  // FRAMER
  typedef enum logic [2:0] {
    F_IDLE, F_CHECK, F_COMMIT, F_WAIT, F_PREAMBLE, F_DATA, F_FLUSH
  } framer_state_t;

  framer_state_t state;
  logic [3:0]    gap_count;
  logic [2:0]    preamble_count;
  logic [3:0]    lane;
  logic [10:0]   bytes_left;
  logic          header_good, frame_one_step, frame_parity_error, record_committed;
  logic [10:0]   frame_bytes;
  logic [31:0]   ref_seconds, ref_nanoseconds;
  logic [10:0]   committed, cost;            // flops, see record_committed
  logic [7:0]    lane_byte;
  logic          lane_parity_error, last_byte, lane_end;
  logic [119:0]  lane_bytes;                 // bytes after the current one, current first
  logic [14:0]   lane_bad;
  logic          lane_zero;                  // current byte is byte 0 of word0
  logic          count_parity;

  // The bytes of a word shift through a register rather than a 16-way mux
  // by lane, which with the parity error and the end-of-frame count was
  // seven LUT levels (port 2 in run 25). Byte 0 of each new word is taken
  // from the queue's front in the cycle after the pop.
  assign lane_byte         = lane_zero ? word0[7:0] : lane_bytes[7:0];
  assign lane_parity_error = lane_zero ? bad0[0] : lane_bad[0];
  assign flushing          = state == F_FLUSH;
  assign flush_next        = flushing || (state == F_CHECK && !header_good);

  // head of the rewrite stream
  logic       head_valid, head_parity_error;
  logic [1:0] head_kind;
  logic [7:0] head_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state                <= F_IDLE;
      gap_count            <= '0;
      preamble_count       <= '0;
      lane                 <= '0;
      bytes_left           <= '0;
      last_byte            <= 1'b0;
      lane_end             <= 1'b0;
      lane_bytes           <= '0;
      lane_bad             <= '0;
      lane_zero            <= 1'b0;
      header_good          <= 1'b0;
      record_committed     <= 1'b0;
      committed            <= '0;
      cost                 <= '0;
      frame_one_step       <= 1'b0;
      frame_parity_error   <= 1'b0;
      frame_bytes          <= '0;
      ref_seconds          <= '0;
      ref_nanoseconds      <= '0;
      buffer_flush_request <= 1'b0;
      count_parity         <= 1'b0;
      head_valid           <= 1'b0;
      head_kind            <= KIND_PREAMBLE;
      head_byte            <= '0;
      head_parity_error    <= 1'b0;
    end else begin
      buffer_flush_request <= 1'b0;
      count_parity         <= 1'b0;
      head_valid           <= 1'b0;
      head_kind            <= KIND_PREAMBLE;
      head_byte            <= 8'h00;
      head_parity_error    <= 1'b0;
      if (gap_count != 4'd0) gap_count <= gap_count - 4'd1;

      // F_COMMIT reads this two cycles after the length is latched. The
      // words committed beyond the head and the frame's cost in words are
      // flops: as a subtraction from commit_local and a sum on frame_bytes
      // they were five levels behind two long routes (clk_ref, grade 7, run
      // 88 seed 6). committed is taken from rd_commit, so it equals
      // commit_local - head_pointer whenever the framer is in F_CHECK or
      // F_COMMIT: no pop or restart falls in the cycle before those states.
      // Both are checked in simulation.
      record_committed <= committed >= cost && committed <= 11'(BUF_WORDS);
      committed        <= rd_commit - head_pointer;

      // A frame in progress is cut short when the buffer leaves ready.
      if (restart_framer) begin
        if (state == F_DATA || state == F_PREAMBLE) gap_count <= 4'd11;
        state <= F_IDLE;
      end else begin
        case (state)
          // header word at the front of the queue
          F_IDLE:
            if (queue_count != 2'd0) begin
              frame_bytes     <= header.length;
              cost            <= (header.length + 11'd27) >> 4;
              ref_seconds     <= header.seconds;
              ref_nanoseconds <= header.nanoseconds;
              frame_one_step  <= header.flag;
              header_good     <= bad0[11:0] == 12'd0 && header.kind == REC_FRAME
                                 && header.length >= 11'(MIN_FRAME) && header.length <= 11'(MAX_FRAME);
              state           <= F_CHECK;
            end

          // a bad header gives no usable length, so the buffer is emptied
          F_CHECK:
            if (!header_good) begin
              buffer_flush_request <= 1'b1;
              count_parity         <= 1'b1;
              state                <= F_FLUSH;
            end else begin
              state <= F_COMMIT;
            end

          F_COMMIT:
            if (record_committed) state <= F_WAIT;

          F_WAIT:
            if (gap_count == 4'd0 && transmit_enable) begin
              frame_one_step <= frame_one_step && one_step_enable;
              preamble_count <= '0;
              state          <= F_PREAMBLE;
            end

          F_PREAMBLE: begin
            head_valid     <= 1'b1;
            preamble_count <= preamble_count + 3'd1;
            if (preamble_count == 3'd7) begin
              head_kind          <= KIND_SFD;
              head_byte          <= 8'hD5;
              lane               <= 4'd12;
              lane_bytes         <= {88'd0, word0[127:96]};
              lane_bad           <= {11'd0, bad0[15:12]};
              lane_zero          <= 1'b0;
              bytes_left         <= frame_bytes;
              last_byte          <= 1'b0;
              lane_end           <= 1'b0;
              frame_parity_error <= 1'b0;
              state              <= F_DATA;
            end else begin
              head_byte <= 8'h55;
            end
          end

          F_DATA: begin
            head_valid        <= 1'b1;
            head_kind         <= bytes_left <= 11'd4 ? KIND_FCS : KIND_DATA;
            head_byte         <= lane_byte;
            head_parity_error <= lane_parity_error;
            lane              <= lane + 4'd1;
            bytes_left        <= bytes_left - 11'd1;
            last_byte         <= bytes_left == 11'd2;
            lane_end          <= lane == 4'd14;
            lane_zero         <= lane == 4'd15;
            lane_bytes        <= lane_zero ? word0[127:8] : {8'd0, lane_bytes[119:8]};
            lane_bad          <= lane_zero ? bad0[15:1] : {1'b0, lane_bad[14:1]};
            if (lane_parity_error) frame_parity_error <= 1'b1;
            if (last_byte) begin
              count_parity <= frame_parity_error || lane_parity_error;
              gap_count    <= 4'd11;
              state        <= F_IDLE;
            end
          end

          // held until the buffer reset handshake takes ready low
          F_FLUSH: ;

          default: state <= F_IDLE;
        endcase
      end
    end

  // The pop is registered, formed from the framer's state of the cycle
  // before: as a decode of the state it fanned out to the enables of both
  // queue words over routes of 3.4 ns (clk_ref, run 80 seed 1). It equals
  // state == F_DATA && (last_byte || lane_end), checked in simulation.
  always_ff @(posedge clk or posedge rst)
    if (rst) pop <= 1'b0;
    else     pop <= !restart_framer && state == F_DATA && !last_byte
                    && (bytes_left == 11'd2 || lane == 4'd14);

  // REWRITE
  logic [7:0]  rewrite_byte;
  logic        rewrite_valid;
  logic        frame_sent, count_one_step, count_not_event, count_saturated;
  logic [10:0] frame_length;

  egress_rewrite #(.OUTPUT_DEPTH(OUTPUT_DEPTH)) rewrite (
    .clk,
    .rst                (rst_rewrite),
    .in_valid           (head_valid),
    .in_kind            (head_kind),
    .in_byte            (head_byte),
    .in_parity_error    (head_parity_error),
    .in_one_step        (frame_one_step),
    .in_ref_seconds     (ref_seconds),
    .in_ref_nanoseconds (ref_nanoseconds),
    .tod_seconds,
    .tod_nanoseconds,
    .tod_fraction,
    .egress_cal,
    .out_valid          (rewrite_valid),
    .out_byte           (rewrite_byte),
    .frame_sent,
    .frame_length,
    .count_one_step,
    .count_not_event,
    .count_saturated
  );

  assign gmii_tx_en = rewrite_valid;
  assign gmii_txd   = rewrite_byte;

  // STATISTICS
  logic [31:0] tx_frames, tx_bytes, tx_one_step, tx_not_event, tx_saturated, tx_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_frames    <= '0;
      tx_bytes     <= '0;
      tx_one_step  <= '0;
      tx_not_event <= '0;
      tx_saturated <= '0;
      tx_parity    <= '0;
    end else begin
      if (frame_sent)      tx_frames    <= tx_frames + 32'd1;
      if (frame_sent)      tx_bytes     <= tx_bytes + {21'd0, frame_length};
      if (count_one_step)  tx_one_step  <= tx_one_step + 32'd1;
      if (count_not_event) tx_not_event <= tx_not_event + 32'd1;
      if (count_saturated) tx_saturated <= tx_saturated + 32'd1;
      if (count_parity)    tx_parity    <= tx_parity + 32'd1;
    end

  assign stats = {tx_parity, tx_saturated, tx_not_event, tx_one_step, tx_bytes, tx_frames};

  // header bits not used here
  logic unused;
  assign unused = ^{header.zero_hi, header.zero_mid, header.zero_lo, header.port};

  // CHECKS
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!restart
        && issue != (!flushing && read_pointer != commit_local && {1'b0, queue_count} + in_flight < 3'd2))
      $error("tx_mac_core: issue flags differ from the pointer compare and count");

  always @(posedge clk)
    if (state == F_DATA && !restart
        && (lane_byte != word0[8*lane +: 8] || lane_parity_error != bad0[lane]))
      $error("tx_mac_core: shifted byte differs from byte %0d of the queue's front", lane);

  always @(posedge clk)
    if (11'(head_pointer - rd_release) != {9'd0, release_behind})
      $error("tx_mac_core: release count differs from the pointers");

  // the queue's words as held through a restart, before they were freed
  logic [143:0] model_word0, model_word1;
  logic [15:0]  model_bad0, model_bad1;

  always @(posedge clk or posedge rst)
    if (rst) begin
      model_word0 <= '0;
      model_word1 <= '0;
      model_bad0  <= '0;
      model_bad1  <= '0;
    end else if (!restart) begin
      if (pop) begin
        model_word0 <= model_word1;
        model_bad0  <= model_bad1;
      end
      if (arrive) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
          model_word0 <= rd_data;
          model_bad0  <= arrive_bad;
        end else begin
          model_word1 <= rd_data;
          model_bad1  <= arrive_bad;
        end
      end
    end

  always @(posedge clk) begin
    if (queue_count != 2'd0 && (word0 != model_word0 || bad0 != model_bad0))
      $error("tx_mac_core: the queue's front differs from the word held through restarts");
    if (queue_count == 2'd2 && (word1 != model_word1 || bad1 != model_bad1))
      $error("tx_mac_core: the queue's second word differs from the word held through restarts");
    if (!restart && queue_count == 2'd0
        && ((state == F_DATA && lane_zero) || state == F_PREAMBLE))
      $error("tx_mac_core: the framer reads the front of an empty queue");
  end

  always @(posedge clk)
    if (ready_framer != ready_local)
      $error("tx_mac_core: the framer's copy of ready differs from the queue's");

  always @(posedge clk)
    if (pop != (state == F_DATA && (last_byte || lane_end)))
      $error("tx_mac_core: registered pop differs from the framer's state");

  always @(posedge clk)
    if ((state == F_CHECK || state == F_COMMIT)
        && (committed != 11'(commit_local - head_pointer) || cost != 11'((frame_bytes + 11'd27) >> 4)))
      $error("tx_mac_core: committed words %0d or cost %0d differ from the pointers and the length",
             committed, cost);
`endif

endmodule
