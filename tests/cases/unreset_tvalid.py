#!/usr/bin/env python3
"""Copy of a netlist whose m_axis_tvalid register has lost its reset (RESET_B tied high), which the four-state
check on the netlist must fail.

Usage: unreset_tvalid.py NETLIST OUT
"""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flop = re.compile(r"(sg13g2_\w+\s+\\u_stream_out\.m_axis_tvalid\S*\s+\([^;]*?\.RESET_B\()([^)]*)(\))", re.S)
    found = flop.findall(text)
    if len(found) != 1:
        print(f"unreset_tvalid: {len(found)} m_axis_tvalid registers with a reset pin in {source}, expected 1")
        return 1
    text = flop.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
