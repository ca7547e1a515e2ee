#!/usr/bin/env python3
"""Replay of a STIL pattern file on the gate-level netlist through the pads.

We parse the STIL subset that atpg/stil.py writes, expand it into tester
cycles (waveform table, input waveform characters and expected outputs) and
write them as a vector file. The Verilator testbench (replay_tb.sv) applies
each cycle's events at their waveform times and compares every strobe that is
not X. The netlist is built once and can be run on many vector files.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
THREADS = 3

# The testbench's fixed port order, which the vector file must match
TB_INPUTS = (["core_clk", "fe_clk", "ring_clk", "ring_din", "rst_n", "tdi", "tms"]
             + [f"fe{k}_data[{bit}]" for k in range(1, 9) for bit in range(6)])
TB_OUTPUTS = [f"out_data[{bit}]" for bit in range(16)] + ["out_clk", "ring_dout", "tdo"]

DRIVE_EVENTS = "DU"
COMPARE_EVENTS = "LHXT"


class StilError(Exception):
    pass


# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=])
  | (?P<word>[^\s{};="']+)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "line_comment", "block_comment"):
            if kind == "string":
                tokens.append(("name", value[1:-1], line))
            else:
                tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, self.tokens[-1][2] if self.tokens else 0)
        return self.tokens[self.index]

    def next(self):
        token = self.peek()
        if token[0] is None:
            raise StilError(f"{self.path}: unexpected end of file")
        self.index += 1
        return token

    def fail(self, message, token=None):
        token = token or self.peek()
        raise StilError(f"{self.path}:{token[2]}: {message}")

    def expect(self, value):
        token = self.next()
        if token[1] != value or token[0] == "name":
            self.fail(f"expected '{value}', found '{token[1]}'", token)
        return token

    def name(self):
        token = self.next()
        if token[0] not in ("name", "word"):
            self.fail(f"expected a name, found '{token[1]}'", token)
        return token[1]

    def at(self, value):
        token = self.peek()
        return token[1] == value and token[0] in ("punctuation", "word")

    def skip_block(self):
        self.expect("{")
        depth = 1
        while depth:
            token = self.next()
            if token[0] == "punctuation" and token[1] == "{":
                depth += 1
            elif token[0] == "punctuation" and token[1] == "}":
                depth -= 1

    def until_semicolon(self):
        values = []
        while not self.at(";"):
            token = self.next()
            if token[0] == "punctuation":
                self.fail(f"unexpected '{token[1]}'", token)
            values.append(token)
        self.expect(";")
        return values


# STIL model

def picoseconds(expression, reader):
    match = re.fullmatch(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'", expression)
    if not match:
        reader.fail(f"time {expression} is not a plain ns or ps figure")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    if value != int(value):
        reader.fail(f"time {expression} is not a whole number of ps")
    return int(value)


def expand_data(tokens, reader):
    # Vector data: WFC strings, \rN repeats of the next token, # and %
    data = []
    index = 0
    while index < len(tokens):
        kind, value, line = tokens[index]
        if kind != "word":
            reader.fail(f"unexpected '{value}' in vector data", tokens[index])
        repeat = re.fullmatch(r"\\r(\d+)", value)
        if repeat:
            if index + 1 >= len(tokens):
                reader.fail("\\r without data", tokens[index])
            data.extend(tokens[index + 1][1] * int(repeat.group(1)))
            index += 2
            continue
        if value.startswith("\\"):
            reader.fail(f"unsupported vector data '{value}'", tokens[index])
        data.extend(value)
        index += 1
    return "".join(data)


class Stil:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.executed = []
        self.parse(Reader(tokenize(text, path), path))

    def parse(self, reader):
        reader.expect("STIL")
        version = reader.next()
        if version[1] != "1.0":
            reader.fail(f"STIL version {version[1]} is not 1.0", version)
        reader.expect(";")
        while reader.peek()[0] is not None:
            keyword = reader.name()
            if keyword == "Header":
                reader.skip_block()
            elif keyword == "Signals":
                self.parse_signals(reader)
            elif keyword == "SignalGroups":
                self.parse_groups(reader)
            elif keyword == "Timing":
                self.parse_timing(reader)
            elif keyword == "ScanStructures":
                self.parse_scan(reader)
            elif keyword == "PatternBurst":
                name = reader.name()
                reader.expect("{")
                reader.expect("PatList")
                reader.expect("{")
                names = []
                while not reader.at("}"):
                    names.append(reader.name())
                    reader.expect(";")
                reader.expect("}")
                reader.expect("}")
                self.bursts[name] = names
            elif keyword == "PatternExec":
                reader.expect("{")
                while not reader.at("}"):
                    what = reader.name()
                    if what != "PatternBurst":
                        reader.fail(f"unsupported PatternExec statement {what}")
                    self.executed.append(reader.name())
                    reader.expect(";")
                reader.expect("}")
            elif keyword in ("Procedures", "MacroDefs"):
                store = self.procedures if keyword == "Procedures" else self.macros
                reader.expect("{")
                while not reader.at("}"):
                    name = reader.name()
                    store[name] = self.parse_statements(reader)
                reader.expect("}")
            elif keyword == "Pattern":
                name = reader.name()
                self.patterns[name] = self.parse_statements(reader)
            else:
                reader.fail(f"unsupported block {keyword}")
        if not self.executed:
            raise StilError(f"{self.path}: no PatternExec")

    def parse_signals(self, reader):
        reader.expect("{")
        while not reader.at("}"):
            name = reader.name()
            direction = reader.name()
            if direction not in ("In", "Out"):
                reader.fail(f"signal {name} has direction {direction}, not In or Out")
            if reader.at("{"):
                reader.skip_block()
            else:
                reader.expect(";")
            self.signals[name] = direction
        reader.expect("}")

    def resolve(self, name, reader):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        reader.fail(f"unknown signal or group {name}")

    def parse_groups(self, reader):
        reader.expect("{")
        while not reader.at("}"):
            name = reader.name()
            reader.expect("=")
            token = reader.next()
            if token[0] != "expression":
                reader.fail("a group needs a quoted signal expression", token)
            members = []
            for part in token[1][1:-1].split("+"):
                part = part.strip().strip('"')
                members.extend(self.resolve(part, reader))
            if reader.at("{"):
                reader.skip_block()
            else:
                reader.expect(";")
            self.groups[name] = members
        reader.expect("}")

    def parse_timing(self, reader):
        reader.expect("{")
        while not reader.at("}"):
            reader.expect("WaveformTable")
            name = reader.name()
            table = {"name": name, "period": None, "waves": {}}
            reader.expect("{")
            while not reader.at("}"):
                keyword = reader.name()
                if keyword == "Period":
                    table["period"] = picoseconds(reader.next()[1], reader)
                    reader.expect(";")
                elif keyword == "Waveforms":
                    reader.expect("{")
                    while not reader.at("}"):
                        self.parse_waveform(reader, table)
                    reader.expect("}")
                else:
                    reader.fail(f"unsupported WaveformTable statement {keyword}")
            reader.expect("}")
            if table["period"] is None:
                reader.fail(f"table {name} has no Period")
            self.tables[name] = table
        reader.expect("}")

    def parse_waveform(self, reader, table):
        signals = self.resolve(reader.name(), reader)
        reader.expect("{")
        while not reader.at("}"):
            codes = reader.name()
            reader.expect("{")
            events = [[] for _ in codes]
            while not reader.at("}"):
                when = picoseconds(reader.next()[1], reader)
                values = reader.until_semicolon()
                if len(values) != 1:
                    reader.fail("one event list per time")
                choices = values[0][1].split("/")
                if len(choices) == 1:
                    choices = choices * len(codes)
                if len(choices) != len(codes):
                    reader.fail(f"{len(choices)} events for the {len(codes)} codes {codes}")
                for index, event in enumerate(choices):
                    if when >= table["period"]:
                        reader.fail(f"event at {when} ps is outside the period")
                    events[index].append((when, event))
            reader.expect("}")
            for signal in signals:
                direction = self.signals[signal]
                allowed = DRIVE_EVENTS if direction == "In" else COMPARE_EVENTS
                for code, sequence in zip(codes, events):
                    for _, event in sequence:
                        if event not in allowed:
                            reader.fail(f"event {event} on {direction} signal {signal}")
                    if direction == "Out" and len(sequence) != 1:
                        reader.fail(f"output {signal} code {code} needs exactly one strobe")
                    waves = table["waves"].setdefault(signal, {})
                    if code in waves:
                        reader.fail(f"code {code} of {signal} defined twice in {table['name']}")
                    waves[code] = sorted(sequence)
        reader.expect("}")

    def parse_scan(self, reader):
        reader.expect("{")
        while not reader.at("}"):
            reader.expect("ScanChain")
            name = reader.name()
            chain = {"cells": []}
            reader.expect("{")
            while not reader.at("}"):
                keyword = reader.name()
                values = reader.until_semicolon()
                if keyword == "ScanLength":
                    chain["length"] = int(values[0][1])
                elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[keyword] = values[0][1]
                elif keyword == "ScanCells":
                    chain["cells"] = [value[1] for value in values]
                else:
                    reader.fail(f"unsupported ScanChain statement {keyword}")
            reader.expect("}")
            if chain.get("length") != len(chain["cells"]):
                reader.fail(f"chain {name} has ScanLength {chain.get('length')} and {len(chain['cells'])} cells")
            self.chains[name] = chain
        reader.expect("}")

    def parse_assignments(self, reader):
        reader.expect("{")
        assignments = []
        while not reader.at("}"):
            token = reader.peek()
            name = reader.name()
            reader.expect("=")
            assignments.append((name, reader.until_semicolon(), token))
        reader.expect("}")
        return assignments

    def parse_statements(self, reader):
        reader.expect("{")
        statements = []
        while not reader.at("}"):
            token = reader.peek()
            keyword = reader.name()
            if keyword == "W":
                statements.append(("W", reader.name(), token))
                reader.expect(";")
            elif keyword in ("V", "C"):
                statements.append((keyword, self.parse_assignments(reader), token))
            elif keyword == "Shift":
                reader.expect("{")
                body = []
                while not reader.at("}"):
                    reader.expect("V")
                    body.append(self.parse_assignments(reader))
                reader.expect("}")
                if len(body) != 1:
                    reader.fail("a Shift block must hold exactly one V", token)
                statements.append(("Shift", body[0], token))
            elif keyword in ("Call", "Macro"):
                name = reader.name()
                if reader.at("{"):
                    arguments = self.parse_assignments(reader)
                else:
                    reader.expect(";")
                    arguments = []
                statements.append((keyword, (name, arguments), token))
            elif keyword == "Ann":
                annotation = reader.next()
                if annotation[0] != "annotation":
                    reader.fail("Ann needs {* *}", annotation)
                statements.append(("Ann", annotation[1][2:-2].strip(), token))
            else:
                reader.fail(f"unsupported statement {keyword}", token)
        reader.expect("}")
        return statements


# Expansion into cycles

class Expander:
    def __init__(self, stil, reader):
        self.stil = stil
        self.reader = reader
        self.inputs = [name for name, direction in stil.signals.items() if direction == "In"]
        self.outputs = [name for name, direction in stil.signals.items() if direction == "Out"]
        self.state = {name: None for name in stil.signals}
        self.table = None
        self.cycles = []
        self.context = ""
        self.markers = []
        self.compares = 0
        self.expanded = {}
        self.checked = {}

    def fail(self, message, token):
        raise StilError(f"{self.stil.path}:{token[2]}: {message}")

    def data(self, name, data_tokens):
        # Cached by the token list, which lives as long as the parsed STIL
        key = id(data_tokens)
        if key not in self.expanded:
            self.expanded[key] = (data_tokens, self.stil.resolve(name, self.reader),
                                  expand_data(data_tokens, self.reader))
        return self.expanded[key][1:]

    def assign(self, assignments, parameters, consumed):
        for name, data_tokens, token in assignments:
            signals, data = self.data(name, data_tokens)
            if len(data) != len(signals):
                self.fail(f"{len(data)} values for the {len(signals)} signals of {name}", token)
            for signal, code in zip(signals, data):
                if code == "#":
                    if parameters is None or name not in parameters:
                        self.fail(f"# on {name} with no data passed for it", token)
                    position = consumed.get(name, 0)
                    if position >= len(parameters[name]):
                        self.fail(f"data for {name} runs out", token)
                    code = parameters[name][position]
                    consumed[name] = position + 1
                elif code == "%":
                    self.fail("% data is not supported", token)
                self.state[signal] = code

    def emit(self, token):
        if self.table is None:
            self.fail("vector before any W statement", token)
        table = self.stil.tables[self.table]
        for signal, code in self.state.items():
            if code is None:
                self.fail(f"{signal} has no value at this vector", token)
        inputs = "".join(self.state[name] for name in self.inputs)
        outputs = "".join(self.state[name] for name in self.outputs)
        key = (self.table, inputs, outputs)
        if key not in self.checked:
            for signal, code in self.state.items():
                if code not in table["waves"].get(signal, {}):
                    self.fail(f"{signal} code {code} is not defined in {self.table}", token)
            self.checked[key] = (key, sum(table["waves"][name][self.state[name]][0][1] != "X" for name in self.outputs))
        key, count = self.checked[key]
        self.compares += count
        self.cycles.append(key)

    def run(self, statements, parameters=None, consumed=None):
        for kind, body, token in statements:
            if kind == "W":
                if body not in self.stil.tables:
                    self.fail(f"unknown WaveformTable {body}", token)
                self.table = body
            elif kind == "C":
                self.assign(body, parameters, consumed)
            elif kind == "V":
                self.assign(body, parameters, consumed)
                self.emit(token)
            elif kind == "Shift":
                # The V repeats until the # data of every argument is used up.
                counts = set()
                for name, data_tokens, _ in body:
                    per_vector = self.data(name, data_tokens)[1].count("#")
                    if not per_vector:
                        continue
                    if parameters is None or name not in parameters:
                        self.fail(f"# on {name} with no data passed for it", token)
                    remaining = len(parameters[name]) - consumed.get(name, 0)
                    if remaining % per_vector:
                        self.fail(f"{remaining} values of {name} do not fill whole vectors", token)
                    counts.add(remaining // per_vector)
                if len(counts) != 1:
                    self.fail(f"Shift data of unequal lengths or without # ({sorted(counts)} vectors)", token)
                for _ in range(counts.pop()):
                    self.assign(body, parameters, consumed)
                    self.emit(token)
            elif kind == "Call":
                name, arguments = body
                if name not in self.stil.procedures:
                    self.fail(f"unknown procedure {name}", token)
                passed = {}
                for argument, data_tokens, where in arguments:
                    self.stil.resolve(argument, self.reader)
                    passed[argument] = expand_data(data_tokens, self.reader)
                used = {}
                saved = self.table
                self.markers.append((len(self.cycles), f"{self.context}/{name}" if self.context else name))
                self.run(self.stil.procedures[name], passed, used)
                self.table = saved
                for argument, data in passed.items():
                    if used.get(argument, 0) != len(data):
                        self.fail(f"{name} used {used.get(argument, 0)} of {len(data)} values of {argument}", token)
            elif kind == "Macro":
                name, arguments = body
                if name not in self.stil.macros:
                    self.fail(f"unknown macro {name}", token)
                if arguments:
                    self.fail("macro arguments are not supported", token)
                self.markers.append((len(self.cycles), name))
                self.run(self.stil.macros[name], parameters, consumed)
            elif kind == "Ann":
                self.context = body.replace(" ", "_")


def expand(stil):
    expander = Expander(stil, Reader([], stil.path))
    for burst in stil.executed:
        if burst not in stil.bursts:
            raise StilError(f"{stil.path}: unknown PatternBurst {burst}")
        for name in stil.bursts[burst]:
            if name not in stil.patterns:
                raise StilError(f"{stil.path}: unknown Pattern {name}")
            expander.run(stil.patterns[name])
    return expander


def write_vectors(stil, expander, path, source):
    inputs, outputs = expander.inputs, expander.outputs
    if sorted(inputs) != sorted(TB_INPUTS) or sorted(outputs) != sorted(TB_OUTPUTS):
        missing = set(TB_INPUTS + TB_OUTPUTS) - set(inputs + outputs)
        extra = set(inputs + outputs) - set(TB_INPUTS + TB_OUTPUTS)
        raise StilError(f"{stil.path}: signals differ from the netlist's ports "
                        f"(missing {sorted(missing)}, unknown {sorted(extra)})")
    used = []
    for table, _, _ in expander.cycles:
        if table not in used:
            used.append(table)
    lines = [f"# Generated by atpg/replay/replay.py from {source}"]
    lines.append(f"ports {len(inputs)} {len(outputs)}")
    lines += [f"input {index} {name}" for index, name in enumerate(inputs)]
    lines += [f"output {index} {name}" for index, name in enumerate(outputs)]
    for number, name in enumerate(used):
        table = stil.tables[name]
        slots = sorted({when for waves in table["waves"].values() for sequence in waves.values()
                        for when, _ in sequence})
        drive_times = {when for signal in inputs for sequence in table["waves"][signal].values()
                       for when, _ in sequence}
        strobe_times = {when for signal in outputs for sequence in table["waves"][signal].values()
                        for when, event in sequence if event != "X"}
        if drive_times & strobe_times:
            raise StilError(f"{stil.path}: table {name} drives and strobes at the same time")
        lines.append(f"table {number} {table['period']} {len(slots)} {name}")
        lines += [f"slot {number} {slot} {when}" for slot, when in enumerate(slots)]
        for index, signal in enumerate(inputs):
            for code, sequence in table["waves"][signal].items():
                for when, event in sequence:
                    lines.append(f"drive {number} {index} {code} {slots.index(when)} {DRIVE_EVENTS.index(event)}")
        for index, signal in enumerate(outputs):
            for code, sequence in table["waves"][signal].items():
                when, event = sequence[0]
                if event != "X":
                    lines.append(f"strobe {number} {index} {code} {slots.index(when)} {event}")
    lines.append(f"cycles {len(expander.cycles)}")
    markers = dict(expander.markers)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for index, (table, inputs_data, outputs_data) in enumerate(expander.cycles):
            if index in markers:
                handle.write(f"@ {markers[index]}\n")
            handle.write(f"{used.index(table)} {inputs_data} {outputs_data}\n")
        handle.write("end\n")


def vectors(stil_path, out_path):
    stil = Stil(stil_path)
    expander = expand(stil)
    write_vectors(stil, expander, out_path, stil_path)
    counts = {}
    for table, _, _ in expander.cycles:
        counts[table] = counts.get(table, 0) + 1
    summary = ", ".join(f"{count} {table}" for table, count in counts.items())
    print(f"replay: {len(expander.cycles)} cycles ({summary}), {expander.compares} expected bits, wrote {out_path}")
    return stil, expander


# Build

CLOCK_GATE = """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def run_logged(command, log, what):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise StilError(f"{what} failed, see {log}")


