#!/usr/bin/env python3
"""Hold of the input ports on a layout against a margin, and the table of the stream inputs with the fast view."""
import argparse
import re
import sys
import textwrap

STREAM = re.compile(r"^(s_axis_\w+(\[\d+\])?|m_axis_tready)$")
PORT = re.compile(r"^port (\S+) (-?\d+\.\d+) (\S+) (\S+) (-?\d+\.\d+)$")
UNTIMED = re.compile(r"^untimed (\S+) (constant|no_hold_check|none)$")
OUTPUT_END = re.compile(r"^output_end (\S+) (\S+)$")
REASONS = {"constant": "held constant by case analysis", "no_hold_check": "without a hold check (a false path)"}

# The view and the layout may differ by the rounding of the figures and the view's table values.
TOLERANCE = 0.003


class CheckError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_figures(path):
    layout, ports, untimed = None, {}, {}
    for line in open(path).read().splitlines():
        if line.startswith("layout "):
            layout = line.split(" ", 1)[1]
        elif match := PORT.match(line):
            name, slack, endpoint, cell, launch = match.groups()
            ports[name] = {"slack": float(slack), "endpoint": endpoint, "cell": cell, "launch": float(launch)}
        elif match := UNTIMED.match(line):
            untimed[match.group(1)] = match.group(2)
        elif not OUTPUT_END.match(line):
            raise CheckError(f"{path}: line not understood: {line}")
    if layout is None or not ports:
        raise CheckError(f"{path} names no layout or no timed input")
    return layout, ports, untimed


def hold_uncertainty(path):
    values = re.findall(r"^set_clock_uncertainty\s+-hold\s+(\S+)\s", open(path).read(), re.M)
    if len(values) != 1:
        raise CheckError(f"{path} sets the hold uncertainty {len(values)} times, not once")
    return float(values[0])


def mean_arrival(path):
    notes = re.findall(r"^#\s+clk: (\S+), (\d+\.\d+) ns \(mean (\d+\.\d+) ns\)$", open(path).read(), re.M)
    if len(notes) != 1:
        raise CheckError(f"{path} names the reference and mean arrival of clk {len(notes)} times, not once")
    return notes[0][0], float(notes[0][2])


# Liberty: groups with their arguments, simple and complex attributes
LIBERTY_TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position, end = 0, len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"Liberty text not understood near: {text[position:position + 60]!r}")
        position = match.end()
        string, mark, word = match.groups()
        yield ("string", string) if string is not None else ("mark", mark) if mark else ("word", word)


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    at = 0

    def take(kind=None, value=None):
        nonlocal at
        if at >= len(tokens):
            raise CheckError(f"{path} ends inside a group")
        token = tokens[at]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{path}: expected {value or kind}, found {token[1]!r} (token {at})")
        at += 1
        return token[1]

    def group_body():
        attributes, groups = {}, []
        while tokens[at] != ("mark", "}"):
            name = take()
            if take("mark") == ":":
                value = take()
                take("mark", ";")
                attributes[name] = value
                continue
            arguments = []
            while tokens[at] != ("mark", ")"):
                arguments.append(take())
                if tokens[at] == ("mark", ","):
                    take()
            take("mark", ")")
            if tokens[at] == ("mark", "{"):
                take()
                body = group_body()
                take("mark", "}")
                groups.append({"type": name, "arguments": arguments, **body})
            else:
                take("mark", ";")
                attributes.setdefault(name, []).append(arguments)
        return {"attributes": attributes, "groups": groups}

    name = take("word")
    take("mark", "(")
    arguments = []
    while tokens[at] != ("mark", ")"):
        arguments.append(take())
    take("mark", ")")
    take("mark", "{")
    body = group_body()
    take("mark", "}")
    if at != len(tokens):
        raise CheckError(f"{path}: text after the {name} group")
    return {"type": name, "arguments": arguments, **body}


def numbers(argument):
    return [float(value) for value in argument.replace("\\", "").split(",")]


