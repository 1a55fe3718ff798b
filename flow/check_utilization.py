#!/usr/bin/env python3
# ======================================================================
# check_utilization.py  Starting utilization against its target
# ======================================================================

import argparse
import json
import sys

TARGET_UTIL = 54.0
TOLERANCE = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="floorplan.json of the floorplan stage")
    args = parser.parse_args()

    # A figure that can't be read is a failure, never a miss, so that CI
    # can't take it for the listed one
    try:
        with open(args.facts) as facts_file:
            facts = json.load(facts_file)
        start = float(facts["starting_util_pct"])
        sizing = str(facts.get("sizing", "unknown"))
    except (OSError, ValueError, TypeError, KeyError) as error:
        print("utilization-check: FAIL, no starting utilization in %s: %r" % (args.facts, error))
        return 1

    detail = "starting utilization %.1f%% at the floorplan, target %.0f%% +- %.0f, die sized by %s" % (
        start, TARGET_UTIL, TOLERANCE, sizing)
    if abs(start - TARGET_UTIL) <= TOLERANCE:
        print("utilization-check: PASS, %s" % detail)
        return 0
    print("utilization-check: MISS, %s" % detail)
    return 1


if __name__ == "__main__":
    sys.exit(main())
