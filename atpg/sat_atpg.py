#!/usr/bin/env python3
"""Deterministic test generation and untestability proofs for the stuck-at ATPG.

Each fault gets a CNF of its cones, good machine and faulty machine, first in
three values (dual rail, X allowed on inputs) and then, if that is
unsatisfiable, in two values with more and more of the frame's unknowns and
constants set free. The first satisfiable step names the fault's class, and a
three-valued model gives its test cube, which we shrink and check by
three-valued simulation before it is written.
"""

import argparse
from array import array
import multiprocessing
import os
import sys
import time

from pysat.solvers import Solver

SOLVER = "cadical195"
DEFAULT_CONFLICTS = 200000

# node kinds
AND, OR, NAND, NOR, XOR, XNOR, NOT, BUF, MUX = range(9)
INPUT, XSOURCE, CONST = 9, 10, 11
OPERATORS = {"AND": AND, "OR": OR, "NAND": NAND, "NOR": NOR, "XOR": XOR,
             "XNOR": XNOR, "NOT": NOT, "BUF": BUF, "MUX": MUX}
ORIGINS = {"tie": 0, "hold": 1, "mode": 2}
TIE, HOLD, MODE = 0, 1, 2

TRUE, FALSE = 1, -1


class FrameError(Exception):
    pass


class CubeError(Exception):
    pass


class Frame:
    def __init__(self, count):
        self.count = count
        self.kind = bytearray(count)
        self.value = bytearray(count)
        self.origin = bytearray(count)
        self.fanin_start = [0] * (count + 1)
        self.fanin = []
        self.observed = bytearray(count)
        self.fanout_start = None
        self.fanout = None
        self.reaches_observe = None


def parse_frame(path):
    records = {}
    observes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            where = "%s:%d" % (path, number)
            try:
                key = fields[0]
                if key == "gate":
                    identifier = int(fields[1])
                    if fields[2] not in OPERATORS:
                        raise FrameError("%s: unknown gate %s" % (where, fields[2]))
                    operator = OPERATORS[fields[2]]
                    fanin = [int(field) for field in fields[3:]]
                    arity = len(fanin)
                    if operator in (NOT, BUF) and arity != 1:
                        raise FrameError("%s: %s takes one fanin" % (where, fields[2]))
                    if operator == MUX and arity != 3:
                        raise FrameError("%s: MUX takes three fanins" % where)
                    if arity == 0:
                        raise FrameError("%s: gate without fanin" % where)
                    for source in fanin:
                        if not 0 <= source < identifier:
                            raise FrameError("%s: fanin %d is not below node %d"
                                             % (where, source, identifier))
                    record = (operator, 0, 0, fanin)
                elif key in ("input", "xsource"):
                    identifier = int(fields[1])
                    if len(fields) < 3:
                        raise FrameError("%s: %s without name" % (where, key))
                    record = (INPUT if key == "input" else XSOURCE, 0, 0, ())
                elif key == "const":
                    identifier = int(fields[1])
                    if len(fields) != 4 or fields[2] not in ("0", "1") or fields[3] not in ORIGINS:
                        raise FrameError("%s: bad const line" % where)
                    record = (CONST, int(fields[2]), ORIGINS[fields[3]], ())
                elif key == "observe":
                    if len(fields) < 3:
                        raise FrameError("%s: observe without name" % where)
                    observes.append((int(fields[1]), where))
                    continue
                else:
                    raise FrameError("%s: unknown statement %s" % (where, key))
            except (IndexError, ValueError):
                raise FrameError("%s: cannot parse: %s" % (where, text))
            if identifier in records:
                raise FrameError("%s: node %d defined twice" % (where, identifier))
            if identifier < 0:
                raise FrameError("%s: negative node id" % where)
            records[identifier] = record

    count = len(records)
    if count == 0:
        raise FrameError("%s: no nodes" % path)
    if max(records) != count - 1:
        raise FrameError("%s: node ids are not 0 to %d" % (path, count - 1))
    frame = Frame(count)
    fanin = frame.fanin
    for identifier in range(count):
        kind, value, origin, sources = records[identifier]
        frame.kind[identifier] = kind
        frame.value[identifier] = value
        frame.origin[identifier] = origin
        fanin.extend(sources)
        frame.fanin_start[identifier + 1] = len(fanin)
    if not observes:
        raise FrameError("%s: no observe statement" % path)
    for identifier, where in observes:
        if not 0 <= identifier < count:
            raise FrameError("%s: observe of unknown node %d" % (where, identifier))
        frame.observed[identifier] = 1

    # fanout lists
    degree = [0] * (count + 1)
    for source in fanin:
        degree[source + 1] += 1
    for identifier in range(count):
        degree[identifier + 1] += degree[identifier]
    fanout = [0] * len(fanin)
    fill = degree[:]
    start = frame.fanin_start
    for identifier in range(count):
        for position in range(start[identifier], start[identifier + 1]):
            source = fanin[position]
            fanout[fill[source]] = identifier
            fill[source] += 1
    frame.fanin_start = array("i", start)
    frame.fanin = array("i", fanin)
    frame.fanout_start = array("i", degree)
    frame.fanout = array("i", fanout)

    # nodes with a path to an observe node
    reaches = bytearray(frame.observed)
    for identifier in range(count - 1, -1, -1):
        if not reaches[identifier]:
            for position in range(degree[identifier], degree[identifier + 1]):
                if reaches[fanout[position]]:
                    reaches[identifier] = 1
                    break
    frame.reaches_observe = reaches
    return frame


