#!/usr/bin/env python3
"""Standard-cell power at quarter load and at idle as shares of full load, from three power reports.

Usage: power_ratios.py FULL QUARTER IDLE [--idle-max PCT] [--quarter-max PCT] [--annotated-min PCT]

Each report holds the timer's activity annotation and its power table (Watts). Standard-cell power is the total less
the macros and pads. Exits 1 on a share above its bound or a run with too few pins annotated from the simulation, and
2 when a report can't be read or lacks a row.
"""
import argparse
import re
import sys

ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ORIGIN = re.compile(r"^([a-z_]+)\s+(\d+)\s*$", re.M)


def read(path):
    """(standard-cell W, total W, annotated pin share in %) of one report."""
    text = open(path).read()
    rows = {name: float(total) for name, _, _, _, total in ROW.findall(text)}
    missing = {"Total", "Macro", "Pad"} - set(rows)
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))} row in the power table")
    origins = {name: int(count) for name, count in ORIGIN.findall(text.split("Group")[0])}
    pins = sum(origins.values())
    if "unannotated" not in origins or not pins:
        raise ValueError(f"{path}: no activity annotation counts")
    return rows["Total"] - rows["Macro"] - rows["Pad"], rows["Total"], 100.0 * origins.get("saif", 0) / pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("full")
    parser.add_argument("quarter")
    parser.add_argument("idle")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--quarter-max", type=float, default=40.0)
    parser.add_argument("--annotated-min", type=float, default=95.0)
    args = parser.parse_args()

    results = {}
    try:
        for load in ("full", "quarter", "idle"):
            results[load] = read(getattr(args, load))
    except (OSError, ValueError) as error:
        print(f"power_ratios: {error}", file=sys.stderr)
        return 2

    misses = []
    for load, (cells, total, annotated) in results.items():
        print(f"FIGURE power_{load}_stdcell_mw {1000 * cells:.3f}")
        print(f"FIGURE power_{load}_total_mw {1000 * total:.3f}")
        print(f"FIGURE power_{load}_annotated_pct {annotated:.1f}")
        if annotated < args.annotated_min:
            misses.append(f"{load}: {annotated:.1f}% of pins annotated from the simulation, below {args.annotated_min}%")
    full = results["full"][0]
    if full <= 0:
        print("power_ratios: no standard-cell power at full load", file=sys.stderr)
        return 2
    for load, bound in (("quarter", args.quarter_max), ("idle", args.idle_max)):
        share = 100.0 * results[load][0] / full
        print(f"FIGURE power_{load}_pct_of_full {share:.1f}")
        if share > bound:
            misses.append(f"{load}: standard-cell power {share:.1f}% of full load, above {bound}%")

    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
