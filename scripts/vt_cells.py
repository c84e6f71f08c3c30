#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlist")
parser.add_argument("--estimate", type=int, required=True)
parser.add_argument("--slvt-max-pct", type=float, default=25.0)
args = parser.parse_args()

# physical-only cells carry no logic and are left out of the count
physical = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
instance = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|SRAM|L|R)\s+\S+\s*\(")

try:
    text = open(args.netlist).read().splitlines()
except OSError as error:
    sys.exit(f"{args.level}: cannot read {args.netlist}: {error}")

counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
for line in text:
    match = instance.match(line)
    if match and not physical.match(match.group(1)):
        counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"{args.level}: no kit cells found in {args.netlist}")

slvt_pct = 100.0 * counts["SL"] / total
over_pct = 100.0 * (total - args.estimate) / args.estimate
print(f"{args.level}: cells {total} (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, SRAM-Vt {counts['SRAM']})")
print(f"{args.level}: SLVT {slvt_pct:.1f}% against at most {args.slvt_max_pct:.0f}%")
print(f"{args.level}: estimate {args.estimate}, {over_pct:+.0f}%")
if slvt_pct > args.slvt_max_pct:
    sys.exit(f"{args.level}: SLVT share over the cap")
