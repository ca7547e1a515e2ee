#include "output.h"
#include "log.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

namespace {

char value_char(const Value &v, int slot)
{
    if ((v.one >> slot) & 1)
        return '1';
    if ((v.zero >> slot) & 1)
        return '0';
    return 'X';
}

std::string unit_field(const std::string &unit)
{
    std::string field = unit;
    std::replace(field.begin(), field.end(), ' ', '_');
    return field;
}

} // namespace

void write_patterns(const std::string &path, const Circuit &circuit, const TestProtocol &test, const Frame &clock_frame,
                    const Frame &reset_frame, const std::vector<Pattern> &patterns)
{
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        fail("cannot write %s", path.c_str());
    for (const auto &chain : test.chains)
        std::fprintf(file, "chain %d %s %s %d\n", chain.number, chain.scan_in.c_str(), chain.scan_out.c_str(),
                     chain.length());

    // Flush
    std::fprintf(file, "pattern 0 flush\n");
    for (int pass = 0; pass < 2; pass++)
        for (const auto &chain : test.chains) {
            std::string bits;
            for (int position = 0; position < chain.length(); position++)
                bits += (position % 4) >= 2 ? '1' : '0';
            std::fprintf(file, "%s %d %s\n", pass ? "unload" : "load", chain.number, bits.c_str());
        }
    std::fprintf(file, "end\n");

    // Captures, 64 at a time: observed ports from the clock frame before any
    // pulse, captured values from the frame of the pattern's own type
    for (size_t begin = 0; begin < patterns.size(); begin += 64) {
        size_t end = std::min(patterns.size(), begin + 64);
        std::vector<const Pattern *> block;
        for (size_t p = begin; p < end; p++)
            block.push_back(&patterns[p]);
        std::vector<Value> before, clock_values, reset_values;
        simulate_good(clock_frame, block, before);
        std::vector<const Pattern *> reset_block;
        for (const Pattern *pattern : block)
            reset_block.push_back(pattern);
        simulate_good(reset_frame, reset_block, reset_values);
        for (size_t p = begin; p < end; p++) {
            int slot = static_cast<int>(p - begin);
            const Pattern &pattern = patterns[p];
            const Frame &frame = pattern.reset ? reset_frame : clock_frame;
            const std::vector<Value> &values = pattern.reset ? reset_values : before;
            std::fprintf(file, "pattern %zu %s\n", p + 1, pattern.reset ? "reset" : "clock");
            std::vector<std::string> loads(test.chains.size());
            for (const auto &chain : test.chains)
                loads[chain.number - 1].assign(chain.length(), '0');
            std::string pi;
            for (size_t i = 0; i < clock_frame.inputs.size(); i++) {
                char bit = pattern.inputs[i] ? '1' : '0';
                if (clock_frame.input_chain[i] >= 0)
                    loads[clock_frame.input_chain[i]][clock_frame.input_position[i]] = bit;
                else
                    pi += " " + circuit.ports[clock_frame.input_port[i]].name + "=" + bit;
            }
            for (const auto &chain : test.chains)
                std::fprintf(file, "load %d %s\n", chain.number, loads[chain.number - 1].c_str());
            std::fprintf(file, "pi%s\n", pi.c_str());
            std::string po;
            std::vector<std::string> unloads(test.chains.size());
            for (const auto &chain : test.chains)
                unloads[chain.number - 1].assign(chain.length(), 'X');
            for (size_t o = 0; o < clock_frame.observes.size(); o++)
                if (clock_frame.observe_chain[o] < 0)
                    po += " " + clock_frame.observe_name[o] + "=" + value_char(before[clock_frame.observes[o]], slot);
            for (size_t o = 0; o < frame.observes.size(); o++)
                if (frame.observe_chain[o] >= 0)
                    unloads[frame.observe_chain[o]][frame.observe_position[o]] = value_char(values[frame.observes[o]], slot);
            std::fprintf(file, "po%s\n", po.c_str());
            for (const auto &chain : test.chains)
                std::fprintf(file, "unload %d %s\n", chain.number, unloads[chain.number - 1].c_str());
            std::fprintf(file, "end\n");
        }
    }
    if (std::fclose(file) != 0)
        fail("cannot write %s", path.c_str());
}

