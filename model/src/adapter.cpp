#include "adapter.h"

namespace hn {

AdapterEndpoint::AdapterEndpoint(uint32_t seed) : LinkEnd(seed, Direction::DOWN) {}

// PORTS
void AdapterEndpoint::tick() {
  time_ns_ += 8;
  for (int p = 0; p < PORTS; p++) {
    Port& port = port_[p];
    if (port.busy > 0 && --port.busy == 0) credit_[p].release(port.busy_cost);
    if (port.busy > 0 || port.buffer.empty()) continue;

    std::vector<uint8_t> located = port.buffer.front();
    port.buffer.pop_front();
    FrameHeader header = decode_frame_header(located.data());
    port.busy = header.length + 20;
    port.busy_cost = record_cost(header.length);

    FrameHeader up;
    up.port = p;
    up.length = header.length;
    up.seconds = static_cast<uint32_t>(time_ns_ / 1000000000u);
    up.nanoseconds = static_cast<uint32_t>(time_ns_ % 1000000000u);
    std::vector<uint8_t> frame(located.begin() + HEADER_BYTES, located.begin() + HEADER_BYTES + header.length);
    up_[p].push_back(frame_record(up, frame));
    frames_looped++;
  }
}

// DOWN
void AdapterEndpoint::good_block(const SideChannel& side) {
  credit_[side.counter & 7].adopt(side.port_count);
  grant_ = side.stream;
  grant_known_ = true;
  // every request is answered on arrival, so the retired count is the host's sent count
  retired_ = side.reg;
}

void AdapterEndpoint::record_received(const std::vector<uint8_t>& record) {
  if (record_type(record.data()) == REC_FRAME) {
    std::vector<uint8_t> located = locate_record(record);
    FrameHeader header = decode_frame_header(record.data());
    int cost = record_cost(header.length);
    if (credit_[header.port].held + cost > BUF_WORDS) {
      overflows++;
      return;
    }
    credit_[header.port].record(cost);
    port_[header.port].buffer.push_back(located);
    frames_located++;
    return;
  }
  RegHeader request = decode_reg_header(record.data());
  retired_++;
  RegHeader response = request;
  response.type = REC_REG_RESP;
  if (request.address == 0x0000) {
    response.data = 0x484E4943u;
  } else if (request.address == 0x0002) {
    if (request.write) scratch = request.data;
    response.data = request.write ? request.data : scratch;
  } else {
    response.error = true;
  }
  up_[PORTS].push_back(encode_reg_record(response));
}

// UP
bool AdapterEndpoint::next_record(std::vector<uint8_t>& record) {
  if (!grant_known_) return false;
  for (int i = 0; i <= PORTS; i++) {
    int q = (round_robin_ + i) % (PORTS + 1);
    if (up_[q].empty()) continue;
    int cost = q < PORTS ? record_cost(decode_frame_header(up_[q].front().data()).length) : 1;
    if (static_cast<uint16_t>(grant_ - spent_started_) < cost) continue;
    spent_started_ = static_cast<uint16_t>(spent_started_ + cost);
    record = up_[q].front();
    up_[q].pop_front();
    round_robin_ = (q + 1) % (PORTS + 1);
    return true;
  }
  return false;
}

void AdapterEndpoint::record_sent(const std::vector<uint8_t>& record, bool) {
  int cost = record_type(record.data()) == REC_FRAME ? record_cost(decode_frame_header(record.data()).length) : 1;
  spent_ended_ = static_cast<uint16_t>(spent_ended_ + cost);
}

void AdapterEndpoint::fill_side(SideChannel& side) {
  side.port_count = credit_[side.counter & 7].limit();
  side.stream = spent_ended_;
  side.reg = retired_;
}

}  // namespace hn