def parse_faults(path, frame):
    faults = []
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            where = "%s:%d" % (path, number)
            if len(fields) != 4 or fields[0] != "fault" or fields[3] not in ("0", "1"):
                raise FrameError("%s: cannot parse: %s" % (where, text))
            try:
                node = int(fields[2])
            except ValueError:
                raise FrameError("%s: cannot parse: %s" % (where, text))
            if not 0 <= node < frame.count:
                raise FrameError("%s: fault on unknown node %d" % (where, node))
            if fields[1] in seen:
                raise FrameError("%s: fault %s listed twice" % (where, fields[1]))
            seen.add(fields[1])
            faults.append((fields[1], node, int(fields[3])))
    return faults


# Frame and scratch arrays live in module globals, so forked workers share
# them read-only with the parent and only the scratch pages get copied.
FRAME = None
CONFLICTS = DEFAULT_CONFLICTS
SCRATCH = None


def setup_scratch():
    global SCRATCH
    count = FRAME.count
    SCRATCH = {
        "fanout_mark": bytearray(count),
        "cone_mark": bytearray(count),
        "good_one": [0] * count,
        "good_zero": [0] * count,
        "bad_one": [0] * count,
        "bad_zero": [0] * count,
    }


# Cones

def cones(node):
    frame = FRAME
    mark = SCRATCH["fanout_mark"]
    reaches = frame.reaches_observe
    fanout_start = frame.fanout_start
    fanout = frame.fanout
    if not reaches[node]:
        raise FrameError("fault node %d reaches no observe node" % node)

    fanout_nodes = [node]
    mark[node] = 1
    stack = [node]
    while stack:
        current = stack.pop()
        for position in range(fanout_start[current], fanout_start[current + 1]):
            sink = fanout[position]
            if not mark[sink] and reaches[sink]:
                mark[sink] = 1
                fanout_nodes.append(sink)
                stack.append(sink)
    fanout_nodes.sort()

    cone_mark = SCRATCH["cone_mark"]
    fanin_start = frame.fanin_start
    fanin = frame.fanin
    cone_nodes = list(fanout_nodes)
    for current in fanout_nodes:
        cone_mark[current] = 1
    stack = list(fanout_nodes)
    while stack:
        current = stack.pop()
        for position in range(fanin_start[current], fanin_start[current + 1]):
            source = fanin[position]
            if not cone_mark[source]:
                cone_mark[source] = 1
                cone_nodes.append(source)
                stack.append(source)
    cone_nodes.sort()
    for current in cone_nodes:
        cone_mark[current] = 0
    observed = [current for current in fanout_nodes if frame.observed[current]]
    return fanout_nodes, cone_nodes, observed


def release_cones(fanout_nodes):
    mark = SCRATCH["fanout_mark"]
    for current in fanout_nodes:
        mark[current] = 0


# CNF helpers on literals, with TRUE and FALSE folded as they come

