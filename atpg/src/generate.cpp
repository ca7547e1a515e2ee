#include "generate.h"
#include "log.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

Generator::Generator(const Circuit &circuit, const Frame &clock_frame, const Frame &reset_frame, FaultList &faults,
                     std::vector<uint8_t> &possible, uint64_t seed, int threads)
    : circuit_(circuit), clock_frame_(clock_frame), reset_frame_(reset_frame), faults_(faults), possible_(possible),
      captured_(faults.faults.size(), 0), capture_possible_(faults.faults.size(), 0), random_(seed), threads_(threads)
{
}

std::vector<int> Generator::open_faults() const
{
    std::vector<int> list;
    for (const auto &fault : faults_.faults)
        if (fault.fault_class == FaultClass::None && !captured_[fault.id])
            list.push_back(fault.id);
    return list;
}

Pattern Generator::random_pattern(bool reset)
{
    Pattern pattern;
    pattern.reset = reset;
    pattern.inputs.resize(clock_frame_.inputs.size());
    uint64_t bits = 0;
    for (size_t i = 0; i < pattern.inputs.size(); i++) {
        if (i % 64 == 0)
            bits = random_.next();
        pattern.inputs[i] = (bits >> (i % 64)) & 1;
    }
    return pattern;
}

std::vector<int> Generator::first_detections(const std::vector<const Pattern *> &block, const std::vector<int> &list,
                                             std::vector<uint64_t> *detect_masks, std::vector<uint64_t> *possible_masks)
{
    const Frame &frame = block[0]->reset ? reset_frame_ : clock_frame_;
    std::vector<Value> good;
    simulate_good(frame, block, good);
    uint64_t valid = block.size() == 64 ? kAll : (1ULL << block.size()) - 1;
    std::vector<FaultOutcome> outcomes = simulate_faults(frame, good, faults_, list, valid, threads_);
    std::vector<int> first(list.size(), -1);
    for (size_t i = 0; i < list.size(); i++) {
        if (outcomes[i].detected)
            first[i] = __builtin_ctzll(outcomes[i].detected);
        if (detect_masks)
            (*detect_masks)[i] = outcomes[i].detected;
        if (possible_masks)
            (*possible_masks)[i] = outcomes[i].possible;
        if (outcomes[i].possible)
            capture_possible_[list[i]] = 1;
    }
    return first;
}

// Keeps the patterns of the block that first detect some fault, and returns the count of faults detected
int Generator::keep_block(const std::vector<Pattern> &block, const std::vector<int> &list)
{
    std::vector<const Pattern *> pointers;
    for (const auto &pattern : block)
        pointers.push_back(&pattern);
    std::vector<int> first = first_detections(pointers, list);
    std::vector<int> credited(block.size(), 0);
    int detected = 0;
    for (size_t i = 0; i < list.size(); i++)
        if (first[i] >= 0) {
            credited[first[i]]++;
            captured_[list[i]] = 1;
            detected++;
        }
    for (size_t slot = 0; slot < block.size(); slot++)
        if (credited[slot])
            patterns.push_back(block[slot]);
    return detected;
}

