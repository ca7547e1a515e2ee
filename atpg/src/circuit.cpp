#include "circuit.h"
#include "log.h"

#include <algorithm>
#include <map>

const char *op_name(Op op)
{
    static const char *names[] = {"INPUT", "CONST0", "CONST1", "X", "STATE", "BUF", "NOT",
                                  "AND",   "NAND",   "OR",     "NOR", "XOR", "XNOR", "MUX"};
    return names[op];
}

int Circuit::add_node(Op node_op, std::vector<int> node_fanins, int cell, const std::string &name)
{
    int id = static_cast<int>(op.size());
    op.push_back(node_op);
    pending_fanins_.push_back(std::move(node_fanins));
    node_seq.push_back(-1);
    node_cell.push_back(cell);
    node_name.push_back(name);
    pending_net_.push_back(kNetOpen);
    return id;
}

void Circuit::set_driver(int net, int node, const std::string &where)
{
    if (net < 2)
        fail("%s drives a constant", where.c_str());
    if (driver_[net] >= 0)
        fail("net has two drivers: %s", where.c_str());
    driver_[net] = node;
}

int Circuit::find_port(const std::string &name) const
{
    for (size_t i = 0; i < ports.size(); i++)
        if (ports[i].name == name)
            return static_cast<int>(i);
    return -1;
}

int Circuit::find_cell(const std::string &name) const
{
    auto it = cell_index_.find(name);
    return it == cell_index_.end() ? -1 : it->second;
}

// Builds the expression from primitive nodes. NOT over AND, OR or XOR becomes
// NAND, NOR or XNOR, and the sum (!S*A)+(S*B) becomes a MUX, so that a known
// select with equal data gives a known output.
int Circuit::build_expr(const Expr &expr, int cell, const std::vector<std::pair<std::string, int>> &variables)
{
    switch (expr.kind) {
    case Expr::Const0:
        return add_node(OpConst0, {}, cell);
    case Expr::Const1:
        return add_node(OpConst1, {}, cell);
    case Expr::Var:
        for (const auto &variable : variables)
            if (variable.first == expr.name)
                return variable.second;
        fail("cell %s: expression names unknown pin %s", cells[cell].name.c_str(), expr.name.c_str());
    case Expr::Not: {
        const Expr &inner = expr.args[0];
        if (inner.kind == Expr::And || inner.kind == Expr::Or || inner.kind == Expr::Xor) {
            std::vector<int> inputs;
            for (const auto &arg : inner.args)
                inputs.push_back(build_expr(arg, cell, variables));
            Op inverted = inner.kind == Expr::And ? OpNand : inner.kind == Expr::Or ? OpNor : OpXnor;
            return add_node(inverted, inputs, cell);
        }
        return add_node(OpNot, {build_expr(inner, cell, variables)}, cell);
    }
    case Expr::Or:
        if (expr.args.size() == 2 && expr.args[0].kind == Expr::And && expr.args[1].kind == Expr::And &&
            expr.args[0].args.size() == 2 && expr.args[1].args.size() == 2) {
            // Look for the select as a variable in one term and its inverse in the other
            for (int a = 0; a < 2; a++) {
                for (int b = 0; b < 2; b++) {
                    const Expr &plain = expr.args[0].args[a];
                    const Expr &inverse = expr.args[1].args[b];
                    const Expr *select = nullptr;
                    bool select_in_first = false;
                    if (plain.kind == Expr::Var && inverse.kind == Expr::Not && inverse.args[0].kind == Expr::Var &&
                        inverse.args[0].name == plain.name) {
                        select = &plain;
                        select_in_first = true;
                    } else if (inverse.kind == Expr::Var && plain.kind == Expr::Not && plain.args[0].kind == Expr::Var &&
                               plain.args[0].name == inverse.name) {
                        select = &inverse;
                    }
                    if (!select)
                        continue;
                    const Expr &first_data = expr.args[0].args[1 - a];
                    const Expr &second_data = expr.args[1].args[1 - b];
                    int select_node = build_expr(*select, cell, variables);
                    int when_one = build_expr(select_in_first ? first_data : second_data, cell, variables);
                    int when_zero = build_expr(select_in_first ? second_data : first_data, cell, variables);
                    return add_node(OpMux, {select_node, when_zero, when_one}, cell);
                }
            }
        }
        [[fallthrough]];
    case Expr::And:
    case Expr::Xor: {
        std::vector<int> inputs;
        for (const auto &arg : expr.args)
            inputs.push_back(build_expr(arg, cell, variables));
        Op kind = expr.kind == Expr::And ? OpAnd : expr.kind == Expr::Or ? OpOr : OpXor;
        return add_node(kind, inputs, cell);
    }
    }
    return -1;
}

