import re

# Regular wiring of a DEF NETS entry as a list of elements, each one statement of the form that
# OpenROAD writes: a segment, a via or a patch rectangle at a point.

VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}

HALF_WIDTH = {"Metal1": 80, "Metal2": 100, "Metal3": 100, "Metal4": 100, "Metal5": 100}

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)"
STATEMENT = re.compile(
    r"^(?P<layer>\S+)\s+" + POINT + r"(?:\s+" + POINT.replace("(\\S+)", "(\\S+)") + r")?"
    r"(?:\s+(?P<rect>RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\))|\s+(?P<via>[A-Za-z]\S*))?\s*$")


class DefError(Exception):
    pass


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name == prefix or name.startswith(prefix + "_"):
            return layers
    raise DefError(f"unknown via {name}")


def parse_routing(text):
    """Elements of the text after '+ ROUTED', statements split on NEW."""
    elements = []
    for statement in re.split(r"\bNEW\b", text):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise DefError(f"unparsed wiring statement: {statement}")
        groups = match.groups()
        layer = groups[0]
        x1, y1, ext1 = int(groups[1]), int(groups[2]), groups[3]
        element = {"layer": layer, "points": [(x1, y1, None if ext1 is None else int(ext1))]}
        if groups[4] is not None:
            x2 = x1 if groups[4] == "*" else int(groups[4])
            y2 = y1 if groups[5] == "*" else int(groups[5])
            ext2 = groups[6]
            element["points"].append((x2, y2, None if ext2 is None else int(ext2)))
        if match.group("rect"):
            element["rect"] = tuple(int(value) for value in groups[8:12])
        if match.group("via"):
            element["via"] = match.group("via")
            via_layers(element["via"])
        if len(element["points"]) == 1 and "rect" not in element and "via" not in element:
            raise DefError(f"a point without via or rectangle: {statement}")
        elements.append(element)
    return elements


def format_element(element):
    points = " ".join(
        f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )" for x, y, ext in element["points"])
    text = f"{element['layer']} {points}"
    if "rect" in element:
        text += " RECT ( {} {} {} {} )".format(*element["rect"])
    if "via" in element:
        text += f" {element['via']}"
    return text


def format_routing(elements):
    if not elements:
        return ""
    lines = ["      + ROUTED " + format_element(elements[0])]
    lines += ["      NEW " + format_element(element) for element in elements[1:]]
    return "\n".join(lines)


def split_nets(lines):
    """Index of each net entry of the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            current = match.group(1)
            entries[current] = [number, number]
        elif current is not None:
            entries[current][1] = number
    return entries


def net_parts(lines, span):
    """Connections and other keywords of a net, and the text of its routing."""
    text = "".join(lines[span[0]:span[1] + 1]).rstrip()
    if not text.endswith(";"):
        raise DefError(f"net entry does not end in ';': {text[:80]}")
    text = text[:-1]
    if "+ ROUTED" not in text:
        return text.rstrip(), ""
    head, routing = text.split("+ ROUTED", 1)
    if re.search(r"\+ (FIXED|COVER|SHIELD|NOSHIELD|SUBNET)", routing):
        raise DefError(f"unsupported wiring keyword in {head.split()[1]}")
    return head.rstrip(), routing


def element_boxes(element):
    """Metal rectangles of an element: (layer, xmin, ymin, xmax, ymax)."""
    layer = element["layer"]
    x, y, ext = element["points"][0]
    if "rect" in element:
        dx1, dy1, dx2, dy2 = element["rect"]
        return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    if len(element["points"]) == 1:
        return []
    (x1, y1, e1), (x2, y2, e2) = element["points"]
    half = HALF_WIDTH.get(layer)
    if half is None:
        raise DefError(f"no width for {layer}")
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        low, high = (x1, e1), (x2, e2)
        if x1 > x2:
            low, high = high, low
        return [(layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)]
    if x1 == x2:
        low, high = (y1, e1), (y2, e2)
        if y1 > y2:
            low, high = high, low
        return [(layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])]
    raise DefError(f"diagonal segment in {format_element(element)}")


def contacts(element):
    """Where an element can meet others: (layer, (x1, y1), (x2, y2)) lines and points."""
    layer = element["layer"]
    points = [(x, y) for x, y, ext in element["points"]]
    found = []
    if len(points) == 2 and "rect" not in element:
        found.append((layer, points[0], points[1]))
    if "via" in element:
        point = points[-1]
        for via_layer in via_layers(element["via"]):
            found.append((via_layer, point, point))
    return found


def on_line(point, start, end):
    x, y = point
    return min(start[0], end[0]) <= x <= max(start[0], end[0]) and \
        min(start[1], end[1]) <= y <= max(start[1], end[1]) and \
        (start[0] == end[0] == x or start[1] == end[1] == y)


def touching(first, second):
    for layer_a, start_a, end_a in contacts(first):
        for layer_b, start_b, end_b in contacts(second):
            if layer_a != layer_b:
                continue
            if on_line(start_b, start_a, end_a) or on_line(end_b, start_a, end_a) or \
                    on_line(start_a, start_b, end_b) or on_line(end_a, start_b, end_b):
                return True
    return False
