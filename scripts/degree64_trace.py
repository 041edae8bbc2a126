#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rates

ROOT = rates.ROOT
PROBE_FILES = ["tb/gat_rate_probe.sv", "tb/gat_rate_probe_tb.sv"]
TILES = 6
BATCH = 1                                        # the degree run's batch of sources of 64 edges
FIGURE = "degree64_edges_per_kcycle"
FIGURES = {"degree": rates.DEGREE_FIGURES, "workload": rates.WORKLOAD_FIGURES,
           "hot": [("hot_edges_per_kcycle", "hot_edges_per_kcycle", "hot destinations")]}

# Outcome of a request in the cycle it is presented (gat_rate_probe).
GRANTED, LOST, NO_CREDIT, BLOCKED = 1, 2, 3, 4

# State bits of an issue stage (gat_rate_probe).
REPLAY, FRESH, SPARE, HOLD, MARKER, HEAD, RECORD_WAIT, SWAP, POP = (1 << k for k in range(9))


class Failure(Exception):
    pass


# BUILD
# A variant is the base revision's tree, with release 1.0's files in place of
# its own or with a prototype's patch applied, in a copy under the output.
def build(variant, release, patch, out):
    os.makedirs(out, exist_ok=True)
    design, files = rates.prepare_sources("base", release, out)
    source = os.path.join(out, "src")
    if patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", source, "-i", patch],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure("%s: %s does not apply\n%s" % (variant, patch, result.stdout + result.stderr))
    clock_gate_model = os.path.join(ROOT, "build", "bench", "icg_model.v")
    if not os.path.exists(clock_gate_model):
        raise Failure("clock gate model %s is missing (make build/bench/icg_model.v)" % clock_gate_model)
    files.insert(len(files) - len(design["bench"]["files"]), clock_gate_model)
    files += [os.path.join(source, path) for path in PROBE_FILES]
    stamp = rates.digest(files) + release + (rates.digest([patch]) if patch else "")
    binary = os.path.join(out, "obj", "Vgat_rate_probe_tb")
    stamp_file = os.path.join(out, "bench.sha")
    if os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
        print("probe bench %s: unchanged, kept" % variant, flush=True)
        return binary
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    defines = ["-DRELEASE10"] if release == "1.0" else []
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module",
               "gat_rate_probe_tb", "-Mdir", os.path.join(out, "obj"), "-o", "Vgat_rate_probe_tb"]
    command += defines + files
    print("probe bench %s: building" % variant, flush=True)
    log = os.path.join(out, "build.log")
    with open(log, "w") as f:
        result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure("probe bench %s did not build (%s)" % (variant, log))
    with open(stamp_file, "w") as f:
        f.write(stamp)
    return binary


