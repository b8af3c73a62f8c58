import argparse
import collections
import math
import re
import sys

from layout_files import core_box, number, plain_name, read_def, read_lefs, read_settings, row_height, words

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


def crossbar_cells(path, layout, capture_pattern):
    """Unnamed cells that the capture registers of two or more banks reach without passing a
    register: the AND-OR selects of the lane operands and of the broadcast bus."""
    text = open(path).read()
    body = re.search(r"^NETS\b[^;]*;(.*?)^END NETS", text, re.M | re.S).group(1)
    outputs = {"X", "Y", "Q", "Q_N", "GCLK"}
    driven = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        head = re.match(r"\s*-\s*(\S+)", statement)
        if not head:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            inst = plain_name(inst)
            if pin in outputs:
                driven[inst].append(head.group(1))
            else:
                loads[head.group(1)].append(inst)
    reached = collections.defaultdict(set)
    front = []
    for inst, nets in driven.items():
        match = re.match(capture_pattern, inst)
        if match:
            front.extend((net, int(match.group(1))) for net in nets)
    while front:
        net, bank = front.pop()
        for inst in loads[net]:
            if inst not in layout.components or re.match(r"^[A-Za-z]\w*(\[\d+\])?\.", inst):
                continue
            if bank not in reached[inst]:
                reached[inst].add(bank)
                front.extend((following, bank) for following in driven[inst])
    return {inst for inst, banks in reached.items() if len(banks) > 1}


def unit_members(layout, nets, patterns):
    """Group of each cell: the registers of a unit by name, then every cell whose tagged
    neighbours all belong to one group. Registers of units without a group block the spread."""
    tag = {}
    for name in layout.components:
        for group, pattern in patterns:
            match = re.match(pattern, name)
            if match:
                tag[name] = group % tuple(int(index) for index in match.groups()) if "%" in group else group
                break
        else:
            if re.match(r"^[A-Za-z]\w*(\[\d+\])?\.", name):
                tag[name] = None
    neighbours = collections.defaultdict(set)
    for members in nets:
        for name in members:
            neighbours[name].update(members)
    for _ in range(ROUNDS):
        found = {}
        for name in neighbours:
            if name in tag:
                continue
            groups = {tag[n] for n in neighbours[name] if n in tag}
            if len(groups) == 1 and None not in groups:
                found[name] = groups.pop()
        if not found:
            break
        tag.update(found)
    return {name: group for name, group in tag.items() if group is not None}


def single_bank_registers(path, layout, pattern, bank_pattern):
    """Registers of the pattern whose logic ends only in one bank's port cells, by bank."""
    text = open(path).read()
    body = re.search(r"^NETS\b[^;]*;(.*?)^END NETS", text, re.M | re.S).group(1)
    outputs = {"X", "Y", "Q", "Q_N", "GCLK"}
    driven = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        head = re.match(r"\s*-\s*(\S+)", statement)
        if not head:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            inst = plain_name(inst)
            if pin in outputs:
                driven[inst].append(head.group(1))
            elif inst != "PIN":
                loads[head.group(1)].append(inst)
    found = {}
    for name in layout.components:
        if not re.match(pattern, name):
            continue
        banks = set()
        front = list(driven[name])
        seen = set(front)
        while front and len(seen) < 5000 and None not in banks:
            net = front.pop()
            for inst in loads[net]:
                if re.match(r"^[A-Za-z]\w*(\[\d+\])?\.", inst):
                    match = re.match(bank_pattern, inst)
                    banks.add(int(match.group(1)) if match else None)
                    continue
                for following in driven[inst]:
                    if following not in seen:
                        seen.add(following)
                        front.append(following)
        if len(banks) == 1 and None not in banks and not front:
            found[name] = banks.pop()
    return found


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def side_boxes(inner, outer, middle, sign, limit, centre, row):
    """Regions of the two lanes on one side of the middle line, as (x0, y0, x1, y1) boxes. The
    inner lane lies next to the middle line and the outer one beyond it up to the limit, each
    with its share of the span in proportion to its cells."""
    west, east = centre
    height = abs(limit - middle)
    inner_height = round(height * inner / (inner + outer) / row) * row
    inner_end = middle + sign * inner_height
    return ([(west, min(middle, inner_end), east, max(middle, inner_end))],
            [(west, min(inner_end, limit), east, max(inner_end, limit))])