class Cnf:
    def __init__(self):
        self.clauses = [[TRUE]]
        self.variables = 1

    def new(self):
        self.variables += 1
        return self.variables

    def conjunction(self, literals):
        rest = []
        for literal in literals:
            if literal == FALSE:
                return FALSE
            if literal != TRUE:
                rest.append(literal)
        if not rest:
            return TRUE
        if len(rest) == 1:
            return rest[0]
        output = self.new()
        append = self.clauses.append
        for literal in rest:
            append([-output, literal])
        append([output] + [-literal for literal in rest])
        return output

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def exclusive(self, first, second):
        if first in (TRUE, FALSE):
            return -second if first == TRUE else second
        if second in (TRUE, FALSE):
            return -first if second == TRUE else first
        if first == second:
            return FALSE
        if first == -second:
            return TRUE
        output = self.new()
        self.clauses.extend([[-output, first, second], [-output, -first, -second],
                             [output, -first, second], [output, first, -second]])
        return output

    def select(self, control, low, high):
        if control == TRUE:
            return high
        if control == FALSE:
            return low
        if low == high:
            return low
        output = self.new()
        self.clauses.extend([[-control, -high, output], [-control, high, -output],
                             [control, -low, output], [control, low, -output],
                             [-low, -high, output], [low, high, -output]])
        return output

    # Dual rail: a signal is (one, zero), never both true, neither for X.

    def exclusive3(self, first, second):
        one_a, zero_a = first
        one_b, zero_b = second
        if any(literal in (TRUE, FALSE) for literal in (one_a, zero_a, one_b, zero_b)):
            one = self.disjunction([self.conjunction([one_a, zero_b]),
                                    self.conjunction([zero_a, one_b])])
            zero = self.disjunction([self.conjunction([one_a, one_b]),
                                     self.conjunction([zero_a, zero_b])])
            return one, zero
        one = self.new()
        zero = self.new()
        self.clauses.extend([
            [-one_a, -zero_b, one], [-zero_a, -one_b, one],
            [-one, one_a, zero_a], [-one, one_a, one_b],
            [-one, zero_b, zero_a], [-one, zero_b, one_b],
            [-one_a, -one_b, zero], [-zero_a, -zero_b, zero],
            [-zero, one_a, zero_a], [-zero, one_a, zero_b],
            [-zero, one_b, zero_a], [-zero, one_b, zero_b]])
        return one, zero

    def select_rail(self, control_one, control_zero, low, high):
        if any(literal in (TRUE, FALSE) for literal in (control_one, control_zero, low, high)):
            return self.disjunction([self.conjunction([control_zero, low]),
                                     self.conjunction([control_one, high]),
                                     self.conjunction([low, high])])
        output = self.new()
        self.clauses.extend([
            [-control_zero, -low, output], [-control_one, -high, output],
            [-low, -high, output], [-output, control_one, low],
            [-output, control_zero, high], [-output, low, high]])
        return output


def gate_three(cnf, operator, ones, zeros):
    if operator == BUF:
        return ones[0], zeros[0]
    if operator == NOT:
        return zeros[0], ones[0]
    if operator == AND:
        return cnf.conjunction(ones), cnf.disjunction(zeros)
    if operator == OR:
        return cnf.disjunction(ones), cnf.conjunction(zeros)
    if operator == NAND:
        return cnf.disjunction(zeros), cnf.conjunction(ones)
    if operator == NOR:
        return cnf.conjunction(zeros), cnf.disjunction(ones)
    if operator in (XOR, XNOR):
        signal = (ones[0], zeros[0])
        for index in range(1, len(ones)):
            signal = cnf.exclusive3(signal, (ones[index], zeros[index]))
        if operator == XNOR:
            return signal[1], signal[0]
        return signal
    # MUX S A B is S ? B : A
    return (cnf.select_rail(ones[0], zeros[0], ones[1], ones[2]),
            cnf.select_rail(ones[0], zeros[0], zeros[1], zeros[2]))


def gate_two(cnf, operator, literals):
    if operator == BUF:
        return literals[0]
    if operator == NOT:
        return -literals[0]
    if operator == AND:
        return cnf.conjunction(literals)
    if operator == OR:
        return cnf.disjunction(literals)
    if operator == NAND:
        return -cnf.conjunction(literals)
    if operator == NOR:
        return -cnf.disjunction(literals)
    if operator in (XOR, XNOR):
        output = literals[0]
        for literal in literals[1:]:
            output = cnf.exclusive(output, literal)
        return -output if operator == XNOR else output
    return cnf.select(literals[0], literals[1], literals[2])


