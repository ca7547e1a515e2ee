#include "fault_sim.h"
#include "eval.h"
#include "log.h"
#include "threads.h"

#include <algorithm>
#include <memory>

void simulate_good(const Frame &frame, const std::vector<const Pattern *> &patterns, std::vector<Value> &values)
{
    int count = frame.node_count();
    values.assign(count, value_x());
    for (size_t i = 0; i < frame.inputs.size(); i++) {
        Value v;
        for (size_t slot = 0; slot < patterns.size(); slot++)
            (patterns[slot]->inputs[i] ? v.one : v.zero) |= 1ULL << slot;
        values[frame.inputs[i]] = v;
    }
    for (int node = 0; node < count; node++) {
        FrameSource source = frame.source[node];
        if (source == FrameSource::Gate || source == FrameSource::Const)
            values[node] = eval_node(frame.op[node], frame.fanin_begin(node), frame.fanin_count(node), values.data());
    }
}

FaultSimulator::FaultSimulator(const Frame &frame) : frame_(frame)
{
    int count = frame.node_count();
    faulty_.resize(count);
    stamp_.assign(count, 0);
    scheduled_.assign(count, 0);
    buckets_.resize(frame.max_level + 2);
}

FaultOutcome FaultSimulator::run(const std::vector<Value> &good, const std::vector<int> &sites, int value,
                                 uint64_t valid)
{
    FaultOutcome outcome;
    const Value stuck = value_of(value);
    bool active = false;
    for (int s : sites)
        if (s >= 0 && (value ? good[s].zero : good[s].one) & valid)
            active = true;
    if (!active)
        return outcome;

    if (++current_ == 0) {
        std::fill(stamp_.begin(), stamp_.end(), 0);
        std::fill(scheduled_.begin(), scheduled_.end(), 0);
        current_ = 1;
    }
    int low = frame_.max_level + 1, high = 0;
    auto changed = [&](int node, const Value &v) {
        faulty_[node] = v;
        stamp_[node] = current_;
        int slot = frame_.observe_slot[node];
        if (slot >= 0) {
            outcome.detected |= differ(good[node], v) & valid;
            outcome.possible |= possible(good[node], v) & valid;
        }
        const int *out = frame_.fanout_begin(node);
        for (int i = 0, n = frame_.fanout_count(node); i < n; i++) {
            int next = out[i];
            if (scheduled_[next] == current_)
                continue;
            scheduled_[next] = current_;
            int level = frame_.level[next];
            buckets_[level].push_back(next);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    };
    for (int s : sites)
        if (s >= 0 && good[s] != stuck)
            changed(s, stuck);

    for (int level = low; level <= high; level++) {
        std::vector<int> &bucket = buckets_[level];
        for (size_t i = 0; i < bucket.size(); i++) {
            int node = bucket[i];
            if (std::find(sites.begin(), sites.end(), node) != sites.end())
                continue;
            const int *in = frame_.fanin_begin(node);
            Value v = eval_with(frame_.op[node], frame_.fanin_count(node), [&](int k) -> const Value & {
                int fanin = in[k];
                return stamp_[fanin] == current_ ? faulty_[fanin] : good[fanin];
            });
            if (v != good[node])
                changed(node, v);
        }
        bucket.clear();
    }
    return outcome;
}

std::vector<FaultOutcome> simulate_faults(const Frame &frame, const std::vector<Value> &good, const FaultList &faults,
                                          const std::vector<int> &list, uint64_t valid, int threads)
{
    std::vector<FaultOutcome> outcomes(list.size());
    const int chunk = 512;
    int chunks = static_cast<int>((list.size() + chunk - 1) / chunk);
    std::vector<std::unique_ptr<FaultSimulator>> simulators(threads);
    parallel_for(chunks, threads, [&](int c, int t) {
        if (!simulators[t])
            simulators[t].reset(new FaultSimulator(frame));
        size_t end = std::min(list.size(), static_cast<size_t>(c + 1) * chunk);
        std::vector<int> sites;
        for (size_t i = static_cast<size_t>(c) * chunk; i < end; i++) {
            const Fault &fault = faults.faults[list[i]];
            sites.assign(1, frame.site[fault.node]);
            sites.insert(sites.end(), frame.copy_begin(fault.node),
                         frame.copy_begin(fault.node) + frame.copy_count(fault.node));
            outcomes[i] = simulators[t]->run(good, sites, fault.value, valid);
        }
    });
    return outcomes;
}
