#!/usr/bin/env python3
"""Scan chains of a netlist in shift order, traced through its connectivity, for the chip's pattern generation.

Usage: scan_chains.py NETLIST --liberty LIB... --out FILE [--def DEF --lef LEF] [--report STITCH_REPORT]
         [--scan-in BUS] [--scan-out BUS] --shift PORT=V... --capture PORT=V...

Exits 1 when a chain breaks, forks, loops, crosses clocks, does not shift or capture with the given settings, leaves a
scan flop off every chain or disagrees with the stitch report, and 2 when an input can't be read.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import instances, liberty_cells


class Unreadable(Exception):
    pass


# Liberty

def groups(text, keyword):
    """(name, body) of every group 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth, pos = 1, match.end()
        while depth and pos < len(text):
            depth += (text[pos] == "{") - (text[pos] == "}")
            pos += 1
        yield match[1], text[match.end():pos - 1]


def attribute(body, name):
    found = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return found[1].strip() if found else None


def read_liberty(paths):
    """Pin directions and functions, with the scan and clock-gate roles of each cell."""
    try:
        cells = liberty_cells(paths)
        texts = [Path(path).read_text(errors="replace") for path in paths]
    except OSError as error:
        raise Unreadable(f"can't read {error.filename}")
    for text in texts:
        for name, body in groups(text, "cell"):
            info = cells[name]
            tests = [test for _, test in groups(body, "test_cell")]
            for test in tests:
                body = body.replace(test, "")
            pins = dict(groups(body, "pin"))
            info["clocks"] = [pin for pin, pin_body in pins.items() if attribute(pin_body, "clock") == "true"]
            if info["gate"]:
                roles = {role: pin for pin, pin_body in pins.items()
                         for role in ("clock", "enable", "test", "out")
                         if attribute(pin_body, f"clock_gate_{role}_pin") == "true"}
                info["clock_gate"] = roles
            ff = next(groups(body, "ff"), None)
            if ff:
                info["clocked_on"] = attribute(ff[1], "clocked_on")
                info["clear"] = attribute(ff[1], "clear")
                info["preset"] = attribute(ff[1], "preset")
            for test in tests:
                scan = {}
                for pin, pin_body in groups(test, "pin"):
                    kind = attribute(pin_body, "signal_type")
                    if kind == "test_scan_in":
                        scan["in"] = pin
                    elif kind in ("test_scan_enable", "test_scan_enable_inverted"):
                        scan["enable"] = pin
                        scan["enable_level"] = 0 if kind.endswith("inverted") else 1
                    elif kind in ("test_scan_out", "test_scan_out_inverted"):
                        scan.setdefault("out", []).append(pin)
                        if kind.endswith("inverted"):
                            scan.setdefault("inverted", set()).add(pin)
                if {"in", "enable", "out"} <= set(scan):
                    info["scan"] = scan
    return cells


# Boolean functions of Liberty, in three values (None is unknown)

def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


