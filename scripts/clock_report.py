#!/usr/bin/env python3
import argparse
import math
import sys

# LIMITS
# The insertion delay and spread limits of core_clk are the specification's, over the clocked
# sinks: every register (the lockup latch is among them) and SRAM clock pin. A clock gate's own
# clock pin is no skew sink, since the clock-gating checks of sign-off hold its enable, so the
# gates are printed beside the limits and not judged. The SRAM read budget assumes that the SRAM
# clock pins lead the register mean by 0.2 to 0.3 ns, so a lead outside that window fails too.
INSERTION_LIMIT = 3.0
INSERTION_AIM = 2.6
SPREAD_LIMIT = 0.6
SPREAD_AIM = 0.5
SRAM_LEAD = (0.2, 0.3)
CLOCKS = {"core_clk": 12, "fabric_clk": 0}     # SRAM clock pins on each clock


class ReportError(Exception):
    pass


def read_sinks(path):
    """Parasitics facts, clock periods and (kind, edge, arrival) of every sink of a sink table."""
    parasitics, periods, sinks = None, {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words:
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "parasitics" and len(words) == 8 and words[2::2] == [
                    "unannotated_before", "unannotated_after", "clock_drivers_unannotated"]:
                try:
                    parasitics = {"file": words[1], "before": int(words[3]), "after": int(words[5]),
                                  "clock_drivers": int(words[7])}
                except ValueError:
                    raise ReportError("%s: unreadable parasitics line" % where)
            elif words[0] == "clock" and len(words) == 4 and words[2] == "period":
                periods[words[1]] = float(words[3])
            elif words[0] == "sink" and len(words) == 6 and words[2] in ("register", "sram", "gate") \
                    and words[3] in ("rise", "fall"):
                clock, kind, edge, arrival, pin = words[1:]
                if clock not in periods:
                    raise ReportError("%s: sink of %s before its clock line" % (where, clock))
                try:
                    value = float(arrival)
                except ValueError:
                    raise ReportError("%s: unreadable arrival '%s'" % (where, arrival))
                if not math.isfinite(value):
                    raise ReportError("%s: arrival %s" % (where, arrival))
                if pin in sinks.setdefault(clock, {}):
                    raise ReportError("%s: %s listed twice" % (where, pin))
                sinks[clock][pin] = (kind, edge, value)
            else:
                raise ReportError("%s: unparsed line: %s" % (where, line.strip()))
    return parasitics, periods, sinks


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


def judge(parasitics, periods, sinks, args):
    """Report lines and misses."""
    lines, misses = [], []
    if parasitics is None:
        misses.append("no parasitics line")
    else:
        lines.append("parasitics %s" % parasitics["file"])
        if parasitics["after"] >= parasitics["before"]:
            misses.append("the SPEF annotated no driver (%d unannotated before it, %d after)"
                          % (parasitics["before"], parasitics["after"]))
        if parasitics["clock_drivers"]:
            misses.append("%d clock drivers without parasitics" % parasitics["clock_drivers"])

    for clock, srams_expected in CLOCKS.items():
        if clock not in periods:
            misses.append("%s: no clock line" % clock)
            continue
        members = sinks.get(clock, {})
        registers = [value for kind, _, value in members.values() if kind == "register"]
        srams = [value for kind, _, value in members.values() if kind == "sram"]
        gates = [value for kind, _, value in members.values() if kind == "gate"]
        falling = sum(1 for _, edge, _ in members.values() if edge == "fall")
        lines.append("%s sinks %d registers %d srams %d gates %d falling_edge %d"
                     % (clock, len(members), len(registers), len(srams), len(gates), falling))
        if not registers:
            misses.append("%s: no register sinks" % clock)
        if len(srams) != srams_expected:
            misses.append("%s: %d SRAM clock pins, expected %d" % (clock, len(srams), srams_expected))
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

    for clock in sorted(set(sinks) - set(CLOCKS)):
        misses.append("%s: sinks of an unexpected clock" % clock)
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, spread and SRAM lead from a clock sink table.")
    parser.add_argument("sinks", help="sink table written by flow/measure_clock.tcl")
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
    try:
        lines, misses = judge(*read_sinks(args.sinks), args)
    except (OSError, ReportError) as error:
        lines, misses = [], [str(error)]
    lines += ["miss %s" % text for text in misses]
    lines.append("clock report: %s" % ("FAIL, %d misses" % len(misses) if misses else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
