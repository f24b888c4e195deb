#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken: the first scan flop, in the netlist's order, whose SCD is driven
directly by another scan flop's Q takes its scan data from an open net instead.

Usage: scan_break.py NETLIST OUT
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OPEN = "scan_break_open"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flops = [(match[2].strip(), dict(PIN.findall(match[3])), match.start(3), match.end(3))
             for match in INSTANCE.finditer(text)]
    driven_by = {pins["Q"]: name for name, pins, _, _ in flops if pins.get("Q")}
    cut = next((flop for flop in flops if flop[1].get("SCD") in driven_by), None)
    if not cut:
        print(f"scan_break: no scan flop takes its scan data straight from another in {source}")
        return 1
    name, pins, start, end = cut
    body = re.sub(r"\.SCD\s*\(\s*[^()]*?\s*\)", f".SCD({OPEN})", text[start:end], count=1)
    text = text[:start] + body + text[end:]
    text = re.sub(r"(\bmodule\b.*?\)\s*;)", lambda match: f"{match[1]}\n wire {OPEN};", text, count=1, flags=re.S)
    open(target, "w").write(text)
    shown = [instance.lstrip("\\") for instance in (name, driven_by[pins["SCD"]])]
    print(f"scan_break: cut the scan data of {shown[0]}, which took it from {shown[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
