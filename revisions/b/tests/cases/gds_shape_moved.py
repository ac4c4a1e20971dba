import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", default="1/22")
parser.add_argument("--offset", type=float, default=0.5, help="um along x")
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"error: no cell {args.top} in {args.input}")
number, datatype = (int(field) for field in args.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None:
    sys.exit(f"error: no layer {args.layer} in {args.input}")

# FIRST INSTANCE ON THE LAYER
# Instances are taken in order of position, so the same input always loses the same shape.
candidates = [instance for instance in top.each_inst() if not instance.cell.shapes(layer).is_empty()]
if not candidates:
    sys.exit(f"error: no instance in {args.top} has shapes of its own on {args.layer}")
instance = min(candidates, key=lambda candidate: (candidate.trans.disp.x, candidate.trans.disp.y))
instance.explode()
unit = instance.cell

# MOVED COPY
# Only this one placement takes the copy, whose shapes on the layer are shifted.
moved = layout.create_cell(f"{unit.name}_moved")
moved.copy_shapes(unit)
moved.copy_instances(unit)
shift = db.DTrans(args.offset, 0.0).to_itype(layout.dbu)
moved.shapes(layer).transform(shift)
instance.cell_index = moved.cell_index()

layout.write(args.output)
print(f"moved the {args.layer} shapes of {unit.name} at {instance.dcplx_trans.disp} by {args.offset} um along x")
