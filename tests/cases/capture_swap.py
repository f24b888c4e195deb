#!/usr/bin/env python3
"""Copy of a netlist with the D inputs of two neighbouring flops of one scan chain exchanged, which the capture proof
must fail. It takes the first pair, in the netlist's order, where the first flop's Q drives the second's SCD directly
and their D nets differ; with a name given, only flops whose names hold it count, and any two of them serve.

Usage: capture_swap.py NETLIST OUT [NAME]
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match[3]))
        flops.append((match[2].strip(), pins, match.start(3), match.end(3)))
    driven_by = {pins.get("Q"): name for name, pins, _, _ in flops if pins.get("Q")}
    by_name = {name: (pins, start, end) for name, pins, start, end in flops}
    named = [name for name, _, _, _ in flops if len(sys.argv) > 3 and sys.argv[3] in name]
    for name, pins, _, _ in flops:
        if len(sys.argv) > 3:
            previous = named[0] if named and name in named[1:] else None
        else:
            previous = driven_by.get(pins.get("SCD"))
        if not previous:
            continue
        first, second = by_name[previous][0].get("D"), pins.get("D")
        if first and second and first != second:
            break
    else:
        print(f"capture_swap: no two linked scan flops with different D nets in {source}")
        return 1

    # the later instance first, so that the earlier one's offsets still hold
    edits = sorted([(previous, second), (name, first)], key=lambda edit: by_name[edit[0]][1], reverse=True)
    for instance, net in edits:
        _, start, end = by_name[instance]
        # an escaped name ends at white space
        wired = f"{net} " if net.startswith("\\") else net
        body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", lambda _: f".D({wired})", text[start:end], count=1)
        text = text[:start] + body + text[end:]
    open(target, "w").write(text)
    shown = [instance.lstrip("\\") for instance in (previous, name)]
    print(f"capture_swap: D of {shown[0]} ({first}) and of {shown[1]} ({second}) exchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