static const Connection *find_connection(const Instance &instance, const std::string &pin)
{
    for (const auto &connection : instance.connections)
        if (connection.pin == pin)
            return &connection;
    return nullptr;
}

static int scalar_net(const Instance &instance, const Connection *connection)
{
    if (!connection || connection->bits.empty())
        return kNetOpen;
    if (connection->bits.size() != 1)
        fail("%s pin %s: %zu bits on a scalar pin", instance.name.c_str(), connection->pin.c_str(), connection->bits.size());
    return connection->bits[0];
}

void Circuit::build_pad(const Instance &instance, const LibCell &lib)
{
    for (const auto &connection : instance.connections)
        if (!lib.find_pin(connection.pin))
            fail("%s: cell %s has no pin %s", instance.name.c_str(), lib.name.c_str(), connection.pin.c_str());
    for (const auto &pin : lib.pins) {
        int net = scalar_net(instance, find_connection(instance, pin.name));
        if (pin.direction == PinDirection::Inout)
            fail("%s: bidirectional pad pin %s is not supported", instance.name.c_str(), pin.name.c_str());
        if (pin.direction != PinDirection::Output || !pin.has_function || net == kNetOpen)
            continue;
        if (pin.function.kind != Expr::Var)
            fail("%s: pad pin %s has a function other than a pin", instance.name.c_str(), pin.name.c_str());
        int source_net = scalar_net(instance, find_connection(instance, pin.function.name));
        if (source_net == kNetOpen)
            fail("%s: pad pin %s is unconnected", instance.name.c_str(), pin.function.name.c_str());
        if (!pin.is_pad) {
            // Core side of an input pad: the net carries the port itself
            alias_.emplace_back(net, source_net);
            continue;
        }
        int port_index = -1;
        for (size_t i = 0; i < ports.size(); i++)
            if (ports[i].net == net)
                port_index = static_cast<int>(i);
        if (port_index < 0 || ports[port_index].input)
            fail("%s: pad pin %s does not reach an output port", instance.name.c_str(), pin.name.c_str());
        Port &port = ports[port_index];
        if (port.data != -1)
            fail("port %s is driven by two pads", port.name.c_str());
        // Nets for now, nodes after finish()
        port.data = source_net;
        external_nets_.push_back(source_net);
        if (pin.has_three_state) {
            const Expr &tri = pin.three_state;
            std::string enable_pin;
            if (tri.kind == Expr::Not && tri.args[0].kind == Expr::Var) {
                enable_pin = tri.args[0].name;
            } else if (tri.kind == Expr::Var) {
                enable_pin = tri.name;
                port.enable_low = true;
            } else {
                fail("%s: unsupported three_state on pad pin %s", instance.name.c_str(), pin.name.c_str());
            }
            port.enable = scalar_net(instance, find_connection(instance, enable_pin));
            if (port.enable == kNetOpen)
                fail("%s: pad enable %s is unconnected", instance.name.c_str(), enable_pin.c_str());
            external_nets_.push_back(port.enable);
        }
    }
}

