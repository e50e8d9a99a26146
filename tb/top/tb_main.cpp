#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "dtt_case.h"
#include "verilated.h"
#ifdef DTT_FAULT
#include "fault_watch.h"
#endif
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

namespace {

// TIMING, in ps
constexpr int64_t kCrossingPs = 25000;
constexpr int kBits = 12;
constexpr int64_t kUnitPs = kCrossingPs / kBits;   // 2083, the rounded bit time
constexpr int64_t kStartPs = 100000;               // first rising edge of the timing clock
constexpr int64_t kOscLowPs = 10000;               // 20001 ps period, 50 ppm off 50 MHz
constexpr int64_t kOscHighPs = 10001;
constexpr int64_t kOscPhasePs = 3777;
constexpr int64_t kSpiHalfPs = 50000;              // 10 MHz SCLK
constexpr int64_t kSpiLeadPs = 100000;             // chip select low to the first rise
constexpr int64_t kSpiGapPs = 200000;              // chip select high between frames
constexpr int64_t kDriftSpanPs = kUnitPs;          // peak-to-peak phase wander

// BOARD CONTRACT
constexpr int kLatency = 48;
constexpr int kDefaultIdle = 24000;
constexpr int kSetupStartCrossing = 128;
constexpr uint64_t kSpiWrite = 0x02;
constexpr uint64_t kSpiRead = 0x03;
constexpr int kSpiWriteBits = 8 + 16 + 32;
constexpr int kSpiReadBits = 8 + 16 + 8 + 32;  // a dummy byte before the data
constexpr int kPollLimit = 64;
constexpr uint32_t kControl = 0x0001;
constexpr uint32_t kReloadKey = 0xB007;
constexpr int kReloadBit = 8;

// PIN RULES
constexpr int64_t kFeHalfPs = kCrossingPs / 2;        // front-end clock high for the first half
constexpr int64_t kFeTolerancePs = 10;
constexpr int64_t kReconfigDelayPs = 10 * 20000;       // ten control cycles after the 56th SCLK rise
constexpr int64_t kRecoveryLimitPs = 100000000000LL;   // 100 ms from the clock's return
constexpr int64_t kOutputQuietPs = 1000000;            // outputs low this long after the last timing edge

// Bit i of a crossing starts round(i * 25000 / 12) ps after the crossing starts.
int64_t bit_offset(int bit) { return (bit * kCrossingPs + kBits / 2) / kBits; }

int64_t sample_offset(int bit) { return ((2 * bit + 1) * kCrossingPs + kBits) / (2 * kBits); }

Frame empty_frame(int t0) { return static_cast<Frame>(t0 & kCountMask) << 84; }

int frame_crossing(Frame frame) { return static_cast<int>(frame >> 84) & kCountMask; }

std::string hex3(int value) {
  char text[8];
  std::snprintf(text, sizeof text, "%03x", value & kCountMask);
  return text;
}

// RUN STATE
struct Run {
  const Case* test = nullptr;
  int idle = 0;
  int latency = kLatency;
  int64_t crossing = -1;        // crossings started so far, minus one
  bool failed = false;
  bool passed = false;
  bool frames_done = false;
  std::string message;
#ifdef DTT_FAULT
  bool upset_run = false;
  int upset_reads = 0;
#endif

  // A clock stop, in crossings of the run. stop_first is -1 without one, and
  // again_first is -1 without a second stop.
  int64_t stop_first = -1;
  int64_t stop_length = 0;
  int64_t resume_idle = 0;
  int64_t again_first = -1;
  int64_t again_length = 0;

  bool stopped(int64_t n) const {
    return (stop_first >= 0 && n >= stop_first && n < returned()) ||
           (again_first >= 0 && n >= again_first && n < again_first + again_length);
  }
  bool recovering(int64_t n) const { return stop_first >= 0 && n >= returned() && n < resumed(); }
  int64_t returned() const { return stop_first + stop_length; }
  int64_t last_return() const { return again_first >= 0 ? again_first + again_length : returned(); }
  int64_t resumed() const { return returned() + resume_idle + again_length; }
  int64_t time_of(int64_t n) const { return kStartPs + n * kCrossingPs; }

  // Latency lines in crossing order, each in force from its crossing on
  std::vector<std::pair<int64_t, int>> latency_changes;
  int latency_at(int64_t n) const {
    int value = kLatency;
    for (const auto& change : latency_changes)
      if (n >= change.first) value = change.second;
    return value + latency - kLatency;
  }
  int latency_before_change(int64_t n) const {
    int64_t change_at = -1;
    for (const auto& change : latency_changes)
      if (n >= change.first) change_at = change.first;
    return change_at < 0 ? latency_at(n) : latency_at(change_at - 1);
  }

  // Position in the stream of stimulus and expected lines, which leaves out the
  // stop and the idle crossings after it (-1 there).
  int64_t stream(int64_t n) const {
    if (stop_first < 0 || n < stop_first) return n;
    return n < resumed() ? -1 : n - stop_length - resume_idle - again_length;
  }
  int64_t unstream(int64_t position) const {
    return stop_first >= 0 && position >= stop_first ? position + stop_length + resume_idle + again_length : position;
  }