// Reset captures first: one with every load at 1 and the free ports at 0, then
// seven random ones. Clock captures follow in blocks of 64 until four blocks in
// a row each detect fewer than 0.05% of the faults still open (at least 8), or
// 1000 blocks have run.
void Generator::random_phase()
{
    double start = seconds_since_start();
    size_t kept_before = patterns.size();
    int detected = 0;

    std::vector<Pattern> reset_block;
    Pattern ones = random_pattern(true);
    for (size_t i = 0; i < ones.inputs.size(); i++)
        ones.inputs[i] = clock_frame_.input_chain[i] >= 0 ? 1 : 0;
    reset_block.push_back(ones);
    for (int i = 0; i < 7; i++)
        reset_block.push_back(random_pattern(true));
    detected += keep_block(reset_block, open_faults());
    log_line("random: reset captures detect %d faults, %zu patterns kept", detected, patterns.size() - kept_before);

    int weak_blocks = 0;
    for (int block_index = 0; block_index < 1000 && weak_blocks < 4; block_index++) {
        std::vector<int> list = open_faults();
        std::vector<Pattern> block;
        for (int i = 0; i < 64; i++)
            block.push_back(random_pattern(false));
        int found = keep_block(block, list);
        detected += found;
        int threshold = std::max<int>(8, static_cast<int>(list.size() / 2000));
        weak_blocks = found < threshold ? weak_blocks + 1 : 0;
        log_line("random: block %d, %d new detections of %zu open faults, %zu patterns kept (%.1f s)", block_index + 1,
                 found, list.size(), patterns.size(), seconds_since_start() - start);
    }
    PhaseFigures figures;
    figures.name = "random";
    figures.seconds = seconds_since_start() - start;
    figures.patterns = static_cast<int>(patterns.size() - kept_before);
    figures.detected = detected;
    phases.push_back(figures);
}

