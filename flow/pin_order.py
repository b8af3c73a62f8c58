#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GENERATOR = "flow/pin_order.py"
EDGE_ORDER = ("north", "east", "south", "west")
PLACEMENT = ("PLACED", "FIXED", "COVER")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


# DEF

def transform(orient, x, y):
    """A pin shape's offset turned by the pin's orientation."""
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}
    if orient not in turns:
        raise PinError("unknown orientation %s" % orient)
    return turns[orient]


def section(text, name, path):
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.DOTALL | re.MULTILINE)
    if not match:
        raise PinError("%s: no %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def points(words, index):
    """The (x, y) pairs from index on, and the index after them."""
    found = []
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise PinError("point not understood near %s" % " ".join(words[index:index + 4]))
        found.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return found, index


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise PinError("pin not understood: %s" % " ".join(words[:6]))
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise PinError("pin %s: '%s' not understood" % (pin["name"], word))
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            value = words[index]
            index += 1
            if keyword == "DIRECTION":
                pin["direction"] = value
            elif keyword == "USE":
                pin["use"] = value
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index)
            if (keyword == "LAYER" and len(corners) != 2) or (keyword == "POLYGON" and len(corners) < 3):
                raise PinError("pin %s: shape on %s not understood" % (pin["name"], layer))
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in PLACEMENT:
            if port is None:
                raise PinError("pin %s is placed before it has a shape" % pin["name"])
            place, index = points(words, index)
            if len(place) != 1 or index >= len(words):
                raise PinError("pin %s: placement not understood" % pin["name"])
            port["place"] = (place[0], words[index])
            index += 1
        else:
            raise PinError("pin %s: '+ %s' not handled" % (pin["name"], keyword))
    if not pin["ports"]:
        raise PinError("pin %s has no shape" % pin["name"])
    for port in pin["ports"]:
        if port["place"] is None:
            raise PinError("pin %s is not placed" % pin["name"])
    return pin


def shapes(pin):
    """(layer, x1, y1, x2, y2) of a pin's shapes on the die, in database units."""
    placed = []
    for port in pin["ports"]:
        (origin_x, origin_y), orient = port["place"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [transform(orient, x, y) for x, y in ((x1, y1), (x2, y2))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            placed.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return placed


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise PinError("%s: no UNITS DISTANCE MICRONS" % path)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE)
    if not die:
        raise PinError("%s: no DIEAREA" % path)
    corners, _ = points(die.group(1).split(), 0)
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise PinError("%s: the die is not a rectangle" % path)
    declared, body = section(text, "PINS", path)
    pins = []
    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            pins.append(parse_pin(words))
    if len(pins) != declared:
        raise PinError("%s: PINS declares %d but holds %d" % (path, declared, len(pins)))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    return {"units": int(units.group(1)), "die": (xs[0], ys[0], xs[1], ys[1]), "pins": pins,
            "design": design.group(1) if design else "?"}


# PIN ORDER

def edge_of(box, die):
    x1, y1, x2, y2 = box
    touched = [edge for edge, touches in (("west", x1 <= die[0]), ("south", y1 <= die[1]),
                                          ("east", x2 >= die[2]), ("north", y2 >= die[3])) if touches]
    return touched


def pin_rows(layout):
    """One row a signal port, and one a shape of each supply pin."""
    units, die = layout["units"], layout["die"]
    rows, supplies = [], []
    for pin in layout["pins"]:
        placed = shapes(pin)
        if pin["use"] in ("POWER", "GROUND"):
            for layer, x1, y1, x2, y2 in placed:
                supplies.append({"name": pin["name"], "direction": pin["direction"] or "INOUT", "edge": "area",
                                 "layer": layer, "x": (x1 + x2) / 2 / units, "y": (y1 + y2) / 2 / units,
                                 "width": (x2 - x1) / units, "height": (y2 - y1) / units})
            continue
        layers = sorted({shape[0] for shape in placed})
        if len(layers) != 1:
            raise PinError("port %s has shapes on %s; one layer is expected" % (pin["name"], ", ".join(layers)))
        box = (min(s[1] for s in placed), min(s[2] for s in placed), max(s[3] for s in placed), max(s[4] for s in placed))
        edges = edge_of(box, die)
        if len(edges) != 1:
            where = "no die edge" if not edges else "the corner of " + " and ".join(edges)
            raise PinError("port %s lies on %s" % (pin["name"], where))
        if pin["direction"] is None:
            raise PinError("port %s has no direction" % pin["name"])
        rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edges[0], "layer": layers[0],
                     "x": (box[0] + box[2]) / 2 / units, "y": (box[1] + box[3]) / 2 / units,
                     "width": (box[2] - box[0]) / units, "height": (box[3] - box[1]) / units})
    if not rows:
        raise PinError("no signal port found")
    # North and south run west to east, east and west north to south, as the floorplan lists them.
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]),
                               row["x"] if row["edge"] in ("north", "south") else -row["y"]))
    supplies.sort(key=lambda row: (row["name"], row["x"], row["y"]))
    return rows, supplies