  // The front ends take their clock from the board, so their count stands still during a stop.
  int count(int64_t crossing_index) const {
    int64_t position = stop_first >= 0 && crossing_index >= returned() ? crossing_index - stop_length : crossing_index;
    if (again_first >= 0 && crossing_index >= again_first + again_length) position -= again_length;
    return static_cast<int>((test->stim_first - idle + position) & kCountMask);
  }
  // Counts are placed within 2048 crossings of the first stimulus line.
  int64_t position_of(int count_value) const {
    int distance = (count_value - test->stim_first) & kCountMask;
    if (distance >= 2048) distance -= 4096;
    return idle + distance;
  }
  int64_t crossing_of(int count_value) const { return unstream(position_of(count_value)); }

  // Crossing and offset of a timed line, false when it names a stop that the case lacks.
  bool place(Anchor anchor, int at, int64_t offset_ps, int64_t* crossing, int64_t* offset) const {
    *offset = offset_ps;
    if (anchor == Anchor::kCount) {
      *crossing = crossing_of(at);
      return true;
    }
    if (anchor == Anchor::kLine) {
      *crossing = unstream(idle + at);
      return true;
    }
    if (stop_first < 0 || (anchor == Anchor::kAgain && again_first < 0)) return false;
    int64_t base = anchor == Anchor::kStop ? stop_first : anchor == Anchor::kReturn ? returned() : last_return();
    *crossing = base + offset_ps / kCrossingPs;
    *offset = offset_ps % kCrossingPs;
    return true;
  }
  uint16_t word(int64_t crossing_index, int lane) const {
    if (stopped(crossing_index)) return 0;
    int64_t position = stream(crossing_index);
    int64_t line = position < 0 ? -1 : position - idle;
    if (line >= 0 && line < static_cast<int64_t>(test->stim.size()))
      return test->stim[static_cast<size_t>(line)][static_cast<size_t>(lane)];
    int value = count(crossing_index);
    if (value & 1) return static_cast<uint16_t>((1 << 10) | (0xD << 6) | (value >> 6));
    return static_cast<uint16_t>((0xD << 6) | (value & 0x3F));
  }
  void fail(const std::string& text) {
    if (failed || passed) return;
    failed = true;
    message = text;
  }
};

// FRONT-END LANE
class LaneDriver {
 public:
  LaneDriver(const Run* run, int lane, const Channel& channel, uint64_t seed)
      : run_(run), lane_(lane), channel_(channel), random_(seed) {}

  int64_t next_time() {
    if (pending_.empty()) generate();
    return pending_.front().time;
  }

  bool fire() {
    bool value = pending_.front().value;
    pending_.pop_front();
    return value;
  }

 private:
  struct Edge {
    int64_t time;
    bool value;
  };

  // The phase moves at drift_ppm and turns round every kDriftSpanPs, so it
  // stays within one bit of the nominal delay.
  int64_t drift(int64_t time) const {
    if (channel_.drift_ppm == 0) return 0;
    double travel = std::fabs(static_cast<double>(channel_.drift_ppm)) * 1e-6 * static_cast<double>(time);
    int64_t position = static_cast<int64_t>(travel) % (2 * kDriftSpanPs);
    int64_t triangle = position < kDriftSpanPs ? position : 2 * kDriftSpanPs - position;
    return channel_.drift_ppm > 0 ? triangle : -triangle;
  }

  void push(int64_t time, bool value) {
    if (time <= last_time_) time = last_time_ + 1;
    pending_.push_back({time, value});
    last_time_ = time;
  }

  void generate() {
    int64_t nominal = kStartPs + crossing_ * kCrossingPs + bit_offset(bit_);
    int64_t edge = nominal + channel_.delay_ps + drift(nominal);
    bool value = (run_->word(crossing_, lane_) >> (kBits - 1 - bit_)) & 1;

    // Random levels from edge - jitter/2 to edge + jitter/2, then the bit
    if (channel_.jitter_ps > 0) {
      int64_t open = edge - channel_.jitter_ps / 2;
      int64_t close = open + channel_.jitter_ps;
      std::uniform_int_distribution<int64_t> when(open, close - 1);
      std::vector<int64_t> times{open};
      int toggles = static_cast<int>(random_() % 4);
      for (int i = 0; i < toggles; i++) times.push_back(when(random_));
      std::sort(times.begin() + 1, times.end());
      for (int64_t time : times) push(time, random_() & 1);
      push(close, value);
    } else {
      push(edge, value);
    }

    if (++bit_ == kBits) {
      bit_ = 0;
      crossing_++;
    }
  }

  const Run* run_;
  int lane_;
  Channel channel_;
  std::mt19937_64 random_;
  std::deque<Edge> pending_;
  int64_t last_time_ = -1;
  int64_t crossing_ = 0;
  int bit_ = 0;
};

// SPI MASTER
class SpiMaster {
 public:
  explicit SpiMaster(Run* run) : run_(run) {}

  // A command starts at not_before, or when the one ahead of it has ended.
  void push(const SpiCommand& command, int64_t not_before) {
    queue_.push_back({command, not_before});
    if (!active_ && next_time_ == kNever) start(std::max(not_before, ready_time_));
  }

  bool busy() const { return active_ || !queue_.empty(); }
  int64_t next_time() const { return next_time_; }
  int done() const { return done_; }
  int64_t reload_request() const { return reload_request_; }

