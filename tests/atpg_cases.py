#!/usr/bin/env python3
"""Runs the ATPG engine on the hand-worked cases of tests/cases/atpg and
compares every collapsed fault with the hand answer: its members, class,
subclass and unit. Each hand pattern is then fault-simulated alone with the
flush (--fsim), and must detect the faults that the hand answer gives it.
With --damage a copy of one case with a changed answer is run, and
--expect-fail then passes only if that change is reported."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases', 'atpg')
CASE_FILES = ('netlist.v', 'protocol', 'chains.txt', 'units.txt', 'patterns.txt')
UNTESTED = ('UD', 'AU', 'ND')


class CaseError(Exception):
    pass


def member_key(text):
    instance, pin, fault = text.rsplit(':', 2)
    if fault not in ('SA0', 'SA1'):
        raise ValueError(text)
    return (instance.lstrip('\\'), pin, fault)


def read_expected(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split('#', 1)[0].split()
            if not fields:
                continue
            if len(fields) < 5:
                raise CaseError('%s:%d: too few fields' % (path, number))
            try:
                members = [member_key(text) for text in fields[4:]]
            except ValueError as error:
                raise CaseError('%s:%d: bad member %s' % (path, number, error))
            rows.append({'line': number, 'class': fields[0], 'subclass': fields[1],
                         'unit': fields[2], 'detect': fields[3], 'members': members})
    return rows


def read_faults(path):
    if not os.path.isfile(path):
        raise CaseError('no fault list %s' % path)
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) < 9 or fields[3] not in ('SA0', 'SA1') or not fields[-2].isdigit():
                raise CaseError('%s:%d: unparsed line: %s' % (path, number, line.rstrip()))
            faults.append({'key': (fields[1].lstrip('\\'), fields[2], fields[3]),
                           'class': fields[4], 'subclass': fields[5],
                           'unit': ' '.join(fields[6:-2]), 'members': int(fields[-2]),
                           'pattern': fields[-1]})
    if not faults:
        raise CaseError('empty fault list %s' % path)
    return faults


def read_patterns(path):
    header, blocks, block = [], [], None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'pattern':
                block = {'number': fields[1], 'type': fields[2], 'lines': []}
                blocks.append(block)
            elif block is None:
                header.append(line.rstrip())
            else:
                block['lines'].append(line.rstrip())
    if not blocks or blocks[0]['type'] != 'flush':
        raise CaseError('%s: pattern 0 must be the flush' % path)
    return header, blocks


def match(rows, faults, where):
    """Map each engine fault to its hand class; return the map and the differences."""
    owner = {}
    for index, row in enumerate(rows):
        for key in row['members']:
            if key in owner:
                raise CaseError('%s: %s listed twice in the hand answer' % (where, ' '.join(key)))
            owner[key] = index
    found, problems = {}, []
    for fault in faults:
        index = owner.get(fault['key'])
        name = ' '.join(fault['key'])
        if index is None:
            problems.append('%s: engine fault %s is not in the hand list' % (where, name))
            continue
        if index in found:
            problems.append('%s: engine faults %s and %s stand for one hand class (line %d)'
                            % (where, ' '.join(found[index]['key']), name, rows[index]['line']))
            continue
        found[index] = fault
        if fault['members'] != len(rows[index]['members']):
            problems.append('%s: %s stands for %d faults, the hand class (line %d) has %d'
                            % (where, name, fault['members'], rows[index]['line'],
                               len(rows[index]['members'])))
    for index, row in enumerate(rows):
        if index not in found:
            problems.append('%s: hand class of line %d (%s) has no engine fault'
                            % (where, row['line'], ' '.join(row['members'][0])))
    return found, problems


def accepts(expected, got):
    return expected == '*' or got in expected.split('|')


def compare_classes(rows, found, where):
    problems = []
    for index, fault in sorted(found.items()):
        row = rows[index]
        if not (accepts(row['class'], fault['class']) and accepts(row['subclass'], fault['subclass'])
                and accepts(row['unit'], fault['unit'])):
            problems.append('%s: %s: expected %s %s %s, engine %s %s %s (line %d)'
                            % (where, ' '.join(fault['key']), row['class'], row['subclass'],
                               row['unit'], fault['class'], fault['subclass'], fault['unit'],
                               row['line']))
    return problems


class Engine:
    def __init__(self, args):
        self.args = args
        if not os.access(args.engine, os.X_OK):
            raise CaseError('engine %s is missing; make builds it' % args.engine)
        pdk = os.environ.get('PDK_ROOT')
        if not pdk:
            raise CaseError('PDK_ROOT is not set')
        self.liberty = [os.path.join(pdk, 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib'),
                        os.path.join(pdk, 'ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib')]
        self.liberty += args.liberty
        for path in self.liberty:
            if not os.path.isfile(path):
                raise CaseError('no Liberty file %s' % path)

    def run(self, files, top, out, patterns=None):
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        command = [self.args.engine]
        for path in self.liberty:
            command += ['--liberty', path]
        command += ['--netlist', files['netlist.v'], '--top', top,
                    '--protocol', files['protocol'], '--chains', files['chains.txt'],
                    '--units', files['units.txt'], '--out', out,
                    '--seed', str(self.args.seed), '--threads', str(self.args.threads)]
        if self.args.sat:
            command += ['--sat', self.args.sat]
        if patterns:
            command += ['--fsim', patterns]
        with open(os.path.join(out, 'engine.log'), 'w') as log:
            log.write(' '.join(command) + '\n')
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        cwd=ROOT, timeout=self.args.timeout)
            except subprocess.TimeoutExpired:
                raise CaseError('engine timed out after %d s, see %s/engine.log' % (self.args.timeout, out))
        if result.returncode != 0:
            raise CaseError('engine exit code %d, see %s/engine.log' % (result.returncode, out))
        return read_faults(os.path.join(out, 'faults.txt'))


def case_files(directory):
    # A case may take its circuit from another case named in base.txt
    files = {}
    base = os.path.join(directory, 'base.txt')
    source = directory
    if os.path.isfile(base):
        with open(base) as handle:
            source = os.path.join(CASES, handle.read().strip())
    for name in CASE_FILES:
        path = os.path.join(directory, name)
        files[name] = path if os.path.isfile(path) else os.path.join(source, name)
        if not os.path.isfile(files[name]):
            raise CaseError('%s: no %s' % (directory, name))
    files['expected.txt'] = os.path.join(directory, 'expected.txt')
    return files


def top_module(netlist):
    with open(netlist) as handle:
        for line in handle:
            fields = line.replace('(', ' ').split()
            if fields and fields[0] == 'module':
                return fields[1]
    raise CaseError('%s: no module' % netlist)


def write_patterns(path, header, flush, block=None):
    lines = header + ['pattern 0 flush'] + flush['lines']
    if block:
        lines += ['pattern 1 %s' % block['type']] + block['lines']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def run_case(engine, name, directory, work):
    files = case_files(directory)
    rows = read_expected(files['expected.txt'])
    top = top_module(files['netlist.v'])
    header, blocks = read_patterns(files['patterns.txt'])
    numbers = {block['number'] for block in blocks}
    for row in rows:
        if row['detect'] not in ('-', 'flush') and row['detect'] not in numbers:
            raise CaseError('%s: line %d names pattern %s, which patterns.txt lacks'
                            % (name, row['line'], row['detect']))

    # Generation
    faults = engine.run(files, top, os.path.join(work, 'generate'))
    found, problems = match(rows, faults, name)
    grouping = {text[len(name):] for text in problems}
    problems += compare_classes(rows, found, name)

    # Hand patterns, each alone after the flush
    runs = [('flush', None)] + [(block['number'], block) for block in blocks[1:]]
    for label, block in runs:
        where = '%s fsim %s' % (name, 'flush' if block is None else 'pattern ' + label)
        out = os.path.join(work, 'fsim_' + label)
        os.makedirs(out, exist_ok=True)
        patterns = os.path.join(work, 'patterns_%s.txt' % label)
        write_patterns(patterns, header, blocks[0], block)
        simulated, fsim_problems = match(rows, engine.run(files, top, out, patterns), where)
        problems += [text for text in fsim_problems if text[len(where):] not in grouping]
        for index, fault in sorted(simulated.items()):
            row = rows[index]
            if row['detect'] == label and not (fault['class'] in ('DS', 'DI') and accepts(row['class'], fault['class'])):
                problems.append('%s: %s should be %s by this pattern, engine %s %s (line %d)'
                                % (where, ' '.join(fault['key']), row['class'], fault['class'],
                                   fault['subclass'], row['line']))
            if row['class'] in UNTESTED and fault['class'] in ('DS', 'DI', 'PT'):
                problems.append('%s: %s is %s by the hand pattern, the hand answer says %s %s (line %d)'
                                % (where, ' '.join(fault['key']), fault['class'], row['class'],
                                   row['subclass'], row['line']))
    print('%s: %d collapsed faults, %d fault simulations, %d differences'
          % (name, len(rows), len(runs), len(problems)))
    return problems, rows


def damage(name, work):
    # Copy a case's answer with the first class that a clock capture detects
    # said to be redundant
    source = os.path.join(CASES, name)
    header, blocks = read_patterns(os.path.join(source, 'patterns.txt'))
    clocked = {block['number'] for block in blocks if block['type'] == 'clock'}
    target = os.path.join(work, 'damaged', name)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    with open(os.path.join(target, 'base.txt'), 'w') as handle:
        handle.write(name + '\n')
    changed = None
    with open(os.path.join(source, 'expected.txt')) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if changed is None and fields and fields[0] == 'DS' and fields[3] in clocked:
            lines[number - 1] = 'UD redundant %s - %s\n' % (fields[2], ' '.join(fields[4:]))
            changed = number
    if changed is None:
        raise CaseError('%s has no detected class to damage' % name)
    with open(os.path.join(target, 'expected.txt'), 'w') as handle:
        handle.writelines(lines)
    return target, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='*')
    parser.add_argument('--engine', default=os.path.join(ROOT, 'build/atpg/bin/nacalar_atpg'))
    parser.add_argument('--sat', default='')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--work', default=os.path.join(ROOT, 'build/atpg/cases'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--damage', metavar='CASE')
    parser.add_argument('--expect-fail', action='store_true')
    args = parser.parse_args()
    if args.expect_fail and not args.damage:
        parser.error('--expect-fail needs --damage')

    try:
        engine = Engine(args)
        if args.damage:
            directory, changed = damage(args.damage, args.work)
            problems, rows = run_case(engine, 'damaged ' + args.damage, directory,
                                      os.path.join(args.work, 'damaged_run', args.damage))
            caught = [text for text in problems if '(line %d)' % changed in text]
            for text in problems:
                print('  ' + text)
            if args.expect_fail:
                if caught:
                    print('ATPG CASES PASS: damaged %s rejected at line %d' % (args.damage, changed))
                    return 0
                print('ATPG CASES FAIL: damaged %s (line %d) was not rejected' % (args.damage, changed))
                return 1
            print('ATPG CASES %s' % ('FAIL' if problems else 'PASS'))
            return 1 if problems else 0

        names = args.cases or sorted(entry for entry in os.listdir(CASES)
                                     if os.path.isfile(os.path.join(CASES, entry, 'expected.txt')))
        if not names:
            raise CaseError('no cases in %s' % CASES)
        total = []
        for name in names:
            try:
                problems, rows = run_case(engine, name, os.path.join(CASES, name), os.path.join(args.work, name))
            except CaseError as error:
                problems = ['%s: %s' % (name, error)]
                print('%s: not run to the end' % name)
            for text in problems:
                print('  ' + text)
            total += problems
    except CaseError as error:
        print('ATPG CASES FAIL: %s' % error)
        return 1
    print('ATPG CASES %s: %d cases, %d differences' % ('FAIL' if total else 'PASS', len(names), len(total)))
    return 1 if total else 0


if __name__ == '__main__':
    sys.exit(main())