def view_holds(path, ports):
    """Largest hold value and the value at zero clock and data transition, per pin against clk."""
    library = parse_liberty(path)
    templates = {group["arguments"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path} has {len(cells)} cells, not one")
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["type"] == "bus" else [group]
        for member in members:
            if member["type"] == "pin":
                if member["arguments"][0] in pins:
                    raise CheckError(f"{path} has pin {member['arguments'][0]} twice")
                pins[member["arguments"][0]] = member
    holds = {}
    for port in ports:
        if port not in pins:
            raise CheckError(f"{path} has no pin {port}")
        largest, zero = [], []
        for timing in pins[port]["groups"]:
            attributes = timing["attributes"]
            if timing["type"] != "timing" or attributes.get("related_pin") != "clk" \
                    or not attributes.get("timing_type", "").startswith("hold_"):
                continue
            for table in timing["groups"]:
                if table["type"] not in ("rise_constraint", "fall_constraint"):
                    continue
                template = templates.get(table["arguments"][0])
                if template is None or "values" not in table["attributes"]:
                    raise CheckError(f"{path}: pin {port} has a hold table without template or values")
                variables = [template["attributes"].get(f"variable_{index}") for index in (1, 2)]
                indices = [table["attributes"].get(f"index_{index}", template["attributes"].get(f"index_{index}"))
                           for index in (1, 2)]
                if variables != ["related_pin_transition", "constrained_pin_transition"] or None in indices:
                    raise CheckError(f"{path}: pin {port} has a hold table of other variables "
                                     f"({table['arguments'][0]})")
                clock_transitions = numbers(indices[0][0][0])
                if clock_transitions[0] != 0 or numbers(indices[1][0][0])[0] != 0:
                    raise CheckError(f"{path}: pin {port} has a hold table that does not start at zero transition")
                rows = [numbers(row) for row in table["attributes"]["values"][0]]
                if len(rows) != len(clock_transitions):
                    raise CheckError(f"{path}: pin {port} has a hold table of {len(rows)} rows, its index "
                                     f"{len(clock_transitions)}")
                for row, transition in zip(rows, clock_transitions):
                    largest.append((max(row), transition))
                zero.append(rows[0][0])
        if not largest:
            raise CheckError(f"{path}: pin {port} has no hold constraint against clk")
        value, transition = max(largest)
        holds[port] = (value, max(zero), transition)
    return holds


def signed(value):
    return f"{value:+.4f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figures", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--margin", required=True, type=float)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lib")
    parser.add_argument("--handoff-sdc")
    options = parser.parse_args()
    if bool(options.lib) != bool(options.handoff_sdc):
        parser.error("--lib and --handoff-sdc go together")

    try:
        layout, ports, untimed = read_figures(options.figures)
        uncertainty = hold_uncertainty(options.sdc)
        stream = sorted((name for name in list(ports) + list(untimed) if STREAM.match(name)), key=natural)
        if not stream:
            raise CheckError(f"{options.figures} has no stream input")
        problems = [f"{name} has no timed hold path to a register or macro pin"
                    for name in stream if name not in ports]
        problems += [f"{name} has no hold path to a register or macro pin and no exception in {options.sdc}"
                     for name, reason in untimed.items() if reason == "none"]

        view = None
        if options.lib:
            reference, mean = mean_arrival(options.handoff_sdc)
            holds = view_holds(options.lib, [name for name in stream if name in ports])
            view = {"reference": reference, "mean": mean, "holds": holds}
            # The view counts from the block's clk pin without the hold uncertainty, and the layout's launch is the
            # reference pin's early arrival, so the view's hold at zero transition is launch - slack - uncertainty.
            view["residuals"] = {}
            for name, (largest, zero, transition) in holds.items():
                expected = ports[name]["launch"] - ports[name]["slack"] - uncertainty
                view["residuals"][name] = zero - expected
                if abs(zero - expected) > TOLERANCE:
                    problems.append(f"{name}: the view's hold at zero transition is {zero:.4f} ns, the layout gives "
                                    f"{expected:.4f} ns (launch {ports[name]['launch']:.4f} less slack and "
                                    f"uncertainty), {zero - expected:+.4f} ns unexplained")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"Input hold: ERROR, {error}")
        return 1

    # table
    rows = []
    for name in sorted(stream, key=lambda port: (ports[port]["slack"] if port in ports else -1e9, natural(port))):
        if name not in ports:
            continue
        figures = ports[name]
        row = [f"``{name}``", f"``{figures['endpoint']}``", signed(figures["slack"])]
        if view:
            largest, zero, transition = view["holds"][name]
            row += [f"{largest:.4f}", signed(view["mean"] - largest), f"{zero:.4f}", signed(view["mean"] - zero)]
        rows.append(row)
    header = ["Port", "Endpoint", "Slack (ns)"]
    if view:
        header += ["View hold (ns)", "Margin (ns)", "At zero slew (ns)", "Margin (ns)"]

    spef = options.spef
    sources = f"{layout} with {spef}" + (f" and {options.lib}" if view else "")
    lines = [f".. Generated by scripts/input_hold_table.py from {sources}, not to be edited by hand.", ""]
    lines += ["Hold of the stream inputs", "=========================", ""]
    timed_others = sorted((name for name in ports if name not in stream), key=lambda port: ports[port]["slack"])
    lines += [
        f"Each stream input of ati_engine is given with its worst hold slack at the fast corner to any register or "
        f"macro pin, on the layout {layout} with the parasitics {spef}. It is timed with the functional constraints "
        f"less their driving cells, as the timing views are made, so the ports see no transition. Every timed input "
        f"must keep at least {options.margin:.3f} ns. The rows run from the smallest slack to the largest.",
        "",
    ]
    if view:
        lines += [
            f"The view columns give the hold requirement of the fast timing view ({options.lib}) for the pin against "
            f"``clk``, the largest value of its hold tables, and the margin that leaves against the mean arrival of "
            f"``clk`` that the views' constraints name, {view['mean']:.3f} ns at ``{view['reference']}``. The last two "
            f"columns give the same for the first value of the tables, at zero clock and data transition.",
            "",
        ]
    else:
        lines += ["The timing views of this layout are not built, so the table gives no view figures.", ""]
    lines += rst_table(header, rows) + [""]

    if view:
        launches = sorted({round(ports[name]["launch"], 4) for name in view["holds"]})
        differences = [view["mean"] - view["holds"][name][1] - ports[name]["slack"] for name in view["holds"]]
        spreads = [view["holds"][name][0] - view["holds"][name][1] for name in view["holds"]]
        transitions = sorted({view["holds"][name][2] for name in view["holds"]})
        negative = sum(view["mean"] - view["holds"][name][0] < 0 for name in view["holds"])
        worst_view = max((view["holds"][name][0], name) for name in view["holds"])
        residual, residual_port = max((abs(view["residuals"][name]), name) for name in view["residuals"])
        lines += [
            "Layout and view",
            "---------------",
            "",
            f"The view's margin is not the layout's slack. At zero transition it exceeds the slack by "
            f"{min(differences):.4f} to {max(differences):.4f} ns. The view leaves out the hold uncertainty of "
            f"{uncertainty:.3f} ns, which the chip's own timing must add. The layout's paths are launched at the "
            f"reference pin's early arrival of {', '.join(f'{value:.4f}' for value in launches)} ns, which lies "
            f"{view['mean'] - max(launches):.4f} ns before the mean arrival because of the early derate. With these "
            f"two terms the view's hold at zero transition follows from the layout to within {residual * 1000:.1f} ps "
            f"(``{residual_port}``), and the check allows {TOLERANCE * 1000:.0f} ps.",
            "",
            f"The largest value of each table stands at a clock transition of "
            f"{', '.join(f'{value:.3f}' for value in transitions)} ns, the slowest of the table, and lies "
            f"{min(spreads):.4f} to {max(spreads):.4f} ns above the value at zero transition. Its margin is "
            f"therefore negative on {negative} of {len(view['holds'])} rows ({signed(view['mean'] - worst_view[0])} ns "
            f"on ``{worst_view[1]}``, where the layout keeps {signed(ports[worst_view[1]]['slack'])} ns). That figure "
            f"holds for a ``clk`` transition of that size at the block's pin, which the views' setting does not have, "
            f"and a chip-level run reads the tables at its own transitions.",
            "",
        ]

    lines += ["Other inputs", "------------", ""]
    if timed_others:
        worst = timed_others[0]
        lines += [f"The {len(timed_others)} other timed inputs keep at least {signed(ports[worst]['slack'])} ns "
                  f"(``{worst}`` at ``{ports[worst]['endpoint']}``).", ""]
    for reason in ("no_hold_check", "constant"):
        names = sorted((name for name, why in untimed.items() if why == reason), key=natural)
        if names:
            lines += [f"{' and '.join(f'``{name}``' for name in names)} {'is' if len(names) == 1 else 'are'} "
                      f"{REASONS[reason]}, so no hold path is timed from {'it' if len(names) == 1 else 'them'}.", ""]
    # paragraphs wrapped, the generated line and the tables as they are
    text = [line if line.startswith(("..", "=", "`")) or "  " in line else
            textwrap.fill(line, 118, break_long_words=False, break_on_hyphens=False) for line in lines]
    with open(options.table, "w") as table:
        table.write("\n".join(text))

    # verdict
    short = sorted((name for name in ports if ports[name]["slack"] < options.margin),
                   key=lambda port: ports[port]["slack"])
    for name in short:
        problems.append(f"{name} {signed(ports[name]['slack'])} ns at {ports[name]['endpoint']}, "
                        f"under {options.margin:.3f} ns")
    worst = min(ports, key=lambda port: ports[port]["slack"])
    if problems:
        print(f"Input hold: FAIL, {len(short)} of {len(ports)} timed inputs under {options.margin:.3f} ns, "
              f"{len(problems) - len(short)} other problems")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"Input hold: PASS, {len(ports)} timed inputs at or above {options.margin:.3f} ns, worst {worst} "
          f"{signed(ports[worst]['slack'])} ns at {ports[worst]['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
