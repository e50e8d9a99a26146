#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "Vcore_top.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_fst_c.h"
#endif

namespace {

constexpr int kBxMod = 4096;
constexpr int kLanes = 16;
constexpr int kPorts = 8;
constexpr int kWays = 16;
constexpr int kHitBits = 37;
constexpr int kSegBits = 131;
constexpr int kVoteBits = 75;
constexpr int kScanBits = 81;
constexpr long kScanStart = 60;   // s = 2 t0g + 60
constexpr long kScanOut = 3;      // words of pg 2k and 2k + 1 leave at s + 3 + k
constexpr long kSegmentOut = 29;  // candidate idx leaves at s + 29 + idx
constexpr long kFrameDue = 93;    // frame of t0 by 2 t0 + 93, which is bx = t0 + 46, phase 1
constexpr long kAssocWithin = 8;  // released hit at the association port within 8 cycles of its pop

// CASE DATA
struct Hit {
  long avail, stamp, start;
  int lane, layer, column, fine;
};

using Frame = std::array<uint32_t, 3>;  // bits 31:0, 63:32, 95:64

struct Segment {
  int sl = 0;
  long t0 = 0;
  int rank = 0, hits = 0, x_ref = 0, tan = 0, chi2 = 0, ghost = 0;
  std::array<std::string, 4> ids;
  long cycle = -1;
};

struct VoteWord {
  int sl = 0;
  long cycle = 0, t0g = 0;
  int way = 0, addr = 0, turn = 0, pg = 0, layer = 0, landed = 0;
  uint64_t mask = 0;
};

struct Case {
  int threshold = 0, chi2_cut = 0, prune_tol = 0, match_window = 0;
  long first = 0, end = 0;
  int rx_latency = 0;
  std::vector<Hit> hits;
  std::map<long, Frame> frames;
  std::vector<Segment> segments;
  std::vector<VoteWord> votes;
  std::map<std::string, long> counts;
  std::map<std::string, long> model;
};

int wrap(long n) { return static_cast<int>(((n % kBxMod) + kBxMod) % kBxMod); }

long unwrap(int value, long near) {
  long diff = ((value - near) % kBxMod + kBxMod + 2048) % kBxMod - 2048;
  return near + diff;
}

long floorHalf(long value) { return value >= 0 ? value / 2 : -((1 - value) / 2); }

std::string cycleText(long cycle) {
  char text[48];
  std::snprintf(text, sizeof text, "cycle %ld (bx %03x.%ld)", cycle, wrap(floorHalf(cycle)),
                cycle - 2 * floorHalf(cycle));
  return text;
}

int wayOf(long t0g, int pg, int layer) {
  int group = static_cast<int>((t0g >> 1) & 31);
  int half = ((pg >> 1) + group) % 2;
  return 8 * half + (4 * (pg & 1) + layer + 2 * group + 3 * (pg >> 1)) % 8;
}

std::string frameHex(const Frame& f) {
  char text[32];
  std::snprintf(text, sizeof text, "%08x%08x%08x", f[2], f[1], f[0]);
  return text;
}

bool parseFrame(const std::string& hex, Frame& f) {
  if (hex.size() != 24) return false;
  for (int w = 0; w < 3; w++) f[2 - w] = std::stoul(hex.substr(8 * w, 8), nullptr, 16);
  return true;
}

Frame emptyFrame(long t0) { return {0, 0, static_cast<uint32_t>(wrap(t0)) << 20}; }

[[noreturn]] void fatal(const std::string& message) {
  std::printf("FAIL %s\n", message.c_str());
  std::exit(1);
}

// FILE READERS
template <class Parse>
void readLines(const std::string& path, Parse parse) {
  std::ifstream in(path);
  if (!in) fatal("cannot open " + path);
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    std::istringstream fields(line);
    std::string kind;
    if (!(fields >> kind)) continue;
    std::string rest;
    if (!parse(kind, fields) || (fields >> rest))
      fatal(path + ":" + std::to_string(number) + ": cannot parse '" + line + "'");
  }
}

void readInputs(const std::string& path, Case& c) {
  readLines(path, [&](const std::string& kind, std::istringstream& fields) {
    if (kind == "config") return static_cast<bool>(fields >> c.threshold >> c.chi2_cut >> c.prune_tol >> c.match_window);
    if (kind == "range") return static_cast<bool>(fields >> c.first >> c.end);
    if (kind == "rx_latency") return static_cast<bool>(fields >> c.rx_latency);
    if (kind != "hit") return false;
    Hit h;
    bool ok = static_cast<bool>(fields >> h.avail >> h.lane >> h.layer >> h.column >> h.stamp >> h.fine >> h.start);
    if (ok && h.lane >= 0 && h.lane < kLanes) c.hits.push_back(h);
    return ok && h.lane >= 0 && h.lane < kLanes;
  });
  if (c.end <= c.first) fatal(path + ": no range line");
}

