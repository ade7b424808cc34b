// ===========================================================================
// power_trace.cpp   Testbench harness writing activity up to a time
// ===========================================================================

#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(const char* name) {
    const char* match = Verilated::commandArgsPlusMatch(name);
    const std::string text = match;
    const std::string prefix = std::string{"+"} + name;
    return text.rfind(prefix, 0) == 0 ? text.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    const std::string saif_file = plusarg("saif_file=");
    const std::string stop_text = plusarg("saif_stop_ns=");

    // Time in simulator steps, 1 ps under the bench's timescale
    double steps_per_ns = 1.0;
    for (int precision = context->timeprecision(); precision < -9; ++precision)
        steps_per_ns *= 10.0;
    const uint64_t stop = stop_text.empty() ? 0 : uint64_t(std::atof(stop_text.c_str()) * steps_per_ns);

    // Without +saif_file the bench runs untraced, for its FIGURE lines
    VerilatedSaifC saif;
    const bool tracing = !saif_file.empty();
    if (tracing) {
        bench->trace(&saif, 99);
        saif.open(saif_file.c_str());
    }

    // The last dump lands exactly on the stop time, so that two runs of
    // the same test differ by the window between their stop times.
    while (!context->gotFinish()) {
        bench->eval();
        if (tracing)
            saif.dump(context->time());
        if (!bench->eventsPending())
            break;
        const uint64_t next = bench->nextTimeSlot();
        if (stop && next > stop) {
            context->time(stop);
            if (tracing)
                saif.dump(stop);
            break;
        }
        context->time(next);
    }

    if (tracing) {
        saif.close();
        VL_PRINTF("power_trace: activity to %llu steps in %s\n",
                  static_cast<unsigned long long>(context->time()), saif_file.c_str());
    }
    if (context->gotFinish())
        bench->final();
    return 0;
}
