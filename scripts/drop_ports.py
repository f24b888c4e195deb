#!/usr/bin/env python3
"""Copy of a flat netlist with the named ports made internal wires.

Usage: drop_ports.py NETLIST OUT PORT...
"""
import re
import sys


def main():
    source, target, *names = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"drop_ports: no module header in {source}")
        return 1
    listed = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in listed]
    if missing:
        print(f"drop_ports: {source} has no port {missing[0]}")
        return 1
    kept = ",\n    ".join(port for port in listed if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(name), re.M)
        text, count = declaration.subn(lambda match: f"{match[1]}wire{match[2] or ''} {name};", text, count=1)
        if count != 1:
            print(f"drop_ports: no declaration of port {name} in {source}")
            return 1
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
