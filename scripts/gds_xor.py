import argparse
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

PURPOSES = {"pin", "label", "net", "blockage"}


def layer_names(lyp_path):
    names = {}
    for properties in tree.parse(lyp_path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        title = properties.findtext("name") or ""
        number = re.match(r"(\d+)/(\d+)@", source)
        found = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", title)
        if not number or not found:
            continue
        words = found.group(1).split()
        if words[-1].lower() == "drawing":
            name = " ".join(words[:-1])
        elif words[-1].lower() in PURPOSES and len(words) > 1:
            name = " ".join(words[:-1]) + "." + words[-1].lower()
        else:
            name = " ".join(words)
        names[(int(number.group(1)), int(number.group(2)))] = name
    if not names:
        raise ValueError(f"{lyp_path}: no layer names")
    return names


def flat_texts(layout, top, index):
    texts = set()
    if index is None:
        return texts
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        texts.add((text.string, text.x, text.y))
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--top", default="kvx_rx")
    parser.add_argument("--allow", default="", help="layer names that may differ, separated by spaces or commas")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile size in um")
    args = parser.parse_args()
    problems = []
    start = time.time()

    names = layer_names(args.lyp)
    by_name = {name: number for number, name in names.items()}
    allowed = [name for name in re.split(r"[\s,]+", args.allow) if name]
    for name in allowed:
        if name not in by_name:
            problems.append(f"allowed layer {name} is not in {args.lyp}")

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            raise ValueError(f"{path}: no cell {args.top}")
        layouts.append((layout, top))
    (first, first_top), (second, second_top) = layouts
    if abs(first.dbu - second.dbu) > 1e-12:
        raise ValueError(f"database units differ: {first.dbu} and {second.dbu} um")
    print(f"first {args.first}, second {args.second}, cell {args.top} flattened with its cells, "
          f"read in {time.time() - start:.0f} s")

    numbers = sorted({(info.layer, info.datatype) for layout, _ in layouts
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"{'layer':>8}  {'name':14} {'shapes first':>13} {'shapes second':>13} {'xor polygons':>12} "
          f"{'xor area um2':>13} {'texts differing':>15}")
    changed = []
    for number in numbers:
        indexes = [layout.find_layer(*number) for layout, _ in layouts]

        # xor by tiles, merged afterwards so that a shape cut by a tile edge counts once
        result = db.Region()
        counts = []
        processor = db.TilingProcessor()
        for label, (layout, top), index in zip(("a", "b"), layouts, indexes):
            if index is None:
                processor.input(label, db.Region())
                counts.append(0)
            else:
                processor.input(label, db.RecursiveShapeIterator(layout, top, index))
                counts.append(db.Region(db.RecursiveShapeIterator(layout, top, index)).count())
        processor.output("result", result)
        processor.tile_size(args.tile, args.tile)
        processor.dbu = first.dbu
        processor.threads = args.threads
        processor.queue("_output(result, a ^ b)")
        processor.execute(f"xor {number[0]}/{number[1]}")
        result.merge()
        area = result.area() * first.dbu * first.dbu

        texts = [flat_texts(layout, top, index) for (layout, top), index in zip(layouts, indexes)]
        texts_differing = len(texts[0] ^ texts[1])

        name = names.get(number, "(no name)")
        print(f"{number[0]:>5}/{number[1]:<3} {name:14} {counts[0]:13d} {counts[1]:13d} {result.count():12d} "
              f"{area:13.4f} {texts_differing:15d}")
        if not result.is_empty() or texts_differing:
            changed.append((number, name))
            box = result.bbox()
            if not result.is_empty():
                print(f"          differences within ({box.left * first.dbu:.3f} {box.bottom * first.dbu:.3f}) to "
                      f"({box.right * first.dbu:.3f} {box.top * first.dbu:.3f}) um")

    print("changed layers: " + (", ".join(f"{name} ({layer}/{datatype})" for (layer, datatype), name in changed)
                                 if changed else "none"))
    print("allowed to change: " + (" ".join(allowed) if allowed else "none"))
    for number, name in changed:
        if name not in allowed:
            problems.append(f"layer {name} ({number[0]}/{number[1]}) differs and is not allowed to")
    print(f"time {time.time() - start:.0f} s with {args.threads} threads")
    for problem in problems:
        print(f"problem: {problem}")
    print("MASK XOR FAIL" if problems else "MASK XOR PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, tree.ParseError) as error:
        print(f"problem: {error}")
        print("MASK XOR FAIL")
        sys.exit(1)