def evaluate(expression, value):
    """Value of a Liberty function with pin values from value(pin), in Kleene logic."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def unit():
        token = take()
        if token == "!":
            result = invert(unit())
        elif token == "(":
            result = either()
            take()
        elif token in ("0", "1"):
            result = int(token)
        else:
            result = value(token)
        while peek() == "'":
            take()
            result = invert(result)
        return result

    def both():
        result = unit()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = unit()
            result = 0 if 0 in (result, right) else (1 if result == right == 1 else None)
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            right = both()
            result = None if None in (result, right) else result ^ right
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            result = 1 if 1 in (result, right) else (0 if result == right == 0 else None)
        return result

    return either()


def invert(value):
    return None if value is None else 1 - value


# Netlist

def ports(path):
    """{bit: direction} of the top module's ports, buses expanded."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
    found = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    found[f"{name}[{bit}]"] = direction
            else:
                found[name] = direction
    return found


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.ports = ports(netlist)
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, pins in instances(netlist):
            if cell not in cells:
                raise Unreadable(f"{name} is a {cell}, which no Liberty file given describes")
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                direction = cells[cell]["pins"].get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        if not self.instances:
            raise Unreadable(f"no instances in {netlist}")
        self.values = {}

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin, "")

    def follower(self, name):
        """(input pin, inverting) of a buffer or inverter, else None."""
        info = self.cell(name)
        outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1 or info["ff"] or info["latch"] or info["gate"]:
            return None
        function = info["function"].get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return inputs[0], True
        return None

    def net_value(self, net, held):
        """Value of a net with the ports in held at their values, every register and other input unknown."""
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        key = (net, held)
        if key in self.values:
            return self.values[key]
        settings = dict(held)
        stack = [net]
        while stack:
            current = stack[-1]
            if (current, held) in self.values:
                stack.pop()
                continue
            if current in settings:
                self.values[(current, held)] = settings[current]
                stack.pop()
                continue
            source = self.driver.get(current)
            info = self.cell(source[0]) if source else None
            function = info["function"].get(source[1]) if info and not (info["ff"] or info["latch"] or info["gate"]) \
                else None
            if not function:
                self.values[(current, held)] = None
                stack.pop()
                continue
            pins = self.instances[source[0]][1]
            missing = [pins[pin] for pin in set(tokens(function)) if pin in pins
                       and pins[pin] not in ("1'b0", "1'b1") and (pins[pin], held) not in self.values]
            if missing:
                # a loop back to a net on the stack reads as unknown
                for pending in missing:
                    if pending in stack:
                        self.values[(pending, held)] = None
                stack.extend(pending for pending in missing if (pending, held) not in self.values)
                continue
            self.values[(current, held)] = evaluate(
                function, lambda pin: self.net_value(pins[pin], held) if pin in pins else None)
            stack.pop()
        return self.values[key]

    def pin_value(self, name, pin, held):
        net = self.pin_net(name, pin)
        return self.net_value(net, held) if net else None

    def clock(self, name, pin, cache):
        """(port, inverted, [clock gates]) behind an instance's clock pin, or (None, reason)."""
        net = self.pin_net(name, pin)
        path = []
        inverted = False
        gates = []
        seen = set()
        while True:
            if net in cache:
                port, more, more_gates = cache[net]
                result = (port, inverted ^ more, gates + more_gates) if port else (None, more)
                break
            if net in seen:
                result = (None, f"a loop at net {net}")
                break
            seen.add(net)
            path.append((net, inverted, list(gates)))
            if self.ports.get(net) == "input":
                result = (net, inverted, gates)
                break
            if self.net_value(net, ()) is not None:
                result = (None, "a constant")
                break
            source = self.driver.get(net)
            if not source:
                result = (None, f"net {net}, which nothing drives")
                break
            follower = self.follower(source[0])
            gate = self.cell(source[0]).get("clock_gate")
            if follower:
                net = self.pin_net(source[0], follower[0])
                inverted ^= follower[1]
            elif gate and source[1] == gate.get("out") and "clock" in gate:
                gates.append(source[0])
                net = self.pin_net(source[0], gate["clock"])
            else:
                result = (None, f"{source[0]} ({self.instances[source[0]][0]}), neither a buffer nor a clock gate")
                break
        for step, (step_net, step_inverted, step_gates) in enumerate(path):
            if result[0]:
                cache[step_net] = (result[0], result[1] ^ step_inverted, result[2][len(step_gates):])
            else:
                cache[step_net] = (None, result[1], [])
        return result

    def next_links(self, net, scan_outs, inverted=False):
        """(instance or port, scan data pin, inverted, [buffers on the way]) of every scan data pin and scan-out port
        that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, inverted, [])]
        seen = set()
        while stack:
            current, inverted, way = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outs:
                found.append((current, None, inverted, way))
            for load, pin in self.loads.get(current, []):
                scan = self.cell(load).get("scan")
                if scan and pin == scan["in"]:
                    found.append((load, pin, inverted, way))
                    continue
                follower = self.follower(load)
                if follower and pin == follower[0]:
                    outputs = [out for out, direction in self.cell(load)["pins"].items() if direction == "output"]
                    onward = self.pin_net(load, outputs[0])
                    if onward:
                        stack.append((onward, inverted ^ follower[1], way + [load]))
        return found


# Placement

def read_lef_sizes(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError:
        raise Unreadable(f"can't read {path}")
    return {name: (float(width), float(height)) for name, width, height in
            re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)}


def read_placement(path, sizes):
    """{instance or port: (x, y)} in um, cell centres and pin locations."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError:
        raise Unreadable(f"can't read {path}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units[1])
    places = {}
    for section in ("COMPONENTS", "PINS"):
        body = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.M | re.S)
        if not body:
            raise Unreadable(f"{path} has no complete {section} section")
        for statement in body[1].split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not place:
                continue
            x, y = int(place[1]) / scale, int(place[2]) / scale
            if section == "COMPONENTS":
                if words[2] not in sizes:
                    continue
                width, height = sizes[words[2]]
                if place[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = x + width / 2, y + height / 2
            places[name] = (x, y)
    return places


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError:
        raise Unreadable(f"can't read {path}")
    found = {int(index): (int(length), clock) for index, length, clock in
             re.findall(r"^chain (\d+): (\d+) flops on ([A-Za-z_]\w*)", text, re.M)}
    if not found:
        raise Unreadable(f"{path} lists no chain")
    return found


def settings(pairs, option):
    held = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            raise Unreadable(f"{option} takes PORT=0 or PORT=1, not {pair}")
        held[name] = int(value)
    return tuple(sorted(held.items()))


def bus_bits(names, bus):
    bits = [name for name in names if re.fullmatch(re.escape(bus) + r"\[\d+\]", name)]
    return sorted(bits, key=lambda name: int(name[len(bus) + 1:-1]))


def trace(design, args):
    shift = settings(args.shift, "--shift")
    capture = settings(args.capture, "--capture")
    for name, _ in shift + capture:
        if design.ports.get(name) != "input":
            raise Unreadable(f"{name} is no input port of the netlist")
    scan_ins = bus_bits(design.ports, args.scan_in)
    scan_outs = set(bus_bits(design.ports, args.scan_out))
    if not scan_ins or not scan_outs:
        raise Unreadable(f"the netlist has no {args.scan_in}[i] or no {args.scan_out}[i] ports")
    scan_flops = {name for name, (cell, _) in design.instances.items() if "scan" in design.cells[cell]}
    clocks = {}
    faults = []
    chains = []
    owner = {}

    for scan_in in scan_ins:
        index = int(scan_in[len(args.scan_in) + 1:-1])
        links = []
        current, label, flipped = scan_in, scan_in, False
        while True:
            found = design.next_links(current, scan_outs, flipped)
            if len(found) > 1:
                ends = ", ".join(end for end, *_ in found[:4])
                faults.append(f"chain {index} forks after {label}: it reaches {ends}")
                break
            if not found:
                faults.append(f"chain {index} breaks after {label}: its scan data reaches no scan data pin "
                              f"and no scan-out port")
                break
            end, pin, inverted, way = found[0]
            if pin is None:
                links.append({"end": end, "inverted": inverted, "way": way})
                break
            if end in owner:
                where = "itself" if owner[end] == index else f"chain {owner[end]}"
                faults.append(f"chain {index} loops back to {end} of {where} after {label}")
                break
            owner[end] = index
            scan = design.cell(end)["scan"]
            outs = [out for out in scan["out"] if design.pin_net(end, out)]
            if len(outs) != 1:
                faults.append(f"chain {index}: {end} drives {len(outs)} of its scan outputs {scan['out']}")
                break
            links.append({"flop": end, "pin": pin, "out": outs[0], "inverted": inverted, "way": way})
            current, label, flipped = design.pin_net(end, outs[0]), end, outs[0] in scan.get("inverted", ())
        flops = [link for link in links if "flop" in link]
        chain = {"index": index, "scan_in": scan_in, "links": links, "flops": flops,
                 "scan_out": links[-1]["end"] if links and "end" in links[-1] else None}
        chains.append(chain)
        if chain["scan_out"] and chain["scan_out"] != f"{args.scan_out}[{index}]":
            faults.append(f"chain {index} starts at {scan_in} and ends at {chain['scan_out']}")
        if chain["scan_out"] and not flops:
            faults.append(f"chain {index} holds no flop")

        # clock, shift and capture of every link, each kind of fault once for the chain with its first flop
        domains = set()
        flop_faults = defaultdict(list)
        for link in flops:
            flop = link["flop"]
            info = design.cell(flop)
            clock_pin = (info.get("clocked_on") or "").replace("'", "").replace("!", "").strip()
            if clock_pin not in info["pins"]:
                flop_faults[f"have no clock pin that can be read ({design.instances[flop][0]})"].append(flop)
                continue
            falling = "'" in info["clocked_on"] or "!" in info["clocked_on"]
            result = design.clock(flop, clock_pin, clocks)
            if result[0] is None:
                flop_faults[f"take their clock from {result[1]}"].append(flop)
                continue
            port, inverted, gates = result
            link["clock"] = port
            link["edge"] = "falling" if inverted ^ falling else "rising"
            domains.add((port, link["edge"]))
            for gate in gates:
                test = design.cell(gate)["clock_gate"]
                passes = [design.pin_value(gate, test[role], shift) for role in ("test", "enable") if role in test]
                if 1 not in passes:
                    flop_faults[f"may lose their clock during shift at clock gate {gate}"].append(flop)
            enable = info["scan"]["enable"]
            level = info["scan"]["enable_level"]
            for mode, held, wanted in (("shift", shift, level), ("capture", capture, 1 - level)):
                if design.pin_value(flop, enable, held) != wanted:
                    flop_faults[f"do not {mode} with {format_held(held)}, as {enable} is not {wanted}"].append(flop)
                for kind in ("clear", "preset"):
                    if info.get(kind):
                        pins = design.instances[flop][1]
                        active = evaluate(info[kind], lambda pin: design.net_value(pins[pin], held)
                                          if pin in pins else None)
                        if active != 0:
                            flop_faults[f"may be held by their {kind} during {mode} with {format_held(held)}"].append(
                                flop)
        for kind, names in flop_faults.items():
            faults.append(f"chain {index}: {len(names)} flops {kind}, first {names[0]}")
        if len(domains) > 1:
            faults.append(f"chain {index} crosses clocks: " + ", ".join(f"{port} {edge}" for port, edge in
                                                                        sorted(domains)))
        chain["clock"] = " ".join(f"{port} ({edge})" for port, edge in sorted(domains))

    # scan flops on no chain: those clocked from a constant are spare cells
    spares = []
    loose = []
    for flop in sorted(scan_flops - set(owner)):
        info = design.cell(flop)
        clock_pin = (info.get("clocked_on") or "").replace("'", "").replace("!", "").strip()
        if clock_pin in info["pins"] and design.net_value(design.pin_net(flop, clock_pin), ()) is not None:
            spares.append(flop)
        else:
            loose.append(flop)
    if loose:
        faults.append(f"{len(loose)} scan flops with a clock are on no chain, first: {loose[0]}")
    return chains, spares, faults, shift, capture


def format_held(held):
    return ", ".join(f"{name}={value}" for name, value in held)


def crossings(design, chains):
    """Chain flops whose data input is reached through logic from a register of another clock."""
    clock_of = {}
    for chain in chains:
        for link in chain["flops"]:
            if "clock" in link:
                clock_of[link["flop"]] = link["clock"]
    sources = {}

    def source_clocks(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in sources:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if not driver:
                sources[current] = frozenset()
                stack.pop()
                continue
            name = driver[0]
            info = design.cell(name)
            if info["ff"] or info["latch"] or info["gate"] or not info["function"]:
                sources[current] = frozenset([clock_of[name]]) if name in clock_of else frozenset()
                stack.pop()
                continue
            inputs = [net for pin, net in design.instances[name][1].items()
                      if info["pins"].get(pin) == "input" and net]
            missing = [net for net in inputs if net not in sources]
            for pending in missing:
                if pending in stack:
                    sources[pending] = frozenset()
            missing = [net for net in missing if net not in sources]
            if missing:
                stack.extend(missing)
                continue
            sources[current] = frozenset().union(*(sources[net] for net in inputs))
            stack.pop()
        return sources[net]

    found = []
    for chain in chains:
        for link in chain["flops"]:
            flop = link["flop"]
            if flop not in clock_of:
                continue
            info = design.cell(flop)
            controls = {info["scan"]["in"], info["scan"]["enable"], *info["clocks"]}
            for kind in ("clear", "preset"):
                controls |= set(tokens(info.get(kind) or ""))
            data = [pin for pin, direction in info["pins"].items() if direction == "input" and pin not in controls]
            others = set()
            for pin in data:
                net = design.pin_net(flop, pin)
                if net:
                    others |= source_clocks(net) - {clock_of[flop]}
            if others:
                found.append((flop, clock_of[flop], sorted(others)))
    return found


def hops(chain, places):
    """(length through the buffers on the way, straight length, from, to) of each hop, Manhattan, in um."""
    def distance(a, b):
        return abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])

    lengths = []
    previous = chain["scan_in"]
    for link in chain["links"]:
        target = link.get("flop") or link["end"]
        stops = [previous] + link["way"] + [target]
        missing = [stop for stop in stops if stop not in places]
        if missing:
            raise Unreadable(f"the DEF places no {missing[0]}, or the LEF lacks its cell")
        lengths.append((sum(distance(a, b) for a, b in zip(stops, stops[1:])), distance(previous, target),
                        previous, target))
        previous = target
    return lengths


