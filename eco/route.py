import csv
import os
import sys

import odb
from openroad import Design, Tech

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
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"held nets: {held}")

for name, handling in plan.items():
    wire = block.findNet(name).getWire()
    if handling == "reroute" and wire is not None:
        odb.dbWire_destroy(wire)

# TAPS
# A branch must end on its held net's metal. The router would see that metal as another net's, so
# a block pin of the branch's own is set on a straight piece of the held wire nearest the new pins,
# and 0.5 um of held wire either side of it is left out here. The splice keeps the whole held wire,
# which covers the pin, so the branch lands on its net's own metal.
dbu = block.getDbUnitsPerMicron()
tap_pins = []
gap = dbu // 2
pin_half = dbu // 10
for name, (tap, target) in taps.items():
    best = None
    for swire in block.findNet(name).getSWires():
        vias = [box.getViaXY() for box in swire.getWires() if box.isVia()]
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in ("Metal2", "Metal3"):
                continue
            vertical = box.getDY() > box.getDX()
            low, high = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
            if high - low < 2 * gap + 2 * pin_half + dbu // 5:
                continue
            middle = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
            along = target[1] if vertical else target[0]
            along = min(max(along, low + gap + pin_half + dbu // 10), high - gap - pin_half - dbu // 10)
            along = along // 10 * 10
            point = (middle, along) if vertical else (along, middle)
            if any(abs(point[0] - x) + abs(point[1] - y) < gap + dbu // 20 for x, y in vias):
                continue
            reach = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or reach < best[0]:
                best = (reach, box, point, vertical)
    if best is None:
        sys.exit(f"ECO-ERROR no straight piece of held wire for the branch of {name}")
    reach, box, point, vertical = best
    layer = box.getTechLayer()
    swire = box.getSWire()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbSBox_destroy(box)
    if vertical:
        odb.dbSBox_create(swire, layer, x1, y1, x2, point[1] - gap, "STRIPE")
        odb.dbSBox_create(swire, layer, x1, point[1] + gap, x2, y2, "STRIPE")
        pin_box = (x1, point[1] - pin_half, x2, point[1] + pin_half)
    else:
        odb.dbSBox_create(swire, layer, x1, y1, point[0] - gap, y2, "STRIPE")
        odb.dbSBox_create(swire, layer, point[0] + gap, y1, x2, y2, "STRIPE")
        pin_box = (point[0] - pin_half, y1, point[0] + pin_half, y2)
    term = odb.dbBTerm_create(tap, f"{name}__tap")
    term.setIoType("INOUT")
    term.setSigType("SIGNAL")
    bpin = odb.dbBPin_create(term)
    odb.dbBox_create(bpin, layer, *pin_box)
    bpin.setPlacementStatus("FIRM")
    tap_pins.append(pin_box)
    print(f"tap {name}: branch to {layer.getName()} at ({point[0] / dbu:.3f}, {point[1] / dbu:.3f}), "
          f"{reach / dbu:.1f} um from its new pins")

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
