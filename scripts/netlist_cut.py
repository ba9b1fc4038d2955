#!/usr/bin/env python3
"""Cut the D input of chosen registers of a flat netlist and feed each from a new primary input.

Registers are chosen by a part of their instance name. The k-th register found, in the order of the patterns and
then of the names, takes its D from the input cut_<k>, so that two netlists cut with the same patterns get the same
inputs on the same registers. A pattern that names no register with a D pin is an error.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"(?m)^(\s*)(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*?)\)\s*;")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--register", action="append", required=True, metavar="PART_OF_NAME")
parser.add_argument("--prefix", default="cut_")
args = parser.parse_args()

text = open(args.netlist).read()
head_end = text.index(");")
head, body = text[:head_end], text[head_end:]

# registers by pattern
found = {}
for match in INSTANCE.finditer(body):
    name = match.group(3).lstrip("\\").strip()
    if not re.search(r"\.D\s*\(", match.group(4)):
        continue
    for pattern in args.register:
        if pattern in name:
            found.setdefault(pattern, []).append(name)
missing = [pattern for pattern in args.register if pattern not in found]
if missing:
    sys.exit("no register with a D pin matches %s" % missing)

order = []
for pattern in args.register:
    for name in sorted(found[pattern]):
        if name not in order:
            order.append(name)
inputs = {name: "%s%d" % (args.prefix, index) for index, name in enumerate(order)}


def cut(match):
    name = match.group(3).lstrip("\\").strip()
    if name not in inputs:
        return match.group(0)
    pins, count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ".D(%s)" % inputs[name], match.group(4), count=1)
    if count != 1:
        sys.exit("D pin of %s not rewritten" % name)
    print("%s: D of %s, was %s" % (inputs[name], name, re.search(r"\.D\s*\(\s*(\\\S+\s|[^()]*?)\s*\)",
                                                                     match.group(4)).group(1).strip()), file=sys.stderr)
    return "%s%s %s (%s);" % (match.group(1), match.group(2), match.group(3), pins)


body, _ = INSTANCE.subn(cut, body)

# new inputs in the header and the declarations
head = head.rstrip() + "".join(",\n    %s" % port for port in inputs.values())
declarations = "".join("\n input %s;" % port for port in inputs.values())
body = ");" + declarations + body[2:]
sys.stdout.write(head + body)