std::vector<Pattern> read_patterns(const std::string &path, const Circuit &circuit, const TestProtocol &test,
                                   const Frame &clock_frame)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot read %s", path.c_str());
    std::map<std::pair<int, int>, int> chain_input;
    std::map<std::string, int> port_input;
    for (size_t i = 0; i < clock_frame.inputs.size(); i++) {
        if (clock_frame.input_chain[i] >= 0)
            chain_input[{clock_frame.input_chain[i], clock_frame.input_position[i]}] = static_cast<int>(i);
        else
            port_input[circuit.ports[clock_frame.input_port[i]].name] = static_cast<int>(i);
    }
    std::vector<Pattern> patterns;
    Pattern current;
    std::vector<uint8_t> set;
    bool in_pattern = false, flush = false;
    int expected_number = 0;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        std::istringstream words(line);
        std::string keyword;
        if (!(words >> keyword))
            continue;
        std::string where = path + ":" + std::to_string(number);
        if (keyword == "chain") {
            int k, length;
            std::string in, out;
            if (!(words >> k >> in >> out >> length) || k < 1 || k > static_cast<int>(test.chains.size()) ||
                test.chains[k - 1].length() != length || test.chains[k - 1].scan_in != in || test.chains[k - 1].scan_out != out)
                fail("%s: chain line does not match the chain file", where.c_str());
        } else if (keyword == "pattern") {
            int n;
            std::string type;
            if (!(words >> n >> type) || n != expected_number || in_pattern)
                fail("%s: bad pattern line", where.c_str());
            expected_number++;
            in_pattern = true;
            flush = type == "flush";
            if (flush != (n == 0) || (type != "flush" && type != "clock" && type != "reset"))
                fail("%s: pattern 0 must be the flush, and only it", where.c_str());
            current = Pattern();
            current.reset = type == "reset";
            current.inputs.assign(clock_frame.inputs.size(), 0);
            set.assign(clock_frame.inputs.size(), 0);
        } else if (keyword == "load" && in_pattern) {
            int k;
            std::string bits;
            if (!(words >> k >> bits) || k < 1 || k > static_cast<int>(test.chains.size()) ||
                static_cast<int>(bits.size()) != test.chains[k - 1].length())
                fail("%s: bad load line", where.c_str());
            if (flush)
                continue;
            for (size_t p = 0; p < bits.size(); p++) {
                if (bits[p] != '0' && bits[p] != '1')
                    fail("%s: load bits must be 0 or 1", where.c_str());
                int i = chain_input.at({k - 1, static_cast<int>(p)});
                current.inputs[i] = bits[p] == '1';
                set[i] = 1;
            }
        } else if (keyword == "pi" && in_pattern) {
            std::string assignment;
            while (words >> assignment) {
                size_t equal = assignment.find('=');
                auto it = port_input.find(assignment.substr(0, equal));
                if (equal == std::string::npos || it == port_input.end())
                    fail("%s: %s is not a free port", where.c_str(), assignment.c_str());
                std::string value = assignment.substr(equal + 1);
                if (value != "0" && value != "1")
                    fail("%s: bad value in %s", where.c_str(), assignment.c_str());
                current.inputs[it->second] = value == "1";
                set[it->second] = 1;
            }
        } else if ((keyword == "po" || keyword == "unload") && in_pattern) {
            continue;
        } else if (keyword == "end" && in_pattern) {
            in_pattern = false;
            if (flush)
                continue;
            if (std::find(set.begin(), set.end(), 0) != set.end())
                fail("%s: pattern %d leaves inputs unset", where.c_str(), expected_number - 1);
            patterns.push_back(current);
        } else {
            fail("%s: unexpected %s", where.c_str(), keyword.c_str());
        }
    }
    if (in_pattern || expected_number == 0)
        fail("%s: incomplete pattern file", path.c_str());
    log_line("patterns: %s, %zu capture patterns read", path.c_str(), patterns.size());
    return patterns;
}

void write_faults(const std::string &path, const Circuit &circuit, const FaultList &faults)
{
    FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        fail("cannot write %s", path.c_str());
    for (const auto &fault : faults.faults) {
        const PinFault &pin_fault = faults.pin_faults[fault.representative];
        const Cell &cell = circuit.cells[pin_fault.cell];
        std::string pattern = fault.pattern >= 0 ? std::to_string(fault.pattern) : "-";
        std::fprintf(file, "%d %s %s %s %s %s %s %d %s\n", fault.id, cell.name.c_str(),
                     cell.pins[pin_fault.pin].pin.c_str(), fault.value ? "SA1" : "SA0", class_name(fault.fault_class),
                     fault.subclass.empty() ? "-" : fault.subclass.c_str(), unit_field(faults.units[fault.unit]).c_str(),
                     fault.members, pattern.c_str());
    }
    if (std::fclose(file) != 0)
        fail("cannot write %s", path.c_str());
}

