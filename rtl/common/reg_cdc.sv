// Request and acknowledge crossing that reads one register in another clock domain.
module reg_cdc #(
  parameter int INDEX_WIDTH   = 8,
  parameter int VALUE_LATENCY = 1,      // dst_read to dst_value, destination cycles
  parameter int TIMEOUT       = 4096    // core cycles
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   request,     // pulse, ignored until done
  input  logic [INDEX_WIDTH-1:0] index,       // held until done
  output logic                   done,        // pulse, value or error is valid
  output logic                   error,       // with done, the access timed out
  output logic [31:0]            value,       // with done, zero at other times

  input  logic                   dst_clk,
  input  logic                   dst_rst,
  input  logic                   dst_hold,    // a read waits while set
  output logic [INDEX_WIDTH-1:0] dst_index,
  output logic                   dst_read,    // pulse, dst_value is taken VALUE_LATENCY cycles later
  input  logic [31:0]            dst_value
);

  // CROSSINGS
  // held_index   core -> dst  bundled with request_toggle
  // held_value   dst -> core  bundled with ack_toggle
  // Both held copies change only while the other side is not sampling them.
  (* keep *) logic [INDEX_WIDTH-1:0] held_index;
  (* keep *) logic [31:0]            held_value;
  logic request_toggle, ack_toggle;
  logic ack_at_core, request_at_dst;

  sync_bit ack_sync     (.clk(clk),     .rst(rst),     .d(ack_toggle),     .q(ack_at_core));
  sync_bit request_sync (.clk(dst_clk), .rst(dst_rst), .d(request_toggle), .q(request_at_dst));

  // CORE SIDE
  // An access that times out leaves its request open. The crossing is free
  // again only when the late acknowledge arrives, so a stale answer can
  // never be taken for a newer request.
  localparam int TIMER_W = $clog2(TIMEOUT + 1);

  logic               waiting, armed;
  logic [TIMER_W-1:0] timer;
  logic               crossing_free;

  assign crossing_free = request_toggle == ack_at_core;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_index     <= '0;
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      armed          <= 1'b0;
      timer          <= '0;
      done           <= 1'b0;
      error          <= 1'b0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;

      if (request && !waiting) begin
        waiting    <= 1'b1;
        armed      <= 1'b0;
        timer      <= '0;
      end

      if (waiting) begin
        timer <= timer + 1'b1;
        if (!armed && crossing_free) begin
          armed          <= 1'b1;
          held_index     <= index;
          request_toggle <= ~request_toggle;
        end else if (armed && crossing_free) begin
          waiting <= 1'b0;
          armed   <= 1'b0;
          done    <= 1'b1;
        end else if (timer == TIMER_W'(TIMEOUT - 1)) begin
          waiting <= 1'b0;
          armed   <= 1'b0;
          done    <= 1'b1;
          error   <= 1'b1;
        end
      end
    end

  // The value register has no asynchronous reset, so its clear maps onto the
  // flip-flops' synchronous reset.
  always_ff @(posedge clk)
    if (waiting && armed && crossing_free) value <= held_value;
    else                                   value <= '0;

  // DESTINATION SIDE
  logic [VALUE_LATENCY:0] read_pipe;

  assign dst_index = held_index;
  assign dst_read  = read_pipe[0];

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      read_pipe  <= '0;
      ack_toggle <= 1'b0;
      held_value <= '0;
    end else begin
      read_pipe <= {read_pipe[VALUE_LATENCY-1:0], request_at_dst != ack_toggle && read_pipe == '0 && !dst_hold};
      if (read_pipe[VALUE_LATENCY]) held_value <= dst_value;
      if (read_pipe[VALUE_LATENCY]) ack_toggle <= ~ack_toggle;
    end

endmodule