  void fire(Vtb_top* top) {
    int64_t now = next_time_;
    if (!active_) {
      begin(top, now);
      return;
    }
    if (step_ > 2 * bits_) {
      top->spi_cs_n = 1;
      finish(now);
      return;
    }
    if (step_ & 1) {
      top->spi_sclk = 1;
      received_ = (received_ << 1) | (top->spi_miso & 1);
      if (step_ == 2 * bits_ - 1 && reload_request_ < 0) note_reload(now);
    } else {
      top->spi_sclk = 0;
      if (step_ < 2 * bits_) top->spi_mosi = (shift_ >> (bits_ - 1 - step_ / 2)) & 1;
    }
    step_++;
    next_time_ = now + kSpiHalfPs;
  }

 private:
  static constexpr int64_t kNever = INT64_MAX;

  void start(int64_t time) { next_time_ = time; }

  void begin(Vtb_top* top, int64_t now) {
    const SpiCommand& command = queue_.front().command;
    uint64_t address = command.address & 0xFFFF;
    if (command.access == Access::kWrite) {
      bits_ = kSpiWriteBits;
      shift_ = (kSpiWrite << 48) | (address << 32) | command.data;
    } else {
      bits_ = kSpiReadBits;
      shift_ = (kSpiRead << 56) | (address << 40);
    }
    received_ = 0;
    active_ = true;
    step_ = 1;
    top->spi_cs_n = 0;
    top->spi_mosi = (shift_ >> (bits_ - 1)) & 1;
    next_time_ = now + kSpiLeadPs;
  }

  // The board takes a write on its 56th SCLK rise.
  void note_reload(int64_t now) {
    const SpiCommand& command = queue_.front().command;
    if (command.access == Access::kWrite && (command.address & 0xFFFF) == kControl &&
        ((command.data >> kReloadBit) & 1) && (command.data >> 16) == kReloadKey)
      reload_request_ = now;
  }

  void finish(int64_t now) {
    Pending pending = queue_.front();
    const SpiCommand& command = pending.command;
    queue_.pop_front();
    active_ = false;
    uint32_t data = static_cast<uint32_t>(received_);
    bool read_wrong = command.access == Access::kRead && (data & command.mask) != (command.data & command.mask);
#ifdef DTT_FAULT
    // An upset may set the disagreement flags, so the run goes on and the fault driver judges the bits.
    if (read_wrong && run_->upset_run) {
      std::printf("READ %s: address %x returned %x, expected %x under mask %x\n", command.where.c_str(),
                  command.address, data, command.data, command.mask);
      run_->upset_reads++;
      read_wrong = false;
    }
#endif
    if (read_wrong) {
      char text[160];
      std::snprintf(text, sizeof text, "read of %x returned %x, expected %x under mask %x",
                    command.address, data, command.data, command.mask);
      run_->fail(command.where + ": " + text);
    }
    // A delta read compares the rise of a count since the last read of the same address.
    if (command.access == Access::kDelta) {
      auto last = last_read_.find(command.address);
      char text[160];
      if (last == last_read_.end()) {
        std::snprintf(text, sizeof text, "delta read of %x without an earlier read", command.address);
        run_->fail(command.where + ": " + text);
      } else if (data - last->second < command.data || data - last->second > command.high) {
        std::snprintf(text, sizeof text, "read of %x rose by %u since the last read, expected %u to %u",
                      command.address, data - last->second, command.data, command.high);
        run_->fail(command.where + ": " + text);
      }
    }
    if (command.access != Access::kWrite) last_read_[command.address] = data;
    if (command.access == Access::kPoll) {
      if ((data & command.mask) != 0) {
        if (++polls_ > kPollLimit) run_->fail(command.where + ": poll never cleared");
        else queue_.push_front({command, 0});
      } else {
        polls_ = 0;
      }
    }
    done_++;
    ready_time_ = now + kSpiGapPs;
    next_time_ = kNever;
    if (!queue_.empty()) start(std::max(ready_time_, queue_.front().not_before));
  }

  struct Pending {
    SpiCommand command;
    int64_t not_before;
  };

  Run* run_;
  std::deque<Pending> queue_;
  std::map<uint32_t, uint32_t> last_read_;
  bool active_ = false;
  int step_ = 0;
  int bits_ = 0;
  uint64_t shift_ = 0;
  uint64_t received_ = 0;
  int64_t next_time_ = kNever;
  int64_t ready_time_ = 0;
  int polls_ = 0;
  int done_ = 0;
  int64_t reload_request_ = -1;
};

// FRONT-END CLOCK AND RECONFIGURATION PINS
class PinWatch {
 public:
  explicit PinWatch(Run* run) : run_(run) {}

