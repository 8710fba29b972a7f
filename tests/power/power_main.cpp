// Netlist simulation of the bench with one VCD per activity window
#include <verilated.h>
#include <verilated_vcd_c.h>

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vpower_bench.h"

struct Window {
  std::string file;
  uint64_t start;
  uint64_t end;
};

// +window=FILE:START_NS:END_NS, in time order
static std::vector<Window> parse_windows(int argc, char** argv, double units_per_ns) {
  std::vector<Window> windows;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+window=", 0) != 0) continue;
    std::string spec = arg.substr(8);
    size_t second = spec.rfind(':');
    size_t first = second == std::string::npos ? std::string::npos : spec.rfind(':', second - 1);
    if (first == std::string::npos) {
      fprintf(stderr, "bad window %s\n", arg.c_str());
      exit(2);
    }
    Window window;
    window.file = spec.substr(0, first);
    window.start = static_cast<uint64_t>(atof(spec.substr(first + 1, second - first - 1).c_str()) * units_per_ns + 0.5);
    window.end = static_cast<uint64_t>(atof(spec.substr(second + 1).c_str()) * units_per_ns + 0.5);
    if (window.end <= window.start || (!windows.empty() && window.start < windows.back().end)) {
      fprintf(stderr, "window %s is empty or out of order\n", arg.c_str());
      exit(2);
    }
    windows.push_back(window);
  }
  return windows;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vpower_bench>(context.get());

  // time precision is 1 ps
  std::vector<Window> windows = parse_windows(argc, argv, 1000.0);
  if (windows.empty()) {
    fprintf(stderr, "no +window given\n");
    return 2;
  }

  VerilatedVcdC vcd;
  bench->trace(&vcd, 99);
  vcd.dumpvars(0, "firenze_msu_tb.dut");

  // Time is stepped onto each window edge, so every file spans its window exactly.
  size_t current = 0;
  bool dumping = false;
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();

    if (!dumping && current < windows.size() && now == windows[current].start) {
      vcd.open(windows[current].file.c_str());
      dumping = true;
    }
    if (dumping)
      vcd.dump(now);
    if (dumping && now == windows[current].end) {
      vcd.close();
      dumping = false;
      current++;
    }

    if (!bench->eventsPending())
      break;
    uint64_t next = bench->nextTimeSlot();
    if (current < windows.size()) {
      uint64_t edge = dumping ? windows[current].end : windows[current].start;
      if (edge > now && edge < next)
        next = edge;
    }
    context->time(next);
  }
  bench->final();

  if (current != windows.size()) {
    fprintf(stderr, "the run ended at %llu ps, before window %zu closed\n",
            static_cast<unsigned long long>(context->time()), current + 1);
    return 3;
  }
  return 0;
}
