// Frame locator: aligns host records into the transmit buffers, adds the FCS and commits per checked block.
module locator
  import hn_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // downstream link FIFO
  input  logic                               fifo_valid,
  input  logic [143:0]                       fifo_data,
  output logic                               fifo_pop,

  // transmit buffers
  input  logic [PORTS-1:0]                   wr_ready,
  output logic [PORTS-1:0]                   wr_en,
  output logic [BUF_ADDR_W-1:0]              wr_addr,
  output logic [BUF_DATA_W-1:0]              wr_data,
  output logic [PORTS-1:0][BUF_PTR_W-1:0]    wr_commit,
  input  logic [PORTS-1:0][BUF_PTR_W-1:0]    wr_released,
  input  logic [PORTS-1:0]                   port_reset,    // RESET[p], a core register

  // register bus
  output logic                               reg_valid,
  output reg_header_t                        reg_request,
  input  logic                               reg_ready,
  output logic [7:0]                         reg_accounted,

  // credits
  output logic [PORTS-1:0][15:0]             port_limit,
  output logic [15:0]                        up_grant,
  output logic                               far_pause,
  output logic                               link_up,

  // stats[64p +: 32] TX_DISCARDS and stats[64p+32 +: 32] TX_OVERFLOW of port p,
  // then from bit 512 LINK_FRAMING, LINK_DISCARDS, LINK_LOST_WORDS,
  // LINK_CREDIT_ERR and REG_DROPS
  output logic [21*32-1:0]                   stats
);

  // LOCAL RESET
  logic rst_local;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam logic [1:0] FATE_WRITE    = 2'd0;
  localparam logic [1:0] FATE_DISCARD  = 2'd1;
  localparam logic [1:0] FATE_OVERFLOW = 2'd2;

  typedef struct packed {
    logic [127:0] data;
    logic         has_start;
    logic [3:0]   start;       // byte lane of the START code
    logic [1:0]   broken;      // per link word, IDLE or a bad code
    logic [2:0]   block;       // block tag
  } entry_t;

  // One word of the pipeline between the aligner and the buffer write.
  typedef struct packed {
    logic         valid;       // holds a record word
    logic [127:0] data;
    logic [4:0]   count;       // record bytes in the word, 1 to 16
    logic         first;
    logic         last;        // last data word of a frame
    logic         spill;       // FCS bytes that did not fit the last word
    logic         final_word;  // the record ends with this word
    logic [2:0]   block;       // block tag of the record's last byte
    logic         mark;        // the pending report applies before this word
    logic         cut;         // the record in progress is broken
  } word_t;

  typedef struct packed {
    logic         valid;
    logic         write;
    logic [2:0]   port;
    logic [9:0]   addr;
    logic [127:0] data;
    logic [4:0]   count;
    logic         last;
    logic         spill;
    logic         done;        // record end event
    logic         done_reg;
    logic [1:0]   done_fate;
    logic [6:0]   done_cost;
    logic [10:0]  done_end;
    logic [1:0]   done_epoch;
    logic [2:0]   done_block;
    logic         mark;
  } stage_t;

  // frame records keep {port, fate, cost, end, epoch} in body[24:0],
  // register requests {data, address, tag, write}
  typedef struct packed {
    logic        reg_request;
    logic [2:0]  block;
    logic [56:0] body;
  } pending_t;

  // READ

  logic       freeze;           // decide stage waits on a bad report
  logic       hold;             // copy of freeze for the space check
  logic       drop;             // aligner is done with slot 0
  entry_t [1:0] slot;           // window, slot 0 is the oldest entry
  logic [1:0] slot_valid;
  logic       take_data, take_report;
  logic [2:0] skid_count;
  logic [2:0] block_tag;
  logic [3:0] code_0, code_1;
  entry_t     incoming;

  typedef enum logic [1:0] {REP_EMPTY, REP_WAIT, REP_SENT} rep_state_t;
  rep_state_t rep_state;
  logic       rep_good;
  logic [2:0] rep_port;
  logic [15:0] rep_count;
  logic [7:0] rep_sent;
  logic [2:0] rep_block;
  logic [2:0] rep_before;       // data entries still ahead of the report
  logic       rep_release;      // commit stage has applied it

  function automatic logic code_bad(input logic [3:0] code);
    return code >= 4'h2 && code <= 4'h7;
  endfunction

  assign code_0      = fifo_data[E_W0+64 +: 4];
  assign code_1      = fifo_data[E_W1+64 +: 4];
  assign take_data   = fifo_valid && !fifo_data[E_REPORT] && skid_count != 3'd4;
  assign take_report = fifo_valid && fifo_data[E_REPORT] && rep_state == REP_EMPTY;
  assign fifo_pop    = take_data || take_report;

  always_comb begin
    incoming.data      = {fifo_data[E_W1 +: 64], fifo_data[E_W0 +: 64]};
    incoming.has_start = code_0[3] || code_1[3];
    incoming.start     = code_0[3] ? {1'b0, code_0[2:0]} : {1'b1, code_1[2:0]};
    incoming.broken    = {code_1 == CODE_IDLE || code_bad(code_1), code_0 == CODE_IDLE || code_bad(code_0)};
    incoming.block     = block_tag + 3'(fifo_data[E_BLOCK]);
  end

  // The report's zero field is never checked.
  /* verilator lint_off UNUSEDSIGNAL */
  report_t incoming_report;
  /* verilator lint_on UNUSEDSIGNAL */
  assign incoming_report = fifo_data[$bits(report_t)-1:0];

  logic framing_read;
  assign framing_read = take_data && (code_bad(code_0) || code_bad(code_1) || (code_0[3] && code_1[3]));

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) block_tag <= '0;
    else if (take_data && fifo_data[E_BLOCK]) block_tag <= block_tag + 3'd1;

  // reports
  logic mark_now;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      rep_state  <= REP_EMPTY;
      rep_good   <= 1'b0;
      rep_port   <= '0;
      rep_count  <= '0;
      rep_sent   <= '0;
      rep_block  <= '0;
      rep_before <= '0;
      up_grant   <= '0;
      far_pause  <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      if (take_report) begin
        rep_state  <= REP_WAIT;
        rep_good   <= incoming_report.good;
        rep_port   <= incoming_report.port;
        rep_count  <= incoming_report.port_count;
        rep_sent   <= incoming_report.reg_sent;
        rep_block  <= block_tag;
        rep_before <= skid_count + 3'(slot_valid[0]) + 3'(slot_valid[1]) - 3'(drop);
        if (incoming_report.good) begin
          up_grant  <= incoming_report.stream;
          far_pause <= incoming_report.pause;
          link_up   <= incoming_report.lock;
        end else
          link_up <= 1'b0;
      end else if (rep_state == REP_WAIT) begin
        if (mark_now)  rep_state <= REP_SENT;
        if (drop)      rep_before <= rep_before - 3'd1;
      end else if (rep_state == REP_SENT && rep_release)
        rep_state <= REP_EMPTY;
    end

  // SKID BUFFER
  // Four entries, so that the window still gets one entry per cycle after a
  // cycle spent popping a report.
  entry_t     skid [4];
  logic [1:0] skid_write, skid_read;
  logic       load_1;

  always_ff @(posedge clk)
    if (take_data) skid[skid_write] <= incoming;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      if (take_data) skid_write <= skid_write + 2'd1;
      if (load_1)    skid_read  <= skid_read + 2'd1;
      skid_count <= skid_count + 3'(take_data) - 3'(load_1);
    end

  // WINDOW
  // A record word is any 16 bytes of the two slots.
  logic       shift_window;

  assign shift_window = drop || !slot_valid[0];
  assign load_1       = (shift_window || !slot_valid[1]) && skid_count != 3'd0;

  always_ff @(posedge clk) begin
    if (shift_window) slot[0] <= slot[1];
    if (load_1)       slot[1] <= skid[skid_read];
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) slot_valid <= '0;
    else begin
      if (shift_window) slot_valid[0] <= slot_valid[1];
      if (load_1)            slot_valid[1] <= 1'b1;
      else if (shift_window) slot_valid[1] <= 1'b0;
    end

  // ALIGN

  typedef enum logic [1:0] {HUNT, FIRST, BODY, SPILL} mode_t;
  mode_t       mode, mode_next;
  logic [3:0]  pos, pos_next;             // byte lane in slot 0 where the next word begins
  logic [10:0] remain, remain_next;       // record bytes not yet sent to the pipeline
  logic        remain_big, remain_small;  // remain >= 16, remain <= 16
  logic        big_next, small_next;
  logic [4:0]  spill_count;
  logic [2:0]  spill_block;
  word_t       word, emit;                // word is the aligner's output register
  logic        framing_align, framing_aligned;

  // header of the word sent in the previous cycle
  logic        w_frame, w_request, w_long, w_kind_frame;
  logic [10:0] w_length;

  // Comparisons on the aligner's control path are written as gates, so that
  // they map to LUTs rather than to slower carry chains.
  function automatic logic below(input logic [4:0] a, input logic [4:0] b);
    logic less;
    less = 1'b0;
    for (int i = 0; i < 5; i++) less = (!a[i] && b[i]) || (!(a[i] ^ b[i]) && less);
    return less;
  endfunction

  assign w_length  = word.data[26:16];
  assign w_long    = &w_length[10:5] || (w_length[10:4] == 7'b1111101 && |w_length[3:0]);
  assign w_request = word.data[3:0] == REC_REG_REQ;
  assign w_kind_frame = word.data[3:0] == REC_FRAME;
  assign w_frame   = w_kind_frame && |w_length[10:6] && !w_long;

  // A frame has at least 56 bytes after its first word, so every word up to
  // the last one takes 16 bytes and the length is needed only for the state.
  logic        found, need_next, full_take, enough, at_or_after;
  logic [3:0]  shift;
  logic [4:0]  take, stop;                // stop is pos + remain, kept as a register
  logic        broken;

  // The window conditions are formed for each kind of word on its own (a
  // HUNT word from the START lane, a full word from pos, a part word up to
  // stop) and only then chosen by mode, so that no compare waits on a mux of
  // its operands. The window decision is the clk_core limit at full size.
  logic        need_hunt, need_full, need_part;
  logic        enough_hunt, enough_full, enough_part;
  logic        broken_hunt, broken_full, broken_part;
  logic        start_before_pos, start_before_stop;
  logic        drop_full, drop_part, drop_hunt;

  always_comb begin
    at_or_after = !below(5'(slot[0].start), 5'(pos));
    found       = slot_valid[0] && slot[0].has_start && at_or_after;
    shift       = mode == HUNT ? slot[0].start : pos;
    full_take   = mode != BODY || remain_big;
    take        = full_take ? 5'd16 : remain[4:0];

    need_hunt   = slot[0].start != 4'd0;
    need_full   = pos != 4'd0;
    need_part   = stop[4] && stop[3:0] != 4'd0;
    enough_hunt = slot_valid[0] && (!need_hunt || slot_valid[1]);
    enough_full = slot_valid[0] && (!need_full || slot_valid[1]);
    enough_part = slot_valid[0] && (!need_part || slot_valid[1]);

    // A START or an IDLE word under a record word breaks the record.
    start_before_pos  = below(5'(slot[1].start), 5'(pos));
    start_before_stop = below(5'(slot[1].start), 5'(stop[3:0]));
    broken_hunt = (need_hunt && slot[1].has_start && below(5'(slot[1].start), 5'(slot[0].start)))
               || (slot[0].start[3] && slot[0].start[2:0] != 3'd0 && slot[1].broken[1])
               || (need_hunt && slot[1].broken[0]) || slot[0].broken[1]
               || (!slot[0].start[3] && slot[0].broken[0]);
    broken_full = (slot[0].has_start && at_or_after)
               || (need_full && slot[1].has_start && start_before_pos)
               || (pos[3] && pos[2:0] != 3'd0 && slot[1].broken[1])
               || (need_full && slot[1].broken[0]) || slot[0].broken[1]
               || (!pos[3] && slot[0].broken[0]);
    broken_part = (slot[0].has_start && at_or_after && below(5'(slot[0].start), stop))
               || (need_part && slot[1].has_start && start_before_stop)
               || (stop[4] && stop[3] && stop[2:0] != 3'd0 && slot[1].broken[1])
               || (need_part && slot[1].broken[0])
               || ((stop[4] || (stop[3] && stop[2:0] != 3'd0)) && slot[0].broken[1])
               || (!pos[3] && slot[0].broken[0]);

    need_next = mode == HUNT ? need_hunt : full_take ? need_full : need_part;
    enough    = mode == HUNT ? enough_hunt : full_take ? enough_full : enough_part;
    broken    = mode == HUNT ? broken_hunt : full_take ? broken_full : broken_part;

    drop_hunt = slot_valid[0] && (!found || enough_hunt);
    drop_full = enough_full && !broken_full;
    drop_part = stop[4] && enough_part && !broken_part;
  end

  // lanes past the record's end are zero in the buffer and in the CRC
  function automatic logic [127:0] lane_mask(input logic [4:0] count);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) mask[8*b +: 8] = {8{5'(b) < count}};
    return mask;
  endfunction

  // Byte shifter, widest step first, so that each step only keeps the
  // bytes that the later steps can still reach.
  function automatic logic [127:0] window_bytes(input logic [247:0] window, input logic [3:0] amount);
    logic [183:0] by_8;
    logic [151:0] by_4;
    logic [135:0] by_2;
    by_8 = amount[3] ? window[64 +: 184] : window[0 +: 184];
    by_4 = amount[2] ? by_8[32 +: 152]   : by_8[0 +: 152];
    by_2 = amount[1] ? by_4[16 +: 136]   : by_4[0 +: 136];
    return amount[0] ? by_2[8 +: 128] : by_2[0 +: 128];
  endfunction

  // next values of remain and stop, ready before the emit decision
  logic [10:0] first_rest, body_rest;
  logic        body_rest_big, body_rest_small;
  logic [4:0]  first_stop;

  always_comb begin
    first_rest      = w_length - 11'd24;
    first_stop      = 5'(pos) + w_length[4:0] + 5'd8;
    body_rest       = remain - 11'd16;
    body_rest_big   = |body_rest[10:4];
    body_rest_small = body_rest[10:5] == 6'd0 && (!body_rest[4] || body_rest[3:0] == 4'd0);
  end

  always_comb begin
    emit        = '0;
    emit.data   = window_bytes({slot[1].data[119:0], slot[0].data}, shift) & lane_mask(take);
    emit.count  = take;
    emit.block  = need_next ? slot[1].block : slot[0].block;
    mode_next   = mode;
    pos_next    = pos;
    remain_next = remain;
    big_next    = remain_big;
    small_next  = remain_small;

    framing_align = 1'b0;

    unique case (mode)
      HUNT:
        if (found && enough && broken) begin
          pos_next      = '0;
          framing_align = 1'b1;
        end else if (found && enough) begin
          emit.valid = 1'b1;
          emit.first = 1'b1;
          pos_next   = slot[0].start;
          mode_next  = FIRST;
        end else if (slot_valid[0] && !found) begin
          pos_next = '0;
        end

      // A register request ends with its first word, and another type is
      // rescanned from lane 0 of the entry after its START, because such a
      // record can be as short as 16 bytes. A frame header is taken on trust
      // for its second word, so that its length check stays off this path.
      // A bad length then rescans from lane 0 of the next entry.
      FIRST:
        if (!w_kind_frame) begin
          mode_next = HUNT;
          if (!w_request) pos_next = '0;
        end else if (enough && broken) begin
          emit.cut      = 1'b1;
          mode_next     = HUNT;
          framing_align = w_frame;
        end else begin
          emit.valid  = enough;
          if (w_frame) mode_next = BODY;
          else         mode_next = HUNT;
          if (!w_frame) pos_next = '0;
          remain_next = enough ? first_rest : first_rest + 11'd16;
          big_next    = 1'b1;
          small_next  = 1'b0;
        end

      BODY:
        if (enough && broken) begin
          emit.cut      = 1'b1;
          mode_next     = HUNT;
          framing_align = 1'b1;
        end else if (enough) begin
          emit.valid      = 1'b1;
          emit.last       = remain_small;
          emit.final_word = remain_small && remain[4:0] <= 5'd12;
          pos_next        = pos + take[3:0];
          remain_next     = body_rest;
          big_next        = body_rest_big;
          small_next      = body_rest_small;
          if (remain_small) begin
            if (remain[4:0] > 5'd12) mode_next = SPILL;
            else                     mode_next = HUNT;
          end
        end

      SPILL: begin
        emit.valid      = 1'b1;
        emit.data       = '0;
        emit.count      = spill_count;
        emit.block      = spill_block;
        emit.spill      = 1'b1;
        emit.final_word = 1'b1;
        mode_next       = HUNT;
      end
    endcase

    // A bad report rescans from lane 0 of the first entry behind it, because
    // the record in progress may have hidden a START there.
    if (mark_now && !rep_good) begin
      emit.valid    = 1'b0;
      emit.cut      = 1'b0;
      framing_align = 1'b0;
      mode_next     = HUNT;
      pos_next      = '0;
    end

    emit.mark = mark_now;
    if (freeze) framing_align = 1'b0;
  end

  // Drop is formed apart from the case above, as an OR of one term per kind
  // of word, each gated by its mode, because it enables the whole window.
  logic       bad_mark;
  logic [3:0] drop_mode;                  // HUNT, FIRST frame, BODY full, BODY part

  always_comb begin
    bad_mark  = mark_now && !rep_good;
    drop_mode = {mode == HUNT, mode == FIRST && w_kind_frame, mode == BODY && remain_big,
                 mode == BODY && !remain_big} & {4{!freeze && !bad_mark}};
    drop      = (bad_mark && rep_before != 3'd0) || (drop_mode[3] && drop_hunt)
             || ((drop_mode[2] || drop_mode[1]) && drop_full) || (drop_mode[0] && drop_part);
  end

  // A report that follows the previous one with no data between them (a
  // lock loss) is let through while the aligner waits for the entry after
  // the last one ahead of it. Nothing can end in that entry, and a bad
  // report then drops it and resumes after it.
  logic stuck, alone;

  assign alone    = slot_valid == 2'b01 && skid_count == 3'd0;
  assign mark_now = rep_state == REP_WAIT && !freeze
                    && (rep_before == 3'd0 || (rep_before == 3'd1 && stuck && alone));

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) stuck <= 1'b0;
    else     stuck <= alone && mode != SPILL && !emit.valid && !drop && !freeze;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      mode         <= HUNT;
      pos          <= '0;
      remain       <= '0;
      remain_big   <= 1'b0;
      remain_small <= 1'b0;
      stop         <= '0;
      spill_count  <= '0;
      spill_block  <= '0;
      word         <= '0;
    end else if (!freeze) begin
      mode         <= mode_next;
      pos          <= pos_next;
      remain       <= remain_next;
      remain_big   <= big_next;
      remain_small <= small_next;
      if (mode == FIRST)                   stop <= emit.valid ? first_stop : first_stop ^ 5'd16;
      else if (mode == BODY && emit.valid) stop <= stop ^ 5'd16;
      word         <= emit;
      if (emit.last) begin
        spill_count <= emit.count;
        spill_block <= emit.block;
      end
    end

  // DECIDE

  word_t       s1;
  logic        s1_frame, s1_request;
  logic [2:0]  s1_port;
  logic [6:0]  s1_cost;
  logic [BUF_PTR_W-1:0] s1_ptr;           // write pointer of the port in stage 1
  logic [3:0]  s1_pad;

  logic [PORTS-1:0][BUF_PTR_W-1:0] wr_ptr;
  logic [PORTS-1:0][BUF_PTR_W-1:0] used;     // words in use, a cycle late
  logic                            fits;     // the record in S1 fits its port's buffer
  logic [PORTS-1:0][1:0]           epoch;
  logic [PORTS-1:0]                ready_before;

  logic [6:0]  w_cost, cost_next;
  logic [2:0]  port_next;
  logic [10:0] used_next, room_next;
  assign w_cost    = record_cost(w_length);
  assign cost_next = hold ? s1_cost : w_cost;
  assign port_next = hold ? s1_port : word.data[10:8];
  assign used_next = used[port_next];
  assign s1_ptr    = wr_ptr[s1_port];
  assign room_next = 11'(BUF_WORDS) - 11'(cost_next);

  // Kept, like the CRC's copy of its data below, so that synthesis does
  // not merge the two.
  (* keep *)
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      s1         <= '0;
      s1_frame   <= 1'b0;
      s1_request <= 1'b0;
      s1_port    <= '0;
      s1_cost    <= '0;
      s1_pad     <= '0;
    end else if (!freeze) begin
      s1         <= word;
      s1_frame   <= w_frame;
      s1_request <= w_request;
      s1_port    <= word.data[10:8];
      s1_cost    <= w_cost;
      s1_pad     <= 4'(5'd16 - word.count);
    end

  // Space is checked for the record entering S1, from write pointers that
  // already hold the previous record of the same port (at least five words
  // ahead). It is checked again every cycle while S1 waits. The words in use
  // are registered per port, a cycle behind the pointers: a pointer moved
  // back by a cut or a bad report is seen two cycles before the decide
  // stage leaves its wait, and a released pointer only frees space. The
  // subtract ahead of the mux and compare was 12.41 ns in run 24.
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      used <= '0;
      fits <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) used[p] <= wr_ptr[p] - wr_released[p];
      fits <= used_next <= room_next;
    end

  // record in progress
  logic        open;
  logic [2:0]  open_port;
  logic [1:0]  open_fate;
  logic [9:0]  open_addr;
  logic [6:0]  open_cost;
  logic [10:0] open_end, open_base;
  logic [1:0]  open_epoch;

  logic        bad_wait, bad_done;
  logic [1:0]  settle;
  logic        framing_decide, abandoned;
  stage_t      s2;

  assign freeze = bad_wait || settle != 2'd0;

  // After a bad report or a broken record the write pointers move back, and
  // the space check lags them, so the decide stage waits three more cycles.
  // The wait for the next cycle is also kept in a flop of its own (hold),
  // which the space check uses to pick its record.
  logic       bad_wait_next;
  logic [1:0] settle_next;

  always_comb begin
    settle_next   = settle != 2'd0 ? settle - 2'd1 : 2'd0;
    bad_wait_next = bad_wait;
    if (bad_done) begin
      bad_wait_next = 1'b0;
      settle_next   = 2'd3;
    end
    if (!freeze && s1.mark && !rep_good) bad_wait_next = 1'b1;
    if (!freeze && s1.cut && open)       settle_next   = 2'd3;
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      bad_wait <= 1'b0;
      settle   <= '0;
      hold     <= 1'b0;
    end else begin
      bad_wait <= bad_wait_next;
      settle   <= settle_next;
      hold     <= bad_wait_next || settle_next != 2'd0;
    end

  logic [1:0] fate_now;
  always_comb
    fate_now = !wr_ready[s1_port] ? FATE_DISCARD : fits ? FATE_WRITE : FATE_OVERFLOW;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      s2             <= '0;
      wr_ptr         <= '0;
      epoch          <= '0;
      ready_before   <= '0;
      open           <= 1'b0;
      open_port      <= '0;
      open_fate      <= '0;
      open_addr      <= '0;
      open_cost      <= '0;
      open_end       <= '0;
      open_base      <= '0;
      open_epoch     <= '0;
      framing_decide <= 1'b0;
      abandoned      <= 1'b0;
    end else begin
      s2             <= '0;
      framing_decide <= 1'b0;
      ready_before   <= wr_ready;
      if (bad_done) wr_ptr <= wr_commit;

      if (!freeze) begin
        s2.data  <= s1.data;
        s2.count <= s1.count;
        s2.last  <= s1.last;
        s2.spill <= s1.spill;
        s2.mark  <= s1.mark;

        if (s1.mark && !rep_good) begin
          open      <= 1'b0;
          abandoned <= open;
        end

        // A broken record gives its space back.
        if (s1.cut && open) begin
          open <= 1'b0;
          if (open_fate == FATE_WRITE) wr_ptr[open_port] <= open_base;
        end

        if (s1.valid && s1.first) begin
          s2.valid <= 1'b1;
          s2.port  <= s1_port;
          s2.addr  <= s1_ptr[9:0];
          if (s1_frame) begin
            s2.write   <= fate_now == FATE_WRITE;
            open       <= 1'b1;
            open_port  <= s1_port;
            open_fate  <= fate_now;
            open_addr  <= s1_ptr[9:0] + 10'd1;
            open_cost  <= s1_cost;
            open_end   <= s1_ptr + 11'(s1_cost);
            open_base  <= s1_ptr;
            open_epoch <= epoch[s1_port];
            if (fate_now == FATE_WRITE)
              wr_ptr[s1_port] <= s1_ptr + 11'(s1_cost);
          end else if (s1_request) begin
            s2.done       <= 1'b1;
            s2.done_reg   <= 1'b1;
            s2.done_block <= s1.block;
            open          <= 1'b0;
          end else begin
            framing_decide <= 1'b1;
            open           <= 1'b0;
          end
        end else if (s1.valid && open && !(s1.mark && !rep_good)) begin
          s2.valid  <= 1'b1;
          s2.write  <= open_fate == FATE_WRITE;
          s2.port   <= open_port;
          s2.addr   <= open_addr;
          open_addr <= open_addr + 10'd1;
          if (s1.final_word) begin
            open          <= 1'b0;
            s2.done       <= 1'b1;
            s2.done_fate  <= open_fate;
            s2.done_cost  <= open_cost;
            s2.done_end   <= open_end;
            s2.done_epoch <= open_epoch;
            s2.done_block <= s1.block;
          end
        end
      end

      // A port that enters reset stops taking words at once.
      for (int p = 0; p < PORTS; p++)
        if (!wr_ready[p]) begin
          wr_ptr[p] <= '0;
          if (ready_before[p]) epoch[p] <= epoch[p] + 2'd1;
          if (open && open_port == 3'(p) && open_fate == FATE_WRITE) open_fate <= FATE_DISCARD;
        end
    end

  // CRC AND DELAY
  // The CRC takes its data from a copy of S1's data register. Sharing S1's
  // nets with the write path, its XOR matrix was spread along them over 60
  // columns into the centre of the die, with 5,726 of its wires in the most
  // congested block (run 49 seed 4). The copy is loaded exactly as S1.
  logic [127:0] crc_data;
  logic [31:0]  fcs;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)    crc_data <= '0;
    else if (!freeze) crc_data <= word.data;

  crc32_wide crc (
    .clk,
    .rst(rst_local),
    .in_valid (s1.valid && !s1.spill && !freeze),
    .in_first (s1.first),
    .in_last  (s1.last),
    .in_pad   (s1_pad),
    .in_data  (crc_data),
    .fcs
  );

`ifndef SYNTHESIS
  always @(posedge clk)
    if (crc_data != s1.data) $error("locator: CRC data copy differs from S1");
`endif

  stage_t s3, s4, s5, s6;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
      s6 <= '0;
    end else begin
      s3 <= s2;
      s4 <= s3;
      s5 <= s4;
      s6 <= s5;
    end

  // FCS AND WRITE

  logic [127:0] merged;
  logic [3:0]   fcs_index;

  always_comb begin
    merged = s6.data;
    for (int b = 0; b < 16; b++) begin
      fcs_index = 4'(b) - s6.count[3:0];
      if (fcs_index < 4'd4 && ((s6.last && 5'(b) >= s6.count) || (s6.spill && 5'(b) < s6.count)))
        merged[8*b +: 8] = fcs[8*fcs_index[1:0] +: 8];
    end
  end

  // The commit stage reads only the record end fields of the last stage.
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t done;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      wr_en <= '0;
      done  <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        wr_en[p] <= s6.valid && s6.write && s6.port == 3'(p) && wr_ready[p];
      done <= s6;
    end

  always_ff @(posedge clk) begin
    wr_addr <= s6.addr;
    wr_data <= {byte_parity(merged), merged};
  end

  // COMMIT

  pending_t   pending [32];
  logic [5:0] head, tail, head_next;
  pending_t   oldest;                     // copy of pending[head]
  logic       armed, mark_wait;
  logic       oldest_valid, push, committable;

  assign push = done.done;

  always_ff @(posedge clk)
    if (push)
      pending[tail[4:0]] <= {done.done_reg, done.done_block, done.done_reg
        ? {wr_data[63:32], wr_data[31:16], wr_data[15:8], wr_data[4]}
        : 57'({done.port, done.done_fate, done.done_cost, done.done_end, done.done_epoch})};

  // The oldest entry is read one cycle ahead, so the walker acts on a
  // register. An entry written in this cycle is seen in the next one.
  // Both the entry at head and the one after it are read, from two copies
  // of the queue, and committable only picks between them: as an address,
  // it ran through the adder and the RAM's read mux into 60 flops (run 18).
  // After a flush oldest_valid is low, so the entry read then is unused.
  logic apply, flush;
  assign apply     = !armed && mark_wait && !rep_release;
  assign flush     = apply && !rep_good;
  assign head_next = flush ? tail : head + 6'(committable);

  pending_t   pending_ahead [32];
  logic [5:0] head_ahead;

  assign head_ahead = head + 6'd1;

  always_ff @(posedge clk)
    if (push) pending_ahead[tail[4:0]] <= pending_t'({done.done_reg, done.done_block, done.done_reg
      ? {wr_data[63:32], wr_data[31:16], wr_data[15:8], wr_data[4]}
      : 57'({done.port, done.done_fate, done.done_cost, done.done_end, done.done_epoch})});

  // The age compare of the entry read is made here, against the block that
  // the walker will hold in the next cycle, and registered with the entry,
  // so committable is one LUT from registers (it ran from the entry through
  // the compare to the commit registers, 12.90 ns in run 22).
  logic [2:0] arm_block, arm_block_next;
  logic       oldest_in_window;

  function automatic logic in_window(input logic [2:0] armed_block, input logic [2:0] block);
    logic [2:0] a;
    a = armed_block - block;
    return a != 3'd0 && a <= 3'd4;
  endfunction

  assign arm_block_next = apply && rep_good ? rep_block : arm_block;

  pending_t oldest_next;

  assign oldest_next = committable ? pending_ahead[head_ahead[4:0]] : pending[head[4:0]];

  always_ff @(posedge clk) begin
    oldest           <= oldest_next;
    oldest_in_window <= in_window(arm_block_next, oldest_next.block);
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) oldest_valid <= 1'b0;
    else     oldest_valid <= !flush && (committable ? head_ahead != tail : head != tail);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (oldest_valid && oldest != pending[head[4:0]])
      $error("locator: oldest entry differs from the queue at head %0d", head);
  // a record given the write fate fits beside the words in use now
  always @(posedge clk)
    if (!freeze && s1.valid && s1.first && s1_frame && fate_now == FATE_WRITE
        && 12'(BUF_PTR_W'(wr_ptr[s1_port] - wr_released[s1_port])) + 12'(s1_cost) > 12'(BUF_WORDS))
      $error("locator: record of port %0d written beyond the free space", s1_port);
  always @(posedge clk)
    if (oldest_valid && armed && oldest_in_window != in_window(arm_block, oldest.block))
      $error("locator: registered age compare differs at head %0d", head);
`endif

  // walker
  assign committable = armed && oldest_valid && oldest_in_window;

  logic [2:0]  o_port;
  logic [1:0]  o_fate;
  logic [6:0]  o_cost;
  logic [10:0] o_end;
  logic [1:0]  o_epoch;
  assign {o_port, o_fate, o_cost, o_end, o_epoch} = oldest.body[24:0];

  logic [PORTS-1:0][15:0] accounted;
  logic [2*PORTS-1:0][31:0] port_counts;  // TX_DISCARDS and TX_OVERFLOW, two per port
  logic [2*PORTS-1:0] bump;             // one counter of port_counts, one-hot
  logic [31:0] link_framing, link_discards, lost_words, credit_errors, reg_drops;
  logic [15:0] adopt_diff;
  logic [5:0]  occupancy;

  // Taken a cycle early. The walker has been idle for that cycle whenever a
  // report is applied, so accounted[] has not moved since.
  always_ff @(posedge clk) adopt_diff <= rep_count - accounted[rep_port];

  assign occupancy = tail - head;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      head          <= '0;
      tail          <= '0;
      armed         <= 1'b0;
      arm_block     <= '0;
      mark_wait     <= 1'b0;
      rep_release   <= 1'b0;
      bad_done      <= 1'b0;
      accounted     <= '0;
      wr_commit     <= '0;
      reg_accounted <= '0;
      reg_valid     <= 1'b0;
      reg_request   <= '0;
      bump          <= '0;
      link_discards <= '0;
      lost_words    <= '0;
      credit_errors <= '0;
      reg_drops     <= '0;
    end else begin
      rep_release <= 1'b0;
      bad_done    <= 1'b0;
      reg_valid   <= 1'b0;
      bump        <= '0;

      if (push) tail <= tail + 6'd1;
      if (done.mark) mark_wait <= 1'b1;

      if (reg_valid && !reg_ready) reg_drops <= reg_drops + 32'd1;

      // A request is accounted in the cycle in which the register bus takes
      // it, so that the retired count sent to the host never runs ahead of
      // reg_outstanding. A good report's adoption below overrides it.
      if (reg_valid) reg_accounted <= reg_accounted + 8'd1;

      head <= head_next;

      if (armed) begin
        if (!committable) armed <= 1'b0;
        else begin
          if (oldest.reg_request) begin
            reg_valid           <= 1'b1;
            reg_request         <= '0;
            reg_request.kind    <= REC_REG_REQ;
            reg_request.write   <= oldest.body[0];
            reg_request.tag     <= oldest.body[8:1];
            reg_request.address <= oldest.body[24:9];
            reg_request.data    <= oldest.body[56:25];
          end else begin
            // each port's enables read its own count, epoch and ready, not a
            // mux by o_port
            for (int p = 0; p < PORTS; p++) begin
              if (o_port == 3'(p))
                accounted[p] <= accounted[p] + 16'(o_cost);
              if (o_port == 3'(p) && o_fate == FATE_WRITE && o_epoch == epoch[p] && wr_ready[p])
                wr_commit[p] <= o_end;
            end
            if (!(o_fate == FATE_WRITE && o_epoch == epoch[o_port] && wr_ready[o_port])) begin
              bump <= (2*PORTS)'(1) << {o_port, o_fate == FATE_OVERFLOW};
            end
          end
        end
      end else if (apply) begin
        mark_wait   <= 1'b0;
        rep_release <= 1'b1;
        if (rep_good) begin
          // Adopt the host's counts first, then commit what ended in the block.
          accounted[rep_port] <= rep_count;
          reg_accounted       <= rep_sent;
          if (adopt_diff[15])          credit_errors <= credit_errors + 32'd1;
          else if (adopt_diff != 16'd0) lost_words   <= lost_words + 32'(adopt_diff);
          armed     <= 1'b1;
          arm_block <= rep_block;
        end else begin
          link_discards <= link_discards + 32'(7'(occupancy) + 7'(abandoned));
          bad_done      <= 1'b1;
        end
      end

      for (int p = 0; p < PORTS; p++)
        if (!wr_ready[p]) wr_commit[p] <= '0;
    end

  // PORT COUNTERS
  // A port's two counters clear when its RESET bit is set, and again with
  // the locator's reset, then count on while the bit stays set. The clear
  // is synchronous so that it maps onto the flops' own reset beside each
  // incrementer, and it wins over a count in the same cycle. An incrementer
  // per counter: a shared one read its counter through a 16-way mux across
  // the locator (12.85 ns in run 24).
  logic [PORTS-1:0] port_reset_last, counts_clear;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      port_reset_last <= '0;
      counts_clear    <= '1;
    end else begin
      port_reset_last <= port_reset;
      counts_clear    <= port_reset & ~port_reset_last;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 2 * PORTS; i++)
      if (counts_clear[i / 2]) port_counts[i] <= '0;
      else if (bump[i])        port_counts[i] <= port_counts[i] + 32'd1;

  logic [1:0] framing_events;
  assign framing_events = 2'(framing_read) + 2'(framing_decide) + 2'(framing_aligned);

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      framing_aligned <= 1'b0;
      link_framing    <= '0;
    end else begin
      framing_aligned <= framing_align;
      link_framing    <= link_framing + 32'(framing_events);
    end

  // CREDIT AND STATS

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) port_limit <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        // The words held are taken modulo 2048 before widening, because the
        // two pointers wrap at 2048 and a 16-bit difference would be wrong
        // whenever only the commit pointer has wrapped.
        port_limit[p] <= accounted[p] - 16'(BUF_PTR_W'(wr_commit[p] - wr_released[p])) + 16'(BUF_WORDS);

  always_comb begin
    for (int i = 0; i < 2 * PORTS; i++) stats[32*i +: 32] = port_counts[i];
    stats[512 +: 32] = link_framing;
    stats[544 +: 32] = link_discards;
    stats[576 +: 32] = lost_words;
    stats[608 +: 32] = credit_errors;
    stats[640 +: 32] = reg_drops;
  end

endmodule
