import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defnets  # noqa: E402

flow = os.environ["REVB_FLOW"]
fill_rules = os.environ["FILL_RULES"]
ROUTED_LAYERS = ("Metal1", "Metal2", "Metal3")

with open(f"{flow}/route_plan.tsv") as table:
    plan = {row["net"]: row["handling"] for row in csv.DictReader(table, delimiter="\t")}

with open(f"{flow}/7_2_scratch.def") as source:
    scratch = source.readlines()
scratch_nets = defnets.split_nets(scratch)
with open(f"{flow}/7_1_pruned.def") as source:
    lines = source.readlines()
entries = defnets.split_nets(lines)


def scratch_routing(name):
    if name not in scratch_nets:
        sys.exit(f"ECO-ERROR net {name} is missing from the routed scratch design")
    head, routing = defnets.net_parts(scratch, scratch_nets[name])
    elements = defnets.parse_routing(routing)
    if not elements:
        sys.exit(f"ECO-ERROR net {name} was not routed")
    for element in elements:
        layers = [element["layer"]] + (list(defnets.via_layers(element["via"])) if "via" in element else [])
        if any(layer not in ROUTED_LAYERS for layer in layers):
            sys.exit(f"ECO-ERROR net {name} was routed on {layers}")
    return elements


# LEFT-OVER VIOLATIONS
with open(f"{flow}/7_2_route_drc.rpt") as report:
    text = report.read()
for kind, sources in re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n", text):
    sys.exit(f"ECO-ERROR routing left a {kind} between {sources}")
if text.strip():
    sys.exit("ECO-ERROR unparsed routing report")
print("routing markers: 0")

# Each branch ends on a block pin over its held net, where a Via2 joins the two.
with open(f"{flow}/tap_points.tsv") as table:
    tap_points = {row["net"]: row for row in csv.DictReader(table, delimiter="\t")}

# WIRING
# New and rerouted nets take their wiring from the scratch design. A held net that gained pins
# keeps its wiring and adds its branch's.
new_elements = []
statements = 0
for name, handling in plan.items():
    if handling == "cut":
        continue
    first, last = entries[name]
    head, routing = defnets.net_parts(lines, (first, last))
    if handling in ("route", "reroute"):
        elements = scratch_routing(name)
        kept = []
    else:
        point = tap_points[name]
        elements = scratch_routing(f"{name}__tap") + [
            {"layer": "Metal2", "points": [(int(point["x"]), int(point["y"]), None)], "via": point["via"]}]
        kept = defnets.parse_routing(routing)
    new_elements += elements
    statements += len(elements)
    lines[first] = head + "\n" + defnets.format_routing(kept + elements) + " ;\n"
    for number in range(first + 1, last + 1):
        lines[number] = ""
print(f"wiring statements added: {statements}")

# FILL
# Fill is removed only where it comes nearer a new wire or via than the fill rules' spacing to other
# metal. Via pads are taken as the largest pad of the kit's Via1 and Via2 cells.
with open(fill_rules) as table:
    rules = json.load(table)["layers"]
spacing = {layer: int(rules[layer]["non-opc"]["space_to_non_fill"] * 1000) for layer in ROUTED_LAYERS}
pad = 360
boxes = {layer: [] for layer in ROUTED_LAYERS}
for element in new_elements:
    for layer, xmin, ymin, xmax, ymax in defnets.element_boxes(element):
        boxes[layer].append((xmin, ymin, xmax, ymax))
    if "via" in element:
        x, y, ext = element["points"][-1]
        for layer in defnets.via_layers(element["via"]):
            boxes[layer].append((x - pad, y - pad, x + pad, y + pad))

extent = {layer: (min(box[0] for box in items), min(box[1] for box in items),
                  max(box[2] for box in items), max(box[3] for box in items)) if items else None
          for layer, items in boxes.items()}

fill_start = next(number for number, line in enumerate(lines) if line.startswith("FILLS "))
fill_end = next(number for number in range(fill_start, len(lines)) if lines[number].startswith("END FILLS"))
pattern = re.compile(r"^\s+- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*$")
removed = {layer: 0 for layer in ROUTED_LAYERS}
count = 0
for number in range(fill_start + 1, fill_end):
    match = pattern.match(lines[number])
    if not match:
        sys.exit(f"ECO-ERROR unparsed fill line: {lines[number].strip()}")
    layer = match.group(1)
    count += 1
    if layer not in boxes:
        continue
    xmin, ymin, xmax, ymax = (int(value) for value in match.groups()[1:])
    gap = spacing[layer]
    outer = extent[layer]
    if not outer or xmin >= outer[2] + gap or xmax <= outer[0] - gap or ymin >= outer[3] + gap \
            or ymax <= outer[1] - gap:
        continue
    if any(xmin < box[2] + gap and xmax > box[0] - gap and ymin < box[3] + gap and ymax > box[1] - gap
           for box in boxes[layer]):
        lines[number] = ""
        removed[layer] += 1
        count -= 1
lines[fill_start] = f"FILLS {count} ;\n"
for layer in ROUTED_LAYERS:
    print(f"fill shapes removed on {layer}: {removed[layer]}")

with open(f"{flow}/7_2_route.def", "w") as output:
    output.writelines(lines)
