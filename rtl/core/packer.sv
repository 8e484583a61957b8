// Packs receive buffer records and register responses back to back into the upstream link FIFO.
module packer
  import hn_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic     [PORTS-1:0] stream_valid,   // registered in the last slice
  output logic     [PORTS-1:0] stream_ready,
  input  rx_word_t [PORTS-1:0] stream_word,

  input  logic        resp_valid,
  input  reg_header_t resp_header,
  output logic        resp_ready,

  input  logic [15:0] up_grant,
  input  logic        far_pause,
  input  logic        link_up,

  input  logic         fifo_ready,
  input  logic [9:0]   fifo_level,
  output logic         fifo_write,
  output logic [UP_ENTRY_W-1:0] fifo_data
);

  // LOCAL RESET
  // The output queue has a copy of its own: it sits with the link FIFO at
  // the edge of the die, and the one copy of the packer reached its
  // registers in 11.8 ns of routing (run 29 seed 5).
  logic rst_local;
  logic rst_queue;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));
  reset_local queue_reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_queue));

  localparam int SOURCES     = PORTS + 1;   // eight buffers, then the response queue
  localparam int RESPONSE    = PORTS;
  localparam int QUEUE_DEPTH = 16;
  // Taking stops above this queue level. The take of that cycle, the words
  // in the group, merge and entry registers and one partial word sent with
  // fill can still arrive, so the queue never holds more than QUEUE_LIMIT + 5.
  localparam int QUEUE_LIMIT = QUEUE_DEPTH - 7;
  // The link FIFO level arrives two cycles late, so writing stops early.
  localparam int FIFO_LIMIT  = LINK_FIFO_WORDS - 8;
  // A lone partial word waits while the link FIFO shows this many entries.
  // They leave the link before the word could reach it, so the wait costs
  // no link slot, and a record that arrives meanwhile packs behind it.
  localparam int HOLD_LEVEL  = 12;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [3:0] bytes_m1;      // valid bytes less one
    logic [6:0] cost;          // used on the last word
  } word_tag_t;

  // INPUT REGISTERS
  logic [15:0] grant_q, grant_used;
  logic        fifo_room;
  logic        fifo_ahead;     // enough entries ahead to hold a partial word

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      grant_q     <= '0;
      fifo_room   <= 1'b0;
      fifo_ahead  <= 1'b0;
    end else begin
      grant_q     <= up_grant;
      fifo_room   <= fifo_level < 10'(FIFO_LIMIT);
      fifo_ahead  <= fifo_level >= 10'(HOLD_LEVEL);
    end

  // RESPONSE HOLD
  // The response queue gets a register of its own, so that its valid is
  // registered like those of the buffers.
  logic        response_held, response_pop;
  reg_header_t response_word;

  assign resp_ready = ~response_held;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)                               response_held <= 1'b0;
    else if (resp_valid && !response_held) response_held <= 1'b1;
    else if (response_pop)                 response_held <= 1'b0;

  always_ff @(posedge clk)
    if (resp_valid && !response_held) response_word <= resp_header;

  // SOURCE HEADS
  logic [SOURCES-1:0] head_valid, head_first, head_last;
  logic [6:0]         head_cost [SOURCES];
  logic [3:0]         head_end [SOURCES];
  logic [SOURCES-1:0] head_invert;
  logic [127:0]       head_data [SOURCES];

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      head_valid[s]  = stream_valid[s];
      head_first[s]  = stream_word[s].first;
      head_last[s]   = stream_word[s].last;
      head_cost[s]   = stream_word[s].cost;
      head_end[s]    = stream_word[s].end_m1;
      head_invert[s] = stream_word[s].invert;
      head_data[s]   = stream_word[s].data;
    end
    head_valid[RESPONSE]  = response_held;
    head_first[RESPONSE]  = 1'b1;
    head_last[RESPONSE]   = 1'b1;
    head_cost[RESPONSE]   = 7'd1;
    head_end[RESPONSE]    = 4'd15;
    head_invert[RESPONSE] = 1'b0;
    head_data[RESPONSE]   = {32'd0, response_word};
  end

  // RECORD PIPELINE
  // A record is picked into a register of its own every cycle, becomes the
  // candidate when that slot is free, gets its credit when it moves to
  // current, and streams from the cycle after the last word of the record
  // before it. The pick sees only registered valids, and the free slot only
  // loads the pick, so move and cand_free end in one LUT ahead of their
  // registers (the pick behind them was the clk_core limit in run 23).
  logic               cur_valid, cand_valid, pick_valid;
  logic [SOURCES-1:0] cur_select, cand_select, pick_select;
  logic [3:0]         last_source, pick_source;
  logic [6:0]         cand_cost, pick_cost;   // pick_cost is read through the held pick
  logic [15:0]        avail;
  logic [4:0]         queue_count;
  logic               space_ok, take, cur_done, cur_free, credit_ok, move, cand_free;
  logic               cur_ends;

  // Every term of move but the current record's last word is registered
  // (move_ready with a current record, move_idle without one, and space_ok),
  // so move and cand_free are four LUTs from the stream heads. They were
  // seven from the output queue's count, and at grade 7 the candidate's
  // flops were placed 66 columns from that count.
  logic               move_ready, move_idle, free_idle;

  // The ports' heads are ORed in pairs, one LUT each, and the pairs in one
  // more. Both levels are kept, because synthesis otherwise builds the OR as
  // a chain shared with the source mux.
  (* keep *) logic [PORTS/2-1:0] word_pair, last_pair;
  (* keep *) logic               word_ports, last_ports;
  logic                          word_any, last_any;

  always_comb begin
    for (int i = 0; i < PORTS / 2; i++) begin
      word_pair[i] = (head_valid[2*i] & cur_select[2*i]) | (head_valid[2*i+1] & cur_select[2*i+1]);
      last_pair[i] = (head_last[2*i] & cur_select[2*i]) | (head_last[2*i+1] & cur_select[2*i+1]);
    end
    word_ports = word_pair != '0;
    last_ports = last_pair != '0;
    word_any   = word_ports | (head_valid[RESPONSE] & cur_select[RESPONSE]);
    last_any   = last_ports | (head_last[RESPONSE] & cur_select[RESPONSE]);
  end

  assign take      = cur_valid & space_ok & word_any;
  assign cur_done  = take & last_any;
  assign cur_free  = ~cur_valid | cur_done;
  assign cur_ends  = word_any & last_any;
  assign move      = move_idle | (move_ready & cur_ends);
  assign cand_free = free_idle | (move_ready & cur_ends);

  assign stream_ready = (cur_valid && space_ok) ? cur_select[PORTS-1:0] : '0;
  assign response_pop = take & cur_select[RESPONSE];

  // SOURCE PICK
  // Two picks are formed: one that may keep the held pick, for a cycle in
  // which the candidate stays, and one without it, for a cycle in which the
  // held pick becomes the candidate. Round robin starts above the source
  // last made candidate.
  function automatic logic [4:0] pick_next(input logic [SOURCES-1:0] eligible, input logic [3:0] last);
    logic       found;
    logic [3:0] choice;
    found  = 1'b0;
    choice = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (eligible[s]) begin
        found  = 1'b1;
        choice = 4'(s);
      end
    for (int s = SOURCES - 1; s >= 0; s--)
      if (eligible[s] && 4'(s) > last) choice = 4'(s);
    return {found, choice};
  endfunction

  logic [SOURCES-1:0] eligible, eligible_loaded;
  logic [4:0]         pick_kept, pick_loaded;

  always_comb begin
    eligible = head_valid & head_first;
    if (cur_valid)  eligible = eligible & ~cur_select;
    if (cand_valid) eligible = eligible & ~cand_select;
    eligible_loaded = pick_valid ? eligible & ~pick_select : eligible;
    pick_kept       = pick_next(eligible, last_source);
    pick_loaded     = pick_next(eligible_loaded, pick_valid ? pick_source : last_source);
  end

  // The held pick's cost is read from its stream head through the one-hot
  // pick_select, an AND-OR of registers, instead of being registered behind
  // the round-robin index (the priority search and a 9-way cost mux behind
  // it set clk_core on run 66 seed 1 and the packer out of context at
  // grade 7). The head of a held pick does not move: it is neither the
  // current record nor the candidate, so its stream is not read (checked
  // below, with the cost the pick would have registered).
  always_comb begin
    pick_cost = '0;
    for (int s = 0; s < SOURCES; s++)
      if (pick_select[s]) pick_cost = pick_cost | head_cost[s];
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      pick_valid  <= 1'b0;
      pick_select <= '0;
      pick_source <= '0;
      cand_valid  <= 1'b0;
      cand_select <= '0;
      cand_cost   <= '0;
      last_source <= 4'(RESPONSE);
      cur_valid   <= 1'b0;
    end else begin
      if (cand_free) begin
        cand_valid <= pick_valid;
        if (pick_valid) begin
          cand_select <= pick_select;
          cand_cost   <= pick_cost;
          last_source <= pick_source;
        end
        pick_valid  <= pick_loaded[4];
        pick_select <= SOURCES'(1) << pick_loaded[3:0];
        pick_source <= pick_loaded[3:0];
      end else begin
        pick_valid  <= pick_kept[4];
        pick_select <= SOURCES'(1) << pick_kept[3:0];
        pick_source <= pick_kept[3:0];
      end
      if (cur_free) cur_valid <= move;
    end

  // The source mux has a copy of cur_select of its own (group_select). The two
  // are equal, so synthesis merges them unless both processes are kept.
  (* keep *)
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)             cur_select <= '0;
    else if (cur_free && move) cur_select <= cand_select;

  // CREDIT
  // avail follows grant_used - spent, where spent grows by a record's cost
  // when the record becomes current. Both sums are formed from registers and
  // move only picks one, because move comes late in the cycle. The credit
  // check is registered: it is formed for the avail and candidate cost of
  // the next cycle, and move and cand_free choose among the three compares.
  logic [15:0] avail_kept, avail_moved;
  logic        credit_kept, credit_kept_pick, credit_moved_pick;

  assign avail_kept        = avail + (grant_q - grant_used);
  assign avail_moved       = avail_kept - 16'(cand_cost);
  assign credit_kept       = avail_kept >= 16'(cand_cost);
  assign credit_kept_pick  = avail_kept >= 16'(pick_cost);
  assign credit_moved_pick = avail_moved >= 16'(pick_cost);

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      grant_used <= '0;
      avail      <= '0;
      credit_ok  <= 1'b0;
    end else begin
      grant_used <= grant_q;
      avail      <= move ? avail_moved : avail_kept;
      credit_ok  <= cand_free ? (move ? credit_moved_pick : credit_kept_pick) : credit_kept;
    end

  // MOVE TERMS
  // The next cycle's candidate, credit and current record, for a cycle with
  // a move and one without, chosen by move in the LUT at each flop.
  logic send_next, space_next, cur_stays, ready_moved, ready_kept;

  assign send_next   = link_up & ~far_pause;
  assign cur_stays   = cur_valid & ~cur_done;
  assign ready_moved = pick_valid & credit_moved_pick & send_next & space_next;
  assign ready_kept  = (cand_valid ? credit_kept : pick_valid & credit_kept_pick) & send_next;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      move_ready <= 1'b0;
      move_idle  <= 1'b0;
      free_idle  <= 1'b1;
    end else begin
      move_ready <= move ? ready_moved : ready_kept & space_next & cur_stays;
      move_idle  <= ~move & ready_kept & ~cur_stays;
      free_idle  <= move ? ~pick_valid : (~cand_valid & ~pick_valid) | (ready_kept & ~cur_stays);
    end

  // SOURCE MUX
  // FCS bytes of a flagged word, from the valid bytes of the record's last
  // word. The table is written out so that synthesis makes one LUT per byte
  // and no comparator carry chain.
  function automatic logic [15:0] fcs_mask(input logic last, input logic [3:0] end_m1);
    case ({last, end_m1})
      5'h10:   return 16'h0001;
      5'h11:   return 16'h0003;
      5'h12:   return 16'h0007;
      5'h13:   return 16'h000F;
      5'h14:   return 16'h001E;
      5'h15:   return 16'h003C;
      5'h16:   return 16'h0078;
      5'h17:   return 16'h00F0;
      5'h18:   return 16'h01E0;
      5'h19:   return 16'h03C0;
      5'h1A:   return 16'h0780;
      5'h1B:   return 16'h0F00;
      5'h1C:   return 16'h1E00;
      5'h1D:   return 16'h3C00;
      5'h1E:   return 16'h7800;
      5'h1F:   return 16'hF000;
      5'h00:   return 16'hE000;
      5'h01:   return 16'hC000;
      5'h02:   return 16'h8000;
      default: return 16'h0000;
    endcase
  endfunction

  // Each group of three sources has a register of its own, which can be
  // placed by those sources, so the eight streams meet in three words and
  // not in one nine-way mux (the overuse of run 46 seed 2).
  localparam int GROUPS      = 3;
  localparam int GROUP_WIDTH = SOURCES / GROUPS;
  // Members by place on the die: the west ports with port 7 below them,
  // the middle ports with the response queue, the east ports with port 6.
  function automatic int member(input int group, input int index);
    case (group * GROUP_WIDTH + index)
      0: return 0;
      1: return 1;
      2: return 7;
      3: return 2;
      4: return 3;
      5: return RESPONSE;
      6: return 4;
      7: return 5;
      default: return 6;
    endcase
  endfunction

  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] end_m1;
    logic [6:0] cost;
    logic       invert;
  } head_tag_t;

  logic [SOURCES-1:0] group_select;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local)             group_select <= '0;
    else if (cur_free && move) group_select <= cand_select;

  head_tag_t    head_tag [SOURCES];
  head_tag_t    group_tag_next [GROUPS];
  logic [127:0] group_word_next [GROUPS];
  head_tag_t    group_tag [GROUPS];
  logic [127:0] group_word [GROUPS];
  logic         group_valid;

  always_comb
    for (int s = 0; s < SOURCES; s++)
      head_tag[s] = '{head_first[s], head_last[s], head_end[s], head_cost[s], head_invert[s]};

  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      group_tag_next[g]  = '0;
      group_word_next[g] = '0;
      for (int i = 0; i < GROUP_WIDTH; i++)
        if (group_select[member(g, i)]) begin
          group_tag_next[g]  = group_tag_next[g]  | head_tag[member(g, i)];
          group_word_next[g] = group_word_next[g] | head_data[member(g, i)];
        end
    end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) group_valid <= 1'b0;
    else           group_valid <= take;

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++) begin
      group_tag[g]  <= group_tag_next[g];
      group_word[g] <= group_word_next[g];
    end

  // Groups joined, FCS inverted
  word_tag_t    merge_tag;
  logic [127:0] merge_word;
  head_tag_t    joined_tag;
  logic [127:0] joined_word;
  logic [15:0]  fcs_bytes;

  always_comb begin
    joined_tag  = '0;
    joined_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      joined_tag  = joined_tag  | group_tag[g];
      joined_word = joined_word | group_word[g];
    end

    fcs_bytes = joined_tag.invert ? fcs_mask(joined_tag.last, joined_tag.end_m1) : '0;
  end

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) merge_tag <= '0;
    else begin
      merge_tag.valid    <= group_valid;
      merge_tag.first    <= joined_tag.first;
      merge_tag.last     <= joined_tag.last;
      merge_tag.bytes_m1 <= joined_tag.last ? joined_tag.end_m1 : 4'd15;
      merge_tag.cost     <= joined_tag.cost;
    end

  // The word is loaded on every cycle, so that group_valid does not fan out
  // to its 128 enables. It is zeroed at the rotation when no word was taken.
  // Bytes after a record's last byte are cleared here, so that a partial
  // word sent in the cycle in which it merges carries zeros as fill. The
  // table is written out and kept, like fcs_mask: as a compare, synthesis
  // shared its chain with the FCS mask and added a LUT ahead of the word.
  function automatic logic [15:0] beyond_mask(input logic [3:0] end_m1);
    case (end_m1)
      4'd0:    return 16'hFFFE;
      4'd1:    return 16'hFFFC;
      4'd2:    return 16'hFFF8;
      4'd3:    return 16'hFFF0;
      4'd4:    return 16'hFFE0;
      4'd5:    return 16'hFFC0;
      4'd6:    return 16'hFF80;
      4'd7:    return 16'hFF00;
      4'd8:    return 16'hFE00;
      4'd9:    return 16'hFC00;
      4'd10:   return 16'hF800;
      4'd11:   return 16'hF000;
      4'd12:   return 16'hE000;
      4'd13:   return 16'hC000;
      4'd14:   return 16'h8000;
      default: return 16'h0000;
    endcase
  endfunction

  (* keep *) logic [15:0] beyond_bytes;

  assign beyond_bytes = joined_tag.last ? beyond_mask(joined_tag.end_m1) : '0;

  always_ff @(posedge clk)
    for (int b = 0; b < 16; b++)
      if (beyond_bytes[b]) merge_word[8*b +: 8] <= '0;
      else                 merge_word[8*b +: 8] <= joined_word[8*b +: 8] ^ {8{fcs_bytes[b]}};

  // BYTE PACKING
  // Each word is rotated to the current fill and merged behind the bytes
  // already held. A record's last word that leaves a partial entry goes out
  // with fill in the cycle in which it merges, unless the link FIFO shows
  // HOLD_LEVEL entries. Sent a cycle later, or packed with the next record
  // behind it, that entry could reach an empty link FIFO after the link had
  // taken the one before it, and the link would send IDLE inside the record.
  // A word kept while the FIFO is busy takes the next record behind it, or
  // the flush sends it once the level falls.
  logic [127:0] held;
  logic [3:0]   fill;
  logic [6:0]   held_cost;
  logic         boundary;
  logic         flush;

  assign flush = ~merge_tag.valid & boundary & (fill != '0) & ~fifo_ahead;

  // Whether the merging word ends its record in a partial entry, and in the
  // low half, is registered with it from the fill of the cycle before. A
  // record's last word follows a full word of the same record or no word,
  // so the fill does not change in between (checked below), and the
  // decision needs no carry chain of the byte count.
  logic merge_tail, merge_half;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      merge_tail <= 1'b0;
      merge_half <= 1'b0;
    end else begin
      merge_tail <= joined_tag.last && 5'(fill) + 5'(joined_tag.end_m1) < 5'd15;
      merge_half <= joined_tag.last && 5'(fill) + 5'(joined_tag.end_m1) < 5'd8;
    end

  logic [127:0] rotated;
  logic [15:0]  lane_held;
  logic [4:0]   total;
  logic         emit;
  logic [127:0] emit_payload;
  logic [3:0]   emit_code_low, emit_code_high;
  logic [6:0]   emit_cost;
  logic         tail_now;         // partial last word sent as it merges

  assign tail_now = merge_tag.valid & merge_tail & ~fifo_ahead;

  // Each quarter of the output lanes has its own copy of the word's valid,
  // so that the copy can be placed with its 32 bits of the rotation; one
  // flop fed all 128 over a 7.94 ns route (clk_core, run 78 seed 1).
  logic [3:0] lane_valid;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) lane_valid <= '0;
    else           lane_valid <= {4{group_valid}};

  always_comb begin
    // The fill bytes of a partial word rely on the zeros, applied after the
    // rotation, which moves zeros as zeros.
    rotated = merge_word;
    if (fill[0]) rotated = {rotated[119:0], rotated[127:120]};
    if (fill[1]) rotated = {rotated[111:0], rotated[127:112]};
    if (fill[2]) rotated = {rotated[95:0],  rotated[127:96]};
    if (fill[3]) rotated = {rotated[63:0],  rotated[127:64]};
    for (int b = 0; b < 16; b++) begin
      if (!lane_valid[b / 4]) rotated[8*b +: 8] = '0;
      lane_held[b] = 4'(b) < fill;
      emit_payload[8*b +: 8] = lane_held[b] ? held[8*b +: 8] : rotated[8*b +: 8];
    end
    total = 5'(fill) + 5'(merge_tag.bytes_m1) + 5'd1;

    emit           = 1'b0;
    emit_code_low  = CODE_CONT;
    emit_code_high = CODE_CONT;
    emit_cost      = held_cost;

    if (merge_tag.valid) begin
      emit = total[4] | tail_now;
      if (merge_tag.first) begin
        if (fill[3]) emit_code_high = CODE_START | {1'b0, fill[2:0]};
        else         emit_code_low  = CODE_START | {1'b0, fill[2:0]};
      end
      if (tail_now && merge_half) emit_code_high = CODE_IDLE;
      if (merge_tag.last && total <= 5'd16) emit_cost = merge_tag.cost;
    end else if (flush) begin
      emit = 1'b1;
      if (fill <= 4'd8) emit_code_high = CODE_IDLE;
    end
  end

  logic         entry_valid;
  logic [142:0] entry;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      fill        <= '0;
      held_cost   <= '0;
      boundary    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= emit;
      if (tail_now) begin
        boundary  <= 1'b1;
        fill      <= '0;
        held_cost <= '0;
      end else if (merge_tag.valid) begin
        boundary <= merge_tag.last;
        fill     <= total[3:0];
        if (total[4]) held_cost <= (merge_tag.last && total > 5'd16) ? merge_tag.cost : 7'd0;
        else if (merge_tag.last) held_cost <= merge_tag.cost;
      end else if (flush) begin
        fill      <= '0;
        held_cost <= '0;
      end
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++)
      if (lane_valid[b / 4] && (total[4] || !lane_held[b])) held[8*b +: 8] <= rotated[8*b +: 8];
    entry <= {emit_cost, emit_code_high, emit_payload[127:64], emit_code_low, emit_payload[63:0]};
  end

  // OUTPUT QUEUE
  (* syn_ramstyle = "block_ram" *) logic [142:0] queue [QUEUE_DEPTH];
  logic [3:0]   queue_write_ptr, queue_read_ptr;
  logic         out_valid;
  logic [142:0] out_entry;
  logic [15:0]  sent_spent;     // costs of the entries already sent
  logic         queue_pop, send;

  // The full test uses the early threshold on the registered level, so the
  // flag has no path into the stream. fifo_ready stays in the write for the
  // reset handshake of the link FIFO.
  assign send      = out_valid & fifo_ready & fifo_room;
  assign queue_pop = queue_count != '0 && (!out_valid || send);

  logic [4:0] queue_count_next;
  assign queue_count_next = queue_count + 5'(entry_valid) - 5'(queue_pop);
  assign space_next       = queue_count_next <= 5'(QUEUE_LIMIT);

  always_ff @(posedge clk)
    if (entry_valid) queue[queue_write_ptr] <= entry;

  always_ff @(posedge clk or posedge rst_queue)
    if (rst_queue) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      space_ok        <= 1'b1;
      out_valid       <= 1'b0;
      out_entry       <= '0;
      sent_spent      <= '0;
    end else begin
      if (entry_valid) queue_write_ptr <= queue_write_ptr + 1'b1;
      if (queue_pop)   queue_read_ptr  <= queue_read_ptr + 1'b1;
      queue_count <= queue_count_next;
      space_ok    <= space_next;
      if (queue_pop) begin
        out_valid <= 1'b1;
        out_entry <= queue[queue_read_ptr];
      end else if (send) begin
        out_valid <= 1'b0;
      end
      if (send) sent_spent <= sent_spent + 16'(out_entry[142:136]);
    end

  assign fifo_write = send;
  assign fifo_data  = {sent_spent + 16'(out_entry[142:136]), 1'b0, out_entry};

  // CHECKS
`ifndef SYNTHESIS
  logic cur_fresh;      // current record's first word not yet taken
  logic [6:0] pick_cost_at_pick;   // the cost read behind the chosen index

  always @(posedge clk)
    pick_cost_at_pick <= cand_free ? head_cost[pick_loaded[3:0]] : head_cost[pick_kept[3:0]];

  always @(posedge clk) begin
    if (rst) cur_fresh <= 1'b0;
    else begin
      if (take) cur_fresh <= 1'b0;
      if (cur_free && move) cur_fresh <= 1'b1;
    end
    if (!rst && take && ((head_first & cur_select) != '0) != cur_fresh)
      $error("packer: record boundary lost in a stream");
    if (entry_valid && !queue_pop && queue_count == 5'(QUEUE_DEPTH))
      $error("packer: output queue overflow");
    if (queue_count > 5'(QUEUE_LIMIT + 5))
      $error("packer: output queue above its limit and the entries in flight");
    if (!rst && cand_valid && credit_ok != (avail >= 16'(cand_cost)))
      $error("packer: registered credit check differs from the credit");
    if (!rst && pick_valid && (head_valid & head_first & pick_select) == '0)
      $error("packer: held pick no longer at the head of a record");
    if (!rst && pick_valid && pick_cost_at_pick != pick_cost)
      $error("packer: held pick's cost differs from its cost when picked");
    if (!rst && pick_valid && ((cur_valid && (pick_select & cur_select) != '0)
                               || (cand_valid && (pick_select & cand_select) != '0)))
      $error("packer: held pick is the current record or the candidate");
    if (lane_valid != {4{merge_tag.valid}})
      $error("packer: a lane copy of the word's valid differs from it");
    if (merge_tag.valid && (merge_tail != (merge_tag.last && total < 5'd16)
                            || merge_half != (merge_tag.last && total <= 5'd8)))
      $error("packer: the registered tail decision differs from the byte count");
  end
`endif

endmodule
