#include <memory>

#include "Vrop_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Set from the bench's side by workload_window
static int trace_wanted = 0;

extern "C" void workload_trace(int on) {
    trace_wanted = on;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vrop_tb> model{new Vrop_tb{context.get(), ""}};

    const char* plusarg = context->commandArgsPlusMatch("vcd=");
    const std::string path = plusarg[0] ? std::string{plusarg}.substr(5) : std::string{};
    // Only the design is traced. The bench's own signals carry the top's port names, and the IR
    // check would otherwise take the bench for the top when it looks for the scope.
    VerilatedVcdC trace;
    trace.dumpvars(99, "rop_tb.dut");
    model->trace(&trace, 99);
    bool tracing = false;
    int windows = 0;

    // MAIN LOOP
    // The trace opens at the window's first time slot and closes after dumping its last, so the
    // file holds the window only.
    while (!context->gotFinish()) {
        model->eval();
        if (trace_wanted && !tracing && windows == 0 && !path.empty()) {
            trace.open(path.c_str());
            tracing = true;
            windows++;
        }
        if (tracing) {
            trace.dump(context->time());
            if (!trace_wanted) {
                trace.close();
                tracing = false;
            }
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();
    if (tracing) {
        trace.close();
    }
    return 0;
}
