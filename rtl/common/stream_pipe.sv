// Carries a valid and ready stream across the die through plain register stages, paced by credits from a small FIFO at the far end.
module stream_pipe #(
  parameter int WIDTH  = 141,
  parameter int STAGES = 2,       // register stages each way
  parameter int DEPTH  = 16       // entries of the far FIFO, one credit each
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,     // registered
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,    // registered
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data      // registered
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
  logic [WIDTH-1:0]   entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer, read_pointer;
  logic [POINTER_W:0] count;
  logic               write, move;

  assign write = forward_valid[STAGES-1];
  assign move  = count != '0 && (!out_valid || out_ready);

  always_ff @(posedge clk)
    if (write) entries[write_pointer] <= forward_data[STAGES-1];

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

  always_ff @(posedge clk)
    if (move) out_data <= entries[read_pointer];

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
`ifndef SYNTHESIS
  always @(posedge clk)
    if (write && count == (POINTER_W + 1)'(DEPTH))
      $error("stream_pipe: word arrived at a full FIFO");
`endif

endmodule
