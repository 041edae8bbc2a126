#!/usr/bin/env python3
"""Holds a routed level to what CI asks of the flow: no router fault, and no
negative setup or hold slack on the routed database unless signoff/pending
lists it.

Reads the routed ECO stage's log (its slack lines, FLW-0950, on extracted
parasitics) and the router's last count of violations. A missing log, a
missing line or a line that does not parse fails the check.

    scripts/routed_check.py LEVEL LOG_DIR [--eco-log NAME] [--pending signoff/pending]

--eco-log names another stage's log, such as 5_5_eco.log of release 1.1's
ECO stage, which writes the same lines.
"""
import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"FLW-0950\] (?P<what>[^:]+): setup WNS (?P<setup>-?[0-9.]+) ps TNS (?P<stns>-?[0-9.]+) ps, "
                   r"hold WNS (?P<hold>-?[0-9.]+) ps TNS (?P<htns>-?[0-9.]+) ps")
VIOLATIONS = re.compile(r"Number of violations = (\d+)\.")


def fail(message):
    print(f"ROUTED CHECK FAIL: {message}")
    sys.exit(1)


def last_match(path, pattern):
    if not path.is_file():
        return None
    found = None
    for line in path.read_text(errors="replace").splitlines():
        match = pattern.search(line)
        if match:
            found = match
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("log_dir", type=pathlib.Path)
    parser.add_argument("--eco-log", default="5_4_eco.log")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    args = parser.parse_args()

    eco_log = args.log_dir / args.eco_log
    route_log = args.log_dir / "5_2_route.log"
    if not eco_log.is_file():
        fail(f"no routed ECO log {eco_log}")
    slack = last_match(eco_log, SLACK)
    if slack is None:
        fail(f"no slack line (FLW-0950) in {eco_log}")

    # The ECO reroutes only when it changed something; its own count then
    # is the last word, else the router's.
    violations = last_match(eco_log, VIOLATIONS) or last_match(route_log, VIOLATIONS)
    if violations is None:
        fail(f"no count of router violations in {eco_log} or {route_log}")

    pending = set()
    if args.pending.is_file():
        for line in args.pending.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])

    setup = float(slack["setup"])
    hold = float(slack["hold"])
    count = int(violations[1])
    print(f"{args.level} routed ({slack['what']}): setup WNS {setup:.1f} ps TNS {float(slack['stns']):.1f} ps, "
          f"hold WNS {hold:.1f} ps TNS {float(slack['htns']):.1f} ps, {count} router violations")

    misses = []
    for name, value in (("setup", setup), ("hold", hold)):
        key = f"{args.level}_routed_{name}"
        if value < 0:
            if key in pending:
                print(f"  {name} misses by {-value:.1f} ps, listed as pending ({key})")
            else:
                misses.append(f"{name} WNS {value:.1f} ps is not listed as pending ({key})")
    if count > 0:
        misses.append(f"{count} router violations")
    if misses:
        fail("; ".join(misses))
    print("ROUTED CHECK PASS")


if __name__ == "__main__":
    main()
