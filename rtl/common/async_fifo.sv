// Dual-clock first-word-fall-through FIFO of 512 entries in block RAM.
module async_fifo #(
  parameter int W = 144,
  // One more write-clock register between the read pointer's Gray to
  // binary conversion and its two binary copies. The full flag and the
  // level then see the read pointer a cycle later, which only holds back
  // a write or shows a level one entry too high.
  parameter bit READ_STAGE = 1'b0
) (
  input  logic         wr_clk,
  input  logic         wr_rst,
  output logic         wr_ready,
  input  logic         wr_en,
  input  logic [W-1:0] wr_data,
  output logic [9:0]   wr_level,

  input  logic         rd_clk,
  input  logic         rd_rst,
  output logic         rd_valid,
  input  logic         rd_en,
  output logic [W-1:0] rd_data
);

  localparam int DEPTH = 512;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the bits above it, as a tree for each bit.
  // A chain through the bits below was mapped as 10 LUTs in series.
  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    for (int i = 0; i < 10; i++) from_gray[i] = ^(gray >> i);
  endfunction

  // CROSSINGS
  // wr_reset_req, rd_reset_ack    wr -> rd  level, two flops
  // rd_reset_req, wr_reset_ack    rd -> wr  level, two flops
  // write_gray[9:0]               wr -> rd  Gray, skew between bits below one wr period
  // read_gray[9:0]                rd -> wr  Gray, skew between bits below one rd period

  // RESET HANDSHAKE
  // Same protocol as the frame buffer: a reset on either side empties both
  // sides before either reports ready.
  logic wr_reset_ack, wr_settled;

  // The request starts set and writable clear, so the write side is busy from
  // power-up even when its reset is high from the start and never rises. A
  // simulator applies the asynchronous set only on an edge.
  /* verilator lint_off PROCASSINIT */
  logic wr_reset_req = 1'b1;
  logic writable     = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic rd_reset_req, rd_reset_ack, rd_settled;
  logic rd_req_at_wr, rd_ack_at_wr, wr_req_synced, wr_ack_synced;
  logic wr_req_at_rd, wr_ack_at_rd;
  logic wr_busy, rd_busy, rd_busy_next;
  logic full_next;

  sync_bit rd_req_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_reset_req), .q(rd_req_at_wr));
  sync_bit rd_ack_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_reset_ack), .q(rd_ack_at_wr));
  sync_bit wr_req_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_reset_req), .q(wr_req_synced));
  sync_bit wr_ack_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_reset_ack), .q(wr_ack_synced));

  // writable is the write side's own part of wr_ready (no request, no
  // acknowledge, not full), made a cycle ahead, so that a push depends on two
  // synchronizer outputs and one register. A registered busy flag as on the
  // read side would need a third flop and see the reader's handshake a cycle
  // later.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_reset_req <= 1'b1;
      wr_reset_ack <= 1'b0;
      wr_settled   <= 1'b0;
      writable     <= 1'b0;
    end else begin
      wr_settled   <= 1'b1;
      wr_reset_ack <= rd_req_at_wr;
      if (wr_settled && rd_ack_at_wr) wr_reset_req <= 1'b0;
      writable     <= ~(wr_reset_req & ~(wr_settled & rd_ack_at_wr)) & ~rd_req_at_wr & ~full_next;
    end

  // The reset reaches wr_ready only through the asynchronous set and clear
  // above, so it has no path into the logic behind it.
  assign wr_busy = wr_reset_req | wr_reset_ack | rd_req_at_wr | rd_ack_at_wr;

  // The read side takes the writer's handshake one flop after the
  // synchronizers, so that its busy flag can be a register and rd_valid
  // falls in the cycle in which the busy flag rises.
  assign rd_busy_next = (rd_reset_req & ~(rd_settled & wr_ack_at_rd)) | wr_req_at_rd
                      | wr_req_synced | wr_ack_synced;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_reset_req <= 1'b1;
      rd_reset_ack <= 1'b0;
      rd_settled   <= 1'b0;
      wr_req_at_rd <= 1'b0;
      wr_ack_at_rd <= 1'b0;
      rd_busy      <= 1'b1;
    end else begin
      rd_settled   <= 1'b1;
      rd_reset_ack <= wr_req_at_rd;
      if (rd_settled && wr_ack_at_rd) rd_reset_req <= 1'b0;
      wr_req_at_rd <= wr_req_synced;
      wr_ack_at_rd <= wr_ack_synced;
      rd_busy      <= rd_busy_next;
    end

  // WRITE SIDE
  // The push only enables the pointer registers and selects the level, and
  // the increments are made from the registers alone.
  logic [W-1:0] memory [DEPTH];
  logic [9:0]   write_pointer, write_step;
  (* keep *) logic [9:0] write_gray, read_gray;
  (* keep *) logic [9:0] read_meta, read_at_wr;
  logic [9:0]   read_pointer_at_wr;
  logic [9:0]   read_before_at_wr;  // read_pointer_at_wr - 1
  logic         push, at_depth, below_depth;
  logic [9:0]   held, held_step;    // entries before this cycle's push, and after it

  assign wr_ready   = writable & ~rd_req_at_wr & ~rd_ack_at_wr;
  assign push       = wr_en & wr_ready;
  assign write_step = write_pointer + 10'd1;
  assign held       = write_pointer - read_pointer_at_wr;
  assign held_step  = write_pointer - read_before_at_wr;

  // The pointers count modulo twice the depth, so a difference of exactly
  // DEPTH is a difference in the top bit alone and needs no subtraction.
  assign at_depth    = (write_pointer ^ read_pointer_at_wr) == 10'(DEPTH);
  assign below_depth = (write_pointer ^ read_before_at_wr) == 10'(DEPTH);
  assign full_next   = ~wr_busy & (at_depth || (below_depth && push));

  always_ff @(posedge wr_clk)
    if (push) memory[write_pointer[8:0]] <= wr_data;

  // The conversion is a chain of LUTs after mapping; with the decrement
  // behind it, it set the link receive word clock on the write side of the
  // down FIFO (grade 7, run 88 seed 4), where READ_STAGE splits the two.
  logic [9:0] read_binary_at_wr;

  if (READ_STAGE) begin : g_read_stage
    always_ff @(posedge wr_clk) read_binary_at_wr <= from_gray(read_at_wr);
  end else begin : g_no_read_stage
    assign read_binary_at_wr = from_gray(read_at_wr);
  end

  always_ff @(posedge wr_clk) begin
    read_meta          <= read_gray;
    read_at_wr         <= read_meta;
    read_pointer_at_wr <= read_binary_at_wr;
    read_before_at_wr  <= read_binary_at_wr - 10'd1;
    if (wr_busy) begin
      write_pointer <= '0;
      write_gray    <= '0;
      wr_level      <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_step;
        write_gray    <= to_gray(write_step);
      end
      wr_level <= push ? held_step : held;
    end
  end

  // READ SIDE
  // An entry is fetched from the memory into the block RAM output register,
  // then moves into a fabric register (newer) and from there into a second
  // one (older) when the next entry follows. The oldest entry is the older
  // register while both are full. Fetch and move depend on registered counts
  // alone, so rd_en reaches only the count and rd_valid, never the pointers.
  logic [9:0]   read_pointer;
  (* keep *) logic [9:0] write_meta, write_at_rd;
  logic [W-1:0] fetched, newer, older;
  logic         fetched_valid;
  logic [1:0]   held_count, held_next;
  logic         pop, advance, fetch;

  assign pop       = rd_en & rd_valid;
  assign advance   = fetched_valid & ~held_count[1];
  assign fetch     = ~rd_busy & (read_gray != write_at_rd) & (~fetched_valid | advance);
  assign held_next = held_count + 2'(advance) - 2'(pop);
  assign rd_data   = held_count[1] ? older : newer;

  always_ff @(posedge rd_clk)
    if (fetch) fetched <= memory[read_pointer[8:0]];

  always_ff @(posedge rd_clk)
    if (advance) begin
      newer <= fetched;
      older <= newer;
    end

  always_ff @(posedge rd_clk) begin
    write_meta  <= write_gray;
    write_at_rd <= write_meta;
    if (rd_busy) begin
      read_pointer  <= '0;
      read_gray     <= '0;
      fetched_valid <= 1'b0;
      held_count    <= '0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= to_gray(read_pointer + 10'd1);
      end
      fetched_valid <= fetch | (fetched_valid & ~advance);
      held_count    <= held_next;
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_valid <= 1'b0;
    else        rd_valid <= ~rd_busy & ~rd_busy_next & (held_next != 2'd0);

  // CHECKS
  // A push never finds the memory full by the reader's own pointer, which
  // is at or ahead of every copy that the write side sees.
`ifndef SYNTHESIS
  always @(posedge wr_clk)
    if (push && !rd_busy && 10'(write_pointer - read_pointer) >= 10'(DEPTH))
      $error("async_fifo: push with %0d entries held by the read pointer",
             10'(write_pointer - read_pointer));
`endif

endmodule
