#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from audit_cells import AuditError, read_layout  # noqa: E402


class LibertyError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_group(tokens, index):
    """Parse the body after '{'; return (attributes, groups, index past '}')."""
    attributes, groups = {}, []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return attributes, groups, index + 1
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            close = tokens.index(")", index + 2)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                inner_attributes, inner_groups, index = parse_group(tokens, index + 1)
                groups.append((token, arguments, inner_attributes, inner_groups))
        else:
            raise LibertyError(f"unexpected '{token}'")
    raise LibertyError("a group is not closed")


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text(errors="replace"))
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise LibertyError(f"{path}: not a Liberty library")
    start = tokens.index("{")
    _, groups, _ = parse_group(tokens, start + 1)
    cells = {}
    for kind, arguments, attributes, inner in groups:
        if kind == "cell" and arguments:
            cells[arguments[0]] = (attributes, inner)
    if not cells:
        raise LibertyError(f"{path}: no cell found")
    return cells


def pins_of(inner):
    pins = {}
    for kind, arguments, attributes, _ in inner:
        if kind in ("pin", "bus", "bundle"):
            for name in arguments:
                pins[name] = attributes
    return pins


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression))


def classify(attributes, inner):
    """One of physical, register, clock_gate, buffer, tie or logic."""
    pins = pins_of(inner)
    inputs = {name for name, pin in pins.items() if pin.get("direction") in ("input", "inout")}
    outputs = {name: pin for name, pin in pins.items() if pin.get("direction") in ("output", "inout")}
    if not outputs and len(inputs) < 2:
        return "physical"
    if "clock_gating_integrated_cell" in attributes:
        return "clock_gate"
    if any(kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") for kind, *_ in inner):
        return "register"
    functions = {name: pin.get("function", "") for name, pin in outputs.items()}
    if not any(names_in(function) & inputs for function in functions.values()):
        return "tie"
    if len(pins) == 2 and len(outputs) == 1:
        (name, pin), = outputs.items()
        bare = functions[name].strip().strip("()").strip()
        if bare in inputs and not pin.get("three_state"):
            return "buffer"
    return "logic"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Count a netlist's cells, buffers and ties aside.")
    parser.add_argument("netlist", help="gate-level Verilog or DEF")
    parser.add_argument("--liberty", action="append", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro", action="append", default=[], help="a macro, counted apart")
    args = parser.parse_args(argv)

    try:
        library = {}
        for path in args.liberty:
            for name, cell in read_liberty(path).items():
                library.setdefault(name, cell)
        leaves = read_layout(args.netlist, reader=None)
    except (LibertyError, AuditError, OSError, ValueError) as error:
        print(f"count_cells: {error}", file=sys.stderr)
        return 1

    kinds, areas, unknown = Counter(), Counter(), Counter()
    classes = {}
    for master, connected in leaves.values():
        if master in args.macro:
            kinds["macro"] += 1
            continue
        if master not in library:
            unknown[master] += 1
            continue
        if master not in classes:
            classes[master] = classify(*library[master])
        kind = classes[master]
        if kind != "physical" and not connected:
            continue
        kinds[kind] += 1
        areas[kind] += float(library[master][0].get("area", 0))
    if unknown:
        print(f"count_cells: masters with no Liberty: {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    logic = kinds["logic"] + kinds["register"] + kinds["clock_gate"]
    every = logic + kinds["buffer"] + kinds["tie"]
    area = sum(areas[kind] for kind in ("logic", "register", "clock_gate", "buffer", "tie"))
    rows = [
        ("logic cells, buffers and ties aside", logic),
        ("  of which registers", kinds["register"]),
        ("  of which clock gates", kinds["clock_gate"]),
        ("buffers", kinds["buffer"]),
        ("tie cells", kinds["tie"]),
        ("all cells, macros and physical cells aside", every),
        ("macros", kinds["macro"]),
        ("physical cells", kinds["physical"]),
    ]
    for label, value in rows:
        print(f"{label:44s} {value:>10d}")
    print(f"{'standard-cell area (um2)':44s} {area:>10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
