// Activity recorder for the testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Viqit_tb.h"

static uint64_t plusarg_number(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.rfind(prefix, 0) != 0) {
        std::fprintf(stderr, "[power] missing %s=VALUE\n", prefix.c_str());
        std::exit(2);
    }
    return std::strtoull(match.c_str() + prefix.size(), nullptr, 10);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Viqit_tb>(context.get(), "iqit_tb");

    // Window in simulation ticks (ps), from the testbench's own figures
    const uint64_t start = plusarg_number(context.get(), "window_start_ps");
    const uint64_t end = plusarg_number(context.get(), "window_end_ps");
    const std::string match = context->commandArgsPlusMatch("saif");
    if (match.rfind("+saif=", 0) != 0) {
        std::fprintf(stderr, "[power] missing +saif=FILE\n");
        return 2;
    }
    const std::string saif_file = match.substr(6);

    VerilatedSaifC saif;
    bool recording = false;
    bool recorded = false;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();

        // Open the record at the window's start and close it at its end.
        if (!recording && !recorded && now >= start) {
            bench->trace(&saif, 99);
            saif.open(saif_file.c_str());
            recording = true;
            std::printf("[power] recording from %llu ps\n", static_cast<unsigned long long>(now));
        }
        if (recording) saif.dump(now);
        if (recording && now >= end) {
            saif.close();
            recording = false;
            recorded = true;
            std::printf("[power] recorded to %llu ps\n", static_cast<unsigned long long>(now));
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (recording) saif.close();
    bench->final();
    if (!recorded) {
        std::printf("[power] the run ended before the window closed\n");
        return 1;
    }
    return 0;
}