void readExpect(const std::string& path, Case& c) {
  readLines(path, [&](const std::string& kind, std::istringstream& fields) {
    if (kind == "frame") {
      long t0;
      std::string hex;
      Frame f;
      bool ok = static_cast<bool>(fields >> t0 >> hex) && parseFrame(hex, f);
      if (ok) c.frames[t0] = f;
      return ok;
    }
    if (kind == "segment") {
      Segment s;
      bool ok = static_cast<bool>(fields >> s.sl >> s.t0 >> s.rank >> s.hits >> s.x_ref >> s.tan >> s.chi2 >> s.ghost >>
                                  s.ids[0] >> s.ids[1] >> s.ids[2] >> s.ids[3]);
      ok = ok && s.sl >= 0 && s.sl < 2 && s.rank >= 0 && s.rank < 2;
      if (ok) c.segments.push_back(s);
      return ok;
    }
    if (kind == "count" || kind == "model") {
      std::string name;
      long value;
      bool ok = static_cast<bool>(fields >> name >> value);
      if (ok) (kind == "count" ? c.counts : c.model)[name] = value;
      return ok;
    }
    return false;
  });
  if (c.frames.empty()) fatal(path + ": no frames");
}

void readVotes(const std::string& path, Case& c) {
  readLines(path, [&](const std::string& kind, std::istringstream& fields) {
    if (kind != "vote") return false;
    VoteWord w;
    std::string mask;
    bool ok = static_cast<bool>(fields >> w.sl >> w.cycle >> w.way >> w.addr >> w.turn >> w.t0g >> w.pg >> w.layer >>
                                mask >> w.landed);
    ok = ok && w.sl >= 0 && w.sl < 2 && mask.size() == 16 && (w.landed == 0 || w.landed == 1);
    if (ok) {
      w.mask = std::stoull(mask, nullptr, 16);
      c.votes.push_back(w);
    }
    return ok;
  });
}

// BIT FIELDS
template <class W>
void setBits(W& wide, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1) wide[bit / 32] |= mask;
    else wide[bit / 32] &= ~mask;
  }
}

