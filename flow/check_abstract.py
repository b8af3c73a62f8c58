#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FREE = ("TopMetal2",)
SUPPLY_LAYER = "TopMetal1"


class AbstractError(Exception):
    pass


def read_macro(path, name):
    """SIZE, pins {name: (use, [(layer, box)])} and obstructions [(layer, box)] of one LEF macro."""
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    words = text.replace(";", " ; ").split()
    try:
        start = next(index for index in range(len(words) - 1) if words[index:index + 2] == ["MACRO", name])
    except StopIteration:
        raise AbstractError("%s: no MACRO %s" % (path, name))
    size, pins, obstructions = None, {}, []
    index, pin, layer, target = start + 2, None, None, None
    while index < len(words):
        word = words[index]
        if word == "END" and index + 1 < len(words) and words[index + 1] == name:
            break
        if word == "SIZE" and pin is None and target is None:
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif word == "PIN":
            pin = words[index + 1]
            pins[pin] = ["SIGNAL", []]
            target = pins[pin][1]
            index += 2
        elif word == "USE" and pin is not None:
            pins[pin][0] = words[index + 1]
            index += 2
        elif word == "OBS":
            pin, target = None, obstructions
            index += 1
        elif word == "LAYER" and target is not None:
            layer = words[index + 1]
            index += 2
        elif word == "RECT" and target is not None:
            if layer is None:
                raise AbstractError("%s: a shape without a layer" % path)
            box = tuple(float(value) for value in words[index + 1:index + 5])
            if len(box) != 4 or words[index + 5] != ";":
                raise AbstractError("%s: RECT not understood near %s" % (path, " ".join(words[index:index + 6])))
            target.append((layer, box))
            index += 6
        elif word in ("POLYGON", "VIA") and target is not None:
            raise AbstractError("%s: %s shapes are not handled" % (path, word))
        elif word == "END" and index + 1 < len(words) and words[index + 1] == pin:
            pin, target, layer = None, None, None
            index += 2
        elif word == "END" and target is obstructions and index + 1 < len(words) and words[index + 1] != name:
            target, layer = None, None
            index += 1
        else:
            index += 1
    else:
        raise AbstractError("%s: MACRO %s has no END" % (path, name))
    if size is None:
        raise AbstractError("%s: MACRO %s has no SIZE" % (path, name))
    return size, pins, obstructions


def check(size, pins, obstructions):
    problems = []
    width, height = size
    for layer in BLOCKED:
        boxes = [box for shape_layer, box in obstructions if shape_layer == layer]
        if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in boxes):
            problems.append("%s is not blocked over the whole block (%g x %g um)" % (layer, width, height))
    shapes = [(name, layer) for name, (_, pin_shapes) in pins.items() for layer, _ in pin_shapes]
    shapes += [("OBS", layer) for layer, _ in obstructions]
    for name, layer in shapes:
        if layer in FREE:
            problems.append("%s has a shape on %s, which the SoC keeps" % (name, layer))
    supplies = {name: pin_shapes for name, (use, pin_shapes) in pins.items() if use in ("POWER", "GROUND")}
    if not supplies:
        problems.append("no supply pin")
    for name, pin_shapes in supplies.items():
        if not pin_shapes:
            problems.append("supply pin %s has no shape" % name)
        if any(layer != SUPPLY_LAYER for layer, _ in pin_shapes):
            problems.append("supply pin %s has shapes off %s" % (name, SUPPLY_LAYER))
    for name, (use, pin_shapes) in pins.items():
        if use not in ("POWER", "GROUND") and not pin_shapes:
            problems.append("pin %s has no shape" % name)
    return problems, supplies


def read_pin_order(path):
    """{port: layer} of the signal ports of a pin-order view."""
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8:
            raise AbstractError("%s:%d: unparsed line: %s" % (path, number, line))
        if fields[2] != "area":
            ports[fields[0]] = fields[3]
    if not ports:
        raise AbstractError("%s: no signal port" % path)
    return ports


def compare(pins, supplies, ports):
    problems = []
    signals = {name: {layer for layer, _ in shapes} for name, (_, shapes) in pins.items() if name not in supplies}
    for name in sorted(set(ports) - set(signals)):
        problems.append("port %s of the layout is not a pin of the abstract" % name)
    for name in sorted(set(signals) - set(ports)):
        problems.append("pin %s of the abstract is not a port of the layout" % name)
    for name in sorted(set(signals) & set(ports)):
        if signals[name] != {ports[name]}:
            problems.append("pin %s is on %s in the abstract and on %s in the layout"
                            % (name, "/".join(sorted(signals[name])), ports[name]))
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Blockages and supply pins of the block's LEF abstract.")
    parser.add_argument("lef")
    parser.add_argument("--macro", default="kf_observer")
    parser.add_argument("--pin-order", help="the pin-order view, whose ports and layers the abstract must hold")
    args = parser.parse_args(argv)

    try:
        size, pins, obstructions = read_macro(args.lef, args.macro)
        problems, supplies = check(size, pins, obstructions)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print("check_abstract: %s" % error, file=sys.stderr)
        return 1
    signals = len(pins) - len(supplies)
    if args.pin_order:
        try:
            problems += compare(pins, supplies, read_pin_order(args.pin_order))
        except (AbstractError, OSError) as error:
            print("check_abstract: %s" % error, file=sys.stderr)
            return 1
    for problem in problems:
        print("check_abstract: %s" % problem)
    if problems:
        print("check_abstract: FAIL, %d problems in %s" % (len(problems), args.lef))
        return 1
    straps = ", ".join("%s %d" % (name, len(shapes)) for name, shapes in sorted(supplies.items()))
    print("check_abstract: PASS, %g x %g um, %d signal pins, %s blocked, supply straps on %s: %s"
          % (size[0], size[1], signals, "-".join((BLOCKED[0], BLOCKED[-1])), SUPPLY_LAYER, straps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
