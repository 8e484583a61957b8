// Records, for one side of a clock-domain crossing, the first transfer after each rise of ready.
module transfer_probe #(
  parameter string CROSSING = "",
  parameter int    PORT     = -1,
  parameter int    DELAY    = 0      // cycles from due to the transfer
) (
  input logic clk,
  input logic ready,      // the side is out of reset and its handshake is done
  input logic due,        // the unit on this side offers, or has started, a transfer
  input logic taken       // the crossing takes a transfer in this cycle
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_pkg::*;

  // Sampled on the rising edge, so each value is the one of the cycle that
  // the edge ends, as the flops of this side and its synchronizers see it.
  release_record current;
  bit ready_last;
  int cycle;

  always @(posedge clk) begin
    if (ready && !ready_last) begin
      current = new;
      current.crossing = CROSSING;
      current.port = PORT;
      current.ready_time = $time;
      current.delay = DELAY;
      releases.push_back(current);
      cycle = 0;
    end
    if (!ready && current != null) begin
      current.closed = 1'b1;
      current = null;
    end
    if (current != null) begin
      if (current.due_from < 0 && due) current.due_from = cycle;
      if (current.taken < 0 && taken) current.taken = cycle;
      cycle++;
    end
    ready_last = ready;
  end

endmodule
