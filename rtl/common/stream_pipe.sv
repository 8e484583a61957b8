// Carries a valid and ready stream across the die through plain register stages, paced by credits from a small FIFO at the far end.
module stream_pipe #(
  parameter int WIDTH  = 141,
  parameter int STAGES = 2,       // register stages each way
  parameter int DEPTH  = 16,      // entries of the far FIFO, one credit each
  parameter int BLOCK_BITS = 0    // low bits of each entry kept in block RAM
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,     // registered
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,    // registered
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data      // registered, or the EBR output latch
);

  localparam int POINTER_W = $clog2(DEPTH);

  // LOCAL RESET
  logic rst_local;
  reset_local reset_copy (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // CREDITS
  // A word is sent only against a free FIFO entry, so the stages never stall
  // and their data flops take no enable. An entry's credit returns when it
  // moves to the output register.
  logic [POINTER_W:0] credits;
  logic               send, credit_back;

  assign send = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      credits  <= (POINTER_W + 1)'(DEPTH);
      in_ready <= 1'b0;
    end else begin
      credits  <= credits - (POINTER_W + 1)'(send) + (POINTER_W + 1)'(credit_back);
      in_ready <= credits - (POINTER_W + 1)'(send) + (POINTER_W + 1)'(credit_back) != '0;
    end

  // FORWARD STAGES
  logic             forward_valid [STAGES];
  logic [WIDTH-1:0] forward_data  [STAGES];

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) for (int s = 0; s < STAGES; s++) forward_valid[s] <= 1'b0;
    else begin
      forward_valid[0] <= send;
      for (int s = 1; s < STAGES; s++) forward_valid[s] <= forward_valid[s-1];
    end

  always_ff @(posedge clk) begin
    forward_data[0] <= in_data;
    for (int s = 1; s < STAGES; s++) forward_data[s] <= forward_data[s-1];
  end

  // FAR FIFO
  logic [POINTER_W-1:0] write_pointer, read_pointer;
  logic [POINTER_W:0] count;
  logic               write, move;

  assign write = forward_valid[STAGES-1];
  assign move  = count != '0 && (!out_valid || out_ready);

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (move)  read_pointer  <= read_pointer + 1'b1;
      count <= count + (POINTER_W + 1)'(write) - (POINTER_W + 1)'(move);
      if (move)           out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end

  // FABRIC ENTRIES
  logic [WIDTH-1:BLOCK_BITS] entries [DEPTH];
  logic [WIDTH-1:BLOCK_BITS] fabric_word;

  always_ff @(posedge clk)
    if (write) entries[write_pointer] <= forward_data[STAGES-1][WIDTH-1:BLOCK_BITS];

  always_ff @(posedge clk)
    if (move) fabric_word <= entries[read_pointer];

  // BLOCK RAM ENTRIES
  // The read loads the EBR's output latch under move, with no output
  // register, so these bits change in the same cycle as the fabric ones.
  // no_rw_check drops the bypass that yosys would otherwise add for a read
  // of the entry being written, a flop and a LUT per bit behind the EBR
  // output. That collision cannot occur, because move needs a count that
  // covers written entries only.
  if (BLOCK_BITS > 0) begin : block
    (* ram_style = "block", no_rw_check *) logic [BLOCK_BITS-1:0] block_entries [DEPTH];
    logic [BLOCK_BITS-1:0] block_word;

    always_ff @(posedge clk)
      if (write) block_entries[write_pointer] <= forward_data[STAGES-1][BLOCK_BITS-1:0];

    always_ff @(posedge clk)
      if (move) block_word <= block_entries[read_pointer];

    assign out_data = {fabric_word, block_word};
  end else begin : fabric_only
    assign out_data = fabric_word;
  end

  // RETURN STAGES
  logic [STAGES-1:0] returned;

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) returned <= '0;
    else begin
      returned[0] <= move;
      for (int s = 1; s < STAGES; s++) returned[s] <= returned[s-1];
    end

  assign credit_back = returned[STAGES-1];

  // CHECKS
  if (BLOCK_BITS < 0 || BLOCK_BITS >= WIDTH) begin : bad_block_bits
    $error("stream_pipe: BLOCK_BITS must lie in [0, WIDTH)");
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (write && count == (POINTER_W + 1)'(DEPTH))
      $error("stream_pipe: word arrived at a full FIFO");
`endif

endmodule
