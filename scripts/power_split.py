#!/usr/bin/env python3
"""Standard-cell power of a layout split by cell class and by unit.

A register or a cell with a module prefix belongs to that unit. Other logic cells belong to the unit of the
registers that their output reaches first, by majority; the clock network is its own row.
"""
import argparse
import collections
import sys

from netlist import instances, liberty_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("powers", help="instance power list of scripts/instance_power.tcl")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    power = {}
    for number, line in enumerate(open(args.powers), 1):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"power-split: line {number} of {args.powers} does not parse")
        name, cell, clocked = fields[0], fields[1], fields[2] == "1"
        power[name] = (cell, clocked, [float(value) * 1e3 for value in fields[3:]])
    if not power:
        sys.exit(f"power-split: no instances in {args.powers}")

    cells = liberty_cells(args.liberty)
    loads = collections.defaultdict(list)
    drives = {}
    kinds = {}
    for cell, name, pins in instances(args.netlist):
        kinds[name] = cell
        info = cells.get(cell)
        if info is None:
            continue
        for pin, net in pins.items():
            if not net:
                continue
            if info["pins"].get(pin) == "output":
                drives.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    missing = {name for name in set(power) - set(kinds) if not power[name][0].startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))}
    if missing:
        sys.exit(f"power-split: {len(missing)} instances of the power list are not in {args.netlist}")

    def own_unit(name):
        return name.split(".")[0] if "." in name else None

    registers = {name for name, cell in kinds.items() if cells.get(cell, {}).get("ff")}
    memo = {}

    def unit_of(name):
        if name in memo:
            return memo[name]
        memo[name] = "unassigned"
        if own_unit(name):
            memo[name] = own_unit(name)
            return memo[name]
        votes = collections.Counter()
        frontier, seen = [name], {name}
        while frontier and not votes:
            step = []
            for node in frontier:
                for net in drives.get(node, []):
                    for load in loads[net]:
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in registers or kinds.get(load, "").startswith("RM_"):
                            votes[own_unit(load) or "unassigned"] += 1
                        elif own_unit(load):
                            votes[own_unit(load)] += 1
                        else:
                            step.append(load)
            frontier = step
        memo[name] = votes.most_common(1)[0][0] if votes else "outputs"
        return memo[name]

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, clocked, parts) in power.items():
        if cell.startswith(("RM_", "sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        if clocked:
            group, unit = "clock network", "clock network"
        elif name.startswith("spare_"):
            group, unit = "spare cells", "spare cells"
        elif cells.get(cell, {}).get("ff"):
            group, unit = "registers", unit_of(name)
        else:
            stem, _, size = cell.replace("sg13g2_", "").rpartition("_")
            family = stem if size.isdigit() else cell.replace("sg13g2_", "")
            size = size if size.isdigit() else ""
            group = f"logic {family}" if size in ("", "1") else f"logic {family}, size {size}"
            unit = unit_of(name)
        for table, key in ((by_class, group), (by_unit, unit)):
            row = table[key]
            row[0] += 1
            for index in range(4):
                row[index + 1] += parts[index]

    total = sum(row[4] for row in by_unit.values())
    for title, table in (("class", by_class), ("unit", by_unit)):
        print(f"{title:34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
        for key, row in sorted(table.items(), key=lambda item: -item[1][4]):
            print(f"{key:34s} {row[0]:7d} {row[1]:9.4f} {row[2]:9.4f} {row[3]:9.6f} {row[4]:9.4f} {100 * row[4] / total:5.1f}%")
        print(f"{'all standard cells':34s} {sum(row[0] for row in table.values()):7d} {'':9s} {'':9s} {'':9s} {total:9.4f}")
        print()


if __name__ == "__main__":
    main()
