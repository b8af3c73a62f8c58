import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map and options")
    parser.add_argument("--map", required=True, help="the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: no top cell %s in %s" % (args.top, args.def_file))

    # Every placed cell must bring its own layout, or the GDS would hold LEF abstracts.
    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_ghost_cell() or (child.is_empty() and child.child_cells() == 0):
            missing.append(child.name)
    if missing:
        sys.exit("gds: %d cells without a layout: %s" % (len(missing), " ".join(sorted(missing)[:20])))

    layout.write(args.out)
    print("gds: wrote %s, top %s, %d cells below it, %.1f x %.1f um" % (
        args.out, args.top, len(list(top.each_child_cell())),
        top.bbox().width() * layout.dbu, top.bbox().height() * layout.dbu))


if __name__ == "__main__":
    main()
