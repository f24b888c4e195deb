#!/usr/bin/env python3
"""Copy of a DEF with spares in which every spare cell, its tie net and its connections are gone.

Usage: spares_none.py DEF OUT
"""
import re
import sys

SPARE_CELL = re.compile(r"^\s*- spare_\d\d_\d+ ")
SPARE_NET = re.compile(r"^\s*- spare_\d\d_low\b")
SPARE_PIN = re.compile(r" \( spare_\d\d_\d+ \S+ \)")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines(keepends=True)

    # components
    first, last = section(lines, "COMPONENTS")
    kept = [line for line in lines[first + 1:last] if not SPARE_CELL.match(line)]
    removed = last - first - 1 - len(kept)
    if not removed:
        print(f"spares_none: no spare cells in {source}")
        return 1
    lines = lines[:first] + [f"COMPONENTS {len(kept)} ;\n"] + kept + lines[last:]

    # nets
    first, last = section(lines, "NETS")
    nets = []
    dropping = False
    for line in lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"]:
            dropping = bool(SPARE_NET.match(line))
        if dropping:
            continue
        if words[:1] in (["-"], ["("]):
            line = SPARE_PIN.sub("", line)
        nets.append(line)
    count = sum(line.split()[:1] == ["-"] for line in nets)
    lines = lines[:first] + [f"NETS {count} ;\n"] + nets + lines[last:]

    open(target, "w").write("".join(lines))
    print(f"spares_none: {removed} spare cells removed from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