  void step(int64_t now, uint8_t fe_clk, bool reconfig_n, uint8_t status, bool out_clk, uint8_t out_lanes,
            int64_t reload_request) {
    if (fe_clk != 0 && fe_clk != 0xF) {
      char text[80];
      std::snprintf(text, sizeof text, "front-end clock outputs differ (%x)", fe_clk);
      run_->fail(text);
    }
    bool level = fe_clk & 1;
    if (level != fe_level_) {
      fe_level_ = level;
      if (level) fe_rise(now);
      else fe_fall(now);
    }
    if (run_->stop_first >= 0 && now >= run_->time_of(run_->returned()) && !after_return_) {
      after_return_ = true;
      good_periods_ = 0;
    }
    if (run_->again_first >= 0 && now >= run_->time_of(run_->last_return()) && !after_again_) {
      after_again_ = true;
      good_periods_ = 0;
    }
    // The clocks good pin must not rise before the front-end clocks run again.
    if ((status & 1) && good_periods_ < 2) run_->fail("status pin 0 high before the front-end clocks run");

    // The outputs stay low through a stop until the first forwarded clock edge after the return.
    if (run_->stop_first >= 0 && !output_back_ && now >= run_->time_of(run_->stop_first) + kOutputQuietPs) {
      if (out_clk && now >= run_->time_of(run_->returned())) {
        output_back_ = true;
      } else if (out_clk || out_lanes) {
        char text[120];
        std::snprintf(text, sizeof text, "output lanes %02x, forwarded clock %d %lld ps after the clock stopped",
                      out_lanes, out_clk ? 1 : 0, static_cast<long long>(now - run_->time_of(run_->stop_first)));
        run_->fail(text);
      }
    }

    if (!reconfig_n && (reload_request < 0 || now < reload_request))
      run_->fail("reconfiguration output asserted without a request");
    if (reconfig_n && reload_request >= 0 && now >= reload_request + kReconfigDelayPs)
      run_->fail("reconfiguration output still high " + std::to_string(now - reload_request) +
                 " ps after the keyed CONTROL write");
  }

 private:
  void fe_rise(int64_t now) {
    if (run_->stop_first >= 0 && now > run_->time_of(run_->stop_first) && now < run_->time_of(run_->returned()))
      run_->fail("front-end clock rose " + std::to_string(now - run_->time_of(run_->stop_first)) +
                 " ps into the clock stop");
    int64_t again = run_->again_first >= 0 ? run_->time_of(run_->again_first) : -1;
    if (again >= 0 && now > again && now < run_->time_of(run_->last_return()))
      run_->fail("front-end clock rose " + std::to_string(now - again) + " ps into the second clock stop");
    int64_t stop = run_->stop_first >= 0 ? run_->time_of(run_->stop_first) : -1;
    bool restart = last_rise_ < 0 || (stop >= 0 && last_rise_ < stop && now > stop) ||
                   (again >= 0 && last_rise_ < again && now > again);
    int64_t period = now - last_rise_;
    if (!restart && std::llabs(period - kCrossingPs) > kFeTolerancePs)
      run_->fail("front-end clock period " + std::to_string(period) + " ps");
    else if (!restart)
      good_periods_++;
    last_rise_ = now;
  }

  void fe_fall(int64_t now) {
    int64_t high = now - last_rise_;
    if (last_rise_ >= 0 && std::llabs(high - kFeHalfPs) > kFeTolerancePs)
      run_->fail("front-end clock high for " + std::to_string(high) + " ps");
  }

  Run* run_;
  bool fe_level_ = false;
  int64_t last_rise_ = -1;
  int good_periods_ = 0;
  bool after_return_ = false;
  bool after_again_ = false;
  bool output_back_ = false;
};

// OUTPUT MONITOR AND CHECKER
class Monitor {
 public:
  Monitor(Run* run, int64_t first, int64_t last) : run_(run), first_(first), last_(last), next_(first) {}

  int64_t next_time() const { return sampling_ ? rise_ + sample_offset(bit_) : INT64_MAX; }
  int64_t checked() const { return checked_; }
  int64_t recovery_frames() const { return recovery_frames_; }
  int64_t recovery_ps() const { return recovery_ps_; }
  int64_t phase_low() const { return phase_low_; }
  int64_t phase_high() const { return phase_high_; }

  void clock(bool level, int64_t now) {
    if (level == level_) return;
    level_ = level;
    if (!level) {
      fall_ = now;
      return;
    }
    if (sampling_) note_short_period(now);
    if (run_->stopped((now - kStartPs + kCrossingPs / 2) / kCrossingPs))
      run_->fail("forwarded clock rose " + std::to_string(now - run_->time_of(run_->stop_first)) +
                 " ps into the clock stop");
    if (held_) release_held(now);
    rise_ = now;
    fall_ = -1;
    bit_ = 0;
    sampling_ = true;
    for (auto& word : words_) word = 0;
  }

  void sample(uint8_t lanes, uint8_t status) {
    status_ = status;
    for (int lane = 0; lane < 8; lane++) words_[lane] = (words_[lane] << 1) | ((lanes >> lane) & 1);
    if (++bit_ < kBits) return;
    sampling_ = false;
    Frame frame = 0;
    for (int lane = 7; lane >= 0; lane--) frame = (frame << 12) | words_[lane];
    check(frame);
  }

  // Called once a crossing so that a missing frame is caught without a later one.
  void crossing_started(int64_t crossing) {
    if (held_ && crossing > held_crossing_ + 2) release_held(-1);
    while (next_ <= last_ && next_ < crossing - 2 && optional(next_)) next_++;
    if (run_->stop_first >= 0 && crossing == run_->resumed() + 3 && recovery_ps_ < 0)
      run_->fail("no frame with the output enabled in the " + std::to_string(run_->resume_idle) +
                 " crossings after the clock returned");
    if (next_ > last_) run_->frames_done = true;
    else if (next_ < crossing - 2) run_->fail("no frame in crossing " + hex3(run_->count(next_)));
  }

