#include "dtt_case.h"

#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

namespace {

// REGISTER MAP
const std::map<std::string, uint32_t> kRegisters = {
    {"ID", 0x0000},          {"CONTROL", 0x0001},      {"STATUS", 0x0002},
    {"STICKY", 0x0003},      {"THRESHOLD", 0x0004},    {"CHI2_CUT", 0x0005},
    {"PRUNE_TOL", 0x0006},   {"MATCH_WINDOW", 0x0007}, {"BX_LOAD", 0x0008},
    {"LANE_MASK", 0x0009},   {"SPY_ENABLE", 0x000A},   {"ECC_INJECT", 0x000B},
    {"TBL_ADDR", 0x000C},    {"TBL_CMD", 0x000D},      {"TBL_DATA", 0x0010},
    {"BX_STATUS", 0x0100},   {"LANE_STATUS", 0x0101},  {"PROC_STICKY", 0x0102},
};

bool parse_hex(const std::string& text, size_t max_digits, uint64_t* value) {
  if (text.empty() || text.size() > max_digits) return false;
  uint64_t result = 0;
  for (char c : text) {
    int digit;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
    else return false;
    result = (result << 4) | static_cast<uint64_t>(digit);
  }
  *value = result;
  return true;
}

bool parse_int(const std::string& text, int64_t* value) {
  if (text.empty()) return false;
  size_t used = 0;
  try {
    *value = std::stoll(text, &used, 10);
  } catch (...) {
    return false;
  }
  return used == text.size();
}

bool parse_count(const std::string& text, int* count) {
  uint64_t value;
  if (text.size() != 3 || !parse_hex(text, 3, &value)) return false;
  *count = static_cast<int>(value);
  return true;
}

bool parse_address(const std::string& text, uint32_t* address) {
  if (register_address(text, address)) return true;
  uint64_t value;
  if (!parse_hex(text, 8, &value)) return false;
  *address = static_cast<uint32_t>(value);
  return true;
}

// Splits a file into numbered lines of words, without comments and blank lines.
struct Line {
  int number;
  std::vector<std::string> words;
};

bool read_lines(const std::string& path, std::vector<Line>* lines, std::string* error) {
  std::ifstream file(path);
  if (!file) {
    *error = "cannot open " + path;
    return false;
  }
  std::string text;
  int number = 0;
  while (std::getline(file, text)) {
    number++;
    size_t hash = text.find('#');
    if (hash != std::string::npos) text.erase(hash);
    std::istringstream stream(text);
    Line line{number, {}};
    std::string word;
    while (stream >> word) line.words.push_back(word);
    if (!line.words.empty()) lines->push_back(line);
  }
  return true;
}

// <count>, <count>+<ps>, stop+<ps>, return+<ps> or again+<ps>
bool parse_when(const std::string& text, Anchor* anchor, int* count, int64_t* offset_ps) {
  std::string base = text;
  *offset_ps = 0;
  size_t plus = base.find('+');
  if (plus != std::string::npos) {
    if (!parse_int(base.substr(plus + 1), offset_ps) || *offset_ps < 0) return false;
    base.erase(plus);
  }
  *count = 0;
  if (base == "stop") *anchor = Anchor::kStop;
  else if (base == "return") *anchor = Anchor::kReturn;
  else if (base == "again") *anchor = Anchor::kAgain;
  else if (!base.empty() && base[0] == '@') {
    int64_t line;
    if (!parse_int(base.substr(1), &line) || line < 0 || line > 10000000) return false;
    *anchor = Anchor::kLine;
    *count = static_cast<int>(line);
  } else {
    *anchor = Anchor::kCount;
    return parse_count(base, count);
  }
  return true;
}

bool parse_access(const std::vector<std::string>& words, size_t first, SpiCommand* command) {
  size_t left = words.size() - first;
  const std::string& verb = words[first];
  uint64_t value;
  if (verb == "write" && left == 3) {
    command->access = Access::kWrite;
    if (!parse_address(words[first + 1], &command->address)) return false;
    if (!parse_hex(words[first + 2], 8, &value)) return false;
    command->data = static_cast<uint32_t>(value);
    return true;
  }
  if (verb == "read" && (left == 3 || left == 4)) {
    command->access = Access::kRead;
    if (!parse_address(words[first + 1], &command->address)) return false;
    if (!parse_hex(words[first + 2], 8, &value)) return false;
    command->data = static_cast<uint32_t>(value);
    command->mask = 0xFFFFFFFFu;
    if (left == 4) {
      if (!parse_hex(words[first + 3], 8, &value)) return false;
      command->mask = static_cast<uint32_t>(value);
    }
    return true;
  }
  if (verb == "delta" && left == 4) {
    command->access = Access::kDelta;
    if (!parse_address(words[first + 1], &command->address)) return false;
    if (!parse_hex(words[first + 2], 8, &value)) return false;
    command->data = static_cast<uint32_t>(value);
    if (!parse_hex(words[first + 3], 8, &value)) return false;
    command->high = static_cast<uint32_t>(value);
    return command->data <= command->high;
  }
  if (verb == "poll" && left == 3) {
    command->access = Access::kPoll;
    if (!parse_address(words[first + 1], &command->address)) return false;
    if (!parse_hex(words[first + 2], 8, &value)) return false;
    command->mask = static_cast<uint32_t>(value);
    return true;
  }
  return false;
}

bool load_setup(const std::string& path, Case* out, std::string* error) {
  std::vector<Line> lines;
  if (!read_lines(path, &lines, error)) return false;
  for (const Line& line : lines) {
    const auto& w = line.words;
    std::string where = path + ":" + std::to_string(line.number);
    bool ok = false;
    if (w[0] == "lane" && w.size() == 8 && w[2] == "delay_ps" && w[4] == "jitter_ps" &&
        w[6] == "drift_ppm") {
      int64_t lane;
      Channel channel;
      ok = parse_int(w[1], &lane) && lane >= 0 && lane < kLanes &&
           parse_int(w[3], &channel.delay_ps) && parse_int(w[5], &channel.jitter_ps) &&
           parse_int(w[7], &channel.drift_ppm) && channel.jitter_ps >= 0;
      if (ok) out->lanes[lane] = channel;
    } else if (w[0] == "idle" && w.size() == 2) {
      int64_t idle;
      ok = parse_int(w[1], &idle) && idle >= 4 && idle <= 1000000;
      if (ok) out->idle = static_cast<int>(idle);
    } else if (w[0] == "at" && w.size() >= 3 && w[2] == "status") {
      PinCheck check;
      check.where = where;
      uint64_t value = 0, mask = 0xF;
      ok = parse_when(w[1], &check.anchor, &check.at, &check.offset_ps) && (w.size() == 4 || w.size() == 5) &&
           parse_hex(w[3], 1, &value) && (w.size() == 4 || parse_hex(w[4], 1, &mask));
      check.value = static_cast<uint32_t>(value);
      check.mask = static_cast<uint32_t>(mask);
      if (ok) out->pin_checks.push_back(check);
    } else if (w[0] == "at" && w.size() >= 3 && w[2] == "latency") {
      LatencyChange change;
      change.where = where;
      int64_t latency = 0;
      ok = parse_when(w[1], &change.anchor, &change.at, &change.offset_ps) && w.size() == 4 &&
           parse_int(w[3], &latency) && latency >= 1 && latency <= 1000;
      change.latency = static_cast<int>(latency);
      if (ok) out->latency_changes.push_back(change);
    } else if (w[0] == "at" && w.size() >= 3) {
      SpiCommand command;
      command.timed = true;
      command.where = where;
      ok = parse_when(w[1], &command.anchor, &command.at, &command.offset_ps) && parse_access(w, 2, &command);
      if (ok) out->commands.push_back(command);
    } else if (w[0] == "stop" && (w.size() == 4 || (w.size() == 7 && w[4] == "again")) && !out->stop.present) {
      ClockStop& stop = out->stop;
      stop.where = where;
      ok = parse_count(w[1], &stop.at) && parse_int(w[2], &stop.crossings) && stop.crossings > 0 &&
           stop.crossings <= 1000000 && parse_int(w[3], &stop.idle) && stop.idle >= 0 &&
           stop.idle <= 1000000 && stop.idle % (kCountMask + 1) == 0;
      // stop <count> <crossings> <idle> again <crossings after the return> <crossings>
      if (ok && w.size() == 7)
        ok = parse_int(w[5], &stop.again_after) && parse_int(w[6], &stop.again_crossings) &&
             stop.again_after > 0 && stop.again_crossings > 0 &&
             stop.again_after + stop.again_crossings < stop.idle;
      stop.present = ok;
    } else {
      SpiCommand command;
      command.where = where;
      ok = parse_access(w, 0, &command);
      if (ok) out->commands.push_back(command);
    }
    if (!ok) {
      *error = where + ": cannot parse setup line";
      return false;
    }
  }
  return true;
}

bool load_stim(const std::string& path, Case* out, std::string* error) {
  std::vector<Line> lines;
  if (!read_lines(path, &lines, error)) return false;
  for (const Line& line : lines) {
    std::string where = path + ":" + std::to_string(line.number);
    if (line.words.size() != kLanes + 1) {
      *error = where + ": expected a count and 16 words";
      return false;
    }
    int count;
    if (!parse_count(line.words[0], &count)) {
      *error = where + ": bad count";
      return false;
    }
    if (out->stim.empty()) {
      out->stim_first = count;
    } else if (count != ((out->stim_first + static_cast<int>(out->stim.size())) & kCountMask)) {
      *error = where + ": counts are not consecutive";
      return false;
    }
    std::array<uint16_t, kLanes> words{};
    for (int lane = 0; lane < kLanes; lane++) {
      int word;
      if (!parse_count(line.words[lane + 1], &word)) {
        *error = where + ": bad word for lane " + std::to_string(lane);
        return false;
      }
      words[lane] = static_cast<uint16_t>(word);
    }
    out->stim.push_back(words);
  }
  if (out->stim.empty()) {
    *error = path + ": no stimulus lines";
    return false;
  }
  return true;
}

bool load_expect(const std::string& path, Case* out, std::string* error) {
  std::vector<Line> lines;
  if (!read_lines(path, &lines, error)) return false;
  for (const Line& line : lines) {
    const auto& w = line.words;
    std::string where = path + ":" + std::to_string(line.number);
    ExpectLine expect;
    bool ok = (w.size() == 2 || w.size() == 3) && parse_count(w[0], &expect.bx) &&
              w[1].size() == 24;
    uint64_t high = 0, low = 0;
    ok = ok && parse_hex(w[1].substr(0, 8), 8, &high) && parse_hex(w[1].substr(8), 16, &low);
    if (ok && w.size() == 3) {
      if (w[2] == "or-empty") expect.match = Match::kOrEmpty;
      else if (w[2] == "any") expect.match = Match::kAny;
      else if (w[2] == "gap") expect.match = Match::kGap;
      else ok = false;
    }
    if (!ok) {
      *error = where + ": cannot parse expect line";
      return false;
    }
    expect.frame = (static_cast<Frame>(high) << 64) | low;
    if (out->expect.empty()) {
      out->expect_first = expect.bx;
    } else if (expect.bx != ((out->expect_first + static_cast<int>(out->expect.size())) & kCountMask)) {
      *error = where + ": crossings are not consecutive";
      return false;
    }
    out->expect.push_back(expect);
  }
  if (out->expect.empty()) {
    *error = path + ": no expected frames";
    return false;
  }
  return true;
}

}  // namespace

bool register_address(const std::string& name, uint32_t* address) {
  auto it = kRegisters.find(name);
  if (it == kRegisters.end()) return false;
  *address = it->second;
  return true;
}

bool load_case(const std::string& folder, Case* out, std::string* error) {
  std::string base = folder;
  while (base.size() > 1 && base.back() == '/') base.pop_back();
  size_t slash = base.find_last_of('/');
  out->name = slash == std::string::npos ? base : base.substr(slash + 1);
  return load_setup(base + "/setup.txt", out, error) && load_stim(base + "/stim.txt", out, error) &&
         load_expect(base + "/expect.txt", out, error);
}

std::string frame_hex(Frame frame) {
  char text[32];
  std::snprintf(text, sizeof text, "%08llx%016llx", static_cast<unsigned long long>(frame >> 64),
                static_cast<unsigned long long>(frame & ~uint64_t{0}));
  return text;
}
