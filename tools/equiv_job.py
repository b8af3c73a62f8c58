import argparse
import itertools
import json
import re
import shutil
import sys
from pathlib import Path

# Findings of the reference that leave a value open in the RTL (a read past the end of an
# array, a missing default). The checker then has to take such an x as a free choice.
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# Nets followed from a latch before its fan-out is taken as too wide to judge
TRACE_LIMIT = 10000


class JobError(Exception):
    pass


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.DOTALL)


def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, children); complex attributes are skipped."""
    root = ("library", [], {}, [])
    stack = [root]
    words = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            kind, arguments = words[0], [word for word in words[2:-1] if word != ","]
            group = (kind, [argument.strip('"') for argument in arguments], {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            stack.pop()
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:]).strip('"')
            words = []
        else:
            words.append(token)
    return root


class Cell:
    def __init__(self, group):
        _, arguments, attributes, children = group
        self.name = arguments[0]
        self.inputs, self.outputs = set(), {}
        self.storage = None
        self.clock_gate = "clock_gating_integrated_cell" in attributes
        for kind, names, values, _ in children:
            if kind in ("pin", "bus"):
                direction = values.get("direction", "")
                if direction == "input":
                    self.inputs.update(names)
                elif direction in ("output", "inout"):
                    for name in names:
                        self.outputs[name] = values.get("function")
            elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
                self.storage = (kind, values)
            elif kind == "statetable":
                self.clock_gate = True

    def single_function(self):
        """The output function of a one-input, one-output gate, else None."""
        if self.storage or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        return next(iter(self.outputs.values()))

    def is_buffer(self):
        function = self.single_function()
        return function is not None and truth(function, next(iter(self.inputs))) == (0, 1)

    def is_inverter(self):
        function = self.single_function()
        return function is not None and truth(function, next(iter(self.inputs))) == (1, 0)

    def constant(self):
        if self.inputs or self.storage or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        return int(function) if function in ("0", "1") else None


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in liberty_groups(Path(path).read_text())[3]:
            for group in library[3]:
                if group[0] == "cell":
                    cell = Cell(group)
                    cells[cell.name] = cell
    return cells


# LIBERTY FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """A Liberty function as nested tuples: ('var', name), ('const', v), ('not', x), (op, a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise JobError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_term(token):
        return token is not None and (token in ("!", "(") or token not in ("'", ")", "*", "&", "+", "|", "^"))

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise JobError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or starts_term(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise JobError(f"cannot read the Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def truth(function, pin):
    tree = parse_function(function)
    if variables(tree) - {pin}:
        return None
    return tuple(evaluate(tree, {pin: value}) for value in (0, 1))


# NETLIST

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<mark>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "reg", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam", "genvar", "integer", "module", "endmodule"}


def identifier(token):
    """One spelling for an escaped name that needs no escape."""
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
        return token[1:]
    return token


class Instance:
    def __init__(self, cell, name, span):
        self.cell, self.name, self.span = cell, name, span
        self.pins = {}      # pin: (net key or None for an expression, its text)
        self.opaque = False


class Netlist:
    """The instances, ports and net connections of one flat module, with their places in the text."""

    def __init__(self, text, top):
        self.text = text
        start, close = header_span(text, top)
        end = text.find("endmodule", close)
        if end < 0:
            raise JobError(f"{top} has no endmodule")
        self.ports = {identifier(name.strip()) for name in text[start:close].split(",")}
        self.instances = []
        self.loads = {}      # net: [(instance or None, pin)], None for an assign
        self.drivers = {}
        self.outputs = set()
        for statement in self.statements(close + 2, end):
            self.read_statement(statement)

    def statements(self, start, end):
        current, depth = [], 0
        for match in NETLIST_TOKEN.finditer(self.text, start, end):
            if match.lastgroup == "space":
                continue
            current.append(match)
            value = match.group()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                yield current
                current = []
        if current:
            raise JobError("the netlist ends inside a statement")

    def read_statement(self, tokens):
        first = tokens[0].group()
        if first == "output":
            self.outputs.update(identifier(token.group()) for token in tokens[1:]
                                if token.lastgroup in ("word", "escaped"))
            return
        if first == "assign":
            for net in self.references(tokens[1:]):
                self.loads.setdefault(net, []).append((None, "assign"))
            return
        if first in KEYWORDS or tokens[0].lastgroup not in ("word", "escaped"):
            return
        instance = Instance(first, identifier(tokens[1].group()), (tokens[0].start(), tokens[-1].end()))
        self.instances.append(instance)
        if len(tokens) < 4 or tokens[2].group() != "(" or tokens[-2].group() != ")":
            instance.opaque = True
        else:
            self.read_pins(instance, tokens[3:-2])
        if instance.opaque:
            for net in self.references(tokens[2:]):
                self.loads.setdefault(net, []).append((instance, "?"))

    def read_pins(self, instance, tokens):
        index = 0
        while index < len(tokens):
            if tokens[index].group() != "." or index + 2 >= len(tokens) or tokens[index + 2].group() != "(":
                instance.opaque = True
                return
            pin = tokens[index + 1].group()
            depth, close = 0, index + 2
            for close in range(index + 2, len(tokens)):
                value = tokens[close].group()
                depth += value in "([{"
                depth -= value in ")]}"
                if depth == 0:
                    break
            expression = tokens[index + 3:close]
            text = self.text[expression[0].start():expression[-1].end()] if expression else ""
            net = self.simple_net(expression)
            instance.pins[pin] = (net, text)
            for reference in ([net] if net else self.references(expression)):
                self.loads.setdefault(reference, []).append((instance, pin if net else "?" + pin))
            index = close + 1
            if index < len(tokens):
                if tokens[index].group() != ",":
                    instance.opaque = True
                    return
                index += 1

    @staticmethod
    def simple_net(tokens):
        values = [token.group() for token in tokens]
        if len(values) == 1 and tokens[0].lastgroup in ("word", "escaped"):
            return identifier(values[0])
        if len(values) == 4 and tokens[0].lastgroup == "word" and values[1] == "[" and values[3] == "]" \
                and tokens[2].lastgroup == "number":
            return f"{values[0]}[{values[2]}]"
        return None

    @staticmethod
    def references(tokens):
        found = []
        for index, token in enumerate(tokens):
            if token.lastgroup in ("word", "escaped") and token.group() not in KEYWORDS:
                name = identifier(token.group())
                if index + 3 < len(tokens) and tokens[index + 1].group() == "[" \
                        and tokens[index + 3].group() == "]":
                    name += f"[{tokens[index + 2].group()}]"
                found.append(name)
        return found

    def find_drivers(self, cells):
        for instance in self.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, (net, _) in instance.pins.items():
                if net and pin in cell.outputs:
                    self.drivers[net] = (instance, pin)

    def port_of(self, net):
        base = net.split("[", 1)[0] if not net.startswith("\\") else net
        return base if base in self.ports else None


def header_span(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        raise JobError(f"no module {top} in the netlist")
    close = text.find(");", match.end())
    if close < 0:
        raise JobError(f"the port list of {top} has no end")
    return match.end(), close


# NETLIST COPY

def held_value(netlist, cells, holds, net):
    """The value that the held inputs and tie cells give a net through buffers and inverters."""
    inverted = 0
    for _ in range(64):
        port = netlist.port_of(net)
        if port is not None:
            value = holds.get(net, holds.get(port))
            return None if value is None else int(value) ^ inverted
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell = cells[driver[0].cell]
        if cell.constant() is not None:
            return cell.constant() ^ inverted
        if not (cell.is_buffer() or cell.is_inverter()):
            return None
        inverted ^= cell.is_inverter()
        net = driver[0].pins.get(next(iter(cell.inputs)), (None, ""))[0]
        if net is None:
            return None
    return None


def unselected_pin(netlist, cells, holds, instance, pin):
    """Whether a flip-flop's next state ignores a pin under the held inputs."""
    cell = cells[instance.cell]
    kind, values = cell.storage
    if kind != "ff" or "next_state" not in values:
        return False
    controls = [values.get(name, "") for name in ("clocked_on", "clear", "preset", "clocked_on_also")]
    if any(pin in variables(parse_function(control)) for control in controls if control):
        return False
    tree = parse_function(values["next_state"])
    known, free = {}, []
    for name in sorted(variables(tree) - {pin}):
        net = instance.pins.get(name, (None, ""))[0]
        value = held_value(netlist, cells, holds, net) if net else None
        if value is None:
            free.append(name)
        else:
            known[name] = value
    for choice in itertools.product((0, 1), repeat=len(free)):
        state = dict(known, **dict(zip(free, choice)))
        if evaluate(tree, dict(state, **{pin: 0})) != evaluate(tree, dict(state, **{pin: 1})):
            return False
    return True


def unread_reason(netlist, cells, holds, net):
    """Why a net can be seen under the held inputs, or None where it reaches only unselected pins."""
    queue, seen = [net], {net}
    while queue:
        net = queue.pop()
        if netlist.port_of(net):
            return f"{net} is a port"
        for instance, pin in netlist.loads.get(net, []):
            if netlist.drivers.get(net) == (instance, pin):
                continue
            if instance is None or pin.startswith("?"):
                return f"{net} is read by an assign or an expression"
            cell = cells.get(instance.cell)
            if cell is None:
                return f"{net} reaches {instance.name} ({instance.cell}), which no library describes"
            if cell.is_buffer() or cell.is_inverter():
                output = instance.pins.get(next(iter(cell.outputs)), (None, ""))[0]
                if output and output not in seen:
                    seen.add(output)
                    queue.append(output)
                if len(seen) > TRACE_LIMIT:
                    return f"more than {TRACE_LIMIT} nets lie behind it"
            elif not (cell.storage and unselected_pin(netlist, cells, holds, instance, pin)):
                return f"{net} reaches {instance.name}/{pin}, which is selected"
    return None


def prepare_netlist(text, top, cells, holds):
    """Drops physical-only cells and unread latches from the netlist copy; returns the text and notes."""
    netlist = Netlist(text, top)
    netlist.find_drivers(cells)
    tie_low = next((cell.name for cell in sorted(cells.values(), key=lambda cell: cell.name)
                    if cell.constant() == 0), None)
    edits, notes, dropped = [], [], {}

    # Fillers, decaps and antenna diodes have no output, so they can only load a net.
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is not None and not cell.outputs:
            edits.append((instance.span, ""))
            dropped[instance.cell] = dropped.get(instance.cell, 0) + 1
    for name, count in sorted(dropped.items()):
        notes.append(f"dropped {count} {name} (no output)")

    # A scan lockup latch feeds only scan data pins, which the held scan enable deselects. Its
    # output nets are tied low in the copy, since the RTL has no partner for it. A latch that
    # anything else can see is kept and left to the checker.
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is None or cell.clock_gate or not cell.storage or not cell.storage[0].startswith("latch"):
            continue
        outputs = {pin: instance.pins[pin] for pin in cell.outputs if pin in instance.pins}
        reason = None
        for pin, (net, net_text) in outputs.items():
            if net:
                reason = unread_reason(netlist, cells, holds, net)
            elif net_text:
                reason = f"{pin} drives an expression"
            if reason:
                break
        if reason:
            notes.append(f"kept latch {instance.name}: {reason}")
            continue
        if tie_low is None:
            raise JobError("no tie-low cell in the libraries")
        tie_pin = next(iter(cells[tie_low].outputs))
        plain_name = instance.name.lstrip("\\")
        ties = [f"{tie_low} \\{plain_name}__tie_{pin} (.{tie_pin}({net_text}));"
                for pin, (net, net_text) in outputs.items() if net_text]
        edits.append((instance.span, "\n ".join(ties)))
        notes.append(f"tied off latch {instance.name} ({instance.cell}): read only by deselected scan data pins")

    pieces, position = [], 0
    for (start, end), replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = end
    pieces.append(text[position:])
    return "".join(pieces), notes


# MUTANT

def mutate(text, top, cells):
    """Makes one AND2 before the data pin of a register an OR2, for the negative check.

    Registers on output ports come first, so that the change shows at a port within a cycle.
    """
    netlist = Netlist(text, top)
    netlist.find_drivers(cells)

    def two_input(function_table):
        return {name: cell for name, cell in cells.items()
                if len(cell.inputs) == 2 and len(cell.outputs) == 1 and not cell.storage
                and table(cell) == function_table}

    ands, ors = two_input((0, 0, 0, 1)), two_input((0, 1, 1, 1))
    registers = []
    for instance in netlist.instances:
        cell = cells.get(instance.cell)
        if cell is not None and cell.storage and cell.storage[0] == "ff" and "D" in instance.pins:
            on_port = any(net and netlist.port_of(net) in netlist.outputs for net, _ in instance.pins.values())
            registers.append((not on_port, instance.name, instance))
    for _, _, register in sorted(registers, key=lambda item: item[:2]):
        gate = gate_behind_buffers(netlist, cells, register.pins["D"][0])
        if gate is None or gate.cell not in ands:
            continue
        replacement = next((name for name, other in sorted(ors.items())
                            if other.inputs == cells[gate.cell].inputs
                            and set(other.outputs) == set(cells[gate.cell].outputs)), None)
        if replacement is None:
            continue
        start, end = gate.span
        statement = text[start:end]
        return text[:start] + replacement + statement[len(gate.cell):] + text[end:], \
            f"mutant: {gate.name} made {replacement} from {gate.cell}, before {register.name}"
    raise JobError("no AND2 drives the data pin of a register")


def gate_behind_buffers(netlist, cells, net):
    for _ in range(64):
        driver = netlist.drivers.get(net) if net else None
        if driver is None:
            return None
        cell = cells[driver[0].cell]
        if not cell.is_buffer():
            return driver[0]
        net = driver[0].pins.get(next(iter(cell.inputs)), (None, ""))[0]
    return None


def table(cell):
    pins = sorted(cell.inputs)
    tree = parse_function(next(iter(cell.outputs.values())) or "0")
    if variables(tree) - set(pins):
        return None
    return tuple(evaluate(tree, dict(zip(pins, values))) for values in itertools.product((0, 1), repeat=len(pins)))


# JOB FILE

def open_findings(path):
    found = []
    for line in path.read_text().splitlines():
        kind = line.split(" ", 1)[0]
        if kind == "stop":
            raise JobError(f"the reference was not written: {line}")
        if kind in OPEN_VALUE_KINDS:
            found.append(line)
    return found


def write_job(arguments):
    work = Path(arguments.work)
    inputs = work / "in"
    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise JobError(f"hold {hold} is not NAME=0 or NAME=1")
        holds[name] = value

    cells = read_cells(arguments.liberty)
    text, notes = prepare_netlist(Path(arguments.netlist).read_text(), arguments.top, cells, holds)
    if arguments.mutate:
        text, note = mutate(text, arguments.top, cells)
        notes.append(note)
    (inputs / "net.v").write_text(text)
    (work / "copy.txt").write_text("".join(note + "\n" for note in notes))
    for note in notes:
        print(f"netlist copy: {note}")

    lines = ["input_paths:"]
    if arguments.golden:
        # Both sides are netlists of library cells, and every register keeps its name through the
        # layout, so the registers are paired by name and compared one to one.
        shutil.copyfile(arguments.golden, inputs / "golden.v")
        lines += [
            "  - " + listed(["in/golden.v"]),
            "  - " + listed(["in/net.v"]),
            f"verilog_design1_top: {quoted(arguments.top)}",
            f"verilog_design2_top: {quoted(arguments.top)}",
            f"liberty_files: {listed(arguments.liberty)}",
            "registers: paired",
            # The clock tree stage copies clock gates into every tile their registers lie in,
            # so a paired register may take its clock from a copy of its gate.
            "cloned_gates: allow",
        ]
    else:
        reference = inputs / "ref.v"
        boxes = inputs / "ref.v.boxes"
        for path in (reference, boxes, Path(arguments.findings)):
            if not path.is_file():
                raise JobError(f"{path} is missing")
        open_values = open_findings(Path(arguments.findings))
        for line in open_values:
            print(f"open value in the RTL: {line}")
        lines += [
            "  - " + listed(["in/ref.v", "in/ref.v.boxes"]),
            "  - " + listed(["in/net.v", "in/ref.v.boxes"]),
            f"verilog_design1_top: {quoted(arguments.top)}",
            f"verilog_design2_top: {quoted(arguments.top)}",
            f"liberty_files: {listed(arguments.liberty)}",
            "mode: replace",
            f"golden_x: {'dont_care' if open_values else 'free'}",
            "coarse_cells: true",
        ]
    lines.append(f"clock: {listed(arguments.clock)}")

    # Glitches and crossings between the two clocks are left to the crossing checks, since
    # the checker refuses its pulse rule with more than one clock.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if holds:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
    if arguments.hints:
        lines.append(f"hints: {listed([arguments.hints])}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall_s}",
        f"budget_rss_gb: {arguments.rss_gb}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


# SUMMARY

def summary(arguments):
    work = Path(arguments.work)
    report_path = work / "report.json"
    verdict, claim, points, memory = "no report", "", "?", "?"
    if report_path.is_file():
        try:
            report = json.loads(report_path.read_text())
            verdict = f"{report['verdict']} (exit {report['exit_code']})"
            claim = report.get("why") or ""
            points = report["comparison"]["compare_points_compared"]
            memory = f"{report['resources']['peak_rss_mb'] / 1024:.1f} GB"
        except (ValueError, KeyError, TypeError) as error:
            verdict = f"unreadable report ({error})"
    copy_path = work / "copy.txt"
    notes = copy_path.read_text().splitlines() if copy_path.is_file() else ["no record"]

    if arguments.expect == "equivalent":
        passed = arguments.status == 0 and verdict == "EQUIVALENT (exit 0)"
    else:
        passed = arguments.status == 1 and verdict == "NOT-EQUIVALENT (exit 1)"
    held = f", held {' '.join(arguments.hold)}" if arguments.hold else ""
    result = "pass" if passed else "FAIL"
    detail = f": {claim}" if claim and not passed else ""
    print(f"equivalence {result}: {arguments.netlist} against {arguments.golden}, {verdict}, "
          f"{arguments.expect} expected, {points} points{held}, {arguments.seconds} s, peak {memory}, "
          f"report {arguments.report_dir}/report.json, netlist copy: {'; '.join(notes) or 'as read'}{detail}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--work", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    golden = job.add_mutually_exclusive_group(required=True)
    golden.add_argument("--findings", help="findings of the reference written from the RTL into WORK/in")
    golden.add_argument("--golden", help="a netlist to compare against, in place of the RTL")
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--hold", nargs="*", default=[])
    job.add_argument("--hints", default="")
    job.add_argument("--mutate", action="store_true")
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--wall-s", type=int, required=True)
    job.add_argument("--rss-gb", type=int, required=True)

    result = commands.add_parser("summary")
    result.add_argument("--work", required=True)
    result.add_argument("--report-dir", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--golden", default="the RTL")
    result.add_argument("--status", type=int, required=True)
    result.add_argument("--seconds", type=int, required=True)
    result.add_argument("--hold", nargs="*", default=[])
    result.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")

    arguments = parser.parse_args()
    try:
        if arguments.command == "job":
            write_job(arguments)
            return 0
        return summary(arguments)
    except (JobError, OSError) as error:
        print(f"equivalence job: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
