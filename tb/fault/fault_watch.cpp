#include "fault_watch.h"

#include <cstdlib>
#include <cstring>
#include <map>

#include "verilated.h"
#include "verilated_syms.h"

namespace {

const char* kCopyVar = "tmr_q";
const char* kApartVar = "apart";    // fault_upset: register differs from its clean twin
const char* kUpsetVar = "upset";
const char* kRamApartVar = "fault_apart";   // ram_lut: the upset word differs from its clean twin
const char* kRamVar = "mem";

std::string plus_value(VerilatedContext* context, const char* name) {
  std::string prefix = std::string(name) + "=";
  const char* match = context->commandArgsPlusMatch(prefix.c_str());
  if (!match || !*match) return "";
  return std::string(match).substr(prefix.size() + 1);
}

// "a.b.g_copy[1].u_copy" gives "a.b" and 1.
bool split_copy(const std::string& path, std::string* reg, int* copy) {
  const std::string tail = "].u_copy";
  size_t open = path.rfind(".g_copy[");
  if (open == std::string::npos || path.size() < tail.size() ||
      path.compare(path.size() - tail.size(), tail.size(), tail) != 0)
    return false;
  *reg = path.substr(0, open);
  *copy = std::atoi(path.c_str() + open + 8);
  return true;
}

const VerilatedVar* scope_var(const VerilatedScope* scope, const char* name) {
  if (!scope || !scope->varsp()) return nullptr;
  auto found = scope->varsp()->find(name);
  return found == scope->varsp()->end() ? nullptr : &found->second;
}

const VerilatedVar* copy_var(const VerilatedScope* scope) { return scope_var(scope, kCopyVar); }

// Module names of every enclosing instance, generate blocks skipped, and the path below the
// instance of dtt_top.
void enclosing(const VerilatedScopeNameMap* scopes, const std::string& scope, std::string* modules,
               std::string* below_top) {
  modules->clear();
  *below_top = scope;
  std::string path = scope;
  while (!path.empty()) {
    auto found = scopes->find(path.c_str());
    const char* defname = found == scopes->end() ? nullptr : found->second->defname();
    if (defname && *defname && std::strcmp(defname, "<null>") != 0) {
      *modules = std::string(defname) + (modules->empty() ? "" : "/") + *modules;
      if (std::strcmp(defname, "dtt_top") == 0 && path.size() < scope.size()) *below_top = scope.substr(path.size() + 1);
    }
    size_t dot = path.rfind('.');
    path = dot == std::string::npos ? "" : path.substr(0, dot);
  }
}

bool bit_of(const uint8_t* data, int bit) { return (data[bit / 8] >> (bit % 8)) & 1; }

}  // namespace

// INSTANCE LIST
int fault_list(VerilatedContext* context, FILE* out) {
  const VerilatedScopeNameMap* scopes = context->scopeNameMap();
  std::map<std::string, std::pair<int, int>> registers;  // copies seen, width
  for (const auto& entry : *scopes) {
    std::string reg;
    int copy = 0;
    const VerilatedVar* var = copy_var(entry.second);
    if (!var || !split_copy(entry.first, &reg, &copy)) continue;
    auto& seen = registers[reg];
    seen.first |= 1 << copy;
    seen.second = static_cast<int>(var->entBits());
  }

  int count = 0;
  for (const auto& entry : registers) {
    if (entry.second.first != 7) {
      std::fprintf(out, "ERROR %s has copies %x, not three\n", entry.first.c_str(), entry.second.first);
      continue;
    }
    std::string modules, below_top;
    enclosing(scopes, entry.first, &modules, &below_top);
    std::fprintf(out, "REG %s %d %s\n", entry.first.c_str(), entry.second.second, modules.c_str());
    count++;
  }

  // PLAIN REGISTERS, one fault_upset each
  for (const auto& entry : *scopes) {
    const VerilatedVar* apart = scope_var(entry.second, kApartVar);
    const VerilatedVar* upset = scope_var(entry.second, kUpsetVar);
    if (!apart && !upset) continue;
    if (!apart || !upset) {
      std::fprintf(out, "ERROR %s has only one of %s and %s\n", entry.first, kApartVar, kUpsetVar);
      continue;
    }
    std::string modules, below_top;
    enclosing(scopes, entry.first, &modules, &below_top);
    std::fprintf(out, "PLAIN %s %d %s %s\n", entry.first, static_cast<int>(upset->entBits()), modules.c_str(),
                 below_top.c_str());
    count++;
  }

  // DISTRIBUTED RAMS, one hook in every ram_lut
  for (const auto& entry : *scopes) {
    const VerilatedVar* apart = scope_var(entry.second, kRamApartVar);
    if (!apart) continue;
    const VerilatedVar* mem = scope_var(entry.second, kRamVar);
    if (!mem || mem->udims() != 1) {
      std::fprintf(out, "ERROR %s has %s but no readable %s\n", entry.first, kRamApartVar, kRamVar);
      continue;
    }
    std::string modules, below_top;
    enclosing(scopes, entry.first, &modules, &below_top);
    std::fprintf(out, "RAM %s %d %d %s %s\n", entry.first, static_cast<int>(mem->entBits()),
                 mem->unpackedRanges()[0].elements(), modules.c_str(), below_top.c_str());
    count++;
  }
  return count;
}

