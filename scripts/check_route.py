import argparse
import fnmatch
import re
import sys

DESIGN = "kf_observer"


def pending_keys(path):
    keys = []
    with open(path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, check, item):
    """True when a pending row covers the check, or the check's item."""
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatch(DESIGN, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, parts[2]):
            return True
    return False


def violations(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
    return count


def slacks(path):
    found = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"final: (setup|hold) slack (-?\d+\.\d+) ns$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    for kind in ("setup", "hold"):
        if kind not in found:
            sys.exit("route check: no %s slack line in %s" % (kind, path))
    return found


def main():
    parser = argparse.ArgumentParser(description="Router violations and slack against the open items.")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--log", required=True, help="log of the final stage, with its slack lines")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    count = violations(args.drc)
    found = slacks(args.log)
    failures = []
    print("route check: %d router violations, setup slack %.3f ns, hold slack %.3f ns"
          % (count, found["setup"], found["hold"]))
    if count and not listed(keys, "routing", "rules"):
        failures.append("%d router violations, and no open item for routing" % count)
    for kind in ("setup", "hold"):
        if found[kind] < 0 and not listed(keys, "slack", kind + "/func/*"):
            failures.append("%s slack %.3f ns, and no open item for it" % (kind, found[kind]))
    for failure in failures:
        print("route check FAIL: " + failure)
    if failures:
        sys.exit(1)
    print("route check PASS")


if __name__ == "__main__":
    main()
