// Combinational capture frame
#pragma once
#include "chains.h"
#include "circuit.h"
#include "sequence.h"

#include <string>
#include <vector>

enum class FrameSource { Gate, Input, XSource, Const };

struct Frame {
    bool reset_capture = false;
    std::vector<Op> op;
    std::vector<int> fanin_start, fanins, fanout_start, fanouts;
    std::vector<int> level;
    int max_level = 0;
    std::vector<FrameSource> source;
    std::vector<std::string> name;     // sources
    std::vector<std::string> origin;   // constants: tie, hold or mode

    // Pattern inputs: free ports, then scan flops by chain and position
    std::vector<int> inputs;
    std::vector<int> input_port;             // port index, or -1
    std::vector<int> input_chain, input_position;

    // Observe points: observed ports first, then every scan flop's captured value
    std::vector<int> observes;
    std::vector<std::string> observe_name;
    std::vector<int> observe_chain, observe_position;
    std::vector<int> observe_slot;     // per node: index in observes, or -1

    // Fault sites: the frame node of a circuit node before the pulse, and its
    // copies during the clock pulse (one) or after each evaluation of the
    // clears in a reset capture
    std::vector<int> site;
    std::vector<int> copy_start, copies;

    int node_count() const { return static_cast<int>(op.size()); }
    int fanin_count(int node) const { return fanin_start[node + 1] - fanin_start[node]; }
    const int *fanin_begin(int node) const { return &fanins[fanin_start[node]]; }
    int copy_count(int node) const { return copy_start[node + 1] - copy_start[node]; }
    const int *copy_begin(int node) const { return &copies[copy_start[node]]; }
    int fanout_count(int node) const { return fanout_start[node + 1] - fanout_start[node]; }
    const int *fanout_begin(int node) const { return &fanouts[fanout_start[node]]; }
};

// post_setup: every node of the good machine once shift is entered
Frame build_frame(const Circuit &circuit, const TestProtocol &test, const std::vector<Value> &post_setup,
                  bool reset_capture);
void write_frame(const Frame &frame, const std::string &path);