void Circuit::build_macro(const Instance &instance, const LibCell *lib)
{
    int cell_index = static_cast<int>(cells.size());
    Cell cell;
    cell.name = instance.name;
    cell.lib = lib;
    cell.kind = CellKind::Macro;
    cells.push_back(cell);
    std::vector<int> alias_targets;
    for (const auto &alias : alias_)
        alias_targets.push_back(alias.first);
    std::sort(alias_targets.begin(), alias_targets.end());
    for (const auto &connection : instance.connections) {
        const LibPin *pin = lib ? lib->find_pin(connection.pin) : nullptr;
        if (lib && !pin)
            fail("%s: cell %s has no pin %s", instance.name.c_str(), lib->name.c_str(), connection.pin.c_str());
        int width = static_cast<int>(connection.bits.size());
        for (int i = 0; i < width; i++) {
            int net = connection.bits[i];
            if (net == kNetOpen)
                continue;
            bool output;
            if (pin) {
                if (pin->direction == PinDirection::Inout)
                    fail("%s: bidirectional macro pin %s is not supported", instance.name.c_str(), pin->name.c_str());
                output = pin->direction == PinDirection::Output;
            } else {
                // Without the macro's Liberty, a pin on a net that nothing else drives is an output
                output = net >= 2 && driver_[net] < 0 && !std::binary_search(alias_targets.begin(), alias_targets.end(), net);
            }
            if (output) {
                std::string name = instance.name + "/" + connection.pin;
                if (width > 1)
                    name += "[" + std::to_string(width - 1 - i) + "]";
                int node = add_node(OpUnknown, {}, cell_index, name);
                set_driver(net, node, name);
            } else {
                macro_load_nets_.push_back(net);
            }
        }
    }
}

