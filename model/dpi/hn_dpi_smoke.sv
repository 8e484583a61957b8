// Calls the DPI-C imports once each way, with the host looped to itself.
module hn_dpi_smoke;
`include "hn_model_dpi.svh"

  longint unsigned payload;
  byte unsigned code, side;
  longint unsigned seconds;
  int unsigned nanoseconds;
  int words;
  string text = "123456789";

  initial begin
    // FCS check value
    hn_buf_clear(0);
    foreach (text[i]) hn_buf_put(0, i, text[i]);
    if (hn_buf_len(0) != 9 || hn_fcs(0) != 32'hCBF43926) $fatal(1, "fcs %h", hn_fcs(0));

    // ingress subtraction across a second
    hn_time_sub(64'd1000, 32'd10, 32'd100, seconds, nanoseconds);
    if (seconds != 999 || nanoseconds != 999_999_910) $fatal(1, "time %0d %0d", seconds, nanoseconds);

    // The looped host trains on its own words and locks to its own blocks.
    hn_host_init(1, 4096);
    for (words = 0; words < 125_000 && !(hn_host_status(0) == 2 && hn_host_status(1) == 1); words++) begin
      hn_host_tx_word(payload, code, side);
      hn_host_rx_word(payload, code, side);
    end
    if (hn_host_status(0) != 2) $fatal(1, "receiver state %0d", hn_host_status(0));
    $display("hn_dpi_smoke: fcs, time and lock after %0d words pass", words);
    $finish;
  end
endmodule
