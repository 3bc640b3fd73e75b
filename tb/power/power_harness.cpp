// Activity simulation of the workload run for one window (+power_window=NAME). The
// SAIF file counts only the time spent in that window, on a clock of its own, so a
// window that recurs (idle, reset) is summed over all of its occurrences. One run a
// window, because a model traced into several files at once loses the tracer's
// change detection and runs about ten times slower.
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpca_tb.h"

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

namespace {

const char* const window_names[] = {"idle", "accumulation", "decomposition", "output", "reset"};
const int windows = 5;
int pending_window = 4;

std::string plusarg(VerilatedContext& context, const std::string& name, const std::string& fallback) {
    const std::string prefix = "+" + name + "=";
    const std::string match = context.commandArgsPlusMatch(prefix.c_str() + 1);
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : fallback;
}

}  // namespace

extern "C" void power_window_change(int window) {
    if (window >= 0 && window < windows) pending_window = window;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vpca_tb>(context.get());

    const std::string folder = plusarg(*context, "power_saif_dir", ".");
    const std::string traced_name = plusarg(*context, "power_window", "accumulation");
    int traced = -1;
    for (int index = 0; index < windows; index++) {
        if (traced_name == window_names[index]) traced = index;
    }
    if (traced < 0) {
        fprintf(stderr, "POWER FAIL unknown window %s\n", traced_name.c_str());
        return 1;
    }

    VerilatedSaifC saif;
    top->trace(&saif, 99);
    saif.open((folder + "/" + traced_name + ".saif").c_str());

    uint64_t window_time[windows] = {0, 0, 0, 0, 0};
    int window = pending_window;
    uint64_t last = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        window_time[window] += now - last;
        last = now;
        if (window == traced) saif.dump(window_time[traced]);
        window = pending_window;
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    saif.close();

    FILE* times = fopen((folder + "/" + traced_name + ".windows").c_str(), "w");
    for (int index = 0; index < windows; index++) {
        fprintf(times, "TIME %s %llu\n", window_names[index],
                static_cast<unsigned long long>(window_time[index]));
    }
    fprintf(times, "FINISHED %d\n", context->gotFinish() ? 1 : 0);
    fclose(times);
    return 0;
}