void Circuit::build_cell(const Instance &instance, const Library &library)
{
    const LibCell *lib = library.find(instance.cell);
    int cell_index = static_cast<int>(cells.size());
    Cell cell;
    cell.name = instance.name;
    cell.lib = lib;
    for (const auto &connection : instance.connections)
        if (!lib->find_pin(connection.pin))
            fail("%s: cell %s has no pin %s", instance.name.c_str(), lib->name.c_str(), connection.pin.c_str());

    bool any_function = false, all_constant = true;
    for (const auto &pin : lib->pins) {
        if (pin.direction == PinDirection::Inout)
            fail("%s: inout pin %s is not supported", instance.name.c_str(), pin.name.c_str());
        if (pin.direction == PinDirection::Output) {
            if (pin.has_three_state)
                fail("%s: tri-state cell %s is not supported", instance.name.c_str(), lib->name.c_str());
            if (pin.has_function) {
                any_function = true;
                if (pin.function.kind != Expr::Const0 && pin.function.kind != Expr::Const1)
                    all_constant = false;
            }
        }
    }
    if (lib->ff.present)
        cell.kind = CellKind::Flop;
    else if (lib->latch.present)
        cell.kind = CellKind::Latch;
    else if (!lib->clock_gating.empty())
        cell.kind = CellKind::ClockGate;
    else if (any_function && all_constant)
        cell.kind = CellKind::Tie;
    else if (any_function)
        cell.kind = CellKind::Logic;
    else
        cell.kind = CellKind::NoFunction;
    cells.push_back(cell);

    // Input pins
    std::vector<std::pair<std::string, int>> variables;
    for (const auto &pin : lib->pins) {
        if (pin.direction != PinDirection::Input)
            continue;
        if (pin.is_bus)
            fail("%s: bus pin %s on a standard cell", instance.name.c_str(), pin.name.c_str());
        int net = scalar_net(instance, find_connection(instance, pin.name));
        if (net == kNetOpen)
            fail("%s: input pin %s is unconnected", instance.name.c_str(), pin.name.c_str());
        int node = add_node(OpBuf, {}, cell_index, instance.name + "/" + pin.name);
        pending_net_[node] = net;
        CellPin cell_pin;
        cell_pin.pin = pin.name;
        cell_pin.node = node;
        cell_pin.net = net;
        if (pin.signal_type == "test_scan_in")
            cell_pin.role = PinRole::ScanIn;
        else if (pin.signal_type == "test_scan_enable")
            cell_pin.role = PinRole::ScanEnable;
        cells[cell_index].pins.push_back(cell_pin);
        variables.emplace_back(pin.name, node);
    }

    auto mark_role = [&](const Expr &expr, PinRole role) {
        std::vector<std::string> names;
        expr_variables(expr, names);
        for (auto &cell_pin : cells[cell_index].pins)
            if (cell_pin.role == PinRole::Other && std::find(names.begin(), names.end(), cell_pin.pin) != names.end())
                cell_pin.role = role;
    };

    // Storage
    CellKind kind = cells[cell_index].kind;
    if (kind == CellKind::Flop || kind == CellKind::Latch) {
        const LibStorage &storage = kind == CellKind::Flop ? lib->ff : lib->latch;
        Sequential seq;
        seq.latch = kind == CellKind::Latch;
        seq.cell = cell_index;
        int seq_index = static_cast<int>(sequentials.size());
        seq.state = add_node(OpState, {}, cell_index, instance.name);
        node_seq[seq.state] = seq_index;
        std::vector<std::pair<std::string, int>> with_state = variables;
        with_state.emplace_back(storage.state, seq.state);
        if (seq.latch) {
            seq.enable = build_expr(storage.enable, cell_index, variables);
            seq.data = build_expr(storage.data_in, cell_index, variables);
            mark_role(storage.enable, PinRole::Clock);
        } else {
            seq.clock = build_expr(storage.clocked_on, cell_index, variables);
            seq.next = build_expr(storage.next_state, cell_index, variables);
            mark_role(storage.clocked_on, PinRole::Clock);
        }
        if (storage.has_clear) {
            seq.clear = build_expr(storage.clear, cell_index, variables);
            mark_role(storage.clear, PinRole::Clear);
        }
        if (storage.has_preset) {
            seq.preset = build_expr(storage.preset, cell_index, variables);
            mark_role(storage.preset, PinRole::Clear);
        }
        mark_role(seq.latch ? storage.data_in : storage.next_state, PinRole::Data);
        bool inverted_used = false;
        for (const auto &pin : lib->pins)
            if (pin.direction == PinDirection::Output && pin.has_function) {
                std::vector<std::string> names;
                expr_variables(pin.function, names);
                inverted_used |= std::find(names.begin(), names.end(), storage.inverted) != names.end();
            }
        if (inverted_used)
            with_state.emplace_back(storage.inverted, add_node(OpNot, {seq.state}, cell_index));
        variables = with_state;
        sequentials.push_back(seq);
        cells[cell_index].seq = seq_index;
    } else if (kind == CellKind::ClockGate) {
        const LibPin *clock = nullptr, *enable = nullptr, *test = nullptr, *out = nullptr;
        for (const auto &pin : lib->pins) {
            if (pin.clock_gate_clock)
                clock = &pin;
            if (pin.clock_gate_enable)
                enable = &pin;
            if (pin.clock_gate_test)
                test = &pin;
            if (pin.clock_gate_out)
                out = &pin;
        }
        if (!clock || !enable || !out)
            fail("%s: clock gate %s without clock, enable or output pin", instance.name.c_str(), lib->name.c_str());
        bool postcontrol = lib->clock_gating.find("postcontrol") != std::string::npos;
        if (lib->clock_gating.rfind("latch_posedge", 0) != 0)
            fail("%s: clock gate type %s is not supported", instance.name.c_str(), lib->clock_gating.c_str());
        auto pin_node = [&](const LibPin *pin) {
            for (const auto &variable : variables)
                if (variable.first == pin->name)
                    return variable.second;
            fail("%s: clock gate pin %s missing", instance.name.c_str(), pin->name.c_str());
        };
        for (auto &cell_pin : cells[cell_index].pins)
            if (cell_pin.pin == clock->name)
                cell_pin.role = PinRole::Clock;
        Sequential seq;
        seq.latch = true;
        seq.clock_gate = true;
        seq.cell = cell_index;
        int seq_index = static_cast<int>(sequentials.size());
        seq.state = add_node(OpState, {}, cell_index, instance.name);
        node_seq[seq.state] = seq_index;
        seq.enable = add_node(OpNot, {pin_node(clock)}, cell_index);
        if (test && !postcontrol)
            seq.data = add_node(OpOr, {pin_node(enable), pin_node(test)}, cell_index);
        else
            seq.data = add_node(OpBuf, {pin_node(enable)}, cell_index);
        int gated = seq.state;
        if (test && postcontrol)
            gated = add_node(OpOr, {seq.state, pin_node(test)}, cell_index);
        int root = add_node(OpAnd, {pin_node(clock), gated}, cell_index);
        sequentials.push_back(seq);
        cells[cell_index].seq = seq_index;
        variables.emplace_back("\x01gated_clock", root);
    }

    // Output pins
    for (const auto &pin : lib->pins) {
        if (pin.direction != PinDirection::Output)
            continue;
        int root;
        if (kind == CellKind::ClockGate && pin.clock_gate_out)
            root = variables.back().second;
        else if (pin.has_function)
            root = build_expr(pin.function, cell_index, variables);
        else
            continue;
        int node = add_node(OpBuf, {root}, cell_index, instance.name + "/" + pin.name);
        int net = scalar_net(instance, find_connection(instance, pin.name));
        if (net != kNetOpen)
            set_driver(net, node, instance.name + "/" + pin.name);
        CellPin cell_pin;
        cell_pin.pin = pin.name;
        cell_pin.output = true;
        cell_pin.role = PinRole::Output;
        cell_pin.node = node;
        cell_pin.net = net;
        cells[cell_index].pins.push_back(cell_pin);
    }
}

