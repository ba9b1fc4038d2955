import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARGIN = 14.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "keep_out": []}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif re.match(r"(COMPONENTS|PINS|BLOCKAGES) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif section == "PINS":
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    pin = {"name": found.group(1), "special": "SPECIAL" in line}
                found = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and pin is not None:
                    pin["layer"] = found.group(1)
                    pin["box"] = [int(value) for value in found.groups()[1:]]
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and pin is not None:
                    pin["at"] = (int(found.group(1)), int(found.group(2)))
                    design["pins"].append(pin)
                    pin = None
            elif section == "BLOCKAGES":
                found = re.match(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if found:
                    design["keep_out"].append([int(value) for value in found.groups()])
    return design


# memories named by their unit and lane or bank
def unit_label(name):
    parts = name.split(".")
    unit = parts[1].removeprefix("u_") if len(parts) > 1 else parts[0]
    detail = parts[2] if len(parts) > 3 else ""
    index = re.search(r"\[(\d+)\]", detail)
    if index:
        return f"{unit} {index.group(1)}"
    if detail.startswith("u_bitmap_"):
        return f"{unit} {detail.removeprefix('u_bitmap_')}"
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--spares-used", help="list of spare cells wired by an ECO; islands are then drawn")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("kvx_rx_floorplan")
    layers = {name: layout.layer(number, 0, name) for number, name in
              enumerate(["outline", "cells", "macros", "keep_out", "pins", "labels", "edges", "islands",
                         "islands_used"], 1)}

    x0, y0, x1, y1 = design["die"]
    top.shapes(layers["outline"]).insert(db.Box(x0, y0, x1, y1))

    # logic cells, without fill, decap and taps, and memories named by unit
    macros = 0
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if re.match(r"fake(ram|regfile)", master):
            top.shapes(layers["macros"]).insert(box)
            upright = 1 if box.height() > box.width() else 0
            label = unit_label(name)
            length = (max(box.width(), box.height()) / dbu - 3.0) / (0.8 * len(label))
            text = db.Text(label, db.Trans(upright, False, db.Vector(box.center().x, box.center().y)))
            text.size = round(min(3.0, length) * dbu)
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers["labels"]).insert(text)
            macros += 1
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            top.shapes(layers["cells"]).insert(box)
    if macros != 13:
        raise SystemExit(f"found {macros} memories, expected 13")

    # spare islands, the ones with wired spares filled
    islands = {}
    used = set()
    if args.spares_used:
        with open(args.spares_used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        for name, master, x, y, orient in design["components"]:
            found = re.match(r"spare_(\d+)_", name)
            if found:
                width, height = (round(value * dbu) for value in sizes[master])
                box = db.Box(x, y, x + width, y + height)
                index = int(found.group(1))
                islands[index] = islands[index] + box if index in islands else box
        missing = used - {name for name, *_ in design["components"]}
        if not islands or missing:
            raise SystemExit(f"spare islands {len(islands)}, used spares not in the layout: {sorted(missing)}")
        used_islands = {int(re.match(r"spare_(\d+)_", name).group(1)) for name in used}
        for index, box in islands.items():
            mark = box.enlarged(round(1.0 * dbu), round(1.0 * dbu))
            top.shapes(layers["islands_used" if index in used_islands else "islands"]).insert(mark)

    # keep-out, the one hard placement blockage
    if len(design["keep_out"]) != 1:
        raise SystemExit(f"found {len(design['keep_out'])} hard placement blockages, expected the keep-out alone")
    box = db.Box(*design["keep_out"][0])
    top.shapes(layers["keep_out"]).insert(box)
    text = db.Text("keep-out", db.Trans(db.Vector(box.center().x, box.center().y)))
    text.size = round(2.5 * dbu)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(text)

    # signal pins drawn 2 um deep into the outline, so that each edge's groups show at this scale
    depth = round(2.0 * dbu)
    signal = [pin for pin in design["pins"] if not pin["special"]]
    for pin in signal:
        x, y = pin["at"]
        left, bottom, right, top_edge = pin["box"]
        if x - x0 < depth:
            mark = db.Box(x0, y + bottom, x0 + depth, y + top_edge)
        elif x1 - x < depth:
            mark = db.Box(x1 - depth, y + bottom, x1, y + top_edge)
        elif y - y0 < depth:
            mark = db.Box(x + left, y0, x + right, y0 + depth)
        else:
            mark = db.Box(x + left, y1 - depth, x + right, y1)
        top.shapes(layers["pins"]).insert(mark.enlarged(round(0.1 * dbu), round(0.1 * dbu)))
    if len(signal) < 1000:
        raise SystemExit(f"found {len(signal)} signal pins")

    # edge names outside the outline
    margin = round(MARGIN * dbu)
    for label, x, y, angle in (("port MAC", x0 - margin // 2, (y0 + y1) // 2, 1),
                               ("NoC", x1 + margin // 2, (y0 + y1) // 2, 1),
                               ("scheduler and APB", (x0 + x1) // 2, y1 + margin // 2, 0),
                               ("clocks, resets and scan", (x0 + x1) // 2, y0 - margin // 2, 0)):
        text = db.Text(label, db.Trans(angle, False, db.Vector(x, y)))
        text.size = round(5.0 * dbu)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["edges"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("bitmap-oversampling", "2")
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = {"outline": ("#000000", 1, 2), "cells": ("#b9cfe6", 0, 0), "macros": ("#b03a2e", 1, 2),
              "keep_out": ("#e67e22", 5, 2), "pins": ("#1e8449", 0, 0), "labels": ("#000000", 1, 1),
              "edges": ("#000000", 1, 1), "islands": ("#6c3483", 1, 2), "islands_used": ("#6c3483", 0, 2)}
    for name, (color, pattern, width) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(x0 / dbu - MARGIN, y0 / dbu - MARGIN, x1 / dbu + MARGIN, y1 / dbu + MARGIN)
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
    spares = f", {len(islands)} spare islands, {len(used)} spares used" if islands else ""
    print(f"floorplan picture {args.out}: {macros} memories, {len(signal)} pins{spares}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
