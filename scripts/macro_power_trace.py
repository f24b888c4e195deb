#!/usr/bin/env python3
"""Tile bank macro power by pin group and clock state, from the kit's Liberty and a run's pin activity.

Usage: macro_power_trace.py --run NAME PINS_SAIF INSTANCE_POWERS [--run ...] LIBERTY...

Each run names the pin activity of a workload (scripts/saif_pins.py) and the instance power list of the same layout
(scripts/instance_power.tcl). The first run is the base of the points column. Exits 1 when the Liberty energies and
the activity miss the timer's figure of a bank by more than --tolerance, and 2 when a file, a table, a pin or a
state can't be read.
"""
import argparse
import re
import sys

from saif_pins import parse as parse_saif

BANKS = ("u_fore0.u_macro", "u_fore1.u_macro", "u_aft0.u_macro", "u_aft1.u_macro")
ACCESS = ("A_MEN", "A_WEN", "A_REN")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Unreadable(Exception):
    pass


# Liberty groups

def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = TOKEN.findall(text)
    root, position = group_body(tokens, 0, path)
    if position != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    return root


def group_body(tokens, position, path):
    """Statements up to the closing brace: [(name, args, value or None, children or None)]."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append((name, [], value, None))
            continue
        if position >= len(tokens) or tokens[position] != "(":
            raise Unreadable(f"{path}: statement {name} does not parse")
        if ")" not in tokens[position:]:
            raise Unreadable(f"{path}: statement {name} is not closed")
        end = tokens.index(")", position)
        args = [part.strip('"') for part in "".join(tokens[position + 1:end]).split(",") if part]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            children, position = group_body(tokens, position + 1, path)
            if position >= len(tokens):
                raise Unreadable(f"{path}: group {name} is not closed")
            statements.append((name, args, None, children))
            position += 1
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append((name, args, None, None))
    return statements, position


def attribute(statements, name):
    for key, args, value, children in statements:
        if key == name and children is None:
            return value if value is not None else args
    return None


def subgroups(statements, name):
    return [(args, children) for key, args, value, children in statements if key == name and children is not None]


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match[2]), int(match[3])
        return [f"{match[1]}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return [name]


def scalar(path, cell, pin, power, kind):
    tables = subgroups(power, kind)
    if len(tables) != 1:
        raise Unreadable(f"{path}: {cell}/{pin} has {len(tables)} {kind} tables in one internal_power group")
    args, table = tables[0]
    values = attribute(table, "values")
    if args != ["scalar"] or not values or len(values) != 1:
        raise Unreadable(f"{path}: {cell}/{pin} {kind} is not a scalar table; its energy would need the pin's slew")
    try:
        return float(values[0])
    except ValueError:
        raise Unreadable(f"{path}: {cell}/{pin} {kind} value {values[0]} does not parse")


def unit_value(path, text, suffix):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([fpnum]?)" + suffix + r"\s*", text or "")
    if not match:
        raise Unreadable(f"{path}: unit {text!r} does not parse")
    return float(match[1]) * UNITS[match[2]]


def read_liberty(path):
    """{cell: {"pins": {bit: [(when or None, rise J, fall J)]}, "directions": {bit: dir}, "leakage": W}}."""
    library = subgroups(liberty_groups(path), "library")
    if len(library) != 1:
        raise Unreadable(f"{path}: no library group")
    body = library[0][1]
    load = attribute(body, "capacitive_load_unit")
    voltage = attribute(body, "voltage_unit")
    leakage_unit = attribute(body, "leakage_power_unit")
    if not load or len(load) != 2 or not voltage or not leakage_unit:
        raise Unreadable(f"{path}: units missing")
    energy = float(load[0]) * UNITS[load[1][:-1].lower()] * unit_value(path, voltage, "V") ** 2
    cells = {}
    for args, cell in subgroups(body, "cell"):
        name = args[0]
        if subgroups(cell, "leakage_power"):
            raise Unreadable(f"{path}: {name} has leakage by state, which this script does not weigh")
        leakage = attribute(cell, "cell_leakage_power")
        if leakage is None:
            raise Unreadable(f"{path}: {name} has no cell_leakage_power")
        pins, directions = {}, {}

        def take(pin_name, group, direction):
            direction = attribute(group, "direction") or direction
            for bit in bits(pin_name):
                directions.setdefault(bit, direction)
                pins.setdefault(bit, [])
            for _, power in subgroups(group, "internal_power"):
                if attribute(power, "related_pg_pin") is not None:
                    raise Unreadable(f"{path}: {name}/{pin_name} has internal power on a supply pin")
                when = attribute(power, "when")
                rise = scalar(path, name, pin_name, power, "rise_power") * energy
                fall = scalar(path, name, pin_name, power, "fall_power") * energy
                for bit in bits(pin_name):
                    pins[bit].append((when, rise, fall))

        for args_pin, group in subgroups(cell, "pin"):
            take(args_pin[0], group, None)
        for args_bus, group in subgroups(cell, "bus"):
            direction = attribute(group, "direction")
            bus_type = attribute(group, "bus_type")
            widths = {type_args[0]: type_body for type_args, type_body in subgroups(body, "type")}
            if bus_type not in widths:
                raise Unreadable(f"{path}: {name}/{args_bus[0]} has no bus type")
            low, high = int(attribute(widths[bus_type], "bit_to")), int(attribute(widths[bus_type], "bit_from"))
            if subgroups(group, "internal_power"):
                take(f"{args_bus[0]}[{high}:{low}]", [s for s in group if s[0] != "pin"], direction)
            for bit in bits(f"{args_bus[0]}[{high}:{low}]"):
                directions.setdefault(bit, direction)
                pins.setdefault(bit, [])
            for inner_args, inner in subgroups(group, "pin"):
                take(inner_args[0], inner, direction)
        for bit, direction in directions.items():
            if direction not in ("input", "output"):
                raise Unreadable(f"{path}: {name}/{bit} has direction {direction}")
        cells[name] = {"pins": pins, "directions": directions,
                       "leakage": float(leakage) * unit_value(path, leakage_unit, "W")}
    return cells


# when conditions

def when_tree(text):
    tokens = re.findall(r"\w+|[!&|*+^()']", text)
    position = 0

    def primary():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"when {text!r} ends early")
        token = tokens[position]
        position += 1
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if position >= len(tokens) or tokens[position] != ")":
                raise Unreadable(f"when {text!r} has an open parenthesis")
            position += 1
        elif re.fullmatch(r"\w+", token):
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        else:
            raise Unreadable(f"when {text!r}: unexpected {token}")
        while position < len(tokens) and tokens[position] == "'":
            node = ("not", node)
            position += 1
        return node

    def product():
        nonlocal position
        node = primary()
        while position < len(tokens) and tokens[position] in ("&", "*", "^"):
            operator = "xor" if tokens[position] == "^" else "and"
            position += 1
            node = (operator, node, primary())
        return node

    def expression():
        nonlocal position
        node = product()
        while position < len(tokens) and tokens[position] in ("|", "+"):
            position += 1
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise Unreadable(f"when {text!r} does not parse")
    return tree


def names(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names(node) for node in tree[1:]))


def timer_duty(tree, duty):
    """The timer's rule: every pin of a condition independent of the others."""
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "const":
        return float(tree[1])
    if kind == "not":
        return 1.0 - timer_duty(tree[1], duty)
    left, right = timer_duty(tree[1], duty), timer_duty(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left * (1.0 - right) + right * (1.0 - left)


def holds(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return bool(tree[1])
    if kind == "not":
        return not holds(tree[1], values)
    left, right = holds(tree[1], values), holds(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def state_duty(tree, duty):
    """The wrapper's states: A_MEN is A_WEN or A_REN, which are never high together; other pins independent."""
    pins = sorted(names(tree))
    total = 0.0
    for code in range(1 << len(pins)):
        values = {pin: bool(code >> index & 1) for index, pin in enumerate(pins)}
        weight = 1.0
        for pin in pins:
            if pin not in ACCESS:
                weight *= duty[pin] if values[pin] else 1.0 - duty[pin]
        access = [pin for pin in pins if pin in ACCESS]
        if access:
            states = {(False, False, False): 1.0 - duty["A_MEN"], (True, True, False): duty["A_WEN"],
                      (True, False, True): duty["A_REN"]}
            share = sum(probability for state, probability in states.items()
                        if all(values[pin] == state[ACCESS.index(pin)] for pin in access))
            weight *= share
        if holds(tree, values):
            total += weight
    return total


# activity and powers

def read_activity(saif):
    if not re.search(r"\(TIMESCALE\s+1\s+ps\)", open(saif).read(4096)):
        raise Unreadable(f"{saif}: timescale is not 1 ps")
    _, duration, nets = parse_saif(saif)
    if duration <= 0:
        raise Unreadable(f"{saif}: no duration")
    return saif, duration, nets


def activity(run, bank):
    """{pin: (duty, toggles per second)} of one macro instance."""
    saif, duration, nets = run
    scope = [path for path in nets if path.endswith("/" + bank)]
    if len(scope) != 1:
        raise Unreadable(f"{saif}: no pin records for {bank}")
    pins = {}
    for pin, record in nets[scope[0]].items():
        fields = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", record))
        if set(fields) != {"T0", "T1", "TX", "TC"}:
            raise Unreadable(f"{saif}: record of {bank}/{pin} does not parse")
        pins[pin] = (int(fields["T1"]) / duration, int(fields["TC"]) / (duration * 1e-12))
    return pins


def instance_powers(path):
    powers = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 7:
            raise Unreadable(f"{path}: line {number} does not parse")
        powers[fields[0]] = (fields[1], [float(value) for value in fields[3:]])
    return powers


def group_name(pin, when):
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in ("A_CLK", "A_BIST_CLK") and when:
        return f"{base} when {' '.join(when.split())}"
    if base in ACCESS:
        return "A_MEN, A_WEN, A_REN"
    if base.startswith("A_BIST_"):
        return "A_BIST_*"
    return base


def bank_rows(cell, pins, liberty):
    """{row: (timer W, state W)} of one bank."""
    # The timer charges every edge of a pin the mean of its rise and fall energies, so the clock, whose energy sits
    # on the rise alone, costs the rise energy once a cycle.
    rows = {}
    duty = {pin: value[0] for pin, value in pins.items()}
    for pin in sorted(set(pins) - set(cell["pins"])):
        raise Unreadable(f"{pin} of the activity is no pin of the macro in {liberty}")
    for pin, powers in cell["pins"].items():
        if pin not in pins:
            raise Unreadable(f"no activity for pin {pin} of the macro in {liberty}")
        density = pins[pin][1]
        if not powers and cell["directions"][pin] == "input":
            raise Unreadable(f"input {pin} has no internal_power group in {liberty}")
        for when, rise, fall in powers:
            energy = (rise + fall) / 2
            if when:
                tree = when_tree(when)
                unknown = names(tree) - set(duty)
                if unknown:
                    raise Unreadable(f"when {when!r} of {pin} names pins without activity: {', '.join(unknown)}")
                timer, state = timer_duty(tree, duty), state_duty(tree, duty)
            else:
                timer = state = 1.0
            row = rows.setdefault(group_name(pin, when), [0.0, 0.0])
            row[0] += energy * timer * density
            row[1] += energy * state * density
    rows["leakage"] = [cell["leakage"], cell["leakage"]]
    return rows


def check_states(name, bank, pins):
    high = {pin: pins[pin][0] for pin in ACCESS}
    if abs(high["A_MEN"] - high["A_WEN"] - high["A_REN"]) > 1e-3:
        raise Unreadable(f"{name}, {bank}: A_MEN is high {high['A_MEN']:.4f} of the time against A_WEN "
                         f"{high['A_WEN']:.4f} plus A_REN {high['A_REN']:.4f}, so the states can't be taken "
                         f"from the wrapper")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "PINS_SAIF", "POWERS"))
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            for name, cell in read_liberty(path).items():
                cells[name] = (path, cell)
        runs = []
        for name, saif, powers_path in args.run:
            powers = instance_powers(powers_path)
            records = read_activity(saif)
            banks = {}
            for bank in BANKS:
                if bank not in powers:
                    raise Unreadable(f"{powers_path}: no line for {bank}")
                macro, measured = powers[bank]
                if macro not in cells:
                    raise Unreadable(f"no Liberty given for {macro}")
                pins = activity(records, bank)
                check_states(name, bank, pins)
                rows = bank_rows(cells[macro][1], pins, cells[macro][0])
                rows["outputs' load (timer's switching)"] = [measured[1], measured[1]]
                banks[bank] = (macro, rows, measured)
            runs.append((name, banks))
    except (Unreadable, OSError, ValueError, TypeError, KeyError) as error:
        print(f"macro_power_trace: {error}", file=sys.stderr)
        return 2

    # Liberty energies
    for name, (path, cell) in sorted(cells.items()):
        print(f"{name} ({path.rsplit('/', 1)[-1]}), energy per edge in pJ, leakage {cell['leakage'] * 1e6:.4f} uW")
        shown = {}
        for pin, powers in cell["pins"].items():
            for when, rise, fall in powers:
                key = (re.sub(r"\[\d+\]$", "", pin), " ".join((when or "").split()))
                shown.setdefault(key, set()).add((rise, fall))
        for (pin, when), energies in sorted(shown.items()):
            rises, falls = sorted({rise for rise, _ in energies}), sorted({fall for _, fall in energies})
            label = f"{pin} when {when}" if when else pin
            rise = " to ".join(f"{value * 1e12:.4f}" for value in (rises[0], rises[-1])[:1 + (len(rises) > 1)])
            fall = " to ".join(f"{value * 1e12:.4f}" for value in (falls[0], falls[-1])[:1 + (len(falls) > 1)])
            print(f"  {label:58s} rise {rise:>8s}  fall {fall:>8s}")
        print()

    # rows per bank, mean of the four
    order = []
    for _, banks in runs:
        for _, rows, _ in banks.values():
            for row in rows:
                if row not in order:
                    order.append(row)
    order.sort(key=lambda row: not row.startswith("A_CLK"))
    means = []
    for name, banks in runs:
        mean = {}
        for row in order:
            mean[row] = [sum(rows.get(row, [0.0, 0.0])[index] for _, rows, _ in banks.values()) / len(banks)
                         for index in (0, 1)]
        measured = sum(values[3] for _, _, values in banks.values()) / len(banks)
        means.append((name, mean, measured))

    base = means[0][2]
    header = "".join(f" {name + ' timer':>12s} {name + ' states':>12s}" for name, _, _ in means)
    print(f"{'mW per tile bank, mean of four':58s}{header} {'points':>7s}")
    for row in order:
        if all(abs(mean[row][0]) < 5e-10 and abs(mean[row][1]) < 5e-10 for _, mean, _ in means):
            continue
        cells_text = "".join(f" {mean[row][0] * 1e3:12.4f} {mean[row][1] * 1e3:12.4f}" for _, mean, _ in means)
        points = 100 * (means[-1][1][row][0] - means[0][1][row][0]) / base
        print(f"{row:58s}{cells_text} {points:7.2f}")
    sums = "".join(f" {sum(v[0] for v in mean.values()) * 1e3:12.4f} {sum(v[1] for v in mean.values()) * 1e3:12.4f}"
                   for _, mean, _ in means)
    points = 100 * (sum(v[0] for v in means[-1][1].values()) - sum(v[0] for v in means[0][1].values())) / base
    print(f"{'sum':58s}{sums} {points:7.2f}")
    measured = "".join(f" {m * 1e3:12.4f} {'':12s}" for _, _, m in means)
    print(f"{'instance power list':58s}{measured} {100 * (means[-1][2] - base) / base:7.2f}")
    print()

    # each bank against the timer
    worst = 0.0
    print(f"{'run':8s} {'bank':18s} {'macro':34s} {'timer rule':>11s} {'listed':>9s} {'off %':>7s} {'states':>9s}")
    for name, banks in runs:
        for bank, (macro, rows, values) in banks.items():
            timer = sum(row[0] for row in rows.values())
            state = sum(row[1] for row in rows.values())
            off = 100 * (timer - values[3]) / values[3]
            worst = max(worst, abs(off))
            print(f"{name:8s} {bank:18s} {macro:34s} {timer * 1e3:11.4f} {values[3] * 1e3:9.4f} {off:7.3f} "
                  f"{state * 1e3:9.4f}")
    if worst > args.tolerance:
        print(f"macro_power_trace: the Liberty energies miss the listed power by up to {worst:.3f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