# The models that read_liberty writes clear a flop on the edge of its clear,
# where the silicon clears it on the level. A clear that is already asserted
# when the random start is drawn (a reset synchronizer that starts at 0) gives
# no edge, and its flops would keep their random start through reset. Each
# such register therefore also takes its clear once, just after time 0.
def level_sensitive_clears(cells):
    with open(cells) as handle:
        text = handle.read()
    modules = re.split(r"(?<=\nendmodule\n)", text)
    clear = re.compile(r"always @\(posedge \w+(?:, posedge \w+)+\)\n\s*if \((\w+)\) (\w+) <= (1'h[01]);")
    for index, module in enumerate(modules):
        found = clear.findall(module)
        if found:
            lines = "".join(f"  initial #1 if ({signal}) {register} <= {value};\n" for signal, register, value in found)
            modules[index] = module.replace("endmodule\n", lines + "endmodule\n", 1)
    with open(cells, "w") as handle:
        handle.write("".join(modules))


def cell_models(work, netlist):
    os.makedirs(work, exist_ok=True)
    cells = os.path.join(work, "cells.v")
    run_logged(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; "
                f"read_liberty -ignore_miss_func {IO_LIB}; write_verilog -noattr {cells}"],
               os.path.join(work, "cells.log"), "yosys")
    level_sensitive_clears(cells)
    with open(cells) as handle:
        known = set(re.findall(r"^module (\w+)", handle.read(), re.MULTILINE))
    known |= {"sg13g2_slgcp_1", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"}
    with open(netlist) as handle:
        text = handle.read()
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE))
    used -= {"module", "input", "output", "inout", "wire", "assign"}
    unknown = sorted(used - known)
    if unknown:
        raise StilError(f"cells without a model: {', '.join(unknown)}")
    models = os.path.join(work, "models.v")
    with open(models, "w") as handle:
        handle.write(CLOCK_GATE)
    return [cells, models]


