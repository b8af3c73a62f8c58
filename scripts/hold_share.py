#!/usr/bin/env python3
import argparse
import re
import sys

from utilization import LayoutError, areas, plain_name, read_def, read_lefs, category

# The specification keeps hold buffers under 2 % of the standard-cell area (design review DR-11).
LIMIT_PCT = 2.0
NAME = re.compile(r"^[^\s;()\"#]+$")


def read_list(path):
    """Instance names of one hold-buffer list, one a line."""
    names = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            name = line.strip()
            if not name:
                continue
            if not NAME.match(name):
                raise LayoutError("%s:%d: unparsed line: %s" % (path, number, name))
            names.append(plain_name(name))
    return names


def main():
    parser = argparse.ArgumentParser(description="Share of the standard-cell area taken by hold buffers.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lists", nargs="+", required=True, help="hold-buffer lists of the flow's stages")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent, at most the specification's")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    if not 0 < args.limit <= LIMIT_PCT:
        print("hold share: limit %.3f %% is not within the specification's %.1f %%" % (args.limit, LIMIT_PCT),
              file=sys.stderr)
        return 2

    try:
        listed = {}
        for path in dict.fromkeys(args.lists):
            for name in read_list(path):
                listed.setdefault(name, path)
        _, masters = read_lefs(args.lef)
        _, _, components = read_def(args.layout)
        totals, unknown = areas(components, masters)
        if unknown:
            raise LayoutError("%d instances of masters in no LEF, such as %s (%s)"
                              % (len(unknown), unknown[0], components[unknown[0]]))
        cells, cell_area = totals.get("standard", [0, 0.0])
        if not cells:
            raise LayoutError("no standard cells in %s" % args.layout)

        present = [name for name in listed if name in components]
        if listed and not present:
            raise LayoutError("none of the %d listed buffers is in %s, so the names do not match" %
                              (len(listed), args.layout))
        buffer_area = 0.0
        for name in present:
            lef_class, width, height = masters[components[name]]
            if category(lef_class) != "standard":
                raise LayoutError("%s is listed as a hold buffer but is a %s cell (%s)"
                                  % (name, category(lef_class), components[name]))
            buffer_area += width * height
    except (OSError, LayoutError, ValueError) as error:
        print("hold share: %s" % error, file=sys.stderr)
        return 1

    share = 100 * buffer_area / cell_area
    lines = ["layout %s" % args.layout]
    lines += ["list %s" % path for path in dict.fromkeys(args.lists)]
    lines.append("hold_buffers listed %d present %d removed %d" % (len(listed), len(present),
                                                                   len(listed) - len(present)))
    lines.append("hold_buffer_area_um2 %.1f" % buffer_area)
    lines.append("standard_cells %d area_um2 %.1f" % (cells, cell_area))
    lines.append("hold_share_pct %.3f limit %.3f" % (share, args.limit))
    passed = share < args.limit
    lines.append("hold share: %s" % ("PASS" if passed else "FAIL, %.3f %% is not under %.3f %%" % (share, args.limit)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
