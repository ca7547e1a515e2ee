#!/usr/bin/env python3
"""Fault injection of a stratified sample of the ATPG fault list into the replay.

We draw a seeded sample from faults.txt, with a share for every class and
some faults of every unit, and rewrite a copy of the netlist so that each
sampled fault is switched on by +fault=INDEX. One build then replays the STIL
once per fault. DS and DI faults must fail the replay, UD faults must pass,
and every other class is listed with what it did.
"""

import argparse
import collections
import concurrent.futures
import hashlib
import os
import random
import re
import sys
import time

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import replay  # noqa: E402

CLASSES = ("DS", "DI", "PT", "UD", "AU", "ND")
CLASS_FLOOR = 25
UNIT_FLOOR = 3


class FaultError(Exception):
    pass


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 9:
                raise FaultError(f"{path}:{number}: cannot read '{line.strip()}'")
            # The unit name can hold spaces (FIFO read), so it takes the middle fields.
            identifier, instance, pin, stuck, kind, subclass = fields[:6]
            members, pattern = fields[-2:]
            unit = " ".join(fields[6:-2])
            if stuck not in ("SA0", "SA1") or kind not in CLASSES or not members.isdigit():
                raise FaultError(f"{path}:{number}: cannot read '{line.strip()}'")
            faults.append({"id": identifier, "instance": instance, "pin": pin, "value": stuck[2],
                           "stuck": stuck, "class": kind, "subclass": subclass, "unit": unit,
                           "pattern": pattern})
    if not faults:
        raise FaultError(f"{path}: no faults")
    return faults


def spread(count, weights, rng):
    # One for each key while the count lasts, the rest by weight
    keys = sorted(weights)
    rng.shuffle(keys)
    share = {key: 0 for key in keys}
    for key in keys[:count]:
        share[key] = 1
    left = count - sum(share.values())
    total = sum(weights.values())
    while left > 0:
        room = {key: weights[key] - share[key] for key in keys if weights[key] > share[key]}
        if not room:
            break
        for key in sorted(room, key=lambda key: -room[key] / total):
            if left == 0:
                break
            extra = max(1, round(left * weights[key] / total))
            extra = min(extra, room[key], left)
            share[key] += extra
            left -= extra
    return share


def sample(faults, size, seed, unit_floors=None):
    rng = random.Random(seed)
    by_class = collections.defaultdict(list)
    for fault in faults:
        by_class[fault["class"]].append(fault)
    total = len(faults)
    quota = {kind: min(len(members), CLASS_FLOOR) for kind, members in by_class.items()}
    left = size - sum(quota.values())
    for kind, members in by_class.items():
        if left <= 0:
            break
        quota[kind] = min(len(members), quota[kind] + round(max(0, left) * len(members) / total))
    # Rounding can leave the sample short, so the largest classes take the rest.
    for kind in sorted(by_class, key=lambda kind: -len(by_class[kind])):
        short = size - sum(quota.values())
        if short <= 0:
            break
        quota[kind] = min(len(by_class[kind]), quota[kind] + short)
    chosen = []
    for kind in sorted(by_class):
        units = collections.defaultdict(list)
        for fault in by_class[kind]:
            units[fault["unit"]].append(fault)
        share = spread(quota[kind], {unit: len(members) for unit, members in units.items()}, rng)
        for unit in sorted(units):
            chosen += rng.sample(units[unit], share[unit])

    # Units that the class shares left short
    taken = {id(fault) for fault in chosen}
    per_unit = collections.Counter(fault["unit"] for fault in chosen)
    units = collections.defaultdict(list)
    for fault in faults:
        if id(fault) not in taken:
            units[fault["unit"]].append(fault)
    for unit in sorted(units):
        need = max(UNIT_FLOOR, (unit_floors or {}).get(unit, 0)) - per_unit[unit]
        if need > 0:
            chosen += rng.sample(units[unit], min(need, len(units[unit])))
    chosen.sort(key=lambda fault: (fault["class"], fault["unit"], fault["instance"], fault["pin"], fault["stuck"]))
    return chosen


# Netlist rewrite

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)")


