#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires, for an equivalence check against a reference without them.

With --bypass, the scan lockup latches named by a prefix become buffers from D to Q. A latch whose output reaches
anything but SI pins and the removed ports is refused, because only then is the buffer unseen with scan_en low.
"""
import argparse
import re
import sys

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("ports", nargs="+")
parser.add_argument("--bypass", metavar="PREFIX")
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
args = parser.parse_args()

text = open(args.netlist).read()
head_end = text.index(");")
head, body = text[:head_end], text[head_end:]

# ports to wires
for port in args.ports:
    head, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", head, count=1)
    if count != 1:
        sys.exit("port %s not found in the module header" % port)
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    if count != 1:
        sys.exit("output declaration of %s not found" % port)
head = re.sub(r",\s*$", "", head)


bypassed = []


def bypass(match):
    cell, name, pins = match.group(1), match.group(2), match.group(3)
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*(%s)\s*\)" % NAME, pins))
    if not cell.startswith("DLL") or set(connections) != {"CLK", "D", "Q"}:
        sys.exit("%s is a %s with pins %s, not a lockup latch" % (name, cell, sorted(connections)))
    output = connections["Q"].strip()
    pattern = r"(?<![\w$\\])" + re.escape(output) + (r"(?=\s)" if output.startswith("\\") else r"(?![\w$\[])")
    for use in re.finditer(pattern, body):
        start = body.rfind("\n", 0, use.start()) + 1
        line = body[start:body.find("\n", use.end())]
        reader = re.search(r"\.(\w+)\s*\(\s*$", body[start:use.start()])
        removed = re.match(r"\s*assign\s+(%s)(\[\d+\])?\s*=" % "|".join(map(re.escape, args.ports)), line)
        declared = re.match(r"\s*wire\b[^=]*;\s*$", line)
        if reader and reader.group(1) in ("SI", "Q") or removed or declared:
            continue
        sys.exit("the output of %s reaches more than scan inputs: %s" % (name, line.strip()))
    bypassed.append(name)
    return "%s %s (.A(%s), .Y(%s));" % (args.buffer, name, connections["D"], connections["Q"])


# lockup latches to buffers
if args.bypass:
    instance = r"(\w+)\s+(%s[\w$\[\]]*)\s*\(([^;]*?)\);" % re.escape(args.bypass)
    body = re.sub(r"(?m)^\s*" + instance, lambda match: " " + bypass(match), body)
    print("lockup latches bypassed: %d" % len(bypassed), file=sys.stderr)

sys.stdout.write(head + body)