 private:
  const ExpectLine& expect_at(int64_t crossing) const {
    return run_->test->expect[static_cast<size_t>(run_->stream(crossing) - run_->stream(first_))];
  }

  bool outage(int64_t crossing) const { return run_->stopped(crossing) || run_->recovering(crossing); }

  bool gap(int64_t crossing) const {
    return crossing >= first_ && crossing <= last_ && !outage(crossing) && expect_at(crossing).match == Match::kGap;
  }

  // No frame is due while the clock is stopped, nor after its return until the first one.
  bool optional(int64_t crossing) const {
    return gap(crossing) || run_->stopped(crossing) || (run_->recovering(crossing) && recovery_frames_ == 0);
  }

  void note_short_period(int64_t now) {
    int64_t crossing = (rise_ - kStartPs + kCrossingPs / 2) / kCrossingPs;
    if (crossing >= first_ && crossing <= last_ && !gap(crossing))
      run_->fail("forwarded clock rose again " + std::to_string(now - rise_) + " ps after the frame of crossing " +
                 hex3(run_->count(crossing)));
  }

  void check(Frame frame) {
    if (rise_ < kStartPs - kCrossingPs / 2) return;
    int64_t crossing = (rise_ - kStartPs + kCrossingPs / 2) / kCrossingPs;
    if (crossing < first_ || crossing > last_) return;
    int bx = run_->count(crossing);
    std::string at = "crossing " + hex3(bx) + ": ";
    while (next_ < crossing && optional(next_)) next_++;
    if (crossing > next_) {
      run_->fail("no frame in crossing " + hex3(run_->count(next_)));
      return;
    }
    if (crossing < next_) {
      run_->fail(at + "second frame in one crossing");
      return;
    }
    next_++;

    // A gap crossing may hold a clipped frame around a reset, which is ignored.
    int64_t high = fall_ < 0 ? -1 : fall_ - rise_;
    bool clock_ok = high >= 6 * kUnitPs - kUnitPs / 2 && high <= 6 * kUnitPs + kUnitPs / 2;
    if (!clock_ok && gap(crossing)) {
      if (crossing == last_) run_->frames_done = true;
      return;
    }
    if (!clock_ok) {
      run_->fail(at + "forwarded clock high for " + std::to_string(high) + " ps");
      return;
    }
    if (run_->recovering(crossing)) {
      recovered(frame, crossing);
      return;
    }

    // A reset can stop the lanes after the forwarded clock has fallen, so a frame in a gap
    // crossing is checked only once the next rising edge shows that the output kept running.
    if (gap(crossing)) {
      held_ = true;
      held_frame_ = frame;
      held_crossing_ = crossing;
      held_rise_ = rise_;
      return;
    }
    verify(frame, crossing, rise_);
  }

  void release_held(int64_t next_rise) {
    held_ = false;
    int64_t period = next_rise - held_rise_;
    if (period >= kCrossingPs - kUnitPs / 2 && period <= kCrossingPs + kUnitPs / 2)
      verify(held_frame_, held_crossing_, held_rise_);
    else if (held_crossing_ == last_)
      run_->frames_done = true;
  }

  void verify(Frame frame, int64_t crossing, int64_t rise) {
    int bx = run_->count(crossing);
    std::string at = "crossing " + hex3(bx) + ": ";
    int t0 = (bx - run_->latency_at(crossing)) & kCountMask;
    // The board's count moves at a jump within the gap crossings around it, so a frame
    // there may still carry the latency that held before the change.
    int before = (bx - run_->latency_before_change(crossing)) & kCountMask;
    if (gap(crossing) && frame_crossing(frame) == before) t0 = before;
    if (frame_crossing(frame) != t0) {
      run_->fail(at + "frame " + frame_hex(frame) + " carries crossing " + hex3(frame_crossing(frame)) +
                 ", expected " + hex3(t0));
      return;
    }
    const ExpectLine& expect = expect_at(crossing);
    bool ok = frame == expect.frame || expect.match == Match::kAny || expect.match == Match::kGap ||
              (expect.match == Match::kOrEmpty && frame == empty_frame(t0));
    if (!ok) {
      run_->fail(at + "got " + frame_hex(frame) + ", expected " + frame_hex(expect.frame) +
                 (expect.match == Match::kOrEmpty ? " or empty" : ""));
      return;
    }

    int64_t phase = rise - (kStartPs + crossing * kCrossingPs);
    phase_low_ = checked_ == 0 ? phase : std::min(phase_low_, phase);
    phase_high_ = checked_ == 0 ? phase : std::max(phase_high_, phase);
    checked_++;
    if (crossing == last_) run_->frames_done = true;
  }

