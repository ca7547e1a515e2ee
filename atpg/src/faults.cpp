#include "faults.h"
#include "eval.h"
#include "log.h"

#include <algorithm>
#include <fstream>
#include <map>
#include <numeric>
#include <sstream>

const char *class_name(FaultClass fault_class)
{
    switch (fault_class) {
    case FaultClass::DS:
        return "DS";
    case FaultClass::DI:
        return "DI";
    case FaultClass::PT:
        return "PT";
    case FaultClass::UD:
        return "UD";
    case FaultClass::AU:
        return "AU";
    case FaultClass::ND:
    case FaultClass::None:
        break;
    }
    return "ND";
}

namespace {

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(size_t size) : parent(size) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x)
    {
        while (parent[x] != x)
            x = parent[x] = parent[parent[x]];
        return x;
    }
    // The lower index stays the root, so the representative is the first fault of its class
    void unite(int a, int b)
    {
        a = find(a);
        b = find(b);
        if (a == b)
            return;
        if (a < b)
            parent[b] = a;
        else
            parent[a] = b;
    }
};

bool has_fault_sites(const Cell &cell) { return cell.kind != CellKind::Pad && cell.kind != CellKind::Macro; }

} // namespace

void FaultList::build(const Circuit &circuit)
{
    std::vector<std::vector<int>> first_fault(circuit.cells.size());
    std::vector<int> node_fault(circuit.node_count(), -1);   // SA0 fault of a pin node, SA1 is next
    for (size_t c = 0; c < circuit.cells.size(); c++) {
        const Cell &cell = circuit.cells[c];
        if (!has_fault_sites(cell))
            continue;
        for (size_t p = 0; p < cell.pins.size(); p++) {
            node_fault[cell.pins[p].node] = static_cast<int>(pin_faults.size());
            for (int value = 0; value < 2; value++) {
                PinFault fault;
                fault.cell = static_cast<int>(c);
                fault.pin = static_cast<int>(p);
                fault.value = value;
                pin_faults.push_back(fault);
            }
        }
    }
    UnionFind classes(pin_faults.size());

    // Fanout-free nets: the driver's output fault equals its one load's fault
    int net_merges = 0, cell_merges = 0;
    for (const auto &cell : circuit.cells) {
        if (!has_fault_sites(cell))
            continue;
        for (const auto &pin : cell.pins) {
            if (!pin.output || circuit.fanout_count(pin.node) != 1 || circuit.external_sinks[pin.node])
                continue;
            int sink = circuit.fanout_begin(pin.node)[0];
            if (node_fault[sink] < 0)
                continue;
            for (int value = 0; value < 2; value++)
                classes.unite(node_fault[pin.node] + value, node_fault[sink] + value);
            net_merges++;
        }
    }

    // Inside a single-output cell: input faults that leave the same function
    // are equivalent, and one that leaves a constant equals the output fault
    // at that constant (in a21oi, A1 and A2 stuck at 0 both leave !B1)
    for (const auto &cell : circuit.cells) {
        if (cell.kind != CellKind::Logic)
            continue;
        const LibPin *output = nullptr;
        int outputs = 0, output_node = -1;
        std::vector<std::string> inputs;
        for (const auto &pin : cell.lib->pins) {
            if (pin.direction == PinDirection::Output) {
                outputs++;
                output = &pin;
            } else if (pin.direction == PinDirection::Input) {
                inputs.push_back(pin.name);
            }
        }
        if (outputs != 1 || !output->has_function || inputs.size() > 16)
            continue;
        for (const auto &pin : cell.pins)
            if (pin.output)
                output_node = pin.node;
        unsigned combinations = 1u << inputs.size();
        std::map<std::vector<bool>, int> fault_of_function;
        fault_of_function[std::vector<bool>(combinations, false)] = node_fault[output_node];
        fault_of_function[std::vector<bool>(combinations, true)] = node_fault[output_node] + 1;
        for (size_t i = 0; i < inputs.size(); i++) {
            int input_node = -1;
            for (const auto &pin : cell.pins)
                if (pin.pin == inputs[i])
                    input_node = pin.node;
            for (int value = 0; value < 2; value++) {
                std::vector<bool> function(combinations);
                for (unsigned bits = 0; bits < combinations; bits++) {
                    unsigned fixed = value ? bits | (1u << i) : bits & ~(1u << i);
                    function[bits] = eval_expr(output->function, inputs, fixed);
                }
                int fault = node_fault[input_node] + value;
                auto found = fault_of_function.find(function);
                if (found == fault_of_function.end()) {
                    fault_of_function[function] = fault;
                } else {
                    classes.unite(fault, found->second);
                    cell_merges++;
                }
            }
        }
    }

    // One collapsed fault per class, in the order of its first member
    std::vector<int> collapsed_of_root(pin_faults.size(), -1);
    for (size_t f = 0; f < pin_faults.size(); f++) {
        int root = classes.find(static_cast<int>(f));
        if (collapsed_of_root[root] < 0) {
            collapsed_of_root[root] = static_cast<int>(faults.size());
            Fault fault;
            fault.id = static_cast<int>(faults.size());
            fault.representative = root;
            const PinFault &pin_fault = pin_faults[root];
            fault.node = circuit.cells[pin_fault.cell].pins[pin_fault.pin].node;
            fault.value = pin_fault.value;
            faults.push_back(fault);
        }
        pin_faults[f].collapsed = collapsed_of_root[root];
        faults[collapsed_of_root[root]].members++;
    }
    log_line("faults: %zu stuck-at faults on standard cell pins, %zu after collapsing (%d fanout-free nets, %d "
             "cell-input equivalences)",
             pin_faults.size(), faults.size(), net_merges, cell_merges);
}

