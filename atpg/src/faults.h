// Stuck-at fault list, collapsing, units and structural classes
#pragma once
#include "chains.h"
#include "circuit.h"
#include "sequence.h"

#include <string>
#include <vector>

enum class FaultClass { None, DS, DI, PT, UD, AU, ND };
const char *class_name(FaultClass fault_class);

struct PinFault {
    int cell = -1, pin = -1;   // index into Circuit::cells and Cell::pins
    int value = 0;
    int collapsed = -1;        // index of its collapsed fault
};

struct Fault {
    int id = -1;
    int representative = -1;   // PinFault index
    int node = -1;
    int value = 0;
    int members = 0;
    int unit = 0;
    FaultClass fault_class = FaultClass::None;
    std::string subclass;
    int pattern = -1;
};

struct FaultList {
    std::vector<PinFault> pin_faults;
    std::vector<Fault> faults;
    std::vector<std::string> units;
    std::vector<int> cell_unit;

    void build(const Circuit &circuit);
    void assign_units(const Circuit &circuit, const std::string &path);
    void classify_structural(const Circuit &circuit, const std::vector<Chain> &chains, const TestProtocol &test);
    std::string describe(const Circuit &circuit, int fault) const;
};
