#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_files import core_box, facing, number, read_def, read_lefs, read_settings  # noqa: E402

# TARGETS
# The floorplan and scan sections of the specification set these.
UTILIZATION = 0.62              # cells and macros over the core, at the floorplan
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6                    # east-west over north-south
ASPECT_TOLERANCE = 0.01
HALO_PIN_EDGE = 5.0
HALO_OTHER = 20.0
PIN_CHANNEL = 100.0
SITE = 0.48
SIDES = {
    "west": ["smp_*"],
    "east": ["est_*"],
    "north": ["ahb_*", "core_clk", "fabric_clk", "core_rst_n", "scan_*", "test_mode"],
}
PIN_LAYERS = {"Metal2", "Metal3"}
SIGNAL_LAYERS = "Metal1-TopMetal1"
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.01
MANUFACTURING_GRID = 0.005


class Check:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def check_settings(check, settings):
    check.expect(near(number(settings, "core_utilization"), UTILIZATION, 1e-9),
                 "settings: core_utilization %s, target %.2f" % (settings["core_utilization"], UTILIZATION))
    check.expect(near(number(settings, "core_aspect"), ASPECT, 1e-9),
                 "settings: core_aspect %s, target %.1f" % (settings["core_aspect"], ASPECT))
    check.expect(number(settings, "halo_pin_edge") >= HALO_PIN_EDGE, "settings: halo_pin_edge below 5 um")
    check.expect(number(settings, "halo_other") >= HALO_OTHER, "settings: halo_other below 20 um")
    check.expect(number(settings, "pin_channel") >= PIN_CHANNEL, "settings: pin_channel below 100 um")
    check.expect(settings["signal_layers"] == SIGNAL_LAYERS,
                 "settings: signal layers %s, target %s" % (settings["signal_layers"], SIGNAL_LAYERS))
    for name in ("pin_layer_north", "pin_layer_side"):
        check.expect(settings[name] in PIN_LAYERS, "settings: %s is %s" % (name, settings[name]))
    check.expect(int(number(settings, "scan_chains")) == SCAN_CHAINS, "settings: scan_chains is not 8")
    # Metal5 tracks that the straps over the macro field leave to the crossbar
    pitch = number(settings, "m5_strap_pitch")
    blocked = 2 * (number(settings, "m5_strap_width") + 2 * 0.24 + 0.20)
    check.expect(blocked / pitch <= 0.5, "settings: Metal5 straps take %.0f %% of the tracks" % (100 * blocked / pitch))


def check_outline(check, layout, cells):
    x0, y0, x1, y1 = core_box(layout)
    width, height = x1 - x0, y1 - y0
    area = sum(cells[c.master].width * cells[c.master].height for c in layout.components.values()
               if c.master in cells)
    missing = [c.name for c in layout.components.values() if c.master not in cells]
    check.expect(not missing, "outline: %d instances of masters without a LEF view" % len(missing))
    utilization = area / (width * height)
    check.expect(near(utilization, UTILIZATION, UTILIZATION_TOLERANCE),
                 "outline: utilization %.1f %%, target %.0f %%" % (100 * utilization, 100 * UTILIZATION))
    check.expect(near(width / height, ASPECT, ASPECT_TOLERANCE),
                 "outline: aspect %.3f, target %.1f" % (width / height, ASPECT))
    return utilization


def on_grid(value):
    return abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) < 1e-6


