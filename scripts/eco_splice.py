#!/usr/bin/env python3
"""Splice the wiring of the changed nets from the routing session's DEF into the connected DEF.

Every other statement of the connected DEF is written out as it stands. A changed net wired above the top layer,
a changed net without its statement in either DEF, or a via that neither DEF defines, stops the splice.
"""
import argparse
import re
import sys

from eco_layers import KEYWORDS


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, flags=re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start, end


def statements(body):
    found = {}
    parts = body.split(";\n")
    for index, part in enumerate(parts):
        head = re.match(r"\s*-\s+(\S+)", part)
        if head:
            found[head.group(1).replace("\\", "")] = index
    return parts, found


def layers(statement):
    used = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", statement))
    vias = set()
    for token in re.findall(r"\)\s+([A-Za-z]\w*)", statement):
        if token in KEYWORDS:
            continue
        via = re.match(r"(?i)via(\d)_?(\d)", token)
        if not via:
            raise ValueError(f"unknown via {token}")
        vias.add(token)
        used.update({f"M{via.group(1)}", f"M{via.group(2)}"})
    return used, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connected")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.connected) as handle:
        connected = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()

    start, end = sections(connected, "NETS")
    parts, index = statements(connected[start.end():end])
    routed_start, routed_end = sections(routed, "NETS")
    routed_parts, routed_index = statements(routed[routed_start.end():routed_end])

    problems = []
    new_vias = set()
    for name in names:
        if name not in index or name not in routed_index:
            problems.append(f"{name} is missing from a DEF")
            continue
        statement = routed_parts[routed_index[name]]
        if "+ ROUTED" not in statement:
            problems.append(f"{name} has no wiring after routing")
            continue
        used, vias = layers(statement)
        above = sorted(layer for layer in used if int(layer[1:]) > args.top)
        if above:
            problems.append(f"{name} is routed on {' '.join(above)}")
        new_vias.update(vias)
        parts[index[name]] = statement
        print(f"{name:32s} {' '.join(sorted(used, key=lambda layer: int(layer[1:])))}")

    # vias that the router generated, which the connected DEF must define too
    defined = set(re.findall(r"^\s*-\s+(\S+)", connected[sections(connected, "VIAS")[0].end():], flags=re.M))
    routed_vias = routed[sections(routed, "VIAS")[0].end():sections(routed, "VIAS")[1]]
    routed_defined = set(re.findall(r"^\s*-\s+(\S+)", routed_vias, flags=re.M))
    for via in sorted(new_vias & routed_defined - defined):
        problems.append(f"via {via} is defined only by the routing session")

    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print("SPLICE FAIL")
        return 1
    with open(args.output, "w") as handle:
        handle.write(connected[:start.end()] + ";\n".join(parts) + connected[end:])
    print(f"SPLICE PASS: {len(names)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