def build_three(node, stuck, fanout_nodes, cone_nodes, observed):
    frame = FRAME
    kind = frame.kind
    value = frame.value
    fanin_start = frame.fanin_start
    fanin = frame.fanin
    fanout_mark = SCRATCH["fanout_mark"]
    good_one = SCRATCH["good_one"]
    good_zero = SCRATCH["good_zero"]
    bad_one = SCRATCH["bad_one"]
    bad_zero = SCRATCH["bad_zero"]
    cnf = Cnf()
    inputs = []

    # good machine
    for current in cone_nodes:
        operator = kind[current]
        if operator == INPUT:
            one = cnf.new()
            zero = cnf.new()
            cnf.clauses.append([-one, -zero])
            inputs.append((current, one, zero))
        elif operator == XSOURCE:
            one, zero = FALSE, FALSE
        elif operator == CONST:
            one, zero = (TRUE, FALSE) if value[current] else (FALSE, TRUE)
        else:
            sources = fanin[fanin_start[current]:fanin_start[current + 1]]
            one, zero = gate_three(cnf, operator,
                                   [good_one[source] for source in sources],
                                   [good_zero[source] for source in sources])
        good_one[current] = one
        good_zero[current] = zero

    # faulty machine
    for current in fanout_nodes:
        if current == node:
            one, zero = (TRUE, FALSE) if stuck else (FALSE, TRUE)
        else:
            sources = fanin[fanin_start[current]:fanin_start[current + 1]]
            ones = []
            zeros = []
            for source in sources:
                if fanout_mark[source]:
                    ones.append(bad_one[source])
                    zeros.append(bad_zero[source])
                else:
                    ones.append(good_one[source])
                    zeros.append(good_zero[source])
            one, zero = gate_three(cnf, kind[current], ones, zeros)
        bad_one[current] = one
        bad_zero[current] = zero

    # known and different values along the paths
    differences = {}
    for current in fanout_nodes:
        difference = cnf.new()
        one_good, zero_good = good_one[current], good_zero[current]
        one_bad, zero_bad = bad_one[current], bad_zero[current]
        cnf.clauses.extend([[-difference, one_good, zero_good], [-difference, one_good, one_bad],
                            [-difference, zero_bad, zero_good], [-difference, zero_bad, one_bad]])
        differences[current] = difference
    add_paths(cnf, node, fanout_nodes, differences, observed)
    return cnf, inputs


def build_two(node, stuck, fanout_nodes, cone_nodes, observed, free_origins):
    frame = FRAME
    kind = frame.kind
    value = frame.value
    origin = frame.origin
    fanin_start = frame.fanin_start
    fanin = frame.fanin
    fanout_mark = SCRATCH["fanout_mark"]
    good = SCRATCH["good_one"]
    bad = SCRATCH["bad_one"]
    cnf = Cnf()

    # good machine
    for current in cone_nodes:
        operator = kind[current]
        if operator == INPUT or operator == XSOURCE:
            literal = cnf.new()
        elif operator == CONST:
            if origin[current] in free_origins:
                literal = cnf.new()
            else:
                literal = TRUE if value[current] else FALSE
        else:
            sources = fanin[fanin_start[current]:fanin_start[current + 1]]
            literal = gate_two(cnf, operator, [good[source] for source in sources])
        good[current] = literal

    # faulty machine
    for current in fanout_nodes:
        if current == node:
            literal = TRUE if stuck else FALSE
        else:
            sources = fanin[fanin_start[current]:fanin_start[current + 1]]
            literal = gate_two(cnf, kind[current],
                               [bad[source] if fanout_mark[source] else good[source]
                                for source in sources])
        bad[current] = literal

    # different values along the paths
    differences = {}
    for current in fanout_nodes:
        difference = cnf.new()
        cnf.clauses.extend([[-difference, good[current], bad[current]],
                            [-difference, -good[current], -bad[current]]])
        differences[current] = difference
    add_paths(cnf, node, fanout_nodes, differences, observed)
    return cnf


