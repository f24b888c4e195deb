#!/usr/bin/env python3
"""Change of the fast corner's hold slacks when its capacitance scale differs from the one of the corner SPEF.

Reads the reports of flow/report_hold_scaled.tcl, one for each scale, and compares every endpoint within WINDOW ns of
the worst at the reference scale with the same endpoint at each other scale.

Usage: hold_scaling.py REFERENCE WINDOW REPORT...
"""
import re
import sys

HEADER = re.compile(r"^scale (\S+) endpoints (\d+)$")
ENDPOINT = re.compile(r"^(\S+) (-?\d+\.\d+) (\S+)$")


def read_report(path):
    lines = open(path).read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ValueError(f"{path}: first line not understood: {lines[0]}")
    slacks = {}
    for line in lines[1:]:
        match = ENDPOINT.match(line)
        if not match:
            raise ValueError(f"{path}: line not understood: {line}")
        role, slack, pin = match.groups()
        slacks[(role, pin)] = float(slack)
    if len(slacks) != int(header.group(2)):
        raise ValueError(f"{path}: {len(slacks)} endpoints, the header gives {header.group(2)}")
    return header.group(1), slacks


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    reference, window = sys.argv[1], float(sys.argv[2])
    try:
        reports = dict(read_report(path) for path in sys.argv[3:])
    except (OSError, ValueError) as error:
        print(f"hold_scaling: {error}")
        return 1
    if reference not in reports:
        print(f"hold_scaling: no report at the reference scale {reference}")
        return 1

    base = reports[reference]
    worst = min(base.values())
    near = [key for key, slack in base.items() if slack <= worst + window]
    rows = []
    for scale in sorted(reports, key=float):
        slacks = reports[scale]
        missing = [key for key in near if key not in slacks]
        if missing:
            print(f"hold_scaling: {missing[0][1]} is within {window} ns of the worst at {reference} but not reported "
                  f"at {scale}")
            return 1
        changes = {key: slacks[key] - base[key] for key in near}
        loss = min(changes, key=changes.get)
        rows.append((scale, min(slacks.values()), min(changes.values()), max(changes.values()), loss[1]))

    print(f"Fast-corner hold with the nominal capacitance scaled, against the scale {reference}: "
          f"{len(near)} endpoints within {window:.2f} ns of the worst ({worst:.4f} ns)")
    print()
    rule = "=====  ==========  ==========  ==========  " + "=" * 40
    print(rule)
    print(f"{'scale':5}  {'worst (ns)':>10}  {'loss (ps)':>10}  {'gain (ps)':>10}  endpoint of the largest loss")
    print(rule)
    for scale, worst_slack, loss, gain, pin in rows:
        print(f"{scale:5}  {worst_slack:10.4f}  {0.0 - 1000 * loss:10.2f}  {1000 * gain:10.2f}  {pin}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
