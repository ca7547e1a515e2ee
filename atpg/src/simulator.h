// Event-driven sequential simulation of 64 machines
#pragma once
#include "circuit.h"
#include "value.h"

#include <vector>

struct Injection {
    int node = -1;
    uint64_t stuck0 = 0, stuck1 = 0;   // slots with the node stuck at 0 or 1
};

class Simulator {
public:
    explicit Simulator(const Circuit &circuit);

    // Every node and state at X, with the given faults in place
    void reset(const std::vector<Injection> &faults);
    void set_input(int node, const Value &value);
    void set_state(int seq, const Value &value);
    // Gates, then flops, latches and clock gates, until nothing changes
    void settle();
    // Only nodes in the mask are evaluated from now on, and nullptr evaluates
    // all. Nodes outside it keep stale values, so the mask must be closed under fanin.
    void set_active(const uint8_t *mask) { active_ = mask; }

    const Value &value(int node) const { return values_[node]; }
    const std::vector<Value> &values() const { return values_; }
    Value state(int seq) const { return values_[circuit_.sequentials[seq].state]; }

private:
    const Circuit &circuit_;
    std::vector<Value> values_;
    std::vector<uint64_t> stuck0_, stuck1_;
    std::vector<int> forced_;
    std::vector<uint8_t> scheduled_;
    std::vector<std::vector<int>> buckets_;
    std::vector<Value> last_clock_, last_next_;
    std::vector<int> user_start_, users_;   // sequential elements reading each node
    std::vector<uint8_t> touched_flag_;
    std::vector<int> touched_;
    const uint8_t *active_ = nullptr;

    void schedule_fanouts(int node);
    void touch_users(int node);
    void propagate();
    bool update_sequentials();
};