void Circuit::resolve_aliases(const Netlist &netlist)
{
    std::vector<std::pair<int, int>> pending = alias_;
    while (!pending.empty()) {
        std::vector<std::pair<int, int>> next;
        for (const auto &alias : pending) {
            if (driver_[alias.second] >= 0)
                set_driver(alias.first, driver_[alias.second], "assign to " + netlist.net_names[alias.first]);
            else
                next.push_back(alias);
        }
        if (next.size() == pending.size())
            fail("net %s is assigned from net %s, which has no driver", netlist.net_names[next[0].first].c_str(),
                 netlist.net_names[next[0].second].c_str());
        pending.swap(next);
    }
}

void Circuit::build(const Netlist &netlist, const Library &library)
{
    driver_.assign(netlist.net_names.size(), -1);
    driver_[kNetConst0] = add_node(OpConst0, {}, -1, "1'b0");
    driver_[kNetConst1] = add_node(OpConst1, {}, -1, "1'b1");

    for (const auto &bit : netlist.ports) {
        Port port;
        port.name = bit.name;
        port.input = bit.input;
        port.net = bit.net;
        if (bit.input) {
            port.node = add_node(OpInput, {}, -1, bit.name);
            set_driver(bit.net, port.node, "port " + bit.name);
        }
        ports.push_back(port);
    }

    for (const auto &instance : netlist.instances) {
        const LibCell *lib = library.find(instance.cell);
        bool macro = instance.cell.rfind("RM_IHPSG13_", 0) == 0;
        if (macro) {
            macros_.push_back(&instance);
        } else if (!lib) {
            fail("%s line %d: cell %s is in no Liberty file", instance.name.c_str(), instance.line, instance.cell.c_str());
        } else if (lib->is_pad_cell) {
            Cell cell;
            cell.name = instance.name;
            cell.lib = lib;
            cell.kind = CellKind::Pad;
            cells.push_back(cell);
            build_pad(instance, *lib);
        } else {
            build_cell(instance, library);
        }
    }
    for (const auto &assign : netlist.assigns)
        alias_.push_back(assign);
    for (const Instance *instance : macros_)
        build_macro(*instance, library.find(instance->cell));
    resolve_aliases(netlist);
    finish(netlist);
}

void Circuit::finish(const Netlist &netlist)
{
    int count = node_count();
    for (int node = 0; node < count; node++) {
        int net = pending_net_[node];
        if (net == kNetOpen)
            continue;
        int driver = driver_[net];
        if (driver < 0)
            fail("net %s has loads but no driver (%s)", netlist.net_names[net].c_str(), node_name[node].c_str());
        pending_fanins_[node].assign(1, driver);
    }
    for (auto &port : ports) {
        if (port.input)
            continue;
        if (port.data == -1) {
            port.data = driver_[port.net];
            external_nets_.push_back(port.net);
        } else {
            port.data = driver_[port.data];
        }
        if (port.data < 0)
            fail("output port %s has no driver", port.name.c_str());
        if (port.enable != -1) {
            port.enable = driver_[port.enable];
            if (port.enable < 0)
                fail("enable of output port %s has no driver", port.name.c_str());
        }
    }
    external_sinks.assign(count, 0);
    for (int net : external_nets_)
        if (driver_[net] >= 0)
            external_sinks[driver_[net]] = 1;
    for (int net : macro_load_nets_) {
        if (driver_[net] < 0)
            fail("SRAM input net %s has no driver", netlist.net_names[net].c_str());
        macro_loads.push_back(driver_[net]);
        external_sinks[driver_[net]] = 1;
    }
    std::sort(macro_loads.begin(), macro_loads.end());
    macro_loads.erase(std::unique(macro_loads.begin(), macro_loads.end()), macro_loads.end());

    compress(pending_fanins_);
    pending_fanins_.clear();
    pending_fanins_.shrink_to_fit();
    levelize();
    for (size_t i = 0; i < cells.size(); i++)
        cell_index_[cells[i].name] = static_cast<int>(i);

    int flops = 0, latches = 0;
    for (const auto &seq : sequentials)
        (seq.latch ? latches : flops)++;
    log_line("circuit: %zu cells, %d nodes, %d levels, %d flops, %d latches and clock gates, %zu SRAM loads",
             cells.size(), count, max_level, flops, latches, macro_loads.size());
}

