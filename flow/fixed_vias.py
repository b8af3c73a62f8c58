import argparse
import re
import sys


def geometry(name, rule):
    """RECT lines of a via that a DEF gives by a generate rule, centred on its origin."""
    fields = dict(re.findall(r"\+\s*(\w+)\s+([^+;]*)", rule))
    unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
    if unknown:
        sys.exit("via %s: %s not handled" % (name, " ".join(sorted(unknown))))
    cut_x, cut_y = map(int, fields["CUTSIZE"].split())
    bottom, cut, top = fields["LAYERS"].split()
    space_x, space_y = map(int, fields["CUTSPACING"].split())
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"].split())
    rows, columns = map(int, fields["ROWCOL"].split())
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    if width % 2 or height % 2:
        sys.exit("via %s: cut array of %d x %d is off the grid when centred" % (name, width, height))
    left, low = -width // 2, -height // 2
    rects = ["+ RECT %s ( %d %d ) ( %d %d )" % (bottom, left - bottom_x, low - bottom_y,
                                                 -left + bottom_x, -low + bottom_y),
             "+ RECT %s ( %d %d ) ( %d %d )" % (top, left - top_x, low - top_y, -left + top_x, -low + top_y)]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append("+ RECT %s ( %d %d ) ( %d %d )" % (cut, x, y, x + cut_x, y + cut_y))
    return "    - %s\n      %s ;" % (name, "\n      ".join(rects))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        sys.exit("%s: no VIAS section" % args.def_file)
    vias = []
    for statement in re.findall(r"-\s.*?;", section.group(1), re.S):
        name = statement.split()[1]
        vias.append(geometry(name, statement) if "+ VIARULE" in statement else "    " + " ".join(statement.split()))
    body = "\n".join(vias) + "\n"
    with open(args.out, "w") as out:
        out.write(text[:section.start(1)] + body + text[section.end(1):])
    print("fixed vias: %d of %d written as geometry" % (sum("VIARULE" in v for v in section.group(1).split(";")),
                                                         len(vias)))


if __name__ == "__main__":
    main()