void Generator::deterministic_phase(const std::string &command, const std::string &directory)
{
    double start = seconds_since_start();

    // A site that reaches no observe point of the frame is seen only through
    // the TAP's flops, so only other TAP sequences could test it.
    std::vector<uint8_t> observable(clock_frame_.node_count(), 0);
    for (int node = clock_frame_.node_count() - 1; node >= 0; node--) {
        if (clock_frame_.observe_slot[node] >= 0)
            observable[node] = 1;
        if (!observable[node])
            continue;
        for (int k = 0; k < clock_frame_.fanin_count(node); k++)
            observable[clock_frame_.fanin_begin(node)[k]] = 1;
    }
    std::vector<int> targets;
    int tap = 0;
    for (int id : open_faults()) {
        Fault &fault = faults_.faults[id];
        int site = clock_frame_.site[fault.node];
        int pulse = clock_frame_.copy_count(fault.node) > 0 ? clock_frame_.copy_begin(fault.node)[0] : -1;
        if (clock_frame_.copy_count(fault.node) > 1)
            fail("frame: %s has %d copies in the clock capture", circuit_.node_name[fault.node].c_str(),
                 clock_frame_.copy_count(fault.node));
        if (!observable[site] && (pulse < 0 || !observable[pulse])) {
            if (!possible_[id]) {
                fault.fault_class = FaultClass::AU;
                fault.subclass = "tap";
                tap++;
            }
        } else if (pulse >= 0) {
            sat_excluded_.push_back(id);
        } else {
            targets.push_back(id);
        }
    }
    log_line("deterministic: %d faults reach no observe point of the frame (AU tap)", tap);
    std::string frame_path = directory + "/frame.txt";
    std::string faults_path = directory + "/sat_faults.txt";
    std::string cubes_path = directory + "/cubes.txt";
    write_frame(clock_frame_, frame_path);
    FILE *file = std::fopen(faults_path.c_str(), "w");
    if (!file)
        fail("cannot write %s", faults_path.c_str());
    for (int id : targets) {
        const Fault &fault = faults_.faults[id];
        std::fprintf(file, "fault %d %d %d\n", id, clock_frame_.site[fault.node], fault.value);
    }
    std::fclose(file);
    log_line("deterministic: %zu faults to %s, %zu on the clock cone kept back", targets.size(), faults_path.c_str(),
             sat_excluded_.size());
    if (command.empty()) {
        log_line("deterministic: no --sat command, step skipped");
        PhaseFigures figures;
        figures.name = "deterministic";
        phases.push_back(figures);
        return;
    }
    std::remove(cubes_path.c_str());
    sat_run_ = true;
    std::string line = command + " " + frame_path + " " + faults_path + " " + cubes_path;
    log_line("deterministic: %s", line.c_str());
    int status = std::system(line.c_str());
    if (status != 0)
        fail("deterministic step failed with status %d: %s", status, line.c_str());

    // Cubes
    std::ifstream cubes(cubes_path);
    if (!cubes)
        fail("deterministic step wrote no %s", cubes_path.c_str());
    std::vector<int> input_index(clock_frame_.node_count(), -1);
    for (size_t i = 0; i < clock_frame_.inputs.size(); i++)
        input_index[clock_frame_.inputs[i]] = static_cast<int>(i);
    std::map<int, std::vector<std::pair<int, int>>> cube_of;
    std::map<int, bool> answered;
    std::map<std::string, int> answers;
    for (int id : targets)
        answered[id] = false;
    std::string text;
    int number = 0;
    while (std::getline(cubes, text)) {
        number++;
        std::istringstream words(text);
        int id;
        std::string verdict;
        if (!(words >> id >> verdict))
            fail("%s:%d: unreadable line", cubes_path.c_str(), number);
        auto it = answered.find(id);
        if (it == answered.end())
            fail("%s:%d: fault %d was not asked for", cubes_path.c_str(), number, id);
        if (it->second)
            fail("%s:%d: fault %d answered twice", cubes_path.c_str(), number, id);
        it->second = true;
        answers[verdict]++;
        Fault &fault = faults_.faults[id];
        // A fault that some strobe already saw as X stays PT unless a cube detects it
        bool seen_as_x = possible_[id] || capture_possible_[id];
        if (verdict == "detected") {
            std::vector<std::pair<int, int>> cube;
            std::string assignment;
            while (words >> assignment) {
                size_t equal = assignment.find('=');
                if (equal == std::string::npos)
                    fail("%s:%d: bad assignment %s", cubes_path.c_str(), number, assignment.c_str());
                int node = std::stoi(assignment.substr(0, equal));
                std::string value = assignment.substr(equal + 1);
                if (node < 0 || node >= clock_frame_.node_count() || input_index[node] < 0)
                    fail("%s:%d: %d is not an input of the frame", cubes_path.c_str(), number, node);
                if (value != "0" && value != "1")
                    fail("%s:%d: bad value in %s", cubes_path.c_str(), number, assignment.c_str());
                cube.emplace_back(input_index[node], value == "1");
            }
            cube_of[id] = cube;
        } else if (verdict == "x" || verdict == "hold") {
            if (seen_as_x)
                continue;
            fault.fault_class = FaultClass::AU;
            fault.subclass = verdict;
        } else if (verdict == "mode" || verdict == "tied" || verdict == "redundant") {
            if (seen_as_x)
                continue;
            fault.fault_class = FaultClass::UD;
            fault.subclass = verdict;
        } else if (verdict == "aborted") {
            if (seen_as_x)
                continue;
            fault.fault_class = FaultClass::ND;
            fault.subclass = "aborted";
        } else {
            fail("%s:%d: unknown answer %s", cubes_path.c_str(), number, verdict.c_str());
        }
    }
    for (const auto &entry : answered)
        if (!entry.second)
            fail("%s: no answer for fault %d", cubes_path.c_str(), entry.first);
    std::string summary;
    for (const auto &entry : answers)
        summary += " " + entry.first + " " + std::to_string(entry.second);
    log_line("deterministic: answers:%s", summary.c_str());

    // Merge compatible cubes, first fit over the open groups
    struct Group {
        std::vector<int8_t> values;
        std::vector<int> targets;
    };
    std::vector<Group> groups;
    size_t inputs = clock_frame_.inputs.size();
    for (const auto &entry : cube_of) {
        bool placed = false;
        size_t first = groups.size() > 256 ? groups.size() - 256 : 0;
        for (size_t g = first; g < groups.size() && !placed; g++) {
            Group &group = groups[g];
            bool compatible = true;
            for (const auto &assignment : entry.second)
                if (group.values[assignment.first] >= 0 && group.values[assignment.first] != assignment.second) {
                    compatible = false;
                    break;
                }
            if (!compatible)
                continue;
            for (const auto &assignment : entry.second)
                group.values[assignment.first] = static_cast<int8_t>(assignment.second);
            group.targets.push_back(entry.first);
            placed = true;
        }
        if (!placed) {
            Group group;
            group.values.assign(inputs, -1);
            for (const auto &assignment : entry.second)
                group.values[assignment.first] = static_cast<int8_t>(assignment.second);
            group.targets.push_back(entry.first);
            groups.push_back(group);
        }
    }
    log_line("deterministic: %zu cubes merged into %zu patterns", cube_of.size(), groups.size());

    // Fill, then simulate in blocks with dropping
    std::vector<Pattern> filled;
    for (const auto &group : groups) {
        Pattern pattern = random_pattern(false);
        for (size_t i = 0; i < inputs; i++)
            if (group.values[i] >= 0)
                pattern.inputs[i] = static_cast<uint8_t>(group.values[i]);
        filled.push_back(pattern);
    }
    size_t kept_before = patterns.size();
    int detected = 0;
    std::vector<uint8_t> target_checked(faults_.faults.size(), 0);
    for (size_t begin = 0; begin < filled.size(); begin += 64) {
        size_t end = std::min(filled.size(), begin + 64);
        std::vector<int> list = open_faults();
        std::vector<const Pattern *> block;
        for (size_t p = begin; p < end; p++)
            block.push_back(&filled[p]);
        std::vector<uint64_t> masks(list.size());
        std::vector<int> first = first_detections(block, list, &masks);
        std::vector<int> position(faults_.faults.size(), -1);
        for (size_t i = 0; i < list.size(); i++)
            position[list[i]] = static_cast<int>(i);
        for (size_t p = begin; p < end; p++)
            for (int target : groups[p].targets) {
                if (position[target] < 0)
                    continue;   // detected earlier by another pattern
                target_checked[target] = 1;
                if (!((masks[position[target]] >> (p - begin)) & 1)) {
                    cube_failures++;
                    if (cube_failures <= 20)
                        log_line("deterministic: error: the cube of fault %d (%s) does not detect it", target,
                                 faults_.describe(circuit_, target).c_str());
                }
            }
        std::vector<int> credited(block.size(), 0);
        for (size_t i = 0; i < list.size(); i++)
            if (first[i] >= 0) {
                credited[first[i]]++;
                captured_[list[i]] = 1;
                detected++;
            }
        for (size_t slot = 0; slot < block.size(); slot++)
            if (credited[slot])
                patterns.push_back(*block[slot]);
    }
    for (const auto &group : groups)
        for (int target : group.targets)
            if (!captured_[target]) {
                Fault &fault = faults_.faults[target];
                fault.fault_class = FaultClass::ND;
                fault.subclass = "cube";
                if (!target_checked[target])
                    cube_failures++;
            }
    if (cube_failures)
        log_line("deterministic: error: %d cubes do not detect their fault in fault simulation", cube_failures);
    PhaseFigures figures;
    figures.name = "deterministic";
    figures.seconds = seconds_since_start() - start;
    figures.patterns = static_cast<int>(patterns.size() - kept_before);
    figures.detected = detected;
    phases.push_back(figures);
    log_line("deterministic: %d faults detected, %d patterns kept (%.1f s)", detected, figures.patterns, figures.seconds);
}

