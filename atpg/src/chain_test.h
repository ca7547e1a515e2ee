// Fault simulation of the setup sequence and the chain flush
#pragma once
#include "cones.h"
#include "faults.h"
#include "sequence.h"

struct ChainTestFigures {
    int setup = 0, flush_di = 0, flush_ds = 0, possible = 0, simulated_setup = 0, simulated_flush = 0;
};

// Faults still unclassed are simulated. Detected ones get DS setup, DI flush or
// DS flush. possible[fault] is set where a strobe saw X against a known value.
ChainTestFigures run_chain_test(const Circuit &circuit, const TestProtocol &test, const ShiftCones &cones,
                                FaultList &faults, const StrobeLog &good_setup, const StrobeLog &good_flush,
                                const FlushTrace &trace, const std::vector<Value> &post_setup, int threads,
                                std::vector<uint8_t> &possible);