def add_paths(cnf, node, fanout_nodes, differences, observed):
    # A difference at a node that is not observed must reach one of its
    # fanouts. The solver prunes blocked paths far sooner with these clauses
    # than from the detection clause alone.
    frame = FRAME
    fanout_start = frame.fanout_start
    fanout = frame.fanout
    watched = frame.observed
    append = cnf.clauses.append
    append([differences[node]])
    for current in fanout_nodes:
        if watched[current]:
            continue
        sinks = [differences[fanout[position]]
                 for position in range(fanout_start[current], fanout_start[current + 1])
                 if fanout[position] in differences]
        append([-differences[current]] + sinks)
    append([differences[current] for current in observed])


def solve(cnf, phases):
    solver = Solver(name=SOLVER, bootstrap_with=cnf.clauses)
    try:
        if phases:
            solver.set_phases([-variable for variable in range(1, cnf.variables + 1)])
        solver.conf_budget(CONFLICTS)
        status = solver.solve_limited()
        model = solver.get_model() if status else None
    finally:
        solver.delete()
    return status, model


# Three-valued simulation, one machine per bit of a word

def simulate(node, stuck, fanout_nodes, cone_nodes, observed, rails, mask):
    frame = FRAME
    kind = frame.kind
    value = frame.value
    fanin_start = frame.fanin_start
    fanin = frame.fanin
    fanout_mark = SCRATCH["fanout_mark"]
    good_one = SCRATCH["good_one"]
    good_zero = SCRATCH["good_zero"]
    bad_one = SCRATCH["bad_one"]
    bad_zero = SCRATCH["bad_zero"]

    for current in cone_nodes:
        operator = kind[current]
        if operator == INPUT:
            one, zero = rails.get(current, (0, 0))
        elif operator == XSOURCE:
            one, zero = 0, 0
        elif operator == CONST:
            one, zero = (mask, 0) if value[current] else (0, mask)
        else:
            sources = fanin[fanin_start[current]:fanin_start[current + 1]]
            one, zero = evaluate(operator, [good_one[source] for source in sources],
                                 [good_zero[source] for source in sources])
        good_one[current] = one
        good_zero[current] = zero

    for current in fanout_nodes:
        if current == node:
            one, zero = (mask, 0) if stuck else (0, mask)
        else:
            sources = fanin[fanin_start[current]:fanin_start[current + 1]]
            ones = []
            zeros = []
            for source in sources:
                if fanout_mark[source]:
                    ones.append(bad_one[source])
                    zeros.append(bad_zero[source])
                else:
                    ones.append(good_one[source])
                    zeros.append(good_zero[source])
            one, zero = evaluate(kind[current], ones, zeros)
        bad_one[current] = one
        bad_zero[current] = zero

    detected = 0
    for current in observed:
        detected |= (good_one[current] & bad_zero[current]) | (good_zero[current] & bad_one[current])
    return detected


def evaluate(operator, ones, zeros):
    if operator == BUF:
        return ones[0], zeros[0]
    if operator == NOT:
        return zeros[0], ones[0]
    if operator in (AND, NAND, OR, NOR):
        all_one = ones[0]
        all_zero = zeros[0]
        any_one = ones[0]
        any_zero = zeros[0]
        for index in range(1, len(ones)):
            all_one &= ones[index]
            all_zero &= zeros[index]
            any_one |= ones[index]
            any_zero |= zeros[index]
        if operator == AND:
            return all_one, any_zero
        if operator == NAND:
            return any_zero, all_one
        if operator == OR:
            return any_one, all_zero
        return all_zero, any_one
    if operator in (XOR, XNOR):
        one, zero = ones[0], zeros[0]
        for index in range(1, len(ones)):
            one, zero = ((one & zeros[index]) | (zero & ones[index]),
                         (one & ones[index]) | (zero & zeros[index]))
        return (zero, one) if operator == XNOR else (one, zero)
    control_one, low_one, high_one = ones
    control_zero, low_zero, high_zero = zeros
    return ((control_zero & low_one) | (control_one & high_one) | (low_one & high_one),
            (control_zero & low_zero) | (control_one & high_zero) | (low_zero & high_zero))


def cube_detects(node, stuck, fanout_nodes, cone_nodes, observed, cube):
    rails = {current: ((1, 0) if bit else (0, 1)) for current, bit in cube.items()}
    return simulate(node, stuck, fanout_nodes, cone_nodes, observed, rails, 1) == 1


