#include "chains.h"
#include "log.h"

#include <fstream>
#include <set>
#include <sstream>

namespace {

int pin_node(const Cell &cell, PinRole role)
{
    for (const auto &pin : cell.pins)
        if (pin.role == role)
            return pin.node;
    return -1;
}

int output_node(const Cell &cell)
{
    int found = -1;
    for (const auto &pin : cell.pins)
        if (pin.output) {
            if (found >= 0)
                return -2;
            found = pin.node;
        }
    return found;
}

bool is_buffer(const Cell &cell)
{
    if (cell.kind != CellKind::Logic || !cell.lib)
        return false;
    int inputs = 0, outputs = 0;
    std::string input_name;
    const LibPin *output = nullptr;
    for (const auto &pin : cell.lib->pins) {
        if (pin.direction == PinDirection::Input) {
            inputs++;
            input_name = pin.name;
        } else if (pin.direction == PinDirection::Output) {
            outputs++;
            output = &pin;
        }
    }
    return inputs == 1 && outputs == 1 && output->has_function && output->function.kind == Expr::Var &&
           output->function.name == input_name;
}

// Follows the net from a start node through buffers and the one lockup latch
// allowed on this link, and tells whether it reaches the target pin node.
bool reaches_through_buffers(const Circuit &circuit, int start, int target, int lockup_cell)
{
    std::vector<int> stack{start};
    std::set<int> seen;
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (!seen.insert(node).second)
            continue;
        for (int i = 0; i < circuit.fanout_count(node); i++) {
            int sink = circuit.fanout_begin(node)[i];
            if (sink == target)
                return true;
            int cell_index = circuit.node_cell[sink];
            if (cell_index < 0)
                continue;
            const Cell &cell = circuit.cells[cell_index];
            bool pin = false;
            for (const auto &cell_pin : cell.pins)
                pin |= cell_pin.node == sink && !cell_pin.output;
            if (!pin)
                continue;
            if (is_buffer(cell)) {
                stack.push_back(output_node(cell));
            } else if (cell_index == lockup_cell && pin_node(cell, PinRole::Data) == sink) {
                int out = output_node(cell);
                if (out >= 0)
                    stack.push_back(out);
            }
        }
    }
    return false;
}

bool reaches_combinationally(const Circuit &circuit, int start, int target)
{
    std::vector<int> stack{start};
    std::vector<char> seen(circuit.node_count(), 0);
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (node == target)
            return true;
        if (seen[node])
            continue;
        seen[node] = 1;
        for (int i = 0; i < circuit.fanout_count(node); i++)
            stack.push_back(circuit.fanout_begin(node)[i]);
    }
    return false;
}

} // namespace

