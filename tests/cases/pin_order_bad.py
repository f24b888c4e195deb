#!/usr/bin/env python3
"""Copy of a DEF with the places of the stream pins s_axis_tlast and s_axis_tvalid exchanged, which the pin order
check must fail.

Usage: pin_order_bad.py DEF OUT
"""
import re
import sys

FIRST, SECOND = "s_axis_tlast", "s_axis_tvalid"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = text[start:end]

    places = {}
    for name in (FIRST, SECOND):
        found = re.findall(rf"^\s*- {re.escape(name)} [^;]*?\+ FIXED \( (-?\d+ -?\d+) \)", pins, re.M | re.S)
        if len(found) != 1:
            print(f"pin_order_bad: {len(found)} placed pins {name} in {source}, expected 1")
            return 1
        places[name] = found[0]
    if places[FIRST] == places[SECOND]:
        print(f"pin_order_bad: {FIRST} and {SECOND} share a place in {source}")
        return 1

    def swap(match):
        other = SECOND if match.group(1) == FIRST else FIRST
        return match.group(0).replace(f"( {places[match.group(1)]} )", f"( {places[other]} )")

    pins = re.sub(rf"^\s*- ({re.escape(FIRST)}|{re.escape(SECOND)}) [^;]*;", swap, pins, flags=re.M | re.S)
    open(target, "w").write(text[:start] + pins + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
