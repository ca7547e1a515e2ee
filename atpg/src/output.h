// Pattern file, fault list and report
#pragma once
#include "circuit.h"
#include "faults.h"
#include "fault_sim.h"
#include "frame.h"
#include "generate.h"
#include "sequence.h"

#include <string>
#include <vector>

void write_patterns(const std::string &path, const Circuit &circuit, const TestProtocol &test, const Frame &clock_frame,
                    const Frame &reset_frame, const std::vector<Pattern> &patterns);
std::vector<Pattern> read_patterns(const std::string &path, const Circuit &circuit, const TestProtocol &test,
                                   const Frame &clock_frame);
void write_faults(const std::string &path, const Circuit &circuit, const FaultList &faults);

struct RunFigures {
    unsigned long long seed = 0;
    int threads = 0;
    int cube_failures = 0;
    std::vector<PhaseFigures> phases;
};
void write_report(const std::string &path, const FaultList &faults, const TestProtocol &test,
                  const std::vector<Pattern> &patterns, const RunFigures &run);
