#!/usr/bin/env python3
"""Releases side by side, from the sign-off runs' figures.

usage: compare_releases.py OUT.rst RATES.rst RELEASE [RELEASE=]FIGURES.json ... -- NAME REPORT [NAME REPORT ...]
       compare_releases.py --extract FIGURES.json RELEASE RUN REPORT [REPORT ...]

The first form writes one table for each level and revision: synthesized
cells, placed cells, cell area, utilization by the specification's
definition and by the sign-off command's, the worst setup and hold slack at
SS and FF in each mode, power, static IR drop and the unit's four rates,
those of the committed case and the least over the cases of RATES.rst
(make rates). Each FIGURES.json holds an earlier release's figures; the
last release's come from each run's report.json. NAME is the run's name in
the FIGURES files, such as gat_tile-base. A figure that a report lacks is
an error, never a blank.

A FIGURES.json written before it named its release (release 1.0's) is
given as 1.0=FIGURES.json. The second form writes FIGURES.json from a release's reports, with the name
of the run that made them.
"""

import json
import re
import sys

RATES = [
    ("rate, sources of 64 edges", "bench_degree64_edges_per_kcycle"),
    ("rate, sources of 1 to 100 edges", "bench_mixed_edges_per_kcycle"),
    ("rate, sources of 7 to 10 edges", "bench_dealer_edges_per_kcycle"),
    ("rate, workload", "bench_edges_per_kcycle"),
]

ROWS = [
    ("synthesized cells (1)", "synth_cells", "{:,.0f}", 1),
    ("placed cells", "placed_cells", "{:,.0f}", 1),
    ("cell area (um2)", "cell_area_um2", "{:,.1f}", 1),
    ("utilization, specification (%) (2)", "spec_utilization_pct", "{:.1f}", 1),
    ("utilization, sign-off figure (%) (2)", "utilisation_pct", "{:.1f}", 1),
] + [
    (f"{kind} slack, {mode}, {corner} (ps)", f"{kind}_slack_{mode}_{corner}_ns", "{:+.1f}", 1000)
    for mode in ("func", "shift") for kind, corner in (("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF"))
] + [
    ("power at the workload (mW)", "power_mw", "{:,.1f}", 1),
    ("static IR drop, worst net (%)", "ir_drop_pct", "{:.2f}", 1),
]

ECO_KEYS = ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")


def fail(message):
    sys.exit(f"compare_releases: {message}")


def with_derived(figures):
    figures = dict(figures)
    if {"cell_area_um2", "core_area_um2", "macro_area_um2"} <= figures.keys():
        free = figures["core_area_um2"] - figures["macro_area_um2"]
        figures["spec_utilization_pct"] = 100.0 * figures["cell_area_um2"] / free
    return figures


def extract(out_path, release, run, reports):
    runs = {"release": release, "run": run, "figures": {}}
    for path in reports:
        report = json.load(open(path))
        if report["verdict"] != "PASS":
            fail(f"{path} is {report['verdict']}, not PASS")
        runs["figures"][report["name"]] = report["figures"]
    with open(out_path, "w") as out:
        json.dump(runs, out, indent=1, sort_keys=True)
        out.write("\n")


