// Command line
#pragma once
#include <string>
#include <vector>

struct Options {
    std::vector<std::string> liberty;
    std::string netlist, top, protocol, chains, units, out, sat, fsim;
    unsigned long long seed = 1;
    int threads = 1;
};

Options parse_options(int argc, char **argv);
