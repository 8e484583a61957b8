#pragma once
#include <deque>

#include "link.h"

namespace hn {

class HostEndpoint : public LinkEnd {
 public:
  HostEndpoint(uint32_t seed, int up_buffer_words);

  // frame without FCS, returns the sequence number for its port, or -1 for
  // a length outside 64 to 2000 with the FCS
  int send_frame(int port, const std::vector<uint8_t>& frame, bool one_step, uint32_t seconds,
                 uint32_t nanoseconds);
  int send_reg(bool write, uint16_t address, uint32_t data);

  struct ReceivedFrame {
    FrameHeader header;
    std::vector<uint8_t> frame;   // L bytes with FCS
  };
  bool rx_frame(ReceivedFrame& frame);
  bool rx_reg(RegHeader& response);

  int status(int what) const;
  void control(int what, int value);

  const HostPortCredit& port_credit(int port) const { return port_credit_[port]; }
  const HostStreamCredit& stream_credit() const { return stream_; }
  const RegCredit& reg_credit() const { return reg_; }

 protected:
  void fill_side(SideChannel& side) override;
  bool next_record(std::vector<uint8_t>& record) override;
  void record_sent(const std::vector<uint8_t>& record, bool complete) override;
  void good_block(const SideChannel& side) override;
  void record_received(const std::vector<uint8_t>& record) override;

 private:
  std::deque<std::vector<uint8_t>> queue_[PORTS + 1];   // ports, then register requests
  int round_robin_ = 0;
  HostPortCredit port_credit_[PORTS];
  HostStreamCredit stream_;
  RegCredit reg_;
  std::deque<ReceivedFrame> frames_;
  std::deque<RegHeader> responses_;
  int sequence_[PORTS] = {};
  uint8_t next_tag_ = 0;
  uint32_t frames_sent_ = 0;
  uint32_t frames_received_ = 0;
};

}  // namespace hn