// Reverse-order fault simulation: a pattern stays if it detects a fault that
// no later pattern detects. Faults that capture only reaches as X keep the last
// pattern that reaches them.
void Generator::compact()
{
    double start = seconds_since_start();
    std::vector<int> detected_list, possible_list;
    for (const auto &fault : faults_.faults) {
        if (captured_[fault.id])
            detected_list.push_back(fault.id);
        else if (capture_possible_[fault.id] && fault.fault_class == FaultClass::None)
            possible_list.push_back(fault.id);
    }
    std::vector<int> list(detected_list);
    list.insert(list.end(), possible_list.begin(), possible_list.end());
    std::sort(list.begin(), list.end());
    std::vector<uint8_t> wants_detection(faults_.faults.size(), 0);
    for (int id : detected_list)
        wants_detection[id] = 1;

    std::vector<uint8_t> needed(patterns.size(), 0);
    int index = static_cast<int>(patterns.size()) - 1;
    while (index >= 0 && !list.empty()) {
        // A block of up to 64 patterns of one type, latest first
        std::vector<const Pattern *> block;
        std::vector<int> indices;
        bool reset = patterns[index].reset;
        while (index >= 0 && block.size() < 64 && patterns[index].reset == reset) {
            block.push_back(&patterns[index]);
            indices.push_back(index);
            index--;
        }
        std::vector<uint64_t> detect(list.size()), maybe(list.size());
        first_detections(block, list, &detect, &maybe);
        std::vector<int> remaining;
        for (size_t i = 0; i < list.size(); i++) {
            uint64_t mask = wants_detection[list[i]] ? detect[i] : maybe[i];
            if (mask)
                needed[indices[__builtin_ctzll(mask)]] = 1;
            else
                remaining.push_back(list[i]);
        }
        list.swap(remaining);
    }
    if (!list.empty())
        fail("compaction: %zu faults lost their detection", list.size());
    std::vector<Pattern> kept;
    for (size_t p = 0; p < patterns.size(); p++)
        if (needed[p])
            kept.push_back(patterns[p]);
    log_line("compaction: %zu patterns kept of %zu (%.1f s)", kept.size(), patterns.size(), seconds_since_start() - start);
    PhaseFigures figures;
    figures.name = "compaction";
    figures.seconds = seconds_since_start() - start;
    figures.patterns = static_cast<int>(kept.size());
    phases.push_back(figures);
    patterns.swap(kept);
}

