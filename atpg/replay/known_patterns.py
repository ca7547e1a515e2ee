#!/usr/bin/env python3
"""Pattern and fault files whose expected values follow from the netlist alone.

They check the STIL writer, the replay and the fault injection without the
ATPG engine. A flop's capture is predicted only where its D pin reaches a tie
cell, an input pad or another scan flop through buffers and inverters, and
every other unload bit is X. In a reset capture a flop whose RESET_B is tied
high keeps its loaded bit and every other flop reads 0. The fault classes are
known by construction: faults on the shift path (flush), capture faults on
predicted D pins, and faults that change no net (a tie at its own value, an
antenna pin, the tied D of a spare flop).
"""

import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Q", "Y", "X", "L_HI", "L_LO", "p2c", "GCLK"}
SHIFT_PINS = (("Q", "SA0"), ("Q", "SA1"), ("SCD", "SA0"), ("SCD", "SA1"), ("SCE", "SA0"),
              ("CLK", "SA0"), ("CLK", "SA1"), ("RESET_B", "SA0"))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


class Netlist:
    def __init__(self, path):
        self.cells = read_netlist(path)
        self.driver = {}
        self.pads = {}
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (instance, pin)
            if cell == "sg13g2_IOPadIn":
                self.pads[pins["p2c"]] = pins["pad"]

    def trace(self, net, scan_flops):
        # ("const", bit), ("port", name, inverted) or ("flop", instance, inverted), or None
        inverted = 0
        for _ in range(100):
            if net in self.pads:
                return ("port", self.pads[net], inverted)
            if net not in self.driver:
                return None
            instance, pin = self.driver[net]
            cell, pins = self.cells[instance]
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted ^= 1
            elif cell == "sg13g2_tiehi":
                return ("const", 1 ^ inverted)
            elif cell == "sg13g2_tielo":
                return ("const", inverted)
            elif pin == "Q" and instance in scan_flops:
                return ("flop", instance, inverted)
            else:
                return None
        return None


def read_chains(path):
    chains = {}
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "length": int(fields[4]), "flops": []}
        elif fields[0] == "flop":
            chains[int(fields[1])]["flops"].append(fields[4])
    return chains


def read_protocol(path):
    roles = {"free": [], "hold": {}, "observe": []}
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "free":
            roles["free"] += fields[1:]
        elif fields[0] == "observe":
            roles["observe"] += fields[1:]
        elif fields[0] == "hold":
            roles["hold"][fields[1]] = int(fields[2])
        elif fields[0] == "scan_enable":
            roles["hold"][fields[1]] = 1 - int(fields[2])
    return roles


def read_units(path):
    prefixes = []
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if fields:
            prefixes.append((fields[0], " ".join(fields[1:])))
    return sorted(prefixes, key=lambda entry: -len(entry[0]))


def unit_of(netlist, prefixes, instance, depth=0):
    for prefix, unit in prefixes:
        if instance.startswith(prefix):
            return unit
    # A cell of no unit takes the unit of the cell that drives its first input.
    cell, pins = netlist.cells[instance]
    inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and net in netlist.driver]
    if depth < 50 and inputs:
        return unit_of(netlist, prefixes, netlist.driver[inputs[0]][0], depth + 1)
    return "clocks"


