#!/usr/bin/env python3
"""Worst slacks of the hand-off constraints against those of the committed constraints, mode by mode and corner by
corner.

Usage: handoff_sdc_compare.py FOLDER NAME...

For each NAME (func_slow, ...) FOLDER holds three files of figure names and slacks in ns:
  NAME.plain      hand-off files (netlist, parasitics, constraints) in the plain OpenSTA session
  NAME.layout     hand-off constraints on the final layout, timed as sign-off times it
  NAME.committed  committed constraints on the final layout, timed as sign-off times it

The layout must give the same slacks, to half a picosecond, for the hand-off constraints as for the committed ones.
The plain session may differ from the committed figures by 5 ps at most, because the hand-off netlist lacks the
antenna diodes that the parasitics name (a few ps on input paths).
Exits 1 on a miss, and 2 when a file is missing, empty or unreadable.
"""
import sys
from pathlib import Path

FIGURES = ("setup", "setup_inputs", "setup_outputs", "hold", "hold_inputs", "hold_outputs")
SAME_NS = 0.0005
TIMER_NS = 0.005


def read(path, extra=()):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: not a figure and a slack: {line!r}")
        slacks[fields[0]] = float(fields[1])
    missing = [name for name in FIGURES + tuple(extra) if name not in slacks]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return slacks


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    rows = []
    try:
        for name in sys.argv[2:]:
            rows.append((name, read(folder / f"{name}.plain"), read(folder / f"{name}.layout"),
                         read(folder / f"{name}.committed")))
    except (OSError, ValueError) as error:
        print(f"handoff_sdc_compare: {error}", file=sys.stderr)
        return 2

    print("Worst slacks (ns) of the hand-off files in the plain session, of the hand-off and the committed constraints")
    print("on the final layout as sign-off times it, and the differences to the committed figures (ps)")
    print(f"{'mode_corner':<12} {'figure':<14} {'plain':>9} {'layout':>9} {'committed':>10} "
          f"{'layout ps':>10} {'plain ps':>9} {'bound ps':>9}")
    misses = []
    for name, plain, layout, committed in rows:
        bound = TIMER_NS
        for figure in FIGURES:
            same = layout[figure] - committed[figure]
            timer = plain[figure] - committed[figure]
            print(f"{name:<12} {figure:<14} {plain[figure]:>9.4f} {layout[figure]:>9.4f} {committed[figure]:>10.4f} "
                  f"{1000 * same:>10.1f} {1000 * timer:>9.1f} {1000 * bound:>9.1f}")
            if abs(same) >= SAME_NS:
                misses.append(f"{name} {figure}: hand-off {layout[figure]:.4f} ns in the layout timer, committed "
                              f"{committed[figure]:.4f} ns")
            if abs(timer) > bound:
                misses.append(f"{name} {figure}: hand-off {plain[figure]:.4f} ns in the plain session, committed "
                              f"{committed[figure]:.4f} ns, more than {1000 * bound:.1f} ps apart")

    for name, plain, layout, committed in rows:
        for figure in ("setup", "hold"):
            print(f"FIGURE handoff_{figure}_{name}_ns {plain[figure]:.4f}")
            print(f"FIGURE committed_{figure}_{name}_ns {committed[figure]:.4f}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"handoff-sdc-read: {'FAIL' if misses else 'pass'} on {len(rows)} constraint files")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
