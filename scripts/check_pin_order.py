#!/usr/bin/env python3
"""Holds the pins of a DEF to the stream pin order and to the ports of the netlist; exits 1 on the first
disagreement, 2 when an input can't be read.

Usage: check_pin_order.py DEF ORDER NETLIST [TABLE]
"""
import math
import re
import sys
from pathlib import Path

from pin_table import DefError, read_def, source_name, table_text

STREAM = re.compile(r"^[sm]_axis_")
STREAM_LAYER = "Metal2"
STREAM_TRACKS = 5
STREAM_OFFSET_UM = 10.0


def read_order(path):
    """[(line number, port)] of the order file, comments and blank lines left out."""
    order = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            order.append((number, line))
    return order


def netlist_ports(path, module):
    """{port bit: direction} of the module's declarations."""
    text = Path(path).read_text(errors="replace")
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise DefError(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end if end >= 0 else None])
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                             body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if msb is None:
                ports[name] = direction.upper()
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        raise DefError(f"no port declarations in module {module} of {path}")
    return ports


def port_errors(layout, ports, netlist):
    errors = []
    pins = {}
    for pin in layout.signal_pins():
        pins.setdefault(pin.net, []).append(pin)
    for port, direction in ports.items():
        found = pins.get(port, [])
        if len(found) != 1:
            errors.append(f"port {port} of {netlist} has {len(found)} pins")
            continue
        pin = found[0]
        if pin.direction != direction:
            errors.append(f"pin {pin.name} is {pin.direction.lower()}, port {port} is {direction.lower()}")
        if len(pin.shapes()) != 1:
            errors.append(f"pin {pin.name} has {len(pin.shapes())} shapes")
        if pin.side is None:
            errors.append(f"pin {pin.name} is on no single edge of the die")
    for net in sorted(set(pins) - set(ports)):
        errors.append(f"pin {pins[net][0].name} has no port in {netlist}")
    return errors


def order_errors(layout, order, order_path):
    """Errors of the south edge against the order file, the first disagreement first."""
    errors = []
    names = [port for _, port in order]
    pins = {pin.name: pin for pin in layout.signal_pins()}
    streams = sorted(name for name in pins if STREAM.match(name))
    if sorted(names) != streams:
        missing = sorted(set(streams) - set(names))
        unknown = sorted(set(names) - set(streams))
        repeated = sorted({name for name in names if names.count(name) > 1})
        for text, group in (("missing from", missing), ("in but no stream pin of the layout:", unknown),
                            ("listed twice in", repeated)):
            if group:
                errors.append(f"{len(group)} stream pins {text} {order_path}, first {group[0]}")
        return errors

    south = layout.edge("S")
    for position, ((line, expected), pin) in enumerate(zip(order, south), 1):
        if pin.name != expected:
            errors.append(f"south edge pin {position} from the west is {pin.name} at x "
                          f"{layout.um(pin.centre()[0]):.3f} um, {order_path} line {line} has {expected}")
            break
    if len(south) != len(order):
        errors.append(f"the south edge holds {len(south)} pins, {order_path} lists {len(order)}")
    for name in names:
        if pins[name].side != "S":
            errors.append(f"stream pin {name} is on the {(pins[name].side or 'no')} edge, not the south edge")
        elif pins[name].layers() != [STREAM_LAYER]:
            errors.append(f"stream pin {name} is on {' '.join(pins[name].layers())}, not {STREAM_LAYER}")
    if errors:
        return errors

    # spacing: five Metal2 tracks, the first pin on the track at or beyond 10 um off the corner
    track = layout.tracks.get((STREAM_LAYER, "X"))
    if track is None:
        return [f"no {STREAM_LAYER} X tracks in the DEF to measure the stream pin spacing"]
    first = layout.die[0] + math.ceil(STREAM_OFFSET_UM * layout.dbu / track) * track
    for position, pin in enumerate(south):
        x = pin.centre()[0]
        wanted = first + position * STREAM_TRACKS * track
        if x != wanted:
            errors.append(f"south edge pin {position + 1} from the west ({pin.name}) is at x {layout.um(x):.3f} um, "
                          f"not {layout.um(wanted):.3f} um ({STREAM_TRACKS} {STREAM_LAYER} tracks apart from "
                          f"{layout.um(first):.3f} um)")
            break
    return errors


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[-1])
        return 2
    def_path, order_path, netlist = sys.argv[1:4]
    try:
        layout = read_def(def_path)
        order = read_order(order_path)
        ports = netlist_ports(netlist, layout.design)
    except (OSError, DefError) as error:
        print(f"pin order: can't check, {error}")
        return 2

    if len(sys.argv) == 5:
        Path(sys.argv[4]).write_text(table_text(layout, source_name(def_path)))
        print(f"pin order: table of {len(layout.signal_pins())} pins in {sys.argv[4]}")

    errors = port_errors(layout, ports, netlist) + order_errors(layout, order, order_path)
    if errors:
        print(f"pin order: FAIL on {def_path}, first disagreement: {errors[0]}")
        for error in errors[1:]:
            print(f"pin order: also {error}")
        return 1

    south = layout.edge("S")
    print(f"pin order: {len(ports)} ports of {netlist}, each with exactly one pin on one edge")
    print(f"pin order: pass on {def_path}, {len(south)} stream pins on the south edge in the order of {order_path}, "
          f"{layout.um(south[0].centre()[0]):.3f} to {layout.um(south[-1].centre()[0]):.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
