#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path


class AuditError(Exception):
    pass


# VERILOG NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<mark>[()\[\]{},;.:#=+\-*/~&|^!<>?@])
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "reg", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "begin", "end", "if", "case",
             "generate", "function", "task", "for", "fork"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)


def tokenize(text, path):
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise AuditError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup == "escaped":
            tokens.append(("word", match.group()[1:]))
        elif match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group()))
    return tokens


def statements(tokens):
    current, depth = [], 0
    for kind, value in tokens:
        if kind == "word" and value == "endmodule" and depth == 0:
            if current:
                yield current
            yield [(kind, value)]
            current = []
            continue
        current.append((kind, value))
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == ";" and depth == 0:
            yield current
            current = []
    if current:
        yield current


def skip_group(statement, index):
    """Index just past the bracketed group that opens at index."""
    depth = 0
    for position in range(index, len(statement)):
        value = statement[position][1]
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise AuditError("unbalanced brackets")


def parse_instances(statement):
    """(master, [(name, connected)]) of one instance statement."""
    master = statement[0][1]
    index = 1
    if statement[index][1] == "#":
        index = skip_group(statement, index + 1)
    found = []
    while True:
        kind, name = statement[index]
        if kind != "word":
            raise AuditError(f"instance of {master} has no name")
        index += 1
        if statement[index][1] == "[":
            index = skip_group(statement, index)
        if statement[index][1] != "(":
            raise AuditError(f"instance {name} of {master} has no connection list")
        end = skip_group(statement, index)
        found.append((name, end - index > 2))
        index = end
        if statement[index][1] == ";":
            return master, found
        if statement[index][1] != ",":
            raise AuditError(f"instance {name} of {master} is not closed")
        index += 1


def read_verilog(path):
    """{instance: (master, connected)} of every leaf cell, hierarchy flattened by name."""
    text = strip_comments(Path(path).read_text(errors="replace"))
    modules, current, order = {}, None, []
    for statement in statements(tokenize(text, path)):
        first = statement[0][1]
        try:
            if first == "module":
                current = statement[1][1]
                modules[current] = []
                order.append(current)
            elif first == "endmodule":
                current = None
            elif current is None:
                raise AuditError(f"statement outside a module: {' '.join(v for _, v in statement[:6])}")
            elif first in DECLARATIONS:
                continue
            elif statement[0][0] == "word" and first not in BEHAVIOUR:
                master, named = parse_instances(statement)
                modules[current].extend((name, master, connected) for name, connected in named)
            else:
                raise AuditError(f"statement not understood: {' '.join(v for _, v in statement[:6])}")
        except IndexError:
            raise AuditError(f"{path}: statement cut short: {' '.join(v for _, v in statement[:6])}")
        except AuditError as error:
            raise AuditError(f"{path}: in module {current}: {error}")
    if not modules:
        raise AuditError(f"{path}: no module found")

    instantiated = {master for body in modules.values() for _, master, _ in body}
    tops = [name for name in order if name not in instantiated]
    if len(tops) != 1:
        raise AuditError(f"{path}: expected one top module, found {tops}")

    leaves = {}

    def walk(module, prefix, depth):
        if depth > 64:
            raise AuditError(f"{path}: the hierarchy under {module} does not end")
        for name, master, connected in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/", depth + 1)
            else:
                leaves[f"{prefix}{name}"] = (master, connected)

    walk(tops[0], "", 0)
    return leaves


# DEF

def read_def(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise AuditError(f"{path}: no COMPONENTS section")
    declared, body = int(section.group(1)), section.group(2)
    leaves = {}
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise AuditError(f"{path}: component not understood: {' '.join(words[:6])}")
        leaves[words[1].replace("\\", "")] = (words[2], True)
    if len(leaves) != declared:
        raise AuditError(f"{path}: COMPONENTS declares {declared} but holds {len(leaves)}")
    return leaves


# LAYOUT DATABASE

DUMP_SCRIPT = """read_db {%s}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    puts "AUDIT-INSTANCE [$inst getName] [[$inst getMaster] getName]"
    incr count
}
puts "AUDIT-COUNT $count"
exit
"""


def read_database(path, reader):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        script.write_text(DUMP_SCRIPT % Path(path).resolve())
        try:
            result = subprocess.run([reader, "-no_init", "-exit", str(script)], capture_output=True,
                                    text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise AuditError(f"{reader} could not read {path}: {error}")
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip())[-500:]
        raise AuditError(f"{reader} failed on {path}: {message}")
    leaves, count = {}, None
    for line in result.stdout.splitlines():
        if line.startswith("AUDIT-INSTANCE "):
            _, name, master = line.split(" ", 2)
            leaves[name] = (master, True)
        elif line.startswith("AUDIT-COUNT "):
            count = int(line.split()[1])
    if count is None or count != len(leaves):
        raise AuditError(f"{reader} listed {len(leaves)} instances of {path}, but counted {count}")
    return leaves


def read_layout(path, reader):
    suffix = Path(path).suffix.lower()
    if suffix in (".v", ".vg", ".sv"):
        return read_verilog(path)
    if suffix == ".def":
        return read_def(path)
    if suffix == ".odb":
        return read_database(path, reader)
    raise AuditError(f"{path}: not a Verilog netlist, DEF or .odb")


def read_list(path):
    names = Path(path).read_text().split()
    if not names:
        raise AuditError(f"{path}: empty cell list")
    return set(names)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fail on any instance outside the approved cell list.")
    parser.add_argument("layout", help="gate-level Verilog, DEF or .odb")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[], help="a macro that may be placed too")
    parser.add_argument("--reader", default="openroad", help="program that reads an .odb")
    args = parser.parse_args(argv)

    try:
        if not args.macro:
            raise AuditError("no --macro given")
        allowed = read_list(args.approved) | set(args.macro)
        leaves = read_layout(args.layout, args.reader)
        if not leaves:
            raise AuditError(f"{args.layout}: no instance found")
    except (AuditError, OSError) as error:
        print(f"audit_cells: {error}", file=sys.stderr)
        return 1

    offending = sorted((name, master) for name, (master, _) in leaves.items() if master not in allowed)
    masters = Counter(master for master, _ in leaves.values())
    if offending:
        for name, master in offending:
            print(f"{master:32s} {name}")
        outside = Counter(master for _, master in offending)
        summary = ", ".join(f"{master} x{count}" for master, count in sorted(outside.items()))
        print(f"audit_cells: FAIL, {len(offending)} of {len(leaves)} instances in {args.layout} "
              f"are outside the approved list: {summary}")
        return 1
    print(f"audit_cells: PASS, {len(leaves)} instances of {len(masters)} masters in {args.layout}, "
          f"all approved or macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
