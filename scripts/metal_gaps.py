#!/usr/bin/env python3
"""Runs scripts/drc/metal_gaps.drc on a whole GDS and fails on any marker.

    scripts/metal_gaps.py GDS TOP_CELL OUT_DIR [--threads N] [--bad]

--bad first writes a copy of the GDS with two M3 line ends 14 nm apart
beside the die's lower left corner, which the check must fail.
"""
import argparse
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = pathlib.Path(__file__).resolve().parent / "drc" / "metal_gaps.drc"


def fail(message):
    print(f"METAL GAPS FAIL: {message}")
    sys.exit(1)


def damaged_copy(gds, top_cell, path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top_cell)
    if cell is None:
        fail(f"no cell {top_cell} in {gds}")
    metal3 = layout.layer(30, 0)
    for box in (db.DBox(1.000, 1.000, 1.018, 1.050), db.DBox(1.000, 1.064, 1.018, 1.114)):
        cell.shapes(metal3).insert(box)
    layout.write(str(path))
    print(f"damaged copy {path}: two M3 line ends 14 nm apart at (1.000, 1.050) um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("top_cell")
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    if not args.gds.is_file():
        fail(f"no GDS {args.gds}")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    gds = args.gds
    if args.bad:
        gds = args.out_dir / "bad.gds"
        damaged_copy(args.gds, args.top_cell, gds)

    report = args.out_dir / "metal_gaps.lyrdb"
    log = args.out_dir / "klayout.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds.resolve()}",
               "-rd", f"top_cell={args.top_cell}", "-rd", f"report={report.resolve()}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"KLayout exited with {status}, log {log}")
    if not report.is_file():
        fail(f"no report {report}, log {log}")

    # MARKERS
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    listed = root.find("categories")
    categories = [] if listed is None else [category.findtext("name") for category in listed.findall("category")]
    if sorted(categories) != ["M1.gap", "M2.gap", "M3.gap"]:
        fail(f"report {report} has the categories {categories}, not M1.gap, M2.gap and M3.gap")
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    counts = dict.fromkeys(categories, 0)
    places = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            fail(f"marker of an unknown category {category!r} in {report}")
        counts[category] += 1
        places.append(f"  {category} {item.findtext('values/value')}")

    print(f"metal gaps under 18 nm in {gds} ({args.top_cell}): "
          + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)))
    for place in places[:20]:
        print(place)
    if places:
        fail(f"{len(places)} markers, report {report}")
    print("METAL GAPS PASS")


if __name__ == "__main__":
    main()
