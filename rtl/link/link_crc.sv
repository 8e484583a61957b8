// CRC-32 of one 72-bit link word, taken least significant bit first, as two XOR terms.
module link_crc (
  input  logic [31:0] crc_in,
  input  logic [71:0] word,
  output logic [31:0] crc_term,     // part that depends on crc_in
  output logic [31:0] word_term     // part that depends on word
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Each output bit is a fixed XOR of the inputs {crc_in, word}. The masks
  // are worked out at elaboration by running the bit-serial register on
  // masks, so synthesis sees flat XOR trees instead of a 72-deep chain. The
  // next CRC is crc_term ^ word_term, and word_term can be registered ahead
  // to shorten the feedback path.
  function automatic logic [103:0] input_mask(input int index);
    logic [31:0][103:0] state;
    logic [103:0]       feedback;
    for (int k = 0; k < 32; k++) state[k] = 104'(1) << (72 + k);
    for (int i = 0; i < 72; i++) begin
      feedback = state[0] ^ (104'(1) << i);
      for (int k = 0; k < 31; k++) state[k] = state[k+1] ^ (POLY[k] ? feedback : '0);
      state[31] = POLY[31] ? feedback : '0;
    end
    return state[index];
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [103:0] MASK = input_mask(j);
    assign crc_term[j]  = ^(crc_in & MASK[103:72]);
    assign word_term[j] = ^(word & MASK[71:0]);
  end

endmodule
