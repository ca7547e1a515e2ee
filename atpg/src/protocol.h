// Test protocol: port roles and the setup sequence
#pragma once
#include <string>
#include <utility>
#include <vector>

struct SetupStep {
    std::vector<std::pair<std::string, int>> inputs;
    std::string pulse;
    std::vector<std::pair<std::string, char>> expects;   // '0', '1' or 'Z'
    int line = 0;
};

struct Protocol {
    std::string clock;
    std::string scan_enable;
    int scan_enable_value = 1;
    std::vector<std::pair<std::string, int>> holds;
    std::vector<std::string> frees;
    std::string reset;
    int reset_value = 0;
    std::vector<std::string> observes;
    std::vector<SetupStep> setup;
};

Protocol read_protocol(const std::string &path);
