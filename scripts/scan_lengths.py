#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation, from the stitching report, held against the netlist.

Usage: scan_lengths.py REPORT NETLIST PLUSARGS [--chains N]

Writes +lenI=L for every chain into PLUSARGS. Exits 1 when the report does not give exactly N chains or its chains do
not add up to the scan flops of the netlist (every instance with a scan data pin, the spare cells spare_* aside, which
no chain holds), and 2 when a file can't be read.
"""
import argparse
import re
import sys

from netlist import instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("plusargs")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"scan_lengths: {error}", file=sys.stderr)
        return 2
    lengths = {int(index): int(length) for index, length in re.findall(r"^chain (\d+): (\d+) flops", text, re.M)}
    cells = instances(args.netlist)
    if not cells:
        print(f"scan_lengths: no instances in {args.netlist}", file=sys.stderr)
        return 2
    flops = sum(1 for _, name, pins in cells if "SCD" in pins and not name.startswith("spare_"))
    spares = sum(1 for _, name, pins in cells if "SCD" in pins and name.startswith("spare_"))

    for index in sorted(lengths):
        print(f"FIGURE scan_chain{index}_flops {lengths[index]}")
    print(f"FIGURE scan_flops {flops}")
    print(f"FIGURE spare_scan_flops {spares}")

    misses = []
    if sorted(lengths) != list(range(args.chains)):
        misses.append(f"the report gives chains {sorted(lengths)}, not 0 to {args.chains - 1}")
    if sum(lengths.values()) != flops:
        misses.append(f"the chains hold {sum(lengths.values())} flops, the netlist has {flops} scan flops")
    for miss in misses:
        print(f"scan_lengths: {miss}")
    if misses:
        return 1

    with open(args.plusargs, "w") as file:
        file.write(" ".join(f"+len{index}={lengths[index]}" for index in sorted(lengths)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
