#!/usr/bin/env python3
"""Hand-worked cases of atpg/sat_atpg.py. With case names as arguments, runs
only those and asks each for a plain match, so a damaged case shows its failure."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
TOOL = os.path.join(HERE, "..", "..", "..", "atpg", "sat_atpg.py")

# Frames written by this script into its scratch folder
GENERATED = ("parity_frame.txt",)

# name, options, frame, faults, expected cubes, what must happen
CASES = [
    ("detect", [], "detect_frame.txt", "detect_faults.txt", "detect_expected.txt", "match"),
    ("blocked", [], "blocked_frame.txt", "blocked_faults.txt", "blocked_expected.txt", "match"),
    ("blocked_damaged", [], "blocked_frame.txt", "blocked_faults.txt",
     "blocked_damaged_expected.txt", "mismatch"),
    ("parity", [], "parity_frame.txt", "parity_faults.txt", "parity_expected.txt", "match"),
    ("parity_aborted", ["--conflicts", "10"], "parity_frame.txt", "parity_faults.txt",
     "parity_aborted_expected.txt", "match"),
    ("verify", ["--verify"], "detect_frame.txt", "detect_faults.txt", "detect_expected.txt",
     "verified"),
    ("verify_damaged", ["--verify"], "detect_frame.txt", "detect_faults.txt",
     "detect_damaged_cubes.txt", "rejected"),
    ("forward_fanin", [], "forward_fanin_frame.txt", "detect_faults.txt", None, "rejected"),
    ("unobserved", [], "unobserved_frame.txt", "unobserved_faults.txt", None, "rejected"),
    ("threads", [], "blocked_frame.txt", "blocked_faults.txt", None, "same"),
]


def write_parity(path):
    # Node 28 is the XNOR of the parity of inputs 0 to 9 taken as a balanced
    # tree and as a chain in a shuffled order. It is always 1, and the solver
    # needs a few hundred conflicts to show it.
    lines = ["input %d i%d" % (index, index) for index in range(10)]
    identifier = 10

    def xor(first, second):
        nonlocal identifier
        lines.append("gate %d XOR %d %d" % (identifier, first, second))
        identifier += 1
        return identifier - 1

    level = list(range(10))
    while len(level) > 1:
        paired = [xor(level[index], level[index + 1]) for index in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            paired.append(level[-1])
        level = paired
    chain = 3
    for index in (7, 0, 9, 5, 1, 8, 2, 6, 4):
        chain = xor(chain, index)
    lines.append("gate %d XNOR %d %d" % (identifier, level[0], chain))
    lines.append("observe %d same" % identifier)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read(path):
    with open(path) as stream:
        return stream.read()


def check(case, plain, scratch):
    name, options, frame, faults, expected, outcome = case
    if plain and outcome == "mismatch":
        outcome = "match"
    frame = os.path.join(scratch if frame in GENERATED else HERE, frame)
    faults = os.path.join(HERE, faults)
    cubes = os.path.join(scratch, name + "_cubes.txt")

    def run(extra, target):
        command = [sys.executable, TOOL] + options + extra + [frame, faults, target]
        return subprocess.run(command, capture_output=True, text=True)

    if outcome in ("match", "mismatch"):
        result = run([], cubes)
        if result.returncode != 0:
            return False, "tool failed (%d): %s" % (result.returncode, result.stderr.strip())
        actual = read(cubes).splitlines()
        wanted = read(os.path.join(HERE, expected)).splitlines()
        differences = ["got '%s', expected '%s'" % pair
                       for pair in zip(actual, wanted) if pair[0] != pair[1]]
        if len(actual) != len(wanted):
            differences.append("%d lines, expected %d" % (len(actual), len(wanted)))
        if outcome == "match":
            return not differences, "; ".join(differences)
        if differences:
            return True, "rejected as it must be: " + "; ".join(differences)
        return False, "damaged answers were matched"

    if outcome == "verified":
        result = run([], os.path.join(HERE, expected))
        return result.returncode == 0, result.stderr.strip()

    if outcome == "rejected":
        result = run([], os.path.join(HERE, expected) if expected else cubes)
        # a crash also exits 1, so the tool's own message is asked for as well
        if result.returncode in (1, 3) and result.stderr.startswith("sat_atpg: "):
            return True, "rejected as it must be: " + result.stderr.strip()
        return False, "not rejected by the tool (exit %d): %s" % (result.returncode,
                                                                  result.stderr.strip())

    # same answers for one and two worker processes
    single = run(["--threads", "1"], cubes + ".1")
    double = run(["--threads", "2"], cubes + ".2")
    if single.returncode or double.returncode:
        return False, "tool failed: %s %s" % (single.stderr.strip(), double.stderr.strip())
    return read(cubes + ".1") == read(cubes + ".2"), "one and two threads"


def main():
    names = sys.argv[1:]
    selected = [case for case in CASES if not names or case[0] in names]
    if names and len(selected) != len(set(names)):
        print("unknown case in %s" % " ".join(names))
        return 2
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        write_parity(os.path.join(scratch, "parity_frame.txt"))
        for case in selected:
            good, message = check(case, bool(names), scratch)
            print("%s %s: %s" % ("PASS" if good else "FAIL", case[0], message))
            if good:
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
