#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

using Frame = unsigned __int128;

constexpr int kLanes = 16;
constexpr int kCountMask = 0xFFF;

struct Channel {
  int64_t delay_ps = 0;
  int64_t jitter_ps = 0;
  int64_t drift_ppm = 0;
};

enum class Access { kWrite, kRead, kPoll, kDelta };

// A timed line counts from a front-end count, or from the first missing or
// the first returning edge of the timing clock, or from the first returning
// edge after a second stop.
enum class Anchor { kCount, kLine, kStop, kReturn, kAgain };

struct SpiCommand {
  bool timed = false;
  Anchor anchor = Anchor::kCount;
  int at = 0;            // front-end count, or stimulus line for "at @N", when timed
  int64_t offset_ps = 0; // after the start of that crossing
  Access access = Access::kWrite;
  uint32_t address = 0;
  uint32_t data = 0;
  uint32_t mask = 0;     // read: bits compared, poll: bits that must clear
  uint32_t high = 0;     // delta: largest rise since the last read of the address, data the least
  std::string where;     // file and line, for messages
};

struct PinCheck {
  Anchor anchor = Anchor::kCount;
  int at = 0;
  int64_t offset_ps = 0;
  uint32_t value = 0;
  uint32_t mask = 0xF;
  std::string where;
};

// From the crossing of a latency line on, the crossing field of a frame is
// checked against bx - latency.
struct LatencyChange {
  Anchor anchor = Anchor::kCount;
  int at = 0;
  int64_t offset_ps = 0;
  int latency = 0;
  std::string where;
};

// The timing clock stays low for `crossings` crossings from the crossing of
// count `at`, and the lanes send nothing meanwhile. After it returns the lanes
// send `idle` idle crossings, a multiple of 4096, and then the stimulus line
// of `at`, so every later count keeps its place. A second stop of
// `again_crossings` may start `again_after` crossings after the return, inside
// those idle crossings, and the traffic then resumes that much later.
struct ClockStop {
  bool present = false;
  int at = 0;
  int64_t crossings = 0;
  int64_t idle = 0;
  int64_t again_after = -1;
  int64_t again_crossings = 0;
  std::string where;
};

enum class Match { kExact, kOrEmpty, kAny, kGap };

struct ExpectLine {
  int bx = 0;
  Frame frame = 0;
  Match match = Match::kExact;
};

struct Case {
  std::string name;
  std::array<Channel, kLanes> lanes{};
  std::vector<SpiCommand> commands;
  std::vector<PinCheck> pin_checks;
  std::vector<LatencyChange> latency_changes;
  ClockStop stop;
  int idle = -1;         // idle crossings before the first stim line, -1 for the default
  int stim_first = 0;
  std::vector<std::array<uint16_t, kLanes>> stim;
  int expect_first = 0;
  std::vector<ExpectLine> expect;
};

// Register names accepted in place of a hex address.
bool register_address(const std::string& name, uint32_t* address);

// Reads setup.txt, stim.txt and expect.txt of one case folder. Returns false
// with a message when the case cannot be run.
bool load_case(const std::string& folder, Case* out, std::string* error);

std::string frame_hex(Frame frame);