def shrink(node, stuck, fanout_nodes, cone_nodes, observed, cube):
    # Three-valued simulation is monotone in X, so an input that cannot be
    # dropped alone stays needed, and the drops that work form a prefix.
    needed = set()
    for _ in range(32):
        candidates = [current for current in sorted(cube) if current not in needed]
        if not candidates:
            break
        width = len(candidates)
        mask = (1 << width) - 1
        rails = {}
        for current, bit in cube.items():
            rails[current] = (mask, 0) if bit else (0, mask)
        for index, current in enumerate(candidates):
            keep = mask & ~(1 << index)
            rails[current] = (keep, 0) if cube[current] else (0, keep)
        alone = simulate(node, stuck, fanout_nodes, cone_nodes, observed, rails, mask)
        droppable = []
        for index, current in enumerate(candidates):
            if alone >> index & 1:
                droppable.append(current)
            else:
                needed.add(current)
        if not droppable:
            break

        width = len(droppable)
        mask = (1 << width) - 1
        rails = {}
        for current, bit in cube.items():
            rails[current] = (mask, 0) if bit else (0, mask)
        for index, current in enumerate(droppable):
            keep = (1 << index) - 1
            rails[current] = (keep, 0) if cube[current] else (0, keep)
        together = simulate(node, stuck, fanout_nodes, cone_nodes, observed, rails, mask)
        accepted = 0
        while accepted < width and together >> accepted & 1:
            accepted += 1
        for current in droppable[:accepted]:
            del cube[current]
        if accepted == width:
            break
        needed.add(droppable[accepted])
    return cube


# Classification of one fault

def classify(fault):
    fault_id, node, stuck = fault
    try:
        fanout_nodes, cone_nodes, observed = cones(node)
    except FrameError as error:
        raise FrameError("fault %s: %s" % (fault_id, error))
    try:
        return fault_id, classify_cones(fault_id, node, stuck, fanout_nodes, cone_nodes, observed)
    finally:
        release_cones(fanout_nodes)


def classify_cones(fault_id, node, stuck, fanout_nodes, cone_nodes, observed):
    cnf, inputs = build_three(node, stuck, fanout_nodes, cone_nodes, observed)
    status, model = solve(cnf, True)
    if status is None:
        return "aborted"
    if status:
        cube = {}
        for current, one, zero in inputs:
            if model[one - 1] > 0:
                cube[current] = 1
            elif model[zero - 1] > 0:
                cube[current] = 0
        if not cube_detects(node, stuck, fanout_nodes, cone_nodes, observed, cube):
            raise CubeError("fault %s: the solver's cube does not detect it" % fault_id)
        cube = shrink(node, stuck, fanout_nodes, cone_nodes, observed, cube)
        if not cube_detects(node, stuck, fanout_nodes, cone_nodes, observed, cube):
            raise CubeError("fault %s: the shrunk cube does not detect it" % fault_id)
        return " ".join(["detected"] + ["%d=%d" % (current, cube[current]) for current in sorted(cube)])

    # Two-valued steps, each freeing more of the frame. A step that frees
    # nothing new in this cone has the previous step's answer, so it is not
    # solved again. Without an X source the three-valued CNF over binary
    # inputs already is the two-valued one.
    kind = FRAME.kind
    origin = FRAME.origin
    present = set()
    for current in cone_nodes:
        if kind[current] == XSOURCE:
            present.add("x")
        elif kind[current] == CONST:
            present.add(origin[current])
    free = set()
    steps = (("x", None), ("hold", HOLD), ("mode", MODE), ("tied", TIE))
    for name, freed in steps:
        if freed is None:
            if "x" not in present:
                continue
        else:
            free.add(freed)
            if freed not in present:
                continue
        cnf = build_two(node, stuck, fanout_nodes, cone_nodes, observed, free)
        status, _ = solve(cnf, False)
        if status is None:
            return "aborted"
        if status:
            return name
    return "redundant"


# Cube file check