def check_macros(check, settings, layout, cells):
    core = core_box(layout)
    groups = {
        "bank": (settings["bank_master"], settings["bank_instances"]),
        "map": (settings["map_master"], settings["map_instances"]),
        "table": (settings["table_master"], settings["table_instances"]),
    }
    found = collections.defaultdict(dict)
    for component in layout.components.values():
        for kind, (master, pattern) in groups.items():
            match = re.match(pattern, component.name)
            if match and component.master == master:
                found[kind][int(match.group(1)) if match.groups() else 0] = component
    check.expect(sorted(found["bank"]) == list(range(8)), "macros: banks found %s" % sorted(found["bank"]))
    check.expect(sorted(found["map"]) == list(range(3)), "macros: maps found %s" % sorted(found["map"]))
    check.expect(sorted(found["table"]) == [0], "macros: schedule table not found")

    blockages = collections.defaultdict(list)
    for blockage in layout.blockages:
        if blockage["kind"] == "placement" and blockage["component"]:
            blockages[blockage["component"]].append(blockage["rect"])

    boxes = {}
    for kind, members in found.items():
        for index, component in members.items():
            macro = cells[component.master]
            orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}.get(component.orient, component.orient)
            if kind == "bank":
                wanted = "south" if index % 4 in (0, 2) else "north"
            else:
                wanted = "north" if kind == "map" else "south"
            pins = facing(macro, orient)
            check.expect(pins == wanted, "macros: %s faces %s (%s), target %s" % (component.name, pins, orient, wanted))
            check.expect(component.status in ("FIXED", "FIRM", "LOCKED"),
                         "macros: %s is %s, not fixed" % (component.name, component.status or "unplaced"))
            check.expect(on_grid(component.x) and on_grid(component.y),
                         "macros: %s off the manufacturing grid" % component.name)
            x0, y0 = component.x, component.y
            x1, y1 = x0 + macro.width, y0 + macro.height
            boxes[component.name] = (x0, y0, x1, y1)
            check.expect(x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3],
                         "macros: %s outside the core" % component.name)
            wanted_halo = {"west": HALO_OTHER, "east": HALO_OTHER,
                           "south": HALO_PIN_EDGE if pins == "south" else HALO_OTHER,
                           "north": HALO_PIN_EDGE if pins == "north" else HALO_OTHER}
            keepouts = blockages.get(component.name, [])
            check.expect(len(keepouts) == 1, "macros: %s has %d halo blockages" % (component.name, len(keepouts)))
            if len(keepouts) == 1:
                bx0, by0, bx1, by1 = keepouts[0]
                reach = {"west": x0 - bx0, "east": bx1 - x1, "south": y0 - by0, "north": by1 - y1}
                limit = {"west": x0 - core[0], "east": core[2] - x1, "south": y0 - core[1], "north": core[3] - y1}
                for side, halo in wanted_halo.items():
                    check.expect(near(reach[side], min(halo, limit[side]), 0.01),
                                 "macros: %s halo %.2f um on the %s, target %.0f" % (
                                     component.name, reach[side], side, halo))

    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check.expect(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                         "macros: %s overlaps %s" % (first, second))

    banks = found["bank"]
    if sorted(banks) == list(range(8)):
        for column in (0, 4):
            for upper in (0, 2):
                top = boxes[banks[column + upper].name]
                bottom = boxes[banks[column + upper + 1].name]
                check.expect(top[1] - bottom[3] >= PIN_CHANNEL - 0.01,
                             "macros: channel under %s is %.2f um" % (banks[column + upper].name, top[1] - bottom[3]))
        # The columns stand one halo inside the west and east core edges, and the two home
        # banks of a lane sit level with each other.
        for level in range(4):
            west, east = boxes[banks[level].name], boxes[banks[level + 4].name]
            check.expect(HALO_OTHER <= west[0] - core[0] < HALO_OTHER + SITE,
                         "macros: west column %.2f um from the core edge at row %d" % (west[0] - core[0], level))
            check.expect(HALO_OTHER <= core[2] - east[2] < HALO_OTHER + SITE,
                         "macros: east column %.2f um from the core edge at row %d" % (core[2] - east[2], level))
            check.expect(near(west[1], east[1], 0.005),
                         "macros: row %d at y %.2f in the west and %.2f in the east" % (level, west[1], east[1]))


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    return min(distances, key=distances.get)


