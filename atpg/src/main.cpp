#include "chain_test.h"
#include "chains.h"
#include "circuit.h"
#include "cones.h"
#include "faults.h"
#include "frame.h"
#include "generate.h"
#include "liberty.h"
#include "log.h"
#include "options.h"
#include "output.h"
#include "protocol.h"
#include "sequence.h"
#include "simulator.h"
#include "verilog.h"

#include <algorithm>

#include <sys/stat.h>

namespace {

char bit_char(const Value &v) { return (v.one & 1) ? '1' : (v.zero & 1) ? '0' : 'X'; }

// Good machine through setup and flush, with the checks of both
std::vector<Value> run_good_machine(const Circuit &circuit, const TestProtocol &test, StrobeLog &setup_log,
                                    StrobeLog &flush_log, FlushTrace &trace)
{
    Simulator sim(circuit);
    sim.reset({});
    test.run_setup(sim, setup_log);
    test.check_setup(setup_log);
    test.enter_shift(sim);
    std::vector<Value> post_setup = sim.values();

    int off_chain = 0, x_latches = 0, x_off_chain = 0;
    for (size_t s = 0; s < circuit.sequentials.size(); s++) {
        const Sequential &seq = circuit.sequentials[s];
        Value v = sim.state(static_cast<int>(s));
        const std::string &name = circuit.cells[seq.cell].name;
        if (seq.latch) {
            // An open latch whose data is X (a lockup after a flop without reset) is explained
            if (!known(v)) {
                x_latches++;
                bool following = (sim.value(seq.enable).one & 1) && !known(sim.value(seq.data));
                log_line("after setup: latch %s at X%s", name.c_str(), following ? ", open on an X data input" : "");
                if (!following)
                    fail("latch %s is at X after setup while it is closed or its data is known", name.c_str());
            }
        } else if (seq.chain < 0) {
            off_chain++;
            x_off_chain += !known(v);
            log_line("after setup: flop on no chain %s = %c", name.c_str(), bit_char(v));
        }
    }
    log_line("after setup: %d flops on no chain, %d of them at X, %d latches at X", off_chain, x_off_chain, x_latches);
    if (x_off_chain)
        fail("%d flops on no chain are unknown after setup", x_off_chain);

    test.run_flush(sim, flush_log, ~0u, &trace);
    test.check_flush(flush_log);
    for (size_t s = 0; s < circuit.sequentials.size(); s++) {
        const Sequential &seq = circuit.sequentials[s];
        if (seq.chain < 0 && !seq.latch && sim.state(static_cast<int>(s)) != post_setup[seq.state])
            fail("flop on no chain %s changes during the flush", circuit.cells[seq.cell].name.c_str());
    }
    log_line("good machine: setup expects and flush strobes match (%zu and %zu strobes)", setup_log.values.size(),
             flush_log.values.size());
    return post_setup;
}

// The flush of a word evaluates the nodes of a few chains, so we number the
// nodes by the set of chains they reach, then by level, to keep those close.
void renumber_for_shift(Circuit &circuit, const std::vector<Chain> &chains)
{
    ShiftCones cones;
    cones.build(circuit, chains);
    int count = circuit.node_count();
    std::vector<int> by_group(count);
    for (int node = 0; node < count; node++)
        by_group[node] = node;
    auto group = [&](int node) { return cones.chain_mask[node] ? cones.chain_mask[node] : ~0u; };
    std::stable_sort(by_group.begin(), by_group.end(), [&](int a, int b) {
        if (group(a) != group(b))
            return group(a) < group(b);
        return circuit.level[a] < circuit.level[b];
    });
    std::vector<int> new_id(count);
    for (int i = 0; i < count; i++)
        new_id[by_group[i]] = i;
    circuit.renumber(new_id);
}

} // namespace

int main(int argc, char **argv)
{
    Options options = parse_options(argc, argv);
    mkdir(options.out.c_str(), 0777);
    open_log(options.out + "/atpg.log");
    RunFigures run;
    run.seed = options.seed;
    run.threads = options.threads;
    auto phase = [&](const char *name, double since) {
        PhaseFigures figures;
        figures.name = name;
        figures.seconds = seconds_since_start() - since;
        run.phases.push_back(figures);
        log_line("phase %s: %.1f s", name, figures.seconds);
    };

    // Readers and circuit
    double start = seconds_since_start();
    Library library;
    for (const auto &path : options.liberty)
        library.read(path);
    Netlist netlist = read_verilog(options.netlist, options.top);
    Circuit circuit;
    circuit.build(netlist, library);
    Protocol protocol = read_protocol(options.protocol);
    std::vector<Chain> chains = read_chains(options.chains, circuit);
    renumber_for_shift(circuit, chains);
    TestProtocol test(circuit, protocol, chains);
    phase("read", start);

    // Good machine
    start = seconds_since_start();
    StrobeLog setup_log, flush_log;
    FlushTrace trace;
    std::vector<Value> post_setup = run_good_machine(circuit, test, setup_log, flush_log, trace);
    phase("good machine", start);

    // Faults and chain test
    start = seconds_since_start();
    FaultList faults;
    faults.build(circuit);
    faults.assign_units(circuit, options.units);
    faults.classify_structural(circuit, chains, test);
    phase("fault list", start);
    start = seconds_since_start();
    ShiftCones cones;
    cones.build(circuit, chains);
    std::vector<uint8_t> possible(faults.faults.size(), 0);
    run_chain_test(circuit, test, cones, faults, setup_log, flush_log, trace, post_setup, options.threads, possible);
    phase("chain test", start);

    // Capture patterns
    Frame clock_frame = build_frame(circuit, test, post_setup, false);
    Frame reset_frame = build_frame(circuit, test, post_setup, true);
    Generator generator(circuit, clock_frame, reset_frame, faults, possible, options.seed, options.threads);
    if (!options.fsim.empty()) {
        generator.grade_given(read_patterns(options.fsim, circuit, test, clock_frame));
    } else {
        generator.random_phase();
        generator.deterministic_phase(options.sat, options.out);
        generator.compact();
        generator.grade();
    }
    run.phases.insert(run.phases.end(), generator.phases.begin(), generator.phases.end());
    run.cube_failures = generator.cube_failures;

    // Outputs
    start = seconds_since_start();
    if (options.fsim.empty())
        write_patterns(options.out + "/patterns.txt", circuit, test, clock_frame, reset_frame, generator.patterns);
    write_faults(options.out + "/faults.txt", circuit, faults);
    phase("outputs", start);
    write_report(options.out + "/report.json", faults, test, generator.patterns, run);
    log_line("total %.1f s", seconds_since_start());
    if (generator.cube_failures)
        log_line("error: %d cubes failed in fault simulation", generator.cube_failures);
    return 0;
}