  // Frames after the clock's return must carry their crossing and stay empty,
  // because the lanes send idle words until the traffic resumes.
  void recovered(Frame frame, int64_t crossing) {
    int bx = run_->count(crossing);
    int t0 = (bx - run_->latency) & kCountMask;
    if (frame != empty_frame(t0)) {
      run_->fail("crossing " + hex3(bx) + " after the clock's return: got " + frame_hex(frame) + ", expected " +
                 frame_hex(empty_frame(t0)));
      return;
    }
    recovery_frames_++;
    if (recovery_ps_ < 0 && (status_ & 2)) {
      recovery_ps_ = rise_ - run_->time_of(run_->last_return());
      if (recovery_ps_ > kRecoveryLimitPs)
        run_->fail("correct frames again only " + std::to_string(recovery_ps_ / 1000000) +
                   " us after the clock's return");
    }
  }

  Run* run_;
  int64_t first_, last_, next_;
  uint8_t status_ = 0;
  int64_t recovery_frames_ = 0;
  int64_t recovery_ps_ = -1;
  bool level_ = false;
  bool sampling_ = false;
  int64_t rise_ = 0;
  int64_t fall_ = -1;
  int bit_ = 0;
  uint16_t words_[8] = {};
  int64_t checked_ = 0;
  bool held_ = false;
  Frame held_frame_ = 0;
  int64_t held_crossing_ = 0;
  int64_t held_rise_ = 0;
  int64_t phase_low_ = 0;
  int64_t phase_high_ = 0;
};

struct Options {
  std::string folder;
  uint64_t seed = 1;
  bool seed_given = false;
  int idle = -1;
  double timeout_s = 600;
  std::string trace;
  int latency = kLatency;
  bool fault_list = false;
  bool pins = false;
};

bool parse_options(int argc, char** argv, Options* options) {
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg[0] == '+') continue;
    if (arg == "--seed" && i + 1 < argc) {
      options->seed = std::strtoull(argv[++i], nullptr, 0);
      options->seed_given = true;
    } else if (arg == "--idle" && i + 1 < argc) {
      options->idle = std::atoi(argv[++i]);
    } else if (arg == "--timeout" && i + 1 < argc) {
      options->timeout_s = std::atof(argv[++i]);
    } else if (arg == "--latency" && i + 1 < argc) {
      options->latency = std::atoi(argv[++i]);
    } else if (arg == "--fault-list") {
      options->fault_list = true;
    } else if (arg == "--pins") {
      options->pins = true;
    } else if (arg == "--trace" && i + 1 < argc) {
      options->trace = argv[++i];
    } else if (arg[0] != '-' && options->folder.empty()) {
      options->folder = arg;
    } else {
      return false;
    }
  }
  return !options->folder.empty();
}

uint64_t name_seed(const std::string& name) {
  uint64_t hash = 1469598103934665603ull;
  for (char c : name) hash = (hash ^ static_cast<uint8_t>(c)) * 1099511628211ull;
  return hash;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse_options(argc, argv, &options)) {
    std::fprintf(stderr, "usage: %s CASE_FOLDER [--seed N] [--idle N] [--timeout S] [--trace FILE] [--pins]\n",
                 argv[0]);
    return 2;
  }

  Case test;
  std::string error;
  if (!load_case(options.folder, &test, &error)) {
    std::printf("ERROR %s: could not run: %s\n", test.name.c_str(), error.c_str());
    return 2;
  }
  uint64_t seed = options.seed_given ? options.seed : name_seed(test.name);

  Run run;
  run.test = &test;
  int setup_accesses = 0;
  for (const SpiCommand& command : test.commands) setup_accesses += command.timed ? 0 : 1;
  run.idle = options.idle >= 0 ? options.idle : test.idle >= 0 ? test.idle : kDefaultIdle;
  int64_t setup_crossings = kSetupStartCrossing + 8 +
      setup_accesses * ((2 * kSpiReadBits * kSpiHalfPs + kSpiLeadPs + kSpiGapPs) / kCrossingPs + 2);
  if (run.idle < setup_crossings) run.idle = static_cast<int>(setup_crossings);
  for (int lane = 0; lane < kLanes; lane++) {
    const Channel& channel = test.lanes[static_cast<size_t>(lane)];
    if (channel.jitter_ps >= kUnitPs || channel.delay_ps - channel.jitter_ps <= -kStartPs + kUnitPs) {
      std::printf("ERROR %s: could not run: lane %d channel out of range\n", test.name.c_str(), lane);
      return 2;
    }
  }
  // Another latency is only for diagnosis. It moves the whole expected list to
  // later crossings, and such a run never reports a pass.
  run.latency = options.latency;
  int64_t first_position = run.position_of(test.expect_first) + (run.latency - kLatency);
  int64_t last_position = first_position + static_cast<int64_t>(test.expect.size()) - 1;

  // CLOCK STOP, inside both the stimulus and the checked frames
  if (test.stop.present) {
    int64_t stop_first = run.position_of(test.stop.at);
    int64_t line = stop_first - run.idle;
    if (line < 1 || line >= static_cast<int64_t>(test.stim.size()) || stop_first <= first_position ||
        stop_first > last_position) {
      std::printf("ERROR %s: could not run: %s: the stop must fall inside the stimulus and the checked frames\n",
                  test.name.c_str(), test.stop.where.c_str());
      return 2;
    }
    run.stop_first = stop_first;
    run.stop_length = test.stop.crossings;
    run.resume_idle = test.stop.idle;
    if (test.stop.again_after > 0) {
      run.again_first = run.returned() + test.stop.again_after;
      run.again_length = test.stop.again_crossings;
    }
  }
  int64_t first = run.unstream(first_position);
  int64_t last = run.unstream(last_position);

  // MODEL
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
  auto top = std::make_unique<Vtb_top>(context.get(), "tb_top");
