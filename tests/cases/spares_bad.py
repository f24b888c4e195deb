#!/usr/bin/env python3
"""Copy of a DEF with spares in which one cluster and its tie net are gone and another cluster has lost its
sg13g2_xor2_1, which the spare check must fail twice.

Usage: spares_bad.py DEF OUT
"""
import re
import sys
from collections import defaultdict

SPARE_CELL = re.compile(r"^\s*- (spare_(\d\d)_\d+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CELL = re.compile(r"^\s*- (\S+) (sg13g2_\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
TAKEN = "sg13g2_xor2_1"
RADIUS_UM = 200
MARGIN_UM = 20


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines(keepends=True)
    dbu = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    radius, margin = RADIUS_UM * dbu, MARGIN_UM * dbu
    first, last = section(lines, "COMPONENTS")

    # clusters and standard cells, both by their placement origins
    clusters = defaultdict(list)
    masters = {}
    cells = []
    for line in lines[first + 1:last]:
        match = SPARE_CELL.match(line)
        if match:
            name, number, master, x, y = match.groups()
            clusters[number].append((int(x), int(y)))
            masters[name] = master
            continue
        match = CELL.match(line)
        if match and not match.group(2).startswith(FILL_PREFIXES):
            cells.append((int(match.group(3)), int(match.group(4))))
    if len(clusters) < 2:
        print(f"spares_bad: {len(clusters)} spare clusters in {source}, at least two are needed")
        return 1
    centres = {number: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for number, places in clusters.items()}

    # The cluster to remove is the one that most cells reach alone, with a margin for the origin standing in for
    # the centre of a cell.
    alone = defaultdict(int)
    for x, y in cells:
        reach = sorted((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items())
        if reach[0][0] <= radius - margin and reach[1][0] > radius + margin:
            alone[reach[0][1]] += 1
    if not alone:
        print(f"spares_bad: every standard cell of {source} is within reach of two clusters")
        return 1
    removed = max(alone, key=lambda number: (alone[number], number))
    cx, cy = centres[removed]
    lacking = max((number for number in centres if number != removed),
                  key=lambda number: abs(centres[number][0] - cx) + abs(centres[number][1] - cy))
    gone = {name for name in masters if name.startswith(f"spare_{removed}_")}
    gone |= {name for name, master in masters.items() if name.startswith(f"spare_{lacking}_") and master == TAKEN}

    # components
    kept = [line for line in lines[first + 1:last] if not (line.split()[1:2] and line.split()[1] in gone)]
    header = f"COMPONENTS {len(kept)} ;\n"
    lines = lines[:first] + [header] + kept + lines[last:]

    # nets: the removed cluster's tie net goes, and the connections of the removed cells with it
    first, last = section(lines, "NETS")
    pattern = re.compile(r" \( (?:" + "|".join(re.escape(name) for name in sorted(gone)) + r") \S+ \)")
    nets = []
    dropping = False
    count = 0
    for line in lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"]:
            dropping = words[1] == f"spare_{removed}_low"
            count += not dropping
        if dropping:
            continue
        if words[:1] in (["-"], ["("]):
            line = pattern.sub("", line)
        nets.append(line)
    lines = lines[:first] + [f"NETS {count} ;\n"] + nets + lines[last:]

    open(target, "w").write("".join(lines))
    print(f"spares_bad: cluster {removed} removed ({alone[removed]} cells reached it alone), cluster {lacking} "
          f"without its {TAKEN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