def verify(faults, cubes_path):
    answers = {}
    order = []
    with open(cubes_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            where = "%s:%d" % (cubes_path, number)
            if len(fields) < 2:
                raise CubeError("%s: cannot parse: %s" % (where, line.strip()))
            fault_id, answer = fields[0], fields[1]
            if answer not in ("detected", "x", "hold", "mode", "tied", "redundant", "aborted"):
                raise CubeError("%s: unknown answer %s" % (where, answer))
            if answer != "detected" and len(fields) != 2:
                raise CubeError("%s: %s takes no cube" % (where, answer))
            cube = {}
            for assignment in fields[2:]:
                name, _, bit = assignment.partition("=")
                try:
                    current = int(name)
                except ValueError:
                    raise CubeError("%s: bad assignment %s" % (where, assignment))
                if bit not in ("0", "1") or not 0 <= current < FRAME.count \
                        or FRAME.kind[current] != INPUT or current in cube:
                    raise CubeError("%s: bad assignment %s" % (where, assignment))
                cube[current] = int(bit)
            answers[fault_id] = (answer, cube, where)
            order.append(fault_id)
    expected = [fault[0] for fault in faults]
    if order != expected:
        raise CubeError("%s: faults are not those of the fault list, in its order" % cubes_path)
    checked = 0
    for fault_id, node, stuck in faults:
        answer, cube, where = answers[fault_id]
        if answer != "detected":
            continue
        fanout_nodes, cone_nodes, observed = cones(node)
        try:
            if not cube_detects(node, stuck, fanout_nodes, cone_nodes, observed, cube):
                raise CubeError("%s: cube does not detect fault %s" % (where, fault_id))
        finally:
            release_cones(fanout_nodes)
        checked += 1
    return checked


def main():
    global FRAME, CONFLICTS
    parser = argparse.ArgumentParser(
        description="SAT-based test cubes and untestability proofs for the faults of a capture frame.",
        epilog="Exit status is 1 for a frame or fault list that cannot be used and 3 when a "
               "cube fails its check.")
    parser.add_argument("--threads", type=int, default=1, help="worker processes (default 1)")
    parser.add_argument("--conflicts", type=int, default=DEFAULT_CONFLICTS,
                        help="conflict limit of each solver call, after which the fault is "
                             "aborted (default %d)" % DEFAULT_CONFLICTS)
    parser.add_argument("--verify", action="store_true",
                        help="check an existing CUBES file against FRAME and FAULTS instead")
    parser.add_argument("frame")
    parser.add_argument("faults")
    parser.add_argument("cubes")
    arguments = parser.parse_args()
    if arguments.threads < 1 or arguments.conflicts < 1:
        parser.error("--threads and --conflicts must be positive")
    CONFLICTS = arguments.conflicts

    started = time.time()
    try:
        FRAME = parse_frame(arguments.frame)
        faults = parse_faults(arguments.faults, FRAME)
    except (FrameError, OSError) as error:
        print("sat_atpg: %s" % error, file=sys.stderr)
        return 1
    parsed = time.time()
    setup_scratch()

    if arguments.verify:
        try:
            checked = verify(faults, arguments.cubes)
        except (CubeError, FrameError, OSError) as error:
            print("sat_atpg: %s" % error, file=sys.stderr)
            return 3
        print("sat_atpg: %d cubes of %d faults detect their faults" % (checked, len(faults)),
              file=sys.stderr)
        return 0

    results = []
    try:
        if arguments.threads == 1:
            for fault in faults:
                results.append(classify(fault))
        else:
            context = multiprocessing.get_context("fork")
            with context.Pool(arguments.threads, initializer=setup_scratch) as pool:
                for result in pool.imap(classify, faults, chunksize=1):
                    results.append(result)
    except FrameError as error:
        print("sat_atpg: %s" % error, file=sys.stderr)
        return 1
    except CubeError as error:
        print("sat_atpg: cube check failed: %s" % error, file=sys.stderr)
        return 3

    temporary = arguments.cubes + ".partial"
    with open(temporary, "w") as stream:
        for fault_id, answer in results:
            stream.write("%s %s\n" % (fault_id, answer))
    os.replace(temporary, arguments.cubes)

    counts = {}
    for _, answer in results:
        name = answer.split(" ", 1)[0]
        counts[name] = counts.get(name, 0) + 1
    summary = " ".join("%s %d" % (name, counts[name]) for name in sorted(counts))
    print("sat_atpg: %d nodes, %d faults, parse %.1f s, solve %.1f s, %s"
          % (FRAME.count, len(faults), parsed - started, time.time() - parsed, summary),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
