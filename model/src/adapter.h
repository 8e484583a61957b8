#pragma once
#include <deque>

#include "link.h"

namespace hn {

// Each port loops its transmitted frames back to its receive side, so the
// host sees every frame it sent once the port has sent it.
class AdapterEndpoint : public LinkEnd {
 public:
  explicit AdapterEndpoint(uint32_t seed);

  void tick();   // one word time of the ports: 8 ns, one byte at 1 Gb/s

  const AdapterPortCredit& port_credit(int port) const { return credit_[port]; }
  uint16_t spent() const { return spent_ended_; }
  uint8_t retired() const { return retired_; }
  uint32_t frames_located = 0;
  uint32_t frames_looped = 0;
  uint32_t overflows = 0;
  uint32_t scratch = 0;

 protected:
  void fill_side(SideChannel& side) override;
  bool next_record(std::vector<uint8_t>& record) override;
  void record_sent(const std::vector<uint8_t>& record, bool complete) override;
  void good_block(const SideChannel& side) override;
  void record_received(const std::vector<uint8_t>& record) override;

 private:
  struct Port {
    std::deque<std::vector<uint8_t>> buffer;   // located records
    int busy = 0;
    int busy_cost = 0;
  };
  Port port_[PORTS];
  AdapterPortCredit credit_[PORTS];
  std::deque<std::vector<uint8_t>> up_[PORTS + 1];
  int round_robin_ = 0;
  uint16_t grant_ = 0;
  bool grant_known_ = false;
  uint16_t spent_started_ = 0;
  uint16_t spent_ended_ = 0;
  uint8_t retired_ = 0;
  uint64_t time_ns_ = 0;
};

}  // namespace hn
