// Clause 22 MDIO master with MDC made from a core clock enable.
module mdio #(
  parameter int DIVIDE = 32              // core cycles per MDC period, even
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,             // ignored until done; the inputs below hold until done
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        done,              // pulse, read_data valid
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in            // asynchronous
);

  localparam int HALF      = DIVIDE / 2;
  localparam int PHASE_W   = $clog2(DIVIDE);
  localparam int FRAME     = 64;        // preamble 32, ST, OP, PHYAD, REGAD, TA, data
  localparam int READ_DRIVE = 46;       // bits driven by us in a read, TA onward is the PHY's

  logic               busy;
  logic               mdio_synced;
  logic [PHASE_W-1:0] phase;
  logic [5:0]         bit_count;
  logic [FRAME-1:0]   frame;
  logic               reading;

  sync_bit input_sync (.clk, .rst, .d(mdio_in), .q(mdio_synced));

  // The start is registered before it loads the frame. The frame's load
  // enable is formed by the pins, where the placer keeps busy and phase
  // beside MDC, and the request's decode reached it there and came back
  // (clk_core 12.49 and 12.83 ns, run 76 seeds 4 and 6). A transaction
  // starts one core cycle later; its inputs hold until done.
  logic start_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) start_held <= 1'b0;
    else     start_held <= start && !busy;

  // FRAME SHIFTER
  // Bits leave on the falling edge of MDC (phase 0) and PHY bits are taken
  // at the rising edge (phase HALF), one period after the PHY launched them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      phase     <= '0;
      bit_count <= '0;
      frame     <= '0;
      reading   <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        mdc     <= 1'b0;
        mdio_oe <= 1'b0;
        if (start_held) begin
          busy      <= 1'b1;
          phase     <= '0;
          bit_count <= '0;
          reading   <= !write;
          frame     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register_address,
                        2'b10, write ? write_data : 16'hFFFF};
        end
      end else begin
        phase <= phase + 1'b1;

        if (phase == '0) begin
          mdc      <= 1'b0;
          mdio_out <= frame[FRAME-1];
          mdio_oe  <= !reading || bit_count < 6'(READ_DRIVE);
          frame    <= {frame[FRAME-2:0], 1'b0};
        end

        if (phase == PHASE_W'(HALF)) begin
          mdc <= 1'b1;
          if (reading && bit_count >= 6'(FRAME - 16)) read_data <= {read_data[14:0], mdio_synced};
        end

        if (phase == PHASE_W'(DIVIDE - 1)) begin
          bit_count <= bit_count + 1'b1;
          if (bit_count == 6'(FRAME - 1)) begin
            busy    <= 1'b0;
            done    <= 1'b1;
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
          end
        end
      end
    end

`ifndef SYNTHESIS
  // CHECKS (simulation only)
  logic [26:0] inputs_at_start;

  always @(posedge clk) begin
    if (start && !busy) inputs_at_start <= {write, phy, register_address, write_data};
    if (start_held && inputs_at_start != {write, phy, register_address, write_data})
      $error("mdio: the request changed in the cycle after its start");
  end
`endif

endmodule
