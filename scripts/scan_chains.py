#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_files import read_settings  # noqa: E402

CHAIN_BALANCE = 0.01                    # longest less shortest, over the longest
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
SCAN_AND = re.compile(r"^sg13g2_and2_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
MAX_DEPTH = 256

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


# LEF PIN DIRECTIONS

def read_pin_directions(paths):
    """Direction and bus width of every signal pin of every MACRO in the LEF files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = cells.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                name = pin.group(1)
                if use and use.group(1) in ("POWER", "GROUND"):
                    pins[name] = (0, "supply")
                    continue
                bit = re.match(r"^(.*)\[(\d+)\]$", name)
                base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
                width, _ = pins.get(base, (0, None))
                if index is not None:
                    width = max(width, index + 1)
                pins[base] = (width, direction.group(1).lower() if direction else "inout")
    return cells


# NETLIST

def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("unreadable text at character %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError("unreadable text at character %d: %r" % (position, text[position:position + 40]))


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}                 # port name to direction
        self.ranges = {}                # bus name to (msb, lsb)
        self.instances = {}             # instance name to (cell, {pin: [bit nets], msb first})
        self.aliases = {}


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r near token %d" % (expected, value, self.index))
        self.index += 1
        return value

    def name(self):
        kind, value = self.items[self.index]
        if kind != "name":
            raise NetlistError("expected a name, found %r near token %d" % (value, self.index))
        self.index += 1
        return value

    def bits(self, netlist):
        """The bit nets of one expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(netlist)
                if self.take() == "}":
                    return result
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "constant":
            width, _, digits = value.partition("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[-len(digits.lstrip("sS")):][0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                raise NetlistError("unknown constant %s" % value)
            number = int(digits, base)
            width = int(width) if width else 32
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))]
        if kind != "name":
            raise NetlistError("expected a net, found %r near token %d" % (value, self.index))
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        if value in netlist.ranges:
            high, low = netlist.ranges[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        return [value]


def read_netlist(path):
    reader = Reader(open(path).read())
    netlist = Netlist()
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            raise NetlistError("expected a module, found %r" % word)
        if netlist.module is not None:
            raise NetlistError("more than one module: the netlist must be flat")
        netlist.module = reader.name()
        reader.take("(")
        while reader.take() != ")":
            pass
        reader.take(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    low = int(reader.take())
                    reader.take("]")
                    span = (high, low)
                while True:
                    name = reader.name()
                    if span:
                        netlist.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        netlist.ports[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                left = reader.bits(netlist)
                reader.take("=")
                right = reader.bits(netlist)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d" % (len(left), len(right)))
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            else:
                cell = word
                if reader.peek() == "#":
                    raise NetlistError("parameters on instance of %s" % cell)
                name = reader.name()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.name()
                    reader.take("(")
                    pins[pin] = reader.bits(netlist) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                if name in netlist.instances:
                    raise NetlistError("instance %s appears twice" % name)
                netlist.instances[name] = (cell, pins)
    if netlist.module is None:
        raise NetlistError("no module in %s" % path)
    return netlist


# CONNECTIVITY

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.pin_net = {}
        self.cells = {}
        for port, direction in netlist.ports.items():
            for net in self.port_bits(port):
                if direction == "input":
                    self.drive(net, ("port", net))
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = cell
            if cell not in directions:
                raise NetlistError("no LEF view of %s (instance %s)" % (cell, name))
            for pin, nets in pins.items():
                if pin not in directions[cell]:
                    raise NetlistError("%s has no pin %s (instance %s)" % (cell, pin, name))
                width, direction = directions[cell][pin]
                if direction == "supply":
                    continue
                if width and len(nets) not in (0, width):
                    raise NetlistError("%s.%s has %d bits, the cell %d" % (name, pin, len(nets), width))
                if not width and len(nets) > 1:
                    raise NetlistError("%s.%s has %d bits on a one-bit pin" % (name, pin, len(nets)))
                for offset, net in enumerate(nets):
                    bit = "%s[%d]" % (pin, len(nets) - 1 - offset) if width else pin
                    net = self.resolve(net)
                    self.pin_net[(name, bit)] = net
                    if direction == "output":
                        self.drive(net, (name, bit))

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            return ["%s[%d]" % (port, bit) for bit in range(min(high, low), max(high, low) + 1)]
        return [port]

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise NetlistError("assign loop at %s" % net)
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def drive(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            raise NetlistError("net %s has two drivers, %s and %s" % (net, self.driver[net], source))
        self.driver[net] = source

    def net_of(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            raise ChainError("%s (%s) has nothing on %s" % (inst, self.cells[inst], pin))
        return net

    def source(self, inst, pin):
        """The port or cell output behind a pin, through buffers and inverters, and the inversions."""
        return self.behind(self.net_of(inst, pin), "%s.%s" % (inst, pin))

    def behind(self, net, where):
        inversions = 0
        buffers = 0
        for _ in range(MAX_DEPTH):
            if net.startswith("1'b"):
                return ("constant", net), inversions, buffers
            driver = self.driver.get(net)
            if driver is None:
                raise ChainError("net %s into %s has no driver" % (net, where))
            if driver[0] == "port":
                return driver, inversions, buffers
            cell = self.cells[driver[0]]
            if BUFFER.match(cell):
                buffers += 1
            elif INVERTER.match(cell):
                inversions += 1
            else:
                return driver, inversions, buffers
            net = self.net_of(driver[0], "A")
        raise ChainError("more than %d buffers behind %s" % (MAX_DEPTH, where))

    def clock(self, inst, pin):
        """The clock port behind a clock pin, through buffers, inverters and clock gates."""
        inversions = 0
        for _ in range(MAX_DEPTH):
            (driver, port), flips, _ = self.source(inst, pin)
            inversions += flips
            if driver == "port":
                return port, inversions % 2
            if driver == "constant" or not CLOCK_GATE.match(self.cells[driver]):
                raise ChainError("clock of %s reaches %s (%s), not a clock port"
                                 % (inst, driver, self.cells.get(driver, "")))
            inst, pin = driver, "CLK"
        raise ChainError("clock of %s passes more than %d gates" % (inst, MAX_DEPTH))


# CHAINS

def trace_chain(graph, chain, scan_flop, lockup):
    """Chain elements from scan_in to scan_out, each with its clock, and the chain's inversions."""
    scan_in = "scan_in[%d]" % chain
    scan_out = "scan_out[%d]" % chain
    (gate, _), inversions, buffers = graph.behind(graph.resolve(scan_out), scan_out)
    if gate in ("port", "constant") or not SCAN_AND.match(graph.cells[gate]):
        raise ChainError("%s is not driven by an AND gate (found %s)" % (scan_out, gate))
    data_pin = None
    for pin in ("A", "B"):
        (driver, driver_pin), flips, _ = graph.source(gate, pin)
        if driver == "port" and driver_pin == "scan_en" and flips % 2 == 0:
            continue
        if data_pin is not None:
            raise ChainError("the gate %s on %s does not read scan_en" % (gate, scan_out))
        data_pin = pin
    if data_pin is None:
        raise ChainError("the gate %s on %s reads only scan_en" % (gate, scan_out))

    elements = []
    seen = set()
    inst, pin = gate, data_pin
    for _ in range(len(graph.cells) + 1):
        (driver, driver_pin), flips, count = graph.source(inst, pin)
        inversions += flips
        buffers += count
        if driver == "port":
            if driver_pin != scan_in:
                raise ChainError("chain %d starts at %s, not %s" % (chain, driver_pin, scan_in))
            elements.reverse()
            return elements, inversions, buffers
        if driver == "constant":
            raise ChainError("chain %d is tied to %s at %s.%s" % (chain, driver_pin, inst, pin))
        cell = graph.cells[driver]
        if cell == scan_flop and driver_pin == "Q":
            pin = "SCD"
            (enable, enable_pin), enable_flips, _ = graph.source(driver, "SCE")
            if enable != "port" or enable_pin != "scan_en" or enable_flips % 2:
                raise ChainError("%s has SCE from %s, not scan_en"
                                 % (driver, enable_pin if enable == "port" else enable))
        elif cell == lockup and driver_pin == "Q":
            pin = "D"
        else:
            raise ChainError("unexpected cell on chain %d: %s (%s) drives %s.%s from %s"
                             % (chain, driver, cell, inst, pin, driver_pin))
        if driver in seen:
            raise ChainError("chain %d loops at %s" % (chain, driver))
        seen.add(driver)
        clock_pin = "CLK" if cell == scan_flop else "GATE_N"
        elements.append((driver, cell) + graph.clock(driver, clock_pin))
        inst = driver
    raise ChainError("chain %d does not end" % chain)


def check_order(chain, elements, lockup, fabric_chain):
    """Clock domains and edges along the chain: the fabric_clk head of the fabric chain, a lockup latch and
    a rising-edge core_clk flip-flop after it, falling before rising, and a core_clk flip-flop last."""
    misses = []
    previous = None
    for name, cell, port, inverted in elements:
        if cell == lockup:
            if previous is None or previous[0] != "fabric_clk" or inverted or port != "fabric_clk":
                misses.append("chain %d: lockup latch %s does not follow the fabric_clk head, open while fabric_clk is low"
                              % (chain, name))
            previous = ("lockup", 0)
            continue
        if port not in ("core_clk", "fabric_clk"):
            misses.append("chain %d: %s is clocked from %s" % (chain, name, port))
        elif port == "fabric_clk" and chain != fabric_chain:
            misses.append("chain %d: %s is on fabric_clk, which only chain %d may hold" % (chain, name, fabric_chain))
        elif previous is not None:
            if previous[0] != "lockup" and previous[0] != port:
                misses.append("chain %d: %s on %s follows a %s flip-flop without a lockup latch"
                              % (chain, name, port, previous[0]))
            elif previous[0] == port and inverted and not previous[1]:
                misses.append("chain %d: falling-edge %s follows a rising-edge flip-flop" % (chain, name))
            elif previous[0] == "lockup" and port != "core_clk":
                misses.append("chain %d: %s after the lockup latch is on %s" % (chain, name, port))
            elif previous[0] == "lockup" and inverted:
                misses.append("chain %d: falling-edge %s follows the lockup latch, which opens on the same edge"
                              % (chain, name))
        previous = (port, inverted)
    if previous is not None and previous[0] in ("lockup", "fabric_clk"):
        misses.append("chain %d ends on %s, not on a core_clk flip-flop" % (chain, elements[-1][0]))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True, help="flow settings with scan_flop, scan_lockup and scan_chains")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plusargs", help="chain lengths for the shift testbench")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    scan_flop = settings["scan_flop"]
    lockup = settings["scan_lockup"]
    chains = int(settings["scan_chains"])
    try:
        graph = Graph(read_netlist(args.netlist), read_pin_directions(args.lef))
    except (NetlistError, OSError) as error:
        print("scan chains: cannot read the netlist: %s" % error)
        return 2

    misses = []
    lengths = {}
    inversions = {}
    on_chain = set()
    print("chain  flip-flops  falling  lockup  buffers  inverted  first -> last")
    for chain in range(chains):
        try:
            elements, flips, buffers = trace_chain(graph, chain, scan_flop, lockup)
        except ChainError as error:
            misses.append("chain %d broken: %s" % (chain, error))
            print("%5d  broken" % chain)
            continue
        flops = [element for element in elements if element[1] == scan_flop]
        latches = [element for element in elements if element[1] == lockup]
        if not flops:
            misses.append("chain %d holds no flip-flop" % chain)
            continue
        lengths[chain] = len(flops)
        inversions[chain] = flips % 2
        on_chain.update(element[0] for element in elements)
        misses += check_order(chain, elements, lockup, chains - 1)
        falling = sum(1 for element in flops if element[3])
        print("%5d  %10d  %7d  %6d  %7d  %8s  %s -> %s" % (chain, len(flops), falling, len(latches), buffers,
                                                        "yes" if flips % 2 else "no", elements[0][0], elements[-1][0]))

    # UNCHAINED REGISTERS
    for name, cell in sorted(graph.cells.items()):
        if SEQUENTIAL.match(cell) and name not in on_chain:
            misses.append("%s (%s) is on no chain" % (name, cell))

    if len(lengths) == chains:
        spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
        print("lengths %d to %d, spread %.2f %%" % (min(lengths.values()), max(lengths.values()), 100 * spread))
        if spread > CHAIN_BALANCE:
            misses.append("chain lengths differ by %.2f %%, over %.0f %%" % (100 * spread, 100 * CHAIN_BALANCE))

    if args.plusargs and len(lengths) == chains:
        with open(args.plusargs, "w") as out:
            for chain in range(chains):
                out.write("+chain_length_%d=%d\n+chain_inverted_%d=%d\n"
                          % (chain, lengths[chain], chain, inversions[chain]))

    unchained = [miss for miss in misses if miss.endswith("is on no chain")]
    for miss in misses:
        if miss not in unchained[10:]:
            print("FAIL " + miss)
    if len(unchained) > 10:
        print("FAIL and %d more registers on no chain" % (len(unchained) - 10))
    print("scan chains: %s" % ("fail, %d findings" % len(misses) if misses else "pass"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
