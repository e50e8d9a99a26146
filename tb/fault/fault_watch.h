#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

class VerilatedContext;
class VerilatedScope;

// Prints one line for every triplicated register of the model: the path of the
// scope that holds its copies, its width and the modules from the top down to it.
// Plain registers with an upset hook follow, each with the path of its hook, the
// width, the modules and the path below dtt_top, and then every ram_lut with its
// path, width, depth, modules and path below dtt_top.
int fault_list(VerilatedContext* context, FILE* out);

// Follows the copies of the register named by +fault_reg after every evaluation.
class FaultWatch {
 public:
  bool setup(VerilatedContext* context, std::string* error);
  bool active() const { return active_; }
  void step(int64_t now);
  bool ok(std::string* problem) const;
  std::string summary() const;

 private:
  bool differs() const;
  bool agree() const;

  bool active_ = false;
  bool plain_ = false;          // one register with a fault_upset hook instead of three copies
  bool ram_ = false;            // one word of a ram_lut
  std::string reg_;
  int copies_ = 0;
  int bit_ = 0;
  int64_t when_ = 0;
  int width_ = 0;
  std::vector<const uint8_t*> data_;
  int64_t first_split_ = -1;    // first instant with an upset copy apart from the others
  int64_t healed_ = -1;         // first instant after that with all copies equal
  int splits_ = 0;
  bool split_now_ = false;
};
