import csv
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defnets  # noqa: E402

flow = os.environ["REVB_FLOW"]
platform = os.environ["PLATFORM_DIR"]
threads = int(os.environ.get("ECO_THREADS", "4"))

tech = Tech()
tech.readLef(f"{platform}/lef/sg13g2_tech.lef")
tech.readLef(f"{platform}/lef/sg13g2_stdcell.lef")
for lef in os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{flow}/7_1_pruned.def")
block = design.getBlock()


def run(command):
    design.evalTclString(command)


# CHANGED NETS
# route: a new net. reroute: a net that lost a pin and has no wiring above Metal3, routed again
# whole. cut: a net whose branch to a lost pin was cut back, held as it is now. tap: a held net
# that gained pins, which are joined to its nearest old pin by a branch of their own.
with open(f"{flow}/route_plan.tsv") as table:
    plan = {row["net"]: row["handling"] for row in csv.DictReader(table, delimiter="\t")}
with open(f"{flow}/changed_nets.tsv") as table:
    added = {row["net"]: row["added"] for row in csv.DictReader(table, delimiter="\t")}
for name in plan:
    if block.findNet(name) is None:
        sys.exit(f"ECO-ERROR changed net {name} is not in the patched design")


def find_iterm(pin):
    inst_name, term = pin.rsplit("/", 1)
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
    if inst is None:
        sys.exit(f"ECO-ERROR no instance {inst_name}")
    return inst.findITerm(term)