def main():
    parser = argparse.ArgumentParser(description="Write patterns and faults with known outcomes")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--count", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    roles = read_protocol(arguments.protocol)
    scan_flops = {flop for chain in chains.values() for flop in chain["flops"]}
    missing = scan_flops - set(netlist.cells)
    if missing:
        print(f"known_patterns: {len(missing)} chain flops are not in the netlist", file=sys.stderr)
        return 1

    sources = {flop: netlist.trace(netlist.cells[flop][1]["D"], scan_flops) for flop in scan_flops}
    kept = {flop for flop in scan_flops if netlist.trace(netlist.cells[flop][1]["RESET_B"], scan_flops) == ("const", 1)}
    observed = {}
    for instance, (cell, pins) in netlist.cells.items():
        if cell.startswith("sg13g2_IOPadOut") and pins.get("pad") in roles["observe"]:
            observed[pins["pad"]] = netlist.trace(pins["c2p"], scan_flops)

    # Patterns
    lines = [f"chain {k} {chain['in']} {chain['out']} {chain['length']}" for k, chain in sorted(chains.items())]
    lines.append("pattern 0 flush")
    for keyword in ("load", "unload"):
        for k, chain in sorted(chains.items()):
            lines.append(f"{keyword} {k} " + ("0011" * (chain["length"] // 4 + 1))[:chain["length"]])
    lines.append("end")
    seen = {flop: set() for flop in scan_flops}
    predicted = 0
    for number in range(1, arguments.count + 1):
        kind = "reset" if number % 3 == 0 else "clock"
        if number == 1:
            load = {k: "1" * chain["length"] for k, chain in chains.items()}
        elif number == 2:
            load = {k: "0" * chain["length"] for k, chain in chains.items()}
        else:
            load = {k: "".join(rng.choice("01") for _ in range(chain["length"])) for k, chain in chains.items()}
        value = {flop: int(load[k][index]) for k, chain in chains.items() for index, flop in enumerate(chain["flops"])}
        inputs = {port: rng.randint(0, 1) for port in roles["free"]}

        def evaluate(source):
            if source is None:
                return "X"
            if source[0] == "const":
                return str(source[1])
            if source[0] == "port":
                level = inputs.get(source[1], roles["hold"].get(source[1]))
                return "X" if level is None else str(level ^ source[2])
            return str(value[source[1]] ^ source[2])

        lines.append(f"pattern {number} {kind}")
        lines += [f"load {k} {load[k]}" for k in sorted(chains)]
        lines.append("pi " + " ".join(f"{port}={level}" for port, level in inputs.items()))
        lines.append("po " + " ".join(f"{port}={evaluate(observed.get(port))}" for port in roles["observe"]))
        for k, chain in sorted(chains.items()):
            if kind == "reset":
                bits = "".join(str(value[flop]) if flop in kept else "0" for flop in chain["flops"])
            else:
                bits = "".join(evaluate(sources[flop]) for flop in chain["flops"])
                for flop, bit in zip(chain["flops"], bits):
                    seen[flop].add(bit)
            predicted += sum(bit != "X" for bit in bits)
            lines.append(f"unload {k} {bits}")
        lines.append("end")
    with open(arguments.patterns, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Faults
    prefixes = read_units(arguments.units)
    faults = []
    flops = sorted(scan_flops)
    rng.shuffle(flops)
    for flop in flops[:150]:
        pin, stuck = rng.choice(SHIFT_PINS)
        faults.append((flop, pin, stuck, "DI", "flush"))
    capture = [flop for flop in flops if seen[flop] >= {"0", "1"}]
    for flop in capture[:150]:
        faults.append((flop, "D", rng.choice(("SA0", "SA1")), "DS", "capture"))
    for instance, (cell, pins) in sorted(netlist.cells.items()):
        if cell == "sg13g2_tiehi" and rng.random() < 0.03:
            faults.append((instance, "L_HI", "SA1", "UD", "tied"))
        elif cell == "sg13g2_tielo" and rng.random() < 0.06:
            faults.append((instance, "L_LO", "SA0", "UD", "tied"))
        elif cell == "sg13g2_antennanp" and rng.random() < 0.1:
            faults.append((instance, "A", rng.choice(("SA0", "SA1")), "UD", "unused"))
        elif instance.startswith("spare_") and instance in scan_flops and rng.random() < 0.3:
            faults.append((instance, "D", "SA0", "UD", "tied"))
    with open(arguments.faults, "w") as handle:
        for number, (instance, pin, stuck, kind, subclass) in enumerate(faults):
            handle.write(f"{number} {instance} {pin} {stuck} {kind} {subclass} "
                         f"{unit_of(netlist, prefixes, instance)} 1 -\n")
    counts = {}
    for fault in faults:
        counts[fault[3]] = counts.get(fault[3], 0) + 1
    print(f"known_patterns: {arguments.count + 1} patterns, {predicted} predicted unload bits, "
          f"{len(faults)} faults (" + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
