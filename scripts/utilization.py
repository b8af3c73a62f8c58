#!/usr/bin/env python3
import argparse
import re
import sys

# LEF classes that are not standard-cell logic
PHYSICAL = {"SPACER": "fill", "WELLTAP": "tap", "ANTENNACELL": "antenna", "ENDCAP": "tap"}


class LayoutError(Exception):
    pass


def plain_name(name):
    """An instance name without the escapes that DEF puts before brackets and dots."""
    return name.replace("\\", "")


def read_lefs(paths):
    """Sites {name: (width, height)} and masters {name: (class, width, height)} of LEF files."""
    sites, masters = {}, {}
    for path in paths:
        kind, name, fields = None, None, {}
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" and kind is None:
                    kind, name = "PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS"
                elif kind == "PROPERTYDEFINITIONS":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        kind = None
                elif words[0] in ("MACRO", "SITE") and len(words) >= 2 and kind is None:
                    kind, name, fields = words[0], words[1], {}
                elif kind and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if "size" not in fields:
                        raise LayoutError("%s: %s %s has no SIZE" % (path, kind, name))
                    if kind == "SITE":
                        sites[name] = fields["size"]
                    else:
                        masters[name] = (fields.get("class", "CORE"),) + fields["size"]
                    kind = None
                elif kind and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY" and "size" not in fields:
                    fields["size"] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS" and "class" not in fields:
                    fields["class"] = " ".join(w for w in words[1:] if w != ";")
    return sites, masters


def category(lef_class):
    """standard, macro or the kind of physical cell, by LEF class."""
    parts = lef_class.split()
    if parts[0] == "BLOCK":
        return "macro"
    if parts[0] != "CORE":
        return lef_class.lower()
    return PHYSICAL.get(parts[1] if len(parts) > 1 else "", "standard")


def statements(lines, section):
    """The statements of one DEF section, from the line after its header to its END."""
    current = ""
    for line in lines:
        stripped = line.strip()
        if not current and stripped.startswith("END "):
            return
        current = (current + " " + stripped) if current else stripped
        if current.endswith(";"):
            yield current
            current = ""
    raise LayoutError("%s section has no END" % section)


def read_def(path):
    """Units, rows (site, x, y, count, step) and components {name: master} of a DEF file."""
    units, rows, components = None, [], {}
    sections = 0
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", line.strip())
                if not match:
                    raise LayoutError("%s: unparsed row: %s" % (path, line.strip()))
                site, x, y, across, up = match.group(1), int(match.group(2)), int(match.group(3)), \
                    int(match.group(4)), int(match.group(5))
                if up != 1:
                    raise LayoutError("%s: row of %d by %d sites is not handled" % (path, across, up))
                rows.append((site, x, y, across, int(match.group(6) or 0)))
            elif words[0] == "COMPONENTS":
                sections += 1
                for statement in statements(layout, "COMPONENTS"):
                    parts = statement.split()
                    if len(parts) < 3 or parts[0] != "-" or parts[-1] != ";":
                        raise LayoutError("%s: unparsed component: %s" % (path, statement[:80]))
                    components[plain_name(parts[1])] = parts[2]
                if len(words) < 2 or not words[1].isdigit() or int(words[1]) != len(components):
                    raise LayoutError("%s: %d components read, the section header gives %s"
                                      % (path, len(components), " ".join(words[1:2]) or "none"))
                break
    if units is None:
        raise LayoutError("%s: no UNITS DISTANCE MICRONS" % path)
    if not sections:
        raise LayoutError("%s: no COMPONENTS section" % path)
    return units, rows, components


def core_box(units, rows, sites):
    """The bounding box of the placement rows in um."""
    if not rows:
        raise LayoutError("no placement rows")
    boxes = []
    for site, x, y, across, step in rows:
        if site not in sites:
            raise LayoutError("row site %s is in no LEF" % site)
        width, height = sites[site]
        length = (across - 1) * step / units + width if across > 1 else width
        boxes.append((x / units, y / units, x / units + length, y / units + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def areas(components, masters):
    """{category: [count, area]} of the components, and the instances of unknown masters."""
    totals, unknown = {}, []
    for name, master in components.items():
        if master not in masters:
            unknown.append(name)
            continue
        lef_class, width, height = masters[master]
        entry = totals.setdefault(category(lef_class), [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
    return totals, unknown


def main():
    parser = argparse.ArgumentParser(description="Cell, macro and core area and utilization of a DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    try:
        sites, masters = read_lefs(args.lef)
        units, rows, components = read_def(args.layout)
        x0, y0, x1, y1 = core_box(units, rows, sites)
        totals, unknown = areas(components, masters)
        if unknown:
            raise LayoutError("%d instances of masters in no LEF, such as %s (%s)"
                              % (len(unknown), unknown[0], components[unknown[0]]))
        if not totals.get("standard"):
            raise LayoutError("no standard cells in %s" % args.layout)
    except (OSError, LayoutError, ValueError) as error:
        print("utilization: %s" % error, file=sys.stderr)
        return 1

    core = (x1 - x0) * (y1 - y0)
    cells, cell_area = totals.get("standard", [0, 0.0])
    macros, macro_area = totals.get("macro", [0, 0.0])
    lines = ["layout %s" % args.layout,
             "standard_cells %d area_um2 %.1f" % (cells, cell_area),
             "macros %d area_um2 %.1f" % (macros, macro_area)]
    for kind in sorted(set(totals) - {"standard", "macro"}):
        lines.append("%s_cells %d area_um2 %.1f" % (kind, totals[kind][0], totals[kind][1]))
    lines.append("core_um %.2f x %.2f area_um2 %.1f" % (x1 - x0, y1 - y0, core))
    # The specification sets 62 % at the floorplan only, which the floorplan check holds. No
    # figure binds the placed or routed design, so this one is reported and not judged.
    lines.append("utilization_pct %.2f" % (100 * (cell_area + macro_area) / core))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
