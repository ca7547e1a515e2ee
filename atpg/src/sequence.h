// Setup sequence and chain flush on the sequential simulator
#pragma once
#include "chains.h"
#include "circuit.h"
#include "protocol.h"
#include "simulator.h"

#include <string>
#include <vector>

struct PortValue {
    uint64_t one = 0, zero = 0, z = 0;
};

PortValue port_value(const Simulator &sim, const Port &port);

// Strobes of the good machine are recorded as 0, 1, Z or X. A faulty run
// compares its strobes with them in the same order.
struct StrobeLog {
    bool record = true;
    std::vector<char> values;
    size_t next = 0;
    uint64_t detected = 0, possible = 0;
    void strobe(const PortValue &value);
    void skip() { next++; }
};

// States of the scan flops in the good machine's flush, after each rising clock
struct FlushTrace {
    std::vector<std::vector<Value>> states;   // by cycle - 1, by sequential index of Chain::flops order
};

class TestProtocol {
public:
    TestProtocol(const Circuit &circuit, const Protocol &protocol, const std::vector<Chain> &chains);

    void run_setup(Simulator &sim, StrobeLog &log) const;
    // Held ports to their hold values, scan enable to shift, clock low
    void enter_shift(Simulator &sim) const;
    // Chains outside the mask are not simulated, so their strobes are skipped.
    // A good run can record a trace, and a faulty run can drive the listed scan
    // flops (indices into the trace) from it instead of simulating their chains.
    void run_flush(Simulator &sim, StrobeLog &log, uint32_t chain_mask = ~0u, FlushTrace *record = nullptr,
                   const FlushTrace *replay = nullptr, const std::vector<int> *driven = nullptr) const;
    std::vector<int> trace_flops;   // sequential index of each trace entry

    // Checks the good machine's strobes against the protocol's expected values
    void check_setup(const StrobeLog &log) const;
    void check_flush(const StrobeLog &log) const;

    int flush_cycles() const { return flush_cycles_; }
    int longest() const { return longest_; }
    int flush_bit(int cycle) const;   // bit shifted in at cycle 1..flush_cycles

    const Circuit &circuit;
    const std::vector<Chain> &chains;
    int clock_node = -1;
    int scan_enable_node = -1, scan_enable_value = 1;
    int reset_node = -1, reset_value = 0;
    std::vector<std::pair<int, int>> holds;   // input node, value
    std::vector<int> free_nodes;              // free ports that are not scan inputs
    std::vector<int> free_ports;              // every free port, as port indices
    std::vector<int> observe_ports;
    std::vector<int> input_nodes;             // every input port

private:
    struct Step {
        std::vector<std::pair<int, int>> inputs;
        int pulse = -1;
        std::vector<std::pair<int, char>> expects;   // port index, value
        int line = 0;
    };
    std::vector<Step> steps_;
    int longest_ = 0;
    int flush_cycles_ = 0;
    std::string protocol_path_;

    int input_port_node(const std::string &name, const char *what) const;
};