namespace {

struct Tally {
    int total = 0, ds = 0, di = 0, pt = 0, ud = 0, au = 0, nd = 0;
    void add(const Fault &fault)
    {
        total++;
        switch (fault.fault_class) {
        case FaultClass::DS:
            ds++;
            break;
        case FaultClass::DI:
            di++;
            break;
        case FaultClass::PT:
            pt++;
            break;
        case FaultClass::UD:
            ud++;
            break;
        case FaultClass::AU:
            au++;
            break;
        default:
            nd++;
        }
    }
    double test_coverage() const { return total - ud > 0 ? 100.0 * (ds + di + 0.5 * pt) / (total - ud) : -1.0; }
    double fault_coverage() const { return total > 0 ? 100.0 * (ds + di + 0.5 * pt) / total : -1.0; }
};

std::string json_string(const std::string &text)
{
    std::string out = "\"";
    for (char c : text) {
        if (c == '"' || c == '\\')
            out += '\\';
        out += c;
    }
    return out + "\"";
}

// A coverage without faults to count is null
std::string percent(double value)
{
    if (value < 0)
        return "null";
    char text[32];
    std::snprintf(text, sizeof text, "%.3f", value);
    return text;
}

void write_tally(FILE *file, const Tally &tally, const char *indent)
{
    std::fprintf(file,
                 "%s\"faults\": %d, \"DS\": %d, \"DI\": %d, \"PT\": %d, \"UD\": %d, \"AU\": %d, \"ND\": %d,\n"
                 "%s\"test_coverage\": %s, \"fault_coverage\": %s",
                 indent, tally.total, tally.ds, tally.di, tally.pt, tally.ud, tally.au, tally.nd, indent,
                 percent(tally.test_coverage()).c_str(), percent(tally.fault_coverage()).c_str());
}

} // namespace

void write_report(const std::string &path, const FaultList &faults, const TestProtocol &test,
                  const std::vector<Pattern> &patterns, const RunFigures &run)
{
    Tally overall;
    std::vector<Tally> by_unit(faults.units.size());
    std::map<std::string, int> subclasses;
    for (const auto &fault : faults.faults) {
        overall.add(fault);
        by_unit[fault.unit].add(fault);
        subclasses[std::string(class_name(fault.fault_class)) + " " + (fault.subclass.empty() ? "-" : fault.subclass)]++;
    }
    int clocks = 0, resets = 0;
    for (const auto &pattern : patterns)
        (pattern.reset ? resets : clocks)++;

    FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        fail("cannot write %s", path.c_str());
    std::fprintf(file, "{\n  \"faults_uncollapsed\": %zu,\n  \"faults_collapsed\": %zu,\n", faults.pin_faults.size(),
                 faults.faults.size());
    std::fprintf(file, "  \"overall\": {\n");
    write_tally(file, overall, "    ");
    std::fprintf(file, "\n  },\n  \"classes\": {");
    bool first = true;
    for (const auto &entry : subclasses) {
        std::fprintf(file, "%s\n    %s: %d", first ? "" : ",", json_string(entry.first).c_str(), entry.second);
        first = false;
    }
    std::fprintf(file, "\n  },\n  \"units\": {");
    for (size_t u = 0; u < faults.units.size(); u++) {
        std::fprintf(file, "%s\n    %s: {\n", u ? "," : "", json_string(faults.units[u]).c_str());
        write_tally(file, by_unit[u], "      ");
        std::fprintf(file, "\n    }");
    }
    std::fprintf(file, "\n  },\n");
    std::fprintf(file, "  \"patterns\": {\"flush\": 1, \"clock\": %d, \"reset\": %d, \"total\": %zu},\n", clocks, resets,
                 patterns.size() + 1);
    std::fprintf(file, "  \"shift_cycles\": {\"flush\": %d, \"per_pattern\": %d},\n", test.flush_cycles(), test.longest());
    std::fprintf(file, "  \"cube_failures\": %d,\n", run.cube_failures);
    std::fprintf(file, "  \"seconds\": {");
    for (size_t p = 0; p < run.phases.size(); p++)
        std::fprintf(file, "%s\n    %s: %.1f", p ? "," : "", json_string(run.phases[p].name).c_str(), run.phases[p].seconds);
    std::fprintf(file, "\n  },\n  \"threads\": %d,\n  \"seed\": %llu\n}\n", run.threads, run.seed);
    if (std::fclose(file) != 0)
        fail("cannot write %s", path.c_str());
    log_line("coverage: %d faults, DS %d, DI %d, PT %d, UD %d, AU %d, ND %d; test coverage %.2f%%, fault coverage %.2f%%",
             overall.total, overall.ds, overall.di, overall.pt, overall.ud, overall.au, overall.nd, overall.test_coverage(),
             overall.fault_coverage());
    for (size_t u = 0; u < faults.units.size(); u++)
        log_line("coverage: %-12s %7d faults, test coverage %s%%", faults.units[u].c_str(), by_unit[u].total,
                 percent(by_unit[u].test_coverage()).c_str());
}