def center(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


taps = {}
for name, handling in plan.items():
    if handling != "tap":
        continue
    net = block.findNet(name)
    new_pins = [find_iterm(pin) for pin in added[name].split(",")]
    points = [center(iterm) for iterm in new_pins]
    tap = odb.dbNet_create(block, f"{name}__tap")
    tap.setSigType("SIGNAL")
    for iterm in new_pins:
        iterm.disconnect()
        iterm.connect(tap)
    target = (sum(x for x, y in points) // len(points), sum(y for x, y in points) // len(points))
    taps[name] = (tap, target)

# HELD NETS
# Every other net keeps its wiring as special wiring, which the router treats as fixed metal. Its
# shapes are copied one by one, so the obstacles are exactly the wires of revision A.
held = 0
for net in block.getNets():
    if net.isSpecial() or plan.get(net.getName()) in ("route", "reroute") or net.getName().endswith("__tap"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = shape.point.getX(), shape.point.getY()
                if item.getTechVia() is not None:
                    odb.dbSBox_create(swire, item.getTechVia(), x, y, "STRIPE")
                else:
                    odb.dbSBox_create(swire, item.getVia(), x, y, "STRIPE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                  item.xMax(), item.yMax(), "STRIPE")
    # A wider spacing of the net's own rule is kept by widening its held shapes.
    rule = net.getNonDefaultRule()
    if rule is not None:
        for box in list(swire.getWires()):
            if box.isVia():
                continue
            layer = box.getTechLayer()
            layer_rule = rule.getLayerRule(layer)
            extra = layer_rule.getSpacing() - layer.getSpacing() if layer_rule is not None else 0
            if extra > 0:
                odb.dbSBox_create(swire, layer, box.xMin() - extra, box.yMin() - extra,
                                  box.xMax() + extra, box.yMax() + extra, "STRIPE")
                odb.dbSBox_destroy(box)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"held nets: {held}")

# The path iterator leaves out the patch rectangles of a wire, so they are read from the DEF.
with open(f"{flow}/7_1_pruned.def") as source:
    lines = source.readlines()
patches = 0
for name, span in defnets.split_nets(lines).items():
    text = "".join(lines[span[0]:span[1] + 1])
    if "RECT" not in text or plan.get(name.replace("\\", "")) in ("route", "reroute") \
            or plan.get(name) in ("route", "reroute"):
        continue
    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
    head, routing = defnets.net_parts(lines, span)
    swires = list(net.getSWires())
    swire = swires[0] if swires else odb.dbSWire_create(net, "ROUTED")
    for element in defnets.parse_routing(routing):
        if "rect" in element:
            for layer, xmin, ymin, xmax, ymax in defnets.element_boxes(element):
                odb.dbSBox_create(swire, block.getTech().findLayer(layer), xmin, ymin, xmax, ymax, "STRIPE")
                patches += 1
print(f"patch rectangles held: {patches}")

for name, handling in plan.items():
    wire = block.findNet(name).getWire()
    if handling == "reroute" and wire is not None:
        odb.dbWire_destroy(wire)

# TAPS
# A branch must end on its held net's metal, which the router sees as another net's. The branch
# gets a block pin on Metal2 under a straight piece of the held wire's Metal3 nearest its new pins,
# where Metal2 is free. The splice then drops a Via2 there, whose pads are the pin and a piece of
# the held wire, so the branch never runs beside its own net. Only Metal3 takes a branch: its
# wire is as wide as the Via2 pad across it, while a Via2 in the middle of a Metal2 wire is
# 10 nm wider than the wire and leaves steps that break the spacing rules.
dbu = block.getDbUnitsPerMicron()
tech_layers = {name: block.getTech().findLayer(name) for name in ("Metal2", "Metal3", "Via2")}
via = block.getTech().findVia("Via2_YX")
pads = {box.getTechLayer().getName(): (box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()}
bucket = 5 * dbu
index = {}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            shapes = []
            if box.isVia():
                x, y = box.getViaXY()
                cell = box.getTechVia() or box.getBlockVia()
                for part in cell.getBoxes():
                    if part.getTechLayer() is not None and part.getTechLayer().getName() in tech_layers:
                        shapes.append((part.getTechLayer().getName(), part.xMin() + x, part.yMin() + y,
                                       part.xMax() + x, part.yMax() + y))
            elif box.getTechLayer().getName() in tech_layers:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for shape in shapes:
                for column in range(shape[1] // bucket, shape[3] // bucket + 1):
                    for row in range(shape[2] // bucket, shape[4] // bucket + 1):
                        index.setdefault((column, row), []).append((shape, net.getName()))


def crowded(layer, box, margin, own):
    for column in range((box[0] - margin) // bucket, (box[2] + margin) // bucket + 1):
        for row in range((box[1] - margin) // bucket, (box[3] + margin) // bucket + 1):
            for shape, name in index.get((column, row), []):
                if shape[0] != layer or (own is not None and name == own):
                    continue
                if shape[1] < box[2] + margin and shape[3] > box[0] - margin and \
                        shape[2] < box[3] + margin and shape[4] > box[1] - margin:
                    return True
    return False


tracks = {name: block.findTrackGrid(tech_layers[name]) for name in ("Metal2", "Metal3")}
tap_pins = []
tap_points = []
spacing = int(0.21 * dbu)
for name, (tap, target) in taps.items():
    best = None
    for swire in block.findNet(name).getSWires():
        own_vias = [box.getViaXY() for box in swire.getWires() if box.isVia()]
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "Metal3":
                continue
            layer = box.getTechLayer().getName()
            other = "Metal3" if layer == "Metal2" else "Metal2"
            vertical = box.getDY() > box.getDX()
            if vertical:
                middle = (box.xMin() + box.xMax()) // 2
                spots = [(middle, y) for y in tracks["Metal3"].getGridY() if box.yMin() + dbu // 2 <= y <= box.yMax() - dbu // 2]
            else:
                middle = (box.yMin() + box.yMax()) // 2
                spots = [(x, middle) for x in tracks["Metal2"].getGridX() if box.xMin() + dbu // 2 <= x <= box.xMax() - dbu // 2]
            for point in spots:
                if any(abs(point[0] - x) + abs(point[1] - y) < dbu // 2 for x, y in own_vias):
                    continue
                reach = abs(point[0] - target[0]) + abs(point[1] - target[1])
                if best is not None and reach >= best[0]:
                    continue
                pad = pads[other]
                pin_box = (point[0] + pad[0], point[1] + pad[1], point[0] + pad[2], point[1] + pad[3])
                cut = pads["Via2"]
                cut_box = (point[0] + cut[0], point[1] + cut[1], point[0] + cut[2], point[1] + cut[3])
                if crowded(other, pin_box, spacing, None) or crowded("Via2", cut_box, int(0.22 * dbu), None):
                    continue
                best = (reach, layer, other, point, pin_box)
    if best is None:
        sys.exit(f"ECO-ERROR no free place on the held wire for the branch of {name}")
    reach, layer, other, point, pin_box = best
    term = odb.dbBTerm_create(tap, f"{name}__tap")
    term.setIoType("INOUT")
    term.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(term)
    odb.dbBox_create(bpin, tech_layers[other], *pin_box)
    bpin.setPlacementStatus("FIRM")
    tap_pins.append(pin_box)
    tap_points.append((name, point))
    print(f"tap {name}: branch to {other} over {layer} at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}), "
          f"{reach / dbu:.1f} um from its new pins")

with open(f"{flow}/tap_points.tsv", "w") as table:
    table.write("net\tx\ty\tvia\n")
    for name, point in tap_points:
        table.write(f"{name}\t{point[0]}\t{point[1]}\tVia2_YX\n")

# WINDOW
# Only the neighbourhood of the changed pins matters to the router, so everything else is dropped
# from this scratch copy to save time.
margin = int(os.environ.get("ECO_WINDOW_UM", "0")) * block.getDbUnitsPerMicron()
if margin:
    xs, ys = [], []
    for net in [block.findNet(name) for name, handling in plan.items() if handling != "cut"] + [tap for tap, target in taps.values()]:
        if net.getName() in taps:
            continue
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            xs += [box.xMin(), box.xMax()]
            ys += [box.yMin(), box.yMax()]
    for box in tap_pins:
        xs += [box[0], box[2]]
        ys += [box[1], box[3]]
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    print(f"window: {window}")

    def outside(box):
        return (box.xMax() < window[0] or box.xMin() > window[2] or box.yMax() < window[1]
                or box.yMin() > window[3])

    dropped = 0
    for inst in list(block.getInsts()):
        if outside(inst.getBBox()):
            odb.dbInst_destroy(inst)
            dropped += 1
    for net in block.getNets():
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if outside(box):
                    odb.dbSBox_destroy(box)
    print(f"instances dropped outside the window: {dropped}")

# Fill is cleared here and put back later wherever it keeps clear of the new wires.
fills = list(block.getFills())
for fill in fills:
    odb.dbFill_destroy(fill)
print(f"fill shapes set aside: {len(fills)}")

# ROUTING
run(f"set_routing_layers -signal {os.environ.get('ECO_LAYERS', 'Metal1-Metal3')}")

# Under each supply strap a via stack closes Metal2 on every rail, so a wire cannot run along
# Metal2 there. The global router is told, and the detailed router follows its guides.
dbu = block.getDbUnitsPerMicron()
columns = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia() or sbox.getBlockVia() is None:
                continue
            if not any(box.getTechLayer().getName() == "Metal2" for box in sbox.getBlockVia().getBoxes()):
                continue
            columns.add((sbox.xMin(), sbox.xMax()))
die = block.getDieArea()
for low, high in sorted(columns):
    if high - low < 2 * dbu:
        continue
    run(f"set_global_routing_region_adjustment {{{low / dbu} {die.yMin() / dbu} {high / dbu} {die.yMax() / dbu}}} "
        f"-layer Metal2 -adjustment 1.0")
print(f"supply strap columns closed to Metal2 in global routing: {len(columns)}")
run("global_route -allow_congestion -verbose")
run(f"set_thread_count {threads}")
run(f"detailed_route "
    f"-droute_end_iter {os.environ.get('ECO_ITERATIONS', '30')} -output_drc {flow}/7_2_route_drc.rpt -verbose 1")
run(f"write_def {flow}/7_2_scratch.def")
