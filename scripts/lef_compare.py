#!/usr/bin/env python3
"""Two abstract LEFs of one block compared pin by pin.

The writer lists pins in the database's order, which differs between a database written by the flow and one
read from DEF, so pins and the shapes of each layer are compared as sets. Everything else must match line for
line. A LEF without a MACRO, or a line outside the statements read here, is an error.
"""
import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]
    header, macro, pins, obstructions = [], [], {}, {}
    section = "header"
    pin = None
    layer = None
    for line in lines:
        if section == "header":
            if line.startswith("MACRO "):
                section = "macro"
                name = line.split()[1]
            header.append(line)
        elif section == "macro":
            if line.startswith("PIN "):
                pin = line.split()[1]
                pins[pin] = []
                layer = None
                section = "pin"
            elif line == "OBS":
                section = "obs"
                layer = None
            elif line == f"END {name}":
                section = "end"
            else:
                macro.append(line)
        elif section == "pin":
            if line == f"END {pin}":
                section = "macro"
            elif line.startswith("LAYER "):
                layer = line
            elif line.startswith("RECT ") or line.startswith("POLYGON "):
                pins[pin].append((layer, " ".join(line.split())))
            else:
                pins[pin].append((None, " ".join(line.split())))
        elif section == "obs":
            if line == "END":
                section = "macro"
            elif line.startswith("LAYER "):
                layer = line
            else:
                obstructions.setdefault(layer, []).append(" ".join(line.split()))
        else:
            macro.append(line)
    if section == "header":
        raise ValueError(f"{path}: no MACRO")
    return {
        "header": header,
        "macro": macro,
        "pins": {name: sorted(shapes, key=str) for name, shapes in pins.items()},
        "obstructions": {layer: sorted(shapes) for layer, shapes in obstructions.items()},
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    problems = []
    try:
        reference = read(args.reference)
        candidate = read(args.candidate)
    except (OSError, ValueError) as error:
        print(f"problem: {error}")
        print("LEF COMPARE FAIL")
        return 1

    for part in ("header", "macro"):
        if reference[part] != candidate[part]:
            problems.append(f"{part} statements differ")
    only = sorted(set(reference["pins"]) ^ set(candidate["pins"]))
    if only:
        problems.append(f"{len(only)} pins in one LEF only, first {only[0]}")
    differ = [name for name in sorted(set(reference["pins"]) & set(candidate["pins"]))
              if reference["pins"][name] != candidate["pins"][name]]
    if differ:
        problems.append(f"{len(differ)} pins differ in direction, use or shapes, first {differ[0]}")
    for layer in sorted(set(reference["obstructions"]) | set(candidate["obstructions"]), key=str):
        if reference["obstructions"].get(layer) != candidate["obstructions"].get(layer):
            problems.append(f"obstructions differ on {layer}")

    shapes = sum(len(shapes) for shapes in reference["pins"].values())
    obstruction = sum(len(shapes) for shapes in reference["obstructions"].values())
    print(f"pins {len(reference['pins'])}, pin statements {shapes}, obstruction statements {obstruction}")
    for problem in problems:
        print(f"problem: {problem}")
    print("LEF COMPARE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