def along(row):
    return row["x"] if row["edge"] in ("north", "south") else row["y"]


def bus_groups(rows):
    """Runs of neighbouring ports of one bus, or single ports, along each edge."""
    groups = []
    for row in rows:
        match = BUS_BIT.match(row["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["name"], None)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["edge"] == row["edge"]
                and last["layer"] == row["layer"] and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["rows"].append(row)
        else:
            groups.append({"base": base, "edge": row["edge"], "layer": row["layer"], "rows": [row],
                           "bits": [bit] if bit is not None else [None]})
    return groups


def group_label(group):
    if group["bits"][0] is None:
        return "``%s``" % group["base"]
    if len(group["bits"]) == 1:
        return "``%s[%d]``" % (group["base"], group["bits"][0])
    return "``%s[%d..%d]``" % (group["base"], group["bits"][0], group["bits"][-1])


def group_pitch(group):
    places = [along(row) for row in group["rows"]]
    steps = {round(abs(b - a), 3) for a, b in zip(places, places[1:])}
    if not steps:
        return ""
    return "%.2f" % steps.pop() if len(steps) == 1 else "varies"


def write_table(rows, design, source, path):
    header = "# generated by %s from %s, ports of %s; do not edit\n" % (GENERATOR, source, design)
    lines = [header, "# port direction edge layer x_um y_um width_um height_um\n"]
    for row in rows:
        lines.append("%s %s %s %s %.3f %.3f %.3f %.3f\n" % (row["name"], row["direction"], row["edge"], row["layer"],
                                                           row["x"], row["y"], row["width"], row["height"]))
    Path(path).write_text("".join(lines))


def write_rst(rows, source, path):
    lines = [".. generated by %s from %s\n\n" % (GENERATOR, source),
             ".. list-table::\n", "   :header-rows: 1\n\n",
             "   * - edge\n", "     - ports\n", "     - layer\n", "     - first (um)\n", "     - last (um)\n",
             "     - pitch (um)\n"]
    for group in bus_groups(rows):
        first, last = along(group["rows"][0]), along(group["rows"][-1])
        axis = "x" if group["edge"] in ("north", "south") else "y"
        cells = [group_label(group), group["layer"], "%s %.2f" % (axis, first),
                 "%s %.2f" % (axis, last) if len(group["rows"]) > 1 else "", group_pitch(group)]
        lines.append("   * - %s\n" % group["edge"])
        lines += [("     - %s" % cell).rstrip() + "\n" for cell in cells]
    Path(path).write_text("".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Name, edge, layer and place of every port of a routed DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True, help="the pin-order view")
    parser.add_argument("--rst", help="also a table of the ports by bus, for the integration notes")
    args = parser.parse_args(argv)

    try:
        layout = read_def(args.layout)
        rows, supplies = pin_rows(layout)
        write_table(rows + supplies, layout["design"], args.layout, args.out)
        if args.rst:
            write_rst(rows, args.layout, args.rst)
    except (PinError, OSError, ValueError, IndexError) as error:
        print("pin_order: %s" % error, file=sys.stderr)
        return 1

    counts = ", ".join("%s %d" % (edge, sum(row["edge"] == edge for row in rows))
                       for edge in EDGE_ORDER if any(row["edge"] == edge for row in rows))
    straps = ", ".join("%s %d on %s" % (name, sum(s["name"] == name for s in supplies),
                                        "/".join(sorted({s["layer"] for s in supplies if s["name"] == name})))
                       for name in dict.fromkeys(s["name"] for s in supplies))
    print("pin_order: %d signal ports (%s); supply shapes: %s; in %s"
          % (len(rows), counts, straps or "none", args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
