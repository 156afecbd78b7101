#include "verilated.h"
#include "Vnlss_tb.h"
#if VM_TRACE
#include "verilated_saif_c.h"
#endif

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

static const char* plusarg(VerilatedContext* context, const char* name) {
  std::string head = std::string(name) + "=";
  const char* match = context->commandArgsPlusMatch(head.c_str());
  if (!match || !*match)
    return nullptr;
  return match + head.size() + 1;
}

static uint64_t ticks(VerilatedContext* context, double nanoseconds) {
  return static_cast<uint64_t>(std::llround(nanoseconds * std::pow(10.0, -9 - context->timeprecision())));
}

int main(int argc, char** argv) {
  VerilatedContext* context = new VerilatedContext;
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  Vnlss_tb* bench = new Vnlss_tb{context};

  // without a window the bench runs untraced, to find its window
  const char* from_text = plusarg(context, "power_from_ns");
  const char* to_text = plusarg(context, "power_to_ns");
  const char* prefix = plusarg(context, "power_saif");
  bool traced = from_text && to_text && prefix;
  uint64_t from = traced ? ticks(context, std::atof(from_text)) : 0;
  uint64_t to = traced ? ticks(context, std::atof(to_text)) : 0;
#if VM_TRACE
  VerilatedSaifC* saif = new VerilatedSaifC;
  if (traced)
    bench->trace(saif, 99);
#else
  if (traced) {
    std::printf("power window asked of a bench built without a trace\n");
    return 1;
  }
#endif

  // The trace counts from time zero with every bit low, so a file written at the window
  // start gives the counts to take off those of the window's file.
  enum { before, inside, after } phase = before;
  uint64_t opened = 0;
  uint64_t closed = 0;
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
#if VM_TRACE
    if (traced && phase == before && now >= from) {
      saif->open(std::string(prefix) + ".start.saif");
      saif->dump(now);
      saif->close();
      saif->open(std::string(prefix) + ".window.saif");
      saif->dump(now);
      opened = now;
      phase = inside;
    } else if (phase == inside) {
      saif->dump(now);
      if (now >= to) {
        saif->close();
        closed = now;
        phase = after;
      }
    }
#endif
    if (!bench->eventsPending())
      break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  if (traced && phase != after) {
    std::printf("power window %s to %s ns not reached by the end of the run\n", from_text, to_text);
    return 1;
  }
  if (traced)
    std::printf("power window traced from %llu to %llu, time unit 1e%d s\n", static_cast<unsigned long long>(opened),
                static_cast<unsigned long long>(closed), context->timeprecision());
  delete bench;
  delete context;
  return 0;
}
