// Random and deterministic pattern generation, compaction and final grading
#pragma once
#include "fault_sim.h"
#include "faults.h"
#include "frame.h"

#include <cstdint>
#include <string>
#include <vector>

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed) {}
    uint64_t next()
    {
        uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }
};

struct PhaseFigures {
    std::string name;
    double seconds = 0;
    int patterns = 0, detected = 0;
};

class Generator {
public:
    Generator(const Circuit &circuit, const Frame &clock_frame, const Frame &reset_frame, FaultList &faults,
              std::vector<uint8_t> &possible, uint64_t seed, int threads);

    void random_phase();
    void deterministic_phase(const std::string &command, const std::string &directory);
    void compact();
    // Forward simulation of the final set: classes, subclasses and first patterns
    void grade();
    // Fault simulation of a given pattern set only
    void grade_given(const std::vector<Pattern> &given);

    std::vector<Pattern> patterns;   // capture patterns, numbered from 1 after the flush
    std::vector<PhaseFigures> phases;
    int cube_failures = 0;

private:
    const Circuit &circuit_;
    const Frame &clock_frame_, &reset_frame_;
    bool sat_run_ = false;
    FaultList &faults_;
    std::vector<uint8_t> &possible_;
    std::vector<uint8_t> captured_;        // detected by some capture pattern
    std::vector<uint8_t> capture_possible_;
    Random random_;
    int threads_;
    std::vector<int> sat_excluded_;        // faults on the clock cone, not sent to the deterministic step

    std::vector<int> open_faults() const;
    Pattern random_pattern(bool reset);
    // Simulates a block of one capture type on the listed faults and returns
    // each fault's first detecting slot, or -1
    std::vector<int> first_detections(const std::vector<const Pattern *> &block, const std::vector<int> &list,
                                      std::vector<uint64_t> *detect_masks = nullptr,
                                      std::vector<uint64_t> *possible_masks = nullptr);
    int keep_block(const std::vector<Pattern> &block, const std::vector<int> &list);
};
