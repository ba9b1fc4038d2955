#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from netlist import Netlist

SCAN_FLOP = "SDF"
LOCKUP_LATCH = ("DLL", "DHL")
BUFFER = ("BUF", "HB")
INVERTER = ("INV",)

# Spare flops join no chain. Their D, SI and SE are tied low, so that a register made from one by a metal-only
# change can be stitched into a chain in the same change.
SPARE_FLOP = "spare_*"


def scan_sinks(netlist, net):
    # scan pins reached from one net through buffers and inverters, each with its inversion
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            if port.startswith("scan_out["):
                sinks.append(("port", port, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if cell.startswith(SCAN_FLOP) and pin == "SI":
                sinks.append(("flop", name, inverted))
            elif cell.startswith(LOCKUP_LATCH) and pin == "D":
                sinks.append(("latch", name, inverted))
            elif cell.startswith(BUFFER) and pin == "A":
                pending.append((netlist.pins[name]["Y"], inverted))
            elif cell.startswith(INVERTER) and pin == "A":
                pending.append((netlist.pins[name]["Y"], inverted ^ 1))
    return sinks


def trace(netlist, index):
    # walk one chain from scan_in[index], returns flops, latches, inversion and problems
    net = netlist.resolve(f"scan_in[{index}]")
    flops = []
    latches = []
    inverted = 0
    visited = set()
    while True:
        sinks = scan_sinks(netlist, net)
        if len(sinks) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            found = ", ".join(sink[1] for sink in sinks[:4]) or "nothing"
            return flops, latches, inverted, f"chain {index} forks or breaks after {where} (reaches {found})"
        kind, name, sink_inverted = sinks[0]
        inverted ^= sink_inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, latches, inverted, f"chain {index} ends at {name}"
            return flops, latches, inverted, None
        if name in visited:
            return flops, latches, inverted, f"chain {index} loops at {name}"
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            inverted ^= 1
            net = netlist.pins[name]["QN"]
        else:
            latches.append(name)
            net = netlist.pins[name]["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--header", help="chain lengths and inversions for the testbench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    problems = [f"statement not read: {line}" for line in netlist.lines_ignored[:5]]
    scan_flops = [name for name, cell in netlist.cells.items() if cell.startswith(SCAN_FLOP)]
    spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE_FLOP)}
    scan_flops = [name for name in scan_flops if name not in spare_flops]

    # trace every chain
    lengths = []
    inversions = []
    chained = set()
    print("chain  flops  latches  inverted  first flop")
    for index in range(arguments.chains):
        flops, latches, inverted, problem = trace(netlist, index)
        if problem:
            problems.append(problem)
        lengths.append(len(flops))
        inversions.append(inverted)
        chained.update(flops)
        first = flops[0] if flops else "-"
        print(f"{index:5d}  {len(flops):5d}  {len(latches):7d}  {inverted:8d}  {first}")

    # coverage and balance
    on_chain = sum(1 for name in scan_flops if name in chained)
    if on_chain != len(scan_flops):
        problems.append(f"{on_chain} of {len(scan_flops)} scan flops are on a chain")
    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    print(f"scan flops {len(scan_flops)}, chained {on_chain}, chains {shortest} to {longest} flops, "
          f"spread {100 * spread:.1f}% of the shortest (limit {100 * arguments.balance:.0f}%)")
    print(f"spare flops left out {len(spare_flops)} ({SPARE_FLOP})")
    if spread > arguments.balance:
        problems.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.1f}%")

    if arguments.header:
        with open(arguments.header, "w") as handle:
            handle.write(f"localparam int CHAINS = {arguments.chains};\n")
            handle.write(f"localparam int LONGEST = {longest};\n")
            handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"SCAN CHAINS {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
