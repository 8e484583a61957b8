// Receive fabric logic: eye search, nibble alignment, deskew, block lock and block check.
module link_rx_core
  import hn_pkg::*;
#(
  parameter int ALIGN_TIMEOUT_WORDS = 50000
) (
  input  logic             sclk,
  input  logic             rst,
  input  logic [71:0]      raw,              // lane l in [4l+3:4l], first bit received in 4l

  output logic [LANES-1:0] delay_loadn,
  output logic [LANES-1:0] delay_move,
  output logic             delay_direction,

  input  logic             fifo_ready,
  output logic             fifo_write,
  output logic [143:0]     fifo_data,
  input  logic [9:0]       fifo_level,

  output logic [1:0]       rx_state,
  output logic             far_lock,
  output logic             pause_request,
  output logic             activity,
  output logic             bad_block      // one cycle per bad block while locked
);

  localparam int SETTLE_WORDS  = 8;
  localparam int MEASURE_WORDS = 64;        // four training periods per tap
  localparam int TAPS          = 128;

  // ACTIVITY
  // Free-running and outside the reset, so that the clock monitor sees the
  // word clock while this logic is held in reset.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] activity_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sclk) activity_count <= activity_count + 4'd1;

  assign activity = activity_count[3];

  // SEARCH SEQUENCE
  typedef enum logic [3:0] {
    LOAD,            // all delays back to tap 0
    SETTLE,
    MEASURE,
    STEP,            // close the tap, move on by one
    CENTRE_LOAD,
    CENTRE_MOVE,
    DESKEW,
    VERIFY,
    ALIGNED,
    LOCKED
  } step_t;

  step_t      step;
  logic [7:0] step_count;
  logic [6:0] tap;
  logic [3:0] phase;                        // free-running word count modulo 16
  logic [4:0] lane_index;

  always_ff @(posedge sclk or posedge rst)
    if (rst) phase <= '0;
    else     phase <= phase + 4'd1;

  // LANE STATE
  typedef struct packed {
    logic [5:0] best_signature;             // {phase of the 0xF nibble, bit offset}
    logic [6:0] best_centre;
    logic [7:0] best_length;
    logic [5:0] run_signature;
    logic [6:0] run_start;
    logic [7:0] run_length;
  } track_t;

  track_t [LANES-1:0]    ring;
  logic [LANES-1:0]      lane_valid, queue_valid, moving;
  logic [LANES-1:0][5:0] signature, queue_signature;
  logic [LANES-1:0][1:0] skew;
  logic [LANES-1:0][3:0] aligned;
  logic [71:0]           deskewed;
  logic [71:0]           raw_last;

  always_ff @(posedge sclk or posedge rst)
    if (rst) raw_last <= '0;
    else     raw_last <= raw;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] window;
    logic [3:0] found;
    logic       seen, unstable;
    logic [2:0] found_count;

    assign window = {raw[4*lane +: 4], raw_last[4*lane +: 4]};

    for (genvar offset = 0; offset < 4; offset++) begin : g_offset
      assign found[offset] = window[offset +: 4] == 4'hF;
    end

    // per-tap measurement
    always_ff @(posedge sclk or posedge rst)
      if (rst) begin
        seen            <= 1'b0;
        unstable        <= 1'b0;
        found_count     <= '0;
        signature[lane] <= '0;
      end else if (step == SETTLE) begin
        seen        <= 1'b0;
        unstable    <= 1'b0;
        found_count <= '0;
      end else if (step == MEASURE && found != 4'b0000) begin
        found_count <= found_count + 3'd1;
        if (found != 4'b0001 && found != 4'b0010 && found != 4'b0100 && found != 4'b1000)
          unstable <= 1'b1;
        if (!seen) begin
          seen            <= 1'b1;
          signature[lane] <= {phase, offset_of(found)};
        end else if (signature[lane] != {phase, offset_of(found)}) begin
          unstable <= 1'b1;
        end
      end

    assign lane_valid[lane] = seen && !unstable && found_count == 3'(MEASURE_WORDS / 16);

    // barrel and deskew
    logic [3:0][3:0] history;

    always_ff @(posedge sclk or posedge rst)
      if (rst) begin
        aligned[lane] <= '0;
        history       <= '0;
      end else begin
        aligned[lane] <= window[{1'b0, ring[lane].best_signature[1:0]} +: 4];
        history       <= {history[2:0], aligned[lane]};
      end

    always_ff @(posedge sclk or posedge rst)
      if (rst) deskewed[4*lane +: 4] <= '0;
      else     deskewed[4*lane +: 4] <= history[skew[lane]];
  end

  // RUN TRACKING
  // After each tap the measurements are kept, and the lanes' run records
  // pass one by one through a single tracker on a ring of registers. The
  // rotation takes 19 words and overlaps the settling and measuring of the
  // next tap. Every record is back in its own slot when the ring stops.
  // The kept measurements shift down one lane per word in step with the
  // ring, so the tracker always reads slot 0 and never a lane multiplexer.
  logic       fetch_active, shift_active, fetched_valid;
  logic [4:0] fetch_index;
  logic [5:0] fetched_signature;
  logic [6:0] snap_tap;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      queue_valid       <= '0;
      queue_signature   <= '0;
      snap_tap          <= '0;
      fetch_active      <= 1'b0;
      fetch_index       <= '0;
      fetched_valid     <= 1'b0;
      fetched_signature <= '0;
      shift_active      <= 1'b0;
    end else begin
      if (step == STEP) begin
        queue_valid     <= lane_valid;
        queue_signature <= signature;
        snap_tap        <= tap;
        fetch_active    <= 1'b1;
        fetch_index     <= '0;
      end else if (fetch_active) begin
        queue_valid     <= {1'b0, queue_valid[LANES-1:1]};
        queue_signature <= {6'd0, queue_signature[LANES-1:1]};
        fetch_index     <= fetch_index + 5'd1;
        if (fetch_index == 5'(LANES - 1)) fetch_active <= 1'b0;
      end
      fetched_valid     <= queue_valid[0];
      fetched_signature <= queue_signature[0];
      shift_active      <= fetch_active;
    end

  // The compares are made a word early on the record that reaches slot 0
  // next, so the tracker itself only selects and adds. At tap 0 every
  // stored run and best length counts as zero.
  track_t current, tracked;
  /* verilator lint_off UNUSEDSIGNAL */
  track_t arriving;                          // only the run fields are read
  /* verilator lint_on UNUSEDSIGNAL */
  logic   first_tap, early_running, early_longer, early_empty, early_same;
  logic   continues, longer, empty;

  assign current  = ring[0];
  assign arriving = shift_active ? ring[1] : ring[0];

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      first_tap     <= 1'b0;
      early_running <= 1'b0;
      early_longer  <= 1'b0;
      early_empty   <= 1'b0;
      early_same    <= 1'b0;
    end else begin
      if (step == STEP) first_tap <= tap == 7'd0;
      early_running <= arriving.run_length != 0;
      early_longer  <= arriving.run_length >= arriving.best_length;
      early_empty   <= arriving.best_length == 0;
      early_same    <= queue_signature[0] == arriving.run_signature;
    end

  assign continues = !first_tap && early_running && early_same;
  assign longer    = first_tap || early_longer;
  assign empty     = first_tap || early_empty;

  always_comb begin
    tracked = current;
    if (first_tap) begin
      tracked.run_length  = '0;
      tracked.best_length = '0;
    end
    if (!fetched_valid) begin
      tracked.run_length = '0;
    end else if (continues) begin
      tracked.run_length = current.run_length + 8'd1;
      if (longer) begin
        tracked.best_length    = current.run_length + 8'd1;
        tracked.best_centre    = current.run_start + current.run_length[7:1];
        tracked.best_signature = current.run_signature;
      end
    end else begin
      tracked.run_start     = snap_tap;
      tracked.run_length    = 8'd1;
      tracked.run_signature = fetched_signature;
      if (empty) begin
        tracked.best_length    = 8'd1;
        tracked.best_centre    = snap_tap;
        tracked.best_signature = fetched_signature;
      end
    end
  end

  always_ff @(posedge sclk or posedge rst)
    if (rst) ring <= '0;
    else if (shift_active) ring <= {tracked, ring[LANES-1:1]};

  function automatic logic [1:0] offset_of(input logic [3:0] found);
    case (found)
      4'b0010: return 2'd1;
      4'b0100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // DESKEW
  // Each lane's 0xF phase is taken relative to lane 0 as a signed word count.
  // The latest lane gets no delay and the others wait for it.
  // The lane select and the subtraction are registered, so each pass runs
  // two words longer than the lane count.
  logic signed [3:0] relative, latest;
  logic [3:0]        lane_phase;
  logic [4:0]        phase_index, relative_index;
  logic              phase_valid, relative_valid, skew_error;

  logic [3:0]        lane_skew;
  logic              second_pass;
  logic [LANES-1:0]  skew_write;     // one-hot, a cycle after the lane's relative phase
  logic [1:0]        skew_value;

  assign lane_skew = latest - relative;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      lane_phase     <= '0;
      phase_index    <= '0;
      phase_valid    <= 1'b0;
      relative       <= '0;
      relative_index <= '0;
      relative_valid <= 1'b0;
      latest         <= '0;
      skew           <= '0;
      skew_write     <= '0;
      skew_value     <= '0;
      skew_error     <= 1'b0;
    end else begin
      lane_phase     <= ring[5'(lane_index)].best_signature[5:2];
      phase_index    <= lane_index;
      phase_valid    <= step == DESKEW && lane_index < 5'(LANES);
      relative       <= $signed(lane_phase - ring[0].best_signature[5:2]);
      relative_index <= phase_index;
      relative_valid <= phase_valid;

      // Each lane's delay is written from a one-hot flop a cycle after its
      // decision: as a decode of the step, the pass and the index, the
      // enables were six LUT levels from the step register (link receive
      // word clock, grade 7, run 88 seed 6). The pass ends 16 words before
      // VERIFY reads the deskewed words.
      for (int lane = 0; lane < LANES; lane++)
        if (skew_write[lane]) skew[lane] <= skew_value;
      skew_value <= lane_skew[1:0];
      for (int lane = 0; lane < LANES; lane++)
        skew_write[lane] <= step == DESKEW && relative_valid && second_pass
                            && relative_index == 5'(lane);

      if (step != DESKEW) begin
        latest     <= '0;
        skew_error <= 1'b0;
      end else if (relative_valid) begin
        if (!second_pass) begin
          if (relative > latest) latest <= relative;
        end else begin
          if (lane_skew[3:2] != 2'b00) skew_error <= 1'b1;
        end
      end
    end

  // BLOCK TRACKING
  logic [127:4] side;
  logic [127:0] side_next, side_last;
  logic [4:0]   block_word;
  logic         tracking, block_full, last_full;
  logic [1:0]   sync_run, good_run;
  logic [2:0]   bad_run;
  logic         sync_here, check_good;
  logic [31:0]  crc, crc_next, crc_block;
  logic [15:0]  last_counter;
  logic         have_counter;
  logic         writing, last_written, lose_lock, report_pending, report_good;
  logic [67:0]  held_word;
  logic [3:0]   verify_index;
  logic         verify_found, verify_skip, all_f, train_match;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      all_f       <= 1'b0;
      train_match <= 1'b0;
    end else begin
      all_f       <= deskewed == {LANES{4'hF}};
      train_match <= deskewed == {LANES{train_nibble(verify_index)}};
    end
  logic [15:0]  align_count;
  logic         align_expired;

  // ALIGNMENT TIME-OUT
  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      align_count   <= '0;
      align_expired <= 1'b0;
    end else begin
      align_count   <= step == ALIGNED ? align_count + 16'd1 : 16'd0;
      align_expired <= align_count == 16'(ALIGN_TIMEOUT_WORDS - 1);
    end

  assign side_next = {deskewed[71:68], side[127:4]};
  // sync_here holds the compare for the word before, so the sync check
  // happens at word 4 and a sync found while hunting puts the next word at 5.
  always_ff @(posedge sclk or posedge rst)
    if (rst) sync_here <= 1'b0;
    else     sync_here <= side_next[127:112] == BLOCK_SYNC;

  // The word term is registered, so the CRC runs one word behind the block
  // position. The register restarts after word 31 instead of a select in
  // front of the XOR trees, and it runs free outside blocks, where no result
  // is used.
  logic [31:0] crc_term, word_term, word_term_late;
  logic        crc_block_end;

  link_crc block_crc (.crc_in(crc), .word(deskewed), .crc_term, .word_term);

  assign crc_next = crc_term ^ word_term_late;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      word_term_late <= '0;
      crc_block_end  <= 1'b0;
      crc            <= '1;
      crc_block      <= '0;
    end else begin
      word_term_late <= word_term;
      crc_block_end  <= block_word == 5'd31;
      crc            <= crc_block_end ? 32'hFFFFFFFF : crc_next;
      if (crc_block_end) crc_block <= ~crc_next;
    end

  // The CRC field is complete at word 11 and compared there. The verdict is
  // taken one word later to keep the compare off the state update path.
  logic crc_match, counter_match;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      crc_match     <= 1'b0;
      counter_match <= 1'b0;
    end else begin
      crc_match     <= side_next[127:96] == crc_block;
      counter_match <= !have_counter || side_last[S_COUNTER +: 16] == last_counter + 16'd1;
    end

  assign check_good = last_full && crc_match && counter_match;

  // MAIN SEQUENCE
  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      step            <= LOAD;
      step_count      <= '0;
      tap             <= '0;
      lane_index      <= '0;
      delay_loadn     <= '0;
      delay_move      <= '0;
      verify_index    <= '0;
      verify_found    <= 1'b0;
      verify_skip     <= 1'b0;
      second_pass     <= 1'b0;
      moving          <= '0;
      side            <= '0;
      side_last       <= '0;
      block_word      <= '0;
      tracking        <= 1'b0;
      block_full      <= 1'b0;
      last_full       <= 1'b0;
      sync_run        <= '0;
      good_run        <= '0;
      bad_run         <= '0;
      last_counter    <= '0;
      have_counter    <= 1'b0;
      far_lock        <= 1'b0;
      writing         <= 1'b0;
      last_written    <= 1'b0;
      lose_lock       <= 1'b0;
      report_pending  <= 1'b0;
      report_good     <= 1'b0;
      bad_block       <= 1'b0;
    end else begin
      step_count     <= step_count + 8'd1;
      delay_move     <= '0;
      delay_loadn    <= '1;
      report_pending <= 1'b0;
      lose_lock      <= 1'b0;
      bad_block      <= 1'b0;

      case (step)
        LOAD: begin
          delay_loadn <= '0;
          tap         <= '0;
          if (step_count == 8'd3) begin
            step       <= SETTLE;
            step_count <= '0;
          end
        end

        SETTLE:
          if (step_count == 8'(SETTLE_WORDS - 1)) begin
            step       <= MEASURE;
            step_count <= '0;
          end

        MEASURE:
          if (step_count == 8'(MEASURE_WORDS - 1)) step <= STEP;

        STEP: begin
          step_count <= '0;
          if (tap == 7'(TAPS - 1)) begin
            step <= CENTRE_LOAD;
          end else begin
            tap        <= tap + 7'd1;
            delay_move <= '1;
            step       <= SETTLE;
          end
        end

        // The last tap's records are still on the ring for 19 words.
        CENTRE_LOAD: begin
          delay_loadn <= '0;
          tap         <= '0;
          moving      <= '1;
          if (step_count >= 8'd3 && !fetch_active && !shift_active) begin
            step       <= CENTRE_MOVE;
            step_count <= '0;
          end
        end

        // one move every other word until each lane reaches its centre
        CENTRE_MOVE: begin
          if (step_count[0]) begin
            for (int lane = 0; lane < LANES; lane++) begin
              delay_move[lane] <= moving[lane] && tap != ring[lane].best_centre;
              if (tap == ring[lane].best_centre) moving[lane] <= 1'b0;
            end
            tap <= tap + 7'd1;
            if (tap == 7'(TAPS - 1)) begin
              step        <= DESKEW;
              step_count  <= '0;
              lane_index  <= '0;
              second_pass <= 1'b0;
            end
          end
        end

        // The first pass finds the latest lane, the second sets each delay.
        DESKEW: begin
          if (lane_index != 5'(LANES + 2)) begin
            lane_index <= lane_index + 5'd1;
            step_count <= '0;
          end else if (!second_pass) begin
            second_pass <= 1'b1;
            lane_index  <= '0;
          end else if (skew_error) begin
            step       <= LOAD;
            step_count <= '0;
          end else if (step_count == 8'd15) begin
            step         <= VERIFY;
            step_count   <= '0;
            verify_found <= 1'b0;
          end
        end

        // The deskewed words must follow the training sequence from word 13
        // on for two periods.
        // The compares are registered, so they describe the word before.
        // Word 14 goes unchecked, because its compare used a stale index.
        VERIFY: begin
          if (!verify_found) begin
            if (all_f) begin
              verify_found <= 1'b1;
              verify_skip  <= 1'b1;
              verify_index <= 4'd15;
              step_count   <= '0;
            end else if (step_count == 8'd31) begin
              step       <= LOAD;
              step_count <= '0;
            end
          end else begin
            verify_index <= verify_index + 4'd1;
            verify_skip  <= 1'b0;
            if (!verify_skip && !train_match) begin
              step       <= LOAD;
              step_count <= '0;
            end else if (step_count == 8'd31) begin
              step        <= ALIGNED;
            end
          end
        end

        default: ;
      endcase

      // BLOCKS
      if (step == ALIGNED || step == LOCKED) begin
        side <= side_next[127:4];

        if (step == ALIGNED && align_expired) begin
          step       <= LOAD;
          step_count <= '0;
        end

        // Blocks pass uncounted while the sync is lost, so a sync found
        // again takes its counter afresh from the next good block.
        if (!tracking) begin
          if (sync_here) begin
            tracking     <= 1'b1;
            block_word   <= 5'd5;
            block_full   <= 1'b0;
            last_full    <= 1'b0;
            sync_run     <= 2'd1;
            good_run     <= '0;
            bad_run      <= '0;
            have_counter <= 1'b0;
          end
        end else begin
          block_word <= block_word + 5'd1;

          if (block_word == 5'd0) block_full <= 1'b1;

          if (block_word == 5'd4) begin
            if (sync_here) begin
              if (sync_run != 2'd3) sync_run <= sync_run + 2'd1;
            end else begin
              tracking <= 1'b0;
              lose_lock <= step == LOCKED;
            end
          end

          if (block_word == 5'd12 && last_full) begin
            report_good <= check_good;
            if (check_good) begin
              if (good_run != 2'd2) good_run <= good_run + 2'd1;
              bad_run      <= '0;
              last_counter <= side_last[S_COUNTER +: 16];
              have_counter <= 1'b1;
              far_lock     <= side_last[S_LOCK];
            end else begin
              good_run <= '0;
              last_counter <= last_counter + 16'd1;   // the counter the bad block should have carried
              if (step == LOCKED) begin
                bad_run    <= bad_run + 3'd1;
                bad_block  <= 1'b1;
                if (bad_run == 3'd3) lose_lock <= 1'b1;
              end
            end
            report_pending <= last_written;
            if (step == ALIGNED && sync_run == 2'd3 && (check_good ? good_run + 2'd1 : 2'd0) == 2'd2)
              step <= LOCKED;
          end

          if (block_word == 5'd31) begin
            side_last    <= side_next;
            last_full    <= block_full;
            last_written <= writing;
            writing      <= step == LOCKED;
          end
        end
      end else begin
        tracking     <= 1'b0;
        have_counter <= 1'b0;
        far_lock     <= 1'b0;
      end

      // LOSS OF LOCK
      if (lose_lock) begin
        step           <= LOAD;
        step_count     <= '0;
        writing        <= 1'b0;
        last_written   <= 1'b0;
        report_pending <= writing || last_written;
        report_good    <= 1'b0;
      end
    end

  assign delay_direction = 1'b0;

  // DOWNSTREAM FIFO
  report_t report;

  always_comb begin
    report            = '0;
    report.good       = report_good;
    report.port       = side_last[S_COUNTER +: 3];
    report.port_count = side_last[S_PORT +: 16];
    report.reg_sent   = side_last[S_REG +: 8];
    report.stream     = side_last[S_STREAM +: 16];
    report.lock       = side_last[S_LOCK];
    report.pause      = side_last[S_PAUSE];
  end

  // Words reach the FIFO two words late, so that a report decided at word 12
  // still lands right after the entry that holds word 11.
  // A reset leaves a lock-loss report owed (restart_report), which is written
  // once the FIFO is out of its own reset. The locator then drops and counts
  // the records that the reset cut off, as it does after a lock loss.
  logic [1:0][67:0] late_word;
  logic [1:0][4:0]  late_position;
  logic [1:0]       late_valid;
  logic             report_waiting, restart_report;

  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      late_word      <= '0;
      late_position  <= '0;
      late_valid     <= '0;
      report_waiting <= 1'b0;
      restart_report <= 1'b1;
      held_word      <= '0;
      fifo_write     <= 1'b0;
      fifo_data      <= '0;
    end else begin
      late_word     <= {late_word[0], deskewed[67:0]};
      late_position <= {late_position[0], block_word};
      late_valid    <= {late_valid[0], writing && tracking && !lose_lock};

      fifo_write <= 1'b0;
      if (report_pending) report_waiting <= 1'b1;

      if (!late_position[1][0]) begin
        held_word <= late_word[1];
        if (restart_report) begin
          restart_report <= !fifo_ready;
          fifo_write     <= fifo_ready;
          fifo_data      <= {6'd0, 1'b1, 137'd0};
        end else if (report_waiting) begin
          report_waiting <= report_pending;
          fifo_write     <= fifo_ready;
          fifo_data      <= {6'd0, 1'b1, 1'b0, 68'd0, report};
        end
      end else if (late_valid[1]) begin
        fifo_write <= fifo_ready;
        fifo_data  <= {6'd0, 1'b0, late_position[1] == 5'd1, late_word[1], held_word};
      end
    end

  // STATUS
  always_ff @(posedge sclk or posedge rst)
    if (rst) begin
      rx_state      <= 2'd0;
      pause_request <= 1'b0;
    end else begin
      rx_state      <= step == LOCKED ? 2'd2 : step == ALIGNED ? 2'd1 : 2'd0;
      pause_request <= fifo_level >= 10'd256;
    end

  // CHECKS
  // The lane delays written a cycle late equal those of the decision's own
  // cycle once the pass has ended.
`ifndef SYNTHESIS
  logic [LANES-1:0][1:0] skew_model;

  always @(posedge sclk or posedge rst)
    if (rst)
      skew_model <= '0;
    else if (step == DESKEW && relative_valid && second_pass)
      skew_model[relative_index] <= lane_skew[1:0];

  always @(posedge sclk or posedge rst)
    if (!rst && step == VERIFY && skew != skew_model)
      $error("link_rx_core: lane delays %h differ from the deskew decisions %h", skew, skew_model);
`endif

endmodule
