// Bench harness that writes a SAIF file

#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpower.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower> top{new Vpower{context.get(), "lzc_tb"}};

    // Open the file that +saif= names.
    const std::string path = context->commandArgsPlusMatch("saif=");
    if (path.size() <= 6) {
        VL_PRINTF("power_saif: no +saif=FILE given\n");
        return 1;
    }
    VerilatedSaifC saif;
    top->trace(&saif, 99);
    saif.open(path.substr(6).c_str());

    // Dump once a time step has settled, so that no glitch counts.
    while (!context->gotFinish()) {
        top->eval();
        saif.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    saif.close();
    return 0;
}
