import argparse
import fnmatch
import math
import re
import sys

from layout_files import number, read_def, read_settings, words


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def side_pins(ports, patterns, taken):
    """Ports in the order of the patterns, each bus by rising bit index."""
    ordered = []
    for pattern in patterns:
        group = sorted((p for p in ports if fnmatch.fnmatchcase(p, pattern) and p not in taken), key=bus_order)
        if not group:
            sys.exit("pin pattern %s matches no free port" % pattern)
        taken.update(group)
        ordered.extend(group)
    return ordered


def bank_field(path, pattern):
    """Top and bottom of the bank halos, from the blockage lines of the macro placement."""
    boxes = [(float(match.group(2)), float(match.group(3))) for match in re.finditer(
        r"^create_blockage -inst \{(\S+)\} -region \{\S+ (\S+) \S+ (\S+)\}", open(path).read(), re.M)
        if re.match(pattern, match.group(1))]
    if not boxes:
        sys.exit("%s: no bank blockages" % path)
    return max(top for _, top in boxes), min(bottom for bottom, _ in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macros", required=True, help="macro placement script")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    ports = list(layout.pins)
    taken = set()
    plan = {side: side_pins(ports, words(settings, "pins_" + side), taken) for side in ("north", "west", "east")}
    loose = sorted(set(ports) - taken)
    if loose:
        sys.exit("ports without a side: %s" % " ".join(loose))

    pitch_x = number(settings, "track_pitch_x")
    pitch_y = number(settings, "track_pitch_y")
    lines = []

    # NORTH EDGE
    north = plan["north"]
    step = number(settings, "pin_pitch_north")
    anchor = north.index(settings["pin_centre_north"])
    start = (die_x0 + die_x1) / 2 - anchor * step
    start = die_x0 + round((start - die_x0) / pitch_x) * pitch_x
    layer = settings["pin_layer_north"]
    for index, name in enumerate(north):
        x = start + index * step
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {0.20 1.00} "
                     "-force_to_die_boundary" % (name, layer, x, die_y1 - 0.5))

    # WEST AND EAST EDGES
    # The bank columns fill the middle of both side edges, so the pins run from north to
    # south in list order, centred in the band above or below the bank halos.
    step = number(settings, "pin_pitch_side")
    layer = settings["pin_layer_side"]
    field_top, field_bottom = bank_field(args.macros, settings["bank_instances"])
    for side, x in (("west", die_x0 + 0.5), ("east", die_x1 - 0.5)):
        names = plan[side]
        span = (len(names) - 1) * step
        band = settings.get("pins_%s_band" % side, "north")
        low, high = (field_top, die_y1) if band == "north" else (die_y0, field_bottom)
        if span > high - low - 2 * step:
            sys.exit("%d %s pins do not fit %s of the bank field" % (len(names), side, band))
        start = (low + high) / 2 + span / 2
        start = die_y0 + math.floor((start - die_y0) / pitch_y) * pitch_y
        for index, name in enumerate(names):
            y = start - index * step
            lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {1.00 0.20} "
                         "-force_to_die_boundary" % (name, layer, x, y))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for side, names in plan.items():
        print("pins: %d on the %s edge, %s to %s" % (len(names), side, names[0], names[-1]))


if __name__ == "__main__":
    main()
