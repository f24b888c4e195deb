#!/usr/bin/env python3
"""Copy of a netlist with the loads of scan_in[0] and scan_in[1] exchanged, which the scan shift check must fail.

Usage: scan_swap.py NETLIST OUT
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    first = re.compile(r"\(\s*scan_in\[0\]\s*\)")
    second = re.compile(r"\(\s*scan_in\[1\]\s*\)")
    counts = (len(first.findall(text)), len(second.findall(text)))
    if 0 in counts:
        print(f"scan_swap: scan_in[0] has {counts[0]} loads and scan_in[1] {counts[1]} in {source}")
        return 1
    text = first.sub("(SCAN_SWAP_FIRST)", text)
    text = second.sub("(scan_in[0])", text)
    text = text.replace("(SCAN_SWAP_FIRST)", "(scan_in[1])")
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
