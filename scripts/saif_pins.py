#!/usr/bin/env python3
"""Pin activity for the power analysis, from a SAIF file that holds only the nets of a flat netlist.

Usage: saif_pins.py SAIF NETLIST SCOPE OUT

The timer takes a cell's activity from its pins, so every pin of every instance gets the record of its net. SCOPE is
the netlist's instance in the SAIF file, as a path with "/" (ati_engine_tb/dut). Exits 2 when the SAIF file or the
netlist can't be read or the scope is missing.
"""
import re
import sys

from netlist import assigns, instances

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def parse(path):
    """Header text, duration and {scope path: {net: record text}} of a SAIF file."""
    text = open(path).read()
    start = text.find("(INSTANCE")
    header = text[:start] if start > 0 else ""
    duration = re.search(r"\(DURATION\s+(\d+)", header)
    tokens = TOKEN.findall(text[start:]) if start > 0 else []
    nets = {}
    scope = []
    kinds = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            if kinds and kinds.pop() == "INSTANCE":
                scope.pop()
            position += 1
        elif token != "(":
            position += 1
        elif tokens[position + 1] == "INSTANCE":
            scope.append(unescape(tokens[position + 2]))
            kinds.append("INSTANCE")
            position += 3
        elif tokens[position + 1] == "NET":
            kinds.append("NET")
            position += 2
        else:
            depth, end = 0, position
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
                if depth == 0:
                    break
            if kinds and kinds[-1] == "NET":
                record = " ".join(tokens[position + 2:end - 1]).replace("( ", "(").replace(" )", ")")
                nets.setdefault("/".join(scope), {})[unescape(tokens[position + 1])] = record
            position = end
    return header, int(duration[1]) if duration else 0, nets


def bits(pin, net):
    """(pin, net) for each bit of a connection; a concatenation goes to the pin's bits, most significant first."""
    if not net.startswith("{"):
        return [(pin, net)]
    parts = [part.strip() for part in net.strip("{}").split(",")]
    parts = [part[1:].strip() if part.startswith("\\") else part for part in parts]
    return [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    saif, netlist, scope, out = sys.argv[1:]
    header, duration, nets = parse(saif)
    if scope not in nets or duration <= 0:
        print(f"saif_pins: no nets under {scope} or no duration in {saif}", file=sys.stderr)
        return 2
    activity = nets[scope]
    aliases = assigns(netlist)
    cells = instances(netlist)
    if not cells:
        print(f"saif_pins: no instances in {netlist}", file=sys.stderr)
        return 2

    constants = {"1'b0": f"(T0 {duration}) (T1 0) (TX 0) (TC 0)", "1'b1": f"(T0 0) (T1 {duration}) (TX 0) (TC 0)"}
    pins = 0
    found = 0
    with open(out, "w") as file:
        file.write(header)
        for name in scope.split("/"):
            file.write(f"(INSTANCE {escape(name)}\n")
        file.write("(NET\n")
        for net, record in activity.items():
            file.write(f"({escape(net)} {record})\n")
        file.write(")\n")
        for cell, inst, connections in cells:
            lines = []
            for pin, net in connections.items():
                for bit, wire in bits(pin, net):
                    if not wire:
                        continue
                    pins += 1
                    record = activity.get(wire) or activity.get(aliases.get(wire, "")) or constants.get(wire)
                    if record:
                        found += 1
                        lines.append(f"({escape(bit)} {record})")
            if lines:
                file.write(f"(INSTANCE {escape(inst)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        file.write(")\n" * (len(scope.split("/")) + 1))

    share = 100.0 * found / pins if pins else 0.0
    print(f"saif_pins: {found} of {pins} connected pins have their net's activity ({share:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
