#include "simulator.h"
#include "eval.h"
#include "log.h"

Simulator::Simulator(const Circuit &circuit) : circuit_(circuit)
{
    int count = circuit.node_count();
    values_.assign(count, value_x());
    stuck0_.assign(count, 0);
    stuck1_.assign(count, 0);
    scheduled_.assign(count, 0);
    buckets_.resize(circuit.max_level + 1);
    int seq_count = static_cast<int>(circuit.sequentials.size());
    last_clock_.assign(seq_count, value_x());
    last_next_.assign(seq_count, value_x());
    touched_flag_.assign(seq_count, 0);

    std::vector<std::vector<int>> readers(count);
    for (int s = 0; s < seq_count; s++) {
        const Sequential &seq = circuit.sequentials[s];
        for (int node : {seq.clock, seq.next, seq.enable, seq.data, seq.clear, seq.preset})
            if (node >= 0)
                readers[node].push_back(s);
    }
    user_start_.assign(count + 1, 0);
    for (int node = 0; node < count; node++)
        user_start_[node + 1] = user_start_[node] + static_cast<int>(readers[node].size());
    for (int node = 0; node < count; node++)
        users_.insert(users_.end(), readers[node].begin(), readers[node].end());
}

void Simulator::schedule_fanouts(int node)
{
    const int *out = circuit_.fanout_begin(node);
    for (int i = 0, n = circuit_.fanout_count(node); i < n; i++) {
        int next = out[i];
        if (active_ && !active_[next])
            continue;
        if (!scheduled_[next]) {
            scheduled_[next] = 1;
            buckets_[circuit_.level[next]].push_back(next);
        }
    }
}

void Simulator::touch_users(int node)
{
    for (int i = user_start_[node]; i < user_start_[node + 1]; i++) {
        int seq = users_[i];
        if (!touched_flag_[seq]) {
            touched_flag_[seq] = 1;
            touched_.push_back(seq);
        }
    }
}

void Simulator::reset(const std::vector<Injection> &faults)
{
    for (int node : forced_) {
        stuck0_[node] = 0;
        stuck1_[node] = 0;
    }
    forced_.clear();
    for (const auto &fault : faults) {
        if (is_source(circuit_.op[fault.node]))
            fail("fault on source node %d", fault.node);
        if (!stuck0_[fault.node] && !stuck1_[fault.node])
            forced_.push_back(fault.node);
        stuck0_[fault.node] |= fault.stuck0;
        stuck1_[fault.node] |= fault.stuck1;
    }
    const Value *values = values_.data();
    for (int node : circuit_.order) {
        Op op = circuit_.op[node];
        Value v = op == OpInput || op == OpState || op == OpUnknown
                      ? value_x()
                      : eval_node(op, circuit_.fanin_begin(node), circuit_.fanin_count(node), values);
        uint64_t s0 = stuck0_[node], s1 = stuck1_[node];
        v.one = (v.one & ~s0) | s1;
        v.zero = (v.zero & ~s1) | s0;
        values_[node] = v;
    }
    for (auto &bucket : buckets_)
        bucket.clear();
    std::fill(scheduled_.begin(), scheduled_.end(), 0);
    std::fill(last_clock_.begin(), last_clock_.end(), value_x());
    std::fill(last_next_.begin(), last_next_.end(), value_x());
    touched_.clear();
    int seq_count = static_cast<int>(circuit_.sequentials.size());
    for (int s = 0; s < seq_count; s++) {
        touched_flag_[s] = 1;
        touched_.push_back(s);
    }
    settle();
}

void Simulator::set_input(int node, const Value &value)
{
    if (values_[node] == value)
        return;
    values_[node] = value;
    schedule_fanouts(node);
    touch_users(node);
}

void Simulator::set_state(int seq, const Value &value)
{
    int node = circuit_.sequentials[seq].state;
    if (values_[node] == value)
        return;
    values_[node] = value;
    schedule_fanouts(node);
}

void Simulator::propagate()
{
    Value *values = values_.data();
    for (size_t level = 1; level < buckets_.size(); level++) {
        std::vector<int> &bucket = buckets_[level];
        for (size_t i = 0; i < bucket.size(); i++) {
            int node = bucket[i];
            scheduled_[node] = 0;
            Value v = eval_node(circuit_.op[node], circuit_.fanin_begin(node), circuit_.fanin_count(node), values);
            uint64_t s0 = stuck0_[node], s1 = stuck1_[node];
            v.one = (v.one & ~s0) | s1;
            v.zero = (v.zero & ~s1) | s0;
            if (v == values[node])
                continue;
            values[node] = v;
            schedule_fanouts(node);
            if (user_start_[node] != user_start_[node + 1])
                touch_users(node);
        }
        bucket.clear();
    }
}

bool Simulator::update_sequentials()
{
    bool changed = false;
    std::vector<int> work;
    work.swap(touched_);
    for (int s : work)
        touched_flag_[s] = 0;
    for (int s : work) {
        const Sequential &seq = circuit_.sequentials[s];
        Value q = values_[seq.state];
        Value next;
        if (seq.latch) {
            const Value &enable = values_[seq.enable];
            const Value &data = values_[seq.data];
            uint64_t maybe = ~(enable.one | enable.zero);
            next.one = (enable.one & data.one) | (enable.zero & q.one) | (maybe & data.one & q.one);
            next.zero = (enable.one & data.zero) | (enable.zero & q.zero) | (maybe & data.zero & q.zero);
        } else {
            const Value &clock = values_[seq.clock];
            const Value &before = last_clock_[s];
            const Value &sampled = last_next_[s];
            uint64_t rise = before.zero & clock.one;
            uint64_t maybe = ~rise & ~before.one & ~clock.zero;
            uint64_t hold = ~rise & ~maybe;
            next.one = (rise & sampled.one) | (hold & q.one) | (maybe & q.one & sampled.one);
            next.zero = (rise & sampled.zero) | (hold & q.zero) | (maybe & q.zero & sampled.zero);
            last_clock_[s] = clock;
            last_next_[s] = values_[seq.next];
        }
        if (seq.preset >= 0) {
            const Value &preset = values_[seq.preset];
            next.one |= preset.one;
            next.zero &= preset.zero;
        }
        if (seq.clear >= 0) {
            const Value &clear = values_[seq.clear];
            next.one &= clear.zero;
            next.zero |= clear.one;
        }
        if (next != q) {
            values_[seq.state] = next;
            schedule_fanouts(seq.state);
            changed = true;
        }
    }
    return changed;
}

void Simulator::settle()
{
    for (int round = 0;; round++) {
        if (round > 10000)
            fail("simulation does not settle: a latch or clock loop oscillates");
        propagate();
        if (touched_.empty())
            return;
        if (!update_sequentials() && touched_.empty())
            return;
    }
}
