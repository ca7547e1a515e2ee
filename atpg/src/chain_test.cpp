#include "chain_test.h"
#include "log.h"
#include "threads.h"

#include <algorithm>
#include <memory>

namespace {

struct SlotResult {
    uint8_t detected = 0, possible = 0, needs_flush = 0;
};

std::vector<Injection> injections(const FaultList &faults, const std::vector<int> &word)
{
    std::vector<Injection> list;
    for (size_t slot = 0; slot < word.size(); slot++) {
        const Fault &fault = faults.faults[word[slot]];
        Injection injection;
        injection.node = fault.node;
        (fault.value ? injection.stuck1 : injection.stuck0) = 1ULL << slot;
        list.push_back(injection);
    }
    return list;
}

// Nodes evaluated in the flush of one word: the shift region, plus the data
// cones of every scan flop whose scan enable the word's faults can reach.
uint32_t flush_mask(const Circuit &circuit, const ShiftCones &cones, const std::vector<int> &starts,
                    const std::vector<int> &trace_index, std::vector<uint8_t> &mask, std::vector<uint8_t> &seen,
                    std::vector<int> &driven)
{
    uint32_t chains = 0;
    for (int node : starts)
        chains |= cones.chain_mask[node];
    for (size_t node = 0; node < mask.size(); node++)
        mask[node] = (cones.chain_mask[node] & chains) != 0;
    std::fill(seen.begin(), seen.end(), 0);
    std::vector<int> stack(starts), flops;
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (seen[node] || !cones.region[node])
            continue;
        seen[node] = 1;
        if (cones.scan_enable_flop[node] >= 0)
            flops.push_back(cones.scan_enable_flop[node]);
        for (int i = 0; i < circuit.fanout_count(node); i++)
            stack.push_back(circuit.fanout_begin(node)[i]);
        for (int state : cones.reader_states[node])
            stack.push_back(state);
    }
    // Scan flops of other chains in the data cones take the good machine's
    // values from the trace. A latch or a flop on no chain among the leaves
    // has its chains simulated instead.
    std::vector<int> cone, leaves;
    for (int s : flops)
        for (int pin : cones.data_pins[s]) {
            std::vector<int> back{pin};
            while (!back.empty()) {
                int node = back.back();
                back.pop_back();
                if (seen[node] == 2)
                    continue;
                seen[node] = 2;
                cone.push_back(node);
                if (circuit.op[node] == OpState)
                    leaves.push_back(node);
                for (int i = 0; i < circuit.fanin_count(node); i++)
                    back.push_back(circuit.fanin_begin(node)[i]);
            }
        }
    uint32_t before = chains;
    for (int node : leaves) {
        const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
        if (seq.chain < 0)
            chains |= cones.chain_mask[node];
    }
    if (chains != before)
        for (size_t node = 0; node < mask.size(); node++)
            mask[node] = (cones.chain_mask[node] & chains) != 0;
    for (int node : cone)
        mask[node] = 1;
    driven.clear();
    for (int node : leaves) {
        const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
        if (seq.chain >= 0 && !((chains >> seq.chain) & 1))
            driven.push_back(trace_index[circuit.node_seq[node]]);
    }
    std::sort(driven.begin(), driven.end());
    driven.erase(std::unique(driven.begin(), driven.end()), driven.end());
    return chains;
}

} // namespace

