// Flat structural Verilog
#pragma once
#include <map>
#include <string>
#include <vector>

// Net bit numbers: 0 and 1 are the constants 1'b0 and 1'b1, -1 is unconnected.
constexpr int kNetConst0 = 0;
constexpr int kNetConst1 = 1;
constexpr int kNetOpen = -1;

struct PortBit {
    std::string name;   // "rst_n" or "fe1_data[0]"
    bool input = false;
    bool output = false;
    int net = kNetOpen;
};

struct Connection {
    std::string pin;
    std::vector<int> bits;   // as written, most significant first
};

struct Instance {
    std::string cell;
    std::string name;
    std::vector<Connection> connections;
    int line = 0;
};

struct Netlist {
    std::string top;
    std::vector<std::string> net_names;   // index = net bit
    std::vector<PortBit> ports;
    std::vector<Instance> instances;
    std::vector<std::pair<int, int>> assigns;   // lhs bit, rhs bit

    int find_net(const std::string &name) const;
    std::map<std::string, int> net_index;
};

Netlist read_verilog(const std::string &path, const std::string &top);
