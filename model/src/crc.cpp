#include "crc.h"

namespace hn {

namespace {

// TABLES
struct Tables {
  uint32_t slice[16][256];
  uint32_t power[32];  // x^(2^n) mod P
  Tables() {
    for (uint32_t b = 0; b < 256; b++) {
      uint8_t byte = static_cast<uint8_t>(b);
      slice[0][b] = crc32_serial(0, &byte, 1);
    }
    for (int s = 1; s < 16; s++)
      for (int b = 0; b < 256; b++)
        slice[s][b] = (slice[s - 1][b] >> 8) ^ slice[0][slice[s - 1][b] & 0xFF];
    power[0] = 1u << 30;
    for (int n = 1; n < 32; n++) power[n] = multiply(power[n - 1], power[n - 1]);
  }
  static uint32_t multiply(uint32_t a, uint32_t b) {
    uint32_t mask = 1u << 31, product = 0;
    while (mask) {
      if (a & mask) product ^= b;
      mask >>= 1;
      b = (b & 1) ? (b >> 1) ^ CRC_POLY_REFLECTED : b >> 1;
    }
    return product;
  }
};

const Tables& tables() {
  static const Tables t;
  return t;
}

// x^(8 * len) mod P
uint32_t shift_factor(size_t len) {
  const Tables& t = tables();
  uint32_t p = 1u << 31;
  int k = 3;
  while (len) {
    if (len & 1) p = Tables::multiply(t.power[k & 31], p);
    len >>= 1;
    k++;
  }
  return p;
}

}  // namespace

uint32_t crc32_serial(uint32_t state, const uint8_t* data, size_t len) {
  for (size_t i = 0; i < len; i++) {
    state ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      state = (state & 1) ? (state >> 1) ^ CRC_POLY_REFLECTED : state >> 1;
  }
  return state;
}

uint32_t crc32_table(uint32_t state, const uint8_t* data, size_t len) {
  const Tables& t = tables();
  for (size_t i = 0; i < len; i++) state = (state >> 8) ^ t.slice[0][(state ^ data[i]) & 0xFF];
  return state;
}

uint32_t crc32_step16(uint32_t state, const uint8_t* word) {
  const Tables& t = tables();
  uint8_t mixed[16];
  for (int i = 0; i < 16; i++) mixed[i] = word[i];
  for (int i = 0; i < 4; i++) mixed[i] ^= static_cast<uint8_t>(state >> (8 * i));
  uint32_t next = 0;
  for (int i = 0; i < 16; i++) next ^= t.slice[15 - i][mixed[i]];
  return next;
}

uint32_t crc32_wide(uint32_t state, const uint8_t* data, size_t len) {
  size_t whole = len / 16 * 16;
  for (size_t i = 0; i < whole; i += 16) state = crc32_step16(state, data + i);
  return crc32_table(state, data + whole, len - whole);
}

uint32_t crc32_advance(uint32_t state, size_t len) {
  return Tables::multiply(shift_factor(len), state);
}

uint32_t crc32_combine(uint32_t crc_a, uint32_t crc_b, size_t len_b) {
  return crc32_advance(crc_a, len_b) ^ crc_b;
}

uint32_t crc32_segments(const uint8_t* data, size_t len, const std::vector<size_t>& cuts) {
  uint32_t state = 0xFFFFFFFFu;
  size_t start = 0;
  std::vector<size_t> ends(cuts);
  ends.push_back(len);
  for (size_t end : ends) {
    if (end < start || end > len) continue;
    uint32_t segment = crc32_wide(0, data + start, end - start);
    state = crc32_advance(state, end - start) ^ segment;
    start = end;
  }
  return ~state;
}

uint32_t fcs(const uint8_t* data, size_t len) { return ~crc32_table(0xFFFFFFFFu, data, len); }

bool fcs_good(const uint8_t* frame, size_t len) {
  if (len < 4) return false;
  uint32_t sent = frame[len - 4] | frame[len - 3] << 8 | frame[len - 2] << 16 |
                  static_cast<uint32_t>(frame[len - 1]) << 24;
  return fcs(frame, len - 4) == sent;
}

void append_fcs(std::vector<uint8_t>& frame) {
  uint32_t value = fcs(frame);
  for (int i = 0; i < 4; i++) frame.push_back(static_cast<uint8_t>(value >> (8 * i)));
}

}  // namespace hn