def least_rates(path):
    """The least of each figure over the cases, by variant (base-1.2 and so
    on), from the first table of make rates' record."""
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("figure ") and line.rstrip().endswith(" min"):
            header = re.split(r"\s{2,}", line.strip())
            variants = [column[:-len(" min")] for column in header[2:]]
            least = {}
            for row in lines[index + 2:]:
                if row.startswith("="):
                    break
                cells = re.split(r"\s{2,}", row.strip())
                if len(cells) != len(header):
                    fail(f"{path}: cannot read the row '{row}'")
                for variant, cell in zip(variants, cells[2:]):
                    least[(variant, cells[0])] = float(cell.replace(",", ""))
            if not least:
                fail(f"{path}: the table of least rates is empty")
            return least
    fail(f"{path}: no table of least rates")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def change(key, before, after):
    if key.endswith("_ns"):
        return "{:+.1f}".format(after - before)
    if key.endswith("_pct"):
        return "{:+.2f}".format(after - before)
    return "{:+.1f}%".format(100.0 * (after - before) / before) if before else "--"


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--extract":
        if len(sys.argv) < 6:
            sys.exit(__doc__)
        extract(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        return
    if "--" not in sys.argv:
        sys.exit(__doc__)
    split = sys.argv.index("--")
    heads, pairs = sys.argv[1:split], sys.argv[split + 1:]
    if len(heads) < 4 or not pairs or len(pairs) % 2:
        sys.exit(__doc__)
    out_path, rates_path, current, figure_paths = heads[0], heads[1], heads[2], heads[3:]
    earlier = []
    for index, path in enumerate(figure_paths):
        label, _, file_path = path.rpartition("=")
        release = json.load(open(file_path))
        release.setdefault("release", label)
        if not release["release"]:
            fail(f"{file_path} names no release: give it as RELEASE=FIGURES.json")
        earlier.append(release)
        figure_paths[index] = file_path
    least = least_rates(rates_path)
    releases = [release["release"] for release in earlier] + [current]
    names = ", ".join(f"release {r}" for r in releases[:-1])
    title = " against ".join(f"Release {r}" if i == 0 else f"release {r}" for i, r in enumerate(releases))
    lines = [
        f".. generated by scripts/compare_releases.py from {', '.join(figure_paths)}, {rates_path}",
        f".. and the release {current} runs' report.json; do not edit",
        "",
        title,
        "=" * len(title),
        "",
        "The figures of " + ", those of ".join(f"release {r['release']} are from run {r['run']}" if i == 0
                                                 else f"release {r['release']} from run {r['run']}"
                                                 for i, r in enumerate(earlier))
        + f", and those of release {current} from the runs named under each table. The period is 909 ps.",
        "The last column gives the change from the release before.",
        "",
    ]
    for index in range(0, len(pairs), 2):
        name, report_path = pairs[index:index + 2]
        revision = "final" if "final" in name else "base"
        columns = []
        for release in earlier:
            # A run's name carries its variant (gat_tile-base11 for release 1.1).
            runs = {re.sub(r"\d+$", "", run): figures for run, figures in release["figures"].items()}
            if name not in runs:
                fail(f"no release {release['release']} figures of {name}")
            columns.append(with_derived(runs[name]))
        report = json.load(open(report_path))
        columns.append(with_derived(report["figures"]))
        rows = [("figure",) + tuple(f"release {r}" for r in releases) + ("change",)]
        entries = list(ROWS)
        if name.startswith("gat_top"):
            entries += [(label, key, "{:,.0f}", 1) for label, key in RATES]
        for label, key, form, scale in entries:
            cells = []
            for release, figures in zip(releases, columns):
                if key in figures:
                    cells.append(figures[key] * scale)
                elif key.startswith("bench_") and release != current:
                    # Release 1.0's final top bench had no degree run.
                    cells.append(None)
                else:
                    fail(f"release {release} of {name} has no figure {key}")
            shown = [form.format(cell) if cell is not None else "not run" for cell in cells]
            before, after = cells[-2], cells[-1]
            rows.append((label,) + tuple(shown) + (change(key, before, after) if before is not None else "--",))
        if name.startswith("gat_top"):
            for label, key in RATES:
                cells = []
                for release in releases:
                    variant = f"{revision}-{release}"
                    if (variant, key) not in least:
                        fail(f"{rates_path} has no least {key} of {variant}")
                    cells.append(least[(variant, key)])
                rows.append((f"{label}, least of the cases (3)",) + tuple("{:,.0f}".format(c) for c in cells)
                            + ("{:+.1f}%".format(100.0 * (cells[-1] - cells[-2]) / cells[-2]),))
        heading = f"{name.split('-')[0]}, {revision} revision"
        lines += [heading, "-" * len(heading), ""] + table(rows) + [""]
        carried = [release["release"] for release in earlier if report["name"] in release["figures"]]
        if carried:
            lines.append(f"Release {current} carries release {carried[-1]}'s layout: run {report['name']}, "
                         f"{report['verdict']}.")
        else:
            lines.append(f"Release {current}: run {report['name']}, {report['verdict']}.")
        eco = [key for key in ECO_KEYS if key in report["figures"]]
        if eco:
            lines.append("Its [frozen] table against the layout that it started from: "
                         + ", ".join(f"{key.replace('_', ' ')} {report['figures'][key]:,.0f}" for key in eco) + ".")
        lines.append("")
    lines += [
        "(1) Sign-off's synthesized netlist, which is each release's RTL synthesized afresh and",
        "which sign-off's equiv check compares with the layout. An ECO'd layout carries the",
        "netlist of the release that it started from and the ECO's cells, as the placed cells show.",
        "",
        "(2) The specification's utilization is the cell area over the core less the macros",
        "(review finding R7); the sign-off command's figure counts otherwise and is given for",
        "reference only.",
        "",
        f"(3) The least over the committed case and the other generator seeds of {rates_path}",
        "(make rates), each release on its RTL; the rows above are the committed case in the run.",
        "",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
