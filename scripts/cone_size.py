#!/usr/bin/env python3
"""Fan-in cone sizes of register inputs in a synthesized netlist.

Each group names instances by a regular expression and one input pin. Its cone holds every logic cell that
reaches those pins without passing a flop, latch, clock gate, memory or port. A group that matches no
instance, or a netlist line that is not read, is an error.
"""
import argparse
import re
import sys

from netlist import Netlist

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def cone(netlist, endpoints):
    cells = set()
    stack = [netlist.pins[name][pin] for name, pin in endpoints if pin in netlist.pins[name]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        if SEQUENTIAL.match(netlist.cells[name]) or name in cells:
            continue
        cells.add(name)
        for pin, input_net in netlist.pins[name].items():
            if not netlist.is_output(netlist.cells[name], pin):
                stack.append(input_net)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--group", nargs=3, action="append", metavar=("NAME", "INSTANCES", "PIN"), required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    problems = []
    if netlist.lines_ignored:
        problems.append(f"{len(netlist.lines_ignored)} netlist statements not read, first: {netlist.lines_ignored[0]}")
    print(f"{'group':<24} {'endpoints':>9} {'cells':>6}")
    every = set()
    for name, pattern, pin in args.group:
        expression = re.compile(pattern)
        endpoints = [(instance, pin) for instance in sorted(netlist.cells) if expression.fullmatch(instance)]
        if not endpoints:
            problems.append(f"group {name} matches no instance")
            continue
        missing = [instance for instance, _ in endpoints if pin not in netlist.pins[instance]]
        if missing:
            problems.append(f"group {name}: {len(missing)} instances without pin {pin}, first {missing[0]}")
        cells = cone(netlist, endpoints)
        every |= cells
        print(f"{name:<24} {len(endpoints):>9} {len(cells):>6}")
    print(f"{'all groups':<24} {'':>9} {len(every):>6}")

    for problem in problems:
        print(f"problem: {problem}")
    print("CONE SIZE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
