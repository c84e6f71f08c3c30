#!/usr/bin/env python3
"""Read the report of a sign-off run on the bench-grade copy and judge it.

  bench_grade_verdict.py pass REPORT CHECK[,CHECK...]
      every named check ran and passed, with every item passing and none
      pending; prints each check's items that carry figures (coverage, mutants)
  bench_grade_verdict.py fails REPORT EXPECTED
      the bench check ran and failed on exactly the runs of EXPECTED, a file of
      lines 'CONFIG|RUN|TEXT', each run failing with TEXT in its message; every
      other run of the bench passed

A missing report, check or item is a failure, never a pass.
"""
import json
import os
import sys


def load(report):
    if not os.path.isfile(report):
        raise SystemExit(f'{report}: no report, the run did not finish')
    with open(report) as handle:
        return json.load(handle)


def judge_pass(report, checks):
    data = load(report)
    name = data.get('name', report)
    bad = 0
    for check in checks.split(','):
        result = data['checks'].get(check)
        if result is None:
            print(f'{name} {check}: FAIL, not in the report')
            bad += 1
            continue
        items = result.get('items', [])
        failing = [item for item in items if item.get('status') != 'pass' or item.get('pending')]
        if result.get('status') != 'pass' or failing or not items:
            print(f'{name} {check}: FAIL, status {result.get("status")}, {len(failing)} of {len(items)} items not passing')
            for item in failing[:6]:
                print(f'    {item.get("status")} {item.get("name")}: {item.get("text", "")[:300]}')
            bad += 1
            continue
        print(f'{name} {check}: pass, {len(items)} items')
        if check in ('coverage', 'mutants'):
            for item in items:
                if item['name'] in ('lines', 'branches', 'toggles', 'all', 'control'):
                    print(f'    {item["name"]}: {item.get("text", "").split("; see ")[0]}')
    return 1 if bad else 0


def judge_fails(report, expected_file):
    data = load(report)
    name = data.get('name', report)
    expected = {}
    with open(expected_file) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if not line or line.startswith('#'):
                continue
            config, run, text = line.split('|', 2)
            if config == name:
                expected.setdefault(run, []).append(text)
    if not expected:
        print(f'{name}: FAIL, {expected_file} names no run of this configuration')
        return 1
    bench = data['checks'].get('bench')
    if bench is None:
        print(f'{name}: FAIL, the report has no bench check')
        return 1
    runs = [item for item in bench.get('items', []) if item['name'].startswith('run/')]
    if not runs:
        print(f'{name}: FAIL, the bench check lists no run')
        return 1
    bad = 0
    for item in runs:
        run = item['name'][len('run/'):]
        text = item.get('text', '')
        if run in expected:
            missing = [want for want in expected[run] if want not in text]
            if item.get('status') == 'pass' or missing:
                print(f'{name} {run}: not failing as expected ({item.get("status")}): {text[:300]}')
                bad += 1
            else:
                print(f'{name} {run}: fails as expected: {text.split("; see ")[0][:400]}')
        elif item.get('status') != 'pass':
            print(f'{name} {run}: FAIL, another run fails: {text[:300]}')
            bad += 1
    absent = sorted(set(expected) - {item['name'][len('run/'):] for item in runs})
    for run in absent:
        print(f'{name} {run}: FAIL, the expected failing run is not in the report')
        bad += 1
    return 1 if bad else 0


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ('pass', 'fails'):
        print(__doc__)
        return 2
    if sys.argv[1] == 'pass':
        return judge_pass(sys.argv[2], sys.argv[3])
    return judge_fails(sys.argv[2], sys.argv[3])


if __name__ == '__main__':
    sys.exit(main())
