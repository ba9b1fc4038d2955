#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

from netlist import Netlist, net_name

KINDS = ("register", "clk gate", "hold", "reset", "data mux", "buf/tie",
         "and/or", "ao/oa", "xor", "inverter", "adder", "other")

GROUPS = (
    ("buf/tie", re.compile(r"(BUF|HB\d|TIE)")),
    ("inverter", re.compile(r"INV")),
    ("xor", re.compile(r"XN?OR")),
    ("adder", re.compile(r"(FA|HA|MAJ)")),
    ("and/or", re.compile(r"(N?AND|N?OR)\d")),
    ("ao/oa", re.compile(r"(AOI?\d|OAI?\d|A2O1|O2A1)")),
)

# term sizes from the master name, AO32 being A1.A2.A3 + B1.B2
TERMS = re.compile(r"(?:AO|OA)I?(\d+)x")

LIBERTY = re.compile(r"^\s*(?:cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)|area\s*:\s*([0-9.eE+-]+)"
                     r"|(ff|latch)\s*\(|(clock_gating_integrated_cell)\b)", re.M)
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", re.M | re.S)
LEF_SIZE = re.compile(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
LEF_OUTPUT = re.compile(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+OUTPUT\b", re.M)
BUS_STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*?\{[^;]*)\)\s*;", re.M)
BUS_PIN = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
GENERATED = re.compile(r"_\d+_")
ENABLE_REGISTER = re.compile(r"\$_[A-Z]*E_[PN01]+_$")
RESET_REGISTER = re.compile(r"\$_SDFF")

# generate scopes and the wrappers of clock gates, synchronizers and clock muxes are not units
WRAPPER = re.compile(r"g_.*|.*_(gate|sync|rst|mux)(\[\d+\])?")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        for match in LIBERTY.finditer(text):
            if match.group(1):
                cell = cells.setdefault(match.group(1), {"area": None, "kind": None})
            elif cell is None:
                continue
            elif match.group(2):
                if cell["area"] is None:
                    cell["area"] = float(match.group(2))
            elif match.group(4):
                cell["kind"] = "clk gate"
            elif cell["kind"] is None:
                cell["kind"] = "register"
    return cells


def read_lef(paths):
    sizes = {}
    driven = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in LEF_MACRO.finditer(text):
            size = LEF_SIZE.search(match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
            driven[match.group(1)] = {re.sub(r"\[\d+\]$", "", pin) for pin in LEF_OUTPUT.findall(match.group(2))}
    return sizes, driven


def read_reports(directory):
    totals = {}
    masters = {}
    with open(os.path.join(directory, "cells.rpt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0].isdigit() and re.fullmatch(r"[\d.]+", fields[1]):
                if fields[2] == "cells":
                    totals["cells"] = int(fields[0])
                    totals["cells.rpt"] = float(fields[1])
                else:
                    masters[fields[2]] = (int(fields[0]), float(fields[1]))
    with open(os.path.join(directory, "area.rpt")) as handle:
        for line in handle:
            match = re.match(r"area\s+([\d.]+)", line)
            if match:
                totals["area.rpt"] = float(match.group(1))
    return totals, masters


def read_buses(path):
    # the reader skips concatenated pins, so the macro buses are taken here
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    buses = {}
    for statement in BUS_STATEMENT.finditer(text):
        pins = {pin: [net_name(bit) for bit in bits.split(",") if bit.strip()]
                for pin, bits in BUS_PIN.findall(statement.group(3))}
        if pins:
            buses[net_name(statement.group(2))] = (statement.group(1), pins)
    return buses


def default_libraries(flow_home, macros):
    nldm = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("RVT", "LVT"):
        paths.append(f"{nldm}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("SIMPLE", "AO", "OA"):
            paths.append(f"{nldm}/asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
        paths.append(f"{nldm}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
    paths += [f"{nldm}/{macro}.lib" for macro in macros]
    return paths


def default_lefs(flow_home, macros):
    lef = os.path.join(flow_home, "platforms/asap7/lef")
    paths = [f"{lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L")]
    return paths + [f"{lef}/{macro}.lef" for macro in macros]


def group_of(master):
    for group, pattern in GROUPS:
        if pattern.match(master):
            return group
    return "other"


def mux_like(master):
    # two or more terms of two or more inputs (AO22, AO32, AO222, OA33, OAI22)
    terms = TERMS.match(master)
    return bool(terms) and sum(1 for size in terms.group(1) if int(size) >= 2) >= 2


def unit_of(name):
    levels = [level for level in name.split("$", 1)[0].split(".")[:-1] if not WRAPPER.fullmatch(level)]
    return ".".join(levels[:2]) or "(top)"


def bank_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", help="Liberty file, by default the set that synthesis reads")
    parser.add_argument("--lef", action="append", help="LEF file, by default the 28-track cells and the macros")
    parser.add_argument("--reports", help="directory of area.rpt and cells.rpt, by default the netlist's own")
    parser.add_argument("--macros", default="fakeram,fakeregfile")
    parser.add_argument("--reset-sources", default=r"_rst\.", help="registers that drive the synchronous resets")
    parser.add_argument("--depth", type=int, default=3,
                        help="cell levels in front of D searched for selects, reset and multiplexers")
    arguments = parser.parse_args()

    problems = []
    netlist = Netlist(arguments.netlist)
    if netlist.lines_ignored:
        problems.append(f"{len(netlist.lines_ignored)} statements not read, first: {netlist.lines_ignored[0]}")
    cells = netlist.cells
    macro_prefixes = tuple(arguments.macros.split(","))
    macro_masters = sorted({master for master in cells.values() if master.startswith(macro_prefixes)})

    # areas from Liberty and LEF
    flow_home = os.environ.get("FLOW_HOME", "")
    libraries = arguments.lib or default_libraries(flow_home, macro_masters)
    lefs = arguments.lef or default_lefs(flow_home, macro_masters)
    missing = [path for path in libraries + lefs if not os.path.isfile(path)]
    for path in missing:
        problems.append(f"file not found: {path}")
    liberty = read_liberty([path for path in libraries if path not in missing])
    footprint, driven = read_lef([path for path in lefs if path not in missing])

    area = {}
    kind_of_master = {}
    for master in sorted(set(cells.values())):
        entry = liberty.get(master)
        if entry is None or entry["area"] is None:
            problems.append(f"master {master} has no area in Liberty")
            area[master] = 0.0
        else:
            area[master] = entry["area"]
            kind_of_master[master] = entry["kind"]
        if master not in footprint:
            problems.append(f"master {master} has no size in LEF")

    # instances by role
    macros = {name for name, master in cells.items() if master.startswith(macro_prefixes)}
    registers = {name for name, master in cells.items() if kind_of_master.get(master) == "register"}
    gates = {name for name, master in cells.items() if kind_of_master.get(master) == "clk gate"}
    logic = set(cells) - macros - registers - gates
    endpoints = macros | registers | gates | {name for name in logic if not GENERATED.fullmatch(name)}
    generated = logic - endpoints

    # the reader knows output pins by name only, so macro pins take their direction from LEF
    def is_output(master, pin):
        if master in driven:
            return pin in driven[master]
        return netlist.is_output(master, pin)

    loads = {net: list(entries) for net, entries in netlist.loads.items()}
    drivers = dict(netlist.drivers)
    buses = read_buses(arguments.netlist)
    for name, (master, pins) in buses.items():
        if name not in macros:
            problems.append(f"{master} {name} has a concatenated pin, which the reader skips")
            continue
        for pin, bits in pins.items():
            for bit in bits:
                net = netlist.resolve(bit)
                if is_output(master, pin):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    def inputs(name):
        master = cells[name]
        return [net for pin, net in netlist.pins[name].items() if not is_output(master, pin)]

    def outputs(name):
        master = cells[name]
        return [net for pin, net in netlist.pins[name].items() if is_output(master, pin)]

    def driver_cell(net):
        entry = drivers.get(net)
        return entry[0] if entry else None

    def through_buffers(nets):
        found = set(nets)
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for load, _ in loads.get(net, []):
                if load in logic and group_of(cells[load]) in ("inverter", "buf/tie"):
                    for output in outputs(load):
                        if output not in found:
                            found.add(output)
                            frontier.append(output)
        return found

    def cone(net, depth):
        # combinational cells within depth levels in front of a net
        found = []
        frontier = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for item in frontier:
                cell = driver_cell(item)
                if cell in logic and cell not in seen:
                    seen.add(cell)
                    found.append(cell)
                    following.extend(inputs(cell))
            frontier = following
        return found

    # reset tree, from the synchronizers through buffers and inverters
    reset_source = re.compile(arguments.reset_sources)
    reset_nets = through_buffers([net for name in registers if reset_source.search(name) for net in outputs(name)])

    # hold selects, searched in the logic that serves this register alone
    def selects(register):
        own = through_buffers(outputs(register))
        members = {register}
        found = []
        frontier = [driver_cell(netlist.pins[register].get("D"))]
        for _ in range(arguments.depth):
            following = []
            for cell in frontier:
                if cell not in logic or cell in members:
                    continue
                if any(load not in members for net in outputs(cell) for load, _ in loads.get(net, [])):
                    continue
                members.add(cell)
                group = group_of(cells[cell])
                nets = inputs(cell)
                # a counter takes Q into xor and adder cells, which are not selects
                if group in ("xor", "adder"):
                    continue
                if group not in ("inverter", "buf/tie") and own.intersection(nets):
                    found.append(cell)
                    continue
                following.extend(driver_cell(net) for net in nets)
            frontier = following
        return found

    # feedback in a register without an enable is its function (set and clear terms), so it is only counted
    hold = {}
    feedback = 0
    for name in registers:
        found = selects(name)
        if not ENABLE_REGISTER.search(name):
            feedback += bool(found)
            continue
        for cell in found:
            hold[cell] = name

    # an inverter from Q that feeds only the register's own selects goes with them
    hold_inverters = set()
    for cell, name in list(hold.items()):
        for net in inputs(cell):
            source = driver_cell(net)
            if source in logic and group_of(cells[source]) == "inverter" \
                    and driver_cell(inputs(source)[0]) == name \
                    and all(hold.get(load) == name for load, _ in loads.get(net, [])):
                hold_inverters.add(source)
    for cell in hold_inverters:
        hold[cell] = driver_cell(inputs(cell)[0])

    # reset logic in front of D
    reset = set()
    for name in registers:
        if RESET_REGISTER.search(name):
            for cell in cone(netlist.pins[name].get("D"), arguments.depth):
                if cell not in hold and reset_nets.intersection(inputs(cell)):
                    reset.add(cell)
    # mux-shaped cells in front of D and of macro inputs
    mux = set()
    data_inputs = [netlist.pins[name].get("D") for name in registers]
    data_inputs += [net for name in macros for net in inputs(name)]
    data_inputs += [netlist.resolve(bit) for name in macros if name in buses
                    for pin, bits in buses[name][1].items() if not is_output(cells[name], pin) for bit in bits]
    for net in data_inputs:
        for cell in cone(net, arguments.depth):
            if cell not in hold and cell not in reset and mux_like(cells[cell]):
                mux.add(cell)

    def kind_of(name):
        master = cells[name]
        if name in registers:
            return "register"
        if name in gates:
            return "clk gate"
        if name in hold:
            return "hold"
        group = group_of(master)
        if group == "buf/tie":
            return group
        if name in reset:
            return "reset"
        if name in mux:
            return "data mux"
        return group

    # units of the endpoints, and of the output ports by the endpoints behind them
    units = sorted({unit_of(name) for name in endpoints}) + ["(ports only)", "(unloaded)"]
    bit = {unit: 1 << index for index, unit in enumerate(units)}

    behind = {}

    def port_mask(net):
        opened = set()
        stack = [(net, False)]
        while stack:
            item, expanded = stack.pop()
            cell = driver_cell(item)
            if expanded:
                mask = 0
                for source in inputs(cell):
                    mask |= behind.get(source, 0)
                behind[item] = mask
            elif item in behind or item in opened:
                continue
            elif cell is None:
                behind[item] = 0
            elif cell in endpoints:
                behind[item] = bit[unit_of(cell)]
            else:
                opened.add(item)
                stack.append((item, True))
                stack.extend((source, False) for source in inputs(cell)
                             if source not in behind and source not in opened)
        return behind[net] or bit["(ports only)"]

    reach = {}
    successors = {}
    for name in generated:
        mask = 0
        following = set()
        for net in outputs(name):
            if net in netlist.port_of:
                mask |= port_mask(net)
            for load, _ in loads.get(net, []):
                if load in endpoints:
                    mask |= bit[unit_of(load)]
                elif load in generated:
                    following.add(load)
        reach[name] = mask
        successors[name] = following

    # units reached by each cell, loads first
    done = {}
    for start in generated:
        if start in done:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if expanded:
                mask = reach[name]
                for load in successors[name]:
                    mask |= done.get(load, 0)
                done[name] = mask
                continue
            if name in done or name in open_cells:
                continue
            open_cells.add(name)
            stack.append((name, True))
            stack.extend((load, False) for load in successors[name] if load not in done and load not in open_cells)

    # area by unit and kind, a cell that reaches several units split equally between them
    table = {unit: dict.fromkeys(KINDS, 0.0) for unit in units}
    shared_cells = 0
    shared_area = 0.0
    std_area = 0.0
    std_footprint = 0.0
    macro_area = 0.0
    macro_footprint = 0.0
    kind_cells = dict.fromkeys(KINDS, 0)
    for name, master in cells.items():
        if name in macros:
            macro_area += area[master]
            macro_footprint += footprint.get(master, 0.0)
            continue
        std_area += area[master]
        std_footprint += footprint.get(master, 0.0)
        kind = kind_of(name)
        kind_cells[kind] += 1
        if name in endpoints:
            table[unit_of(name)][kind] += area[master]
            continue
        mask = done.get(name, 0) or bit["(unloaded)"]
        reached = [unit for unit in units if mask & bit[unit]]
        if len(reached) > 1:
            shared_cells += 1
            shared_area += area[master]
        for unit in reached:
            table[unit][kind] += area[master] / len(reached)

    # tables
    rows = [unit for unit in units if sum(table[unit].values()) > 0]
    rows.sort(key=lambda unit: (-round(sum(table[unit].values()), 6), unit))
    width = max(len(unit) for unit in rows + ["total"])
    header = f"{'unit':{width}s}" + "".join(f"{kind:>10s}" for kind in KINDS) + f"{'total':>10s}"
    totals = {kind: sum(table[unit][kind] for unit in rows) for kind in KINDS}

    print("standard-cell area at synthesis by unit and kind (um2, Liberty)")
    print(header)
    for unit in rows:
        print(f"{unit:{width}s}" + "".join(f"{table[unit][kind]:10.1f}" for kind in KINDS)
              + f"{sum(table[unit].values()):10.1f}")
    print(f"{'total':{width}s}" + "".join(f"{totals[kind]:10.1f}" for kind in KINDS) + f"{std_area:10.1f}")
    print(f"{'cells':{width}s}" + "".join(f"{kind_cells[kind]:10d}" for kind in KINDS)
          + f"{sum(kind_cells.values()):10d}")
    print()

    print("share of standard-cell area (%)")
    print(header)
    for unit in rows:
        print(f"{unit:{width}s}" + "".join(f"{100 * table[unit][kind] / std_area:10.2f}" for kind in KINDS)
              + f"{100 * sum(table[unit].values()) / std_area:10.2f}")
    print(f"{'total':{width}s}" + "".join(f"{100 * totals[kind] / std_area:10.2f}" for kind in KINDS)
          + f"{100.0:10.2f}")
    print()
    print(f"shared: {shared_cells} cells, {shared_area:.1f} um2 ({100 * shared_area / std_area:.2f}%) "
          f"reach more than one unit and are split equally")
    print()

    # hold selects by master
    enabled = sum(1 for name in registers if ENABLE_REGISTER.search(name))
    holding = set(hold.values())
    select_cells = [cell for cell in hold if cell not in hold_inverters]
    print(f"hold selects: {len(select_cells)} cells, {sum(area[cells[cell]] for cell in select_cells):.1f} um2, "
          f"on {len(holding)} of {enabled} registers with an enable")
    print(f"inverters from Q that feed only the register's own selects: {len(hold_inverters)} cells, "
          f"{sum(area[cells[cell]] for cell in hold_inverters):.1f} um2, counted as hold")
    print(f"registers without an enable whose D logic takes their own output: {feedback}, counted by cell group")
    by_master = {}
    for cell in hold:
        role = "Q inverter" if cell in hold_inverters else "select"
        count, total = by_master.get((cells[cell], role), (0, 0.0))
        by_master[(cells[cell], role)] = (count + 1, total + area[cells[cell]])
    print(f"{'master':24s}{'role':>12s}{'cells':>8s}{'um2':>10s}")
    for (master, role), (count, total) in sorted(by_master.items(), key=lambda item: (-round(item[1][1], 6), item[0])):
        print(f"{master:24s}{role:>12s}{count:8d}{total:10.1f}")
    print()

    # banks behind each clock gate
    gated = {net: name for name in gates for net in outputs(name)}
    banks = {}
    for name in gates:
        bank = banks.setdefault(bank_of(name), dict.fromkeys(("gates", "macros", "registers", "held", "selects",
                                                              "inverters", "area"), 0))
        bank["gates"] += 1
    ungated = dict.fromkeys(("gates", "macros", "registers", "held", "selects", "inverters", "area"), 0)

    def bank_behind(net):
        return banks[bank_of(gated[net])] if net in gated else ungated

    for name in macros:
        for net in {net for net in inputs(name) if net in gated} or {None}:
            bank_behind(net)["macros"] += 1
    for name in registers:
        bank = bank_behind(netlist.pins[name].get("CLK"))
        bank["registers"] += 1
        bank["held"] += name in holding
    for cell, name in hold.items():
        bank = bank_behind(netlist.pins[name].get("CLK"))
        bank["inverters" if cell in hold_inverters else "selects"] += 1
        bank["area"] += area[cells[cell]]

    bank_width = max(len(name) for name in banks)
    columns = ("gates", "macros", "registers", "held", "selects", "inverters")
    print("registers and hold selects behind each clock gate (held: registers with a select, um2: hold area)")
    print(f"{'gate':{bank_width}s}" + "".join(f"{column:>10s}" for column in columns) + f"{'um2':>10s}")
    ordered = sorted(banks.items(), key=lambda item: (-round(item[1]["area"], 6), -item[1]["macros"], item[0]))
    for name, bank in ordered + [("(no gate)", ungated)]:
        print(f"{name:{bank_width}s}" + "".join(f"{bank[column]:10d}" for column in columns) + f"{bank['area']:10.2f}")
    print()

    # totals against the synthesis report
    reports = arguments.reports or os.path.dirname(os.path.abspath(arguments.netlist))
    print(f"cells {len(cells)}, of which {len(macros)} macros and {len(registers)} registers")
    print(f"standard-cell area {std_area:.3f} um2 (Liberty), {std_footprint:.3f} um2 (LEF)")
    print(f"macro area {macro_area:.3f} um2 (Liberty), {macro_footprint:.3f} um2 (LEF)")
    print(f"total area {std_area + macro_area:.3f} um2 (Liberty)")
    counts = {}
    for master in cells.values():
        counts[master] = counts.get(master, 0) + 1
    try:
        report, report_masters = read_reports(reports)
    except OSError as error:
        problems.append(f"synthesis report not read: {error}")
        report, report_masters = None, {}
    for key in ("cells", "area.rpt", "cells.rpt") if report is not None else []:
        if key not in report:
            problems.append(f"no total {key} in the synthesis report under {reports}")
    if report and "cells" in report:
        print(f"synthesis report: {report['cells']} cells, area {report.get('area.rpt', float('nan')):.3f} um2")
        if report["cells"] != len(cells):
            problems.append(f"{len(cells)} cells, the synthesis report has {report['cells']}")
    for key in ("area.rpt", "cells.rpt"):
        if report and key in report and abs(round(std_area + macro_area, 3) - report[key]) > 0.0015:
            problems.append(f"total area {std_area + macro_area:.3f} um2, {key} has {report[key]:.3f}")
    for master in sorted(set(counts) | set(report_masters)) if report_masters else []:
        count = counts.get(master, 0)
        expected, expected_area = report_masters.get(master, (0, 0.0))
        if count != expected or abs(count * area.get(master, 0.0) - expected_area) > 0.0015:
            problems.append(f"{master} count {count}, area {count * area.get(master, 0.0):.3f} um2, "
                            f"cells.rpt has count {expected}, area {expected_area:.3f} um2")
    print(f"FIGURE std_cell_area_synth {std_area:.3f}")

    for problem in problems:
        print(f"problem: {problem}")
    print(f"AREA SPLIT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