ChainTestFigures run_chain_test(const Circuit &circuit, const TestProtocol &test, const ShiftCones &cones,
                                FaultList &faults, const StrobeLog &good_setup, const StrobeLog &good_flush,
                                const FlushTrace &trace, const std::vector<Value> &post_setup, int threads,
                                std::vector<uint8_t> &possible)
{
    ChainTestFigures figures;
    double start = seconds_since_start();
    std::vector<int> candidates;
    for (const auto &fault : faults.faults)
        if (fault.fault_class == FaultClass::None)
            candidates.push_back(fault.id);
    std::vector<int> region_states;
    for (size_t s = 0; s < circuit.sequentials.size(); s++)
        if (cones.region[circuit.sequentials[s].state])
            region_states.push_back(static_cast<int>(s));

    std::vector<std::unique_ptr<Simulator>> simulators(threads);
    for (auto &sim : simulators)
        sim.reset(new Simulator(circuit));

    // Setup with every fault
    std::vector<SlotResult> setup_result(faults.faults.size());
    int words = static_cast<int>((candidates.size() + 63) / 64);
    parallel_for(words, threads, [&](int w, int t) {
        std::vector<int> word(candidates.begin() + w * 64,
                              candidates.begin() + std::min<size_t>(candidates.size(), (w + 1) * 64));
        Simulator &sim = *simulators[t];
        sim.reset(injections(faults, word));
        StrobeLog log = good_setup;
        log.record = false;
        test.run_setup(sim, log);
        test.enter_shift(sim);
        uint64_t differs = 0;
        for (int s : region_states) {
            int node = circuit.sequentials[s].state;
            const Value &faulty = sim.value(node);
            const Value &good = post_setup[node];
            differs |= (faulty.one ^ good.one) | (faulty.zero ^ good.zero);
        }
        for (size_t slot = 0; slot < word.size(); slot++) {
            SlotResult &result = setup_result[word[slot]];
            uint64_t bit = 1ULL << slot;
            result.detected = (log.detected & bit) != 0;
            result.possible = (log.possible & bit) != 0;
            result.needs_flush = (differs & bit) || cones.region[faults.faults[word[slot]].node];
        }
    });
    figures.simulated_setup = static_cast<int>(candidates.size());

    // Flush for the faults that can change it, those that reach a scan enable last
    std::vector<int> plain, enabling;
    for (int id : candidates) {
        const SlotResult &result = setup_result[id];
        if (result.detected || !result.needs_flush)
            continue;
        (cones.scan_enable[faults.faults[id].node] ? enabling : plain).push_back(id);
    }
    // Words of faults that reach the same chains share a small region
    auto by_chains = [&](int a, int b) {
        uint32_t mask_a = cones.chain_mask[faults.faults[a].node], mask_b = cones.chain_mask[faults.faults[b].node];
        return mask_a != mask_b ? mask_a < mask_b : a < b;
    };
    std::sort(plain.begin(), plain.end(), by_chains);
    std::sort(enabling.begin(), enabling.end(), by_chains);
    std::vector<int> flush_list(plain);
    flush_list.insert(flush_list.end(), enabling.begin(), enabling.end());
    figures.simulated_flush = static_cast<int>(flush_list.size());
    log_line("chain test: setup simulated for %zu faults (%.1f s), %zu need the flush (%zu reach a scan enable)",
             candidates.size(), seconds_since_start() - start, flush_list.size(), enabling.size());
    std::vector<SlotResult> flush_result(faults.faults.size());
    std::vector<int> trace_index(circuit.sequentials.size(), -1);
    for (size_t i = 0; i < test.trace_flops.size(); i++)
        trace_index[test.trace_flops[i]] = static_cast<int>(i);
    int flush_words = static_cast<int>((flush_list.size() + 63) / 64);
    std::vector<double> word_seconds(flush_words, 0);
    std::vector<std::vector<uint8_t>> masks(threads, std::vector<uint8_t>(circuit.node_count())),
        seen(threads, std::vector<uint8_t>(circuit.node_count()));
    parallel_for(flush_words, threads, [&](int w, int t) {
        std::vector<int> word(flush_list.begin() + w * 64,
                              flush_list.begin() + std::min<size_t>(flush_list.size(), (w + 1) * 64));
        double word_start = seconds_since_start();
        Simulator &sim = *simulators[t];
        sim.set_active(nullptr);
        sim.reset(injections(faults, word));
        StrobeLog setup_log = good_setup;
        setup_log.record = false;
        test.run_setup(sim, setup_log);
        test.enter_shift(sim);
        std::vector<int> starts;
        for (int id : word)
            starts.push_back(faults.faults[id].node);
        for (int s : region_states) {
            int node = circuit.sequentials[s].state;
            if (sim.value(node) != post_setup[node])
                starts.push_back(node);
        }
        std::vector<int> driven;
        uint32_t chains = flush_mask(circuit, cones, starts, trace_index, masks[t], seen[t], driven);
        sim.set_active(masks[t].data());
        StrobeLog log = good_flush;
        log.record = false;
        test.run_flush(sim, log, chains, nullptr, &trace, &driven);
        word_seconds[w] = seconds_since_start() - word_start;
        sim.set_active(nullptr);
        for (size_t slot = 0; slot < word.size(); slot++) {
            uint64_t bit = 1ULL << slot;
            flush_result[word[slot]].detected = (log.detected & bit) != 0;
            flush_result[word[slot]].possible = (log.possible & bit) != 0;
        }
    });

    double plain_seconds = 0, enabling_seconds = 0;
    for (int w = 0; w < flush_words; w++)
        (static_cast<size_t>(w) * 64 < plain.size() ? plain_seconds : enabling_seconds) += word_seconds[w];
    log_line("chain test: flush words took %.1f s for faults off the scan enables, %.1f s for the others (thread time)",
             plain_seconds, enabling_seconds);
    for (int id : candidates) {
        Fault &fault = faults.faults[id];
        if (setup_result[id].detected) {
            fault.fault_class = FaultClass::DS;
            fault.subclass = "setup";
            fault.pattern = 0;
            figures.setup++;
        } else if (flush_result[id].detected) {
            bool shift_path = cones.scan_path[fault.node] || cones.scan_enable[fault.node] || cones.clock_tree[fault.node];
            fault.fault_class = shift_path ? FaultClass::DI : FaultClass::DS;
            fault.subclass = "flush";
            fault.pattern = 0;
            (shift_path ? figures.flush_di : figures.flush_ds)++;
        } else if (setup_result[id].possible || flush_result[id].possible) {
            possible[id] = 1;
            figures.possible++;
        }
    }
    log_line("chain test: %d DS setup, %d DI flush, %d DS flush, %d possible only (%.1f s)", figures.setup,
             figures.flush_di, figures.flush_ds, figures.possible, seconds_since_start() - start);
    return figures;
}
