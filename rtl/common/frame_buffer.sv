// Dual-clock frame buffer of 1024 words of 144 bits in block RAM.
module frame_buffer #(
  parameter int WR_STAGES = 0,
  parameter int RD_STAGES = 0
) (
  input  logic         wr_clk,
  input  logic         wr_rst,
  output logic         wr_ready,
  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [143:0] wr_data,
  input  logic [10:0]  wr_commit,
  output logic [10:0]  wr_released,

  input  logic         rd_clk,
  input  logic         rd_rst,
  output logic         rd_ready,
  input  logic         rd_en,
  input  logic [9:0]   rd_addr,
  output logic [143:0] rd_data,
  output logic [10:0]  rd_commit,
  input  logic [10:0]  rd_release
);

  // LOCAL RESET
  logic wr_rst_local;
  logic rd_rst_local;
  reset_local wr_reset_copy (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_rst_local));
  reset_local rd_reset_copy (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_rst_local));

  localparam int RD_ADDR_STAGES = RD_STAGES - RD_STAGES / 2;
  localparam int RD_DATA_STAGES = RD_STAGES / 2;

  function automatic logic [10:0] to_gray(input logic [10:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is the parity of the bits above it, as a tree for each bit.
  // A chain through the bits below was mapped as 11 LUTs in series.
  function automatic logic [10:0] from_gray(input logic [10:0] gray);
    for (int i = 0; i < 11; i++) from_gray[i] = ^(gray >> i);
  endfunction

  // CROSSINGS
  // wr_reset_req, rd_reset_ack    wr -> rd  level, two flops
  // rd_reset_req, wr_reset_ack    rd -> wr  level, two flops
  // commit_request                wr -> rd  toggle, two flops
  // commit_acknowledge            rd -> wr  toggle, two flops
  // commit_held[10:0]             wr -> rd  bundled with commit_request, routed
  //                               delay below two rd periods less setup
  // release_gray[10:0]            rd -> wr  Gray, skew between bits below one
  //                               rd period
  // memory                        written on wr_clk, read on rd_clk, a word is
  //                               read only after its commit has crossed

  // RESET HANDSHAKE, WRITE SIDE
  // A side asserts its request from its own reset and drops it once the far
  // side has acknowledged and one clock edge has cleared the crossing state.
  // Neither side is ready while any request or acknowledge is up.
  logic wr_reset_req, wr_reset_ack, wr_settled;
  logic rd_reset_req, rd_reset_ack, rd_settled;
  logic rd_req_at_wr, rd_ack_at_wr, wr_req_at_rd, wr_ack_at_rd;
  logic wr_busy, rd_busy, wr_open, rd_open;

  sync_bit rd_req_sync (.clk(wr_clk), .rst(wr_rst_local), .d(rd_reset_req), .q(rd_req_at_wr));
  sync_bit rd_ack_sync (.clk(wr_clk), .rst(wr_rst_local), .d(rd_reset_ack), .q(rd_ack_at_wr));

  always_ff @(posedge wr_clk or posedge wr_rst_local)
    if (wr_rst_local) begin
      wr_reset_req <= 1'b1;
      wr_reset_ack <= 1'b0;
      wr_settled   <= 1'b0;
    end else begin
      wr_settled   <= 1'b1;
      wr_reset_ack <= rd_req_at_wr;
      if (wr_settled && rd_ack_at_wr) wr_reset_req <= 1'b0;
    end

  assign wr_busy = wr_rst_local | wr_reset_req | wr_reset_ack | rd_req_at_wr | rd_ack_at_wr;
  assign wr_open = ~wr_busy;

  // The ready outputs are registered, because they feed the issue logic of
  // the locator and packer across the die. A far-side reset therefore shows
  // one cycle later at the port, and a transfer offered in that cycle is
  // ignored here.
  always_ff @(posedge wr_clk or posedge wr_rst_local)
    if (wr_rst_local) wr_ready <= 1'b0;
    else        wr_ready <= ~(wr_reset_req | wr_reset_ack | rd_req_at_wr | rd_ack_at_wr);

  // RESET HANDSHAKE, READ SIDE
  sync_bit wr_req_sync (.clk(rd_clk), .rst(rd_rst_local), .d(wr_reset_req), .q(wr_req_at_rd));
  sync_bit wr_ack_sync (.clk(rd_clk), .rst(rd_rst_local), .d(wr_reset_ack), .q(wr_ack_at_rd));

  always_ff @(posedge rd_clk or posedge rd_rst_local)
    if (rd_rst_local) begin
      rd_reset_req <= 1'b1;
      rd_reset_ack <= 1'b0;
      rd_settled   <= 1'b0;
    end else begin
      rd_settled   <= 1'b1;
      rd_reset_ack <= wr_req_at_rd;
      if (rd_settled && wr_ack_at_rd) rd_reset_req <= 1'b0;
    end

  assign rd_busy = rd_rst_local | rd_reset_req | rd_reset_ack | wr_req_at_rd | wr_ack_at_rd;
  assign rd_open = ~rd_busy;

  always_ff @(posedge rd_clk or posedge rd_rst_local)
    if (rd_rst_local) rd_ready <= 1'b0;
    else        rd_ready <= ~(rd_reset_req | rd_reset_ack | wr_req_at_rd | wr_ack_at_rd);

  // WRITE PIPELINE
  // The commit pointer runs through the same stages as the data, so it
  // reaches the crossing no earlier than the last word it covers reaches
  // the memory.
  logic         write_en;
  logic [9:0]   write_addr;
  logic [143:0] write_data;
  logic [10:0]  write_commit;

  if (WR_STAGES == 0) begin : write_direct
    assign write_en     = wr_en & wr_open;
    assign write_addr   = wr_addr;
    assign write_data   = wr_data;
    assign write_commit = wr_open ? wr_commit : '0;
  end else begin : write_staged
    logic [WR_STAGES-1:0]         en_stage;
    logic [WR_STAGES-1:0][9:0]    addr_stage;
    logic [WR_STAGES-1:0][143:0]  data_stage;
    logic [WR_STAGES-1:0][10:0]   commit_stage;

    // The transmit buffers share one write bus, so their address stages are
    // equal, and synthesis merged them into one copy whose bits drove all 64
    // EBRs across the die (15.65 ns in run 19). The keep holds one copy
    // beside each buffer. It is lost on unpacked arrays, so the stages are
    // packed. The data stages may merge, because each data bit reaches one
    // EBR per buffer only; kept too, their 1,232 flops crowded the inner
    // edge of the port regions and router2 did not converge (run 21).
    (* keep *)
    always_ff @(posedge wr_clk) begin
      en_stage[0]     <= wr_en & wr_open;
      commit_stage[0] <= wr_busy ? '0 : wr_commit;
      addr_stage[0]   <= wr_addr;
      for (int k = 1; k < WR_STAGES; k++) begin
        en_stage[k]     <= en_stage[k-1] & wr_open;
        commit_stage[k] <= wr_busy ? '0 : commit_stage[k-1];
        addr_stage[k]   <= addr_stage[k-1];
      end
    end

    always_ff @(posedge wr_clk) begin
      data_stage[0] <= wr_data;
      for (int k = 1; k < WR_STAGES; k++) data_stage[k] <= data_stage[k-1];
    end

    assign write_en     = en_stage[WR_STAGES-1];
    assign write_addr   = addr_stage[WR_STAGES-1];
    assign write_data   = data_stage[WR_STAGES-1];
    assign write_commit = commit_stage[WR_STAGES-1];
  end

  // MEMORY
  logic [143:0] memory [1024];
  logic         read_en;
  logic [9:0]   read_addr;
  logic [143:0] memory_q;

  always_ff @(posedge wr_clk)
    if (write_en) memory[write_addr] <= write_data;

  always_ff @(posedge rd_clk)
    if (read_en) memory_q <= memory[read_addr];

  // READ PIPELINE
  if (RD_ADDR_STAGES == 0) begin : read_direct
    assign read_en   = rd_en & rd_open;
    assign read_addr = rd_addr;
  end else begin : read_staged
    logic       en_stage   [RD_ADDR_STAGES];
    logic [9:0] addr_stage [RD_ADDR_STAGES];

    always_ff @(posedge rd_clk) begin
      en_stage[0]   <= rd_en & rd_open;
      addr_stage[0] <= rd_addr;
      for (int k = 1; k < RD_ADDR_STAGES; k++) begin
        en_stage[k]   <= en_stage[k-1];
        addr_stage[k] <= addr_stage[k-1];
      end
    end

    assign read_en   = en_stage[RD_ADDR_STAGES-1];
    assign read_addr = addr_stage[RD_ADDR_STAGES-1];
  end

  logic         memory_q_valid;
  logic [143:0] read_data [RD_DATA_STAGES+1];

  always_ff @(posedge rd_clk) begin
    memory_q_valid <= read_en;
    if (memory_q_valid) read_data[0] <= memory_q;
    for (int k = 1; k <= RD_DATA_STAGES; k++) read_data[k] <= read_data[k-1];
  end

  assign rd_data = read_data[RD_DATA_STAGES];

  // COMMIT CROSSING
  // The held copy changes only while no request is open and always takes
  // the newest commit, so a stalled reader still sees the latest value.
  (* keep *) logic [10:0] commit_held;
  logic commit_request, commit_acknowledge;
  logic request_at_rd, acknowledge_at_wr;

  sync_bit commit_ack_sync (.clk(wr_clk), .rst(wr_rst_local), .d(commit_acknowledge), .q(acknowledge_at_wr));
  sync_bit commit_req_sync (.clk(rd_clk), .rst(rd_rst_local), .d(commit_request), .q(request_at_rd));

  always_ff @(posedge wr_clk)
    if (wr_busy) begin
      commit_held    <= '0;
      commit_request <= 1'b0;
    end else if (commit_request == acknowledge_at_wr) begin
      commit_held    <= write_commit;
      commit_request <= ~commit_request;
    end

  always_ff @(posedge rd_clk)
    if (rd_busy) begin
      rd_commit          <= '0;
      commit_acknowledge <= 1'b0;
    end else if (request_at_rd != commit_acknowledge) begin
      rd_commit          <= commit_held;
      commit_acknowledge <= request_at_rd;
    end

  // RELEASE CROSSING
  (* keep *) logic [10:0] release_gray;
  (* keep *) logic [10:0] release_meta, release_at_wr;

  always_ff @(posedge rd_clk)
    release_gray <= rd_open ? to_gray(rd_release) : '0;

  always_ff @(posedge wr_clk) begin
    release_meta  <= release_gray;
    release_at_wr <= release_meta;
    wr_released   <= wr_busy ? '0 : from_gray(release_at_wr);
  end

  // CHECKS
`ifndef SYNTHESIS
  logic [10:0] release_last;
  logic        release_last_ready;

  always @(posedge rd_clk) begin
    release_last       <= rd_release;
    release_last_ready <= rd_open;
    if (release_last_ready && rd_open && 11'(rd_release - release_last) > 11'd1)
      $error("frame_buffer: rd_release moved from %0d to %0d", release_last, rd_release);
    if (rd_en && rd_open && {1'b0, 10'(rd_addr - rd_release[9:0])} >= 11'(rd_commit - rd_release))
      $error("frame_buffer: read of word %0d outside [%0d, %0d)", rd_addr, rd_release, rd_commit);
  end

  // A word reaching the memory must lie beyond every commit already sent
  // across, or the reader could see it before its data.
  always @(posedge wr_clk)
    if (!wr_busy && write_en
        && {1'b0, 10'(write_addr - commit_held[9:0])} >= 11'(wr_released + 11'd1024 - commit_held))
      $error("frame_buffer: write of word %0d outside [%0d, %0d)", write_addr, commit_held,
             11'(wr_released + 11'd1024));
`endif

endmodule
