// Structural cones of the chain test
#pragma once
#include "chains.h"
#include "circuit.h"

#include <cstdint>
#include <vector>

struct ShiftCones {
    // Every node that can affect the chain outputs or any scan flop's clock,
    // clear or shifted value while scan enable is at its shift value. The data
    // pins of the scan flops are left out.
    std::vector<uint8_t> region;
    // Scan paths, scan enable paths and clock trees: a fault there detected by the flush is DI
    std::vector<uint8_t> scan_path, scan_enable, clock_tree;
    std::vector<int> scan_enable_flop;   // per node: scan flop whose SCE pin it is, or -1
    // Per node: the chains whose shift it can affect, one bit each
    std::vector<uint32_t> chain_mask;
    std::vector<std::vector<int>> reader_states;   // per node: state nodes of the elements that read it
    std::vector<std::vector<int>> data_pins;   // per scan flop (sequential index): its data pin nodes

    void build(const Circuit &circuit, const std::vector<Chain> &chains);
};
