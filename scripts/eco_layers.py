#!/usr/bin/env python3
"""Layers of the nets that an ECO routes again, as they stand in the start DEF.

A net wired above the top layer would lose its upper wiring when it is routed again, so any such net fails.
"""
import argparse
import re
import sys


KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE"}


def net_layers(def_path, names):
    wanted = set(names)
    found = {}
    with open(def_path) as handle:
        text = handle.read()
    if "\nNETS " not in text or "END NETS" not in text:
        raise ValueError(f"{def_path}: no NETS section")
    section = text.split("\nNETS ", 1)[1].split("END NETS", 1)[0]
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in wanted:
            continue
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", statement))
        for token in re.findall(r"\)\s+([A-Za-z]\w*)", statement):
            if token in KEYWORDS:
                continue
            via = re.match(r"(?i)via(\d)_?(\d)", token)
            if not via:
                raise ValueError(f"{name}: {token} is neither a via nor a known keyword")
            low, high = int(via.group(1)), int(via.group(2))
            layers.update({f"M{low}", f"V{low}", f"M{high}"})
        found[name] = layers
    return found


def level(layer):
    number = int(layer[1:])
    return number + (0.5 if layer.startswith("V") else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("nets")
    parser.add_argument("--top", default="M5")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        print("problem: no nets listed")
        print("ECO LAYERS FAIL")
        return 1
    found = net_layers(args.start_def, names)
    problems = []
    for name in names:
        if name not in found:
            print(f"{name:32s} new net")
            continue
        layers = sorted(found[name], key=level)
        above = [layer for layer in layers if level(layer) > level(args.top)]
        print(f"{name:32s} {' '.join(layers) if layers else 'no wiring'}")
        if above:
            problems.append(f"{name} is wired on {' '.join(above)}, above {args.top}")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"{len(names)} nets, {len(names) - len(found)} new")
    print("ECO LAYERS " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