def check_pins(check, layout):
    unplaced = [p.name for p in layout.pins.values() if not p.status and p.name not in ("VDD", "VSS")]
    check.expect(not unplaced, "pins: %d unplaced, such as %s" % (len(unplaced), unplaced[:3]))
    for pin in layout.pins.values():
        if pin.name in ("VDD", "VSS") or not pin.status:
            continue
        wanted = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(pin.name, p) for p in patterns)]
        check.expect(len(wanted) == 1, "pins: %s has no side in the plan" % pin.name)
        if len(wanted) == 1:
            side = side_of(pin, layout.die)
            check.expect(side == wanted[0], "pins: %s on the %s edge, target %s" % (pin.name, side, wanted[0]))
        check.expect(pin.layer in PIN_LAYERS, "pins: %s on %s" % (pin.name, pin.layer))


def check_layers(check, layout):
    for net, layers in layout.special_layers.items():
        check.expect(FORBIDDEN_LAYER not in layers, "layers: supply net %s has wires on %s" % (net, FORBIDDEN_LAYER))
    check.expect(FORBIDDEN_LAYER not in layout.wire_layers, "layers: signal wires on %s" % FORBIDDEN_LAYER)
    for net in ("VDD", "VSS"):
        pin = layout.pins.get(net)
        check.expect(pin is not None and pin.layer == SUPPLY_PIN_LAYER,
                     "layers: supply pin %s on %s, target %s" % (net, pin.layer if pin else "nothing", SUPPLY_PIN_LAYER))


