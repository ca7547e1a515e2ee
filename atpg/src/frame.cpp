#include "frame.h"
#include "eval.h"
#include "log.h"

#include <algorithm>
#include <cstdio>

namespace {

struct Builder {
    std::vector<Op> op;
    std::vector<std::vector<int>> fanins;
    std::vector<FrameSource> source;
    std::vector<std::string> name, origin;

    int add(Op node_op, std::vector<int> in, FrameSource kind = FrameSource::Gate, const std::string &label = "",
            const std::string &from = "")
    {
        op.push_back(node_op);
        fanins.push_back(std::move(in));
        source.push_back(kind);
        name.push_back(label);
        origin.push_back(from);
        return static_cast<int>(op.size()) - 1;
    }
    int constant(int value, const std::string &label, const std::string &from)
    {
        return add(value ? OpConst1 : OpConst0, {}, FrameSource::Const, label, from);
    }
};

std::string chain_label(const Sequential &seq)
{
    return "chain " + std::to_string(seq.chain + 1) + " " + std::to_string(seq.position + 1);
}

} // namespace

// A latch whose enable is 1 with the clock low (the lockup latches and the
// clock gate's latch) passes its data in the frame. During the pulse its
// enable falls, so the pulse copy of the clock cone reads the value it held.
Frame build_frame(const Circuit &circuit, const TestProtocol &test, const std::vector<Value> &post_setup,
                  bool reset_capture)
{
    Builder builder;
    int count = circuit.node_count();
    std::vector<int> map(count, -1), map_pulse(count, -1);
    // Every copy of a node after the clock pulse or a clear, for its fault sites
    std::vector<std::vector<int>> copies(count);
    std::vector<int> hold_value(count, 0);
    for (const auto &hold : test.holds)
        hold_value[hold.first] = hold.second;
    if (reset_capture)
        hold_value[test.reset_node] = test.reset_value;
    hold_value[test.scan_enable_node] = 1 - test.scan_enable_value;
    hold_value[test.clock_node] = 0;
    std::vector<int> free_port_of(count, -1);
    for (int index : test.free_ports)
        free_port_of[circuit.ports[index].node] = index;

    // Sources and gates of the circuit, one to one
    std::vector<int> latch_nodes;
    for (int node = 0; node < count; node++) {
        Op op = circuit.op[node];
        if (op == OpInput) {
            const std::string &port = circuit.node_name[node];
            if (free_port_of[node] >= 0)
                map[node] = builder.add(OpInput, {}, FrameSource::Input, port);
            else
                map[node] = builder.constant(hold_value[node], port, "hold");
        } else if (op == OpConst0 || op == OpConst1) {
            map[node] = builder.constant(op == OpConst1, circuit.node_name[node], "tie");
        } else if (op == OpUnknown) {
            map[node] = builder.add(OpUnknown, {}, FrameSource::XSource, circuit.node_name[node]);
        } else if (op == OpState) {
            const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
            const std::string &cell = circuit.cells[seq.cell].name;
            const Value &state = post_setup[node];
            if (seq.chain >= 0) {
                map[node] = builder.add(OpInput, {}, FrameSource::Input, chain_label(seq));
            } else if (seq.latch && (post_setup[seq.enable].one & 1)) {
                map[node] = builder.add(OpBuf, {});
                latch_nodes.push_back(node);
            } else if (known(state)) {
                map[node] = builder.constant(state.one & 1 ? 1 : 0, cell, "mode");
            } else {
                map[node] = builder.add(OpUnknown, {}, FrameSource::XSource, cell);
            }
        } else {
            map[node] = builder.add(op, {});
        }
    }
    for (int node = 0; node < count; node++)
        if (!is_source(circuit.op[node]))
            for (int i = 0; i < circuit.fanin_count(node); i++)
                builder.fanins[map[node]].push_back(map[circuit.fanin_begin(node)[i]]);
    for (int node : latch_nodes)
        builder.fanins[map[node]].push_back(map[circuit.sequentials[circuit.node_seq[node]].data]);

    // Clock cone during the pulse
    if (!reset_capture) {
        std::vector<uint8_t> in_cone(count, 0);
        in_cone[test.clock_node] = 1;
        map_pulse[test.clock_node] = builder.constant(1, circuit.node_name[test.clock_node], "hold");
        copies[test.clock_node].push_back(map_pulse[test.clock_node]);
        for (int node : circuit.order) {
            if (is_source(circuit.op[node]) || in_cone[node])
                continue;
            bool reached = false;
            for (int i = 0; i < circuit.fanin_count(node); i++)
                reached |= in_cone[circuit.fanin_begin(node)[i]] != 0;
            if (!reached)
                continue;
            in_cone[node] = 1;
            std::vector<int> in;
            for (int i = 0; i < circuit.fanin_count(node); i++) {
                int fanin = circuit.fanin_begin(node)[i];
                in.push_back(in_cone[fanin] ? map_pulse[fanin] : map[fanin]);
            }
            map_pulse[node] = builder.add(circuit.op[node], in);
            copies[node].push_back(map_pulse[node]);
        }
    }

    // Reset cone once the pulse has cleared the scan flops
    // A clear can come from a flop that the same pulse clears (a reset
    // synchronizer with a broken bypass, or a soft reset register), and that
    // flop's own clear from another such flop. The clears are evaluated on
    // the loaded state and then once more for each flop of the longest such
    // cascade, each time on the state that the evaluations before cleared.
    // Faults only cut paths, so the netlist's structure bounds the cascade
    // for every fault. Each copy takes the fault sites of its circuit node.
    if (reset_capture) {
        std::vector<uint8_t> feeds_clear(count, 0);
        std::vector<int> stack;
        for (const auto &seq : circuit.sequentials)
            for (int pin : {seq.clear, seq.preset})
                if (pin >= 0)
                    stack.push_back(pin);
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (feeds_clear[node])
                continue;
            feeds_clear[node] = 1;
            if (!is_source(circuit.op[node]))
                for (int i = 0; i < circuit.fanin_count(node); i++)
                    stack.push_back(circuit.fanin_begin(node)[i]);
        }

        // Scan flops that feed a clear, and which of them each one's clear
        // and preset reach
        std::vector<int> feeding, feeding_of(count, -1);
        for (size_t index = 0; index < circuit.sequentials.size(); index++) {
            const Sequential &seq = circuit.sequentials[index];
            if (seq.chain >= 0 && !seq.latch && feeds_clear[seq.state]) {
                feeding_of[seq.state] = static_cast<int>(feeding.size());
                feeding.push_back(static_cast<int>(index));
            }
        }
        std::vector<std::vector<int>> upstream(feeding.size());
        std::vector<int> cone_of(count, -1);
        for (size_t g = 0; g < feeding.size(); g++) {
            const Sequential &target = circuit.sequentials[feeding[g]];
            for (int pin : {target.clear, target.preset})
                if (pin >= 0)
                    stack.push_back(pin);
            while (!stack.empty()) {
                int node = stack.back();
                stack.pop_back();
                if (cone_of[node] == static_cast<int>(g))
                    continue;
                cone_of[node] = static_cast<int>(g);
                if (feeding_of[node] >= 0)
                    upstream[g].push_back(feeding_of[node]);
                if (!is_source(circuit.op[node]))
                    for (int i = 0; i < circuit.fanin_count(node); i++)
                        stack.push_back(circuit.fanin_begin(node)[i]);
            }
        }
        // Longest cascade, in flops; a loop among them bounds it by their count
        std::vector<int> depth(feeding.size(), 0), state(feeding.size(), 0);
        bool loop = false;
        int rounds = 0, deepest = -1;
        for (size_t root = 0; root < feeding.size() && !loop; root++) {
            std::vector<std::pair<int, size_t>> walk;
            if (state[root] == 0) {
                walk.emplace_back(static_cast<int>(root), 0);
                state[root] = 1;
            }
            while (!walk.empty() && !loop) {
                int g = walk.back().first;
                size_t &next = walk.back().second;
                if (next < upstream[g].size()) {
                    int u = upstream[g][next++];
                    if (state[u] == 1)
                        loop = true;
                    else if (state[u] == 0) {
                        state[u] = 1;
                        walk.emplace_back(u, 0);
                    }
                    continue;
                }
                depth[g] = 1;
                for (int u : upstream[g])
                    depth[g] = std::max(depth[g], depth[u] + 1);
                state[g] = 2;
                if (depth[g] > rounds) {
                    rounds = depth[g];
                    deepest = g;
                }
                walk.pop_back();
            }
        }
        if (loop) {
            rounds = static_cast<int>(feeding.size());
            log_line("frame (reset capture): %zu scan flops feed a clear, with a loop among them: %d evaluations of "
                     "the clears after the first",
                     feeding.size(), rounds);
        } else {
            std::string chain;
            for (int g = deepest; g >= 0;) {
                chain += (chain.empty() ? "" : " <- ") + circuit.cells[circuit.sequentials[feeding[g]].cell].name;
                int below = -1;
                for (int u : upstream[g])
                    if (depth[u] == depth[g] - 1 && u != g)
                        below = u;
                g = depth[g] > 1 ? below : -1;
            }
            log_line("frame (reset capture): %zu scan flops feed a clear, cascades of up to %d of them: %d "
                     "evaluations of the clears after the first%s%s",
                     feeding.size(), rounds, rounds, chain.empty() ? "" : ", deepest ", chain.c_str());
        }

        std::vector<int> copy_round(count, 0);
        for (int round = 1; round <= rounds; round++) {
            for (int g : feeding) {
                const Sequential &seq = circuit.sequentials[g];
                int value;
                if (round == 1) {
                    value = map[seq.state];
                    if (seq.preset >= 0)
                        value = builder.add(OpOr, {value, map[seq.preset]});
                    if (seq.clear >= 0)
                        value = builder.add(OpAnd, {value, builder.add(OpNot, {map[seq.clear]})});
                } else {
                    bool preset = seq.preset >= 0 && copy_round[seq.preset] == round - 1;
                    bool clear = seq.clear >= 0 && copy_round[seq.clear] == round - 1;
                    if (!preset && !clear)
                        continue;
                    value = map_pulse[seq.state];
                    if (preset)
                        value = builder.add(OpOr, {value, map_pulse[seq.preset]});
                    if (clear)
                        value = builder.add(OpAnd, {value, builder.add(OpNot, {map_pulse[seq.clear]})});
                }
                map_pulse[seq.state] = value;
                copy_round[seq.state] = round;
                copies[seq.state].push_back(value);
            }
            for (int node : circuit.order) {
                if (is_source(circuit.op[node]) || !feeds_clear[node])
                    continue;
                bool reached = false;
                for (int i = 0; i < circuit.fanin_count(node); i++)
                    reached |= copy_round[circuit.fanin_begin(node)[i]] == round;
                if (!reached)
                    continue;
                std::vector<int> in;
                for (int i = 0; i < circuit.fanin_count(node); i++) {
                    int fanin = circuit.fanin_begin(node)[i];
                    in.push_back(map_pulse[fanin] >= 0 ? map_pulse[fanin] : map[fanin]);
                }
                map_pulse[node] = builder.add(circuit.op[node], in);
                copy_round[node] = round;
                copies[node].push_back(map_pulse[node]);
            }
        }
    }
    auto settled = [&](int node) { return map_pulse[node] >= 0 ? map_pulse[node] : map[node]; };

    // Inputs and observe points
    std::vector<int> inputs, input_port, input_chain, input_position;
    for (int index : test.free_ports) {
        inputs.push_back(map[circuit.ports[index].node]);
        input_port.push_back(index);
        input_chain.push_back(-1);
        input_position.push_back(-1);
    }
    std::vector<int> observes, observe_chain, observe_position;
    std::vector<std::string> observe_name;
    // Ports are strobed before the pulse, so a reset capture observes them in the clock frame
    for (int index : test.observe_ports) {
        if (reset_capture)
            break;
        const Port &port = circuit.ports[index];
        for (int node : {port.data, port.enable}) {
            if (node < 0)
                continue;
            observes.push_back(map[node]);
            observe_name.push_back(port.name);
            observe_chain.push_back(-1);
            observe_position.push_back(-1);
        }
    }
    for (const auto &chain : test.chains)
        for (int position = 0; position < chain.length(); position++) {
            const Sequential &seq = circuit.sequentials[chain.flops[position]];
            inputs.push_back(map[seq.state]);
            input_port.push_back(-1);
            input_chain.push_back(chain.number - 1);
            input_position.push_back(position);

            // Captured value: clear ? 0 : (clocked ? next_state : Q)
            int value;
            if (reset_capture) {
                // Set or cleared if any evaluation sets or clears it
                auto evaluations = [&](int pin) {
                    std::vector<int> list = copies[pin];
                    if (list.empty())
                        list.push_back(map[pin]);
                    return list;
                };
                value = settled(seq.state);
                if (seq.preset >= 0) {
                    value = builder.add(OpOr, {value, map[seq.preset]});
                    for (int preset : evaluations(seq.preset))
                        value = builder.add(OpOr, {value, preset});
                }
                if (seq.clear >= 0) {
                    value = builder.add(OpAnd, {value, builder.add(OpNot, {map[seq.clear]})});
                    for (int clear : evaluations(seq.clear))
                        value = builder.add(OpAnd, {value, builder.add(OpNot, {clear})});
                }
            } else {
                int clock = map[seq.clock];
                int clock_pulse = map_pulse[seq.clock] >= 0 ? map_pulse[seq.clock] : clock;
                int low_before = builder.add(OpNot, {clock});
                int clocked = builder.add(OpAnd, {low_before, clock_pulse});
                value = builder.add(OpMux, {clocked, map[seq.state], map[seq.next]});
                if (seq.preset >= 0)
                    value = builder.add(OpOr, {value, map[seq.preset]});
                if (seq.clear >= 0) {
                    int not_clear = builder.add(OpNot, {map[seq.clear]});
                    value = builder.add(OpAnd, {value, not_clear});
                }
            }
            observes.push_back(value);
            observe_name.push_back(chain_label(seq));
            observe_chain.push_back(chain.number - 1);
            observe_position.push_back(position);
        }

    // Mode flops must neither clock nor clear in the capture cycle
    std::vector<std::pair<int, std::string>> mode_checks;
    for (const auto &seq : circuit.sequentials) {
        if (seq.chain >= 0 || seq.latch)
            continue;
        const std::string &cell = circuit.cells[seq.cell].name;
        int clock_pulse = !reset_capture && map_pulse[seq.clock] >= 0 ? map_pulse[seq.clock] : map[seq.clock];
        mode_checks.emplace_back(builder.add(OpAnd, {builder.add(OpNot, {map[seq.clock]}), clock_pulse}), cell + " clock");
        for (int pin : {seq.clear, seq.preset}) {
            if (pin < 0)
                continue;
            const char *what = pin == seq.clear ? " clear" : " preset";
            mode_checks.emplace_back(map[pin], cell + what);
            if (reset_capture)
                for (int copy : copies[pin])
                    mode_checks.emplace_back(copy, cell + what + " after the clear");
        }
    }

    // Topological numbering
    int total = static_cast<int>(builder.op.size());
    std::vector<int> waiting(total), consumers_start(total + 1, 0), consumers;
    for (int node = 0; node < total; node++) {
        waiting[node] = static_cast<int>(builder.fanins[node].size());
        for (int fanin : builder.fanins[node])
            consumers_start[fanin + 1]++;
    }
    for (int node = 0; node < total; node++)
        consumers_start[node + 1] += consumers_start[node];
    consumers.resize(consumers_start[total]);
    {
        std::vector<int> fill(consumers_start.begin(), consumers_start.end() - 1);
        for (int node = 0; node < total; node++)
            for (int fanin : builder.fanins[node])
                consumers[fill[fanin]++] = node;
    }
    std::vector<int> order;
    order.reserve(total);
    for (int node = 0; node < total; node++)
        if (waiting[node] == 0) {
            if (builder.source[node] == FrameSource::Gate)
                fail("frame: gate without fanin");
            order.push_back(node);
        }
    for (size_t head = 0; head < order.size(); head++)
        for (int i = consumers_start[order[head]]; i < consumers_start[order[head] + 1]; i++)
            if (--waiting[consumers[i]] == 0)
                order.push_back(consumers[i]);
    if (static_cast<int>(order.size()) != total)
        fail("frame: combinational loop through a transparent latch");
    std::vector<int> renumber(total);
    for (int i = 0; i < total; i++)
        renumber[order[i]] = i;

    Frame frame;
    frame.reset_capture = reset_capture;
    frame.op.resize(total);
    frame.source.resize(total);
    frame.name.resize(total);
    frame.origin.resize(total);
    frame.level.assign(total, 0);
    frame.fanin_start.assign(total + 1, 0);
    for (int i = 0; i < total; i++) {
        int old = order[i];
        frame.op[i] = builder.op[old];
        frame.source[i] = builder.source[old];
        frame.name[i] = builder.name[old];
        frame.origin[i] = builder.origin[old];
        frame.fanin_start[i + 1] = frame.fanin_start[i] + static_cast<int>(builder.fanins[old].size());
        for (int fanin : builder.fanins[old]) {
            frame.fanins.push_back(renumber[fanin]);
            frame.level[i] = std::max(frame.level[i], frame.level[renumber[fanin]] + 1);
        }
        frame.max_level = std::max(frame.max_level, frame.level[i]);
    }
    std::vector<int> fanout_counts(total, 0);
    for (int fanin : frame.fanins)
        fanout_counts[fanin]++;
    frame.fanout_start.assign(total + 1, 0);
    for (int i = 0; i < total; i++)
        frame.fanout_start[i + 1] = frame.fanout_start[i] + fanout_counts[i];
    frame.fanouts.resize(frame.fanout_start[total]);
    {
        std::vector<int> fill(frame.fanout_start.begin(), frame.fanout_start.end() - 1);
        for (int i = 0; i < total; i++)
            for (int k = frame.fanin_start[i]; k < frame.fanin_start[i + 1]; k++)
                frame.fanouts[fill[frame.fanins[k]]++] = i;
    }
    for (int node : inputs)
        frame.inputs.push_back(renumber[node]);
    frame.input_port = input_port;
    frame.input_chain = input_chain;
    frame.input_position = input_position;
    for (int node : observes)
        frame.observes.push_back(renumber[node]);
    frame.observe_name = observe_name;
    frame.observe_chain = observe_chain;
    frame.observe_position = observe_position;
    frame.observe_slot.assign(total, -1);
    for (size_t i = 0; i < frame.observes.size(); i++) {
        if (frame.observe_slot[frame.observes[i]] >= 0)
            fail("frame: observe node %s shared", frame.observe_name[i].c_str());
        frame.observe_slot[frame.observes[i]] = static_cast<int>(i);
    }
    frame.site.assign(count, -1);
    frame.copy_start.assign(count + 1, 0);
    for (int node = 0; node < count; node++) {
        frame.site[node] = renumber[map[node]];
        for (int copy : copies[node])
            frame.copies.push_back(renumber[copy]);
        frame.copy_start[node + 1] = static_cast<int>(frame.copies.size());
    }

    // With every input at X: transparent latches must be open, mode flops still
    std::vector<Value> values(total);
    for (int i = 0; i < total; i++)
        values[i] = frame.source[i] == FrameSource::Gate || frame.source[i] == FrameSource::Const
                        ? eval_node(frame.op[i], frame.fanin_begin(i), frame.fanin_count(i), values.data())
                        : value_x();
    for (int node : latch_nodes) {
        const Sequential &seq = circuit.sequentials[circuit.node_seq[node]];
        if (!(values[renumber[map[seq.enable]]].one & 1))
            fail("frame: latch %s is not open for every pattern in the capture cycle", circuit.cells[seq.cell].name.c_str());
    }
    for (const auto &check : mode_checks)
        if (!(values[renumber[check.first]].zero & 1))
            fail("frame: %s may be active in the %s capture", check.second.c_str(), reset_capture ? "reset" : "clock");

    int sources[4] = {0, 0, 0, 0};
    for (int i = 0; i < total; i++)
        sources[static_cast<int>(frame.source[i])]++;
    log_line("frame (%s capture): %d nodes, %d levels, %zu inputs, %d X sources, %d constants, %zu observe points, %zu "
             "open latches",
             reset_capture ? "reset" : "clock", total, frame.max_level, frame.inputs.size(), sources[2], sources[3],
             frame.observes.size(), latch_nodes.size());
    return frame;
}

void write_frame(const Frame &frame, const std::string &path)
{
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        fail("cannot write %s", path.c_str());
    for (int i = 0; i < frame.node_count(); i++) {
        switch (frame.source[i]) {
        case FrameSource::Input:
            std::fprintf(file, "input %d %s\n", i, frame.name[i].c_str());
            break;
        case FrameSource::XSource:
            std::fprintf(file, "xsource %d %s\n", i, frame.name[i].c_str());
            break;
        case FrameSource::Const:
            std::fprintf(file, "const %d %d %s\n", i, frame.op[i] == OpConst1 ? 1 : 0, frame.origin[i].c_str());
            break;
        case FrameSource::Gate:
            std::fprintf(file, "gate %d %s", i, op_name(frame.op[i]));
            for (int k = 0; k < frame.fanin_count(i); k++)
                std::fprintf(file, " %d", frame.fanin_begin(i)[k]);
            std::fputc('\n', file);
            break;
        }
    }
    for (size_t i = 0; i < frame.observes.size(); i++)
        std::fprintf(file, "observe %d %s\n", frame.observes[i], frame.observe_name[i].c_str());
    if (std::fclose(file) != 0)
        fail("cannot write %s", path.c_str());
}
