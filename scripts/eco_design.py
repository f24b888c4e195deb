#!/usr/bin/env python3
"""Writes the design description of the ECO's patched copy: every RTL, model and bench file that the copy holds is
taken from there, and the rest stays as it is."""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_DIR")
    path, copy = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        candidate = os.path.join(copy, name)
        return candidate if os.path.exists(candidate) else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    if any(not os.path.exists(name) for name in design["files"] + design["bench"]["files"]):
        sys.exit("eco_design.py: a listed file is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
