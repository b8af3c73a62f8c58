import re
from dataclasses import dataclass, field


# SETTINGS

def read_settings(path):
    """Values of the plain `set name value` lines of a Tcl settings file, as strings."""
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    settings = {}
    position = 0
    statement = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = statement.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = start
            while end < len(text) and not text[end].isspace() and text[end] != ";":
                end += 1
            value = text[start:end]
            position = end
        settings[match.group(1)] = " ".join(value.split())
    return settings


def number(settings, name):
    return float(settings[name])


def words(settings, name):
    return settings[name].split()


# LEF

@dataclass
class Macro:
    name: str
    width: float
    height: float
    pin_edges: set = field(default_factory=set)
    supply_pins: dict = field(default_factory=dict)


def read_lef(path):
    """Sizes, signal pin edges and supply pin shapes of the MACROs in a LEF file."""
    text = open(path).read()
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        macro = Macro(name, float(size.group(1)), float(size.group(2)))
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            pin_name, pin_body = pin.group(1), pin.group(2)
            use = re.search(r"USE\s+(\w+)", pin_body)
            shapes = []
            for port in re.finditer(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", pin_body):
                for rect in re.findall(r"RECT([^;]*);", port.group(2)):
                    shapes.append((port.group(1), tuple(float(v) for v in rect.split())))
            if use and use.group(1) in ("POWER", "GROUND") or pin_name.endswith("!"):
                macro.supply_pins[pin_name] = shapes
                continue
            for _, (x0, y0, x1, y1) in shapes:
                if y0 <= 0.0:
                    macro.pin_edges.add("bottom")
                if y1 >= macro.height:
                    macro.pin_edges.add("top")
                if x0 <= 0.0:
                    macro.pin_edges.add("left")
                if x1 >= macro.width:
                    macro.pin_edges.add("right")
        macros[name] = macro
    return macros


def read_lefs(paths):
    macros = {}
    for path in paths:
        macros.update(read_lef(path))
    return macros


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    direction: str = ""
    layer: str = ""
    rect: tuple = ()
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Layout:
    units: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    wire_layers: set = field(default_factory=set)


def plain_name(name):
    """A DEF or database name without the escapes before brackets and dots."""
    return name.replace("\\", "")


def _section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def _statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def _points(text, units):
    return [(float(x) / units, float(y) / units)
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    text = open(path).read()
    layout = Layout()
    layout.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = layout.units
    die = _points(re.search(r"DIEAREA([^;]*);", text).group(1), units)
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    layout.die = (min(xs), min(ys), max(xs), max(ys))

    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        layout.rows.append({
            "name": row.group(1), "site": row.group(2),
            "x": float(row.group(3)) / units, "y": float(row.group(4)) / units,
            "orient": row.group(5), "count": int(row.group(6)),
            "step": float(row.group(8)) / units})

    for statement in _statements(_section(text, "COMPONENTS")):
        head = statement[1:].split()
        component = Component(plain_name(head[0]), head[1])
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x = float(placed.group(2)) / units
            component.y = float(placed.group(3)) / units
            component.orient = placed.group(4)
        layout.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        pin = Pin(plain_name(statement[1:].split()[0]))
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        pin.direction = direction.group(1) if direction else ""
        layer = re.search(r"\+\s*LAYER\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", statement)
        if layer:
            pin.layer = layer.group(1)
            (x0, y0), (x1, y1) = _points(layer.group(2), units)
            pin.rect = (x0, y0, x1, y1)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if placed:
            pin.status = placed.group(1)
            pin.x = float(placed.group(2)) / units
            pin.y = float(placed.group(3)) / units
            pin.orient = placed.group(4)
        layout.pins[pin.name] = pin

    for statement in _statements(_section(text, "BLOCKAGES")):
        kind = "placement" if re.match(r"-\s*PLACEMENT", statement) else "routing"
        layer = re.search(r"-\s*LAYER\s+(\S+)", statement)
        owner = re.search(r"\+\s*COMPONENT\s+(\S+)", statement)
        density = re.search(r"\+\s*PARTIAL\s+([\d.]+)", statement)
        for rect in re.findall(r"RECT((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", statement):
            (x0, y0), (x1, y1) = _points(rect, units)
            layout.blockages.append({
                "kind": kind, "layer": layer.group(1) if layer else "",
                "soft": "+ SOFT" in statement,
                "density": float(density.group(1)) if density else None,
                "component": plain_name(owner.group(1)) if owner else "",
                "rect": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))})

    for statement in _statements(_section(text, "REGIONS")):
        name = plain_name(statement[1:].split()[0])
        points = _points(statement.split("+")[0], units)
        boxes = [(points[i][0], points[i][1], points[i + 1][0], points[i + 1][1])
                 for i in range(0, len(points) - 1, 2)]
        kind = re.search(r"\+\s*TYPE\s+(\w+)", statement)
        layout.regions[name] = {"boxes": boxes, "type": kind.group(1) if kind else ""}

    for statement in _statements(_section(text, "GROUPS")):
        head = statement.split("+")[0][1:].split()
        region = re.search(r"\+\s*REGION\s+(\S+)", statement)
        layout.groups[plain_name(head[0])] = {
            "members": [plain_name(m) for m in head[1:]],
            "region": plain_name(region.group(1)) if region else ""}

    for statement in _statements(_section(text, "SPECIALNETS")):
        net = statement[1:].split()[0]
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", statement))
        layers |= set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\w+)", statement))
        layout.special_layers[net] = layers

    nets = _section(text, "NETS")
    layout.wire_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+(\w+)", nets))
    return layout


def core_box(layout):
    """The union of the placement rows."""
    x0 = min(r["x"] for r in layout.rows)
    y0 = min(r["y"] for r in layout.rows)
    x1 = max(r["x"] + r["count"] * r["step"] for r in layout.rows)
    y1 = max(r["y"] for r in layout.rows) + row_height(layout)
    return (x0, y0, x1, y1)


def row_height(layout):
    heights = sorted({r["y"] for r in layout.rows})
    return round(heights[1] - heights[0], 4)


def placed_box(component, macro):
    """The outline of a placed macro, whatever its orientation."""
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = macro.width, macro.height
    else:
        width, height = macro.height, macro.width
    return (component.x, component.y, component.x + width, component.y + height)


# DEF orientation names against the database's
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def facing(macro, orient):
    """The side of the placed outline that holds a bottom- or top-edge pin row."""
    edge = next(iter(macro.pin_edges))
    flipped = orient in ("MX", "R180", "FS", "S")
    if edge == "bottom":
        return "north" if flipped else "south"
    if edge == "top":
        return "south" if flipped else "north"
    raise ValueError("%s: pins on the %s edge are not handled" % (macro.name, edge))