std::vector<Chain> read_chains(const std::string &path, Circuit &circuit)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot read %s", path.c_str());
    std::vector<Chain> chains;
    std::vector<int> declared_flops, declared_lockups;
    std::vector<std::vector<int>> lockup_after;   // per chain, per position: latch cell or -1
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::istringstream words(line);
        std::string keyword;
        if (!(words >> keyword))
            continue;
        std::string where = path + ":" + std::to_string(number);
        if (keyword == "chain") {
            Chain chain;
            int flops = 0, lockups = 0;
            if (!(words >> chain.number >> chain.scan_in >> chain.scan_out >> flops >> lockups))
                fail("%s: chain K SCAN_IN SCAN_OUT FLOPS LOCKUPS", where.c_str());
            if (chain.number != static_cast<int>(chains.size()) + 1)
                fail("%s: chains must be numbered from 1 in order", where.c_str());
            chain.scan_in_port = circuit.find_port(chain.scan_in);
            chain.scan_out_port = circuit.find_port(chain.scan_out);
            if (chain.scan_in_port < 0 || !circuit.ports[chain.scan_in_port].input)
                fail("%s: %s is not an input port", where.c_str(), chain.scan_in.c_str());
            if (chain.scan_out_port < 0 || circuit.ports[chain.scan_out_port].input)
                fail("%s: %s is not an output port", where.c_str(), chain.scan_out.c_str());
            chains.push_back(chain);
            declared_flops.push_back(flops);
            declared_lockups.push_back(lockups);
            lockup_after.emplace_back();
        } else if (keyword == "flop" || keyword == "lockup") {
            int chain_number = 0, position = 0;
            std::string tree, instance;
            if (!(words >> chain_number >> position >> tree >> instance))
                fail("%s: %s K POSITION TREE INSTANCE", where.c_str(), keyword.c_str());
            if (chain_number < 1 || chain_number > static_cast<int>(chains.size()))
                fail("%s: chain %d not declared", where.c_str(), chain_number);
            Chain &chain = chains[chain_number - 1];
            int cell_index = circuit.find_cell(instance);
            if (cell_index < 0)
                fail("%s: no instance %s in the netlist", where.c_str(), instance.c_str());
            Cell &cell = circuit.cells[cell_index];
            if (keyword == "flop") {
                if (position != chain.length() + 1)
                    fail("%s: position %d out of order", where.c_str(), position);
                if (cell.kind != CellKind::Flop || pin_node(cell, PinRole::ScanIn) < 0)
                    fail("%s: %s is not a scan flop", where.c_str(), instance.c_str());
                Sequential &seq = circuit.sequentials[cell.seq];
                if (seq.chain >= 0)
                    fail("%s: %s is on two chains", where.c_str(), instance.c_str());
                seq.chain = chain_number - 1;
                seq.position = position - 1;
                chain.flops.push_back(cell.seq);
                lockup_after[chain_number - 1].push_back(-1);
            } else {
                if (position != chain.length() || position < 1)
                    fail("%s: lockup latch must follow the flop at position %d", where.c_str(), position);
                if (cell.kind != CellKind::Latch)
                    fail("%s: %s is not a latch", where.c_str(), instance.c_str());
                chain.lockups.push_back(cell_index);
                lockup_after[chain_number - 1][position - 1] = cell_index;
            }
        } else {
            fail("%s: unknown statement %s", where.c_str(), keyword.c_str());
        }
    }
    if (chains.empty())
        fail("%s: no chains", path.c_str());

    // Connection check
    for (size_t k = 0; k < chains.size(); k++) {
        Chain &chain = chains[k];
        if (chain.length() != declared_flops[k] || static_cast<int>(chain.lockups.size()) != declared_lockups[k])
            fail("chain %d: %d flops and %zu latches listed, %d and %d declared", chain.number, chain.length(),
                 chain.lockups.size(), declared_flops[k], declared_lockups[k]);
        if (chain.length() == 0)
            fail("chain %d is empty", chain.number);
        auto flop_cell = [&](int position) -> const Cell & {
            return circuit.cells[circuit.sequentials[chain.flops[position]].cell];
        };
        int input = circuit.ports[chain.scan_in_port].node;
        if (!reaches_through_buffers(circuit, input, pin_node(flop_cell(0), PinRole::ScanIn), -1))
            fail("chain %d: %s does not reach the scan input of %s through buffers", chain.number, chain.scan_in.c_str(),
                 flop_cell(0).name.c_str());
        for (int position = 0; position + 1 < chain.length(); position++) {
            const Cell &from = flop_cell(position);
            const Cell &to = flop_cell(position + 1);
            int q = output_node(from);
            if (q < 0)
                fail("chain %d: %s needs exactly one output pin", chain.number, from.name.c_str());
            if (!reaches_through_buffers(circuit, q, pin_node(to, PinRole::ScanIn), lockup_after[k][position]))
                fail("chain %d: %s at position %d does not reach the scan input of %s", chain.number, from.name.c_str(),
                     position + 1, to.name.c_str());
        }
        const Cell &last = flop_cell(chain.length() - 1);
        if (!reaches_combinationally(circuit, output_node(last), circuit.ports[chain.scan_out_port].data))
            fail("chain %d: %s does not reach %s", chain.number, last.name.c_str(), chain.scan_out.c_str());
    }
    int flops = 0, lockups = 0;
    for (const auto &chain : chains) {
        flops += chain.length();
        lockups += static_cast<int>(chain.lockups.size());
    }
    log_line("chains: %s, %zu chains, %d flops, %d lockup latches, every link traced in the netlist", path.c_str(),
             chains.size(), flops, lockups);
    return chains;
}