#if VM_TRACE
  std::unique_ptr<VerilatedFstC> trace;
  if (!options.trace.empty()) {
    context->traceEverOn(true);
    trace = std::make_unique<VerilatedFstC>();
    top->trace(trace.get(), 99);
    trace->open(options.trace.c_str());
  }
#else
  if (!options.trace.empty()) {
    std::printf("ERROR %s: could not run: --trace needs a build with TRACE=1\n", test.name.c_str());
    return 2;
  }
#endif

  // FAULT INJECTION
#ifdef DTT_FAULT
  if (options.fault_list) return fault_list(context.get(), stdout) > 0 ? 0 : 1;
  FaultWatch watch;
  if (!watch.setup(context.get(), &error)) {
    std::printf("ERROR %s: could not run: %s\n", test.name.c_str(), error.c_str());
    return 2;
  }
  run.upset_run = watch.active();
#else
  if (options.fault_list) {
    std::printf("ERROR %s: could not run: --fault-list needs a build with DTT_FAULT\n", test.name.c_str());
    return 2;
  }
#endif
  top->clk_bx = 0;
  top->clk_osc = 0;
  top->fe_lane = 0;
  top->spi_sclk = 0;
  top->spi_cs_n = 1;
  top->spi_mosi = 0;

  std::vector<LaneDriver> lanes;
  for (int lane = 0; lane < kLanes; lane++)
    lanes.emplace_back(&run, lane, test.lanes[static_cast<size_t>(lane)], seed * 31 + static_cast<uint64_t>(lane));
  SpiMaster spi(&run);
  Monitor monitor(&run, first, last);

  std::map<int64_t, std::vector<std::pair<const SpiCommand*, int64_t>>> timed;
  std::vector<const SpiCommand*> setup;
  int64_t last_timed = 0;
  for (const SpiCommand& command : test.commands) {
    if (!command.timed) {
      setup.push_back(&command);
      continue;
    }
    int64_t crossing, offset;
    if (!run.place(command.anchor, command.at, command.offset_ps, &crossing, &offset)) {
      std::printf("ERROR %s: could not run: %s: the case has no clock stop\n", test.name.c_str(),
                  command.where.c_str());
      return 2;
    }
    if (crossing < kSetupStartCrossing) {
      std::printf("ERROR %s: could not run: %s: count falls before crossing 128 of the run\n", test.name.c_str(),
                  command.where.c_str());
      return 2;
    }
    timed[crossing].push_back({&command, offset});
    last_timed = std::max(last_timed, crossing);
  }

  // Pin checks, in time order
  std::vector<std::pair<int64_t, const PinCheck*>> pin_checks;
  for (const PinCheck& check : test.pin_checks) {
    int64_t crossing, offset;
    if (!run.place(check.anchor, check.at, check.offset_ps, &crossing, &offset)) {
      std::printf("ERROR %s: could not run: %s: the case has no clock stop\n", test.name.c_str(), check.where.c_str());
      return 2;
    }
    pin_checks.push_back({run.time_of(crossing) + offset, &check});
    last_timed = std::max(last_timed, crossing);
  }
  std::stable_sort(pin_checks.begin(), pin_checks.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });
  for (const LatencyChange& change : test.latency_changes) {
    int64_t crossing, offset;
    if (!run.place(change.anchor, change.at, change.offset_ps, &crossing, &offset)) {
      std::printf("ERROR %s: could not run: %s: the case has no clock stop\n", test.name.c_str(), change.where.c_str());
      return 2;
    }
    run.latency_changes.push_back({crossing, change.latency});
  }
  std::stable_sort(run.latency_changes.begin(), run.latency_changes.end(),
                   [](const auto& a, const auto& b) { return a.first < b.first; });
  size_t next_pin_check = 0;
  int pin_levels = -1;
  PinWatch pins(&run);
  if (first < 1) {
    std::printf("ERROR %s: could not run: expected frames start before the idle period\n", test.name.c_str());
    return 2;
  }

  int64_t bx_edge = kStartPs;
  int bx_level = 0;
  int64_t osc_edge = kOscPhasePs;
  int osc_level = 0;
  auto wall_start = std::chrono::steady_clock::now();
  uint64_t steps = 0;

  // EVENT LOOP
  while (!run.failed && !run.passed) {
    int64_t now = std::min(bx_edge, osc_edge);
    now = std::min(now, spi.next_time());
    now = std::min(now, monitor.next_time());
    if (next_pin_check < pin_checks.size()) now = std::min(now, pin_checks[next_pin_check].first);
    for (auto& lane : lanes) now = std::min(now, lane.next_time());
    if (top->eventsPending() && static_cast<int64_t>(top->nextTimeSlot()) < now)
      now = static_cast<int64_t>(top->nextTimeSlot());
    context->time(static_cast<uint64_t>(now));

    // Outputs are sampled before the inputs of this instant change.
    if (monitor.next_time() == now) monitor.sample(top->out_lane, top->status);
    while (next_pin_check < pin_checks.size() && pin_checks[next_pin_check].first == now) {
      const PinCheck& check = *pin_checks[next_pin_check++].second;
      if (((top->status ^ check.value) & check.mask) != 0) {
        char text[120];
        std::snprintf(text, sizeof text, ": status pins %x, expected %x under mask %x", top->status & 0xF, check.value,
                      check.mask);
        run.fail(check.where + text);
      }
    }

    if (bx_edge == now) {
      bx_level ^= 1;
      bx_edge += kCrossingPs / 2;
      if (bx_level) {
        run.crossing++;
        monitor.crossing_started(run.crossing);
        if (run.crossing == kSetupStartCrossing)
          for (const SpiCommand* command : setup) spi.push(*command, now);
        auto due = timed.find(run.crossing);
        if (due != timed.end())
          for (const auto& [command, offset] : due->second) spi.push(*command, now + offset);
        if (run.crossing == run.idle && spi.busy() && spi.done() < static_cast<int>(setup.size()))
          run.fail("register setup still running when traffic starts");
        if (run.crossing > last + 4 && !run.frames_done) run.fail("no frame for the last checked crossing");
      }
      top->clk_bx = static_cast<uint8_t>(bx_level && !run.stopped(run.crossing));
    }
    if (osc_edge == now) {
      osc_level ^= 1;
      top->clk_osc = static_cast<uint8_t>(osc_level);
      osc_edge += osc_level ? kOscHighPs : kOscLowPs;
    }
    for (int lane = 0; lane < kLanes; lane++) {
      if (lanes[static_cast<size_t>(lane)].next_time() != now) continue;
      while (lanes[static_cast<size_t>(lane)].next_time() == now) {
        bool value = lanes[static_cast<size_t>(lane)].fire();
        top->fe_lane = static_cast<uint16_t>((top->fe_lane & ~(1u << lane)) | (static_cast<unsigned>(value) << lane));
      }
    }
    if (spi.next_time() == now) spi.fire(top.get());

    top->eval();
#ifdef DTT_FAULT
    watch.step(now);
#endif
#if VM_TRACE
    if (trace) trace->dump(static_cast<uint64_t>(now));
#endif
    monitor.clock(top->out_clk & 1, now);
    pins.step(now, top->fe_clk & 0xF, top->reconfig_n & 1, top->status & 0xF, top->out_clk & 1, top->out_lane,
              spi.reload_request());
    if (options.pins && ((top->status & 0xF) | (top->reconfig_n & 1) << 4) != pin_levels) {
      pin_levels = (top->status & 0xF) | (top->reconfig_n & 1) << 4;
      std::printf("PINS %lld ps: status %x, reconfig_n %d\n", static_cast<long long>(now), pin_levels & 0xF,
                  pin_levels >> 4);
    }

    // A read that fails after the last frame must not be overtaken by the pass.
    if (!run.failed && run.frames_done && !spi.busy() && run.crossing >= last_timed) run.passed = true;
    if (context->gotFinish()) run.fail("model called $finish");
    if ((++steps & 0xFFFF) == 0) {
      double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
      if (elapsed > options.timeout_s) run.fail("time-out after " + std::to_string(static_cast<int>(elapsed)) + " s");
    }
  }

  double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  top->final();
