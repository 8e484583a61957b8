#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

namespace hn {

// SIZES
constexpr int LANES = 18;
constexpr int PORTS = 8;
constexpr int BLOCK_WORDS = 32;
constexpr int TRAIN_WORDS = 16;
constexpr int HEADER_BYTES = 12;
constexpr int REG_RECORD_BYTES = 16;
constexpr int BUF_WORDS = 1024;
constexpr int REG_CREDIT = 8;
constexpr int MIN_FRAME = 64;
constexpr int MAX_FRAME = 2000;
constexpr uint16_t BLOCK_SYNC = 0xC5A3;

// LINK WORD
constexpr uint8_t CODE_IDLE = 0x0;
constexpr uint8_t CODE_CONT = 0x1;
constexpr uint8_t CODE_START = 0x8;

struct LinkWord {
  uint64_t payload = 0;
  uint8_t code = 0;   // [67:64]
  uint8_t side = 0;   // [71:68]
  bool operator==(const LinkWord& o) const { return payload == o.payload && code == o.code && side == o.side; }
};

uint8_t lane_nibble(const LinkWord& word, int lane);
void set_lane_nibble(LinkWord& word, int lane, uint8_t nibble);
uint8_t train_nibble(int index);
LinkWord training_word(int index);
bool is_training_like(const LinkWord& word);   // same nibble on every lane

// SIDE CHANNEL
struct SideChannel {
  uint16_t sync = BLOCK_SYNC;
  uint32_t crc = 0;
  uint16_t counter = 0;
  uint16_t port_count = 0;
  uint16_t stream = 0;
  uint8_t reg = 0;
  bool lock = false;
  bool pause = false;
  uint8_t nibble(int word) const;
  void set_nibble(int word, uint8_t value);
  bool operator==(const SideChannel& o) const;
};

uint32_t block_crc(const LinkWord* words);   // 32 words

// RECORDS
enum RecordType { REC_FRAME = 1, REC_REG_REQ = 2, REC_REG_RESP = 3 };
enum class Direction { DOWN, UP };

struct FrameHeader {
  bool flag = false;          // one-step down, no time stamp up
  int port = 0;
  int length = 0;             // L, FCS included
  uint32_t seconds = 0;
  uint32_t nanoseconds = 0;
};

struct RegHeader {
  int type = REC_REG_REQ;
  bool write = false;
  bool error = false;
  uint8_t tag = 0;
  uint16_t address = 0;
  uint32_t data = 0;
};

inline int record_cost(int length) { return (HEADER_BYTES + length + 15) / 16; }

std::vector<uint8_t> encode_frame_header(const FrameHeader& header);
std::vector<uint8_t> encode_reg_record(const RegHeader& header);   // 16 bytes
FrameHeader decode_frame_header(const uint8_t* bytes);
RegHeader decode_reg_header(const uint8_t* bytes);
int record_type(const uint8_t* bytes);

// bytes on the link for a record, from its first 12 bytes, 0 when illegal
int record_link_bytes(const uint8_t* header, Direction direction);

// frame record on the link, frame given without FCS going down and with it going up
std::vector<uint8_t> frame_record(const FrameHeader& header, const std::vector<uint8_t>& frame);

// RECORD PACKING
class Packer {
 public:
  using Fetch = std::function<bool(std::vector<uint8_t>&)>;
  using Ended = std::function<void(const std::vector<uint8_t>&, bool complete)>;
  Packer(uint32_t seed = 1) : random_(seed ? seed : 1) {}
  // fetch is asked for a record whenever one may start in this word
  LinkWord next(const Fetch& fetch, const Ended& ended, bool allow_start = true);
  // drops the record in flight, reported as ended but not complete
  void abort(const Ended& ended);
  bool busy() const { return active_; }
  void set_random_fill(bool on) { random_fill_ = on; }

 private:
  uint8_t fill();
  std::vector<uint8_t> record_;
  size_t position_ = 0;
  bool active_ = false;
  bool random_fill_ = true;
  uint32_t random_;
};

class RecordParser {
 public:
  explicit RecordParser(Direction direction) : direction_(direction) {}
  using Done = std::function<void(const std::vector<uint8_t>&)>;
  void word(const LinkWord& word, const Done& done);
  void discard();   // drop the record in flight and skip to the next START
  uint32_t framing_errors = 0;
  uint32_t discards = 0;

