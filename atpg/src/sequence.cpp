#include "sequence.h"
#include "log.h"

#include <algorithm>

PortValue port_value(const Simulator &sim, const Port &port)
{
    const Value &data = sim.value(port.data);
    if (port.enable < 0)
        return PortValue{data.one, data.zero, 0};
    Value enable = sim.value(port.enable);
    if (port.enable_low)
        enable = Value{enable.zero, enable.one};
    return PortValue{enable.one & data.one, enable.one & data.zero, enable.zero};
}

void StrobeLog::strobe(const PortValue &value)
{
    if (record) {
        char c = (value.z & 1) ? 'Z' : (value.one & 1) ? '1' : (value.zero & 1) ? '0' : 'X';
        values.push_back(c);
        return;
    }
    char good = values[next++];
    if (good == 'X')
        return;
    uint64_t unknown = ~(value.one | value.zero | value.z);
    if (good == '0')
        detected |= value.one | value.z;
    else if (good == '1')
        detected |= value.zero | value.z;
    else
        detected |= value.one | value.zero;
    possible |= unknown;
}

int TestProtocol::input_port_node(const std::string &name, const char *what) const
{
    int index = circuit.find_port(name);
    if (index < 0 || !circuit.ports[index].input)
        fail("protocol: %s %s is not an input port", what, name.c_str());
    return circuit.ports[index].node;
}

TestProtocol::TestProtocol(const Circuit &circuit_in, const Protocol &protocol, const std::vector<Chain> &chains_in)
    : circuit(circuit_in), chains(chains_in)
{
    for (const auto &port : circuit.ports)
        if (port.input)
            input_nodes.push_back(port.node);
    clock_node = input_port_node(protocol.clock, "clock");
    scan_enable_node = input_port_node(protocol.scan_enable, "scan_enable");
    scan_enable_value = protocol.scan_enable_value;
    if (!protocol.reset.empty()) {
        reset_node = input_port_node(protocol.reset, "reset");
        reset_value = protocol.reset_value;
    }
    std::vector<int> named{clock_node, scan_enable_node};
    for (const auto &hold : protocol.holds) {
        holds.emplace_back(input_port_node(hold.first, "hold"), hold.second);
        named.push_back(holds.back().first);
    }
    std::vector<int> scan_inputs;
    for (const auto &chain : chains)
        scan_inputs.push_back(circuit.ports[chain.scan_in_port].node);
    for (const auto &name : protocol.frees) {
        int node = input_port_node(name, "free");
        free_ports.push_back(circuit.find_port(name));
        if (std::find(scan_inputs.begin(), scan_inputs.end(), node) == scan_inputs.end())
            free_nodes.push_back(node);
        named.push_back(node);
    }
    std::sort(named.begin(), named.end());
    if (std::adjacent_find(named.begin(), named.end()) != named.end())
        fail("protocol: a port has two roles");
    if (reset_node >= 0 && std::find(holds.begin(), holds.end(), std::make_pair(reset_node, 1 - reset_value)) == holds.end())
        fail("protocol: the reset port must be held at its inactive value");
    for (const auto &name : protocol.observes) {
        int index = circuit.find_port(name);
        if (index < 0 || circuit.ports[index].input)
            fail("protocol: observe %s is not an output port", name.c_str());
        observe_ports.push_back(index);
    }
    for (const auto &step : protocol.setup) {
        Step resolved;
        resolved.line = step.line;
        for (const auto &input : step.inputs)
            resolved.inputs.emplace_back(input_port_node(input.first, "setup input"), input.second);
        if (!step.pulse.empty())
            resolved.pulse = input_port_node(step.pulse, "pulse");
        for (const auto &expect : step.expects) {
            int index = circuit.find_port(expect.first);
            if (index < 0 || circuit.ports[index].input)
                fail("protocol line %d: expect %s is not an output port", step.line, expect.first.c_str());
            resolved.expects.emplace_back(index, expect.second);
        }
        steps_.push_back(resolved);
    }
    for (const auto &chain : chains) {
        longest_ = std::max(longest_, chain.length());
        trace_flops.insert(trace_flops.end(), chain.flops.begin(), chain.flops.end());
    }
    flush_cycles_ = longest_ + 16;
}

