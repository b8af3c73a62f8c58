#!/usr/bin/env python3
import argparse
import math
import sys

# LIMITS
# The insertion delay and spread limits of core_clk are the specification's, at the slow corner
# over the clocked sinks: every register (the lockup latch is among them) and SRAM clock pin. A
# clock gate's own clock pin is no skew sink, since the clock-gating checks of sign-off hold its
# enable, so the gates are printed beside the limits and not judged. The SRAM read budget assumes
# that the SRAM clock pins lead the register mean by 0.2 to 0.3 ns, so a lead outside that window
# fails too.
INSERTION_LIMIT = 3.0
INSERTION_AIM = 2.6
SPREAD_LIMIT = 0.6
SPREAD_AIM = 0.5
SRAM_LEAD = (0.2, 0.3)
CLOCKS = {"core_clk": 12, "fabric_clk": 0}     # SRAM clock pins on each clock
CORNERS = ("slow", "typ", "fast")
JUDGED_CORNER = "slow"

# Sign-off holds the clock slew limit at the typical corner alone, and this report never judges
# it. The slow figure is printed too because a weak clock net shows there first and because the
# slow corner is the one whose arrivals are judged here.
SIGNOFF_SLEW_LIMIT = 0.150
SIGNOFF_SLEW_CORNER = "typ"


class ReportError(Exception):
    pass


def number(text, where, what):
    try:
        value = float(text)
    except ValueError:
        raise ReportError("%s: unreadable %s '%s'" % (where, what, text))
    if not math.isfinite(value):
        raise ReportError("%s: %s %s" % (where, what, text))
    return value


def read_sinks(path):
    """Corner, parasitics facts, clock periods, sinks (kind, edge, arrival) and worst clock slews of a sink table."""
    table = {"path": path, "corner": None, "libraries": [], "parasitics": None, "periods": {}, "sinks": {},
             "slews": {}}
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            where = "%s:%d" % (path, count)
            if words[0] == "corner" and len(words) >= 4 and words[2] == "libraries":
                if table["corner"] is not None:
                    raise ReportError("%s: second corner line" % where)
                table["corner"], table["libraries"] = words[1], words[3:]
            elif words[0] == "parasitics" and len(words) == 8 and words[2::2] == [
                    "unannotated_before", "unannotated_after", "clock_drivers_unannotated"]:
                try:
                    table["parasitics"] = {"file": words[1], "before": int(words[3]), "after": int(words[5]),
                                           "clock_drivers": int(words[7])}
                except ValueError:
                    raise ReportError("%s: unreadable parasitics line" % where)
            elif words[0] == "clock" and len(words) == 4 and words[2] == "period":
                table["periods"][words[1]] = number(words[3], where, "period")
            elif words[0] == "sink" and len(words) == 6 and words[2] in ("register", "sram", "gate") \
                    and words[3] in ("rise", "fall"):
                clock, kind, edge, arrival, pin = words[1:]
                if clock not in table["periods"]:
                    raise ReportError("%s: sink of %s before its clock line" % (where, clock))
                value = number(arrival, where, "arrival")
                if pin in table["sinks"].setdefault(clock, {}):
                    raise ReportError("%s: %s listed twice" % (where, pin))
                table["sinks"][clock][pin] = (kind, edge, value)
            elif words[0] == "slew" and len(words) == 4:
                clock, slew, pin = words[1:]
                if clock in table["slews"]:
                    raise ReportError("%s: second slew line of %s" % (where, clock))
                table["slews"][clock] = (number(slew, where, "slew"), pin)
            else:
                raise ReportError("%s: unparsed line: %s" % (where, line.strip()))
    if table["corner"] is None:
        raise ReportError("%s: no corner line" % path)
    return table


def spread_of(values):
    return min(values), sum(values) / len(values), max(values)


