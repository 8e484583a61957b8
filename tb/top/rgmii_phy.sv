// RGMII PHY model with its own receive clock and the clock delay inside the PHY.
module rgmii_phy #(
  parameter int PORT = 0
) (
  output logic rxc,
  output logic rx_ctl,
  output logic [3:0] rxd,
  input  logic txc,
  input  logic tx_ctl,
  input  logic [3:0] txd
);

  timeunit 1ps;
  timeprecision 1ps;

  import hn_pkg::*;
  import tb_pkg::*;

  // RECEIVE CLOCK AND DATA
  // Data changes every half period and RXC follows a quarter period later,
  // so every RXC edge sits in the middle of its nibble.
  longint next_fs;
  longint half_fs;

  task automatic wait_until_fs(input longint time_fs);
    longint target = time_fs / 1000;
    if (target > $time) #(target - $time);
  endtask

  task automatic send_byte(input byte unsigned value, input bit valid, input bit sfd = 1'b0,
                           tb_frame frame = null, input bit rx_error = 1'b0);
    next_fs += half_fs;
    wait_until_fs(next_fs - half_fs / 2);
    rxd    = value[3:0];
    rx_ctl = valid;
    wait_until_fs(next_fs);
    rxc = 1'b1;
    if (sfd) frame.sfd_time = $time;

    next_fs += half_fs;
    wait_until_fs(next_fs - half_fs / 2);
    rxd    = value[7:4];
    rx_ctl = valid ^ rx_error;
    wait_until_fs(next_fs);
    rxc = 1'b0;
  endtask

  // A held frame repeats the preamble until the cue of its port. The SFD
  // and a preamble byte share their first nibble, so the choice waits until
  // the second nibble, a quarter period after the rising edge, and the SFD
  // time is that rising edge. After 200 us the SFD goes out without the cue.
  task automatic send_held_sfd(tb_frame frame);
    longint limit = $time + 200_000_000;
    bit sfd;
    phy_holding[PORT] = 1'b1;
    do begin
      next_fs += half_fs;
      wait_until_fs(next_fs - half_fs / 2);
      rxd    = 4'h5;
      rx_ctl = 1'b1;
      wait_until_fs(next_fs);
      rxc = 1'b1;
      frame.sfd_time = $time;

      next_fs += half_fs;
      wait_until_fs(next_fs - half_fs / 2);
      sfd    = sfd_cue[PORT] || $time > limit;
      rxd    = sfd ? 4'hD : 4'h5;
      rx_ctl = 1'b1;
      wait_until_fs(next_fs);
      rxc = 1'b0;

      // fragment: two bytes, a gap of two and a short preamble
      if (sfd && sfd_fragment[PORT]) begin
        sfd_fragment[PORT] = 1'b0;
        sfd = 1'b0;
        for (int i = 0; i < 2; i++) send_byte(8'hA5, 1'b1);
        for (int i = 0; i < 2; i++) send_byte(8'h00, 1'b0);
        for (int i = 0; i < 2; i++) send_byte(8'h55, 1'b1);
      end
    end while (!sfd);
    sfd_armed[PORT] = 1'b0;
    phy_holding[PORT] = 1'b0;
  endtask

  initial begin
    tb_frame frame;
    int idle;

    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    // The offset is taken from the package, not through a port, because a
    // port's copy may settle after this process wakes on host_ready.
    wait (host_ready);
    half_fs = (64'd8_000_000_000 + 64'(longint'(phy_ppm[PORT]) * 8)) / 2000;
    next_fs = longint'($time) * 1000 + $urandom_range(0, 7999) * 1000;
    idle = 12;

    forever begin
      // A cable pull stops the clock only after the gap that follows a
      // frame, and RX_CTL and RXD settle a quarter period after the last
      // falling edge, so that the MAC sees the frame end cleanly.
      if (phy_stop[PORT] && idle >= 12) begin
        wait_until_fs(next_fs + half_fs / 2);
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        wait (!phy_stop[PORT]);
        next_fs = longint'($time) * 1000;
        idle = 0;
      end

      if (phy_queue[PORT].size() == 0 || idle < 12) begin
        send_byte(8'h00, 1'b0);
        idle++;
      end else begin
        frame = phy_queue[PORT].pop_front();
        phy_busy[PORT] = 1'b1;
        for (int i = 0; i < 7; i++)
          send_byte(i == frame.preamble_fault ? 8'h5D : i == frame.preamble_error_at ? frame.preamble_error_value : 8'h55,
                    1'b1, 1'b0, null, i == frame.preamble_error_at);
        if (frame.held) send_held_sfd(frame);
        else send_byte(8'hD5, 1'b1, 1'b1, frame, frame.preamble_error_at == 7);
        if (frame.kind == KIND_GOOD) up_expected[PORT].push_back(frame);
        for (int i = 0; i < frame.data.size(); i++) send_byte(frame.data[i], 1'b1, 1'b0, null, i == frame.error_at);
        frame.end_time = $time;
        tb_lib::resolve_ingress(frame);
        case (frame.kind)
          KIND_GOOD: begin
            counts[PORT].rx_frames++;
            counts[PORT].rx_bytes += frame.data.size();
          end
          KIND_BAD_FCS:  counts[PORT].rx_fcs_errors++;
          KIND_RUNT:     counts[PORT].rx_runts++;
          KIND_OVERSIZE: counts[PORT].rx_oversize++;
          KIND_RX_ERROR: counts[PORT].rx_errors++;
          default: ;
        endcase
        phy_busy[PORT] = 1'b0;
        idle = 12 - frame.gap;
      end
    end
  end

  // TRANSMIT SIDE
  // TXC is 2 ns behind the data, so both edges sample mid-nibble.
  logic [3:0]   low_nibble;
  logic         tx_enable;
  longint       rise_time;
  bit           in_frame;
  bit           after_sfd;
  bit           tx_error;
  int           preamble;
  longint       sfd_time;
  byte unsigned received[$];
  byte unsigned frame_bytes[];

  always @(posedge txc) begin
    low_nibble <= txd;
    tx_enable  <= tx_ctl;
    rise_time  <= $time;
  end

  always @(negedge txc) begin
    byte unsigned value;
    value = {txd, low_nibble};
    if (tx_enable) begin
      if (tx_ctl != tx_enable) tx_error = 1'b1;
      if (!in_frame) begin
        in_frame = 1'b1;
        after_sfd = 1'b0;
        preamble = 0;
        tx_error = (tx_ctl != tx_enable);
        received.delete();
      end
      if (!after_sfd) begin
        if (value == 8'h55) preamble++;
        else if (value == 8'hD5) begin
          if (preamble != 7) tb_lib::error($sformatf("port %0d sent a preamble of %0d bytes", PORT, preamble));
          after_sfd = 1'b1;
          sfd_time = rise_time;
        end else begin
          // A reset of the transmit side can cut a frame in its preamble too.
          if (!transmit_cut_allowed[PORT] && !allow_loss_port[PORT])
            tb_lib::error($sformatf("port %0d sent %02x in its preamble", PORT, value));
          after_sfd = 1'b1;
          sfd_time = rise_time;
        end
      end else received.push_back(value);
    end else if (in_frame) begin
      in_frame = 1'b0;
      frame_bytes = new[received.size()];
      foreach (received[i]) frame_bytes[i] = received[i];
      tb_lib::check_down_frame(PORT, frame_bytes, sfd_time, tx_error);
    end else if (tx_ctl) begin
      tb_lib::error($sformatf("port %0d signalled TX_ER outside a frame", PORT));
    end
  end

endmodule
