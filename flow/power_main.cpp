// ---------------------------------------------------------------------------
// power_main.cpp
// Simulation main that writes one SAIF file a window
// ---------------------------------------------------------------------------
#include <cstdio>
#include <cstdint>
#include <cstring>
#include <memory>
#include <string>

#include "Vpower_window.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto top = std::make_unique<Vpower_window>(context.get());

  // Settings
  std::string prefix = "window";
  const char* prefix_arg = context->commandArgsPlusMatch("saif_prefix=");
  if (prefix_arg[0]) {
    prefix = prefix_arg + std::strlen("+saif_prefix=");
  }
  std::string scope = "power_window.tb.dut";
  const char* scope_arg = context->commandArgsPlusMatch("saif_scope=");
  if (scope_arg[0]) {
    scope = scope_arg + std::strlen("+saif_scope=");
  }

  // Time steps
  // The SAIF writer counts durations from time zero, so each window is
  // dumped with times from its own start.
  std::unique_ptr<VerilatedSaifC> saif;
  uint64_t window_start = 0;
  int closed = 0;
  while (!context->gotFinish()) {
    top->eval();
    if (top->window_open && !saif) {
      saif = std::make_unique<VerilatedSaifC>();
      saif->dumpvars(0, scope);
      top->trace(saif.get(), 99);
      saif->open((prefix + "_" + std::to_string(top->window_index) + ".saif").c_str());
      window_start = context->time();
    }
    if (saif) {
      saif->dump(context->time() - window_start);
    }
    if (!top->window_open && saif) {
      saif->close();
      saif.reset();
      closed++;
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }
  top->final();

  // A window still open has run past the end of the run.
  if (saif) {
    std::printf("POWER FAIL: window %d runs past the end of the run\n", top->window_index);
    saif->close();
    return 1;
  }
  std::printf("POWER windows written %d\n", closed);
  return 0;
}
