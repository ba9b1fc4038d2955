import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

METALS = [f"M{index}" for index in range(1, 10)]
KEEP_OUT_LAYERS = ["M1", "M2", "M3", "M4"]


def read_lef(path, problems):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        problems.append(f"{path}: no MACRO")
        return None
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        problems.append(f"{path}: no SIZE")
        return None
    lef = {"name": macro.group(1), "width": float(size.group(1)), "height": float(size.group(2)),
           "pins": {}, "obstructions": defaultdict(list)}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes or not direction:
            problems.append(f"{path}: pin {name} without shapes or direction")
        lef["pins"][name] = {"direction": direction.group(1) if direction else "?",
                             "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if not obs:
        problems.append(f"{path}: no OBS")
    else:
        layer = None
        for line in obs.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                lef["obstructions"][layer].append(tuple(map(float, found.groups())))
            elif line.strip():
                problems.append(f"{path}: unread line in OBS: {line.strip()}")
    return lef


def edge_of(shape, width, height):
    _, left, bottom, right, top = shape
    close = 0.05
    if left <= close:
        return "west"
    if right >= width - close:
        return "east"
    if bottom <= close:
        return "south"
    if top >= height - close:
        return "north"
    return "inside"


def netlist_ports(path, top, problems):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        problems.append(f"{path}: no module {top}")
        return set()
    ports = set()
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", module.group(2), re.M):
        kind, high, low, name = found.groups()
        if high is None:
            ports.add(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports.update(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
    declared = [name.strip() for name in module.group(1).split(",")]
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    missing = [name for name in declared if name not in bases]
    if missing:
        problems.append(f"{path}: ports without a direction: {missing[:5]}")
    return ports


def layer_map(lyt_path):
    with open(lyt_path) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", default="kvx_rx")
    args = parser.parse_args()
    problems = []
    out = []

    lef = read_lef(args.lef, problems)
    if lef is None:
        print("\n".join(f"problem: {problem}" for problem in problems))
        print("VIEWS REPORT FAIL")
        return 1
    width, height = lef["width"], lef["height"]
    out.append(f"LEF {args.lef}: macro {lef['name']}, {width:.3f} x {height:.3f} um ({width / height:.2f}:1)")

    # pins by edge and layer, with the span that each group covers along its edge
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    groups = defaultdict(list)
    for name, pin in signal.items():
        if len(pin["shapes"]) != 1:
            problems.append(f"LEF pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge == "inside":
            problems.append(f"LEF pin {name} is not on an edge")
        groups[(edge, shape[0])].append((name, shape))
    out.append(f"signal pins: {len(signal)} ({sum(1 for pin in signal.values() if pin['direction'] == 'INPUT')} inputs, "
               f"{sum(1 for pin in signal.values() if pin['direction'] == 'OUTPUT')} outputs)")
    out.append(f"{'edge':6} {'layer':5} {'pins':>5}  {'from (um)':>10} {'to (um)':>9}  buses and pins")
    for (edge, layer), pins in sorted(groups.items()):
        along = [(shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
                 for _, shape in pins]
        buses = defaultdict(int)
        for name, _ in pins:
            buses[re.sub(r"\[\d+\]$", "", name)] += 1
        names = ", ".join(f"{bus}[{count}]" if count > 1 else bus for bus, count in sorted(buses.items()))
        out.append(f"{edge:6} {layer:5} {len(pins):5d}  {min(along):10.3f} {max(along):9.3f}  {names}")

    # each bus with its edge, layer and span, in the order of the edge
    buses = defaultdict(list)
    for (edge, layer), pins in groups.items():
        for name, shape in pins:
            along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
            buses[(edge, layer, re.sub(r"\[\d+\]$", "", name))].append(along)
    out.append(f"{'edge':6} {'layer':5} {'port':16} {'bits':>5}  {'from (um)':>10} {'to (um)':>9}")
    for (edge, layer, bus), places in sorted(buses.items(), key=lambda item: (item[0][0], min(item[1]))):
        out.append(f"{edge:6} {layer:5} {bus:16} {len(places):5d}  {min(places):10.3f} {max(places):9.3f}")

    for name, pin in sorted(supply.items()):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        straps = [shape for shape in pin["shapes"] if shape[2] <= 0.05 and shape[4] >= height - 0.05]
        widths = sorted({round(shape[3] - shape[1], 3) for shape in straps})
        out.append(f"supply pin {name}: {pin['use'].lower()}, {pin['direction'].lower()}, on {' '.join(layers)}, "
                   f"{len(straps)} straps from south to north edge, {' '.join(map(str, widths))} um wide, "
                   f"{len(pin['shapes'])} shapes in all")

    # obstructions and the open areas that they leave
    outline = db.DBox(0, 0, width, height)
    keep_out = db.DBox(0.40 * width - 7.5, 0.50 * height - 7.5, 0.40 * width + 7.5, 0.50 * height + 7.5)
    for layer, rects in lef["obstructions"].items():
        covered = db.Region()
        for rect in rects:
            covered.insert(db.Box(round(rect[0] * 1000), round(rect[1] * 1000), round(rect[2] * 1000), round(rect[3] * 1000)))
        covered.merge()
        holes = (db.Region(db.Box(0, 0, round(width * 1000), round(height * 1000))) - covered).merged()
        text = ", ".join(f"({box.left / 1000:.3f} {box.bottom / 1000:.3f}) to ({box.right / 1000:.3f} {box.top / 1000:.3f})"
                         for box in (polygon.bbox() for polygon in holes.each()))
        out.append(f"obstruction {layer}: {len(rects)} rectangles, " + (f"open {text}" if text else "whole outline"))
        if layer in KEEP_OUT_LAYERS:
            expected = db.Region(db.Box(round(keep_out.left * 1000), round(keep_out.bottom * 1000),
                                        round(keep_out.right * 1000), round(keep_out.top * 1000)))
            if not (expected - holes).is_empty() or (holes - expected).area() > 0.1 * expected.area():
                problems.append(f"LEF obstruction on {layer} does not leave the keep-out {keep_out} open")
    for layer in KEEP_OUT_LAYERS:
        if layer not in lef["obstructions"]:
            problems.append(f"LEF has no obstruction on {layer}")
    out.append(f"keep-out expected at {keep_out.left:.3f} {keep_out.bottom:.3f} to {keep_out.right:.3f} {keep_out.top:.3f} um "
               f"(15 x 15 um, centre at 40% of the width and mid-height)")

    # ports named by the GDS labels
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        problems.append(f"{args.gds}: no cell {args.top}")
        top = layout.top_cell()
    names = layer_map(args.lyt)
    number_to_name = {value: key for key, value in names.items()}
    labels = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels[text.string].append((number_to_name.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"),
                                        text.x * layout.dbu, text.y * layout.dbu))
    box = top.dbbox()
    out.append(f"GDS {args.gds}: cell {top.name}, {box.width():.3f} x {box.height():.3f} um, {len(labels)} labelled ports")
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        problems.append(f"GDS outline {box.width():.3f} x {box.height():.3f} um differs from the LEF's")

    # each signal label on its LEF pin
    astray = []
    for name, places in labels.items():
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        for layer, x, y in places:
            if not any(shape[0] == layer.split(".")[0] and shape[1] - 0.001 <= x <= shape[3] + 0.001
                       and shape[2] - 0.001 <= y <= shape[4] + 0.001 for shape in pin["shapes"]):
                astray.append(f"{name} on {layer} at {x:.3f} {y:.3f}")
    if astray:
        problems.append(f"{len(astray)} GDS labels lie off their LEF pin, first {astray[0]}")
    out.append(f"GDS labels off their LEF pin: {len(astray)}")

    # keep-out free of the block's own M1 to M4 shapes in the GDS
    search = db.Box(round(keep_out.left / layout.dbu), round(keep_out.bottom / layout.dbu),
                    round(keep_out.right / layout.dbu), round(keep_out.top / layout.dbu)).enlarged(-1, -1)
    inside = 0
    for layer in KEEP_OUT_LAYERS:
        index = layout.find_layer(*names[layer])
        if index is None:
            continue
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, search, True)) & db.Region(search)
        inside += region.count()
        if not region.is_empty():
            problems.append(f"GDS has {region.count()} shapes on {layer} inside the keep-out")
    out.append(f"GDS shapes on M1 to M4 inside the keep-out: {inside}")

    # same ports in the three views
    netlist = netlist_ports(args.netlist, args.top, problems)
    out.append(f"netlist {args.netlist}: {len(netlist)} port bits")
    views = {"LEF": set(signal), "GDS": set(labels) - set(supply), "netlist": netlist}
    for first, second in (("LEF", "GDS"), ("LEF", "netlist"), ("GDS", "netlist")):
        only = sorted(views[first] - views[second])
        if only:
            problems.append(f"{len(only)} ports in the {first} and not in the {second}: {only[:5]}")
    if set(supply) - set(labels):
        problems.append(f"supply pins without a GDS label: {sorted(set(supply) - set(labels))}")
    out.append(f"port sets: LEF {len(views['LEF'])}, GDS {len(views['GDS'])}, netlist {len(views['netlist'])}, "
               f"supply LEF {sorted(supply)} GDS {sorted(set(labels) & set(supply))}")

    print("\n".join(out))
    for problem in problems:
        print(f"problem: {problem}")
    print("VIEWS REPORT FAIL" if problems else "VIEWS REPORT PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