def longest(lengths, key):
    return max(lengths, key=lambda hop: hop[key])


def write(path, design, args, chains, spares, shift, capture, crossed, lengths):
    netlist = Path(args.netlist)
    digest = hashlib.sha256(netlist.read_bytes()).hexdigest()
    total = sum(len(chain["flops"]) for chain in chains)
    lines = [
        f"# {design_name(args.netlist)} scan chains, traced from the netlist in shift order",
        f"netlist {netlist.name} sha256 {digest}",
        f"chains {len(chains)}",
        f"scan_flops {total}",
        f"spare_scan_flops_off_chains {len(spares)}",
        "",
        "# Ports held while the chains shift and in capture cycles, checked on the netlist: every chain flop shifts,",
        "# captures and stays out of reset with them whatever the other inputs and registers hold.",
        "shift " + " ".join(f"{name}={value}" for name, value in shift),
        "capture " + " ".join(f"{name}={value}" for name, value in capture),
        "",
    ]
    if crossed:
        lines += ["# Flops whose data comes from a register of another clock. A capture that pulses both clocks",
                  "# leaves them unknown, so mask them or pulse one clock in each capture.",
                  f"crossing_flops {len(crossed)}"]
        lines += [f"crossing {flop} {clock} from {' '.join(others)}" for flop, clock, others in crossed]
        lines.append("")
    lines += ["# Per chain: position from the scan-in port, instance (Verilog escapes dropped), cell, scan data pin,",
              "# the pin that feeds the next link, and whether the data it receives is inverted on the way. Hops are",
              "# Manhattan lengths between cell centres and pins, through the buffers between two links or straight."]
    for chain in chains:
        lines += ["", f"chain {chain['index']}",
                  f"scan_in {chain['scan_in']}",
                  f"scan_out {chain['scan_out']}",
                  f"clock {chain['clock']}",
                  f"length {len(chain['flops'])}"]
        if lengths:
            for label, key in (("longest_hop_through_buffers_um", 0), ("longest_hop_straight_um", 1)):
                hop = longest(lengths[chain["index"]], key)
                lines.append(f"{label} {hop[key]:.1f} {hop[2]} {hop[3]}")
        out_inverted = chain["links"][-1]["inverted"]
        for position, link in enumerate(chain["flops"], 1):
            polarity = "inverted" if link["inverted"] else "direct"
            lines.append(f"{position} {link['flop']} {design.instances[link['flop']][0]} {link['pin']} "
                         f"{link['out']} {polarity}")
        lines.append(f"scan_out_polarity {'inverted' if out_inverted else 'direct'}")
    Path(path).write_text("\n".join(lines) + "\n")


