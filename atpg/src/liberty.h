// Cell library from Liberty
#pragma once
#include "expr.h"

#include <map>
#include <string>
#include <vector>

enum class PinDirection { Input, Output, Inout, Internal };

struct LibPin {
    std::string name;
    PinDirection direction = PinDirection::Input;
    bool has_function = false;
    Expr function;
    bool has_three_state = false;
    Expr three_state;
    bool is_pad = false;
    bool is_bus = false;
    bool clock_gate_clock = false;
    bool clock_gate_enable = false;
    bool clock_gate_test = false;
    bool clock_gate_out = false;
    std::string signal_type;   // from the test_cell group
};

struct LibStorage {
    std::string state, inverted;   // the two variables of ff (IQ, IQN) or latch
    bool present = false;
    bool has_clear = false, has_preset = false;
    Expr next_state, clocked_on;   // ff
    Expr data_in, enable;          // latch
    Expr clear, preset;
};

struct LibCell {
    std::string name;
    std::vector<LibPin> pins;
    LibStorage ff, latch;
    std::string clock_gating;      // clock_gating_integrated_cell value
    bool is_pad_cell = false;

    const LibPin *find_pin(const std::string &pin) const;
    bool is_macro() const { return name.rfind("RM_IHPSG13_", 0) == 0; }
};

class Library {
public:
    void read(const std::string &path);
    const LibCell *find(const std::string &cell) const;
    size_t size() const { return cells_.size(); }

private:
    std::map<std::string, LibCell> cells_;
};