 private:
  void begin();
  void take(uint8_t byte, const Done& done);
  void error();
  Direction direction_;
  std::vector<uint8_t> record_;
  int need_ = 0;          // total record bytes, 0 until the header is in
  bool active_ = false;
  bool skipping_ = true;
};

// whole streams, used by the tests and the tool
std::vector<LinkWord> pack_records(const std::vector<std::vector<uint8_t>>& records, bool random_fill = false);
std::vector<std::vector<uint8_t>> parse_records(const std::vector<LinkWord>& words, Direction direction,
                                                uint32_t* framing_errors = nullptr);

// adapter locator: a down frame record as written to the port's transmit
// buffer, header at lane 0, FCS appended, padded to cost(L) words
std::vector<uint8_t> locate_record(const std::vector<uint8_t>& link_record);
inline uint16_t byte_parity(const uint8_t* word16) {
  uint16_t parity = 0;
  for (int b = 0; b < 16; b++) parity |= static_cast<uint16_t>(__builtin_parity(word16[b])) << b;
  return parity;
}

// CREDITS
// Host-to-port accounting at the adapter.
struct AdapterPortCredit {
  uint16_t accounted = 0;
  uint16_t held = 0;
  bool in_reset = false;
  uint32_t lost_words = 0;     // LINK_LOST_WORDS share
  uint32_t credit_errors = 0;  // LINK_CREDIT_ERR share
  uint16_t limit() const { return static_cast<uint16_t>(accounted - held + BUF_WORDS); }
  void adopt(uint16_t host_sent);        // port count from a good block
  void record(int cost);                 // committed (or discarded in reset)
  void release(int words);               // sent by the MAC
};

// Host end of the host-to-port credit.
struct HostPortCredit {
  uint16_t sent = 0;          // started records
  uint16_t sent_ended = 0;    // records whose last byte has gone
  uint16_t limit = 0;
  bool known = false;
  void adopt(uint16_t adapter_limit);
  int available() const { return known ? static_cast<uint16_t>(limit - sent) : 0; }
  bool may_send(int cost) const { return known && available() >= cost; }
};

// Host end of the upstream grant.
struct HostStreamCredit {
  uint16_t received = 0;      // words of records received good
  uint16_t freed = 0;         // words taken out of the host buffer
  uint16_t repair = 0;        // spent - received at the last good block
  uint16_t repair_base = 0;
  int buffer_words = 4096;
  bool known = false;
  bool withheld = false;
  uint16_t held_grant = 0;
  void adopt(uint16_t spent);
  uint16_t grant() const;
  uint32_t repaired() const { return static_cast<uint16_t>(repair - repair_base); }
};

// Register request credit, both ends.
struct RegCredit {
  uint8_t sent = 0;
  uint8_t sent_ended = 0;
  uint8_t retired = 0;
  bool known = false;
  void adopt(uint8_t adapter_retired);
  int outstanding() const { return static_cast<uint8_t>(sent - retired); }
  bool may_send() const { return known && outstanding() < REG_CREDIT; }
};

// LANE ALIGNMENT
// Finds the nibble boundary and word skew of every lane on the training
// sequence, then delivers deskewed words.
class LaneAligner {
 public:
  void reset();
  void push(const LinkWord& raw);
  bool pop(LinkWord& word);
  bool aligned() const { return aligned_; }
  int skew_bits(int lane) const { return static_cast<int>(read_[lane] - read_[0]); }

 private:
  void try_align();
  std::deque<uint8_t> bits_[LANES];
  uint64_t base_[LANES] = {};   // absolute index of bits_[l].front()
  uint64_t shift_[LANES] = {};
  int64_t mark_[LANES] = {};    // bit index that starts training word 14
  bool marked_[LANES] = {};
  uint64_t received_ = 0;       // bits per lane so far
  uint64_t read_[LANES] = {};
  bool aligned_ = false;
};

// BLOCK TRANSMITTER
class BlockTx {
 public:
  // The side channel is taken at word 0, before that word's payload, so its
  // counts cover only records that ended in earlier blocks. The counter and
  // CRC are filled in here.
  void latch(const std::function<void(SideChannel&)>& side);
  LinkWord next(LinkWord word);
  void restart() {
    index_ = 0;
    latched_ = false;
  }
  void corrupt_next(uint32_t position) { corrupt_ = true; corrupt_position_ = position; }
  int index() const { return index_; }
  uint16_t counter() const { return counter_; }