def minus(box, hole):
    """The parts of a box outside a hole, as up to four boxes."""
    x0, y0, x1, y1 = box
    h0, h1 = (max(hole[0], x0), max(hole[1], y0)), (min(hole[2], x1), min(hole[3], y1))
    if h0[0] >= h1[0] or h0[1] >= h1[1]:
        return [box]
    parts = [(x0, y0, x1, h0[1]), (x0, h1[1], x1, y1), (x0, h0[1], h0[0], h1[1]), (h1[0], h0[1], x1, h1[1])]
    return [part for part in parts if part[2] - part[0] > 1 and part[3] - part[1] > 1]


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
    # Every unit outside the lanes has a home by the data flow: the north corners hold the
    # sequencer with the schedule table, the register port, the sample input, the divide unit
    # and the estimate output, and the south corners the interpolator beside its maps with the
    # sensor and grid registers that it reads.
    # A unit inside another (u_seq.u_registers in u_seq) is matched first.
    homes = [(unit, band) for band in ("north", "south") for unit in words(settings, band + "_units")]
    patterns = [("lane_%d", settings["lane_instances"])]
    for unit, band in sorted(homes, key=lambda home: -len(home[0])):
        patterns.append((band, r"^%s\." % re.escape(unit)))
    groups = unit_members(layout, read_connections(args.def_file), patterns)
    for name in list(groups):
        if cells[layout.components[name].master].width > 100:
            del groups[name]
    area = collections.Counter()
    for name, group in groups.items():
        master = cells[layout.components[name].master]
        area[group] += master.width * master.height
    if sorted(group for group in area if group.startswith("lane_")) != ["lane_%d" % lane for lane in range(4)]:
        sys.exit("lanes found: %s, the regions are drawn for four" % sorted(area))

    # COLUMNS, MAPS AND TABLE
    def outline(pattern):
        boxes = []
        for component in layout.components.values():
            if re.match(pattern, component.name):
                macro = cells[component.master]
                boxes.append((component.x, component.y, component.x + macro.width, component.y + macro.height))
        return boxes
    banks = outline(settings["bank_instances"])
    bank_box = {}
    bank_names = set()
    for component in layout.components.values():
        match = re.match(settings["bank_instances"], component.name)
        if match:
            macro = cells[component.master]
            bank_box[int(match.group(1))] = (component.x, component.y, component.x + macro.width,
                                             component.y + macro.height)
            bank_names.add(component.name)
    maps = outline(settings["map_instances"])
    table = outline(settings["table_instances"])[0]
    core_middle = (core_x0 + core_x1) / 2
    west = max(b[2] for b in banks if b[2] < core_middle) + halo
    east = min(b[0] for b in banks if b[0] > core_middle) - halo
    field_y0 = min(b[1] for b in banks) - halo
    field_y1 = max(b[3] for b in banks) + halo
    middle = core_y0 + round(((field_y0 + field_y1) / 2 - core_y0) / row) * row
    table_in_span = table[0] < east and table[2] > west
    ceiling = table[1] - halo_pin if table_in_span else core_y1
    floor = max(b[3] for b in maps) + halo_pin

    # CROSSBAR BAND
    # The selects sit on the middle line between the two columns, where bit i of every bank
    # is equally far, and not where the interpolator and the sequencer would draw them. The
    # BWRITE value register joins them, since it drives the write data of all eight banks in
    # half a cycle. Left free, it sat next to the sample input unit in the north-west corner.
    density = number(settings, "lane_density")
    crossbar = crossbar_cells(args.def_file, layout, settings["crossbar_start"])
    crossbar.update(name for name in layout.components if re.match(settings["crossbar_registers"], name))
    # Registers that feed only one bank, such as its write select, stand in that bank's channel,
    # since their paths into the falling-edge write registers have half a cycle.
    bank_registers = single_bank_registers(args.def_file, layout, settings["crossbar_registers"],
                                           settings["bank_ports"])
    crossbar.difference_update(bank_registers)
    for name in crossbar:
        if name in groups:
            master = cells[layout.components[name].master]
            area[groups.pop(name)] -= master.width * master.height
    crossbar_area = sum(cells[layout.components[name].master].width * cells[layout.components[name].master].height
                        for name in crossbar)
    half_band = math.ceil(crossbar_area / density / (east - west) / 2 / row) * row
    shapes = {"crossbar": [(west, middle - half_band, east, middle + half_band)]}
    areas = {"crossbar": crossbar_area}

    # LANE REGIONS
    # Lane l lies level with bank row l, between its two home banks l and l + 4. Lanes 1 and
    # 2 lie on both sides of the crossbar band and lanes 0 and 3 beyond them, all four in the
    # span between the columns.
    north = side_boxes(area["lane_1"], area["lane_0"], middle + half_band, +1, ceiling, (west, east), row)
    south = side_boxes(area["lane_2"], area["lane_3"], middle - half_band, -1, floor, (west, east), row)
    shapes.update({"lane_1": north[0], "lane_0": north[1], "lane_2": south[0], "lane_3": south[1]})
    areas.update({"lane_%d" % lane: area["lane_%d" % lane] for lane in range(4)})

    # CORNER REGIONS
    table_keepout = (table[0] - halo, table[1] - halo_pin, table[2] + halo, table[3] + halo)
    shapes["north"] = [part for box in ((core_x0, field_y1, west, core_y1), (east, field_y1, core_x1, core_y1))
                       for part in minus(box, table_keepout)]
    shapes["south"] = [(core_x0, floor, west, field_y0), (east, floor, core_x1, field_y0)]
    areas.update({band: area[band] for band in ("north", "south")})
    lines = ["set block [ord::get_db_block]", "set dbu [$block getDbUnitsPerMicron]"]
    for name, boxes in sorted(shapes.items()):
        lines.append("set region [odb::dbRegion_create $block %s]" % name)
        lines.append("$region setRegionType SUGGESTED")
        total = 0.0
        for box in boxes:
            x0, x1 = (snap(v, core_x0, site) for v in (box[0], box[2]))
            y0, y1 = (snap(v, core_y0, row) for v in (box[1], box[3]))
            total += (x1 - x0) * (y1 - y0)
            lines.append("odb::dbBox_create $region [expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}] "
                         "[expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}]" % (x0, y0, x1, y1))
        lines.append("odb::dbGroup_create $region %s" % name)
        print("%s: %.0f um2 of cells, region %.0f um2, %.0f %% full, %d boxes, y %.0f to %.0f" % (
            name, areas[name], total, 100.0 * areas[name] / total, len(boxes),
            min(b[1] for b in boxes), max(b[3] for b in boxes)))

    # CHANNEL FENCES
    # Each pin channel is fenced for the port cells of its two banks during global placement.
    # Left open, it fills with sequencer and broadcast logic whose wires then cross the
    # column over the macros.
    members = dict(groups)
    members.update((name, "crossbar") for name in crossbar)
    faces = collections.defaultdict(list)
    for component in layout.components.values():
        match = re.match(settings["bank_instances"], component.name)
        if match:
            faces[int(match.group(1)) // 4].append((component.y, int(match.group(1))))
    port_pattern = settings["bank_ports"]
    for column, name in ((0, "west"), (1, "east")):
        rows = [index for _, index in sorted(faces[column], reverse=True)]
        for pair, level in (((rows[0], rows[1]), "upper"), ((rows[2], rows[3]), "lower")):
            upper, lower = (bank_box[index] for index in pair)
            box = (upper[0], lower[3] + halo_pin, upper[2], upper[1] - halo_pin)
            group = "channel_%s_%s" % (name, level)
            lines.append("set region [odb::dbRegion_create $block %s]" % group)
            lines.append("$region setRegionType EXCLUSIVE")
            lines.append("odb::dbBox_create $region [expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}] "
                         "[expr {round(%.3f * $dbu)}] [expr {round(%.3f * $dbu)}]" % box)
            lines.append("odb::dbGroup_create $region %s" % group)
            count = 0
            for component in layout.components.values():
                match = re.match(port_pattern, component.name)
                if match and int(match.group(1)) in pair and component.name not in bank_names:
                    members[component.name] = group
                    count += 1
            for cell, bank in bank_registers.items():
                if bank in pair:
                    members[cell] = group
                    count += 1
            print("%s: %d port cells of banks %d and %d" % (group, count, pair[0], pair[1]))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.members, "w") as out:
        for name, group in sorted(members.items()):
            out.write("%s %s\n" % (group, name))


if __name__ == "__main__":
    main()
