import argparse
import json
import re
import sys
from pathlib import Path

# Findings of the reference that leave a value open in the RTL (a read past the end of an
# array, a missing default). The checker then has to take such an x as a free choice.
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


class JobError(Exception):
    pass


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


# NETLIST COPY

def header_span(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        raise JobError(f"no module {top} in the netlist")
    close = text.find(");", match.end())
    if close < 0:
        raise JobError(f"the port list of {top} has no end")
    return match.end(), close


def remove_ports(text, top, ports):
    start, close = header_span(text, top)
    names = [name.strip() for name in text[start:close].split(",")]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in names):
        raise JobError(f"{top} declares its ports in the header, which is not handled")
    for port in ports:
        if port not in names:
            raise JobError(f"{top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:start] + ", ".join(kept) + text[close:]

    start, close = header_span(text, top)
    end = text.find("endmodule", close)
    if end < 0:
        raise JobError(f"{top} has no endmodule")
    body = text[close:end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;[^\n]*\n", re.MULTILINE)
        found = declaration.search(body)
        if not found:
            raise JobError(f"no single output declaration of {port} in {top}")
        wire = re.search(r"^\s*wire\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", body, re.MULTILINE)
        replacement = "" if wire else f"{found.group(1)}wire{found.group(2)}{port};\n"
        body = body[:found.start()] + replacement + body[found.end():]
    return text[:close] + body + text[end:]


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
    reference = inputs / "ref.v"
    boxes = inputs / "ref.v.boxes"
    for path in (reference, boxes, Path(arguments.findings)):
        if not path.is_file():
            raise JobError(f"{path} is missing")

    text = Path(arguments.netlist).read_text()
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
    (inputs / "net.v").write_text(text)

    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise JobError(f"hold {hold} is not NAME=0 or NAME=1")
        holds[name] = value

    open_values = open_findings(Path(arguments.findings))
    for line in open_values:
        print(f"open value in the RTL: {line}")

    lines = [
        "input_paths:",
        "  - " + listed(["in/ref.v", "in/ref.v.boxes"]),
        "  - " + listed(["in/net.v", "in/ref.v.boxes"]),
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {listed(arguments.liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {listed(arguments.clock)}",
    ]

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
    report_path = Path(arguments.work) / "report.json"
    verdict, claim, points, seconds = "no report", "", "?", arguments.seconds
    if report_path.is_file():
        try:
            report = json.loads(report_path.read_text())
            verdict = f"{report['verdict']} (exit {report['exit_code']})"
            claim = report.get("why") or ""
            points = report["comparison"]["compare_points_compared"]
        except (ValueError, KeyError, TypeError) as error:
            verdict = f"unreadable report ({error})"
    passed = arguments.status == 0 and verdict == "EQUIVALENT (exit 0)"
    held = f", held {' '.join(arguments.hold)}" if arguments.hold else ""
    result = "pass" if passed else "FAIL"
    detail = f": {claim}" if claim and not passed else ""
    print(f"equivalence {result}: {arguments.netlist} against the RTL, {verdict}, {points} points{held}, "
          f"{seconds} s, report {arguments.report_dir}/report.json{detail}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--work", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--hold", nargs="*", default=[])
    job.add_argument("--remove-port", nargs="*", default=[])
    job.add_argument("--hints", default="")
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--wall-s", type=int, required=True)
    job.add_argument("--rss-gb", type=int, required=True)

    result = commands.add_parser("summary")
    result.add_argument("--work", required=True)
    result.add_argument("--report-dir", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--status", type=int, required=True)
    result.add_argument("--seconds", type=int, required=True)
    result.add_argument("--hold", nargs="*", default=[])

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