 private:
  int index_ = 0;
  bool latched_ = false;
  uint16_t counter_ = 0;
  uint32_t crc_ = 0xFFFFFFFFu;
  uint32_t previous_crc_ = 0;
  SideChannel current_;
  bool corrupt_ = false;
  bool corrupting_ = false;
  uint32_t corrupt_position_ = 0;   // for the next block
  uint32_t corrupting_position_ = 0;
};

// BLOCK RECEIVER
struct BlockEvent {
  std::vector<LinkWord> words;
  SideChannel side;
  bool good = false;
};

class BlockRx {
 public:
  enum State { HUNTING, LOCKED };
  // returns false when lock is lost on this word
  bool word(const LinkWord& word, const std::function<void(const BlockEvent&)>& checked);
  void reset();
  bool locked() const { return state_ == LOCKED; }
  void drop_next_check() { drop_next_ = true; }
  uint32_t bad_blocks = 0;
  uint32_t lock_losses = 0;

 private:
  struct Pending {
    std::vector<LinkWord> words;
    SideChannel side;
  };
  SideChannel side_of(const std::vector<LinkWord>& words) const;
  State state_ = HUNTING;
  std::deque<LinkWord> history_;     // hunting window
  std::vector<LinkWord> current_;    // words of the block in progress
  std::deque<Pending> pending_;      // completed, check not yet known
  int synced_ = 0;                   // hunting: blocks in a row with sync
  int good_run_ = 0;
  int bad_run_ = 0;
  uint16_t expected_counter_ = 0;
  bool drop_next_ = false;
  std::vector<BlockEvent> hunt_good_;
};

// LINK END
// Training, lock rules, blocks and record streams of one end of the link.
class LinkEnd {
 public:
  enum RxState { SEARCHING = 0, ALIGNED = 1, LOCKED = 2 };
  static constexpr int RETRAIN_WORDS = 2000;         // 16 us
  static constexpr int FAR_LOCK_TIMEOUT = 12500;     // 100 us
  static constexpr int HOLD_LIMIT = 62500;           // 500 us

  LinkEnd(uint32_t seed, Direction receive_direction);
  virtual ~LinkEnd() = default;

  LinkWord tx_word();
  void rx_raw(const LinkWord& raw);

  RxState rx_state() const { return rx_state_; }
  bool far_lock() const { return far_lock_; }
  bool far_pause() const { return far_pause_; }
  bool sending_training() const { return training_; }
  uint32_t bad_blocks() const { return blocks_.bad_blocks; }
  uint32_t lock_losses() const { return lock_losses_; }
  uint32_t framing_errors() const { return parser_.framing_errors; }
  uint32_t discards() const { return parser_.discards; }

  // Keep training after alignment while the far end still trains, up to
  // HOLD_LIMIT words. Without it an end sends blocks as soon as it aligns.
  void set_training_hold(bool hold) { hold_policy_ = hold; }
  // words of unbroken training needed before alignment, as a delay search takes
  void set_align_delay(int words) { align_delay_ = words; }

  void corrupt_next_tx_block();
  void drop_next_rx_check() { blocks_.drop_next_check(); }
  void set_stopped(bool stopped);
  void set_pause(bool pause) { pause_ = pause; }

 protected:
  virtual void fill_side(SideChannel& side) = 0;
  virtual bool next_record(std::vector<uint8_t>& record) = 0;
  virtual void record_sent(const std::vector<uint8_t>& record, bool complete) = 0;
  virtual void good_block(const SideChannel& side) = 0;
  virtual void record_received(const std::vector<uint8_t>& record) = 0;
  virtual void link_lost() {}
  uint32_t random();
  bool pause_ = false;

 private:
  void to_searching();
  void abort_record();
  void handle_block(const BlockEvent& event);
  uint32_t random_;
  LaneAligner aligner_;
  BlockRx blocks_;
  BlockTx block_tx_;
  Packer packer_;
  RecordParser parser_;
  RxState rx_state_ = SEARCHING;
  bool far_lock_ = false;
  bool far_pause_ = false;
  bool training_ = true;
  bool stopped_ = false;
  bool restart_blocks_ = true;
  int train_index_ = 0;
  int retrain_ = 0;               // words of training left in a retrain burst
  int far_lock_timer_ = 0;
  int not_training_run_ = 0;
  bool hold_policy_ = false;
  bool holding_ = false;
  int hold_words_ = 0;
  int train_phase_ = 0;           // index of the next training word expected
  int training_match_run_ = 0;    // received words in a row that follow the sequence
  int align_delay_ = 0;
  int align_wait_ = 0;
  uint32_t lock_losses_ = 0;
};

}  // namespace hn
