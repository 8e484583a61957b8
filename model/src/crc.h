#pragma once
#include <cstddef>
#include <cstdint>
#include <vector>

namespace hn {

constexpr uint32_t CRC_POLY_REFLECTED = 0xEDB88320u;

// raw register update, no initial value or final inversion applied
uint32_t crc32_serial(uint32_t state, const uint8_t* data, size_t len);
uint32_t crc32_table(uint32_t state, const uint8_t* data, size_t len);
uint32_t crc32_step16(uint32_t state, const uint8_t* word);
uint32_t crc32_wide(uint32_t state, const uint8_t* data, size_t len);

// state after len further zero bytes
uint32_t crc32_advance(uint32_t state, size_t len);

// zlib crc32_combine on finished CRCs
uint32_t crc32_combine(uint32_t crc_a, uint32_t crc_b, size_t len_b);

// finished CRC of segments cut at the given byte offsets, each segment's
// raw CRC taken from zero and folded in as the hardware does
uint32_t crc32_segments(const uint8_t* data, size_t len, const std::vector<size_t>& cuts);

// Ethernet FCS, bits [7:0] sent first
uint32_t fcs(const uint8_t* data, size_t len);
inline uint32_t fcs(const std::vector<uint8_t>& data) { return fcs(data.data(), data.size()); }
bool fcs_good(const uint8_t* frame, size_t len_with_fcs);
void append_fcs(std::vector<uint8_t>& frame);

}  // namespace hn