def pin_directions(cells_path):
    directions = {}
    with open(cells_path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module (\w+)\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        ports = {}
        for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+);", match.group(3), re.MULTILINE):
            ports[name] = direction
        directions[match.group(1)] = ports
    directions["sg13g2_slgcp_1"] = {"CLK": "input", "GATE": "input", "SCE": "input", "GCLK": "output"}
    return directions


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def rewrite(netlist, out, chosen, directions):
    with open(netlist) as handle:
        text = handle.read()
    wanted = collections.defaultdict(list)
    for index, fault in enumerate(chosen):
        wanted[fault["instance"]].append(index)
    pieces = []
    wires = []
    added = []
    last = 0
    found = set()
    open_outputs = []
    for match in INSTANCE.finditer(text):
        instance = unescape(match.group(3))
        if instance not in wanted:
            continue
        found.add(instance)
        cell = match.group(2)
        body = match.group(4)
        pins = {}
        for pin_match in PIN.finditer(body):
            pins[pin_match.group(1)] = pin_match
        by_pin = collections.defaultdict(list)
        for index in wanted[instance]:
            by_pin[chosen[index]["pin"]].append(index)
        replacements = []
        for pin, indices in by_pin.items():
            direction = directions.get(cell, {}).get(pin)
            if direction not in ("input", "output"):
                raise FaultError(f"{cell} pin {pin} has no known direction")
            # An output that drives no net (a spare gate's) changes nothing when stuck, so its faults run
            # on the netlist as it is.
            if pin not in pins and direction == "output":
                open_outputs.extend(indices)
                continue
            if pin not in pins:
                raise FaultError(f"{instance} ({cell}) has no connected pin {pin}")
            net = pins[pin].group(2).strip()
            if not net or net.startswith(("1'b", "1'h")):
                raise FaultError(f"{instance} pin {pin} is tied or open ({net or 'open'})")
            wire = f"fault_net_{indices[0]}"
            chain = wire if direction == "output" else f"{net} "
            for index in reversed(indices):
                chain = f"fault_select == 32'd{index} ? 1'b{chosen[index]['value']} : {chain}"
            wires.append(f" wire {wire};")
            if direction == "input":
                added.append(f" assign {wire} = {chain};")
            else:
                added.append(f" assign {net} = {chain};")
            replacements.append((pins[pin].start(2), pins[pin].end(2), wire))
        body_start = match.start(4)
        pieces.append(text[last:body_start])
        cursor = 0
        for start, end, wire in sorted(replacements):
            pieces.append(body[cursor:start])
            pieces.append(wire + " ")
            cursor = end
        pieces.append(body[cursor:])
        last = match.end(4)
    pieces.append(text[last:])
    missing = set(wanted) - found
    if missing:
        raise FaultError(f"instances not in the netlist: {', '.join(sorted(missing)[:5])}")
    result = "".join(pieces)
    header = re.search(r"^module nacalar_cic \(", result, re.MULTILINE)
    if not header:
        raise FaultError("no module nacalar_cic in the netlist")
    result = result[:header.end()] + "fault_select,\n    " + result[header.end():]
    declaration = re.search(r"^ input core_clk;$", result, re.MULTILINE)
    if not declaration:
        raise FaultError("no input core_clk declaration in the netlist")
    result = (result[:declaration.start()] + " input [31:0] fault_select;\n" + "\n".join(wires) + "\n"
              + result[declaration.start():])
    end = result.rindex("endmodule")
    result = result[:end] + "\n".join(added) + "\n" + result[end:]
    if open_outputs:
        print(f"inject: {len(open_outputs)} faults on outputs that drive no net run on the netlist as it is")
    with open(out, "w") as handle:
        handle.write("// Generated by atpg/replay/inject.py from " + netlist + " with the sampled faults\n")
        handle.write(result)


