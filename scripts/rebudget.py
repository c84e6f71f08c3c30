"""Link-port budgets of the engine from a flat timing report of both levels (functional mode, SS).

For each port group and instance the spine's share is, for an input, the latest arrival less the mean clock
arrival, and for an output the period less the setup uncertainty, the engine's own share and the flat slack.
A group's budget is the spine's share plus half of the flat slack at the instance that needs the most, rounded
up to 5 ps and never less than half of the period.

    python3 scripts/rebudget.py FLAT_REPORT PERIOD_PS
"""
import math
import sys

UNCERTAINTY_PS = 27.0
GROUPS = ("fill", "job", "res_ready", "job_ready", "res")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path, period = sys.argv[1], float(sys.argv[2])
    lines = open(path).read().splitlines()
    header = lines[0].split()
    if header[:2] != ["mode", "func"] or header[2:4] != ["corner", "SS"]:
        raise SystemExit(f"rebudget: {path} is not a functional run at SS")
    needs = {}
    for line in lines:
        if not line.startswith("link ") or line.startswith("link instance"):
            continue
        fields = line.split()
        if len(fields) != 8:
            raise SystemExit(f"rebudget: cannot read '{line}'")
        _, instance, group, direction, _mean, share, slack, _pin = fields
        share, slack = float(share), float(slack)
        if direction == "in":
            spine = share
        elif direction == "out":
            spine = period - UNCERTAINTY_PS - share - slack
        else:
            raise SystemExit(f"rebudget: unknown direction in '{line}'")
        need = spine + slack / 2.0
        if group not in needs or need > needs[group][0]:
            needs[group] = (need, instance, spine, slack)
    missing = [group for group in GROUPS if group not in needs]
    if missing:
        raise SystemExit(f"rebudget: {path} has no link line for {' '.join(missing)}")
    budgets = []
    for group in GROUPS:
        need, instance, spine, slack = needs[group]
        budget = max(period / 2.0, math.ceil(need / 5.0 - 1e-9) * 5.0)
        print(f"{group:10s} {instance} spine {spine:.1f} ps, flat slack {slack:.1f} ps, need {need:.1f} ps, budget {budget:.1f} ps")
        budgets.append(f"{group} {budget:.1f}")
    print("set {" + " ".join(budgets) + "}")


if __name__ == "__main__":
    main()
