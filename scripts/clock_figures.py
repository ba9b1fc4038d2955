#!/usr/bin/env python3
import argparse
import csv
import sys

SKEW_PS = 80.0
INSERTION_PS = {"core": 350.0, "net": 420.0}
NET_MODE_DIFFERENCE_PS = 25.0
DOMAINS = ("core", "net", "apb")


def read_arrivals(path):
    arrivals = {domain: {} for domain in DOMAINS}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["domain"] not in arrivals:
                raise ValueError(f"{path}: unknown domain {row['domain']}")
            arrivals[row["domain"]][row["pin"]] = (row["kind"], float(row["arrival_ps"]))
    for domain, pins in arrivals.items():
        if not pins:
            raise ValueError(f"{path}: no sinks in the {domain} domain")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "CSV"), required=True)
    args = parser.parse_args()

    problems = []
    modes = {}
    try:
        for name, path in args.mode:
            modes[name] = read_arrivals(path)
    except (OSError, ValueError, KeyError) as error:
        print(f"problem: {error}")
        print("CLOCK FIGURES FAIL")
        return 1
    for needed in ("M400", "M200", "SHIFT"):
        if needed not in modes:
            problems.append(f"mode {needed} is missing")

    print(f"{'mode':6} {'domain':6} {'sinks':>6} {'memories':>8} {'earliest':>9} {'mean':>8} {'latest':>8} {'skew':>7}")
    for name, arrivals in modes.items():
        for domain in DOMAINS:
            pins = arrivals[domain]
            times = [time for _, time in pins.values()]
            memories = sum(1 for kind, _ in pins.values() if kind == "memory")
            earliest = min(times)
            latest = max(times)
            skew = latest - earliest
            mean = sum(times) / len(times)
            print(f"{name:6} {domain:6} {len(times):6d} {memories:8d} {earliest:9.1f} {mean:8.1f} {latest:8.1f} {skew:7.1f}")
            print(f"FIGURE clock_skew_{name}_{domain}_ps {skew:.1f}")
            print(f"FIGURE clock_insertion_{name}_{domain}_ps {latest:.1f}")
            if skew > SKEW_PS:
                problems.append(f"{name} {domain} skew {skew:.1f} ps is over {SKEW_PS:.0f} ps")
            # the insertion targets name core_clk and the MAC pins, which are the roots in the functional modes
            if name != "SHIFT" and domain in INSERTION_PS and latest > INSERTION_PS[domain]:
                problems.append(f"{name} {domain} insertion {latest:.1f} ps is over {INSERTION_PS[domain]:.0f} ps")

    if "M400" in modes and "M200" in modes:
        fast = modes["M400"]["net"]
        slow = modes["M200"]["net"]
        if set(fast) != set(slow):
            problems.append("the net domain has different sinks in M400 and M200")
        else:
            worst_pin = max(fast, key=lambda pin: abs(fast[pin][1] - slow[pin][1]))
            difference = abs(fast[worst_pin][1] - slow[worst_pin][1])
            print(f"FIGURE net_insertion_M400_M200_ps {difference:.1f}")
            print(f"net insertion differs by at most {difference:.1f} ps between M400 and M200, at {worst_pin}")
            if difference > NET_MODE_DIFFERENCE_PS:
                problems.append(f"net insertion differs by {difference:.1f} ps between M400 and M200")

    for problem in problems:
        print(f"problem: {problem}")
    print("CLOCK FIGURES FAIL" if problems else "CLOCK FIGURES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
