#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist

# buffers and ties are left aside, as in the planned size
ASIDE = re.compile(r"^(BUF|HB\d|TIE)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--planned", type=int, default=41800)
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent of the planned size")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    aside = sum(1 for cell in netlist.cells.values() if ASIDE.match(cell))
    total = len(netlist.cells) - aside
    print(f"{total} cells, {aside} buffers and ties aside")
    difference = 100.0 * (total - arguments.planned) / arguments.planned
    print(f"FIGURE synthesis_cells {total}")
    print(f"planned {arguments.planned}, difference {total - arguments.planned:+d} cells ({difference:+.1f}%)")

    problems = []
    if netlist.lines_ignored:
        problems.append(f"{len(netlist.lines_ignored)} statements not read, first: {netlist.lines_ignored[0]}")
    if total == 0:
        problems.append("no cells")
    if abs(difference) > arguments.tolerance:
        problems.append(f"count is {difference:+.1f}% off the planned {arguments.planned}, "
                        f"beyond {arguments.tolerance:.0f}%")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"CELL COUNT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
