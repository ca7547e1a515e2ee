#include "protocol.h"
#include "log.h"

#include <fstream>
#include <sstream>

namespace {

int parse_bit(const std::string &text, const std::string &where)
{
    if (text == "0")
        return 0;
    if (text == "1")
        return 1;
    fail("%s: value %s is not 0 or 1", where.c_str(), text.c_str());
}

std::pair<std::string, std::string> split_assignment(const std::string &word, const std::string &where)
{
    size_t equal = word.find('=');
    if (equal == std::string::npos || equal == 0 || equal + 1 == word.size())
        fail("%s: expected PORT=VALUE, got %s", where.c_str(), word.c_str());
    return {word.substr(0, equal), word.substr(equal + 1)};
}

} // namespace

Protocol read_protocol(const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot read %s", path.c_str());
    Protocol protocol;
    bool have_clock = false, have_scan_enable = false, have_reset = false;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::istringstream words(line);
        std::vector<std::string> tokens;
        std::string word;
        while (words >> word)
            tokens.push_back(word);
        if (tokens.empty())
            continue;
        std::string where = path + ":" + std::to_string(number);
        const std::string &keyword = tokens[0];
        if (keyword == "clock") {
            if (tokens.size() != 2 || have_clock)
                fail("%s: one clock statement with one port", where.c_str());
            protocol.clock = tokens[1];
            have_clock = true;
        } else if (keyword == "scan_enable") {
            if (tokens.size() != 3 || have_scan_enable)
                fail("%s: one scan_enable statement, PORT VALUE", where.c_str());
            protocol.scan_enable = tokens[1];
            protocol.scan_enable_value = parse_bit(tokens[2], where);
            have_scan_enable = true;
        } else if (keyword == "hold") {
            if (tokens.size() != 3)
                fail("%s: hold PORT VALUE", where.c_str());
            protocol.holds.emplace_back(tokens[1], parse_bit(tokens[2], where));
        } else if (keyword == "free") {
            if (tokens.size() < 2)
                fail("%s: free needs ports", where.c_str());
            protocol.frees.insert(protocol.frees.end(), tokens.begin() + 1, tokens.end());
        } else if (keyword == "reset") {
            if (tokens.size() != 3 || have_reset)
                fail("%s: one reset statement, PORT VALUE", where.c_str());
            protocol.reset = tokens[1];
            protocol.reset_value = parse_bit(tokens[2], where);
            have_reset = true;
        } else if (keyword == "observe") {
            if (tokens.size() < 2)
                fail("%s: observe needs ports", where.c_str());
            protocol.observes.insert(protocol.observes.end(), tokens.begin() + 1, tokens.end());
        } else if (keyword == "setup") {
            SetupStep step;
            step.line = number;
            size_t i = 1;
            for (; i < tokens.size() && tokens[i] != "pulse" && tokens[i] != "expect"; i++) {
                auto assignment = split_assignment(tokens[i], where);
                step.inputs.emplace_back(assignment.first, parse_bit(assignment.second, where));
            }
            if (i < tokens.size() && tokens[i] == "pulse") {
                if (i + 1 >= tokens.size())
                    fail("%s: pulse needs a port", where.c_str());
                step.pulse = tokens[i + 1];
                i += 2;
            }
            if (i < tokens.size() && tokens[i] == "expect") {
                for (i++; i < tokens.size(); i++) {
                    auto assignment = split_assignment(tokens[i], where);
                    const std::string &value = assignment.second;
                    if (value != "0" && value != "1" && value != "Z")
                        fail("%s: expected value %s is not 0, 1 or Z", where.c_str(), value.c_str());
                    step.expects.emplace_back(assignment.first, value[0]);
                }
            }
            if (i != tokens.size())
                fail("%s: unexpected %s", where.c_str(), tokens[i].c_str());
            protocol.setup.push_back(step);
        } else {
            fail("%s: unknown statement %s", where.c_str(), keyword.c_str());
        }
    }
    if (!have_clock || !have_scan_enable)
        fail("%s: clock and scan_enable are required", path.c_str());
    log_line("protocol: %s, %zu held ports, %zu free ports, %zu observed ports, %zu setup cycles", path.c_str(),
             protocol.holds.size(), protocol.frees.size(), protocol.observes.size(), protocol.setup.size());
    return protocol;
}
