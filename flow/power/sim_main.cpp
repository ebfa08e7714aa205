#include <cstring>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// set from the bench's window module through DPI
static bool dumping = false;

extern "C" void spx_power_trace(int on) { dumping = on != 0; }

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get(), "");

  std::string vcd_name = "activity.vcd";
  const char* match = context->commandArgsPlusMatch("power_vcd=");
  if (match && *match) vcd_name = match + std::strlen("+power_vcd=");

  VerilatedVcdC vcd;
  bench->trace(&vcd, 99);
  bool opened = false;
  bool dumped = false;

  // A closing window is dumped once more at its last time, and an opening one from its
  // first, so the file holds the state at every window edge. Nothing is written between
  // windows, and the first dump after a gap carries the changes made during it.
  while (!context->gotFinish()) {
    bench->eval();
    if (dumping && !opened) {
      vcd.open(vcd_name.c_str());
      opened = true;
    }
    if (dumping || dumped) vcd.dump(context->time());
    dumped = dumping;
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  bench->final();
  if (opened) vcd.close();
  return 0;
}
