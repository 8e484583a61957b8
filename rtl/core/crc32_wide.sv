// Ethernet CRC-32 of a frame carried in 16-byte words behind a 12-byte header.
module crc32_wide (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,     // frame starts at byte 12 of this word
  input  logic         in_last,      // frame ends in this word
  input  logic [3:0]   in_pad,       // zero bytes after the frame's end, last word only
  input  logic [127:0] in_data,      // byte 0 in [7:0], bytes past the end are zero
  output logic [31:0]  fcs           // byte 0 in [7:0], valid 5 cycles after the last word
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // MATRICES
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data,
                                          input int bits);
    for (int i = 0; i < bits; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? POLY : 32'h0);
    return state;
  endfunction

  // Undoes advance() over zero data, one bit at a time.
  function automatic logic [31:0] retreat(input logic [31:0] state, input int bits);
    logic low;
    for (int i = 0; i < bits; i++) begin
      low   = state[31];
      state = ((state ^ (low ? POLY : 32'h0)) << 1) | {31'b0, low};
    end
    return state;
  endfunction

  // row i of the result is at [32i +: 32]
  function automatic logic [32*32-1:0] state_rows(input int bits, input bit back);
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = back ? retreat(32'd1 << j, bits) : advance(32'd1 << j, 128'd0, bits);
      for (int i = 0; i < 32; i++) rows[32*i + j] = column[i];
    end
    return rows;
  endfunction

  // row i of the result is at [128i +: 128]
  function automatic logic [32*128-1:0] data_rows();
    logic [32*128-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int j = 0; j < 128; j++) begin
      column = advance(32'd0, 128'd1 << j, 128);
      for (int i = 0; i < 32; i++) rows[128*i + j] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [31:0] apply(input logic [32*32-1:0] rows, input logic [31:0] x);
    logic [31:0] y;
    for (int i = 0; i < 32; i++) y[i] = ^(rows[32*i +: 32] & x);
    return y;
  endfunction

  localparam logic [32*32-1:0]  WORD_STEP = state_rows(128, 1'b0);
  localparam logic [32*128-1:0] DATA_STEP = data_rows();
  localparam logic [32*32-1:0]  BACK_1    = state_rows(8, 1'b1);
  localparam logic [32*32-1:0]  BACK_4    = state_rows(32, 1'b1);
  localparam logic [32*32-1:0]  BACK_5    = state_rows(40, 1'b1);

  // The first word is taken as twelve zero bytes from a start value that
  // those zeros carry to 0xFFFFFFFF, so the header never enters the loop.
  // Folding that start value through the rest of the word gives this constant.
  localparam logic [31:0] FIRST_BASE = advance(32'hFFFFFFFF, 128'd0, 32);

  // DATA TERM
  logic [127:0] masked;
  logic [31:0]  data_term;
  logic         valid_1, first_1, last_1;
  logic [3:0]   pad_1;

  assign masked = {in_data[127:96], in_first ? 96'd0 : in_data[95:0]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) data_term[i] <= ^(DATA_STEP[128*i +: 128] & masked);
    first_1 <= in_first;
    pad_1   <= in_pad;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_1 <= 1'b0;
      last_1  <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      last_1  <= in_valid && in_last;
    end

  // FEEDBACK
  logic [31:0] state;
  logic        last_2;
  logic [3:0]  pad_2;

  always_ff @(posedge clk) begin
    if (valid_1) state <= (first_1 ? FIRST_BASE : apply(WORD_STEP, state)) ^ data_term;
    pad_2 <= pad_1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) last_2 <= 1'b0;
    else     last_2 <= last_1;

  // PADDING REMOVAL
  // The last word was taken with zeros after the frame's end. Those zero
  // bytes are stepped back out, up to three single bytes and three groups of
  // four, over three cycles. Frames are at least five words apart. A byte and
  // a group in one cycle take the product matrix (40 bits back), so that each
  // cycle is one matrix behind a select rather than two in a row.
  logic [31:0] back, back_in, back_out;
  logic [3:0]  pad_3, pad_now;
  logic [1:0]  later;                     // second and third cycle of the step back
  logic [1:0]  step;
  logic        byte_back, group_back;

  always_comb begin
    step       = later[1] ? 2'd2 : later[0] ? 2'd1 : 2'd0;
    pad_now    = last_2 ? pad_2 : pad_3;
    back_in    = last_2 ? state : back;
    byte_back  = pad_now[1:0] > step;
    group_back = pad_now[3:2] > step;
    unique case ({group_back, byte_back})
      2'b00: back_out = back_in;
      2'b01: back_out = apply(BACK_1, back_in);
      2'b10: back_out = apply(BACK_4, back_in);
      2'b11: back_out = apply(BACK_5, back_in);
    endcase
  end

  always_ff @(posedge clk) begin
    if (last_2) pad_3 <= pad_2;
    back <= back_out;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      later <= '0;
      fcs   <= '0;
    end else begin
      later <= {later[0], last_2};
      if (later[1]) fcs <= ~back_out;
    end

endmodule
