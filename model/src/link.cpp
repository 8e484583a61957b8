#include "link.h"

#include <algorithm>

#include "crc.h"

namespace hn {

// LINK WORD
uint8_t lane_nibble(const LinkWord& word, int lane) {
  if (lane < 16) return static_cast<uint8_t>(word.payload >> (4 * lane)) & 0xF;
  return (lane == 16 ? word.code : word.side) & 0xF;
}

void set_lane_nibble(LinkWord& word, int lane, uint8_t nibble) {
  nibble &= 0xF;
  if (lane < 16) {
    word.payload &= ~(0xFull << (4 * lane));
    word.payload |= static_cast<uint64_t>(nibble) << (4 * lane);
  } else if (lane == 16) {
    word.code = nibble;
  } else {
    word.side = nibble;
  }
}

uint8_t train_nibble(int index) {
  switch (index & 15) {
    case 12:
    case 14: return 0x0;
    case 13: return 0xF;
    default: return 0x5;
  }
}

LinkWord training_word(int index) {
  LinkWord word;
  for (int lane = 0; lane < LANES; lane++) set_lane_nibble(word, lane, train_nibble(index));
  return word;
}

bool is_training_like(const LinkWord& word) {
  uint8_t first = lane_nibble(word, 0);
  for (int lane = 1; lane < LANES; lane++)
    if (lane_nibble(word, lane) != first) return false;
  return first == 0x0 || first == 0x5 || first == 0xF;
}

// SIDE CHANNEL
namespace {

void side_bits(const SideChannel& s, uint64_t& low, uint64_t& high) {
  low = s.sync | static_cast<uint64_t>(s.crc) << 16 | static_cast<uint64_t>(s.counter) << 48;
  high = s.port_count | static_cast<uint64_t>(s.stream) << 16 | static_cast<uint64_t>(s.reg) << 32 |
         static_cast<uint64_t>(s.lock) << 40 | static_cast<uint64_t>(s.pause) << 41;
}

}  // namespace

uint8_t SideChannel::nibble(int word) const {
  uint64_t low, high;
  side_bits(*this, low, high);
  uint64_t half = word < 16 ? low : high;
  return static_cast<uint8_t>(half >> (4 * (word & 15))) & 0xF;
}

void SideChannel::set_nibble(int word, uint8_t value) {
  uint64_t v = value & 0xF;
  int shift = 4 * (word & 15);
  auto put16 = [&](uint16_t& field, int base) {
    field = static_cast<uint16_t>((field & ~(0xF << (shift - base))) | v << (shift - base));
  };
  if (word < 4) put16(sync, 0);
  else if (word < 12) crc = static_cast<uint32_t>((crc & ~(0xFull << (shift - 16))) | v << (shift - 16));
  else if (word < 16) put16(counter, 48);
  else if (word < 20) put16(port_count, 0);
  else if (word < 24) put16(stream, 16);
  else if (word < 26) reg = static_cast<uint8_t>((reg & ~(0xF << (shift - 32))) | v << (shift - 32));
  else if (word == 26) {
    lock = v & 1;
    pause = (v >> 1) & 1;
  }
}

bool SideChannel::operator==(const SideChannel& o) const {
  return sync == o.sync && crc == o.crc && counter == o.counter && port_count == o.port_count &&
         stream == o.stream && reg == o.reg && lock == o.lock && pause == o.pause;
}

uint32_t block_crc(const LinkWord* words) {
  uint8_t bytes[BLOCK_WORDS * 9];
  for (int w = 0; w < BLOCK_WORDS; w++) {
    for (int b = 0; b < 8; b++) bytes[9 * w + b] = static_cast<uint8_t>(words[w].payload >> (8 * b));
    bytes[9 * w + 8] = static_cast<uint8_t>((words[w].side & 0xF) << 4 | (words[w].code & 0xF));
  }
  return ~crc32_table(0xFFFFFFFFu, bytes, sizeof bytes);
}

// RECORDS
std::vector<uint8_t> encode_frame_header(const FrameHeader& h) {
  std::vector<uint8_t> bytes(HEADER_BYTES, 0);
  bytes[0] = static_cast<uint8_t>(REC_FRAME | (h.flag ? 0x10 : 0));
  bytes[1] = static_cast<uint8_t>(h.port & 7);
  bytes[2] = static_cast<uint8_t>(h.length);
  bytes[3] = static_cast<uint8_t>((h.length >> 8) & 0x7);
  for (int i = 0; i < 4; i++) {
    bytes[4 + i] = static_cast<uint8_t>(h.seconds >> (8 * i));
    bytes[8 + i] = static_cast<uint8_t>(h.nanoseconds >> (8 * i));
  }
  return bytes;
}

std::vector<uint8_t> encode_reg_record(const RegHeader& h) {
  std::vector<uint8_t> bytes(REG_RECORD_BYTES, 0);
  bytes[0] = static_cast<uint8_t>((h.type & 0xF) | (h.write ? 0x10 : 0) | (h.error ? 0x20 : 0));
  bytes[1] = h.tag;
  bytes[2] = static_cast<uint8_t>(h.address);
  bytes[3] = static_cast<uint8_t>(h.address >> 8);
  for (int i = 0; i < 4; i++) bytes[4 + i] = static_cast<uint8_t>(h.data >> (8 * i));
  return bytes;
}

namespace {

uint32_t le32(const uint8_t* p) { return p[0] | p[1] << 8 | p[2] << 16 | static_cast<uint32_t>(p[3]) << 24; }

}  // namespace

FrameHeader decode_frame_header(const uint8_t* b) {
  FrameHeader h;
  h.flag = (b[0] >> 4) & 1;
  h.port = b[1] & 7;
  h.length = b[2] | (b[3] & 0x7) << 8;
  h.seconds = le32(b + 4);
  h.nanoseconds = le32(b + 8);
  return h;
}

RegHeader decode_reg_header(const uint8_t* b) {
  RegHeader h;
  h.type = b[0] & 0xF;
  h.write = (b[0] >> 4) & 1;
  h.error = (b[0] >> 5) & 1;
  h.tag = b[1];
  h.address = static_cast<uint16_t>(b[2] | b[3] << 8);
  h.data = le32(b + 4);
  return h;
}

int record_type(const uint8_t* bytes) { return bytes[0] & 0xF; }

int record_link_bytes(const uint8_t* header, Direction direction) {
  int type = record_type(header);
  if (type == REC_FRAME) {
    int length = decode_frame_header(header).length;
    if (length < MIN_FRAME || length > MAX_FRAME) return 0;
    return HEADER_BYTES + (direction == Direction::DOWN ? length - 4 : length);
  }
  if (type == (direction == Direction::DOWN ? REC_REG_REQ : REC_REG_RESP)) return REG_RECORD_BYTES;
  return 0;
}

std::vector<uint8_t> frame_record(const FrameHeader& header, const std::vector<uint8_t>& frame) {
  std::vector<uint8_t> record = encode_frame_header(header);
  record.insert(record.end(), frame.begin(), frame.end());
  return record;
}

std::vector<uint8_t> locate_record(const std::vector<uint8_t>& link_record) {
  FrameHeader header = decode_frame_header(link_record.data());
  std::vector<uint8_t> out(link_record.begin(), link_record.begin() + HEADER_BYTES + header.length - 4);

  // one CRC segment per buffer word, the first holding four frame bytes behind the header
  size_t frame_bytes = header.length - 4;
  std::vector<size_t> cuts;
  for (size_t cut = 16 - HEADER_BYTES; cut < frame_bytes; cut += 16) cuts.push_back(cut);
  uint32_t value = crc32_segments(out.data() + HEADER_BYTES, frame_bytes, cuts);
  for (int i = 0; i < 4; i++) out.push_back(static_cast<uint8_t>(value >> (8 * i)));
  out.resize(16 * record_cost(header.length), 0);
  return out;
}

// RECORD PACKING
uint8_t Packer::fill() {
  if (!random_fill_) return 0;
  random_ ^= random_ << 13;
  random_ ^= random_ >> 17;
  random_ ^= random_ << 5;
  return static_cast<uint8_t>(random_);
}

LinkWord Packer::next(const Fetch& fetch, const Ended& ended, bool allow_start) {
  uint8_t bytes[8];
  int used = 0;
  int start = -1;
  bool continued = false;

  // end of the record in flight
  if (active_) {
    continued = true;
    while (used < 8 && position_ < record_.size()) bytes[used++] = record_[position_++];
    if (position_ == record_.size()) {
      active_ = false;
      ended(record_, true);
    }
  }

  // next record in the byte after it
  if (!active_ && used < 8 && allow_start && fetch(record_)) {
    active_ = true;
    position_ = 0;
    start = used;
    while (used < 8 && position_ < record_.size()) bytes[used++] = record_[position_++];
  }

  while (used < 8) bytes[used++] = fill();
  LinkWord word;
  for (int b = 0; b < 8; b++) word.payload |= static_cast<uint64_t>(bytes[b]) << (8 * b);
  word.code = start >= 0 ? static_cast<uint8_t>(CODE_START | start) : continued ? CODE_CONT : CODE_IDLE;
  return word;
}

void Packer::abort(const Ended& ended) {
  if (active_) ended(record_, false);
  active_ = false;
}

void RecordParser::begin() {
  record_.clear();
  need_ = 0;
  active_ = true;
  skipping_ = false;
}

void RecordParser::error() {
  framing_errors++;
  active_ = false;
  skipping_ = true;
}

void RecordParser::discard() {
  if (active_) discards++;
  active_ = false;
  skipping_ = true;
}

void RecordParser::take(uint8_t byte, const Done& done) {
  if (!active_) return;
  record_.push_back(byte);
  if (need_ == 0 && record_.size() == HEADER_BYTES) {
    need_ = record_link_bytes(record_.data(), direction_);
    if (need_ == 0) {
      error();
      return;
    }
  }
  if (need_ != 0 && static_cast<int>(record_.size()) == need_) {
    active_ = false;
    done(record_);
  }
}

void RecordParser::word(const LinkWord& word, const Done& done) {
  uint8_t bytes[8];
  for (int b = 0; b < 8; b++) bytes[b] = static_cast<uint8_t>(word.payload >> (8 * b));
  uint8_t code = word.code & 0xF;

  if (code & CODE_START) {
    int lane = code & 7;
    for (int b = 0; b < lane && active_; b++) take(bytes[b], done);
    if (active_) error();
    begin();
    for (int b = lane; b < 8 && active_; b++) take(bytes[b], done);
  } else if (code == CODE_CONT) {
    for (int b = 0; b < 8 && active_; b++) take(bytes[b], done);
  } else if (code == CODE_IDLE) {
    if (active_) error();
  } else {
    error();
  }
}

std::vector<LinkWord> pack_records(const std::vector<std::vector<uint8_t>>& records, bool random_fill) {
  Packer packer;
  packer.set_random_fill(random_fill);
  size_t next = 0;
  std::vector<LinkWord> words;
  auto fetch = [&](std::vector<uint8_t>& record) {
    if (next >= records.size()) return false;
    record = records[next++];
    return true;
  };
  auto ended = [](const std::vector<uint8_t>&, bool) {};
  while (next < records.size() || packer.busy()) words.push_back(packer.next(fetch, ended));
  return words;
}

std::vector<std::vector<uint8_t>> parse_records(const std::vector<LinkWord>& words, Direction direction,
                                                uint32_t* framing_errors) {
  RecordParser parser(direction);
  std::vector<std::vector<uint8_t>> records;
  for (const LinkWord& word : words)
    parser.word(word, [&](const std::vector<uint8_t>& record) { records.push_back(record); });
  if (framing_errors) *framing_errors = parser.framing_errors;
  return records;
}

// CREDITS
void AdapterPortCredit::adopt(uint16_t host_sent) {
  int16_t difference = static_cast<int16_t>(host_sent - accounted);
  if (difference > 0) lost_words += difference;
  if (difference < 0) credit_errors++;
  accounted = host_sent;
}

void AdapterPortCredit::record(int cost) {
  accounted = static_cast<uint16_t>(accounted + cost);
  if (!in_reset) held = static_cast<uint16_t>(held + cost);
}

void AdapterPortCredit::release(int words) { held = static_cast<uint16_t>(held - words); }

void HostPortCredit::adopt(uint16_t adapter_limit) {
  if (!known) {
    sent = sent_ended = static_cast<uint16_t>(adapter_limit - BUF_WORDS);
    known = true;
  }
  limit = adapter_limit;
}

void HostStreamCredit::adopt(uint16_t spent) {
  repair = static_cast<uint16_t>(spent - received);
  if (!known) repair_base = repair;
  known = true;
}

uint16_t HostStreamCredit::grant() const {
  if (withheld) return held_grant;
  return static_cast<uint16_t>(freed + buffer_words + repair);
}

void RegCredit::adopt(uint8_t adapter_retired) {
  if (!known) sent = sent_ended = adapter_retired;
  known = true;
  retired = adapter_retired;
}

// LANE ALIGNMENT
namespace {

// training words 14, 15, 0 to 13 in the order sent, so a match ends on word 13
uint64_t training_pattern() {
  uint64_t pattern = 0;
  for (int i = 0; i < TRAIN_WORDS; i++) {
    uint8_t nibble = train_nibble((14 + i) % TRAIN_WORDS);
    for (int k = 0; k < 4; k++) pattern = pattern << 1 | ((nibble >> k) & 1);
  }
  return pattern;
}

const uint64_t TRAINING_PATTERN = training_pattern();
constexpr uint64_t SEARCH_HISTORY = 192;

}  // namespace

void LaneAligner::reset() { *this = LaneAligner(); }

void LaneAligner::push(const LinkWord& raw) {
  for (int lane = 0; lane < LANES; lane++) {
    uint8_t nibble = lane_nibble(raw, lane);
    for (int k = 0; k < 4; k++) {
      uint8_t bit = (nibble >> k) & 1;
      bits_[lane].push_back(bit);
      shift_[lane] = shift_[lane] << 1 | bit;
      if (!aligned_ && shift_[lane] == TRAINING_PATTERN) {
        mark_[lane] = static_cast<int64_t>(received_ + k + 1);
        marked_[lane] = true;
      }
    }
  }
  received_ += 4;
  if (!aligned_) try_align();

  // history
  for (int lane = 0; lane < LANES; lane++) {
    uint64_t keep_from = aligned_ ? read_[lane] : (received_ > SEARCH_HISTORY ? received_ - SEARCH_HISTORY : 0);
    while (base_[lane] < keep_from && !bits_[lane].empty()) {
      bits_[lane].pop_front();
      base_[lane]++;
    }
  }
}

void LaneAligner::try_align() {
  int64_t now = static_cast<int64_t>(received_);
  for (int lane = 0; lane < LANES; lane++)
    if (!marked_[lane] || now - mark_[lane] >= 64) return;

  // Skew is known modulo one 64-bit sequence only. Take the arrangement with
  // the smallest spread, which is right for skew below 8 words.
  int order[LANES];
  for (int lane = 0; lane < LANES; lane++) order[lane] = lane;
  std::sort(order, order + LANES, [&](int a, int b) { return mark_[a] < mark_[b]; });
  int64_t widest = mark_[order[0]] + 64 - mark_[order[LANES - 1]];
  int split = -1;
  for (int i = 0; i + 1 < LANES; i++) {
    int64_t gap = mark_[order[i + 1]] - mark_[order[i]];
    if (gap > widest) {
      widest = gap;
      split = i;
    }
  }
  for (int i = 0; i < LANES; i++) {
    int lane = order[i];
    read_[lane] = static_cast<uint64_t>(mark_[lane] + (i <= split ? 64 : 0));
  }
  aligned_ = true;
}

bool LaneAligner::pop(LinkWord& word) {
  if (!aligned_) return false;
  for (int lane = 0; lane < LANES; lane++)
    if (read_[lane] + 4 > received_) return false;
  word = LinkWord();
  for (int lane = 0; lane < LANES; lane++) {
    uint8_t nibble = 0;
    for (int k = 0; k < 4; k++) nibble = static_cast<uint8_t>(nibble | bits_[lane][read_[lane] - base_[lane] + k] << k);
    set_lane_nibble(word, lane, nibble);
    read_[lane] += 4;
  }
  return true;
}

// BLOCK TRANSMITTER
void BlockTx::latch(const std::function<void(SideChannel&)>& side) {
  if (index_ == 0 && !latched_) {
    current_ = SideChannel();
    current_.counter = counter_;
    current_.crc = previous_crc_;
    side(current_);
    current_.sync = BLOCK_SYNC;
    current_.counter = counter_;
    current_.crc = previous_crc_;
    crc_ = 0xFFFFFFFFu;
    corrupting_ = corrupt_;
    corrupting_position_ = corrupt_position_;
    corrupt_ = false;
    latched_ = true;
  }
}

LinkWord BlockTx::next(LinkWord word) {
  latch([](SideChannel&) {});
  word.side = current_.nibble(index_);
  uint8_t bytes[9];
  for (int b = 0; b < 8; b++) bytes[b] = static_cast<uint8_t>(word.payload >> (8 * b));
  bytes[8] = static_cast<uint8_t>(word.side << 4 | (word.code & 0xF));
  crc_ = crc32_table(crc_, bytes, 9);

  // The flip is made after the CRC has taken the word, so the far end sees a bad block.
  if (corrupting_ && index_ == static_cast<int>(corrupting_position_ % BLOCK_WORDS))
    word.payload ^= 1ull << ((corrupting_position_ / BLOCK_WORDS) % 64);

  if (++index_ == BLOCK_WORDS) {
    previous_crc_ = ~crc_;
    counter_++;
    index_ = 0;
    latched_ = false;
  }
  return word;
}

// BLOCK RECEIVER
void BlockRx::reset() {
  uint32_t bad = bad_blocks, losses = lock_losses;
  *this = BlockRx();
  bad_blocks = bad;
  lock_losses = losses;
}

SideChannel BlockRx::side_of(const std::vector<LinkWord>& words) const {
  SideChannel side;
  for (int w = 0; w < BLOCK_WORDS; w++) side.set_nibble(w, words[w].side);
  return side;
}

namespace {

bool sync_at(const LinkWord* words) {
  uint16_t sync = 0;
  for (int w = 0; w < 4; w++) sync |= static_cast<uint16_t>((words[w].side & 0xF) << (4 * w));
  return sync == BLOCK_SYNC;
}

uint32_t crc_field(const std::vector<LinkWord>& words) {
  uint32_t crc = 0;
  for (int w = 4; w < 12; w++) crc |= static_cast<uint32_t>(words[w].side & 0xF) << (4 * (w - 4));
  return crc;
}

}  // namespace

bool BlockRx::word(const LinkWord& word, const std::function<void(const BlockEvent&)>& checked) {
  // hunt for a sync in the last four words
  if (state_ == HUNTING && current_.empty() && synced_ == 0) {
    history_.push_back(word);
    if (history_.size() > 4) history_.pop_front();
    if (history_.size() == 4) {
      LinkWord last[4] = {history_[0], history_[1], history_[2], history_[3]};
      if (sync_at(last)) {
        current_.assign(last, last + 4);
        synced_ = 1;
        history_.clear();
      }
    }
    return true;
  }

  current_.push_back(word);

  // sync at every block start
  if (current_.size() == 4) {
    if (!sync_at(current_.data())) {
      if (state_ == LOCKED) {
        lock_losses++;
        reset();
        return false;
      }
      std::vector<LinkWord> tail(current_);
      reset();
      for (const LinkWord& w : tail) BlockRx::word(w, checked);
      return true;
    }
    if (state_ == HUNTING && !pending_.empty()) synced_++;
  }

  // check of the previous block
  if (current_.size() == 12 && !pending_.empty()) {
    Pending block = pending_.front();
    pending_.pop_front();
    BlockEvent event;
    event.words = block.words;
    event.side = block.side;
    bool crc_good = block_crc(block.words.data()) == crc_field(current_);
    if (state_ == HUNTING) {
      bool follows = hunt_good_.empty() ||
                     static_cast<uint16_t>(hunt_good_.back().side.counter + 1) == event.side.counter;
      if (crc_good && follows) {
        event.good = true;
        hunt_good_.push_back(event);
        if (hunt_good_.size() > 2) hunt_good_.erase(hunt_good_.begin());
      } else {
        hunt_good_.clear();
        if (crc_good) {
          event.good = true;
          hunt_good_.push_back(event);
        }
      }
      if (synced_ >= 3 && hunt_good_.size() == 2) {
        state_ = LOCKED;
        expected_counter_ = static_cast<uint16_t>(hunt_good_.back().side.counter + 1);
        for (const BlockEvent& good : hunt_good_) checked(good);
        hunt_good_.clear();
      }
    } else {
      event.good = crc_good && event.side.counter == expected_counter_ && !drop_next_;
      drop_next_ = false;
      expected_counter_++;
      if (event.good) {
        bad_run_ = 0;
      } else {
        bad_blocks++;
        bad_run_++;
      }
      checked(event);
      if (bad_run_ >= 4) {
        lock_losses++;
        reset();
        return false;
      }
    }
  }

  // block complete
  if (current_.size() == BLOCK_WORDS) {
    pending_.push_back(Pending{current_, side_of(current_)});
    current_.clear();
    current_.reserve(BLOCK_WORDS);
  }
  return true;
}

// LINK END
LinkEnd::LinkEnd(uint32_t seed, Direction receive_direction)
    : random_(seed * 2654435761u + 12345u), packer_(seed * 40503u + 7u), parser_(receive_direction) {
  if (random_ == 0) random_ = 1;
}

uint32_t LinkEnd::random() {
  random_ ^= random_ << 13;
  random_ ^= random_ >> 17;
  random_ ^= random_ << 5;
  return random_;
}

void LinkEnd::abort_record() {
  packer_.abort([this](const std::vector<uint8_t>& record, bool complete) { record_sent(record, complete); });
}

void LinkEnd::corrupt_next_tx_block() { block_tx_.corrupt_next(random() % (BLOCK_WORDS * 64)); }

void LinkEnd::set_stopped(bool stopped) {
  if (stopped && !stopped_) {
    abort_record();
    restart_blocks_ = true;
  }
  stopped_ = stopped;
}

LinkWord LinkEnd::tx_word() {
  if (stopped_) return LinkWord();

  // training or blocks
  bool train = rx_state_ == SEARCHING;
  if (!train && holding_) {
    if (++hold_words_ >= HOLD_LIMIT) holding_ = false;
    train = holding_;
  }
  if (!train && retrain_ > 0) {
    retrain_--;
    train = true;
  }
  // The far-lock time-out runs while aligned too, because the far end's lock
  // flag cannot be seen before block lock.
  if (!train && rx_state_ != SEARCHING && ++far_lock_timer_ >= FAR_LOCK_TIMEOUT) {
    retrain_ = RETRAIN_WORDS;
    far_lock_timer_ = 0;
  }

  if (train) {
    if (!training_) {
      abort_record();
      train_index_ = 0;
    }
    training_ = true;
    restart_blocks_ = true;
    LinkWord word = training_word(train_index_);
    train_index_ = (train_index_ + 1) % TRAIN_WORDS;
    return word;
  }
  training_ = false;
  if (restart_blocks_) {
    block_tx_.restart();
    restart_blocks_ = false;
  }

  block_tx_.latch([this](SideChannel& side) {
    fill_side(side);
    side.lock = rx_state_ == LOCKED;
    side.pause = pause_;
  });
  bool may_start = rx_state_ == LOCKED && far_lock_ && !far_pause_;
  LinkWord word = packer_.next([this](std::vector<uint8_t>& record) { return next_record(record); },
                               [this](const std::vector<uint8_t>& record, bool complete) {
                                 record_sent(record, complete);
                               },
                               may_start);
  return block_tx_.next(word);
}

void LinkEnd::to_searching() {
  if (rx_state_ == LOCKED) lock_losses_++;
  rx_state_ = SEARCHING;
  far_lock_ = false;
  far_pause_ = false;
  aligner_.reset();
  align_wait_ = 0;
  holding_ = false;
  blocks_.reset();
  parser_.discard();
  link_lost();
}

void LinkEnd::handle_block(const BlockEvent& event) {
  if (!event.good) {
    parser_.discard();
    return;
  }
  far_lock_ = event.side.lock;
  far_pause_ = event.side.pause;
  if (far_lock_) far_lock_timer_ = 0;
  good_block(event.side);
  for (const LinkWord& word : event.words)
    parser_.word(word, [this](const std::vector<uint8_t>& record) { record_received(record); });
}

void LinkEnd::rx_raw(const LinkWord& raw) {
  aligner_.push(raw);
  if (!aligner_.aligned()) return;

  LinkWord word;
  while (aligner_.pop(word)) {
    // follow the training sequence, whose first aligned word is word 14
    if (rx_state_ == SEARCHING && align_wait_ == 0) {
      train_phase_ = 14;
      training_match_run_ = 0;
    }
    if (word == training_word(train_phase_)) {
      training_match_run_++;
    } else if (word == training_word(13)) {
      train_phase_ = 13;
      training_match_run_ = 1;
    } else {
      training_match_run_ = 0;
    }
    train_phase_ = (train_phase_ + 1) % TRAIN_WORDS;

    // a delay search needs unbroken training
    if (rx_state_ == SEARCHING) {
      if (training_match_run_ == 0) {
        aligner_.reset();
        align_wait_ = 0;
        return;
      }
      if (++align_wait_ <= align_delay_) continue;
      align_wait_ = 0;
      rx_state_ = ALIGNED;
      holding_ = hold_policy_;
      hold_words_ = 0;
      retrain_ = 0;
      far_lock_timer_ = 0;
      not_training_run_ = 0;
      blocks_.reset();
    }

    // The far end has left training once a word breaks the sequence.
    if (training_match_run_ == 0) holding_ = false;

    // An aligned receiver that sees neither training nor a block lock has lost its alignment.
    if (rx_state_ == ALIGNED) {
      if (is_training_like(word)) {
        not_training_run_ = 0;
      } else if (++not_training_run_ > 8 * BLOCK_WORDS) {
        to_searching();
        return;
      }
    }
    if (!blocks_.word(word, [this](const BlockEvent& event) { handle_block(event); })) {
      to_searching();
      return;
    }
    if (blocks_.locked() && rx_state_ == ALIGNED) rx_state_ = LOCKED;
  }
}

}  // namespace hn
