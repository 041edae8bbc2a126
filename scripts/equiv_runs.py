#!/usr/bin/env python3
"""Table of the equivalence runs below a folder: verdict, wall time and compare points of each report."""

import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--expect", default="EQUIVALENT", help="verdict that every report must give")
    arguments = parser.parse_args()

    reports = sorted(glob.glob(os.path.join(arguments.folder, "**", "report.json"), recursive=True))
    if not reports:
        print("no report.json below %s" % arguments.folder)
        return 1

    failed = 0
    print("%-24s %-14s %8s %8s %9s" % ("run", "verdict", "wall s", "points", "registers"))
    for path in reports:
        run = os.path.relpath(os.path.dirname(path), arguments.folder)
        try:
            with open(path) as handle:
                report = json.load(handle)
            verdict = report["verdict"]
            wall = report["resources"]["wall_s"]
            points = report["comparison"]["compare_points_compared"]
            paired = (report.get("registers") or {}).get("paired", "free")
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("%-24s unreadable report: %s" % (run, error))
            failed += 1
            continue
        if verdict != arguments.expect:
            failed += 1
        print("%-24s %-14s %8.1f %8d %9s" % (run, verdict, wall, points, paired))
    print("%d of %d reports gave %s" % (len(reports) - failed, len(reports), arguments.expect))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
