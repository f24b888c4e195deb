#!/usr/bin/env python3
"""Spare-cell clusters of a layout against the mix, their tie net and their reach; exits 1 on any problem.

Usage: check_spares.py DEF LEF MIX [--radius UM] [--table FILE]
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from pin_table import source_name

SPARE_CELL = re.compile(r"spare_(\d\d)_(\d+)$")
SPARE_NET = re.compile(r"spare_(\d\d)_low$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
SPREAD_UM = 30.0
GAP_SQUARE_UM = 50.0
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.inputs = []
        self.outputs = []


class Component:
    __slots__ = ("name", "master", "place", "orient", "box")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.place = None
        self.orient = None
        self.box = None

    def centre(self):
        x0, y0, x1, y1 = self.box
        return (x0 + x1) / 2, (y0 + y1) / 2


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.pin_nets = {}
        self.component_pins = {}

    def um(self, value):
        return value / self.dbu


class Cluster:
    def __init__(self, number):
        self.number = number
        self.cells = []
        self.full = False
        self.centre = None
        self.tie = None
        self.tie_nets = []


def display(name):
    return name.replace("\\", "")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# inputs
def read_lef(path):
    """{master: Master} with the size in um and the signal pins split into inputs and the rest."""
    masters = {}
    master = pin = direction = use = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if master is None:
                if words[0] == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "USE":
                    use = words[1]
                elif words == ["END", pin]:
                    if direction is None:
                        raise ParseError(f"{path} line {number}: pin {pin} of {master.name} has no direction")
                    if use not in ("POWER", "GROUND"):
                        (master.inputs if direction == "INPUT" else master.outputs).append(pin)
                    pin = None
                continue
            if words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise ParseError(f"{path} line {number}: unparsed size '{line.strip()}'")
                master.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, None
            elif words == ["END", master.name]:
                if master.size is None:
                    raise ParseError(f"{path}: macro {master.name} has no size")
                masters[master.name] = master
                master = None
    if master is not None:
        raise ParseError(f"{path}: macro {master.name} has no END")
    if not masters:
        raise ParseError(f"{path} holds no macro")
    return masters


def read_mix(path, masters):
    """[(master, count)] in the order of the file."""
    mix = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
            raise ParseError(f"{path} line {number}: expected a master and a count, read '{line.strip()}'")
        if words[0] not in masters:
            raise ParseError(f"{path} line {number}: {words[0]} is no cell of the standard-cell LEF")
        if any(words[0] == master for master, _ in mix):
            raise ParseError(f"{path} line {number}: {words[0]} is listed twice")
        mix.append((words[0], int(words[1])))
    if dict(mix).get(TIE_LOW) != 1:
        raise ParseError(f"{path} must hold exactly one {TIE_LOW}, which drives the cluster's tie net")
    return mix


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def add_component(layout, statement, number):
    words = tokens(statement)
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"DEF line {number}: unparsed component '{statement.strip()[:80]}'")
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                raise ParseError(f"DEF line {number}: unparsed placement of {display(component.name)}")
            try:
                component.place = (int(point[1]), int(point[2]))
            except ValueError:
                raise ParseError(f"DEF line {number}: unparsed placement of {display(component.name)}") from None
            component.orient = point[4]
    if component.name in layout.components:
        raise ParseError(f"DEF line {number}: component {display(component.name)} is listed twice")
    layout.components[component.name] = component


def add_connections(layout, net, words, number):
    """Connections from the words of a net's head; False once the net's options begin."""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            return False
        if word != "(":
            raise ParseError(f"DEF line {number}: unparsed connection of net {display(net)} at '{word}'")
        try:
            end = words.index(")", index)
        except ValueError:
            end = -1
        if end < index + 3:
            raise ParseError(f"DEF line {number}: unparsed connection of net {display(net)}")
        component, pin = words[index + 1], words[index + 2]
        layout.nets[net].append((component, pin))
        if component not in ("PIN", "*"):
            layout.pin_nets.setdefault((component, pin), []).append(net)
            layout.component_pins.setdefault(component, set()).add(pin)
        index = end + 1
    return True


def read_def(path):
    """Units, components with their placement and the connections of every net."""
    layout = Layout()
    section = None
    declared = {}
    statement = ""
    start = 0
    net = None
    open_head = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("NEW") or not stripped:
                    continue
                head = stripped[0]
                if head == "-":
                    words = tokens(stripped)
                    if len(words) < 2:
                        raise ParseError(f"DEF line {number}: a net without a name")
                    net = words[1]
                    if net in layout.nets:
                        raise ParseError(f"DEF line {number}: net {display(net)} is listed twice")
                    layout.nets[net] = []
                    open_head = add_connections(layout, net, words[2:], number)
                elif head == "(":
                    if open_head:
                        open_head = add_connections(layout, net, tokens(stripped), number)
                elif head in "+;":
                    open_head = False
                elif stripped.startswith("END NETS"):
                    section = None
                elif head != "#":
                    raise ParseError(f"DEF line {number}: unparsed line in NETS '{stripped.strip()[:80]}'")
                continue

            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    if statement.strip():
                        raise ParseError(f"DEF line {start}: component statement without its ';'")
                    section = None
                    continue
                if not statement:
                    start = number
                statement += line
                if ";" in line:
                    add_component(layout, statement.split(";")[0], start)
                    statement = ""
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                if words[0] in declared:
                    raise ParseError(f"DEF line {number}: a second {words[0]} section")
                section = words[0]
                declared[section] = int(words[1])
    if section is not None:
        raise ParseError(f"{path} ends inside {section}")
    for name, found in (("COMPONENTS", len(layout.components)), ("NETS", len(layout.nets))):
        if name not in declared:
            raise ParseError(f"{path} has no {name} section")
        if declared[name] != found:
            raise ParseError(f"{path} declares {declared[name]} {name} and lists {found}")
    if layout.dbu is None:
        raise ParseError(f"{path} has no UNITS")
    return layout


# checks
def place_boxes(layout, masters):
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or component.place is None:
            continue
        width, height = (round(size * layout.dbu) for size in master.size)
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.place
        component.box = (x, y, x + width, y + height)


def find_clusters(layout, problems):
    clusters = {}
    for component in layout.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(component.name)
        if not match:
            problems.append(f"component {display(component.name)} is named like a spare cell but not spare_CC_K")
            continue
        number = match.group(1)
        clusters.setdefault(number, Cluster(number)).cells.append(component)
    for cluster in clusters.values():
        cluster.cells.sort(key=lambda cell: int(SPARE_CELL.match(cell.name).group(2)))
    return dict(sorted(clusters.items()))


def read_used(path):
    """Spare cells that a metal-only ECO took, from its table: cluster, instance, master, ..."""
    used = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "-":
            continue
        if len(fields) < 3 or not fields[1].startswith(f"spare_{fields[0]}_"):
            raise ValueError(f"{path}: unreadable row: {line}")
        used[fields[1]] = fields[2]
    if not used:
        raise ValueError(f"{path}: no spare cell listed")
    return used


def check_cluster(cluster, mix, mix_path, masters, layout, problems, used):
    counts = Counter(cell.master for cell in cluster.cells)
    wanted = dict(mix)
    cluster.used = [cell for cell in cluster.cells if cell.name in used]
    cluster.full = not cluster.used
    for cell in cluster.used:
        if used[cell.name] != cell.master:
            problems.append(f"spare cell {cell.name} is a {cell.master}, the ECO's table gives {used[cell.name]}")
    for master, count in mix:
        if counts[master] < count:
            problems.append(f"cluster {cluster.number} lacks {count - counts[master]} {master}")
            cluster.full = False
        elif counts[master] > count:
            problems.append(f"cluster {cluster.number} holds {counts[master]} {master}, the mix has {count}")
    for cell in cluster.cells:
        if cell.master not in wanted:
            problems.append(f"spare cell {cell.name} is a {cell.master}, which is not in {mix_path}")
        if cell.box is None:
            reason = "no cell of the standard-cell LEF" if cell.master not in masters else "not placed"
            problems.append(f"spare cell {cell.name} ({cell.master}) is {reason}")

    # centre and spread
    boxes = [cell.box for cell in cluster.cells if cell.box]
    if boxes:
        cluster.centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    for cell in cluster.cells:
        if cell.box and layout.um(manhattan(cell.centre(), cluster.centre)) > SPREAD_UM:
            problems.append(f"spare cell {cell.name} lies {layout.um(manhattan(cell.centre(), cluster.centre)):.1f} "
                            f"um from the centre of cluster {cluster.number}, more than {SPREAD_UM:g} um")

    # tie net
    tie_net = f"spare_{cluster.number}_low"
    ties = [cell for cell in cluster.cells if cell.master == TIE_LOW]
    cluster.tie = ties[0] if len(ties) == 1 else None
    if tie_net not in layout.nets:
        problems.append(f"cluster {cluster.number} has no net {tie_net}")
    expected = set()
    for cell in cluster.cells:
        master = masters.get(cell.master)
        if master is None:
            continue
        taken = cell in cluster.used
        for pin in master.inputs:
            nets = layout.pin_nets.get((cell.name, pin), [])
            if cell.master not in (TIE_LOW, TIE_HIGH):
                expected.add((cell.name, pin))
                if tie_net not in nets and not taken:
                    where = f"on {', '.join(display(net) for net in nets)}" if nets else "unconnected"
                    problems.append(f"spare input {cell.name}/{pin} is {where}, not on {tie_net}")
        for pin in master.outputs:
            nets = layout.pin_nets.get((cell.name, pin), [])
            if cell is cluster.tie:
                expected.add((cell.name, pin))
                cluster.tie_nets = nets
                if nets != [tie_net]:
                    where = f"on {', '.join(display(net) for net in nets)}" if nets else "unconnected"
                    problems.append(f"tie output {cell.name}/{pin} is {where}, it must drive {tie_net} alone")
            elif nets and not taken:
                problems.append(f"spare output {cell.name}/{pin} is on {', '.join(display(net) for net in nets)}")
            elif taken and not nets:
                problems.append(f"spare output {cell.name}/{pin}, which the ECO's table uses, drives nothing")
        for pin in sorted(layout.component_pins.get(cell.name, set()) - set(master.inputs) - set(master.outputs)):
            problems.append(f"net {display(layout.pin_nets[(cell.name, pin)][0])} reaches {cell.name}/{pin}, "
                            f"a pin that {cell.master} lacks as a signal pin")
    for component, pin in layout.nets.get(tie_net, []):
        if (component, pin) not in expected:
            where = f"the block pin {display(pin)}" if component == "PIN" else f"{display(component)}/{display(pin)}"
            problems.append(f"{tie_net} also reaches {where}")


def gaps(cells, square):
    """Groups of (distance, name, x, y) whose squares of the given size touch, largest first."""
    squares = {}
    for cell in cells:
        squares.setdefault((int(cell[2] // square), int(cell[3] // square)), []).append(cell)
    groups = []
    while squares:
        stack = [next(iter(squares))]
        group = squares.pop(stack[0])
        while stack:
            i, j = stack.pop()
            for key in ((i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1)):
                if key in squares:
                    group += squares.pop(key)
                    stack.append(key)
        groups.append(group)
    return sorted(groups, key=len, reverse=True)


def check_reach(layout, masters, clusters, radius, problems):
    """(standard cells, worst (distance in um, cell, cluster)); beyond the radius and unplaced ones are problems."""
    full = [(cluster.number, cluster.centre) for cluster in clusters.values() if cluster.full and cluster.centre]
    cells = [component for component in layout.components.values()
             if component.master in masters and not component.master.startswith(FILL_PREFIXES)
             and not SPARE_CELL.match(component.name)]
    unplaced = [cell for cell in cells if cell.box is None]
    if unplaced:
        problems.append(f"{len(unplaced)} standard cells are not placed, first {display(unplaced[0].name)}")
    placed = [cell for cell in cells if cell.box is not None]
    if not placed:
        problems.append("no placed standard cell to measure")
        return len(cells), None
    if not full:
        problems.append(f"no full cluster, so none of the {len(placed)} placed standard cells is within reach")
        return len(cells), None

    limit = radius * layout.dbu
    worst = None
    beyond = []
    for cell in placed:
        x, y = cell.centre()
        distance = None
        for candidate, (cx, cy) in full:
            reach = abs(x - cx) + abs(y - cy)
            if distance is None or reach < distance:
                distance, number = reach, candidate
        if worst is None or distance > worst[0]:
            worst = (distance, cell, number)
        if distance > limit:
            beyond.append((distance, cell.name, x, y))
    for group in gaps(beyond, GAP_SQUARE_UM * layout.dbu):
        far = max(group)
        xs = [x for _, _, x, _ in group]
        ys = [y for _, _, _, y in group]
        problems.append(f"{len(group)} standard cells lie beyond {radius:g} um of a full cluster, in x "
                        f"{layout.um(min(xs)):.1f} to {layout.um(max(xs)):.1f} um and y {layout.um(min(ys)):.1f} "
                        f"to {layout.um(max(ys)):.1f} um, the farthest {display(far[1])} at {layout.um(far[0]):.1f} "
                        f"um")
    return len(cells), (layout.um(worst[0]), display(worst[1].name), worst[2])


# table
def table_lines(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def table_text(layout, clusters, mix, mix_path, radius, worst, problems, source, used):
    size = sum(count for _, count in mix)
    lines = [
        f".. Generated by scripts/check_spares.py from the final layout ({source}), not to be edited by hand.",
        "",
        "Spare cells",
        "===========",
        "",
        f"The layout of {layout.design} holds {len(clusters)} clusters of spare cells, each of {size} cells in the mix "
        f"of {mix_path}.",
        "In each cluster the tielo holds the inputs of the other cells low over the tie net, the tiehi is kept free "
        "for a later fix, and the other outputs are left open.",
        "The centre is that of the bounding box of the cluster's cells, and each cell is given by the lower left corner "
        "of its outline, in um from the lower left corner of the die.",
    ]
    if used:
        taken = [cell.name for cluster in clusters.values() for cell in cluster.cells if cell.name in used]
        lines.append(f"A metal-only ECO has taken {len(taken)} of these cells ({', '.join(taken)}), which are "
                     "wired as its table gives and are no longer spare.")
    if worst:
        nearest = ", the nearest cluster with every cell free," if used else ","
        lines.append(f"The farthest standard cell ({worst[1]}) lies {worst[0]:.1f} um from the centre of cluster "
                     f"{worst[2]}{nearest} measured in x plus y, against a radius of {radius:g} um.")
    if problems:
        lines.append(f"The check found {len(problems)} problems in this layout.")
    lines.append("")

    rows = []
    for cluster in clusters.values():
        for position, cell in enumerate(cluster.cells):
            place = f"{layout.um(cell.box[0]):.2f}, {layout.um(cell.box[1]):.2f}" if cell.box else "unplaced"
            row = [cluster.number, "", "", cell.name, cell.master, place, ""]
            if position == 0:
                if cluster.centre:
                    row[1:3] = [f"{layout.um(value):.3f}" for value in cluster.centre]
                row[6] = ", ".join(display(net) for net in cluster.tie_nets) or "none"
            rows.append(row)
    if rows:
        lines += table_lines(["Cluster", "x (um)", "y (um)", "Cell", "Master", "Lower left (um)", "Tie net"], rows)
    else:
        lines.append("No spare cell was found.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("lef_path", metavar="LEF")
    parser.add_argument("mix_path", metavar="MIX")
    parser.add_argument("--radius", type=float, default=200.0, help="reach of a full cluster in um (x plus y)")
    parser.add_argument("--table", metavar="FILE", help="reStructuredText table of the clusters")
    parser.add_argument("--used", metavar="TABLE", help="spare table of a metal-only ECO; its cells are taken")
    options = parser.parse_args()

    try:
        masters = read_lef(options.lef_path)
        mix = read_mix(options.mix_path, masters)
        layout = read_def(options.def_path)
        used = read_used(options.used) if options.used else {}
    except (OSError, ValueError, IndexError, ParseError) as error:
        print(f"spares: FAIL, can't check: {error}")
        return 1

    problems = []
    place_boxes(layout, masters)
    clusters = find_clusters(layout, problems)
    if not clusters:
        problems.append(f"no spare cells in {options.def_path}")
    for cluster in clusters.values():
        check_cluster(cluster, mix, options.mix_path, masters, layout, problems, used)
    missing = set(used) - {cell.name for cluster in clusters.values() for cell in cluster.cells}
    for name in sorted(missing):
        problems.append(f"the ECO's table uses {name}, which no cluster holds")
    for net in layout.nets:
        match = SPARE_NET.match(net)
        if match and match.group(1) not in clusters:
            problems.append(f"net {net} has no cluster {match.group(1)}")
    # After an ECO the reach rule of the flow's layout no longer binds, since the clusters that it took from are no
    # longer full; their reach is reported instead.
    reach_problems = []
    count, worst = check_reach(layout, masters, clusters, options.radius, reach_problems)
    if used:
        for problem in reach_problems:
            print(f"spares: note, after the ECO {problem}")
    else:
        problems += reach_problems
    others = Counter(component.master for component in layout.components.values() if component.master not in masters)

    # summary
    spares = [cell for cluster in clusters.values() for cell in cluster.cells]
    types = Counter(cell.master for cell in spares)
    order = [master for master, _ in mix] + sorted(set(types) - set(dict(mix)))
    print(f"spares: {len(clusters)} clusters ({sum(cluster.full for cluster in clusters.values())} full), "
          f"{len(spares)} spare cells in {options.def_path}")
    if used:
        taken = [cluster.number for cluster in clusters.values() if cluster.used]
        print(f"spares: {len(used)} cells taken by the ECO, in clusters {', '.join(taken)}")
    for master in order:
        print(f"spares: {types[master]:6d} {master}")
    numbers = sorted(int(number) for number in clusters)
    skipped = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers)) if numbers else []
    if skipped:
        print(f"spares: the cluster numbers run from {numbers[0]:02d} to {numbers[-1]:02d} without "
              f"{', '.join(f'{number:02d}' for number in skipped)}")
    if others:
        print(f"spares: {sum(others.values())} components of masters outside the standard-cell LEF left out, "
              f"{', '.join(f'{number} {master}' for master, number in sorted(others.items()))}")
    if worst:
        print(f"spares: {count} standard cells, the farthest {worst[1]} at {worst[0]:.1f} um from full cluster "
              f"{worst[2]} (radius {options.radius:g} um)")

    if options.table:
        try:
            Path(options.table).write_text(table_text(layout, clusters, mix, source_name(options.mix_path), options.radius,
                                                      worst, problems, source_name(options.def_path), used))
            print(f"spares: table of {len(clusters)} clusters in {options.table}")
        except OSError as error:
            problems.append(f"no table written, {error}")

    for problem in problems:
        print(f"spares: FAIL {problem}")
    if problems:
        print(f"spares: FAIL on {options.def_path}, {len(problems)} problem{'s' * (len(problems) > 1)}")
        return 1
    print(f"spares: pass on {options.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