def read_nets(path):
    """Instance pins and ports of every signal net in a DEF."""
    text = open(path).read()
    body = re.search(r"^NETS\b[^;]*;(.*?)^END NETS", text, re.M | re.S)
    if not body:
        sys.exit("%s: no NETS section" % path)
    nets = {}
    for statement in body.group(1).split(";"):
        head = re.match(r"\s*-\s*(\S+)", statement)
        if head:
            nets[head.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
    return nets


def next_stage(nets, pin_net, layout, net, flops, lockup):
    """Scan inputs that a net reaches through repair buffers and inverter pairs, and the pins on the way."""
    reached = []
    pins = []
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, inversions = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        for inst, pin in nets.get(current, []):
            pins.append((inst, pin))
            component = layout.components.get(inst)
            if component is None:
                continue
            if inversions % 2 == 0 and ((pin == "SCD" and inst in flops) or (pin == "D" and component.master == lockup)):
                reached.append(inst)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", component.master):
                output = "X" if "_buf_" in component.master else "Y"
                following = pin_net.get((inst, output))
                if following:
                    queue.append((following, inversions + ("_inv_" in component.master)))
    return reached, pins


def clock_edge(nets, pin_net, layout, flop, cache):
    """Clock port and inversions behind a flip-flop's clock pin, through buffers, inverters and gates."""
    net = pin_net.get((flop, "CLK"))
    inversions = 0
    trail = []
    while net is not None and net not in cache:
        trail.append((net, inversions))
        port = [pin for inst, pin in nets[net] if inst == "PIN"]
        drivers = [(inst, pin) for inst, pin in nets[net] if pin in ("X", "Y", "GCLK")]
        if port or len(drivers) != 1:
            cache[net] = (port[0] if port else None, 0)
            break
        inst = drivers[0][0]
        master = layout.components[inst].master
        inverting = "_inv_" in master
        net = pin_net.get((inst, "CLK" if drivers[0][1] == "GCLK" else "A"))
        inversions += inverting
    if net is None:
        return None, 0
    root, below = cache[net]
    for passed, count in trail:
        cache[passed] = (root, below + inversions - count)
    return root, (below + inversions) % 2


def check_chains(check, settings, layout, path):
    nets = read_nets(path)
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    scan_flop = settings["scan_flop"]
    lockup = settings["scan_lockup"]
    flops = {c.name for c in layout.components.values() if c.master == scan_flop}
    check.expect(bool(flops), "chains: no %s in the layout" % scan_flop)
    plain = [c.name for c in layout.components.values()
             if re.match(r"sg13g2_dfr", c.master) or re.match(r"sg13g2_sdf", c.master) and c.master != scan_flop]
    check.expect(not plain, "chains: %d flip-flops are not %s" % (len(plain), scan_flop))

    seen = set()
    clocks = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        order = []
        while net is not None:
            reached, net_ends = next_stage(nets, pin_net, layout, net, flops, lockup)
            if len(reached) != 1:
                break
            inst = reached[0]
            if inst in seen or inst in order:
                check.expect(False, "chains: chain %d loops at %s" % (chain, inst))
                break
            order.append(inst)
            net = pin_net.get((inst, "Q"))
        ending = net_ends if net else []
        gate = [inst for inst, pin in ending if inst != "PIN"]
        out_net = pin_net.get(("PIN", "scan_out[%d]" % chain))
        reaches_out = False
        for inst in gate:
            if out_net and layout.components.get(inst) and re.match(r"sg13g2_and2_", layout.components[inst].master):
                _, after = next_stage(nets, pin_net, layout, pin_net.get((inst, "X")), flops, lockup)
                reaches_out = reaches_out or ("PIN", "scan_out[%d]" % chain) in after
        check.expect(reaches_out, "chains: chain %d does not reach scan_out[%d]" % (chain, chain))
        flops_in_chain = [inst for inst in order if inst in flops]
        seen.update(order)
        lengths.append(len(flops_in_chain))
        if order:
            check.expect(not re.search(settings["sync_first_stage"], order[-1]),
                         "chains: chain %d ends on a synchronizer's first stage %s" % (chain, order[-1]))
        edges = [clock_edge(nets, pin_net, layout, inst, clocks) for inst in flops_in_chain]
        check.expect(all(root in ("core_clk", "fabric_clk") for root, _ in edges),
                     "chains: chain %d holds flip-flops clocked from neither clock port" % chain)
        core_edges = [falling for root, falling in edges if root == "core_clk"]
        check.expect(core_edges == sorted(core_edges, reverse=True),
                     "chains: chain %d has a falling-edge flip-flop after a rising-edge one" % chain)
        fabric = [root == "fabric_clk" for root, _ in edges]
        check.expect(fabric == sorted(fabric, reverse=True) and (chain == SCAN_CHAINS - 1 or not any(fabric)),
                     "chains: fabric_clk flip-flops outside the head of chain %d" % (SCAN_CHAINS - 1))
        latches = [inst for inst in order if inst not in flops]
        if chain == SCAN_CHAINS - 1:
            check.expect(len(latches) == 1, "chains: chain %d has %d lockup latches" % (chain, len(latches)))
        else:
            check.expect(not latches, "chains: chain %d has a lockup latch" % chain)
        # The latch opens on the falling edge of fabric_clk, so only a rising-edge flip-flop after it
        # has half a period of setup and hold.
        for index, inst in enumerate(order):
            if inst in flops:
                continue
            following = order[index + 1] if index + 1 < len(order) else None
            edge = clock_edge(nets, pin_net, layout, following, clocks) if following in flops else None
            check.expect(edge == ("core_clk", 0),
                         "chains: chain %d has %s after its lockup latch, not a rising-edge core_clk flip-flop"
                         % (chain, following or "nothing"))
    stitched = len(seen & flops)
    check.expect(stitched == len(flops), "chains: %d of %d scan flip-flops on a chain" % (stitched, len(flops)))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        check.expect(spread <= CHAIN_BALANCE, "chains: lengths %s differ by %.1f %%" % (lengths, 100 * spread))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--outline", required=True, help="DEF of the outline, with the netlist as read")
    parser.add_argument("--placed", required=True, help="DEF of the placed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    cells = read_lefs(args.lef)
    check_settings(check, settings)
    utilization = check_outline(check, read_def(args.outline), cells)
    placed = read_def(args.placed)
    check_macros(check, settings, placed, cells)
    check_pins(check, placed)
    check_layers(check, placed)
    lengths = check_chains(check, settings, placed, args.placed)

    print("floorplan: utilization %.2f %% at the outline" % (100 * utilization))
    if lengths:
        print("chains: %s" % " ".join(str(n) for n in lengths))
    for miss in check.misses:
        print("MISS " + miss)
    print("%d checks passed, %d missed" % (check.passes, len(check.misses)))
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