void TestProtocol::run_setup(Simulator &sim, StrobeLog &log) const
{
    // Inputs not named on a setup line keep their value, starting at 0
    for (int node : input_nodes)
        sim.set_input(node, value_of(0));
    for (const auto &step : steps_) {
        for (const auto &input : step.inputs)
            sim.set_input(input.first, value_of(input.second));
        sim.settle();
        if (step.pulse >= 0) {
            sim.set_input(step.pulse, value_of(1));
            sim.settle();
            sim.set_input(step.pulse, value_of(0));
            sim.settle();
        }
        for (const auto &expect : step.expects)
            log.strobe(port_value(sim, circuit.ports[expect.first]));
    }
}

void TestProtocol::enter_shift(Simulator &sim) const
{
    for (const auto &hold : holds)
        sim.set_input(hold.first, value_of(hold.second));
    for (int node : free_nodes)
        sim.set_input(node, value_of(0));
    sim.set_input(clock_node, value_of(0));
    sim.set_input(scan_enable_node, value_of(scan_enable_value));
    sim.settle();
}

// The flush leaves 0011 repeated from position 1 in every chain.
int TestProtocol::flush_bit(int cycle) const
{
    int position = flush_cycles_ - cycle + 1;
    return ((position - 1) % 4) >= 2 ? 1 : 0;
}

void TestProtocol::run_flush(Simulator &sim, StrobeLog &log, uint32_t chain_mask, FlushTrace *record,
                             const FlushTrace *replay, const std::vector<int> *driven) const
{
    if (record)
        record->states.clear();
    for (int cycle = 1; cycle <= flush_cycles_; cycle++) {
        sim.set_input(clock_node, value_of(0));
        for (const auto &chain : chains)
            sim.set_input(circuit.ports[chain.scan_in_port].node, value_of(flush_bit(cycle)));
        sim.settle();
        for (const auto &chain : chains)
            if (cycle > chain.length()) {
                if ((chain_mask >> (chain.number - 1)) & 1)
                    log.strobe(port_value(sim, circuit.ports[chain.scan_out_port]));
                else
                    log.skip();
            }
        sim.set_input(clock_node, value_of(1));
        if (replay)
            for (int entry : *driven)
                sim.set_state(trace_flops[entry], replay->states[cycle - 1][entry]);
        sim.settle();
        if (record) {
            record->states.emplace_back();
            for (int s : trace_flops)
                record->states.back().push_back(sim.state(s));
        }
    }
    sim.set_input(clock_node, value_of(0));
    sim.settle();
}

void TestProtocol::check_setup(const StrobeLog &log) const
{
    size_t index = 0;
    for (const auto &step : steps_)
        for (const auto &expect : step.expects) {
            char got = log.values[index++];
            if (got != expect.second)
                fail("setup line %d: %s is %c, expected %c", step.line, circuit.ports[expect.first].name.c_str(), got,
                     expect.second);
        }
}

void TestProtocol::check_flush(const StrobeLog &log) const
{
    size_t index = 0;
    int wrong = 0;
    for (int cycle = 1; cycle <= flush_cycles_; cycle++)
        for (const auto &chain : chains) {
            if (cycle <= chain.length())
                continue;
            char expected = flush_bit(cycle - chain.length()) ? '1' : '0';
            char got = log.values[index++];
            if (got != expected) {
                if (wrong < 10)
                    log_line("flush: chain %d cycle %d: %s is %c, expected %c", chain.number, cycle,
                             chain.scan_out.c_str(), got, expected);
                wrong++;
            }
        }
    if (wrong)
        fail("flush: %d wrong bits at the chain outputs of the good machine", wrong);
}
