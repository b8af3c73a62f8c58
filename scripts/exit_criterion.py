#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


def run(label, words):
    """Exit code and output of one check; a check that can't start counts as failed."""
    try:
        result = subprocess.run([sys.executable] + words, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, "%s: could not run: %s\n" % (label, error)
    return result.returncode, result.stdout + result.stderr


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Approved cells in the routed layout and the final netlist, and the hold-buffer share.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed database")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lists", nargs="+", required=True, help="hold-buffer lists of the flow's stages")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args(argv)

    macros = [word for macro in args.macro for word in ("--macro", macro)]
    checks = [
        ("cells in the layout", [str(SCRIPTS / "audit_cells.py"), args.layout, "--approved", args.approved] + macros),
        ("cells in the netlist", [str(SCRIPTS / "audit_cells.py"), args.netlist, "--approved", args.approved] + macros),
        ("hold-buffer share", [str(SCRIPTS / "hold_share.py"), "--def", args.layout, "--lef"] + args.lef
         + ["--lists"] + args.lists),
    ]

    # Every check runs, so that one report shows each miss.
    text, failed = [], []
    for label, words in checks:
        status, output = run(label, words)
        text.append("== %s\n%s" % (label, output if output.endswith("\n") else output + "\n"))
        if status != 0:
            failed.append(label)
    if failed:
        text.append("exit criterion: FAIL (%s)\n" % ", ".join(failed))
    else:
        text.append("exit criterion: PASS\n")

    report = "".join(text)
    sys.stdout.write(report)
    if args.out:
        Path(args.out).write_text(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
