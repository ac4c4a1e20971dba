import csv
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defnets  # noqa: E402

flow = os.environ["REVB_FLOW"]

# PIN SHAPES
tech = Tech()
design = Design(tech)
design.readDb(f"{flow}/7_1_patch.odb")
block = design.getBlock()


def pin_rects(pin):
    inst_name, term = pin.rsplit("/", 1)
    inst = block.findInst(inst_name.replace("\\", ""))
    if inst is None:
        inst = block.findInst(inst_name)
    if inst is None:
        sys.exit(f"ECO-ERROR no instance {inst_name}")
    iterm = inst.findITerm(term)
    rects = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
             for layer, rect in iterm.getGeometries()]
    if not rects:
        sys.exit(f"ECO-ERROR {pin} has no shapes")
    return rects


def touches_pin(element, rects):
    for layer, start, end in defnets.contacts(element):
        for pin_layer, xmin, ymin, xmax, ymax in rects:
            if layer != pin_layer:
                continue
            if max(start[0], end[0]) >= xmin and min(start[0], end[0]) <= xmax and \
                    max(start[1], end[1]) >= ymin and min(start[1], end[1]) <= ymax:
                return True
    return False


# NETS
# A net that lost a pin keeps every wire that still joins its other pins. Where its wiring has no
# shape above Metal3 it is routed again whole. Otherwise the branch that led to the lost pin is cut
# back to the junction it left, so Metal4 and above stay as they were. A net that only gained pins
# keeps its wiring and gets a branch, unless it is a short net below Metal4, which is routed again
# whole because a branch would crowd its few pins.
SHORT_NET = 50000
with open(f"{flow}/changed_nets.tsv") as table:
    changed = list(csv.DictReader(table, delimiter="\t"))

with open(f"{flow}/7_1_patch.def") as source:
    lines = source.readlines()
entries = defnets.split_nets(lines)
held_layers = ("Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2")

plan = []
replace = {}
for row in changed:
    name = row["net"]
    if row["state"] == "new":
        plan.append((name, "route"))
        continue
    head, routing = defnets.net_parts(lines, entries[name])
    elements = defnets.parse_routing(routing) if routing else []
    high = any(element["layer"] in held_layers or
               ("via" in element and defnets.via_layers(element["via"])[1] in held_layers[:4])
               for element in elements)
    length = sum(abs(element["points"][1][0] - element["points"][0][0]) +
                 abs(element["points"][1][1] - element["points"][0][1])
                 for element in elements if len(element["points"]) == 2 and "rect" not in element)
    if not high and (row["removed"] != "-" or length < SHORT_NET):
        plan.append((name, "reroute"))
        continue
    if row["removed"] == "-":
        plan.append((name, "tap"))
        continue

    net = block.findNet(name.replace("\\", ""))
    if net is None:
        net = block.findNet(name)
    kept_pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                 if not iterm.getSigType() in ("POWER", "GROUND")]
    added = [] if row["added"] == "-" else row["added"].split(",")
    kept_rects = [pin_rects(pin) for pin in kept_pins if pin.replace("\\", "") not in
                  [item.replace("\\", "") for item in added]]
    removed_rects = [pin_rects(pin) for pin in row["removed"].split(",")]

    anchored = [any(touches_pin(element, rects) for rects in kept_rects) for element in elements]
    alive = [("rect" not in element) for element in elements]

    # Leaf pruning: a wire or via with at most one live neighbour and no kept pin goes.
    changed_any = True
    while changed_any:
        changed_any = False
        for index, element in enumerate(elements):
            if not alive[index] or anchored[index]:
                continue
            neighbours = sum(1 for other, item in enumerate(elements)
                             if other != index and alive[other] and defnets.touching(element, item))
            if neighbours <= 1:
                alive[index] = False
                changed_any = True

    # Trim each remaining wire to the span between its outermost contacts.
    for index, element in enumerate(elements):
        if not alive[index] or len(element["points"]) != 2 or "rect" in element or "via" in element:
            continue
        (x1, y1, e1), (x2, y2, e2) = element["points"]
        stops = []
        for other, item in enumerate(elements):
            if other == index or not alive[other]:
                continue
            for layer, start, end in defnets.contacts(item):
                if layer != element["layer"]:
                    continue
                for point in (start, end):
                    if defnets.on_line(point, (x1, y1), (x2, y2)):
                        stops.append(point)
        for rects in kept_rects:
            for layer, xmin, ymin, xmax, ymax in rects:
                if layer == element["layer"]:
                    stops += [(x1, y1), (x2, y2)]
        if not stops:
            sys.exit(f"ECO-ERROR a wire of {name} meets nothing after the cut")
        axis = 0 if y1 == y2 else 1
        low = min(stops, key=lambda point: point[axis])
        high_point = max(stops, key=lambda point: point[axis])
        start, end = ((x1, y1, e1), (x2, y2, e2)) if (x1, y1)[axis] <= (x2, y2)[axis] else \
            ((x2, y2, e2), (x1, y1, e1))
        if low[axis] > start[axis]:
            start = (low[0], low[1], None)
        if high_point[axis] < end[axis]:
            end = (high_point[0], high_point[1], None)
        element["points"] = [start, end] if start[:2] != end[:2] else [start]
        if len(element["points"]) == 1 and "via" not in element:
            alive[index] = False

    # Patches stay where a live wire or via still reaches their point.
    for index, element in enumerate(elements):
        if "rect" not in element:
            continue
        point = element["points"][0][:2]
        alive[index] = any(alive[other] and any(
            layer == element["layer"] and defnets.on_line(point, start, end)
            for layer, start, end in defnets.contacts(item))
            for other, item in enumerate(elements) if other != index)

    remaining = [element for index, element in enumerate(elements) if alive[index]]
    for rects in removed_rects:
        if any(touches_pin(element, rects) for element in remaining):
            sys.exit(f"ECO-ERROR the wiring of {name} still reaches a pin that left it")

    # The remaining wiring must still join every kept pin.
    groups = list(range(len(remaining)))

    def root(index):
        while groups[index] != index:
            index = groups[index]
        return index

    for first in range(len(remaining)):
        for second in range(first + 1, len(remaining)):
            if defnets.touching(remaining[first], remaining[second]):
                groups[root(first)] = root(second)
    reached = set()
    for rects in kept_rects:
        hits = {root(index) for index, element in enumerate(remaining)
                if "rect" not in element and touches_pin(element, rects)}
        if not hits:
            sys.exit(f"ECO-ERROR a kept pin of {name} lost its wiring")
        reached |= hits
    if len(reached) != 1:
        sys.exit(f"ECO-ERROR the cut splits {name} into {len(reached)} pieces")

    old_high = [defnets.format_element(element) for element in elements if element["layer"] in held_layers]
    print(f"{name}: {len(elements)} wiring statements, {len(remaining)} kept, "
          f"{len(old_high)} above Metal3 kept")
    replace[name] = (head, defnets.format_routing(remaining))
    plan.append((name, "tap" if added else "cut"))

# PRUNED DEF
for name, (head, routing) in replace.items():
    first, last = entries[name]
    lines[first] = head + "\n" + routing + " ;\n"
    for number in range(first + 1, last + 1):
        lines[number] = ""
with open(f"{flow}/7_1_pruned.def", "w") as output:
    output.writelines(lines)

with open(f"{flow}/route_plan.tsv", "w") as table:
    table.write("net\thandling\n")
    for name, handling in plan:
        table.write(f"{name}\t{handling}\n")
for handling in ("route", "reroute", "tap", "cut"):
    print(f"{handling}: {sum(1 for name, item in plan if item == handling)} nets")
