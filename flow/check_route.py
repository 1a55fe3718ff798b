#!/usr/bin/env python3
# ======================================================================
# check_route.py  Routed design against the CI bars
# ======================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------
# Counts must be zero and slacks at least zero. The router's violations
# come in two counts: the route stage's, carried over by the close stage,
# and that of the close stage's latest reroute.
COUNTS = ("route_violations", "reroute_violations", "antenna_pins", "electrical_pins",
          "unrouted_nets", "unconstrained_endpoints")
SLACKS = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")


def read_checks(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+)\s+(-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise ValueError("%s:%d: unparsed line %r" % (path, number, line.rstrip()))
            if match.group(1) in figures:
                raise ValueError("%s:%d: %s given twice" % (path, number, match.group(1)))
            figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", help="checks.rpt of the close stage")
    args = parser.parse_args()

    try:
        figures = read_checks(args.checks)
    except (OSError, ValueError) as error:
        print("route-check: FAIL, %s" % error)
        return 1

    failed = 0
    for name in COUNTS + SLACKS:
        if name not in figures:
            print("%-24s %12s  FAIL (not in the report, so not measured)" % (name, "-"))
            failed += 1
            continue
        value = figures[name]
        bad = value != 0 if name in COUNTS else value < 0
        print("%-24s %12g  %s" % (name, value, "FAIL" if bad else "ok"))
        failed += bad
    unknown = sorted(set(figures) - set(COUNTS + SLACKS))
    for name in unknown:
        print("%-24s %12s  FAIL (unknown figure)" % (name, figures[name]))
        failed += 1

    print("route-check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