def build(netlist, work, defines=()):
    start = time.time()
    sources = cell_models(work, netlist)
    tb = os.path.join(HERE, "replay_tb.sv")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique",
               "--x-initial", "unique", "-CFLAGS", "-O2", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
               "--top-module", "replay_tb", "-Mdir", os.path.join(work, "obj")]
    command += [f"+define+{define}" for define in defines]
    command += [tb, netlist] + sources + [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS]
    if os.path.isdir(os.path.join(work, "obj")):
        shutil.rmtree(os.path.join(work, "obj"))
    run_logged(command, os.path.join(work, "build.log"), "verilator")
    binary = os.path.join(work, "obj", "Vreplay_tb")
    print(f"replay: built {binary} in {time.time() - start:.0f} s")
    return binary


# Run

def simulate(binary, vector_file, log, extra=(), seed=7):
    command = [binary, f"+vectors={vector_file}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    command += list(extra)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"^replay: (\d+) cycles, (\d+) bits compared, (\d+) mismatches$", text, re.MULTILINE)
    verdict = re.search(r"^REPLAY (PASS|FAIL)", text, re.MULTILINE)
    if not summary or not verdict:
        return {"result": "ERROR", "elapsed": elapsed, "log": text, "code": result.returncode}
    cycles, compared, mismatches = (int(value) for value in summary.groups())
    outcome = verdict.group(1)
    if outcome == "PASS" and (mismatches or result.returncode):
        outcome = "ERROR"
    return {"result": outcome, "cycles": cycles, "compared": compared, "mismatches": mismatches,
            "elapsed": elapsed, "log": text, "code": result.returncode}


def describe(stil, line):
    # Turns a mismatch at an unload cycle into chain and position
    match = re.search(r"at (\S+) vector (\d+) output ([^:\s]+)", line)
    if not match or "load_unload" not in match.group(1):
        return line
    vector, port = int(match.group(2)), match.group(3)
    for name, chain in stil.chains.items():
        if chain["ScanOut"] == port and vector < chain["length"]:
            position = chain["length"] - vector
            return f"{line} (unload of the pattern before: {name} position {position}, {chain['cells'][position - 1]})"
    return line


def replay(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    vector_file = os.path.join(arguments.work, os.path.basename(arguments.stil) + ".vectors")
    stil, expander = vectors(arguments.stil, vector_file)
    binary = arguments.binary or build(arguments.netlist, os.path.join(arguments.work, "build"))
    log = os.path.join(arguments.work, os.path.basename(arguments.stil) + ".log")
    outcome = simulate(binary, vector_file, log)
    for line in outcome["log"].splitlines():
        if line.startswith("MISMATCH"):
            print(describe(stil, line))
        elif line.startswith(("replay:", "REPLAY", "ERROR")):
            print(line)
    if outcome["result"] == "ERROR":
        print(f"replay: the simulation ended without its summary (exit {outcome['code']}), see {log}")
        return 1
    if outcome["compared"] != expander.compares:
        print(f"replay: the testbench compared {outcome['compared']} bits of the {expander.compares} expected")
        return 1
    rate = outcome["cycles"] / max(outcome["elapsed"], 1e-3)
    print(f"replay: {outcome['cycles']} cycles in {outcome['elapsed']:.1f} s, {rate:.0f} cycles/s")
    return 0 if outcome["result"] == "PASS" else 1


def flip(arguments):
    # One expected H or L of a load_unload call turned over, chosen by the seed
    with open(arguments.stil) as handle:
        lines = handle.read().split("\n")
    candidates = []
    for number, line in enumerate(lines):
        match = re.match(r"\s*chain\d+_out = (.*);$", line)
        if not match:
            continue
        repeated = False
        for token in re.finditer(r"\S+", match.group(1)):
            if not repeated:
                start = match.start(1) + token.start()
                candidates += [(number, start + offset) for offset, char in enumerate(token.group(0)) if char in "HL"]
            repeated = re.fullmatch(r"\\r\d+", token.group(0)) is not None
    if not candidates:
        print("replay: no expected H or L in any unload")
        return 1
    number, column = random.Random(arguments.seed).choice(candidates)
    line = lines[number]
    lines[number] = line[:column] + ("L" if line[column] == "H" else "H") + line[column + 1:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"replay: flipped {line[column]} at line {number + 1} column {column + 1} into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Replay STIL patterns on the netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("vectors", help="expand STIL into a vector file")
    command.add_argument("--stil", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("build", help="build the testbench on a netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--work", required=True)
    command = commands.add_parser("run", help="expand, build and replay")
    command.add_argument("--stil", required=True)
    command.add_argument("--netlist")
    command.add_argument("--binary", help="an existing build of the testbench")
    command.add_argument("--work", required=True)
    command = commands.add_parser("flip", help="copy a STIL file with one expected bit turned over")
    command.add_argument("--stil", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.command == "vectors":
            vectors(arguments.stil, arguments.out)
            return 0
        if arguments.command == "build":
            build(arguments.netlist, arguments.work)
            return 0
        if arguments.command == "run":
            if not arguments.netlist and not arguments.binary:
                parser.error("run needs --netlist or --binary")
            return replay(arguments)
        return flip(arguments)
    except (StilError, OSError) as error:
        print(f"replay: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
