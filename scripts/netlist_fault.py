#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist
from scan_chains import trace

BUFFER_OR_INVERTER = ("BUF", "HB", "INV")


def instance_token(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def net_token(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def reconnect(text, instance, pin, net):
    # one pin of one instance moved to another net
    match = re.search(r"\s" + re.escape(instance_token(instance)) + r"\s*\(", text)
    if not match:
        raise ValueError(f"instance {instance} not found")
    end = text.index(";", match.end())
    statement = text[match.end():end]
    changed, count = re.subn(r"\.%s\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)" % re.escape(pin),
                             lambda _: f".{pin}({net_token(net)})", statement)
    if count != 1:
        raise ValueError(f"instance {instance} has {count} pins {pin}")
    return text[:match.end()] + changed + text[end:]


def add_tie_high(text, net):
    position = text.rindex("endmodule")
    return text[:position] + f" wire {net};\n TIEHIx1_ASAP7_75t_R {net}_tie (.H({net}));\n" + text[position:]


def output_flop(netlist, port):
    # the flop behind an output, followed back through buffers and inverters
    net = netlist.resolve(port)
    for _ in range(64):
        if net not in netlist.drivers:
            raise ValueError(f"{port} has no driver")
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if cell.startswith(("SDF", "DFF")):
            return name
        if not cell.startswith(BUFFER_OR_INVERTER):
            raise ValueError(f"{port} is driven by {cell} {name}, not by a flop")
        net = netlist.pins[name]["A"]
    raise ValueError(f"{port}: no flop within 64 buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--scan-chain", type=int, help="move the SI of this chain's flop to the next chain")
    group.add_argument("--hold-output", help="the flop behind this output takes its own output as D")
    group.add_argument("--mux-feedback", help="the second gate of this clock mux never waits for the first to stop")
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.scan_chain is not None:
        chain = arguments.scan_chain
        flops, _, _, problem = trace(netlist, chain)
        neighbour, _, _, neighbour_problem = trace(netlist, (chain + 1) % 16)
        if problem or neighbour_problem:
            raise ValueError(problem or neighbour_problem)
        victim = flops[arguments.position]
        source = netlist.pins[neighbour[arguments.position - 1]]["QN"]
        text = reconnect(text, victim, "SI", source)
        print(f"SI of {victim} (chain {chain}, flop {arguments.position}) moved to {source}")

    elif arguments.hold_output:
        flop = output_flop(netlist, arguments.hold_output)
        text = reconnect(text, flop, "D", netlist.pins[flop]["QN"])
        print(f"D of {flop}, behind {arguments.hold_output}, tied to its own output")

    else:
        prefix = arguments.mux_feedback + ".busy0"
        flops = [name for name in netlist.cells if name.startswith(prefix)]
        if len(flops) != 1:
            raise ValueError(f"{len(flops)} flops named {prefix}*")
        loads = netlist.loads.get(netlist.pins[flops[0]]["QN"], [])
        if not loads:
            raise ValueError(f"{flops[0]} drives nothing")
        text = add_tie_high(text, "fault_high")
        for name, pin in loads:
            text = reconnect(text, name, pin, "fault_high")
            print(f"{name}.{pin} no longer sees {flops[0]}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