void FaultList::assign_units(const Circuit &circuit, const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot read %s", path.c_str());
    std::vector<std::pair<std::string, int>> prefixes;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::istringstream words(line);
        std::string prefix, word, unit;
        if (!(words >> prefix))
            continue;
        while (words >> word)
            unit += (unit.empty() ? "" : " ") + word;
        if (unit.empty())
            fail("%s:%d: prefix %s has no unit", path.c_str(), number, prefix.c_str());
        auto it = std::find(units.begin(), units.end(), unit);
        int index = static_cast<int>(it - units.begin());
        if (it == units.end())
            units.push_back(unit);
        prefixes.emplace_back(prefix, index);
    }
    int top_unit = static_cast<int>(units.size());
    units.push_back("top");

    cell_unit.assign(circuit.cells.size(), -1);
    for (size_t c = 0; c < circuit.cells.size(); c++) {
        size_t best = 0;
        for (const auto &prefix : prefixes)
            if (prefix.first.size() > best && circuit.cells[c].name.compare(0, prefix.first.size(), prefix.first) == 0) {
                best = prefix.first.size();
                cell_unit[c] = prefix.second;
            }
    }

    // Unmatched cells follow the driver of their first input. A cell whose first
    // input comes from a port or a constant, or that has no input, follows the
    // first load of its first output instead, and ends in "top" if that fails too.
    auto first_input_cell = [&](int c) -> int {
        for (const auto &pin : circuit.cells[c].pins)
            if (!pin.output) {
                int driver = circuit.fanin_begin(pin.node)[0];
                return circuit.node_cell[driver];
            }
        return -1;
    };
    auto first_load_cell = [&](int c) -> int {
        for (const auto &pin : circuit.cells[c].pins)
            if (pin.output && circuit.fanout_count(pin.node) > 0)
                return circuit.node_cell[circuit.fanout_begin(pin.node)[0]];
        return -1;
    };
    int followed = 0, by_load = 0, to_top = 0;
    for (size_t c = 0; c < circuit.cells.size(); c++) {
        if (cell_unit[c] >= 0 || circuit.cells[c].kind == CellKind::Pad)
            continue;
        std::vector<int> path_cells{static_cast<int>(c)};
        int unit = -1;
        int current = static_cast<int>(c);
        bool forward = false;
        for (int step = 0; step < 100000; step++) {
            int next = forward ? first_load_cell(current) : first_input_cell(current);
            if (next < 0 && !forward) {
                forward = true;
                current = static_cast<int>(c);
                continue;
            }
            if (next < 0)
                break;
            if (cell_unit[next] >= 0) {
                unit = cell_unit[next];
                break;
            }
            if (std::find(path_cells.begin(), path_cells.end(), next) != path_cells.end()) {
                if (forward)
                    break;
                forward = true;
                current = static_cast<int>(c);
                continue;
            }
            path_cells.push_back(next);
            current = next;
        }
        if (unit < 0) {
            unit = top_unit;
            to_top++;
        } else if (forward) {
            by_load++;
        } else {
            followed++;
        }
        cell_unit[c] = unit;
    }
    for (auto &fault : faults)
        fault.unit = cell_unit[pin_faults[fault.representative].cell];
    log_line("units: %zu units, %d unmatched cells follow their first input's driver, %d their first load, %d are top",
             units.size(), followed, by_load, to_top);
}

