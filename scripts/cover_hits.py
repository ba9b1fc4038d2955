#!/usr/bin/env python3
"""Hits of one cover property from a Verilator coverage file.

With --count, each generate instance index from 0 to COUNT - 1 must be hit at least once. With
--single, the property stands outside any generate loop, and each instance of it must be hit at
least once. A file without the property fails.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--cover", required=True)
    shape = parser.add_mutually_exclusive_group(required=True)
    shape.add_argument("--count", type=int)
    shape.add_argument("--single", action="store_true")
    args = parser.parse_args()

    if args.single:
        point = re.compile(r"\x01h\x02([^'\x01]*\." + re.escape(args.cover) + r")'\s+(\d+)\s*$")
    else:
        point = re.compile(r"__BRA__(\d+)__KET____DOT__" + re.escape(args.cover) + r"'\s+(\d+)\s*$")
    hits = {}
    with open(args.coverage, errors="replace") as handle:
        for line in handle:
            found = point.search(line)
            if found:
                key = found.group(1) if args.single else int(found.group(1))
                hits[key] = hits.get(key, 0) + int(found.group(2))

    problems = []
    if args.single:
        if not hits:
            problems.append(f"{args.cover} is not in the coverage file")
        for name, count in sorted(hits.items()):
            if count == 0:
                problems.append(f"{name} is never hit")
            print(f"{name} {count}")
    else:
        for index in range(args.count):
            if index not in hits:
                problems.append(f"{args.cover} of instance {index} is not in the coverage file")
            elif hits[index] == 0:
                problems.append(f"{args.cover} of instance {index} is never hit")
            print(f"{args.cover}[{index}] {hits.get(index, 'missing')}")
    for problem in problems:
        print(f"problem: {problem}")
    print("COVER " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
