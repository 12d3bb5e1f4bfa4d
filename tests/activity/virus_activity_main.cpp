// Power-virus activity harness

#include "Vwaitara_rme_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include "verilated_sym_props.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

namespace {

// Copy the value, because the context reuses one buffer for every match
std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    if (match.compare(0, name.size() + 1, "+" + name) != 0) return "";
    return match.substr(name.size() + 1);
}

const int64_t* bench_variable(const VerilatedScope* scope, const char* name) {
    const VerilatedVar* variable = scope ? scope->varFind(name) : nullptr;
    if (!variable) {
        std::printf("virus-activity: ERROR the bench has no public variable %s\n", name);
        return nullptr;
    }
    return static_cast<const int64_t*>(variable->datap());
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string start_path = plusarg(context.get(), "activity_start=");
    const std::string window_path = plusarg(context.get(), "activity_window=");
    if (start_path.empty() || window_path.empty() || start_path == window_path) {
        std::printf("virus-activity: ERROR +activity_start= and +activity_window= must name two files\n");
        return 2;
    }

    auto bench = std::make_unique<Vwaitara_rme_tb>(context.get(), "TOP");
    const VerilatedScope* scope = context->scopeFind("TOP.waitara_rme_tb");
    const int64_t* cycle = bench_variable(scope, "cycle");
    const int64_t* window_start = bench_variable(scope, "match_window_start");
    const int64_t* window_end = bench_variable(scope, "match_window_end");
    if (!cycle || !window_start || !window_end) return 2;
    const double ns_per_unit = std::pow(10.0, context->timeprecision() + 9);

    // Both traces see every net, but only the window trace stays open
    VerilatedSaifC start_trace;
    VerilatedSaifC window_trace;
    bench->trace(&start_trace, 99);
    bench->trace(&window_trace, 99);

    enum class Window { before, open, closed };
    Window state = Window::before;
    uint64_t open_time = 0;
    uint64_t close_time = 0;
    int64_t first_cycle = 0;
    int64_t last_cycle = 0;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();

        // Open at the core_clk edge that starts the bench's measured window. With zero delay that edge's changes
        // land in the start values and the closing edge's in the window, which thus holds one edge a cycle.
        if (state == Window::before && *window_start >= 0 && *cycle >= *window_start) {
            if (*cycle != *window_start) {
                std::printf("virus-activity: ERROR the window starts at cycle %lld but was seen at cycle %lld\n",
                            static_cast<long long>(*window_start), static_cast<long long>(*cycle));
                return 1;
            }

            // Keep every net's value at the first edge, since a SAIF trace counts a start at 1 as one toggle
            start_trace.open(start_path.c_str());
            start_trace.dump(uint64_t{0});
            start_trace.close();

            window_trace.open(window_path.c_str());
            window_trace.dump(uint64_t{0});
            open_time = now;
            first_cycle = *cycle;
            state = Window::open;
            std::printf("virus-activity: window opened at cycle %lld, %.3f ns\n", static_cast<long long>(first_cycle),
                        open_time * ns_per_unit);
            std::fflush(stdout);
        } else if (state == Window::open) {
            // Count trace time from the window's start, so that DURATION is the window's length
            window_trace.dump(now - open_time);
            if (*cycle >= *window_end) {
                window_trace.close();
                close_time = now;
                last_cycle = *cycle;
                state = Window::closed;
                std::printf("virus-activity: window closed at cycle %lld, %.3f ns\n",
                            static_cast<long long>(last_cycle), close_time * ns_per_unit);
                std::fflush(stdout);
            }
        }

        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (state != Window::closed) {
        std::printf("virus-activity: ERROR the bench ended %s its measured window\n",
                    state == Window::before ? "before" : "inside");
        return 1;
    }
    std::printf("virus-activity: WINDOW cycles %lld %lld ns %.3f %.3f\n", static_cast<long long>(first_cycle),
                static_cast<long long>(last_cycle), open_time * ns_per_unit, close_time * ns_per_unit);
    return 0;
}
