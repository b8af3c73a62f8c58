#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

GENERATOR = "flow/model_summary.py"
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:\\.|[^"\\])*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.DOTALL)

# timing type: (figure, worst of the bits, tables)
FIGURES = {
    "setup_rising": ("setup", max, ("rise_constraint", "fall_constraint")),
    "setup_falling": ("setup", max, ("rise_constraint", "fall_constraint")),
    "hold_rising": ("hold", max, ("rise_constraint", "fall_constraint")),
    "hold_falling": ("hold", max, ("rise_constraint", "fall_constraint")),
    "recovery_rising": ("recovery", max, ("rise_constraint", "fall_constraint")),
    "removal_rising": ("removal", max, ("rise_constraint", "fall_constraint")),
    "rising_edge": ("clock_to_output", None, ("cell_rise", "cell_fall")),
    "falling_edge": ("clock_to_output", None, ("cell_rise", "cell_fall")),
    "min_clock_tree_path": ("insertion_min", min, ("cell_rise", "cell_fall")),
    "max_clock_tree_path": ("insertion_max", max, ("cell_rise", "cell_fall")),
}


class ModelError(Exception):
    pass


# LIBERTY

def tokens(text):
    position, found = 0, []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ModelError("cannot read '%s'" % text[position:position + 30])
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if string is not None:
            found.append(("word", string[1:-1]))
        elif mark is not None:
            found.append(("mark", mark))
        elif word is not None:
            found.append(("word", word))
    return found


def parse(text):
    """Nested groups as {'type', 'args', 'attributes', 'groups'}."""
    stream = tokens(text)
    root = {"type": "", "args": [], "attributes": {}, "groups": []}
    stack, index = [root], 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            if len(stack) == 1:
                raise ModelError("unbalanced braces")
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise ModelError("unexpected '%s'" % value)
        name = value
        following = stream[index + 1][1] if index + 1 < len(stream) else ""
        if following == ":":
            parts, index = [], index + 2
            while index < len(stream) and stream[index][1] != ";":
                parts.append(stream[index][1])
                index += 1
            stack[-1]["attributes"][name] = " ".join(parts)
            index += 1
        elif following == "(":
            args, index = [], index + 2
            while index < len(stream) and stream[index][1] != ")":
                if stream[index][1] != ",":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][1] == "{":
                group = {"type": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attributes"].setdefault(name, args)
                if index < len(stream) and stream[index][1] == ";":
                    index += 1
        else:
            raise ModelError("statement not understood at '%s %s'" % (name, following))
    if len(stack) != 1:
        raise ModelError("a group is not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def table(group, templates):
    """Index lists by variable name and the values as rows."""
    template = group["args"][0] if group["args"] else "scalar"
    values = [numbers(row) for row in group["attributes"].get("values", [])]
    if not values:
        raise ModelError("table %s has no values" % group["type"])
    if template == "scalar":
        return {}, values
    if template not in templates:
        raise ModelError("table %s names no known template %s" % (group["type"], template))
    variables, indices = templates[template]
    indices = dict(indices)
    for number in (1, 2):
        key = "index_%d" % number
        if key in group["attributes"]:
            indices[variables[number - 1]] = numbers(group["attributes"][key][0])
    return {variable: indices[variable] for variable in variables}, values


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def evaluate(indices, values, point):
    """A table's value at the point, linear between index values and beyond them."""
    variables = list(indices)
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        low, high, share = interpolate(indices[variables[0]], point[variables[0]])
        return row[low] + share * (row[high] - row[low])
    row_low, row_high, row_share = interpolate(indices[variables[0]], point[variables[0]])
    column_low, column_high, column_share = interpolate(indices[variables[1]], point[variables[1]])

    def along(row):
        return values[row][column_low] + column_share * (values[row][column_high] - values[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def read_model(path):
    library = parse(Path(path).read_text())
    libraries = [group for group in library["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise ModelError("%s: expected one library, found %d" % (path, len(libraries)))
    library = libraries[0]
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            variables = [group["attributes"][key] for key in ("variable_1", "variable_2") if key in group["attributes"]]
            indices = {variables[number]: numbers(group["attributes"]["index_%d" % (number + 1)][0])
                       for number in range(len(variables))}
            templates[group["args"][0]] = (variables, indices)
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ModelError("%s: expected one cell, found %d" % (path, len(cells)))
    return library, cells[0], templates


# SUMMARY

def figures(cell, templates, slew, load):
    """{(port group, figure, clock): value} at the given slew and load, worst over bits and edges."""
    point = {"input_net_transition": slew, "related_pin_transition": slew, "constrained_pin_transition": slew,
             "total_output_net_capacitance": load}
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    pins += [pin for bus in cell["groups"] if bus["type"] == "bus" for pin in bus["groups"] if pin["type"] == "pin"]
    found = {}
    for pin in pins:
        name = pin["args"][0]
        match = BUS_BIT.match(name)
        port = match.group(1) if match else name
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind not in FIGURES:
                continue
            figure, worst, names = FIGURES[kind]
            if worst is None:
                early = "sdf_cond" in timing["attributes"]
                figure, worst = ("clock_to_output_min", min) if early else ("clock_to_output_max", max)
            values = [evaluate(*table(group, templates), point) for group in timing["groups"] if group["type"] in names]
            if not values:
                raise ModelError("pin %s: %s arc has no table" % (name, kind))
            clock = timing["attributes"].get("related_pin", "")
            key = (port, figure, clock)
            value = worst(values)
            found[key] = worst(found[key], value) if key in found else value
    if not found:
        raise ModelError("no timing arc found")
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Insertion delay and port arcs of a block timing model.")
    parser.add_argument("liberty")
    parser.add_argument("--slew", type=float, default=0.0, help="input and clock transition, ns")
    parser.add_argument("--load", type=float, default=0.020, help="output load, pF")
    parser.add_argument("--out", help="also write the summary here")
    args = parser.parse_args(argv)

    try:
        library, cell, templates = read_model(args.liberty)
        found = figures(cell, templates, args.slew, args.load)
    except (ModelError, OSError, ValueError, IndexError, KeyError) as error:
        print("model_summary: %s: %s" % (args.liberty, error), file=sys.stderr)
        return 1

    lines = ["# generated by %s from %s; do not edit\n" % (GENERATOR, args.liberty),
             "# library %s cell %s, transition %.3f ns, load %.3f pF\n"
             % (library["args"][0] if library["args"] else "?", cell["args"][0], args.slew, args.load),
             "# port figure clock ns\n"]
    order = ["insertion_min", "insertion_max", "setup", "hold", "recovery", "removal",
             "clock_to_output_min", "clock_to_output_max"]
    for (port, figure, clock), value in sorted(found.items(), key=lambda item: (order.index(item[0][1]), item[0])):
        lines.append("%s %s %s %.4f\n" % (port, figure, clock, value))
    text = "".join(lines)
    sys.stdout.write(text)
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
