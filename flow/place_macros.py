import argparse
import math
import re
import sys

from layout_files import core_box, number, read_def, read_lefs, read_settings, row_height


def orientation(macro, wanted):
    """R0 or MX, whichever turns the macro's pin row to face north or south."""
    edges = macro.pin_edges
    if edges == {"bottom"}:
        return "R0" if wanted == "south" else "MX"
    if edges == {"top"}:
        return "MX" if wanted == "south" else "R0"
    sys.exit("%s: signal pins on %s, expected one long edge" % (macro.name, sorted(edges)))


def find(layout, master, pattern):
    """Instances of a master whose names match a pattern, keyed by their index."""
    found = {}
    for component in layout.components.values():
        match = re.match(pattern, component.name)
        if component.master == master and match:
            found[int(match.group(1)) if match.groups() else 0] = component.name
    return found


def snap_down(value, origin, step):
    return origin + math.floor((value - origin) / step + 1e-6) * step


def snap_up(value, origin, step):
    return origin + math.ceil((value - origin) / step - 1e-6) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = read_def(args.def_file)
    macros = read_lefs(args.lef)
    core_x0, core_y0, core_x1, core_y1 = core_box(layout)
    row = row_height(layout)
    site = layout.rows[0]["step"]
    centre_x = (core_x0 + core_x1) / 2
    halo_pin = number(settings, "halo_pin_edge")
    halo = number(settings, "halo_other")

    banks = find(layout, settings["bank_master"], settings["bank_instances"])
    maps = find(layout, settings["map_master"], settings["map_instances"])
    tables = find(layout, settings["table_master"], settings["table_instances"])
    if sorted(banks) != list(range(8)) or sorted(maps) != list(range(3)) or sorted(tables) != [0]:
        sys.exit("macros found: banks %s, maps %s, table %s" % (sorted(banks), sorted(maps), sorted(tables)))
    bank = macros[settings["bank_master"]]
    table = macros[settings["table_master"]]
    height = bank.height

    # MAP MACROS
    map_gap = 2 * halo
    map_x = snap_down(centre_x - (3 * bank.width + 2 * map_gap) / 2, core_x0, site)
    map_top = snap_up(core_y0 + height, core_y0, row)
    map_places = []
    for index, name in sorted(maps.items()):
        x = snap_down(map_x + index * (bank.width + map_gap), core_x0, site)
        map_places.append((name, bank, x, map_top - height, orientation(bank, "north"), "north"))

    # BANK FIELD
    # The field is centred between the map row and the north edge, so the bands beside it
    # match. Pin edges sit on row boundaries, so the channels lose no partial rows.
    channel = snap_up(number(settings, "pin_channel"), 0.0, row)
    pair_gap = snap_up(2 * height + 2 * halo, 0.0, row)
    field_height = 2 * height + 2 * channel + pair_gap
    field_centre = (map_top + halo_pin + core_y1) / 2
    lower_channel = snap_down(field_centre - field_height / 2 + height, core_y0, row)
    upper_channel = lower_channel + channel + pair_gap
    # The columns stand against the west and east core edges, one halo in, so that the lanes
    # between them are equally far from both and no crossbar wire has to cross a column.
    west_x = snap_up(core_x0 + halo, core_x0, site)
    east_x = snap_down(core_x1 - halo - bank.width, core_x0, site)
    if east_x - west_x - bank.width < 4 * halo:
        sys.exit("core too narrow for two bank columns: %.2f um" % (core_x1 - core_x0))

    # Bank b sits in column b // 4 and row b % 4 from the north, with rows 0 and 2 turned
    # to face south into a channel and rows 1 and 3 to face north. Banks l and l + 4, the two
    # home banks of lane l, are therefore level with each other on both sides of the lanes.
    placements = []
    row_bottom = {
        0: upper_channel + channel,
        1: upper_channel - height,
        2: lower_channel + channel,
        3: lower_channel - height,
    }
    for index, name in sorted(banks.items()):
        column, level = divmod(index, 4)
        wanted = "south" if level % 2 == 0 else "north"
        placements.append((name, bank, west_x if column == 0 else east_x, row_bottom[level],
                           orientation(bank, wanted), wanted))

    placements.extend(map_places)

    # SCHEDULE TABLE
    # The table stands against the north edge over the east column, so that the lanes have
    # the whole span and the sequencer the north corners round it.
    field_top = upper_channel + channel + height + halo
    table_y = snap_down(core_y1 - halo - table.height, core_y0, row)
    table_x = snap_down(east_x + (bank.width - table.width) / 2, core_x0, site)
    placements.append((tables[0], table, table_x, table_y, orientation(table, "south"), "south"))

    # HALOS
    lines = []
    for name, macro, x, y, orient, pins in placements:
        x0, y0, x1, y1 = x, y, x + macro.width, y + macro.height
        south = halo_pin if pins == "south" else halo
        north = halo_pin if pins == "north" else halo
        keepout = (max(x0 - halo, core_x0), max(y0 - south, core_y0),
                   min(x1 + halo, core_x1), min(y1 + north, core_y1))
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact"
                     % (name, x, y, orient))
        lines.append("[[ord::get_db_block] findInst {%s}] setPlacementStatus FIRM" % name)
        lines.append("create_blockage -inst {%s} -region {%.3f %.3f %.3f %.3f}" % ((name,) + keepout))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print("field: columns at x %.2f and %.2f, rows at y %s" % (
        west_x, east_x, " ".join("%.2f" % row_bottom[level] for level in range(4))))
    print("field: columns %.2f um tall, channels %.2f um, pair gap %.2f um" % (
        field_height, channel, pair_gap - 2 * height))
    print("field: lanes span %.2f um between the columns, north band %.2f um, south band %.2f um above the maps" % (
        east_x - west_x - bank.width - 2 * halo, core_y1 - field_top, row_bottom[3] - halo - map_top - halo_pin))


if __name__ == "__main__":
    main()
