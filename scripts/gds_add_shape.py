import argparse
import sys

import klayout.db as db

from gds_xor import layer_names

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--lyp", required=True)
parser.add_argument("--layer", required=True, help="layer name in the layer properties, such as M6 or Active")
parser.add_argument("--top", default="kvx_rx")
parser.add_argument("--size", type=float, default=1.0, help="side of the square in um")
parser.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="lower left corner in um")
args = parser.parse_args()

numbers = {name: number for number, name in layer_names(args.lyp).items()}
if args.layer not in numbers:
    sys.exit(f"layer {args.layer} is not in {args.lyp}")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.gds}: no cell {args.top}")
index = layout.layer(*numbers[args.layer])

# Without a given place the square goes on the first free place of a 2 um grid from the middle of the cell
# outwards, so that it cannot hide under a shape that is already there.
outline = top.bbox()
side = round(args.size / layout.dbu)
step = round(2.0 / layout.dbu)
margin = round(0.1 / layout.dbu)
middle_x, middle_y = outline.center().x, outline.center().y
if args.at:
    places = [(round(args.at[0] / layout.dbu), round(args.at[1] / layout.dbu))]
else:
    places = sorted(((x, y) for x in range(outline.left + step, outline.right - step, step)
                     for y in range(outline.bottom + step, outline.top - step, step)),
                    key=lambda place: (place[0] - middle_x) ** 2 + (place[1] - middle_y) ** 2)
for x, y in places:
    square = db.Box(x, y, x + side, y + side)
    if db.RecursiveShapeIterator(layout, top, index, square.enlarged(margin, margin), True).at_end():
        break
else:
    sys.exit(f"no free place for a square on {args.layer}" + (" at the given place" if args.at else ""))

top.shapes(index).insert(square)
layout.write(args.out)
print(f"added a {args.size:g} um square on {args.layer} ({numbers[args.layer][0]}/{numbers[args.layer][1]}) at "
      f"{x * layout.dbu:.3f} {y * layout.dbu:.3f} um in {args.top}")
