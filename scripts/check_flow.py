#!/usr/bin/env python3
# Flow result check against the pending list

import argparse
import os
import re
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def check_route(args, text):
    # routed slack at each corner and the router's violations, each held to its pending row
    figures = re.search(r"^setup SS (-?[\d.]+) ps, hold SS (-?[\d.]+) ps, hold FF (-?[\d.]+) ps", text, re.M)
    if not figures or not args.drc or not os.path.exists(args.drc):
        print("  FAIL  the routed report lacks its slack line, or the router's violation report is missing")
        print("FLOW CHECK FAIL")
        return 1
    violations = sum(1 for line in open(args.drc) if line.strip())
    pending = pending_keys(args.pending)
    failures = 0
    for name, value in zip(("setup_ss", "hold_ss", "hold_ff", "router_violations"),
                           [float(value) for value in figures.groups()] + [-violations]):
        key = f"{args.level}_route_{name}"
        missed = value < 0
        print(f"  {name} {abs(value) if name == 'router_violations' else value}")
        if missed != (key in pending):
            failures += 1
            print(f"  FAIL  {key}: " + ("a miss that the pending list lacks" if missed else "listed as pending but met"))
    print("FLOW CHECK " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc", help="the router's violation report, for the route stage")
    args = parser.parse_args()

    print(f"checking the {args.level} {args.stage} report {args.report}")
    if not os.path.exists(args.report):
        print(f"  FAIL  {args.report} is missing")
        print("FLOW CHECK FAIL")
        return 1
    text = open(args.report).read()
    if args.stage == "route":
        return check_route(args, text)
    slack = re.search(r"^worst slack max\s+(-?[\d.]+)", text, re.M) or re.search(r"^wns max\s+(-?[\d.]+)", text, re.M)
    if not slack:
        print("  FAIL  the report has no worst setup slack")
        print("FLOW CHECK FAIL")
        return 1

    # read the figure and hold a miss to its pending row
    wns = float(slack.group(1))
    key = f"{args.level}_{args.stage}_wns"
    listed = key in pending_keys(args.pending)
    print(f"  worst setup slack {wns} ps at {args.stage}")
    if wns < 0 and not listed:
        print(f"  FAIL  negative slack that {args.pending} does not list as {key}")
        print("FLOW CHECK FAIL")
        return 1
    if wns >= 0 and listed:
        print(f"  FAIL  {key} is listed in {args.pending} but nothing fails under it")
        print("FLOW CHECK FAIL")
        return 1
    print("  ok    " + ("negative slack listed as " + key if listed else "no negative slack"))
    print("FLOW CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