def design_name(netlist):
    found = re.search(r"^\s*module\s+(\w+)", Path(netlist).read_text(errors="replace"), re.M)
    return found[1] if found else "design"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", help="cell sizes, needed with --def")
    parser.add_argument("--report")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--shift", nargs="+", required=True)
    parser.add_argument("--capture", nargs="+", required=True)
    args = parser.parse_args()
    if args.def_file and not args.lef:
        parser.error("--def needs --lef")

    Path(args.out).unlink(missing_ok=True)
    try:
        cells = read_liberty(args.liberty)
        design = Design(args.netlist, cells)
        chains, spares, faults, shift, capture = trace(design, args)
        report = read_report(args.report) if args.report else None
        places = None
        if args.def_file:
            places = read_placement(args.def_file, read_lef_sizes(args.lef))
    except Unreadable as error:
        print(f"scan_chains: FAIL, can't trace the chains: {error}")
        return 2

    if report is not None:
        found = {chain["index"]: (len(chain["flops"]), chain["clock"].split(" ")[0]) for chain in chains}
        for index in sorted(set(report) | set(found)):
            if index not in found:
                faults.append(f"the stitch report lists chain {index}, which the netlist lacks")
            elif index not in report:
                faults.append(f"chain {index} is missing from the stitch report")
            elif found[index][0] != report[index][0]:
                faults.append(f"chain {index} holds {found[index][0]} flops, the stitch report {report[index][0]}")
            elif found[index][1] != report[index][1]:
                faults.append(f"chain {index} is clocked by {found[index][1]}, in the stitch report by "
                              f"{report[index][1]}")

    for chain in chains:
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['clock'] or 'no clock'}, "
              f"{len(chain['flops'])} flops")
    print(f"{len(spares)} spare scan flops, clocked from a constant, on no chain")
    if faults:
        for fault in faults[:40]:
            print(f"scan_chains: FAIL, {fault}")
        if len(faults) > 40:
            print(f"scan_chains: FAIL, and {len(faults) - 40} more faults")
        return 1

    lengths = {}
    if places is not None:
        try:
            lengths = {chain["index"]: hops(chain, places) for chain in chains}
        except Unreadable as error:
            print(f"scan_chains: FAIL, can't measure the hops: {error}")
            return 2
        for chain in chains:
            wired, straight = (longest(lengths[chain["index"]], key) for key in (0, 1))
            inner = lengths[chain["index"]][1:-1]
            between = (f"; between flops {longest(inner, 0)[0]:.1f} and {longest(inner, 1)[1]:.1f} um"
                       if inner else "")
            print(f"chain {chain['index']}: longest hop {wired[0]:.1f} um through its buffers ({wired[2]} to "
                  f"{wired[3]}), {straight[1]:.1f} um straight ({straight[2]} to {straight[3]}){between}")
    crossed = crossings(design, chains)
    write(args.out, design, args, chains, spares, shift, capture, crossed, lengths)
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan_chains: PASS, {len(chains)} chains, {total} flops, {len(crossed)} capture across clocks, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
