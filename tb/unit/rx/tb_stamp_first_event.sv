// The first SFD event after the ingress stamp's reset, at several calibrations.
`timescale 1ns/1ps
module tb_stamp_first_event;
  import hn_pkg::*;

  logic        clk = 0;
  logic        rst = 1;
  logic        sfd_toggle = 0;
  logic [31:0] ingress_cal = '0;
  logic        stamp_toggle;
  logic [63:0] stamp_time;

  localparam longint TOD_SECONDS     = 100;
  localparam longint TOD_NANOSECONDS = 500_000_000;

  always #4 clk = ~clk;

  ingress_stamp stamp (
    .clk, .rst, .tod_rst(1'b0), .tod_restarted(1'b1), .sfd_toggle, .tod_seconds(32'(TOD_SECONDS)),
    .tod_nanoseconds(30'(TOD_NANOSECONDS)),
    .tod_high_zero(32'(TOD_SECONDS) >> 3 == 0), .tod_high_ones(&(32'(TOD_SECONDS) >> 3 | 32'hE000_0000)), .ingress_cal, .stamp_toggle, .stamp_time);

  int errors = 0;

  // One reset, then an SFD level that changes in the receive domain in
  // cycle first - 2, so that the stamp takes its event in cycle first.
  // Cycle 0 is the first cycle of the stamp's own copy of the reset out of
  // reset. The time of day is held, so the stamp must equal it less the
  // fixed latency and the calibration.
  task automatic first_event(input int calibration, input int first);
    longint expected, got;
    logic   level;

    rst = 1'b1;
    sfd_toggle = 1'b0;
    ingress_cal = 32'(calibration);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(negedge stamp.rst_local);
    level = stamp_toggle;
    repeat (first - 1) @(posedge clk);
    sfd_toggle <= ~level;
    fork
      @(stamp_toggle);
      repeat (20) @(posedge clk);
    join_any
    disable fork;

    expected = TOD_SECONDS * NS_PER_SECOND + TOD_NANOSECONDS - (32 + longint'(calibration));
    got = longint'(stamp_time[63:32]) * NS_PER_SECOND + longint'(stamp_time[31:0]);
    if (stamp_toggle == level || got != expected) begin
      $display("ERROR: calibration %0d ns, event in cycle %0d: stamp %0d.%09d, expected %0d.%09d", calibration,
               first, stamp_time[63:32], stamp_time[31:0], expected / NS_PER_SECOND, expected % NS_PER_SECOND);
      errors++;
    end else
      $display("calibration %0d ns, event in cycle %0d: stamp %0d.%09d", calibration, first, stamp_time[63:32],
               stamp_time[31:0]);
  endtask

  int calibrations[8] = '{-100, 100, -1_000_000_032, -1_000_000_033, 1_999_999_967, 1_999_999_968,
                          -1_700_000_009, 2_147_483_647};

  initial begin
    foreach (calibrations[i]) begin
      first_event(calibrations[i], 3);
      first_event(calibrations[i], 4);
    end
    $display("%0s", errors == 0 ? "PASS" : $sformatf("FAIL, %0d errors", errors));
    $finish;
  end

endmodule
