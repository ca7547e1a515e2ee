// Gate-level circuit of primitive nodes
#pragma once
#include "liberty.h"
#include "verilog.h"

#include <cstdint>
#include <map>
#include <string>
#include <vector>

enum Op : uint8_t { OpInput, OpConst0, OpConst1, OpUnknown, OpState, OpBuf, OpNot, OpAnd, OpNand, OpOr, OpNor, OpXor, OpXnor, OpMux };

const char *op_name(Op op);
inline bool is_source(Op op) { return op <= OpState; }

enum class PinRole { Data, ScanIn, ScanEnable, Clock, Clear, Other, Output };

struct CellPin {
    std::string pin;
    bool output = false;
    PinRole role = PinRole::Other;
    int node = -1;   // BUF node of the pin: the fault site
    int net = kNetOpen;
};

enum class CellKind { Logic, Tie, Flop, Latch, ClockGate, NoFunction, Pad, Macro };

struct Cell {
    std::string name;
    const LibCell *lib = nullptr;
    CellKind kind = CellKind::Logic;
    std::vector<CellPin> pins;
    int seq = -1;
};

struct Sequential {
    bool latch = false;
    bool clock_gate = false;
    int cell = -1;
    int state = -1;     // OpState node
    int clock = -1;     // flop: clocked_on
    int next = -1;      // flop: next_state
    int enable = -1;    // latch: enable
    int data = -1;      // latch: data_in
    int clear = -1, preset = -1;
    int chain = -1, position = -1;   // scan position, from the chain file
};

struct Port {
    std::string name;
    bool input = false;
    int node = -1;          // input: OpInput node
    int data = -1;          // output: node driving the pad's data pin
    int enable = -1;        // output: tri-state enable node, -1 if always driven
    bool enable_low = false;
    int net = kNetOpen;
};

class Circuit {
public:
    // Nodes
    std::vector<Op> op;
    std::vector<int> fanin_start, fanins;      // compressed after build()
    std::vector<int> fanout_start, fanouts;
    std::vector<int> level;
    std::vector<int> order;                    // topological
    std::vector<int> node_seq;                 // OpState: index into sequentials
    std::vector<int> node_cell;                // owning cell or -1
    std::vector<uint8_t> external_sinks;       // pad, macro or port loads on the node's net
    std::vector<std::string> node_name;        // sources and pin nodes
    int max_level = 0;

    std::vector<Cell> cells;
    std::vector<Sequential> sequentials;
    std::vector<Port> ports;
    std::vector<int> macro_loads;              // nodes that drive an SRAM input

    void build(const Netlist &netlist, const Library &library);

    int node_count() const { return static_cast<int>(op.size()); }
    const int *fanin_begin(int node) const { return &fanins[fanin_start[node]]; }
    int fanin_count(int node) const { return fanin_start[node + 1] - fanin_start[node]; }
    const int *fanout_begin(int node) const { return &fanouts[fanout_start[node]]; }
    int fanout_count(int node) const { return fanout_start[node + 1] - fanout_start[node]; }

    // Gives node n the number new_id[n], a permutation
    void renumber(const std::vector<int> &new_id);

    int find_port(const std::string &name) const;
    int find_cell(const std::string &name) const;
    int net_driver(int net) const { return net < 0 ? -1 : driver_[net]; }

private:
    std::vector<std::vector<int>> pending_fanins_;
    std::vector<int> driver_;    // net bit to node
    std::vector<int> pending_net_;   // pin node waiting for its net's driver
    std::vector<std::pair<int, int>> alias_;   // net carries the value of another net
    std::vector<int> macro_load_nets_;
    std::vector<int> external_nets_;           // nets with a pad, macro or port load
    std::vector<const Instance *> macros_;
    std::map<std::string, int> cell_index_;

    int add_node(Op node_op, std::vector<int> node_fanins, int cell, const std::string &name = "");
    int build_expr(const Expr &expr, int cell, const std::vector<std::pair<std::string, int>> &variables);
    void build_cell(const Instance &instance, const Library &library);
    void build_pad(const Instance &instance, const LibCell &lib);
    void build_macro(const Instance &instance, const LibCell *lib);
    void set_driver(int net, int node, const std::string &where);
    void resolve_aliases(const Netlist &netlist);
    void finish(const Netlist &netlist);
    void compress(const std::vector<std::vector<int>> &node_fanins);
    void levelize();
};
