#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sg13g2_"
FOUR_INPUT_GATES = ("and4", "nand4", "or4", "nor4")
LARGEST_KEPT_OUT = 2

CELL_PATTERN = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.MULTILINE)
NAME_PATTERN = re.compile(r"^([a-z][a-z0-9]*?)(?:_(\d+))?$")


class CellListError(Exception):
    pass


def default_liberty():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CellListError("PDK_ROOT is not set and no --liberty was given")
    return (Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib"
            / "sg13g2_stdcell_slow_1p08V_125C.lib")


def read_cells(liberty):
    text = Path(liberty).read_text()
    cells = CELL_PATTERN.findall(text)
    if not cells:
        raise CellListError(f"{liberty}: no cell found")
    if len(set(cells)) != len(cells):
        raise CellListError(f"{liberty}: a cell is defined twice")
    return cells


def split_name(cell):
    """Return (function, drive) of a kit cell; drive is None for cells without one."""
    if not cell.startswith(PREFIX):
        raise CellListError(f"{cell}: not a cell of the kit's library")
    match = NAME_PATTERN.match(cell[len(PREFIX):])
    if not match:
        raise CellListError(f"{cell}: name has no function and drive")
    function, drive = match.groups()
    return function, int(drive) if drive else None


def group_by_function(cells):
    groups = {}
    for cell in cells:
        function, drive = split_name(cell)
        groups.setdefault(function, []).append((drive, cell))
    for members in groups.values():
        members.sort(key=lambda member: (member[0] is None, member[0] or 0))
    return groups


def with_drive(groups, function):
    return [member for member in groups.get(function, []) if member[0] is not None]


# EXCLUSION RULES

def four_input_gates(groups):
    return [cell for function in FOUR_INPUT_GATES for _, cell in with_drive(groups, function)]


def smallest_multiplexers(groups):
    excluded = []
    for function in sorted(groups):
        if re.fullmatch(r"mux\d+", function):
            members = with_drive(groups, function)
            if members:
                excluded.append(members[0][1])
    return excluded


def delay_cells(groups):
    return [cell for function in sorted(groups) if function.startswith("dlygate")
            for _, cell in with_drive(groups, function)]


def largest_inverters_and_buffers(groups):
    excluded = []
    for function in ("inv", "buf"):
        members = with_drive(groups, function)
        if len(members) <= LARGEST_KEPT_OUT:
            raise CellListError(f"{function}: only {len(members)} drives, so none would stay")
        excluded.extend(cell for _, cell in members[-LARGEST_KEPT_OUT:])
    return excluded


RULES = (
    ("four-input AND, NAND, OR and NOR", four_input_gates),
    ("smallest drive of each multiplexer", smallest_multiplexers),
    ("delay cells", delay_cells),
    ("two largest inverter and buffer drives", largest_inverters_and_buffers),
)

# Physical cells stay whatever the rules say.
PHYSICAL_FUNCTIONS = ("fill", "decap", "antennanp", "tap")


def derive(cells):
    groups = group_by_function(cells)
    excluded = {}
    for label, rule in RULES:
        matched = rule(groups)
        if not matched:
            raise CellListError(f"rule '{label}' matches no cell of the library")
        for cell in matched:
            excluded.setdefault(cell, label)
    for cell in excluded:
        function, _ = split_name(cell)
        if function.startswith(PHYSICAL_FUNCTIONS):
            raise CellListError(f"{cell}: a physical cell would be excluded")
    approved = [cell for cell in cells if cell not in excluded]
    return sorted(approved), dict(sorted(excluded.items()))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Derive the approved cell list from the slow-corner Liberty.")
    parser.add_argument("--liberty", help="slow-corner Liberty of the standard cells")
    parser.add_argument("--out", default="build/cells", help="folder for approved.txt and dont_use.txt")
    args = parser.parse_args(argv)

    try:
        liberty = Path(args.liberty) if args.liberty else default_liberty()
        cells = read_cells(liberty)
        approved, excluded = derive(cells)
    except (CellListError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{cell}\n" for cell in approved))
    (out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in excluded))

    print(f"library  {liberty}")
    for cell, label in excluded.items():
        print(f"excluded {cell:24s} {label}")
    print(f"cells {len(cells)}, excluded {len(excluded)}, approved {len(approved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