#if VM_TRACE
  if (trace) trace->close();
#endif
#ifdef DTT_FAULT
  // A run whose upset never showed in its copy proves nothing, so it cannot pass.
  if (watch.active()) {
    std::printf("%s\n", watch.summary().c_str());
    std::string problem;
    if (run.passed && !watch.ok(&problem)) {
      run.passed = false;
      run.message = problem;
    }
    if (run.passed && run.upset_reads > 0) {
      run.passed = false;
      run.message = std::to_string(run.upset_reads) + " register reads differ";
    }
  }
#endif
  std::string verdict = run.latency == kLatency ? "PASS" : "DIAG latency " + std::to_string(run.latency);
  std::string recovery;
  if (run.stop_first >= 0 && monitor.recovery_ps() >= 0) {
    char text[160];
    std::snprintf(text, sizeof text,
                  ", correct frames %.1f us after the clock's return (%lld empty frames before the traffic)",
                  static_cast<double>(monitor.recovery_ps()) * 1e-6, static_cast<long long>(monitor.recovery_frames()));
    recovery = text;
  }
  if (run.passed) {
    std::printf("%s %s: %lld crossings %s to %s checked, output phase %lld to %lld ps%s, seed %llu, %.1f s\n",
                verdict.c_str(), test.name.c_str(), static_cast<long long>(monitor.checked()),
                hex3(run.count(first)).c_str(), hex3(run.count(last)).c_str(), static_cast<long long>(monitor.phase_low()),
                static_cast<long long>(monitor.phase_high()), recovery.c_str(), static_cast<unsigned long long>(seed),
                elapsed);
    return run.latency == kLatency ? 0 : 3;
  }
  std::string diagnosis = run.latency == kLatency ? "" : ", latency " + std::to_string(run.latency);
  std::printf("FAIL %s: %s (seed %llu, %lld crossings checked, status pins %x%s%s, %.1f s)\n", test.name.c_str(),
              run.message.c_str(), static_cast<unsigned long long>(seed), static_cast<long long>(monitor.checked()),
              top->status & 0xF, diagnosis.c_str(), recovery.c_str(), elapsed);
  return 1;
}
