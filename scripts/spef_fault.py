#!/usr/bin/env python3
import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--register-clock", required=True, help="INSTANCE/PIN whose net is changed")
    parser.add_argument("--scale", type=float, required=True, help="factor on every resistance of that net")
    arguments = parser.parse_args()

    instance, pin = arguments.register_clock.rsplit("/", 1)
    with open(arguments.spef) as handle:
        lines = handle.readlines()

    # the name map gives the instance its index
    index = None
    for line in lines:
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and unescape(match.group(2)) == instance:
            index = match.group(1)
            break
    if index is None:
        sys.exit(f"{instance} is not in the name map")

    connection = f"*I *{index}:{pin} "
    net_start = None
    target = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net_start = number
        elif line.startswith(connection) and net_start is not None:
            target = net_start
            break
    if target is None:
        sys.exit(f"no net reaches {arguments.register_clock}")

    # every resistor of that net, up to its *END
    changed = 0
    section = None
    for number in range(target, len(lines)):
        line = lines[number]
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * arguments.scale:g}"
            lines[number] = " ".join(fields) + "\n"
            changed += 1
    if not changed:
        sys.exit(f"the net at line {target + 1} has no resistors")

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"{changed} resistors of {lines[target].split()[1]} scaled by {arguments.scale:g}")


if __name__ == "__main__":
    main()