void FaultList::classify_structural(const Circuit &circuit, const std::vector<Chain> &chains, const TestProtocol &test)
{
    int count = circuit.node_count();

    // Constants of the tie cells alone
    std::vector<Value> values(count);
    for (int node : circuit.order) {
        Op op = circuit.op[node];
        values[node] = is_source(op) && op != OpConst0 && op != OpConst1
                           ? value_x()
                           : eval_node(op, circuit.fanin_begin(node), circuit.fanin_count(node), values.data());
    }

    // Observation points, and the nodes with a path to them through any
    // element that is not a scan flop
    auto backward = [&](const std::vector<int> &roots) {
        std::vector<uint8_t> mark(count, 0);
        std::vector<int> stack(roots);
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (mark[node])
                continue;
            mark[node] = 1;
            for (int i = 0; i < circuit.fanin_count(node); i++)
                stack.push_back(circuit.fanin_begin(node)[i]);
            if (circuit.op[node] == OpState) {
                const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
                if (seq.chain < 0)
                    for (int input : {seq.clock, seq.next, seq.enable, seq.data, seq.clear, seq.preset})
                        if (input >= 0)
                            stack.push_back(input);
            }
        }
        return mark;
    };
    std::vector<int> observation;
    for (const auto &seq : circuit.sequentials)
        if (seq.chain >= 0)
            for (const auto &pin : circuit.cells[seq.cell].pins)
                if (!pin.output)
                    observation.push_back(pin.node);
    std::vector<int> observed_ports = test.observe_ports;
    for (const auto &chain : chains)
        observed_ports.push_back(chain.scan_out_port);
    for (const auto &port : circuit.ports)
        if (!port.input && port.enable >= 0)
            observed_ports.push_back(&port - &circuit.ports[0]);
    for (int index : observed_ports) {
        observation.push_back(circuit.ports[index].data);
        if (circuit.ports[index].enable >= 0)
            observation.push_back(circuit.ports[index].enable);
    }
    std::vector<uint8_t> observable = backward(observation);
    std::vector<uint8_t> reaches_sram = backward(circuit.macro_loads);

    // A fault with no path to an observation point is unused even at its
    // tied value (a spare cell's own tie). A tied fault stays UD on an SRAM pin.
    int tied = 0, unused = 0, sram = 0;
    for (auto &fault : faults) {
        const Value &v = values[fault.node];
        bool at_tied_value = (fault.value == 0 && (v.zero & 1)) || (fault.value == 1 && (v.one & 1));
        if (!observable[fault.node] && !reaches_sram[fault.node]) {
            fault.fault_class = FaultClass::UD;
            fault.subclass = "unused";
            unused++;
        } else if (at_tied_value) {
            fault.fault_class = FaultClass::UD;
            fault.subclass = "tied";
            tied++;
        } else if (!observable[fault.node]) {
            fault.fault_class = FaultClass::AU;
            fault.subclass = "sram";
            sram++;
        }
    }
    log_line("structural classes: %d UD tied, %d UD unused, %d AU sram", tied, unused, sram);
}

std::string FaultList::describe(const Circuit &circuit, int fault) const
{
    const PinFault &pin_fault = pin_faults[faults[fault].representative];
    const Cell &cell = circuit.cells[pin_fault.cell];
    return cell.name + " " + cell.pins[pin_fault.pin].pin + (pin_fault.value ? " SA1" : " SA0");
}