void Circuit::compress(const std::vector<std::vector<int>> &node_fanins)
{
    int count = static_cast<int>(node_fanins.size());
    fanin_start.assign(count + 1, 0);
    for (int node = 0; node < count; node++)
        fanin_start[node + 1] = fanin_start[node] + static_cast<int>(node_fanins[node].size());
    fanins.resize(fanin_start[count]);
    std::vector<int> fanout_counts(count, 0);
    for (int node = 0; node < count; node++) {
        std::copy(node_fanins[node].begin(), node_fanins[node].end(), fanins.begin() + fanin_start[node]);
        for (int fanin : node_fanins[node])
            fanout_counts[fanin]++;
    }
    fanout_start.assign(count + 1, 0);
    for (int node = 0; node < count; node++)
        fanout_start[node + 1] = fanout_start[node] + fanout_counts[node];
    fanouts.resize(fanout_start[count]);
    std::vector<int> fill(fanout_start.begin(), fanout_start.end() - 1);
    for (int node = 0; node < count; node++)
        for (int i = fanin_start[node]; i < fanin_start[node + 1]; i++)
            fanouts[fill[fanins[i]]++] = node;
}

void Circuit::renumber(const std::vector<int> &new_id)
{
    int count = node_count();
    auto move = [&](auto &table) {
        auto old = table;
        for (int node = 0; node < count; node++)
            table[new_id[node]] = old[node];
    };
    auto map = [&](int &node) {
        if (node >= 0)
            node = new_id[node];
    };
    std::vector<std::vector<int>> node_fanins(count);
    for (int node = 0; node < count; node++)
        for (int i = fanin_start[node]; i < fanin_start[node + 1]; i++)
            node_fanins[new_id[node]].push_back(new_id[fanins[i]]);
    move(op);
    move(node_seq);
    move(node_cell);
    move(external_sinks);
    move(node_name);
    for (auto &cell : cells)
        for (auto &pin : cell.pins)
            map(pin.node);
    for (auto &seq : sequentials)
        for (int *node : {&seq.state, &seq.clock, &seq.next, &seq.enable, &seq.data, &seq.clear, &seq.preset})
            map(*node);
    for (auto &port : ports)
        for (int *node : {&port.node, &port.data, &port.enable})
            map(*node);
    for (int &node : macro_loads)
        map(node);
    std::sort(macro_loads.begin(), macro_loads.end());
    for (int &node : driver_)
        map(node);
    compress(node_fanins);
    levelize();
}

void Circuit::levelize()
{
    int count = node_count();
    level.assign(count, 0);
    order.clear();
    order.reserve(count);
    std::vector<int> waiting(count);
    for (int node = 0; node < count; node++) {
        waiting[node] = fanin_count(node);
        if (is_source(op[node])) {
            if (waiting[node])
                fail("source node %d has fanins", node);
            order.push_back(node);
        } else if (waiting[node] == 0) {
            fail("gate node %d (%s) has no fanin", node, node_name[node].c_str());
        }
    }
    for (size_t head = 0; head < order.size(); head++) {
        int node = order[head];
        for (int i = fanout_start[node]; i < fanout_start[node + 1]; i++) {
            int next = fanouts[i];
            level[next] = std::max(level[next], level[node] + 1);
            if (--waiting[next] == 0)
                order.push_back(next);
        }
    }
    if (static_cast<int>(order.size()) != count) {
        for (int node = 0; node < count; node++)
            if (waiting[node] && !node_name[node].empty())
                fail("combinational loop through %s", node_name[node].c_str());
        fail("combinational loop");
    }
    max_level = 0;
    for (int node = 0; node < count; node++)
        max_level = std::max(max_level, level[node]);
}
