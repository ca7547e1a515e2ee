// Scan chains from the chain file, checked against the netlist
#pragma once
#include "circuit.h"

#include <string>
#include <vector>

struct Chain {
    int number = 0;
    std::string scan_in, scan_out;
    int scan_in_port = -1, scan_out_port = -1;
    std::vector<int> flops;      // sequential index by position - 1
    std::vector<int> lockups;    // latch cell indices
    int length() const { return static_cast<int>(flops.size()); }
};

std::vector<Chain> read_chains(const std::string &path, Circuit &circuit);
