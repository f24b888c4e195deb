#!/usr/bin/env python3
"""Copy of the block's abstract with the antenna gate and diffusion areas of one input pin taken out, which the
antenna check must fail. The pin is the first input with exactly one gate area, on its highest partial metal layer,
and one diffusion area, on its port's layer, which is where the check fills them in again; its name is printed.

Usage: lef_antenna_bad.py LEF OUT
"""
import re
import sys

PIN = re.compile(r"^(\s*PIN (\S+)\n)(.*?)(^\s*END \2\n)", re.M | re.S)
AREA = re.compile(r"^\s*ANTENNA(GATE|DIFF)AREA \S+ LAYER (\S+) ;\n", re.M)
METAL = re.compile(r"^\s*ANTENNAPARTIALMETALAREA \S+ LAYER (\S+) ;", re.M)
PORT_LAYER = re.compile(r"^\s*PORT\n\s*LAYER (\S+) ;", re.M)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    for match in PIN.finditer(text):
        body = match.group(3)
        if "DIRECTION INPUT" not in body:
            continue
        areas = dict((area.group(1), area.group(2)) for area in AREA.finditer(body))
        metals = METAL.findall(body)
        port = PORT_LAYER.search(body)
        if len(AREA.findall(body)) != 2 or set(areas) != {"DIFF", "GATE"} or not metals or not port:
            continue
        if areas["GATE"] != metals[-1] or areas["DIFF"] != port.group(1):
            continue
        kept = AREA.sub("", body)
        open(target, "w").write(text[:match.start(3)] + kept + text[match.end(3):])
        print(match.group(2))
        return 0
    print(f"lef_antenna_bad: no input pin in {source} has its areas where the check fills them in", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
