import argparse
import collections
import re
import sys

from layout_files import core_box, number, plain_name, read_def, read_lefs, read_settings, row_height

FANOUT_LIMIT = 64       # clock, reset and scan enable nets carry no lane membership
ROUNDS = 60


def read_connections(path):
    """Instances on each signal net of a DEF, nets of high fanout left out."""
    text = open(path).read()
    body = re.search(r"^NETS\b[^;]*;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = []
    for statement in body.split(";"):
        members = [plain_name(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                   if inst != "PIN"]
        if 1 < len(members) <= FANOUT_LIMIT:
            nets.append(members)
    return nets


def lane_members(layout, nets, lane_pattern):
    """Lane of each cell: its registers by name, then every cell whose tagged neighbours all
    belong to one lane. Registers of other units block the spread."""
    tag = {}
    for name in layout.components:
        match = re.match(lane_pattern, name)
        if match:
            tag[name] = int(match.group(1))
        elif re.match(r"^[A-Za-z]\w*(\[\d+\])?\.", name):
            tag[name] = -1
    neighbours = collections.defaultdict(set)
    for members in nets:
        for name in members:
            neighbours[name].update(members)
    for _ in range(ROUNDS):
        found = {}
        for name in neighbours:
            if name in tag:
                continue
            lanes = {tag[n] for n in neighbours[name] if n in tag}
            if len(lanes) == 1 and -1 not in lanes:
                found[name] = lanes.pop()
        if not found:
            break
        tag.update(found)
    return {name: lane for name, lane in tag.items() if lane >= 0}


def l_shapes(target, u_field, u_centre, v_field, v_edge):
    """Two L-shaped regions of a quadrant, in a frame where u runs from the core edge towards
    the middle and v from the field's middle outwards. The inner one hugs the field and turns
    into the band over it, the outer one runs along the core edge and turns above the first."""
    u_split = u_field / 2
    v_turn = (target + (u_centre - u_field) * v_field) / (u_centre - u_split)
    v_turn = min(max(v_turn, v_field + 10.0), v_edge - 10.0)
    inner = [(u_split, 0.0, u_field, v_turn), (u_field, v_field, u_centre, v_turn)]
    u_end = u_split + (target - u_split * v_edge) / (v_edge - v_turn)
    u_end = min(max(u_end, u_split), u_centre)
    outer = [(0.0, 0.0, u_split, v_edge), (u_split, v_turn, u_end, v_edge)]
    return inner, outer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--members", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = read_def(args.def_file)
    cells = read_lefs(args.lef)
    core_x0, core_y0, core_x1, core_y1 = core_box(layout)
    row = row_height(layout)
    site = layout.rows[0]["step"]
    halo = number(settings, "halo_other")
    halo_pin = number(settings, "halo_pin_edge")

    # MEMBERS AND AREAS
    lanes = lane_members(layout, read_connections(args.def_file), settings["lane_instances"])
    area = collections.Counter()
    for name, lane in lanes.items():
        master = cells[layout.components[name].master]
        area[lane] += master.width * master.height
    if sorted(area) != list(range(8)):
        sys.exit("lanes found: %s" % sorted(area))

    # FIELD AND BANDS
    def outline(pattern):
        boxes = []
        for component in layout.components.values():
            if re.match(pattern, component.name):
                macro = cells[component.master]
                boxes.append((component.x, component.y, component.x + macro.width, component.y + macro.height))
        return boxes
    banks = outline(settings["bank_instances"])
    maps = outline(settings["map_instances"])
    table = outline(settings["table_instances"])[0]
    field_x0 = min(b[0] for b in banks) - halo
    field_x1 = max(b[2] for b in banks) + halo
    field_y0 = min(b[1] for b in banks) - halo
    field_y1 = max(b[3] for b in banks) + halo
    middle_y = (field_y0 + field_y1) / 2
    maps_top = max(b[3] for b in maps) + halo_pin
    centre_half = (table[2] - table[0]) / 2 + halo
    centre_x = (core_x0 + core_x1) / 2

    # L-SHAPED REGIONS
    # Lanes 0 to 3 lie west and 4 to 7 east. The lanes whose home banks border a band (0, 3,
    # 4 and 7) take the inner shapes, the others the outer ones.
    density = number(settings, "lane_density")
    quadrants = {
        (0, 1): (+1, +1, core_y1), (3, 2): (+1, -1, maps_top),
        (4, 5): (-1, +1, core_y1), (7, 6): (-1, -1, maps_top),
    }
    lines = ["set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
    for (inner_lane, outer_lane), (sign_x, sign_y, edge_y) in quadrants.items():
        edge_x = core_x0 if sign_x > 0 else core_x1
        u_field = abs((field_x0 if sign_x > 0 else field_x1) - edge_x)
        u_centre = abs(centre_x - centre_half - edge_x) if sign_x > 0 else abs(centre_x + centre_half - edge_x)
        v_field = abs((field_y1 if sign_y > 0 else field_y0) - middle_y)
        v_edge = abs(edge_y - middle_y)
        room = u_field * v_edge + (u_centre - u_field) * (v_edge - v_field)
        target = min(max(area[inner_lane], area[outer_lane]) / density, room / 2)
        shapes = l_shapes(target, u_field, u_centre, v_field, v_edge)
        for lane, boxes in zip((inner_lane, outer_lane), shapes):
            name = "lane_%d" % lane
            lines.append("set region [odb::dbRegion_create $block %s]" % name)
            lines.append("$region setRegionType SUGGESTED")
            total = 0.0
            for u0, v0, u1, v1 in boxes:
                xs = sorted((edge_x + sign_x * u0, edge_x + sign_x * u1))
                ys = sorted((middle_y + sign_y * v0, middle_y + sign_y * v1))
                x0 = core_x0 + round((xs[0] - core_x0) / site) * site
                x1 = core_x0 + round((xs[1] - core_x0) / site) * site
                y0 = core_y0 + round((ys[0] - core_y0) / row) * row
                y1 = core_y0 + round((ys[1] - core_y0) / row) * row
                total += (x1 - x0) * (y1 - y0)
                lines.append("odb::dbBox_create $region [expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}] "
                             "[expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}]" % (x0, y0, x1, y1))
            lines.append("odb::dbGroup_create $region %s" % name)
            print("lane %d: %.0f um2 of cells, region %.0f um2, %.0f %% full, %d boxes" % (
                lane, area[lane], total, 100.0 * area[lane] / total, len(boxes)))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.members, "w") as out:
        for name, lane in sorted(lanes.items()):
            out.write("%d %s\n" % (lane, name))


if __name__ == "__main__":
    main()
