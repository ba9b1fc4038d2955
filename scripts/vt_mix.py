#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of all cells")
    parser.add_argument("--macros", default="fakeram,fakeregfile")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    macros = tuple(arguments.macros.split(","))
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macro_count = 0
    unknown = {}

    # tap, fill and decap cells are left out, which can only raise the SLVT share
    for cell in netlist.cells.values():
        if cell.startswith(macros):
            macro_count += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not flavour:
            unknown[cell] = unknown.get(cell, 0) + 1
        elif cell.startswith(PHYSICAL):
            physical += 1
        else:
            counts[FLAVOURS[flavour.group(1)]] += 1

    total = sum(counts.values())
    print(f"{total} cells, {physical} tap, fill and decap cells left out, {macro_count} macros")
    for name, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{name:5s} {count:7d} {share:6.2f}%")

    problems = []
    if netlist.lines_ignored:
        problems.append(f"{len(netlist.lines_ignored)} statements not read, first: {netlist.lines_ignored[0]}")
    if unknown:
        problems.append("cells of no known flavour: " + ", ".join(f"{cell} ({count})" for cell, count in unknown.items()))
    if total == 0:
        problems.append("no standard cells")
    slvt = 100.0 * counts["SLVT"] / total if total else 100.0
    print(f"FIGURE vt_slvt_percent {slvt:.2f}")
    if slvt > arguments.slvt_limit:
        problems.append(f"SLVT is {slvt:.2f}% of cells, limit {arguments.slvt_limit:.0f}%")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"VT MIX {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
