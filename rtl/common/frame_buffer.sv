// Dual-clock frame buffer of 1024 words of 144 bits in block RAM.
module frame_buffer #(
  parameter int WR_STAGES       = 0,
  parameter int RD_STAGES       = 0,
  parameter bit OUTPUT_REGISTER = 0,   // first read register in the EBRs
  parameter bit WR_READY_COPY   = 0    // wr_ready_far from a flop of its own
) (
  input  logic         wr_clk,
  input  logic         wr_rst,
  output logic         wr_ready,
  output logic         wr_ready_far,   // equal to wr_ready, for a reader across the die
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

  // CROSSINGS
  // wr_reset_req, rd_reset_ack    wr -> rd  level, two flops
  // rd_reset_req, wr_reset_ack    rd -> wr  level, two flops
  // commit_request                wr -> rd  toggle, two flops
  // commit_acknowledge            rd -> wr  toggle, two flops
  // commit_held[10:0]             wr -> rd  bundled with commit_request, routed
  //                               delay below two rd periods less setup
  // release_gray[10:0]            rd -> wr  Gray, skew between bits below one
  //                               rd period, decoded over two wr cycles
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
  // With WR_READY_COPY, a second flop with the same input drives
  // wr_ready_far, so that it can be placed beside a far reader. Both are
  // kept, because synthesis would otherwise merge them.
  logic ready_next;

  assign ready_next = ~(wr_reset_req | wr_reset_ack | rd_req_at_wr | rd_ack_at_wr);

  if (WR_READY_COPY) begin : ready_copy
    (* keep *)
    always_ff @(posedge wr_clk or posedge wr_rst_local)
      if (wr_rst_local) wr_ready <= 1'b0;
      else              wr_ready <= ready_next;

    (* keep *)
    always_ff @(posedge wr_clk or posedge wr_rst_local)
      if (wr_rst_local) wr_ready_far <= 1'b0;
      else              wr_ready_far <= ready_next;
  end else begin : ready_single
    always_ff @(posedge wr_clk or posedge wr_rst_local)
      if (wr_rst_local) wr_ready <= 1'b0;
      else              wr_ready <= ready_next;

    assign wr_ready_far = wr_ready;
  end

`ifndef SYNTHESIS
  always @(posedge wr_clk)
    if (wr_ready_far !== wr_ready) $error("frame_buffer: wr_ready_far differs from wr_ready");
`endif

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
  logic         memory_q_valid;
  logic [143:0] read_first;                 // first read register

  always_ff @(posedge rd_clk) memory_q_valid <= read_en;

`ifdef SYNTHESIS
  localparam bit EBR_REGISTER = OUTPUT_REGISTER;
`else
  localparam bit EBR_REGISTER = 1'b0;
`endif

  // The first read register moves into each DP16KD as its output register
  // (REGMODE_B OUTREG), loaded under the same enable. synth_ecp5 maps the
  // array without it, so the blocks are instantiated here. RTL simulation
  // keeps the array below, which reads exactly as the blocks do, and the
  // blocks run at gate level and in the unit test with SYNTHESIS defined.
  if (EBR_REGISTER) begin : ebr_columns
    for (genvar c = 0; c < 8; c++) begin : column
      logic [17:0] data_in, data_out;
      logic [13:0] address_a, address_b;

      assign data_in   = write_data[18*c +: 18];
      assign address_a = {write_addr, 4'b0011};   // low bits are the byte enables
      assign address_b = {read_addr, 4'b0000};
      assign read_first[18*c +: 18] = data_out;

      DP16KD #(
        .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .GSR("DISABLED")
      ) ram (
        .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_en), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
        .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
        .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
        .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
        .DIA1(data_in[1]), .DIA0(data_in[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

        .CLKB(rd_clk), .CEB(read_en), .OCEB(memory_q_valid), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
        .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
        .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
        .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]),
        .DOB1(data_out[1]), .DOB0(data_out[0])
      );
    end
  end else begin : array
    always_ff @(posedge wr_clk)
      if (write_en) memory[write_addr] <= write_data;

    always_ff @(posedge rd_clk)
      if (read_en) memory_q <= memory[read_addr];

    always_ff @(posedge rd_clk)
      if (memory_q_valid) read_first <= memory_q;
  end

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

  if (RD_DATA_STAGES == 0) begin : data_direct
    assign rd_data = read_first;
  end else begin : data_staged
    logic [143:0] data_stage [RD_DATA_STAGES];

    always_ff @(posedge rd_clk) begin
      data_stage[0] <= read_first;
      for (int k = 1; k < RD_DATA_STAGES; k++) data_stage[k] <= data_stage[k-1];
    end

    assign rd_data = data_stage[RD_DATA_STAGES-1];
  end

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

  // The Gray decode takes two cycles: the upper five bits first, with
  // their parity folded into bit 5, then the lower six. In one cycle
  // synthesis chained it through ten LUTs, which missed port 6's receive
  // clock at grade 7 (8.74 ns, run 47 seed 2). A release seen a cycle later
  // only holds back a write.
  logic [10:0] release_half;
  logic [10:6] release_upper;
  logic [5:0]  release_lower;

  always_comb begin
    for (int i = 6; i < 11; i++) release_upper[i] = ^(release_at_wr >> i);
    for (int i = 0; i < 6; i++)  release_lower[i] = ^(release_half[5:0] >> i);
  end

  always_ff @(posedge wr_clk) begin
    release_meta  <= release_gray;
    release_at_wr <= release_meta;
    release_half  <= {release_upper, release_at_wr[5] ^ release_upper[6], release_at_wr[4:0]};
    wr_released   <= wr_busy ? '0 : {release_half[10:6], release_lower};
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
