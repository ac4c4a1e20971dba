import os
import re
import sys

import odb
from openroad import Design, Tech

# SPARE PIN ACCESS
# Revision A's router was free to run Metal2 over a spare's output pin, which nothing used, and the
# supply stacks of the grid stand beside some inputs. A spare with a pin that no Via1 can reach
# without touching another net's Metal2 cannot be used without moving that metal, so the patch
# skips it. The pins are judged on the start database.
start = os.environ["ECO_START"]
flow = os.environ["REVB_FLOW"]

tech = Tech()
design = Design(tech)
design.readDb(start)
block = design.getBlock()
metal2 = block.getTech().findLayer("Metal2")

# Signal pins of every spare cell. The flop's clock is wired already.
pins = []
for inst in block.getInsts():
    if not re.match(r"^spare_\d+_(nand2|nor2|inv|buf|mux2|and2|xor2|flop)$", inst.getName()):
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getName() != "CLK":
            rects = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layer, rect in iterm.getGeometries() if layer.getName() == "Metal1"]
            box = iterm.getBBox()
            pins.append((inst.getName(), iterm.getMTerm().getName(),
                         (box.xMin(), box.yMin(), box.xMax(), box.yMax()), rects, iterm.isOutputSignal()))
if not pins:
    sys.exit("ECO-ERROR no spare output pins found")

# Metal2 of every routed net, bucketed by 10 um columns.
bucket = 10 * block.getDbUnitsPerMicron()
columns = {}
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            boxes = []
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() == metal2:
                        x, y = shape.point.getX(), shape.point.getY()
                        boxes.append((via_box.xMin() + x, via_box.yMin() + y,
                                      via_box.xMax() + x, via_box.yMax() + y))
            elif item.getTechLayer() == metal2:
                boxes.append((item.xMin(), item.yMin(), item.xMax(), item.yMax()))
            for box in boxes:
                for column in range(box[0] // bucket, box[2] // bucket + 1):
                    columns.setdefault(column, []).append((box, net.getName()))
                shapes += 1
# Supply stacks from the rails up to the grid hold Metal2 pads too.
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            boxes = []
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() == metal2:
                        boxes.append((via_box.xMin() + x, via_box.yMin() + y,
                                      via_box.xMax() + x, via_box.yMax() + y))
            elif sbox.getTechLayer() == metal2:
                boxes.append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
            for box in boxes:
                for column in range(box[0] // bucket, box[2] // bucket + 1):
                    columns.setdefault(column, []).append((box, net.getName()))
                shapes += 1
print(f"Metal2 shapes read: {shapes}")

# A pin can be reached where a Via1 on a Metal2 track or on the pin's centre line keeps Metal2
# spacing to every other net's Metal2. The Via1's Metal1 pad must lie inside an output pin, whose
# access the router of revision A never reserved, and its centre inside an input pin. The spare's own tie net is routed again once the
# spare is used, so it does not count.
dbu = block.getDbUnitsPerMicron()
pad_x = int(0.105 * dbu)
pad_y = int(0.145 * dbu)
spacing = int(0.21 * dbu)
step = int(0.05 * dbu)
pitch = int(0.48 * dbu)
blocked = []
for inst, term, pin, rects, output in pins:
    tie = re.sub(r"_[a-z0-9]+$", "_low", inst)
    near = []
    for column in range(pin[0] // bucket - 1, pin[2] // bucket + 2):
        for box, name in columns.get(column, []):
            if name != tie and box[0] < pin[2] + spacing + pad_x and box[2] > pin[0] - spacing - pad_x \
                    and box[1] < pin[3] + spacing + pad_y and box[3] > pin[1] - spacing - pad_y:
                near.append((box, name))
    reachable = False
    for rect in rects:
        inset_x, inset_y = (pad_x, pad_y) if output else (0, 0)
        xs = set(range((rect[0] + inset_x + pitch - 1) // pitch * pitch, rect[2] - inset_x + 1, pitch))
        xs.add((rect[0] + rect[2]) // 2)
        for x in sorted(xs):
            if x - inset_x < rect[0] or x + inset_x > rect[2]:
                continue
            ys = list(range(rect[1] + inset_y, rect[3] - inset_y + 1, step))
            if not output:
                ys.append((rect[1] + rect[3]) // 2)
            for y in ys:
                zone = (x - pad_x - spacing, y - pad_y - spacing, x + pad_x + spacing, y + pad_y + spacing)
                if not any(box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]
                           for box, name in near):
                    reachable = True
                    break
            if reachable:
                break
        if reachable:
            break
    if not reachable:
        blocked.append((inst, term, sorted({name for box, name in near})))

with open(f"{flow}/spares_blocked.tsv", "w") as table:
    table.write("spare\tpin\tmetal2_of\n")
    for inst, term, over in blocked:
        table.write(f"{inst}\t{term}\t{','.join(over)}\n")
print(f"spare pins that no Via1 reaches: {len(blocked)} of {len(pins)}")
