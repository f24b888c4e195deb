#!/usr/bin/env python3
"""Share of flip-flops whose clock comes from an integrated clock gate.

Usage: gating_share.py NETLIST LIBERTY [--min PCT]

Each flop's clock pin is traced back through buffers and inverters; the flop counts as gated when the trace ends on
a clock gate's output. Exits 1 below the bound, and 2 when the netlist cannot be read.
"""
import argparse
import sys

from netlist import assigns, instances, liberty_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--min", type=float, default=92.0)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    if not cells:
        print("gating_share: no cells in the Liberty files", file=sys.stderr)
        return 2
    insts = instances(args.netlist)
    if not insts:
        print("gating_share: no instances in the netlist", file=sys.stderr)
        return 2
    aliases = assigns(args.netlist)

    driver = {}
    for cell, inst, pins in insts:
        info = cells.get(cell)
        if not info:
            continue
        for pin, net in pins.items():
            if info["pins"].get(pin) == "output" and net:
                driver[net] = (cell, inst, pin)

    def through(cell):
        info = cells[cell]
        ins = [pin for pin, direction in info["pins"].items() if direction == "input"]
        outs = [pin for pin, direction in info["pins"].items() if direction == "output"]
        if len(ins) != 1 or len(outs) != 1 or info["ff"] or info["latch"]:
            return None
        function = info["function"].get(outs[0], "").replace(" ", "")
        return ins[0] if function in (ins[0], f"!{ins[0]}", f"({ins[0]})", f"!({ins[0]})") else None

    def origin(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            net = aliases.get(net, net)
            if net not in driver:
                return None, net
            cell, inst, pin = driver[net]
            if cells[cell]["gate"]:
                return "gate", inst
            single = through(cell)
            if single is None:
                return "logic", inst
            net = dict(instances_by_name[inst])[single]
        return "loop", net

    instances_by_name = {inst: pins for _, inst, pins in insts}
    flops = gated = 0
    unknown = set()
    ungated = []
    for cell, inst, pins in insts:
        info = cells.get(cell)
        if info is None:
            unknown.add(cell)
            continue
        if not info["ff"]:
            continue
        clock_pins = [pin for pin in pins if pin in ("CLK", "CK", "C", "CLK_N")]
        if not clock_pins:
            print(f"gating_share: flop {inst} ({cell}) has no clock pin", file=sys.stderr)
            return 2
        flops += 1
        kind, _ = origin(pins[clock_pins[0]])
        if kind == "gate":
            gated += 1
        else:
            ungated.append(inst)
    if flops == 0:
        print("gating_share: no flip-flops found", file=sys.stderr)
        return 2
    share = 100.0 * gated / flops
    macros = sorted(cell for cell in unknown if not cell.startswith("RM_IHPSG13"))
    if macros:
        print(f"gating_share: note: cells without Liberty, not counted: {', '.join(macros[:10])}")
    print(f"flops {flops}, gated {gated}, ungated {flops - gated}")
    print(f"FIGURE gated_flop_pct {share:.2f}")
    for inst in ungated[:20]:
        print(f"  ungated: {inst}")
    if share < args.min:
        print(f"gating_share: FAIL, {share:.2f}% of flops are gated, below {args.min}%")
        return 1
    print(f"gating_share: PASS, {share:.2f}% of flops are gated (at least {args.min}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