def check_limits(args):
    """A limit may be tightened on the command line, never relaxed."""
    wrong = []
    if args.insertion_limit > INSERTION_LIMIT:
        wrong.append("insertion limit %.3f ns is above the specification's %.1f ns"
                     % (args.insertion_limit, INSERTION_LIMIT))
    if args.spread_limit > SPREAD_LIMIT:
        wrong.append("spread limit %.3f ns is above the specification's %.1f ns" % (args.spread_limit, SPREAD_LIMIT))
    low, high = args.sram_lead
    if low < SRAM_LEAD[0] or high > SRAM_LEAD[1] or low > high:
        wrong.append("SRAM lead window %.3f to %.3f ns is not inside %.1f to %.1f ns" % (low, high, *SRAM_LEAD))
    return wrong


def by_kind(members):
    kinds = {"register": [], "sram": [], "gate": []}
    for kind, _, value in members.values():
        kinds[kind].append(value)
    return kinds["register"], kinds["sram"], kinds["gate"]


def check_table(table):
    """Misses of one corner's table that make its figures unusable."""
    corner = table["corner"]
    misses = []
    for name in table["libraries"]:
        if "_%s_" % corner not in name:
            misses.append("%s: library %s is not of the %s corner" % (corner, name, corner))

    parasitics = table["parasitics"]
    if parasitics is None:
        misses.append("%s: no parasitics line" % corner)
    else:
        if parasitics["after"] >= parasitics["before"]:
            misses.append("%s: the SPEF annotated no driver (%d unannotated before it, %d after)"
                          % (corner, parasitics["before"], parasitics["after"]))
        if parasitics["clock_drivers"]:
            misses.append("%s: %d clock drivers without parasitics" % (corner, parasitics["clock_drivers"]))

    for clock, srams_expected in CLOCKS.items():
        if clock not in table["periods"]:
            misses.append("%s: %s: no clock line" % (corner, clock))
            continue
        registers, srams, _ = by_kind(table["sinks"].get(clock, {}))
        if not registers:
            misses.append("%s: %s: no register sinks" % (corner, clock))
        if len(srams) != srams_expected:
            misses.append("%s: %s: %d SRAM clock pins, expected %d" % (corner, clock, len(srams), srams_expected))
        if clock not in table["slews"]:
            misses.append("%s: %s: no clock slew line" % (corner, clock))
        elif table["slews"][clock][0] <= 0.0:
            misses.append("%s: %s: clock slew %.4f ns, not a propagated clock" % (corner, clock,
                                                                                   table["slews"][clock][0]))
    for clock in sorted((set(table["sinks"]) | set(table["slews"])) - set(CLOCKS)):
        misses.append("%s: %s: an unexpected clock" % (corner, clock))
    return misses


def judge(table, args):
    """Report lines and misses of the judged corner."""
    lines, misses = [], []
    for clock in CLOCKS:
        if clock not in table["periods"]:
            continue
        members = table["sinks"].get(clock, {})
        registers, srams, gates = by_kind(members)
        falling = sum(1 for _, edge, _ in members.values() if edge == "fall")
        lines.append("%s sinks %d registers %d srams %d gates %d falling_edge %d"
                     % (clock, len(members), len(registers), len(srams), len(gates), falling))
        for label, values in (("registers", registers), ("srams", srams)):
            if values:
                lines.append("%s %s_ns min %.3f mean %.3f max %.3f" % ((clock, label) + spread_of(values)))
        if gates:
            lines.append("%s gates_ns min %.3f mean %.3f max %.3f not judged" % ((clock,) + spread_of(gates)))

        clocked = registers + srams
        if not clocked:
            continue
        insertion = max(clocked)
        spread = insertion - min(clocked)
        if clock == "core_clk":
            lines.append("%s insertion_ns %.3f limit %.3f aim %.1f" % (clock, insertion, args.insertion_limit,
                                                                       INSERTION_AIM))
            lines.append("%s spread_ns %.3f limit %.3f aim %.1f" % (clock, spread, args.spread_limit, SPREAD_AIM))
            if gates:
                # The line without the gates equals spread_ns and stays for the notes that quote it.
                lines.append("%s spread_without_gates_ns %.3f" % (clock, spread))
                lines.append("%s spread_with_gates_ns %.3f not judged" % (clock, insertion - min(clocked + gates)))
            if insertion > args.insertion_limit:
                misses.append("%s: insertion delay %.3f ns over %.3f ns" % (clock, insertion, args.insertion_limit))
            if spread > args.spread_limit:
                misses.append("%s: spread %.3f ns over %.3f ns" % (clock, spread, args.spread_limit))
        else:
            # The specification sets no insertion or spread limit on the fabric clock.
            lines.append("%s insertion_ns %.3f" % (clock, insertion))
            lines.append("%s spread_ns %.3f" % (clock, spread))
        if srams and registers:
            lead = spread_of(registers)[1] - spread_of(srams)[1]
            low, high = args.sram_lead
            lines.append("%s sram_lead_ns %.3f window %.3f %.3f" % (clock, lead, low, high))
            if not low <= lead <= high:
                misses.append("%s: SRAM lead %.3f ns outside %.3f to %.3f ns" % (clock, lead, low, high))
    return lines, misses


