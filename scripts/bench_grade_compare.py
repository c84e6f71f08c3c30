#!/usr/bin/env python3
"""Compare the run logs of two sign-off runs of one configuration at 888.8 ps.

The base run judged release 3.0's benches (a copy of the project with
tests/bench_grade/reset_minimum.patch reversed), the trial run judged benches
that carry the patch (tb/, or a copy with more patches). At 888.8 ps the patch
must leave every run's stimulus and checks as they were, so every log of the
base run must equal the trial's line for line. Set aside are only the
simulator's own lines of wall time, speed, processor time and memory, and the
source line of $finish, which the patch moves: that line must name the trial
bench's line that corresponds to the base bench's (matched by difflib over the
two bench sources).

Usage: bench_grade_compare.py --name NAME --base DIR --trial DIR --base-tb DIR --trial-tb DIR
                              [--folders bench,gatesim/synth,gatesim/final]
       bench_grade_compare.py --self-test

The comparison fails when a folder or a log is missing on either side, when a
folder holds no run log, or when any line differs.
"""
import argparse
import difflib
import os
import re
import shutil
import sys
import tempfile

FINISH = re.compile(r'^- (?P<path>\S*?)(?P<name>[A-Za-z0-9_]+\.sv):(?P<line>\d+): Verilog \$finish$')
SIM_FINISH = re.compile(r'^(- Verilator: \$finish at \S+); walltime .*$')
SIM_COST = re.compile(r'^- Verilator: cpu .* on \d+ threads?; allocated .*$')


class Mismatch(Exception):
    pass


def line_map(base_file, trial_file):
    """Map each unchanged line number of the base source to the trial's."""
    with open(base_file) as handle:
        base = handle.read().splitlines()
    with open(trial_file) as handle:
        trial = handle.read().splitlines()
    mapping = {}
    matcher = difflib.SequenceMatcher(None, base, trial, autojunk=False)
    for block in matcher.get_matching_blocks():
        for k in range(block.size):
            mapping[block.a + k + 1] = block.b + k + 1
    return mapping


def normalized(path, maps, side):
    lines = []
    with open(path, errors='replace') as handle:
        for raw in handle.read().splitlines():
            if SIM_COST.match(raw):
                continue
            match = SIM_FINISH.match(raw)
            if match:
                lines.append(match.group(1))
                continue
            match = FINISH.match(raw)
            if match:
                name = match.group('name')
                number = int(match.group('line'))
                if side == 'base':
                    mapping = maps.get(name)
                    if mapping is None:
                        raise Mismatch(f'{path}: $finish in {name}, which is not a compared bench source')
                    if number not in mapping:
                        raise Mismatch(f'{path}: $finish on line {number} of {name}, a line that the patch changed')
                    number = mapping[number]
                lines.append(f'- {name}:{number}: Verilog $finish')
                continue
            lines.append(raw)
    return lines


def compare(name, base, trial, base_tb, trial_tb, folders):
    maps = {}
    for source in sorted(os.listdir(base_tb)):
        if source.endswith('.sv'):
            trial_source = os.path.join(trial_tb, source)
            if not os.path.isfile(trial_source):
                raise Mismatch(f'bench source {source} is missing from {trial_tb}')
            maps[source] = line_map(os.path.join(base_tb, source), trial_source)
    if not maps:
        raise Mismatch(f'no bench source in {base_tb}')
    total = 0
    for folder in folders:
        base_dir = os.path.join(base, folder)
        trial_dir = os.path.join(trial, folder)
        for side in (base_dir, trial_dir):
            if not os.path.isdir(side):
                raise Mismatch(f'no folder {side}')
        base_logs = sorted(f for f in os.listdir(base_dir) if f.startswith('run.') and f.endswith('.log'))
        trial_logs = sorted(f for f in os.listdir(trial_dir) if f.startswith('run.') and f.endswith('.log'))
        if not base_logs:
            raise Mismatch(f'no run log in {base_dir}')
        if base_logs != trial_logs:
            missing = sorted(set(base_logs) ^ set(trial_logs))
            raise Mismatch(f'{folder}: the two runs have different logs: {", ".join(missing)}')
        for log in base_logs:
            left = normalized(os.path.join(base_dir, log), maps, 'base')
            right = normalized(os.path.join(trial_dir, log), maps, 'trial')
            if left != right:
                for number, (a, b) in enumerate(zip(left + ['<end of log>'], right + ['<end of log>']), 1):
                    if a != b:
                        raise Mismatch(f'{folder}/{log}, line {number}:\n  base:  {a}\n  trial: {b}')
            total += 1
        print(f'{name} {folder}: {len(base_logs)} run logs equal')
    print(f'{name}: all {total} run logs equal line for line')


def self_test():
    """The comparison must fail on a changed line, a missing log and a wrong $finish line."""
    work = tempfile.mkdtemp(prefix='bench_grade_compare_')
    try:
        for side in ('base', 'trial'):
            os.makedirs(os.path.join(work, side, 'bench'))
            os.makedirs(os.path.join(work, side + '_tb'))
        with open(os.path.join(work, 'base_tb', 'x_tb.sv'), 'w') as handle:
            handle.write('a\nb\nc\n')
        with open(os.path.join(work, 'trial_tb', 'x_tb.sv'), 'w') as handle:
            handle.write('new\na\nb\nc\n')
        good = ['run x', 'BENCH PASS', '- /p/tb/x_tb.sv:{}: Verilog $finish',
                '- Verilator: $finish at 3us; walltime {} s; speed 1 us/s',
                '- Verilator: cpu {} s on 1 threads; allocated 8 MB']

        def write(side, lines, finish_line, wall):
            text = '\n'.join(lines).format(finish_line, wall, wall) + '\n'
            with open(os.path.join(work, side, 'bench', 'run.test=x.log'), 'w') as handle:
                handle.write(text)

        def run():
            compare('self-test', os.path.join(work, 'base'), os.path.join(work, 'trial'),
                    os.path.join(work, 'base_tb'), os.path.join(work, 'trial_tb'), ['bench'])

        write('base', good, 3, 0.1)
        write('trial', good, 4, 0.7)
        run()
        cases = {
            'a changed line': lambda: write('trial', ['run x', 'BENCH FAIL'] + good[2:], 4, 0.7),
            'a $finish on another line': lambda: write('trial', good, 3, 0.7),
            'a missing log': lambda: os.remove(os.path.join(work, 'trial', 'bench', 'run.test=x.log')),
        }
        for what, spoil in cases.items():
            write('trial', good, 4, 0.7)
            spoil()
            try:
                run()
            except Mismatch as error:
                print(f'self-test: fails on {what}: {str(error).splitlines()[0]}')
                continue
            print(f'self-test: FAIL, no mismatch reported for {what}')
            return 1
        print('self-test: pass')
        return 0
    finally:
        shutil.rmtree(work)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--name')
    parser.add_argument('--base')
    parser.add_argument('--trial')
    parser.add_argument('--base-tb')
    parser.add_argument('--trial-tb')
    parser.add_argument('--folders', default='bench,gatesim/synth,gatesim/final')
    parser.add_argument('--self-test', action='store_true')
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not all((args.name, args.base, args.trial, args.base_tb, args.trial_tb)):
        parser.error('--name, --base, --trial, --base-tb and --trial-tb are needed')
    try:
        compare(args.name, args.base, args.trial, args.base_tb, args.trial_tb, args.folders.split(','))
    except Mismatch as error:
        print(f'{args.name}: FAIL, {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
