#include "cones.h"
#include "log.h"

namespace {

std::vector<uint8_t> combinational_closure(const Circuit &circuit, const std::vector<int> &roots, bool through_lockups)
{
    std::vector<uint8_t> mark(circuit.node_count(), 0);
    std::vector<int> stack(roots);
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (mark[node])
            continue;
        mark[node] = 1;
        for (int i = 0; i < circuit.fanin_count(node); i++)
            stack.push_back(circuit.fanin_begin(node)[i]);
        if (through_lockups && circuit.op[node] == OpState) {
            const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
            if (seq.latch && !seq.clock_gate)
                stack.push_back(seq.data);
        }
    }
    return mark;
}

} // namespace

void ShiftCones::build(const Circuit &circuit, const std::vector<Chain> &chains)
{
    int count = circuit.node_count();
    scan_enable_flop.assign(count, -1);
    data_pins.assign(circuit.sequentials.size(), {});
    reader_states.assign(count, {});
    for (const auto &seq : circuit.sequentials)
        for (int input : {seq.clock, seq.next, seq.enable, seq.data, seq.clear, seq.preset})
            if (input >= 0)
                reader_states[input].push_back(seq.state);
    std::vector<int> scan_in_roots, scan_enable_roots, clock_roots;
    for (const auto &chain : chains) {
        scan_in_roots.push_back(circuit.ports[chain.scan_out_port].data);
        for (int s : chain.flops) {
            const Sequential &seq = circuit.sequentials[s];
            for (const auto &pin : circuit.cells[seq.cell].pins) {
                if (pin.role == PinRole::ScanIn)
                    scan_in_roots.push_back(pin.node);
                else if (pin.role == PinRole::ScanEnable) {
                    scan_enable_roots.push_back(pin.node);
                    scan_enable_flop[pin.node] = s;
                } else if (pin.role == PinRole::Clock)
                    clock_roots.push_back(pin.node);
                else if (pin.role == PinRole::Data)
                    data_pins[s].push_back(pin.node);
            }
        }
        for (int cell : chain.lockups)
            for (const auto &pin : circuit.cells[cell].pins)
                if (pin.role == PinRole::Clock)
                    clock_roots.push_back(pin.node);
    }
    scan_path = combinational_closure(circuit, scan_in_roots, true);
    scan_enable = combinational_closure(circuit, scan_enable_roots, false);
    clock_tree = combinational_closure(circuit, clock_roots, false);

    // Region: through scan flops by every input but data, through anything else by every input
    std::vector<uint8_t> data_pin(count, 0);
    for (const auto &pins : data_pins)
        for (int node : pins)
            data_pin[node] = 1;
    region.assign(count, 0);
    std::vector<int> stack;
    for (const auto &chain : chains) {
        const Port &out = circuit.ports[chain.scan_out_port];
        stack.push_back(out.data);
        if (out.enable >= 0)
            stack.push_back(out.enable);
        for (int s : chain.flops)
            stack.push_back(circuit.sequentials[s].state);
    }
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (region[node] || data_pin[node])
            continue;
        region[node] = 1;
        for (int i = 0; i < circuit.fanin_count(node); i++)
            stack.push_back(circuit.fanin_begin(node)[i]);
        if (circuit.op[node] == OpState) {
            const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
            for (int input : {seq.clock, seq.next, seq.enable, seq.data, seq.clear, seq.preset})
                if (input >= 0)
                    stack.push_back(input);
        }
    }
    // Chains per node, by backward propagation until it settles
    if (chains.size() > 32)
        fail("more than 32 chains");
    chain_mask.assign(count, 0);
    for (const auto &chain : chains) {
        uint32_t bit = 1u << (chain.number - 1);
        const Port &out = circuit.ports[chain.scan_out_port];
        chain_mask[out.data] |= bit;
        if (out.enable >= 0)
            chain_mask[out.enable] |= bit;
        for (int s : chain.flops)
            chain_mask[circuit.sequentials[s].state] |= bit;
    }
    for (bool changed = true; changed;) {
        changed = false;
        for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
            int node = *it;
            uint32_t mask = chain_mask[node];
            if (!mask || !region[node])
                continue;
            for (int i = 0; i < circuit.fanin_count(node); i++) {
                int fanin = circuit.fanin_begin(node)[i];
                if (region[fanin] && (chain_mask[fanin] | mask) != chain_mask[fanin]) {
                    chain_mask[fanin] |= mask;
                    changed = true;
                }
            }
            if (circuit.op[node] == OpState) {
                const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
                for (int input : {seq.clock, seq.next, seq.enable, seq.data, seq.clear, seq.preset})
                    if (input >= 0 && region[input] && (chain_mask[input] | mask) != chain_mask[input]) {
                        chain_mask[input] |= mask;
                        changed = true;
                    }
            }
        }
    }

    int region_nodes = 0, scan_nodes = 0, enable_nodes = 0, clock_nodes = 0;
    for (int node = 0; node < count; node++) {
        region_nodes += region[node];
        scan_nodes += scan_path[node];
        enable_nodes += scan_enable[node];
        clock_nodes += clock_tree[node];
    }
    log_line("shift cones: %d of %d nodes can affect shift, %d on scan paths, %d on scan enable paths, %d on clock trees",
             region_nodes, count, scan_nodes, enable_nodes, clock_nodes);
    std::string per_chain;
    for (const auto &chain : chains) {
        int nodes = 0;
        for (int node = 0; node < count; node++)
            nodes += (chain_mask[node] >> (chain.number - 1)) & 1;
        per_chain += " " + std::to_string(nodes);
    }
    log_line("shift cones: nodes per chain:%s", per_chain.c_str());
}