def netlist_digest(path):
    digest = hashlib.sha256()
    for name in (path, os.path.join(replay.HERE, "replay_tb.sv")):
        with open(name, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


# Runs

def run_fault(binary, vector_file, index, log, after_setup):
    extra = [f"+fault={index}", "+stop_on_mismatch"]
    if after_setup:
        extra.append("+fault_after_setup")
    return replay.simulate(binary, vector_file, log, extra)


def main():
    parser = argparse.ArgumentParser(description="Fault injection of sampled ATPG faults into the replay")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True, help="result table to write")
    parser.add_argument("--size", type=int, default=240)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--unit-floor", action="append", default=[], metavar="UNIT=N",
                        help="draw at least N faults of UNIT (as faults.txt spells it)")
    parser.add_argument("--after-setup", action="store_true",
                        help="switch each fault on after test_setup instead of at power-up")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    try:
        faults = read_faults(arguments.faults)
        unit_floors = {}
        for floor in arguments.unit_floor:
            unit, _, count = floor.partition("=")
            if not count.isdigit() or not any(fault["unit"] == unit for fault in faults):
                raise FaultError(f"--unit-floor {floor}: no such unit in the fault list, or no count")
            unit_floors[unit] = int(count)
        chosen = sample(faults, arguments.size, arguments.seed, unit_floors)
        for unit, floor in unit_floors.items():
            drawn = sum(1 for fault in chosen if fault["unit"] == unit)
            print(f"inject: {drawn} faults of unit {unit}, at least {floor} asked")
        if len(chosen) < 200 and len(chosen) < len(faults):
            raise FaultError(f"the sample holds {len(chosen)} faults, fewer than 200")
        classes = collections.Counter(fault["class"] for fault in chosen)
        units = collections.Counter(fault["unit"] for fault in chosen)
        print(f"inject: {len(chosen)} of {len(faults)} faults, classes "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(classes.items()))
              + f", {len(units)} units")

        build_dir = os.path.join(arguments.work, "build")
        os.makedirs(build_dir, exist_ok=True)
        cells = replay.cell_models(build_dir, arguments.netlist)
        faulty = os.path.join(arguments.work, "faulty_netlist.v")
        rewrite(arguments.netlist, faulty, chosen, pin_directions(cells[0]))
        vector_file = os.path.join(arguments.work, "patterns.vectors")
        stil, expander = replay.vectors(arguments.stil, vector_file)
        binary = os.path.join(build_dir, "obj", "Vreplay_tb")
        stamp = os.path.join(build_dir, "netlist.sha256")
        digest = netlist_digest(faulty)
        if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest):
            binary = replay.build(faulty, build_dir, defines=["FAULTS"])
            with open(stamp, "w") as handle:
                handle.write(digest)
        else:
            print(f"inject: {binary} is built from this netlist and testbench already")
    except (FaultError, replay.StilError, OSError) as error:
        print(f"inject: {error}", file=sys.stderr)
        return 1

    # The rewritten netlist with no fault selected must pass.
    logs = os.path.join(arguments.work, "logs")
    os.makedirs(logs, exist_ok=True)
    good = replay.simulate(binary, vector_file, os.path.join(logs, "no_fault.log"))
    print(f"inject: no fault selected: {good['result']}, {good.get('compared', 0)} bits compared, "
          f"{good.get('mismatches', '-')} mismatches, {good['elapsed']:.0f} s")
    if good["result"] != "PASS" or good["compared"] != expander.compares:
        print("inject: the rewritten netlist does not pass without a fault")
        return 1

    start = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_fault, binary, vector_file, index, os.path.join(logs, f"fault_{index}.log"),
                               arguments.after_setup): index for index in range(len(chosen))}
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            results[futures[future]] = future.result()
            if done % 20 == 0:
                print(f"inject: {done} of {len(chosen)} runs, {time.time() - start:.0f} s")

    # Table and rules
    rows = []
    broken = []
    others = []
    for index, fault in enumerate(chosen):
        outcome = results[index]
        if outcome["result"] == "ERROR":
            verdict = "error"
        else:
            verdict = "fail" if outcome["mismatches"] else "pass"
        if verdict == "error":
            broken.append((index, "the run ended without its summary"))
        elif fault["class"] in ("DS", "DI") and verdict == "pass":
            broken.append((index, f"{fault['class']} fault passes the replay"))
        elif fault["class"] == "UD" and verdict == "fail":
            broken.append((index, "UD fault fails the replay"))
        elif fault["class"] not in ("DS", "DI", "UD") and verdict == "fail":
            others.append(index)
        rows.append((index, fault, verdict, outcome))
    with open(arguments.table, "w") as handle:
        handle.write(f"# Fault injection of {len(chosen)} sampled faults of {arguments.faults} into the replay of "
                     f"{arguments.stil} (seed {arguments.seed}, faults switched on "
                     f"{'after test_setup' if arguments.after_setup else 'at power-up'})\n")
        handle.write(f"{'index':>5} {'fault':>8} {'class':5} {'subclass':10} {'unit':12} {'result':6} "
                     f"{'cycles':>8} stuck instance/pin\n")
        for index, fault, verdict, outcome in rows:
            handle.write(f"{index:5d} {fault['id']:>8} {fault['class']:5} {fault['subclass']:10} "
                         f"{fault['unit'].replace(' ', '_'):12} {verdict:6} {outcome.get('cycles', 0):8d} "
                         f"{fault['stuck']} {fault['instance']}/{fault['pin']}\n")
    summary = collections.Counter((fault["class"], verdict) for _, fault, verdict, _ in rows)
    for kind in CLASSES:
        counts = {verdict: summary[(kind, verdict)] for verdict in ("fail", "pass", "error") if summary[(kind, verdict)]}
        if counts:
            print(f"inject: {kind}: " + ", ".join(f"{count} {verdict}" for verdict, count in counts.items()))
    for index in others:
        fault = chosen[index]
        print(f"inject: {fault['class']} fault {fault['id']} {fault['instance']}/{fault['pin']} {fault['stuck']} fails the replay")
    for index, reason in broken:
        fault = chosen[index]
        print(f"inject: RULE {reason}: fault {fault['id']} {fault['instance']}/{fault['pin']} {fault['stuck']} "
              f"({fault['subclass']}, {fault['unit']})")
    print(f"inject: {len(chosen)} runs in {time.time() - start:.0f} s with {arguments.jobs} jobs, table in {arguments.table}")
    if broken:
        print(f"INJECT FAIL: {len(broken)} faults break the rules")
        return 1
    print("INJECT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
