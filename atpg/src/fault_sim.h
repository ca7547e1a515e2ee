// Parallel-pattern single-fault propagation on a capture frame
#pragma once
#include "faults.h"
#include "frame.h"
#include "value.h"

#include <vector>

struct Pattern {
    bool reset = false;
    std::vector<uint8_t> inputs;   // by frame input, 0 or 1
};

// Good machine of up to 64 patterns of one capture type
void simulate_good(const Frame &frame, const std::vector<const Pattern *> &patterns, std::vector<Value> &values);

struct FaultOutcome {
    uint64_t detected = 0, possible = 0;
};

class FaultSimulator {
public:
    explicit FaultSimulator(const Frame &frame);
    // sites: the fault's frame nodes, which all take the stuck value
    FaultOutcome run(const std::vector<Value> &good, const std::vector<int> &sites, int value, uint64_t valid);

private:
    const Frame &frame_;
    std::vector<Value> faulty_;
    std::vector<unsigned> stamp_, scheduled_;
    unsigned current_ = 0;
    std::vector<std::vector<int>> buckets_;
};

// Simulates the listed faults on one block and returns their outcomes in list order
std::vector<FaultOutcome> simulate_faults(const Frame &frame, const std::vector<Value> &good, const FaultList &faults,
                                          const std::vector<int> &list, uint64_t valid, int threads);
