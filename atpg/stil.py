#!/usr/bin/env python3
"""STIL (IEEE 1450-1999) from the stuck-at pattern file.

We read the protocol, the chain order and the pattern file of atpg/README.md
and write one STIL file: the test_setup macro from the protocol's setup lines,
then the flush, the generated patterns and a final unload. Every chain is
shifted for the length of the longest one, so a shorter chain gets leading
0 padding on its load and X on the unload positions beyond its length.
"""

import argparse
import re
import sys

TAP_PERIOD = 100
TAP_RISE = 50
TAP_STROBE = 40
SHIFT_PERIOD = 40
SHIFT_STROBE = 10
SHIFT_RISE = 20
CAPTURE_PERIOD = 30
CAPTURE_STROBE = 5
CAPTURE_RISE = 10
CAPTURE_FALL = 20
RESET_PERIOD = 40
RESET_STROBE = 4
RESET_FALL = 5
RESET_RISE = 15

EXPECT = {"0": "L", "1": "H", "X": "X", "Z": "Z"}


class InputError(Exception):
    pass


def words(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if fields:
                yield number, fields


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def assignment(text, where):
    if "=" not in text:
        raise InputError(f"{where}: {text} is not PORT=VALUE")
    port, value = text.split("=", 1)
    return port, value


# Protocol

class Protocol:
    def __init__(self, path):
        self.clock = None
        self.scan_enable = None
        self.holds = {}
        self.free = []
        self.reset = None
        self.observe = []
        self.setup = []
        for number, fields in words(path):
            where = f"{path}:{number}"
            keyword, arguments = fields[0], fields[1:]
            if keyword == "clock" and len(arguments) == 1:
                self.clock = arguments[0]
            elif keyword == "scan_enable" and len(arguments) == 2 and arguments[1] in "01":
                self.scan_enable = (arguments[0], arguments[1])
            elif keyword == "hold" and len(arguments) == 2 and arguments[1] in "01":
                self.holds[arguments[0]] = arguments[1]
            elif keyword == "free" and arguments:
                self.free.extend(arguments)
            elif keyword == "reset" and len(arguments) == 2 and arguments[1] in "01":
                self.reset = (arguments[0], arguments[1])
            elif keyword == "observe" and arguments:
                self.observe.extend(arguments)
            elif keyword == "setup":
                self.setup.append(self.setup_line(arguments, where))
            else:
                raise InputError(f"{where}: cannot read '{' '.join(fields)}'")
        if self.clock is None or self.scan_enable is None or self.reset is None:
            raise InputError(f"{path}: clock, scan_enable and reset are all required")
        if not self.setup:
            raise InputError(f"{path}: no setup lines")
        if len(set(self.free)) != len(self.free):
            raise InputError(f"{path}: a free port is listed twice")

    @staticmethod
    def setup_line(arguments, where):
        line = {"inputs": {}, "pulse": None, "expect": {}}
        section = "inputs"
        index = 0
        while index < len(arguments):
            token = arguments[index]
            if token == "pulse":
                if index + 1 >= len(arguments) or line["pulse"] is not None:
                    raise InputError(f"{where}: pulse needs exactly one port")
                line["pulse"] = arguments[index + 1]
                index += 2
                continue
            if token == "expect":
                section = "expect"
                index += 1
                continue
            port, value = assignment(token, where)
            allowed = "01" if section == "inputs" else "01XZ"
            if value not in allowed or len(value) != 1:
                raise InputError(f"{where}: {token} has a value outside {allowed}")
            line[section][port] = value
            index += 1
        return line


# Chains

def read_chains(path):
    chains = {}
    for number, fields in words(path):
        where = f"{path}:{number}"
        if fields[0] == "chain" and len(fields) == 6:
            k = int(fields[1])
            chains[k] = {"in": fields[2], "out": fields[3], "length": int(fields[4]), "cells": []}
        elif fields[0] == "flop" and len(fields) == 5:
            k, position = int(fields[1]), int(fields[2])
            if k not in chains:
                raise InputError(f"{where}: flop of undeclared chain {k}")
            cells = chains[k]["cells"]
            cells.append(fields[4])
            if len(cells) != position:
                raise InputError(f"{where}: chain {k} position {position} out of order")
        elif fields[0] == "lockup" and len(fields) == 5:
            pass
        else:
            raise InputError(f"{where}: cannot read '{' '.join(fields)}'")
    if not chains:
        raise InputError(f"{path}: no chains")
    for k, chain in chains.items():
        if len(chain["cells"]) != chain["length"]:
            raise InputError(f"{path}: chain {k} lists {len(chain['cells'])} flops against {chain['length']}")
    return chains


# Patterns

def read_patterns(path, chains, protocol):
    patterns = []
    current = None
    declared = {}
    free = set(protocol.free)
    observe = set(protocol.observe)
    for number, fields in words(path):
        where = f"{path}:{number}"
        keyword = fields[0]
        if keyword == "chain" and len(fields) == 5:
            k = int(fields[1])
            declared[k] = (fields[2], fields[3], int(fields[4]))
        elif keyword == "pattern" and len(fields) == 3 and current is None:
            if fields[2] not in ("flush", "clock", "reset"):
                raise InputError(f"{where}: unknown pattern type {fields[2]}")
            if int(fields[1]) != len(patterns):
                raise InputError(f"{where}: pattern {fields[1]} where {len(patterns)} was due")
            current = {"number": len(patterns), "type": fields[2], "load": {}, "unload": {},
                       "pi": {}, "po": {}, "line": number}
        elif keyword in ("load", "unload") and len(fields) == 3 and current is not None:
            k = int(fields[1])
            bits = fields[2]
            if k not in chains:
                raise InputError(f"{where}: chain {k} is not in the chain file")
            if len(bits) != chains[k]["length"]:
                raise InputError(f"{where}: {len(bits)} bits for chain {k} of {chains[k]['length']}")
            allowed = "01" if keyword == "load" else "01X"
            if set(bits) - set(allowed):
                raise InputError(f"{where}: {keyword} bits outside {allowed}")
            if k in current[keyword]:
                raise InputError(f"{where}: second {keyword} of chain {k}")
            current[keyword][k] = bits
        elif keyword in ("pi", "po") and current is not None:
            ports = free if keyword == "pi" else observe
            allowed = "01" if keyword == "pi" else "01X"
            for token in fields[1:]:
                port, value = assignment(token, where)
                if port not in ports:
                    raise InputError(f"{where}: {port} is not a {'free' if keyword == 'pi' else 'observed'} port")
                if value not in allowed or len(value) != 1:
                    raise InputError(f"{where}: {token} has a value outside {allowed}")
                current[keyword][port] = value
        elif keyword == "end" and len(fields) == 1 and current is not None:
            check_pattern(current, chains, where)
            patterns.append(current)
            current = None
        else:
            raise InputError(f"{where}: cannot read '{' '.join(fields)}'")
    if current is not None:
        raise InputError(f"{path}: pattern {current['number']} has no end")
    for k, chain in chains.items():
        if declared.get(k) != (chain["in"], chain["out"], chain["length"]):
            raise InputError(f"{path}: chain {k} is declared as {declared.get(k)}, the chain file has "
                             f"{(chain['in'], chain['out'], chain['length'])}")
    if set(declared) != set(chains):
        raise InputError(f"{path}: chains {sorted(declared)} against {sorted(chains)} in the chain file")
    if not patterns or patterns[0]["type"] != "flush":
        raise InputError(f"{path}: pattern 0 must be the flush")
    return patterns


def check_pattern(pattern, chains, where):
    for keyword in ("load", "unload"):
        missing = set(chains) - set(pattern[keyword])
        if missing:
            raise InputError(f"{where}: pattern {pattern['number']} has no {keyword} for chains {sorted(missing)}")
    if pattern["type"] == "flush":
        if pattern["pi"] or pattern["po"]:
            raise InputError(f"{where}: the flush has pi or po lines")
        for k, chain in chains.items():
            expected = ("0011" * (chain["length"] // 4 + 1))[:chain["length"]]
            if pattern["load"][k] != expected:
                raise InputError(f"{where}: the flush load of chain {k} is not 0011 repeated")
            if pattern["unload"][k] != pattern["load"][k]:
                raise InputError(f"{where}: the flush unload of chain {k} differs from its load")


# STIL text

def quoted(name):
    return '"' + name + '"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def compress(data):
    # Runs of eight or more become \rN so that padding and masks stay short.
    pieces = []
    for match in re.finditer(r"(.)\1*", data):
        run = match.group(0)
        if len(run) >= 8:
            pieces.append(f" \\r{len(run)} {run[0]} ")
        else:
            pieces.append(run)
    return "".join(pieces).strip()


class Writer:
    def __init__(self, protocol, chains, patterns, sources):
        self.protocol = protocol
        self.chains = chains
        self.patterns = patterns
        self.sources = sources
        self.order = sorted(chains)
        self.longest = max(chain["length"] for chain in chains.values())
        self.scan_inputs = [chains[k]["in"] for k in self.order]
        self.scan_outputs = [chains[k]["out"] for k in self.order]
        outputs = set(self.scan_outputs) | set(protocol.observe)
        for line in protocol.setup:
            outputs |= set(line["expect"])
        inputs = {protocol.clock, protocol.scan_enable[0], protocol.reset[0]}
        inputs |= set(protocol.holds) | set(protocol.free)
        for line in protocol.setup:
            inputs |= set(line["inputs"])
            if line["pulse"]:
                inputs.add(line["pulse"])
        if inputs & outputs:
            raise InputError(f"ports used both ways: {sorted(inputs & outputs)}")
        missing = set(self.scan_inputs) - set(protocol.free)
        if missing:
            raise InputError(f"scan inputs {sorted(missing)} are not free ports")
        self.inputs = sorted(inputs, key=port_key)
        self.outputs = sorted(outputs, key=port_key)
        self.tap_pulses = sorted({line["pulse"] for line in protocol.setup if line["pulse"]}, key=port_key)
        self.free_held = [port for port in protocol.free if port not in self.scan_inputs]
        self.lines = []

    def out(self, text=""):
        self.lines.append(text)

    def shift_value(self, port):
        # Value of an input during shift and in the fixed part of capture
        if port == self.protocol.scan_enable[0]:
            return self.protocol.scan_enable[1]
        if port == self.protocol.clock:
            return "0"
        return self.protocol.holds.get(port, "0")

    def write(self, path):
        self.header()
        self.signals()
        self.signal_groups()
        self.timing()
        self.scan_structures()
        self.pattern_burst()
        self.procedures()
        self.macros()
        self.pattern()
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")

    def header(self):
        self.out("STIL 1.0;")
        self.out()
        self.out("Header {")
        self.out('  Title "nacalar_cic stuck-at patterns";')
        self.out(f'  Source "generated by atpg/stil.py from {self.sources}";')
        self.out("}")
        self.out()

    def signals(self):
        self.out("Signals {")
        for port in self.inputs:
            self.out(f"  {quoted(port)} In;")
        for port in self.outputs:
            self.out(f"  {quoted(port)} Out;")
        self.out("}")
        self.out()

    def signal_groups(self):
        self.out("SignalGroups {")
        self.out(f"  all_inputs = {group(self.inputs)};")
        self.out(f"  all_outputs = {group(self.outputs)};")
        self.out(f"  free_inputs = {group(self.protocol.free)};")
        self.out(f"  observed_outputs = {group(self.protocol.observe)};")
        if self.free_held:
            self.out(f"  held_free_inputs = {group(self.free_held)};")
        for k in self.order:
            chain = self.chains[k]
            self.out(f"  chain{k}_in = {group([chain['in']])} {{ ScanIn {self.longest}; }}")
            self.out(f"  chain{k}_out = {group([chain['out']])} {{ ScanOut {self.longest}; }}")
        self.out("}")
        self.out()

    def table(self, name, period, strobe, extra):
        self.out(f"  WaveformTable {name} {{")
        self.out(f"    Period '{period}ns';")
        self.out("      Waveforms {")
        self.out("        all_inputs { 01 { '0ns' D/U; } }")
        for line in extra:
            self.out(f"        {line}")
        self.out(f"        all_outputs {{ LHXZ {{ '{strobe}ns' L/H/X/T; }} }}")
        self.out("      }")
        self.out("    }")

    def timing(self):
        clock = quoted(self.protocol.clock)
        reset, active = self.protocol.reset
        idle = "U" if active == "0" else "D"
        edge = "D" if active == "0" else "U"
        self.out("Timing {")
        self.out("  // TAP cycles strobe tdo 90 ns after the previous rising edge of TCK, inside the")
        self.out("  // 55 to 100 ns window that its budget leaves, so the expectation of one setup")
        self.out("  // cycle is carried by the next vector.")
        self.table("tap_cycle", TAP_PERIOD, TAP_STROBE,
                   [f"{quoted(port)} {{ P {{ '0ns' D; '{TAP_RISE}ns' U; }} }}" for port in self.tap_pulses])
        self.out("  // Clocks fall at the start of the next vector, 40 ns after the rising edge.")
        self.table("shift_cycle", SHIFT_PERIOD, SHIFT_STROBE,
                   [f"{clock} {{ P {{ '0ns' D; '{SHIFT_RISE}ns' U; }} }}"])
        self.table("capture_clock_cycle", CAPTURE_PERIOD, CAPTURE_STROBE,
                   [f"{clock} {{ P {{ '0ns' D; '{CAPTURE_RISE}ns' U; '{CAPTURE_FALL}ns' D; }} }}"])
        self.table("capture_reset_cycle", RESET_PERIOD, RESET_STROBE,
                   [f"{quoted(reset)} {{ P {{ '0ns' {idle}; '{RESET_FALL}ns' {edge}; '{RESET_RISE}ns' {idle}; }} }}"])
        self.out("}")
        self.out()

    def scan_structures(self):
        self.out("ScanStructures {")
        for k in self.order:
            chain = self.chains[k]
            self.out(f"  ScanChain chain{k} {{")
            self.out(f"    ScanLength {chain['length']};")
            self.out(f"    ScanIn {quoted(chain['in'])};")
            self.out(f"    ScanOut {quoted(chain['out'])};")
            self.out(f"    ScanMasterClock {quoted(self.protocol.clock)};")
            self.out("    ScanCells")
            for cell in chain["cells"]:
                self.out(f"      {quoted(cell)}")
            self.out("    ;")
            self.out("  }")
        self.out("}")
        self.out()

    def pattern_burst(self):
        self.out('PatternBurst nacalar_cic_burst {')
        self.out("  PatList { nacalar_cic_patterns; }")
        self.out("}")
        self.out()
        self.out("PatternExec {")
        self.out("  PatternBurst nacalar_cic_burst;")
        self.out("}")
        self.out()

    def procedures(self):
        held = " ".join(f"{quoted(port)} = {self.shift_value(port)};"
                        for port in self.inputs if port not in self.protocol.free)
        scan_enable, shift_enable = self.protocol.scan_enable
        capture_enable = "1" if shift_enable == "0" else "0"
        reset = self.protocol.reset[0]
        free_count = len(self.protocol.free)
        observe_count = len(self.protocol.observe)
        chain_data = " ".join(f"chain{k}_in = #; chain{k}_out = #;" for k in self.order)
        self.out("Procedures {")
        self.out("  load_unload {")
        self.out("    W shift_cycle;")
        self.out(f"    C {{ {held} }}")
        if self.free_held:
            self.out(f"    C {{ held_free_inputs = \\r{len(self.free_held)} 0; all_outputs = \\r{len(self.outputs)} X; }}")
        self.out(f"    Shift {{ V {{ {chain_data} {quoted(self.protocol.clock)} = P; }} }}")
        self.out("  }")
        captured = held.replace(f"{quoted(scan_enable)} = {shift_enable};", f"{quoted(scan_enable)} = {capture_enable};")
        for name, table, pulse in (("capture_clock", "capture_clock_cycle", self.protocol.clock),
                                   ("capture_reset", "capture_reset_cycle", reset)):
            self.out(f"  {name} {{")
            self.out(f"    W {table};")
            self.out(f"    C {{ {captured} all_outputs = \\r{len(self.outputs)} X; }}")
            self.out(f"    V {{ free_inputs = \\r{free_count} #; observed_outputs = \\r{observe_count} #; "
                     f"{quoted(pulse)} = P; }}")
            self.out("  }")
        self.out("}")
        self.out()

    def macros(self):
        # Inputs that a setup line does not name keep their value, starting at 0,
        # as in the engine's simulation of the setup sequence.
        self.out("MacroDefs {")
        self.out("  test_setup {")
        self.out("    W tap_cycle;")
        start = " ".join(f"{quoted(port)} = 0;" for port in self.inputs)
        self.out(f"    C {{ {start} all_outputs = \\r{len(self.outputs)} X; }}")
        expected = sorted({port for line in self.protocol.setup for port in line["expect"]}, key=port_key)
        previous = {}
        for line in self.protocol.setup + [None]:
            assignments = []
            if line is not None:
                for port, value in line["inputs"].items():
                    assignments.append(f"{quoted(port)} = {value};")
                for port in self.tap_pulses:
                    assignments.append(f"{quoted(port)} = {'P' if line['pulse'] == port else '0'};")
            else:
                for port in self.tap_pulses:
                    assignments.append(f"{quoted(port)} = 0;")
            for port in expected:
                assignments.append(f"{quoted(port)} = {EXPECT[previous.get(port, 'X')]};")
            self.out(f"    V {{ {' '.join(assignments)} }}")
            previous = line["expect"] if line is not None else {}
        self.out("  }")
        self.out("}")
        self.out()

    def load_unload(self, load, unload):
        parts = []
        for k in self.order:
            length = self.chains[k]["length"]
            padding = self.longest - length
            data_in = "0" * padding + (load[k][::-1] if load else "0" * length)
            data_out = "".join(EXPECT[bit] for bit in unload[k][::-1]) if unload else "X" * length
            data_out += "X" * padding
            parts.append(f"    chain{k}_in = {compress(data_in)};")
            parts.append(f"    chain{k}_out = {compress(data_out)};")
        self.out("  Call load_unload {")
        self.lines.extend(parts)
        self.out("  }")

    def pattern(self):
        self.out("Pattern nacalar_cic_patterns {")
        self.out("  W tap_cycle;")
        self.out("  Macro test_setup;")
        previous = None
        for pattern in self.patterns:
            self.out(f"  Ann {{* pattern {pattern['number']} {pattern['type']} *}}")
            self.load_unload(pattern["load"], previous)
            if pattern["type"] != "flush":
                free = "".join(pattern["pi"].get(port, "0") for port in self.protocol.free)
                observed = "".join(EXPECT[pattern["po"].get(port, "X")] for port in self.protocol.observe)
                self.out(f"  Call capture_{pattern['type']} {{ free_inputs = {free}; observed_outputs = {observed}; }}")
            previous = pattern["unload"]
        self.out("  Ann {* final unload *}")
        self.load_unload(None, previous)
        self.out("}")


def main():
    parser = argparse.ArgumentParser(description="Write STIL from the ATPG pattern file")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        protocol = Protocol(arguments.protocol)
        chains = read_chains(arguments.chains)
        patterns = read_patterns(arguments.patterns, chains, protocol)
        Writer(protocol, chains, patterns, arguments.patterns).write(arguments.out)
    except (InputError, OSError, ValueError) as error:
        print(f"stil: {error}", file=sys.stderr)
        return 1
    counts = {}
    for pattern in patterns:
        counts[pattern["type"]] = counts.get(pattern["type"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"stil: {len(patterns)} patterns ({summary}), {len(chains)} chains, wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
