#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import Counter

# Differences count as model minus block. A positive difference is pessimistic for every arc but the early
# output arc, whose pessimistic side is negative.
CHECKS = {"input": ("setup", "hold"), "output": ("output_late", "output_early")}


def read_arcs(path, problems):
    arcs = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["port", "clock", "check", "edge", "arc_ps", "endpoint"]:
                problems.append(f"{path}: unexpected header {reader.fieldnames}")
                return arcs
            for row in reader:
                key = (row["port"], row["clock"], row["check"], row["edge"])
                if key in arcs:
                    problems.append(f"{path}: {' '.join(key)} given twice")
                try:
                    arcs[key] = (float(row["arc_ps"]), row["endpoint"])
                except ValueError:
                    problems.append(f"{path}: unreadable arc {row}")
    except OSError as error:
        problems.append(f"{path}: {error}")
    return arcs


def compare_arcs(case, flat_path, model_path, ports, tolerance, pessimism, problems):
    label = " ".join(case)
    flat = read_arcs(flat_path, problems)
    model = read_arcs(model_path, problems)
    rows = []
    for port in ports:
        found = [key for key in flat if key[0] == port]
        if not found:
            problems.append(f"{label}: no timed path at {port} in the block")
            continue
        checks = {key[2] for key in found}
        kind = "input" if checks & set(CHECKS["input"]) else "output"
        for check in CHECKS[kind]:
            for edge in ("rise", "fall"):
                if not any(key[2] == check and key[3] == edge for key in found):
                    problems.append(f"{label}: no {check} {edge} path at {port} in the block")
        for key in sorted(found):
            if key not in model:
                problems.append(f"{label}: the model has no {key[2]} {key[3]} arc from {key[1]} at {port}")
                continue
            block_ps, endpoint = flat[key]
            model_ps = model[key][0]
            difference = model_ps - block_ps
            optimism = difference if key[2] == "output_early" else -difference
            verdict = "ok"
            if optimism > tolerance:
                verdict = "OPTIMISTIC"
                problems.append(f"{label}: {port} {key[2]} {key[3]} model {model_ps:.2f} ps, block {block_ps:.2f} ps, "
                                f"{optimism:.2f} ps optimistic")
            elif -optimism > pessimism:
                verdict = "PESSIMISTIC"
                problems.append(f"{label}: {port} {key[2]} {key[3]} model {model_ps:.2f} ps, block {block_ps:.2f} ps, "
                                f"{-optimism:.2f} ps pessimistic")
            rows.append((*case, port, key[1], key[2], key[3], block_ps, model_ps, difference, verdict, endpoint))
    for key in sorted(model):
        if key[0] in ports and key not in flat:
            problems.append(f"{label}: the model has a {key[2]} {key[3]} arc from {key[1]} at {key[0]} that the block has not")
    return rows


def sdc_lines(path, problems):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        problems.append(f"{path}: {error}")
        return []


def compare_sdc(handoff_path, signoff_path, problems):
    handoff = sdc_lines(handoff_path, problems)
    signoff = sdc_lines(signoff_path, problems)
    if not handoff or not signoff:
        problems.append(f"{handoff_path}: nothing to compare")
        return "not compared"
    drivers = [line for line in handoff if line.startswith("set_driving_cell")]
    if drivers:
        problems.append(f"{handoff_path}: {len(drivers)} driving cells, first {drivers[0]}")
    removed = Counter(line for line in signoff if not line.startswith("set_driving_cell"))
    extra = Counter(handoff) - removed
    missing = removed - Counter(handoff)
    for line in list(extra)[:5]:
        problems.append(f"{handoff_path}: not in the signed-off constraints: {line}")
    for line in list(missing)[:5]:
        problems.append(f"{handoff_path}: missing from the hand-off constraints: {line}")
    budgets = sum(1 for line in handoff if line.startswith(("set_input_delay", "set_output_delay")))
    dropped = len(signoff) - sum(removed.values())
    return (f"{len(handoff)} lines, {budgets} port budgets, {sum(extra.values())} added, "
            f"{sum(missing.values())} missing, {dropped} driving cells of the signed-off constraints left out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", nargs=4, action="append", default=[], metavar=("MODE", "CORNER", "FLAT", "MODEL"))
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("HANDOFF", "SIGNOFF"))
    parser.add_argument("--ports", nargs=2, action="append", default=[], metavar=("MODE", "PORTS"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps a model arc may be optimistic")
    parser.add_argument("--pessimism", type=float, required=True, help="ps a model arc may be pessimistic")
    args = parser.parse_args()

    problems = []
    ports = {mode: names.split() for mode, names in args.ports}
    if not args.case:
        problems.append("no case given")
    rows = []
    for mode, corner, flat, model in args.case:
        if not ports.get(mode):
            problems.append(f"{mode} {corner}: no ports given for the mode")
            continue
        rows += compare_arcs((mode, corner), flat, model, ports[mode], args.tolerance, args.pessimism, problems)

    print(f"model arcs against the block, tolerance {args.tolerance:g} ps optimistic, {args.pessimism:g} ps pessimistic")
    print(f"{'mode':6} {'corner':6} {'port':12} {'clock':10} {'arc':12} {'edge':4} {'block':>8} {'model':>8} "
          f"{'diff':>7}  verdict")
    for mode, corner, port, clock, check, edge, block_ps, model_ps, difference, verdict, endpoint in rows:
        print(f"{mode:6} {corner:6} {port:12} {clock:10} {check:12} {edge:4} {block_ps:8.2f} {model_ps:8.2f} "
              f"{difference:+7.2f}  {verdict} ({endpoint})")
    for handoff, signoff in args.sdc:
        print(f"constraints {handoff} against {signoff}: {compare_sdc(handoff, signoff, problems)}")

    for problem in problems:
        print(f"problem: {problem}")
    print("VIEWS CHECK FAIL" if problems else "VIEWS CHECK PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
