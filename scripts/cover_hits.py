#!/usr/bin/env python3
"""Hits of one cover property per generate instance, from a Verilator coverage file.

Each instance index from 0 to COUNT - 1 must be hit at least once. A file without the property fails.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--cover", required=True)
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    point = re.compile(r"__BRA__(\d+)__KET____DOT__" + re.escape(args.cover) + r"'\s+(\d+)\s*$")
    hits = {}
    with open(args.coverage, errors="replace") as handle:
        for line in handle:
            found = point.search(line)
            if found:
                hits[int(found.group(1))] = hits.get(int(found.group(1)), 0) + int(found.group(2))

    problems = []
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