// WATCH
bool FaultWatch::setup(VerilatedContext* context, std::string* error) {
  reg_ = plus_value(context, "fault_reg");
  if (reg_.empty()) return true;
  copies_ = std::atoi(plus_value(context, "fault_copies").c_str());
  bit_ = std::atoi(plus_value(context, "fault_bit").c_str());
  when_ = std::atoll(plus_value(context, "fault_ps").c_str());
  if (copies_ < 1 || copies_ > 6) {
    *error = "+fault_copies must leave at least one copy untouched";
    return false;
  }

  // A plain register is followed through its hook, which compares it with a clean twin.
  auto hook = context->scopeNameMap()->find(reg_.c_str());
  const VerilatedScope* hook_scope = hook == context->scopeNameMap()->end() ? nullptr : hook->second;

  // So is a RAM, whose hook flips the word of the first write after +fault_ps.
  const VerilatedVar* ram_apart = scope_var(hook_scope, kRamApartVar);
  const VerilatedVar* mem = scope_var(hook_scope, kRamVar);
  if (ram_apart && mem) {
    if (copies_ != 1) {
      *error = "a RAM word has one copy, so +fault_copies must be 1";
      return false;
    }
    ram_ = true;
    width_ = static_cast<int>(mem->entBits());
    data_.push_back(static_cast<const uint8_t*>(ram_apart->datap()));
    if (bit_ < 0 || bit_ >= width_) {
      *error = "bit " + std::to_string(bit_) + " outside the " + std::to_string(width_) + " bits of " + reg_;
      return false;
    }
    active_ = true;
    return true;
  }
  const VerilatedVar* apart = scope_var(hook_scope, kApartVar);
  const VerilatedVar* upset = scope_var(hook_scope, kUpsetVar);
  if (apart && upset) {
    if (copies_ != 1) {
      *error = "a plain register has one copy, so +fault_copies must be 1";
      return false;
    }
    plain_ = true;
    width_ = static_cast<int>(upset->entBits());
    data_.push_back(static_cast<const uint8_t*>(apart->datap()));
    if (bit_ < 0 || bit_ >= width_) {
      *error = "bit " + std::to_string(bit_) + " outside the " + std::to_string(width_) + " bits of " + reg_;
      return false;
    }
    active_ = true;
    return true;
  }

  for (int copy = 0; copy < 3; copy++) {
    std::string path = reg_ + ".g_copy[" + std::to_string(copy) + "].u_copy";
    auto found = context->scopeNameMap()->find(path.c_str());
    const VerilatedVar* var = found == context->scopeNameMap()->end() ? nullptr : copy_var(found->second);
    if (!var) {
      *error = "no register copy " + path;
      return false;
    }
    width_ = static_cast<int>(var->entBits());
    data_.push_back(static_cast<const uint8_t*>(var->datap()));
  }
  if (bit_ < 0 || bit_ >= width_) {
    *error = "bit " + std::to_string(bit_) + " outside the " + std::to_string(width_) + " bits of " + reg_;
    return false;
  }
  active_ = true;
  return true;
}

bool FaultWatch::differs() const {
  if (plain_ || ram_) return bit_of(data_[0], 0);
  for (int upset = 0; upset < 3; upset++) {
    if (!((copies_ >> upset) & 1)) continue;
    for (int clean = 0; clean < 3; clean++)
      if (!((copies_ >> clean) & 1) && bit_of(data_[upset], bit_) != bit_of(data_[clean], bit_)) return true;
  }
  return false;
}

bool FaultWatch::agree() const {
  if (plain_ || ram_) return !bit_of(data_[0], 0);
  int bytes = (width_ + 7) / 8;
  int spare = bytes * 8 - width_;
  for (int copy = 1; copy < 3; copy++) {
    if (std::memcmp(data_[0], data_[copy], static_cast<size_t>(bytes - 1)) != 0) return false;
    uint8_t mask = static_cast<uint8_t>(0xFF >> spare);
    if ((data_[0][bytes - 1] & mask) != (data_[copy][bytes - 1] & mask)) return false;
  }
  return true;
}

void FaultWatch::step(int64_t now) {
  if (!active_ || now < when_) return;
  bool split = differs();
  if (split && !split_now_) {
    splits_++;
    if (first_split_ < 0) first_split_ = now;
  }
  split_now_ = split;
  if (first_split_ >= 0 && healed_ < 0 && agree()) healed_ = now;
}

bool FaultWatch::ok(std::string* problem) const {
  if (!active_) return true;

  // A RAM word keeps its flip until it is written again, which may never happen.
  if (ram_) {
    if (first_split_ >= 0) return true;
    *problem = "upset in " + reg_ + " never reached its RAM, no write after +fault_ps";
    return false;
  }
  if (first_split_ < 0) {
    *problem = "upset in " + reg_ + (plain_ ? " never reached its register" : " never reached its copy");
  } else if (healed_ < 0) {
    *problem = plain_ ? reg_ + " still differs from its clean twin at the end" : "copies of " + reg_ + " still differ at the end";
  } else if (splits_ > 1) {
    *problem = (plain_ ? reg_ + " left its clean twin " : "copies of " + reg_ + " parted ") + std::to_string(splits_) + " times";
  } else {
    return true;
  }
  return false;
}

std::string FaultWatch::summary() const {
  char text[400];
  if (ram_) {
    std::string end = first_split_ < 0 ? "no write after the upset time"
                      : healed_ < 0    ? "still apart at the end"
                                       : "written again at " + std::to_string(healed_) + " ps";
    std::snprintf(text, sizeof text, "UPSET %s bit %d at %lld ps: apart at %lld ps, %s", reg_.c_str(), bit_,
                  static_cast<long long>(when_), static_cast<long long>(first_split_), end.c_str());
    return text;
  }
  std::snprintf(text, sizeof text, "UPSET %s copies %d bit %d at %lld ps: apart at %lld ps, equal again at %lld ps",
                reg_.c_str(), copies_, bit_, static_cast<long long>(when_), static_cast<long long>(first_split_),
                static_cast<long long>(healed_));
  return text;
}