void Generator::grade_given(const std::vector<Pattern> &given)
{
    patterns = given;
    grade();
}

// Pattern numbers count the flush as 0
void Generator::grade()
{
    double start = seconds_since_start();
    std::vector<int> list;
    for (const auto &fault : faults_.faults)
        if (fault.fault_class == FaultClass::None || (fault.fault_class == FaultClass::ND && fault.subclass == "cube"))
            list.push_back(fault.id);
    std::vector<uint8_t> maybe_flag(faults_.faults.size(), 0);
    size_t index = 0;
    while (index < patterns.size() && !list.empty()) {
        std::vector<const Pattern *> block;
        std::vector<int> indices;
        bool reset = patterns[index].reset;
        while (index < patterns.size() && block.size() < 64 && patterns[index].reset == reset) {
            block.push_back(&patterns[index]);
            indices.push_back(static_cast<int>(index));
            index++;
        }
        std::vector<uint64_t> maybe(list.size());
        std::vector<int> first = first_detections(block, list, nullptr, &maybe);
        std::vector<int> remaining;
        for (size_t i = 0; i < list.size(); i++) {
            Fault &fault = faults_.faults[list[i]];
            if (first[i] >= 0) {
                fault.fault_class = FaultClass::DS;
                fault.subclass = reset ? "reset" : "clock";
                fault.pattern = indices[first[i]] + 1;
            } else {
                if (maybe[i] && !maybe_flag[list[i]]) {
                    maybe_flag[list[i]] = 1;
                    fault.pattern = indices[__builtin_ctzll(maybe[i])] + 1;
                }
                remaining.push_back(list[i]);
            }
        }
        list.swap(remaining);
    }
    for (auto &fault : faults_.faults) {
        if (fault.fault_class != FaultClass::None)
            continue;
        if (maybe_flag[fault.id] || possible_[fault.id]) {
            fault.fault_class = FaultClass::PT;
            fault.subclass = "possible";
            if (!maybe_flag[fault.id])
                fault.pattern = 0;
        } else {
            fault.fault_class = FaultClass::ND;
            fault.pattern = -1;
            bool excluded = std::binary_search(sat_excluded_.begin(), sat_excluded_.end(), fault.id);
            fault.subclass = excluded ? "clock" : sat_run_ ? "undetected" : "untried";
        }
    }
    PhaseFigures figures;
    figures.name = "grading";
    figures.seconds = seconds_since_start() - start;
    figures.patterns = static_cast<int>(patterns.size());
    phases.push_back(figures);
    log_line("grading: %zu capture patterns simulated (%.1f s)", patterns.size(), figures.seconds);
}