def run(binary, cases, variant, test, seed, out, keep_trace):
    trace = os.path.join(out, "%s_seed%d.csv" % (test, seed)) if keep_trace else os.devnull
    log = os.path.join(out, "%s_seed%d.log" % (test, seed))
    command = [binary, "+test=%s" % test, "+seed=%d" % seed, "+period_ns=%s" % rates.PERIOD_NS,
               "+trace=%s" % os.path.abspath(trace)]
    try:
        with open(log, "w") as f:
            code = subprocess.run(command, cwd=rates.case_folder(cases, "base", seed), stdout=f,
                                  stderr=subprocess.STDOUT, timeout=rates.RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    text = open(log, errors="replace").read()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if (code != 0 or not lines or lines[-1] != "BENCH PASS"
            or re.search(r"BENCH FAIL|%Error|Assertion failed", text)):
        raise Failure("%s %s seed %d did not pass (%s)" % (variant, test, seed, log))
    figures = {}
    result = {"figures": figures_of(text), "log": log}
    for figure, _, _ in FIGURES[test]:
        figures[figure] = rates.parse_figure(result, figure, "%s %s seed %d" % (variant, test, seed))
    return trace if keep_trace else None, figures


def figures_of(text):
    figures = {}
    for match in re.finditer(r"^FIGURE (\S+) (.*)$", text, re.M):
        figures.setdefault(match.group(1), []).append(match.group(2).strip())
    return figures


# ANALYSIS
def load(trace):
    with open(trace) as f:
        rows = [{key: int(value) for key, value in row.items()} for row in csv.DictReader(f)]
    if not rows:
        raise Failure("%s: no cycles traced" % trace)
    return rows


def tile_class(row, t):
    outcome = row["outcome%d" % t]
    state = row["state%d" % t]
    if outcome == GRANTED:
        return "granted"
    if outcome == LOST:
        return "lost"
    if outcome == NO_CREDIT:
        return "no_credit"
    if outcome == BLOCKED:
        return "blocked"
    if state & REPLAY:
        return "gap"
    if state & HOLD and not state & MARKER:
        return "hold"
    if not state & HEAD and not state & FRESH:
        return "empty"
    if state & RECORD_WAIT:
        return "record_wait"
    return "other"


CLASSES = ["granted", "lost", "no_credit", "blocked", "gap", "hold", "empty", "record_wait", "other"]


def analyse(rows, bench_figure):
    # The edge phase as the bench counts it: from the cycle the last result
    # of the batch before is taken to the cycle of the batch's first result.
    taken = [i for i, r in enumerate(rows) if r["out_valid"] and r["out_ready"] and r["out_last"]]
    if len(taken) < BATCH:
        raise Failure("the trace ends before batch %d starts" % BATCH)
    start = taken[BATCH - 1]
    first_result = next((i for i in range(start + 1, len(rows)) if rows[i]["out_valid"]), None)
    if first_result is None:
        raise Failure("the trace ends before batch %d returns a result" % BATCH)
    phase = first_result - start
    parity = BATCH % 2
    edges = 0
    for t in range(TILES):
        edges += sum(1 for i in range(start, first_result) if rows[i]["outcome%d" % t] == GRANTED
                     and not rows[i]["marker%d" % t] and rows[i]["req_parity%d" % t] == parity)
    if edges * 1000 // phase != bench_figure:
        raise Failure("the probe's edge phase (%d cycles, %d edges) gives %d, the bench printed %d"
                      % (phase, edges, edges * 1000 // phase, bench_figure))

    # The batch's end beat on the dealer bus, as dealt to all six tiles.
    ends = [i for i, r in enumerate(rows) if r["deal"] == (1 << TILES) - 1 and r["deal_kind"] == 3]
    end_beat = ends[BATCH]
    if not start < end_beat < first_result:
        raise Failure("end beat of batch %d at %d, outside its edge phase" % (BATCH, end_beat - start))

    # Every cycle of every tile up to its last edge, by class.
    tiles = []
    for t in range(TILES):
        granted = [i for i in range(start, first_result) if rows[i]["outcome%d" % t] == GRANTED
                   and not rows[i]["marker%d" % t] and rows[i]["req_parity%d" % t] == parity]
        counts = dict.fromkeys(CLASSES, 0)
        drain = dict.fromkeys(CLASSES, 0)
        swaps = 0
        for i in range(start, granted[-1] + 1):
            kind = tile_class(rows[i], t)
            counts[kind] += 1
            if i >= end_beat:
                drain[kind] += 1
            swaps += bool(rows[i]["state%d" % t] & SWAP)
        tiles.append({"last": granted[-1] - start, "level": rows[end_beat]["level%d" % t],
                      "queued": [rows[end_beat]["pending%d_%d_%d" % (parity, t, o)] for o in range(TILES)],
                      "counts": counts, "drain": drain, "swaps": swaps})

    lasts = [tile["last"] for tile in tiles]
    mean_last = sum(lasts) / TILES
    queued = sum(sum(tile["queued"]) for tile in tiles)
    load = [sum(tile["queued"][o] for tile in tiles) for o in range(TILES)]

    # Bound from the queues at the end beat: the rate of the crossbar while
    # all six tiles still have edges, kept to the end with even queues.
    first_done = min(lasts) + start
    six_busy = sum(1 for i in range(end_beat, first_done) for t in range(TILES)
                   if rows[i]["outcome%d" % t] == GRANTED and not rows[i]["marker%d" % t])
    rate = six_busy / (first_done - end_beat)
    tail = phase - 1 - max(lasts)
    balanced = end_beat - start + queued / rate + 1 + tail

    # Dealer choices over the batch's dealing, from its batch_go to its end beat.
    dealt = [i for i in range(start, end_beat) if rows[i]["deal"] and rows[i]["deal_kind"] in (0, 1)]
    waits = sum(1 for i in range(start, end_beat) if rows[i]["beat_valid"] and not rows[i]["beat_take"])

    mean = {kind: sum(tile["counts"][kind] for tile in tiles) / TILES for kind in CLASSES}
    return {
        "phase": phase, "figure": bench_figure, "edges": edges, "end_beat": end_beat - start,
        "tiles": tiles, "mean": mean, "mean_last": mean_last, "queued": queued, "load": load,
        "rate": rate, "tail": tail, "balanced": balanced,
        "uneven_end": max(tile["level"] for tile in tiles) - sum(tile["level"] for tile in tiles) / TILES,
        "spread": max(lasts) - mean_last,
        "stay": sum(1 for i in dealt if rows[i]["stay"]), "lowest": sum(1 for i in dealt if not rows[i]["stay"]),
        "copies": sum(1 for i in dealt if rows[i]["copy"]), "dealer_waits": waits,
        "swaps": sum(tile["swaps"] for tile in tiles),
    }


# REPORT
def classes_row(name, seed, result):
    mean = result["mean"]
    start = mean["hold"] + mean["other"]
    return [name, seed, result["phase"], "{:,}".format(result["figure"]), "%.0f" % mean["lost"],
            "%.0f" % (mean["blocked"] + mean["gap"]), "%.0f" % mean["no_credit"],
            "%.0f" % (mean["empty"] + mean["record_wait"]), "%.0f" % result["uneven_end"],
            "%.0f" % result["spread"], "%.0f" % start, result["tail"], "%.0f" % result["balanced"]]


CLASSES_HEADER = ["variant", "seed", "phase", "figure", "lost", "refused", "credit", "ingress",
                  "end beat", "finish", "start", "tail", "bound"]


def report(results, names):
    lines = ["Sources of 64 edges (degree run, batch %d), per variant and seed." % BATCH, "",
             "Cycles of the edge phase by class, as the mean over the six tiles up to each one's last",
             "edge (lost arbitration, refused pairs with their gap, lost for want of a credit, empty",
             "queue or record wait), then the spread of the last edges (last tile against the mean),",
             "the wait for batch_go and the first request, and the tail to the first result.",
             "Their sum with the 1,024 edges of a tile is the phase. 'end beat' is the largest",
             "queue at the end beat less the mean, in edges. 'bound' is the edge phase with even",
             "queues from the end beat on, at the crossbar's rate while all six tiles had edges.", "",
             "The second table gives, at the end beat, the queued edges of each tile and the edges",
             "still to deliver to each destination tile, the last edge of each tile, the requests",
             "that each tile lost after the end beat, the rate while all six had edges, the swaps",
             "of the edge choice, and the dealer's source and edge beats from the start of the edge",
             "phase to the end beat by rule, with the record copies among them and the cycles in",
             "which the dealer held a beat.", ""]
    order = sorted(results, key=lambda key: (names.index(key[0]), key[1]))
    rows = [classes_row(name, seed, results[(name, seed)]) for name, seed in order]
    for name in names:
        picked = [classes_row(n, seed, results[(n, seed)]) for n, seed in order if n == name]
        means = ["%.0f" % (sum(float(str(row[k]).replace(",", "")) for row in picked) / len(picked))
                 for k in range(2, len(CLASSES_HEADER))]
        means[1] = "{:,}".format(int(means[1]))
        rows.append([name, "mean"] + means)
    lines += rates.grid(CLASSES_HEADER, rows) + [""]

    header = ["variant", "seed", "end beat", "levels at the end beat", "load by destination",
              "last edges", "lost after", "six-busy rate", "swaps", "rule 1", "rule 2", "copies", "waits"]
    rows = []
    for name, seed in order:
        result = results[(name, seed)]
        rows.append([name, seed, result["end_beat"], " ".join(str(t["level"]) for t in result["tiles"]),
                     " ".join(str(x) for x in result["load"]), " ".join(str(t["last"]) for t in result["tiles"]),
                     " ".join(str(t["drain"]["lost"]) for t in result["tiles"]), "%.3f" % result["rate"], result["swaps"], result["stay"], result["lowest"], result["copies"],
                     result["dealer_waits"]])
    lines += rates.grid(header, rows) + [""]
    return lines


def figures_table(figures, variants, seeds, tests):
    lines = ["Figures of the probe benches, per variant and seed. 'below' counts the",
             "figures under the goal of %s, which the hot run does not have." % "{:,}".format(rates.GOAL), ""]
    for test in tests:
        for figure, goal, label in FIGURES[test]:
            title = "%s (%s, %s run)" % (goal, label, test)
            lines += [title, "-" * len(title), ""]
            header = ["variant"] + ["seed %d" % s for s in seeds] + ["min", "mean", "below"]
            rows = []
            for variant in variants:
                values = [figures[(variant, test, s)][figure] for s in seeds]
                below = sum(1 for v in values if v < rates.GOAL) if goal.startswith("bench_") else "-"
                rows.append([variant] + ["{:,}".format(v) for v in values]
                            + ["{:,}".format(min(values)), "{:,.0f}".format(sum(values) / len(values)), below])
            lines += rates.grid(header, rows) + [""]
    return lines


# TRACE LINES
# One line a cycle: per tile the outcome of its request (G granted, L lost,
# C no credit, B refused behind a lost request), or why it has none (g the
# gap before a replay, h holding, e empty), its destination (m for an end
# marker), s for a swapped edge and its queued edges, then the dealer's
# beat (tiles and kind: record, edges, scores or end) and the credits of the
# six crossbar outputs.
def show(trace, first, last):
    rows = load(trace)
    taken = [i for i, r in enumerate(rows) if r["out_valid"] and r["out_ready"] and r["out_last"]]
    start = taken[BATCH - 1]
    letters = {GRANTED: "G", LOST: "L", NO_CREDIT: "C", BLOCKED: "B"}
    for i in range(start + first, min(start + last + 1, len(rows))):
        row = rows[i]
        cells = []
        for t in range(TILES):
            state = row["state%d" % t]
            letter = letters.get(row["outcome%d" % t])
            if letter is None:
                letter = "g" if state & REPLAY else "h" if state & HOLD and not state & MARKER else "e"
            dest = " "
            if row["req%d" % t]:
                dest = "m" if row["marker%d" % t] else str(row["dest%d" % t])
            cells.append("%s%s%s %3d" % (letter, dest, "s" if state & SWAP else " ", row["level%d" % t]))
        credits = "".join(str(row["credits%d" % o]) for o in range(TILES))
        kind = ("record", "edges", "scores", "end")[row["deal_kind"]]
        dealt = "%-6s to %02x" % (kind, row["deal"]) if row["deal"] else " " * 12
        print("%5d  %s  %s  credits %s" % (i - start, " | ".join(cells), dealt, credits))


def analyse_trace(job):
    trace, figure = job
    return analyse(load(trace), figure)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "trace"))
    parser.add_argument("--seeds", default="1-20", help="seeds as a list and ranges (1-20 or 5,6,9)")
    parser.add_argument("--show", metavar="TRACE:FIRST:LAST",
                        help="print the cycles FIRST to LAST of the edge phase of a trace, and run nothing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tests", default="degree", help="runs besides degree, which alone is traced")
    parser.add_argument("--prototype", action="append", default=[], metavar="NAME=PATCH",
                        help="a prototype variant: release 1.1 with PATCH applied to a copy of its RTL")
    parser.add_argument("--variants", default="base-1.1,base-1.0",
                        help="variants to run besides the prototypes")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    if args.show:
        trace, first, last = args.show.rsplit(":", 2)
        show(trace, int(first), int(last))
        return 0
    seeds = []
    for part in args.seeds.split(","):
        low, _, high = part.partition("-")
        seeds += list(range(int(low), int(high or low) + 1))
    tests = ["degree"] + [t for t in args.tests.split(",") if t and t != "degree"]
    for test in tests:
        if test not in FIGURES:
            raise Failure("--tests: no figures are known for the %s run" % test)

    variants = [(v, v.split("-")[1], None) for v in args.variants.split(",") if v]
    for prototype in args.prototype:
        name, _, patch = prototype.partition("=")
        if not name or not os.path.isfile(patch):
            raise Failure("--prototype %s: give NAME=PATCH with an existing patch" % prototype)
        variants.append((name, "1.1", os.path.abspath(patch)))
    names = [v for v, _, _ in variants]

    # Benches, one at a time, since each build takes four cores.
    binaries = {}
    for variant, release, patch in variants:
        binaries[variant] = build(variant, release, patch, os.path.join(args.out, variant))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        cases = [pool.submit(rates.make_case, args.out, "base", test, s) for test in tests for s in seeds]
        for job in cases:
            print(job.result(), flush=True)

    # Runs; only the degree runs keep their trace.
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {(v, test, s): pool.submit(run, binaries[v], args.out, v, test, s, os.path.join(args.out, v),
                                          test == "degree")
                for v in names for test in tests for s in seeds}
        outcomes = {key: job.result() for key, job in jobs.items()}
    figures = {key: outcome[1] for key, outcome in outcomes.items()}

    keys = [(v, s) for v in names for s in seeds]
    traced = [(outcomes[(v, "degree", s)][0], figures[(v, "degree", s)][FIGURE]) for v, s in keys]
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        results = dict(zip(keys, pool.map(analyse_trace, traced)))

    lines = report(results, names) + figures_table(figures, names, seeds, tests)
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        f.write("\n".join(lines))
    for line in lines:
        print(line)
    print("wrote %s" % os.path.relpath(os.path.join(args.out, "summary.txt"), ROOT))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, rates.Failure) as error:
        print("degree64_trace: %s" % error, file=sys.stderr)
        sys.exit(1)
