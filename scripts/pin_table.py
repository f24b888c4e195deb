#!/usr/bin/env python3
"""Pins of a DEF along the die edges, and their table for the integration notes.

Usage: pin_table.py DEF TABLE
"""
import os
import sys
from pathlib import Path

SIDES = {"S": "south", "W": "west", "N": "north", "E": "east"}
TRAVEL = {"S": "west to east", "N": "west to east", "W": "south to north", "E": "south to north"}


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []
        self.side = None

    def shapes(self):
        return [shape for port in self.ports for shape in port["shapes"]]

    def box(self):
        shapes = self.shapes()
        return (min(s[1] for s in shapes), min(s[2] for s in shapes),
                max(s[3] for s in shapes), max(s[4] for s in shapes))

    def centre(self):
        x0, y0, x1, y1 = self.box()
        return (x0 + x1) / 2, (y0 + y1) / 2

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.tracks = {}
        self.pins = []

    def um(self, value):
        return value / self.dbu

    def signal_pins(self):
        return [pin for pin in self.pins if pin.use not in ("POWER", "GROUND")]

    def supply_pins(self):
        return [pin for pin in self.pins if pin.use in ("POWER", "GROUND")]

    def edge(self, side):
        """Signal pins on one side in the direction of travel."""
        pins = [pin for pin in self.signal_pins() if pin.side == side]
        along = 0 if side in ("S", "N") else 1
        return sorted(pins, key=lambda pin: (pin.centre()[along], pin.name))


def _name(token):
    return token.replace("\\", "")


def _point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def _pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        raise DefError(f"unparsed pin statement '{statement.strip()[:80]}'")
    pin = Pin(_name(tokens[1]))
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {pin.name}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin.net = _name(tokens[index])
            index += 1
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "location": None}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "location": None}
                pin.ports.append(port)
            layer = tokens[index]
            index += 1
            x0, y0, index = _point(tokens, index)
            x1, y1, index = _point(tokens, index)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "location": None}
                pin.ports.append(port)
            x, y, index = _point(tokens, index)
            orient = tokens[index]
            index += 1
            # Shapes of any other orientation would need turning first; place_pin writes every pin as N.
            if orient != "N":
                raise DefError(f"pin {pin.name} is placed {orient}, only N is read")
            port["location"] = (x, y)
        else:
            raise DefError(f"pin {pin.name}: unparsed keyword '{keyword}'")

    for port in pin.ports:
        if port["location"] is None:
            raise DefError(f"pin {pin.name} has a port without a placement")
        x, y = port["location"]
        port["shapes"] = [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in port["shapes"]]
    if pin.net is None or pin.direction is None or not pin.shapes():
        raise DefError(f"pin {pin.name} lacks a net, a direction or a shape")
    return pin


def read_def(path):
    """Header, tracks and pins of a DEF; the file is read only up to the end of its pins."""
    layout = Layout()
    section = []
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if inside:
                if words[:2] == ["END", "PINS"]:
                    break
                section.append(line)
            elif words[0] == "DESIGN":
                layout.design = words[1]
            elif words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise DefError("the die area is not a rectangle")
                layout.die = tuple(numbers)
            elif words[0] == "TRACKS" and "STEP" in words and "LAYER" in words:
                step = int(words[words.index("STEP") + 1])
                for layer in words[words.index("LAYER") + 1:-1]:
                    layout.tracks[(layer, words[1])] = step
            elif words[0] == "PINS":
                inside = True
        else:
            raise DefError(f"no END PINS in {path}")
    if layout.dbu is None or layout.die is None:
        raise DefError(f"no UNITS or DIEAREA in {path}")

    for statement in "".join(section).split(";"):
        if statement.strip():
            layout.pins.append(_pin(statement))

    for pin in layout.signal_pins():
        x0, y0, x1, y1 = pin.box()
        touches = [side for side, hit in (("W", x0 == layout.die[0]), ("S", y0 == layout.die[1]),
                                          ("E", x1 == layout.die[2]), ("N", y1 == layout.die[3])) if hit]
        pin.side = touches[0] if len(touches) == 1 else None
    return layout


def _row(cells, widths):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


def _table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    return [rule, _row(header, widths), rule] + [_row(row, widths) for row in rows] + [rule]


def table_text(layout, source):
    coordinate = "{:.3f}"
    sides = [side for side in SIDES if layout.edge(side)]
    counts = [f"{len(layout.edge(side))} on the {SIDES[side]} edge" for side in sides]
    if len(counts) > 1:
        counts = [", ".join(counts[:-1]) + " and " + counts[-1]]
    lines = [
        f".. Generated by scripts/pin_table.py from {source}, not to be edited by hand.",
        "",
        "Pins",
        "====",
        "",
        f"The block {layout.design} is {layout.um(layout.die[2] - layout.die[0]):g} by "
        f"{layout.um(layout.die[3] - layout.die[1]):g} um and has {len(layout.signal_pins())} signal pins, "
        f"{counts[0]}.",
        "The " + " and the ".join(f"{SIDES[side]} edge {'is listed ' * (side == sides[0])}from {TRAVEL[side]}"
                                  for side in sides) + ".",
        "The coordinates give the centre of the pin shape from the lower left corner of the die.",
        "",
    ]
    rows = []
    for side in sides:
        for position, pin in enumerate(layout.edge(side), 1):
            x, y = pin.centre()
            rows.append([side, str(position), pin.name, pin.direction.lower(), " ".join(pin.layers()),
                         coordinate.format(layout.um(x)), coordinate.format(layout.um(y))])
    lines += _table(["Side", "Order", "Pin", "Direction", "Layer", "x (um)", "y (um)"], rows)

    supplies = layout.supply_pins()
    if supplies:
        layers = sorted({layer for pin in supplies for layer in pin.layers()})
        lines += ["", f"The supply pins are stripes on {' and '.join(layers)} across the block.", ""]
        rows = []
        for pin in supplies:
            shapes = pin.shapes()
            widths = sorted({min(s[3] - s[1], s[4] - s[2]) for s in shapes})
            rows.append([pin.name, pin.use.lower(), " ".join(pin.layers()), str(len(shapes)),
                         " ".join(f"{layout.um(width):g}" for width in widths)])
        lines += _table(["Pin", "Use", "Layer", "Stripes", "Width (um)"], rows)
    return "\n".join(lines) + "\n"


def source_name(path):
    relative = os.path.relpath(path)
    return relative if not relative.startswith("..") else Path(path).name


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    source, target = sys.argv[1:3]
    try:
        layout = read_def(source)
    except (OSError, DefError) as error:
        print(f"pin table: {error}")
        return 2
    unplaced = [pin.name for pin in layout.signal_pins() if pin.side is None]
    if unplaced:
        print(f"pin table: {len(unplaced)} pins are on no single edge, first {unplaced[0]}")
        return 1
    Path(target).write_text(table_text(layout, source_name(source)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
