#!/usr/bin/env python3
"""Give a block timing model's delay arcs the constraints' timing derates.

The router's model writer times the setup, hold, recovery and removal checks of the input ports
with the session's derates, but writes the clock-to-output arcs (and any port-to-port arc) at
nominal delay. Sign-off times the same paths with the late derate on the late side and the early
derate on the early side. The writer puts each delay arc twice: the late one plainly and the early
one in a group with an sdf_cond. This script scales the delay tables (cell_rise, cell_fall) of the
late groups by the late derate and of the early groups by the early derate. A path of such an arc
is all cell and net delay, so a single factor fits it as long as cell and net derates are equal;
where they differ, the larger late and the smaller early factor are taken. Transition tables,
checks, pulse widths and the clock tree paths (the insertion delay, kept nominal for balancing)
are left as written. A timing type that the script does not know stops it.
"""
import argparse
import re
import sys
from pathlib import Path

GENERATOR = "flow/derate_model.py"
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
KEPT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
              "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period",
              "min_clock_tree_path", "max_clock_tree_path", "skew_rising", "skew_falling",
              "non_seq_setup_rising", "non_seq_hold_rising"}
DERATE = re.compile(r"^\s*set_timing_derate\s+(.*?)\s*(?:;.*)?$")
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class DerateError(Exception):
    pass


def read_derates(sdc_text):
    """{'early': factor, 'late': factor} from the design-wide set_timing_derate lines."""
    found = {}
    for number, line in enumerate(sdc_text.splitlines(), 1):
        match = DERATE.match(line)
        if not match:
            continue
        words = match.group(1).split()
        if not words or not NUMBER.fullmatch(words[-1]):
            raise DerateError("line %d: a derate whose factor is not a number: %s" % (number, line.strip()))
        options = words[:-1]
        unknown = [word for word in options if word not in ("-early", "-late", "-cell_delay", "-net_delay", "-cell_check",
                                                            "-data", "-clock")]
        if unknown:
            raise DerateError("line %d: a derate with %s is not carried into the model: %s"
                              % (number, " ".join(unknown), line.strip()))
        if "-cell_check" in options and not ({"-cell_delay", "-net_delay"} & set(options)):
            continue
        sides = [side for side in ("early", "late") if "-" + side in options] or ["early", "late"]
        for side in sides:
            found.setdefault(side, []).append(float(words[-1]))
    if set(found) != {"early", "late"}:
        raise DerateError("no early and late derate in the constraints")
    return {"early": min(found["early"]), "late": max(found["late"])}


def scale_values(text, factor):
    return NUMBER.sub(lambda match: "%.6g" % (float(match.group(0)) * factor), text)


def derate(liberty_text, derates):
    """The model with its delay arcs scaled; the count of scaled tables by side."""
    lines = liberty_text.splitlines(keepends=True)
    output, counts = [], {"early": 0, "late": 0}
    index = 0
    while index < len(lines):
        line = lines[index]
        if not re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            output.append(line)
            index += 1
            continue
        # One timing group, to its closing brace
        depth, block = 0, []
        while index < len(lines):
            block.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        if depth != 0:
            raise DerateError("a timing group is not closed")
        text = "".join(block)
        match = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", text)
        kind = match.group(1) if match else "combinational"
        if kind in KEPT_TYPES:
            output.extend(block)
            continue
        if kind not in DELAY_TYPES:
            raise DerateError("timing type %s is not known to %s" % (kind, GENERATOR))
        side = "early" if re.search(r"^\s*sdf_cond\s*:", text, re.MULTILINE) else "late"
        factor = derates[side]
        inside, scaled = None, []
        for each in block[1:]:
            opening = re.match(r"^\s*(\w+)\s*\([^)]*\)\s*\{", each)
            if opening:
                inside = opening.group(1)
            elif inside in ("cell_rise", "cell_fall") and ("values" in each or each.lstrip().startswith('"')):
                each = re.sub(r'"([^"]*)"', lambda quoted: '"%s"' % scale_values(quoted.group(1), factor), each)
                counts[side] += "values" in each
            elif each.strip() == "}":
                inside = None
            scaled.append(each)
        output.append(block[0])
        output.extend(scaled)
    return "".join(output), counts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="the model as the router wrote it")
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written under")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        derates = read_derates(Path(args.sdc).read_text())
        text, counts = derate(Path(args.liberty).read_text(), derates)
        if not counts["late"] or not counts["early"]:
            raise DerateError("%s: no late or no early delay arc found" % args.liberty)
        note = ("/* %s: the delay arcs carry the constraints' derates, late %.4g and early %.4g; "
                "the checks carry them from the model writer */\n" % (GENERATOR, derates["late"], derates["early"]))
        at = text.find("library")
        if at < 0:
            raise DerateError("%s: no library group" % args.liberty)
        Path(args.out).write_text(text[:at] + note + text[at:])
    except (DerateError, OSError, ValueError) as error:
        print("derate_model: %s" % error, file=sys.stderr)
        return 1
    print("derate_model: %s, %d late and %d early delay tables, late %.4g, early %.4g"
          % (args.out, counts["late"], counts["early"], derates["late"], derates["early"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