template <class W>
uint32_t getBits(const W& wide, int lsb, int width) {
  uint32_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = lsb + i;
    value |= ((wide[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

template <class W>
uint64_t getMask(const W& wide, int lsb) {
  return static_cast<uint64_t>(getBits(wide, lsb, 32)) | static_cast<uint64_t>(getBits(wide, lsb + 32, 32)) << 32;
}

int signExtend(uint32_t value, int width) {
  return static_cast<int>(value << (32 - width)) >> (32 - width);
}

void packHit(Vcore_top& top, int lane, const Hit& h) {
  int base = kHitBits * lane;
  setBits(top.lane_hit, base + 0, 12, wrap(h.start));
  setBits(top.lane_hit, base + 12, 5, h.fine);
  setBits(top.lane_hit, base + 17, 12, wrap(h.stamp));
  setBits(top.lane_hit, base + 29, 6, h.column);
  setBits(top.lane_hit, base + 35, 2, h.layer);
}

std::string describe(const Hit& h) {
  char text[80];
  std::snprintf(text, sizeof text, "layer %d column %d T %03x fine %d S %03x", h.layer, h.column, wrap(h.stamp), h.fine,
                wrap(h.start));
  return text;
}

bool sameHit(const Hit& a, const Hit& b) {
  return a.layer == b.layer && a.column == b.column && wrap(a.stamp) == wrap(b.stamp) && a.fine == b.fine &&
         wrap(a.start) == wrap(b.start);
}

Hit unpackAssoc(const Vcore_top& top, int sl) {
  int base = kHitBits * sl;
  Hit h{};
  h.start = getBits(top.assoc_hit, base + 0, 12);
  h.fine = static_cast<int>(getBits(top.assoc_hit, base + 12, 5));
  h.stamp = getBits(top.assoc_hit, base + 17, 12);
  h.column = static_cast<int>(getBits(top.assoc_hit, base + 29, 6));
  h.layer = static_cast<int>(getBits(top.assoc_hit, base + 35, 2));
  return h;
}

Segment unpackSegment(const Vcore_top& top, int sl, long near) {
  int base = kSegBits * sl;
  Segment s;
  s.sl = sl;
  for (int l = 0; l < 4; l++) {
    int id = base + 18 * l;
    if (getBits(top.seg, id + 17, 1)) {
      s.ids[l] = std::to_string(getBits(top.seg, id + 11, 6)) + ":" + std::to_string(getBits(top.seg, id + 5, 6)) +
                 ":" + std::to_string(getBits(top.seg, id, 5));
    } else {
      s.ids[l] = "-";
    }
  }
  s.chi2 = static_cast<int>(getBits(top.seg, base + 72, 16));
  s.tan = signExtend(getBits(top.seg, base + 88, 11), 11);
  s.x_ref = static_cast<int>(getBits(top.seg, base + 99, 16));
  s.hits = static_cast<int>(getBits(top.seg, base + 115, 3));
  s.rank = static_cast<int>(getBits(top.seg, base + 118, 1));
  s.t0 = unwrap(static_cast<int>(getBits(top.seg, base + 119, 12)), near);
  return s;
}

void packSegment(Vcore_top& top, const Segment& s) {
  int base = kSegBits * s.sl;
  for (int l = 0; l < 4; l++) {
    int id = base + 18 * l;
    int column = 0, stamp = 0, fine = 0;
    bool valid = std::sscanf(s.ids[l].c_str(), "%d:%d:%d", &column, &stamp, &fine) == 3;
    setBits(top.replay_seg, id + 17, 1, valid);
    setBits(top.replay_seg, id + 11, 6, column);
    setBits(top.replay_seg, id + 5, 6, stamp);
    setBits(top.replay_seg, id, 5, fine);
  }
  setBits(top.replay_seg, base + 72, 16, s.chi2);
  setBits(top.replay_seg, base + 88, 11, static_cast<uint32_t>(s.tan) & 0x7ff);
  setBits(top.replay_seg, base + 99, 16, s.x_ref);
  setBits(top.replay_seg, base + 115, 3, s.hits);
  setBits(top.replay_seg, base + 118, 1, s.rank);
  setBits(top.replay_seg, base + 119, 12, wrap(s.t0));
}

long segmentCycle(const Segment& s) { return 2 * s.t0 + kScanStart + kSegmentOut + s.rank; }

std::string describe(const Segment& s) {
  char text[160];
  std::snprintf(text, sizeof text, "sl%d t0 %03x rank %d hits %d x %d tan %d chi2 %d ids %s %s %s %s", s.sl,
                wrap(s.t0), s.rank, s.hits, s.x_ref, s.tan, s.chi2, s.ids[0].c_str(), s.ids[1].c_str(),
                s.ids[2].c_str(), s.ids[3].c_str());
  return text;
}

auto segmentKey(const Segment& s) {
  return std::make_tuple(s.sl, s.t0, s.rank, s.hits, s.x_ref, s.tan, s.chi2, s.ids);
}

using WordKey = std::tuple<int, int, int, uint64_t>;  // way, addr, turn, mask

std::string describe(const WordKey& w) {
  char text[64];
  std::snprintf(text, sizeof text, "way %d addr %d turn %d mask %016llx", std::get<0>(w), std::get<1>(w),
                std::get<2>(w), static_cast<unsigned long long>(std::get<3>(w)));
  return text;
}

std::string describe(const std::vector<WordKey>& words) {
  if (words.empty()) return "none";
  std::string text;
  for (const WordKey& w : words) text += (text.empty() ? "" : ", ") + describe(w);
  return text;
}

// EVENTS
enum class Rule { kInfo, kZero, kOnce, kCount, kModel, kHits };

struct Event {
  const char* name;
  int group;  // 0 vote, 1 hist, 2 seg, 3 corr
  int bit;    // of the 16-bit vector, or of corr_evt
  Rule rule;
  const char* source;  // count or model name, without the superlayer
};

const Event kEvents[] = {
    {"vote_late_pairs", 0, 0, Rule::kCount, "late_pairs"},
    {"vote_store_overflow", 0, 1, Rule::kModel, "store_overflow"},
    {"vote_table_corrected", 0, 2, Rule::kZero, ""},
    {"vote_table_uncorrectable", 0, 3, Rule::kZero, ""},
    {"vote_skipped_words", 0, 4, Rule::kCount, "skipped_words"},
    {"vote_hits_released", 0, 5, Rule::kHits, ""},
    {"vote_late_release", 0, 6, Rule::kZero, ""},
    {"vote_scrub_write_back", 0, 7, Rule::kZero, ""},
    {"hist_refused", 1, 0, Rule::kZero, ""},
    {"hist_corrected", 1, 1, Rule::kZero, ""},
    {"hist_uncorrectable", 1, 2, Rule::kZero, ""},
    {"hist_zero", 1, 3, Rule::kZero, ""},
    {"hist_sweep_done", 1, 4, Rule::kOnce, ""},
    {"hist_copies_disagree", 1, 5, Rule::kZero, ""},
    {"hist_drop_sweep", 1, 6, Rule::kZero, ""},
    {"seg_extra_peaks", 2, 0, Rule::kModel, "extra_peaks"},
    {"seg_overflow_candidates", 2, 1, Rule::kCount, "overflow_candidates"},
    {"seg_layer_cap", 2, 2, Rule::kInfo, ""},
    {"seg_sent", 2, 3, Rule::kCount, "segments"},
    {"seg_store_full", 2, 6, Rule::kModel, "assoc_store_drops"},
    {"seg_scan_dropped", 2, 7, Rule::kZero, ""},
};

const Event kCorrEvents[] = {
    {"corr_ghost", 3, 0, Rule::kInfo, ""},      {"corr_not_ready", 3, 1, Rule::kZero, ""},
    {"corr_beyond_two", 3, 2, Rule::kInfo, ""}, {"corr_match", 3, 3, Rule::kInfo, ""},
    {"corr_unused", 3, 4, Rule::kZero, ""},     {"corr_unused", 3, 5, Rule::kZero, ""},
    {"corr_early", 3, 6, Rule::kZero, ""},      {"corr_unused", 3, 7, Rule::kZero, ""},
};

struct Options {
  std::string inputs, expect, votes, name = "case", trace;
  long preroll = 640;
  bool log_votes = false;
  bool replay = false;
};

Options parseOptions(int argc, char** argv) {
  Options o;
  std::vector<std::string> plain;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--preroll" && i + 1 < argc) o.preroll = std::atol(argv[++i]);
    else if (arg == "--name" && i + 1 < argc) o.name = argv[++i];
    else if (arg == "--trace" && i + 1 < argc) o.trace = argv[++i];
    else if (arg == "--log-votes") o.log_votes = true;
    else if (arg == "--replay") o.replay = true;
    else if (arg.rfind("+", 0) == 0) continue;  // Verilator plusargs
    else plain.push_back(arg);
  }
  if (plain.size() != 3) {
    std::fprintf(stderr,
                 "usage: core_tb core_in.txt core_expect.txt core_votes.txt [--name N] [--preroll crossings]\n"
                 "               [--log-votes] [--replay] [--trace file.fst]\n");
    std::exit(2);
  }
  o.inputs = plain[0];
  o.expect = plain[1];
  o.votes = plain[2];
  return o;
}

struct Miss {
  long cycle;
  std::string check, text;
  bool operator<(const Miss& other) const { return std::tie(cycle, check, text) < std::tie(other.cycle, other.check, other.text); }
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options opt = parseOptions(argc, argv);
  Case c;
  readInputs(opt.inputs, c);
  readExpect(opt.expect, c);
  readVotes(opt.votes, c);

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vcore_top>(context.get());
#if VM_TRACE
  std::unique_ptr<VerilatedFstC> wave;
  if (!opt.trace.empty()) {
    context->traceEverOn(true);
    wave = std::make_unique<VerilatedFstC>();
    top->trace(wave.get(), 99);
    wave->open(opt.trace.c_str());
  }
  auto dump = [&](long time) {
    if (wave) wave->dump(static_cast<uint64_t>(time));
  };
#else
  if (!opt.trace.empty()) fatal("built without tracing, set TRACE=1");
  auto dump = [](long) {};
#endif

  // SCHEDULE
  const long n0 = c.first - opt.preroll;
  const long nLast = c.end - 1 + 46 + 128;  // event backlogs drain in the tail
  const long cycles = 2 * (nLast - n0 + 1);
  const int resetCycles = 4;
  const long sweepCycle = 2 * n0 + resetCycles;  // first cycle after reset
  const long firstGroup = (c.first - 48) & ~1L;
  const long lastGroup = (c.end + 16) & ~1L;

  top->cfg_threshold = c.threshold;
  top->cfg_chi2_cut = c.chi2_cut;
  top->cfg_prune_tol = c.prune_tol;
  top->cfg_match_window = c.match_window;
  top->clear_sweep = 0;
  top->rst = 1;
  top->clk = 0;
  top->replay = opt.replay;
  top->eval();

  // EXPECTED VOTE WORDS AND SCAN FLAGS
  std::map<std::pair<int, long>, std::vector<WordKey>> votesAt;
  std::map<std::tuple<int, long, int, int>, uint64_t> scanFlags;
  std::array<long, 2> modelWords{0, 0}, modelLanded{0, 0};
  for (const VoteWord& w : c.votes) {
    votesAt[{w.sl, w.cycle}].emplace_back(w.way, w.addr, w.turn, w.mask);
    modelWords[w.sl]++;
    if (!w.landed) continue;
    if (w.t0g < firstGroup || w.t0g > lastGroup) fatal(opt.name + ": landed vote word outside the checked groups");
    scanFlags[{w.sl, w.t0g, w.pg, w.layer}] |= w.mask;
    modelLanded[w.sl]++;
  }
  for (auto& v : votesAt) std::sort(v.second.begin(), v.second.end());

  // EXPECTED SEGMENTS, which replay also drives
  std::map<std::pair<int, long>, const Segment*> segmentsAt;
  for (const Segment& s : c.segments) {
    if (!segmentsAt.emplace(std::make_pair(s.sl, segmentCycle(s)), &s).second)
      fatal(opt.name + ": two model segments for one output cycle");
  }
  std::set<std::pair<int, long>> segmentsSeen;

  std::array<std::deque<std::pair<Hit, long>>, kLanes> queue;
  size_t nextHit = 0;
  long maxWait = 0, latestPop = -(1L << 40);  // latest pop against the release cycle 2 (S + 6)
  size_t maxDepth = 0;
  std::array<long, 2> hitsPerSl{0, 0}, assocTaken{0, 0}, assocLatest{0, 0};
  std::array<std::deque<std::pair<Hit, long>>, 2> popped;  // released hits waiting for the association port
  for (const Hit& h : c.hits) hitsPerSl[h.lane / 8]++;

  std::map<long, int> seen;  // t0 -> frames received
  long nextDue = c.first;
  long framesChecked = 0, framesNonEmpty = 0, earliestLead = 1L << 40, latestLead = -(1L << 40);
  std::map<std::string, long> events, firstEvent, sweepEvents, firstSweepEvent;  // after and before the sweep end
  bool swept = false;
  long sweepDone = 0;
  std::array<long, 2> rtlWords{0, 0}, wordsEqual{0, 0}, scanChecked{0, 0}, scanNonZero{0, 0}, segmentsEqual{0, 0};
  std::set<std::tuple<int, long, int, int>> scanSeen;
  std::vector<Miss> misses;
  auto miss = [&](long cycle, const char* check, const std::string& text) { misses.push_back({cycle, check, text}); };

  for (long cycle = 0; cycle < cycles; cycle++) {
    const long n = n0 + cycle / 2;
    const int ph = static_cast<int>(cycle % 2);
    const long C = 2 * n + ph;

    // LANE QUEUES
    if (ph == 0) {
      while (nextHit < c.hits.size() && c.hits[nextHit].avail <= n) {
        const Hit& h = c.hits[nextHit++];
        if (h.avail < n0) fatal(opt.name + ": hit available before the start of the run");
        queue[h.lane].emplace_back(h, C);
      }
    }

    top->bx = wrap(n);
    top->ph = ph;
    top->rst = cycle < resetCycles;
    top->clear_sweep = C == sweepCycle;
    uint32_t valid = 0;
    for (int lane = 0; lane < kLanes; lane++) {
      maxDepth = std::max(maxDepth, queue[lane].size());
      if (!queue[lane].empty()) {
        valid |= 1u << lane;
        packHit(*top, lane, queue[lane].front().first);
      }
    }
    top->lane_valid = valid;

    // SEGMENT REPLAY
    if (opt.replay) {
      uint32_t segValid = 0;
      for (int sl = 0; sl < 2; sl++) {
        auto due = segmentsAt.find({sl, C});
        if (due == segmentsAt.end()) continue;
        segValid |= 1u << sl;
        packSegment(*top, *due->second);
      }
      top->replay_seg_valid = segValid;
    }
    top->clk = 0;
    top->eval();
    dump(2 * cycle);

    // OUTPUTS OF THIS CYCLE
    const uint32_t pop = top->lane_pop;
    if (pop & ~valid) fatal(opt.name + ": pop of an empty lane at " + cycleText(C));

    if (!top->rst) {
      auto count = [&](const Event& e, uint32_t vector, int sl) {
        std::string name = std::string(e.name) + (e.group < 3 ? "_sl" + std::to_string(sl) : std::string());
        if (!((vector >> e.bit) & 1)) return;
        if (!swept && e.rule != Rule::kOnce) {
          if (sweepEvents[name]++ == 0) firstSweepEvent[name] = C;
        } else if (events[name]++ == 0) {
          firstEvent[name] = C;
        }
      };
      for (int sl = 0; sl < 2; sl++) {
        for (const Event& e : kEvents) {
          uint32_t vector = e.group == 0 ? top->vote_evt : e.group == 1 ? top->hist_evt : top->seg_evt;
          count(e, vector >> (8 * sl), sl);
        }
      }
      for (const Event& e : kCorrEvents) count(e, top->corr_evt, 0);
      if (!swept && cycle > resetCycles + 2 && top->sweep_busy == 0) {
        swept = true;
        sweepDone = C;
      }
    }

    // VOTE WORDS
    for (int sl = 0; sl < 2; sl++) {
      std::vector<WordKey> got;
      for (int port = 0; port < kPorts; port++) {
        int index = kPorts * sl + port;
        if (!((top->vote_valid >> index) & 1)) continue;
        int base = kVoteBits * index;
        got.emplace_back(getBits(top->vote, base + 71, 4), getBits(top->vote, base + 65, 6),
                         getBits(top->vote, base + 64, 1), getMask(top->vote, base));
        if (opt.log_votes)
          std::printf("vote  %s sl%d port %d %s\n", cycleText(C).c_str(), sl, port, describe(got.back()).c_str());
      }
      std::sort(got.begin(), got.end());
      auto expected = votesAt.find({sl, C});
      const std::vector<WordKey> none;
      const std::vector<WordKey>& want = expected == votesAt.end() ? none : expected->second;
      rtlWords[sl] += static_cast<long>(got.size());
      if (got == want) {
        wordsEqual[sl] += static_cast<long>(got.size());
      } else {
        miss(C, "votes", "sl" + std::to_string(sl) + " vote words " + describe(got) + ", model " + describe(want));
      }
    }

    // SCAN WORDS
    for (int sl = 0; sl < 2; sl++) {
      for (int way = 0; way < kWays; way++) {
        int index = kWays * sl + way;
        if (!((top->scan_valid >> index) & 1)) continue;
        int base = kScanBits * index;
        int pg = static_cast<int>(getBits(top->scan, base + 66, 3));
        int layer = static_cast<int>(getBits(top->scan, base + 64, 2));
        long t0g = unwrap(static_cast<int>(getBits(top->scan, base + 69, 12)), floorHalf(C - 63));
        uint64_t flags = getMask(top->scan, base);
        bool timed = C == 2 * t0g + kScanStart + kScanOut + (pg >> 1) && way == wayOf(t0g, pg, layer);
        if (t0g < firstGroup || t0g > lastGroup) {
          if (opt.log_votes && !timed)
            std::printf("scan  %s sl%d way %d group t0 %03x pg %d layer %d, off its cycle or way, not checked\n",
                        cycleText(C).c_str(), sl, way, wrap(t0g), pg, layer);
          continue;
        }
        auto key = std::make_tuple(sl, t0g, pg, layer);
        char text[160];
        std::snprintf(text, sizeof text, "sl%d way %d scan word group t0 %03x pg %d layer %d", sl, way, wrap(t0g), pg,
                      layer);
        auto want = scanFlags.find(key);
        uint64_t wantFlags = want == scanFlags.end() ? 0 : want->second;
        scanChecked[sl]++;
        if (flags) scanNonZero[sl]++;
        if (!scanSeen.insert(key).second) {
          miss(C, "scan", std::string(text) + " repeated");
        } else if (!timed) {
          miss(C, "scan", std::string(text) + " on the wrong way or cycle");
        } else if (flags != wantFlags) {
          char values[64];
          std::snprintf(values, sizeof values, " flags %016llx, model %016llx", static_cast<unsigned long long>(flags),
                        static_cast<unsigned long long>(wantFlags));
          miss(C, "scan", text + std::string(values));
        }
      }
    }

    // ASSOCIATION PORT
    for (int sl = 0; sl < 2; sl++) {
      if (!((top->assoc_valid >> sl) & 1) || top->rst) continue;
      Hit got = unpackAssoc(*top, sl);
      std::string text = "sl" + std::to_string(sl) + " association hit " + describe(got);
      if (popped[sl].empty()) {
        miss(C, "assoc", text + ", no released hit waiting");
        continue;
      }
      const auto& want = popped[sl].front();
      if (!sameHit(got, want.first)) {
        miss(C, "assoc", text + ", next released hit " + describe(want.first));
      } else if (C - want.second > kAssocWithin) {
        miss(C, "assoc", text + " " + std::to_string(C - want.second) + " cycles after its pop");
      } else {
        assocTaken[sl]++;
        assocLatest[sl] = std::max(assocLatest[sl], C - want.second);
      }
      popped[sl].pop_front();
    }

    // SEGMENTS
    for (int sl = 0; sl < 2; sl++) {
      if (!((top->seg_valid >> sl) & 1)) continue;
      Segment got = unpackSegment(*top, sl, floorHalf(C - kScanStart - kSegmentOut));
      auto want = segmentsAt.find({sl, C});
      if (want == segmentsAt.end()) {
        miss(C, "segments", "rtl " + describe(got) + ", model none in this cycle");
      } else {
        segmentsSeen.insert({sl, C});
        if (segmentKey(got) == segmentKey(*want->second)) segmentsEqual[sl]++;
        else miss(C, "segments", "rtl " + describe(got) + ", model " + describe(*want->second));
      }
    }

    // FRAMES
    if (top->frame_valid) {
      Frame got;
      for (int w = 0; w < 3; w++) got[w] = top->frame[w];
      long t0 = unwrap(static_cast<int>(got[2] >> 20), n - 46);
      long lead = 2 * t0 + kFrameDue - C;
      auto expected = c.frames.find(t0);
      Frame want = expected == c.frames.end() ? emptyFrame(t0) : expected->second;
      bool free = t0 >= c.first - 16 && t0 < c.first;  // segments the model fits but does not frame
      char head[32];
      std::snprintf(head, sizeof head, "t0 %03x ", wrap(t0));
      if (seen[t0]++) {
        miss(C, "frames", head + std::string("second frame for the same crossing"));
      } else if (lead < 0) {
        miss(C, "frames", head + std::to_string(-lead) + " cycles after bx = t0 + 46, phase 1");
      } else if (got != want && !free) {
        miss(C, "frames", head + ("got " + frameHex(got) + ", expected " + frameHex(want)));
      } else if (t0 >= c.first && t0 < c.end) {
        framesChecked++;
        if (want != emptyFrame(t0)) framesNonEmpty++;
        earliestLead = std::min(earliestLead, lead);
        latestLead = std::max(latestLead, lead);
      }
    }
    while (nextDue < c.end && 2 * nextDue + kFrameDue < C) {
      char text[48];
      std::snprintf(text, sizeof text, "t0 %03x no frame by bx = t0 + 46, phase 1", wrap(nextDue));
      if (!seen.count(nextDue)) miss(C, "frames", text);
      nextDue++;
    }

    top->clk = 1;
    top->eval();
    dump(2 * cycle + 1);

    for (int lane = 0; lane < kLanes; lane++) {
      if ((pop >> lane) & 1) {
        maxWait = std::max(maxWait, C - queue[lane].front().second);
        latestPop = std::max(latestPop, C - 2 * (queue[lane].front().first.start + 6));
        popped[lane / 8].push_back(queue[lane].front());
        popped[lane / 8].back().second = C;
        queue[lane].pop_front();
      }
    }
  }
  top->final();
#if VM_TRACE
  if (wave) wave->close();
#endif
  const long lastC = 2 * nLast + 1;

  // WHAT NEVER CAME
  if (nextDue < c.end) miss(lastC, "frames", "run ended before every frame was due");
  size_t leftOver = 0;
  for (const auto& q : queue) leftOver += q.size();
  if (leftOver || nextHit < c.hits.size()) miss(lastC, "lanes", "hits never taken by the vote generator");
  for (int sl = 0; sl < 2; sl++) {
    if (!popped[sl].empty())
      miss(popped[sl].front().second, "assoc", "sl" + std::to_string(sl) + " released hit " +
           describe(popped[sl].front().first) + " never at the association port");
  }
  if (!swept || sweepDone > 2 * firstGroup + kScanStart)
    miss(swept ? sweepDone : lastC, "sweep", "clear sweep still busy at the first checked scan");
  for (const Segment& s : c.segments) {
    if (!segmentsSeen.count({s.sl, segmentCycle(s)}))
      miss(segmentCycle(s), "segments", "rtl none, model " + describe(s));
  }
  for (int sl = 0; sl < 2; sl++) {
    for (long t0g = firstGroup; t0g <= lastGroup; t0g += 2) {
      for (int pg = 0; pg < 8; pg++) {
        for (int layer = 0; layer < 4; layer++) {
          if (scanSeen.count({sl, t0g, pg, layer})) continue;
          char text[96];
          std::snprintf(text, sizeof text, "sl%d scan word group t0 %03x pg %d layer %d never left", sl, wrap(t0g), pg,
                        layer);
          miss(2 * t0g + kScanStart + kScanOut + (pg >> 1), "scan", text);
        }
      }
    }
  }
  std::sort(misses.begin(), misses.end());

  // COUNTERS
  std::vector<std::string> counterFailures;
  std::printf("counter, from the sweep end        rtl    model\n");
  auto report = [&](const std::string& name, Rule rule, long want) {
    long got = events[name];
    bool checked = rule != Rule::kInfo;
    std::string shown = checked ? std::to_string(want) : "(info)";
    std::string when;
    if (got) when = ", first at " + cycleText(firstEvent[name]);
    if (sweepEvents[name])
      when += ", and " + std::to_string(sweepEvents[name]) + " before the sweep end, first at " +
              cycleText(firstSweepEvent[name]);
    std::printf("  %-30s %6ld   %s%s\n", name.c_str(), got, shown.c_str(), when.c_str());
    if (checked && got != want) counterFailures.push_back(name + " " + std::to_string(got) + ", model " + std::to_string(want));
  };
  for (int sl = 0; sl < 2; sl++) {
    std::string suffix = "_sl" + std::to_string(sl);
    for (const Event& e : kEvents) {
      long want = 0;
      if (e.rule == Rule::kOnce) want = 1;
      else if (e.rule == Rule::kCount) want = c.counts[e.source + suffix];
      else if (e.rule == Rule::kModel) want = c.model[e.source + suffix];
      else if (e.rule == Rule::kHits) want = hitsPerSl[sl];
      report(e.name + suffix, e.rule, want);
    }
  }
  std::set<std::string> corrNames;
  for (const Event& e : kCorrEvents) {
    if (corrNames.insert(e.name).second) report(e.name, e.rule, 0);
  }
  for (auto& m : c.model) std::printf("  model %-28s %ld\n", m.first.c_str(), m.second);

  // SUMMARY
  std::printf("lane queues: deepest %zu hits, longest wait %ld cycles, latest pop %ld cycles after 2 (S + 6), "
              "receiver latency %d crossings\n", maxDepth, maxWait, latestPop, c.rx_latency);
  std::printf("clear sweep %s\n", !swept ? "never finished" : ("finished at " + cycleText(sweepDone)).c_str());
  std::map<std::string, long> missCount;
  for (const Miss& m : misses) missCount[m.check]++;
  for (int sl = 0; sl < 2; sl++) {
    std::printf("sl%d vote words: rtl %ld, model %ld (%ld landed), %ld equal in cycle\n", sl, rtlWords[sl],
                modelWords[sl], modelLanded[sl], wordsEqual[sl]);
    std::printf("sl%d association port: %ld hits in release order, latest %ld cycles after its pop\n", sl,
                assocTaken[sl], assocLatest[sl]);
    std::printf("sl%d scan words: %ld checked, %ld with flags\n", sl, scanChecked[sl], scanNonZero[sl]);
    long modelSegments = 0;
    for (const Segment& s : c.segments) modelSegments += s.sl == sl;
    std::printf("sl%d segments: model %ld, %ld equal in cycle\n", sl, modelSegments, segmentsEqual[sl]);
  }
  if (opt.replay) std::printf("replay of the model's segments into the correlator\n");
  std::printf("frames: %ld checked (%ld with primitives), %ld to %ld cycles before due\n", framesChecked,
              framesNonEmpty, earliestLead, latestLead);
  for (const char* check : {"votes", "assoc", "scan", "segments", "frames", "lanes", "sweep"}) {
    const Miss* first = nullptr;
    for (const Miss& m : misses) {
      if (m.check == check) {
        first = &m;
        break;
      }
    }
    if (first)
      std::printf("check %-8s %ld differences, first at %s: %s\n", check, missCount[check],
                  cycleText(first->cycle).c_str(), first->text.c_str());
    else
      std::printf("check %-8s no difference\n", check);
  }
  int listed = 0;
  for (const Miss& m : misses) {
    if (listed++ == 20) break;
    std::printf("  %s %s: %s\n", cycleText(m.cycle).c_str(), m.check.c_str(), m.text.c_str());
  }

  std::string list;
  for (auto& f : counterFailures) list += (list.empty() ? "" : "; ") + f;
  if (!misses.empty()) {
    const Miss& m = misses.front();
    std::printf("FAIL %s: first difference at %s in %s: %s%s%s\n", opt.name.c_str(), cycleText(m.cycle).c_str(),
                m.check.c_str(), m.text.c_str(), list.empty() ? "" : "; counters: ", list.c_str());
    return 1;
  }
  if (!counterFailures.empty()) {
    std::printf("FAIL %s: counters: %s\n", opt.name.c_str(), list.c_str());
    return 1;
  }
  std::printf("PASS %s: %ld frames (%ld with primitives), %ld vote words, %ld scan words, %ld segments, "
              "all equal to the model\n",
              opt.name.c_str(), framesChecked, framesNonEmpty, wordsEqual[0] + wordsEqual[1],
              scanChecked[0] + scanChecked[1], segmentsEqual[0] + segmentsEqual[1]);
  return 0;
}