def corner_figures(tables):
    """Insertion delay, register mean and worst clock slew of each clock at every corner, for reading."""
    lines, misses = [], []
    judged = tables[JUDGED_CORNER]["sinks"]
    for corner, table in tables.items():
        if corner == JUDGED_CORNER:
            continue
        for clock in CLOCKS:
            pins, reference = set(table["sinks"].get(clock, {})), set(judged.get(clock, {}))
            if pins != reference:
                misses.append("%s: %s: %d sinks missing and %d extra against the %s corner"
                              % (corner, clock, len(reference - pins), len(pins - reference), JUDGED_CORNER))
    for clock in CLOCKS:
        for corner, table in tables.items():
            registers, srams, _ = by_kind(table["sinks"].get(clock, {}))
            if registers:
                lines.append("%s insertion_%s_ns %.3f register_mean_ns %.3f"
                             % (clock, corner, max(registers + srams), spread_of(registers)[1]))
    for clock in CLOCKS:
        for corner, table in tables.items():
            if clock in table["slews"]:
                slew, pin = table["slews"][clock]
                lines.append("%s slew_%s_ns %.3f at %s" % (clock, corner, slew, pin))
    lines.append("slew_limit_ns %.3f at %s, judged by sign-off" % (SIGNOFF_SLEW_LIMIT, SIGNOFF_SLEW_CORNER))
    return lines, misses


def report(paths, args):
    lines, misses, tables = [], [], {}
    for path in paths:
        try:
            table = read_sinks(path)
        except (OSError, ReportError) as error:
            misses.append(str(error))
            continue
        corner = table["corner"]
        if corner not in CORNERS:
            misses.append("%s: unknown corner %s" % (path, corner))
        elif corner in tables:
            misses.append("%s: second table of the %s corner" % (path, corner))
        else:
            tables[corner] = table
    if misses:
        return lines, misses
    for corner in CORNERS:
        if corner not in tables:
            misses.append("no table of the %s corner" % corner)
    if misses:
        return lines, misses

    tables = {corner: tables[corner] for corner in CORNERS}
    for table in tables.values():
        misses += check_table(table)
        if table["parasitics"] is not None:
            lines.append("parasitics %s" % table["parasitics"]["file"])
    judged_lines, judged_misses = judge(tables[JUDGED_CORNER], args)
    figure_lines, figure_misses = corner_figures(tables)
    return lines + judged_lines + figure_lines, misses + figure_misses + judged_misses


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, spread, SRAM lead and clock slew from clock sink tables.")
    parser.add_argument("tables", nargs="+", help="one sink table of each corner, written by flow/measure_clock.tcl")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT)
    parser.add_argument("--spread-limit", type=float, default=SPREAD_LIMIT)
    parser.add_argument("--sram-lead", type=float, nargs=2, default=list(SRAM_LEAD), metavar=("LOW", "HIGH"))
    args = parser.parse_args()

    wrong = check_limits(args)
    if wrong:
        for text in wrong:
            print("clock report: %s" % text, file=sys.stderr)
        return 2
    lines, misses = report(args.tables, args)
    lines += ["miss %s" % text for text in misses]
    lines.append("clock report: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
