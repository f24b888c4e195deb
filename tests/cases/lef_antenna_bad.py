#!/usr/bin/env python3
"""Copy of the block's abstract with the antenna gate and diffusion areas of pin scan_in[1] taken out, which the
antenna check must fail.

Usage: lef_antenna_bad.py LEF OUT
"""
import re
import sys

PIN = "scan_in[1]"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    pin = re.compile(rf"^(\s*PIN {re.escape(PIN)}\n)(.*?)(^\s*END {re.escape(PIN)}\n)", re.M | re.S)
    found = pin.findall(text)
    if len(found) != 1:
        print(f"lef_antenna_bad: {len(found)} pins {PIN} in {source}, expected 1")
        return 1
    body = found[0][1]
    kept = re.sub(r"^\s*ANTENNA(GATE|DIFF)AREA [^\n]*\n", "", body, flags=re.M)
    if body.count("\n") - kept.count("\n") != 2:
        print(f"lef_antenna_bad: pin {PIN} in {source} does not have exactly one gate and one diffusion area")
        return 1
    open(target, "w").write(pin.sub(lambda match: match.group(1) + kept + match.group(3), text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
