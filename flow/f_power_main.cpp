// ============================================================================
// f_power_main.cpp - bench run with SAIF over the workload window
// ============================================================================

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vdarbuka_power_bench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    std::string saif_file = "activity.saif";
    const char *match = context->commandArgsPlusMatch("saif=");
    if (match && *match) saif_file = std::string(match).substr(std::strlen("+saif="));

    auto top = std::make_unique<Vdarbuka_power_bench>(context.get(), "darbuka_power_bench");
    VerilatedSaifC saif;
    top->trace(&saif, 99);

    // Run
    bool opened = false;
    bool closed = false;
    uint64_t open_time = 0;
    uint64_t close_time = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (!opened && top->window) {
            saif.open(saif_file.c_str());
            opened = true;
            open_time = context->time();
        }
        // Times in the file count from the window's start, or the file
        // gives the time before it to each signal's first value.
        if (opened && !closed) {
            saif.dump(context->time() - open_time);
            if (!top->window) {
                saif.close();
                closed = true;
                close_time = context->time();
                std::printf("POWER window %llu cycles, %llu to %llu ps, %u beats at its end\n",
                            (unsigned long long)top->window_cycles, (unsigned long long)open_time,
                            (unsigned long long)close_time, top->beats);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // A window cut short by the end of the run has no whole periods, unless
    // it is the whole run.
    if (opened && !closed && top->whole_run) {
        saif.close();
        closed = true;
        std::printf("POWER window %llu cycles, the whole run to %llu ps, %u beats\n",
                    (unsigned long long)top->window_cycles, (unsigned long long)context->time(), top->beats);
    }
    if (!closed) {
        std::printf("POWER FAIL window %s, %u beats\n", opened ? "never closed" : "never opened", top->beats);
        if (opened) saif.close();
        return 1;
    }
    return 0;
}
