#!/usr/bin/env python3
# Detailed route check
import re
import sys

DRC_KEY = "route_drc"
SLACK_KEY = "routed_slack"


def read_drc(path):
    kinds = {}
    for line in open(path, errors="replace"):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            kinds[kind] = kinds.get(kind, 0) + 1
        elif line.strip() and not line.startswith(("\t", " ")):
            raise ValueError("unexpected line: %s" % line.strip()[:80])
    return kinds


def last_figure(text, pattern, what):
    found = re.findall(pattern, text, re.M)
    if not found:
        raise ValueError("no %s in the log" % what)
    return found[-1]


def main():
    # The slack of each stage log is held to a pending row of its own: the functional repair's to
    # routed_slack, the scan capture repair's to the key given after the pending file.
    if len(sys.argv) not in (4, 5):
        print("usage: droute_check.py DRC_REPORT STAGE_LOG PENDING [SLACK_KEY]")
        return 2
    report, log, pending = sys.argv[1:4]
    slack_key = sys.argv[4] if len(sys.argv) == 5 else SLACK_KEY
    failures = 0
    try:
        rows = [line.split()[0] for line in open(pending) if line.strip() and not line.startswith("#")]
        print("Checking %s" % report)
        kinds = read_drc(report)
        print("Checking %s" % log)
        text = open(log, errors="replace").read()
        unrouted = int(last_figure(text, r"^Unrouted nets: (\d+)$", "count of unrouted nets"))
        setup = float(last_figure(text, r"^worst slack max (\S+)$", "setup slack"))
        hold = float(last_figure(text, r"^worst slack min (\S+)$", "hold slack"))
    except (OSError, ValueError) as error:
        print("  FAIL %s" % error)
        return 1

    # Judge the router's violations
    total = sum(kinds.values())
    print("  %d router violations" % total)
    for kind in sorted(kinds):
        print("    %s: %d" % (kind, kinds[kind]))
    listed = DRC_KEY in rows
    if total and not listed:
        print("  FAIL violations that %s does not list under %s" % (pending, DRC_KEY))
        failures += 1
    if not total and listed:
        print("  FAIL %s lists %s, but the route is clean" % (pending, DRC_KEY))
        failures += 1

    # Every net must be routed
    print("  %d unrouted nets" % unrouted)
    if unrouted:
        print("  FAIL unrouted nets")
        failures += 1

    # Judge the slack on extracted wires
    print("  worst setup slack %.3f ns, worst hold slack %.3f ns" % (setup, hold))
    listed = slack_key in rows
    missed = setup < 0 or hold < 0
    if missed and not listed:
        print("  FAIL negative slack that %s does not list under %s" % (pending, slack_key))
        failures += 1
    if not missed and listed:
        print("  FAIL %s lists %s, but the slack is met" % (pending, slack_key))
        failures += 1

    if failures:
        print("Detailed route check FAILED")
        return 1
    print("Detailed route check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
