#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RELEASE10 = ["gat_issue.sv", "gat_src_edge_queue.sv", "gat_src_side.sv"]
RELEASE12_PATCH = os.path.join(ROOT, "eco", "release12", "dealer_cap.patch")
CAP_CHECK = ["tb/gat_dealer_cap_check.sv", "tb/gat_dealer_cap_bind.sv"]
GOAL = 3500
PERIOD_NS = "0.909"
RUN_SECONDS = 300

# Figures of the top bench, by run, with the sign-off goal that each one stands for.
DEGREE_FIGURES = [
    ("degree64_edges_per_kcycle", "bench_degree64_edges_per_kcycle", "sources of 64 edges"),
    ("mixed_edges_per_kcycle", "bench_mixed_edges_per_kcycle", "sources of 1 to 100 edges"),
    ("dealer_edges_per_kcycle", "bench_dealer_edges_per_kcycle", "sources of 7 to 10 edges"),
]
WORKLOAD_FIGURES = [("edges_per_kcycle", "bench_edges_per_kcycle", "workload")]

# Each revision reads its design files, cases and generator from its own tree,
# and names its workload run.
REVISIONS = {
    "base": {"tree": ROOT, "workload": "workload"},
    "final": {"tree": os.path.join(ROOT, "build", "final", "tree"), "workload": "rel_workload"},
}
VARIANTS = [
    ("base", "1.0"),
    ("base", "1.1"),
    ("base", "1.2"),
    ("final", "1.0"),
    ("final", "1.1"),
    ("final", "1.2"),
]

GENERATE = """
import random, sys
sys.path.insert(0, 'model')
import gen_top_cases as generator
generator.OUT_DIR = sys.argv[3]
cases = dict(generator.CASES, **getattr(generator, 'FINAL_CASES', {}))
cases[sys.argv[1]](random.Random('top-%s-%s' % (sys.argv[1], sys.argv[2]))).write()
"""


class Failure(Exception):
    pass


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as f:
            hasher.update(f.read())
    return hasher.hexdigest()


def variant_name(revision, release):
    return "%s-%s" % (revision, release)


# SOURCES
# Release 1.0 is the tree's RTL with the three files of eco/release10 in place
# of its own, and release 1.2 the tree's RTL with the dealer cap patch
# applied, each in a copy, so that rtl/ is never edited. Release 1.2's bench
# also binds the cap checker into the dealer.
def prepare_sources(revision, release, out):
    tree = REVISIONS[revision]["tree"]
    with open(os.path.join(tree, "designs", "gat_top.json")) as f:
        design = json.load(f)
    source = os.path.join(out, "src")
    if os.path.isdir(source):
        shutil.rmtree(source)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(tree, folder), os.path.join(source, folder))
    if release == "1.0":
        for name in RELEASE10:
            target = os.path.join(source, "rtl", name)
            if not os.path.exists(target):
                raise Failure("%s: %s is not in the tree's RTL" % (variant_name(revision, release), name))
            shutil.copyfile(os.path.join(ROOT, "eco", "release10", name), target)
    checks = []
    if release == "1.2":
        result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", source, "-i", RELEASE12_PATCH],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure("%s: %s does not apply\n%s" % (variant_name(revision, release), RELEASE12_PATCH,
                                                        result.stdout + result.stderr))
        for path in CAP_CHECK:
            shutil.copyfile(os.path.join(ROOT, path), os.path.join(source, path))
        checks = [os.path.join(source, path) for path in CAP_CHECK]
    files = [os.path.join(source, path) for path in design["files"]]
    files += sorted(os.path.join(source, "rtl", "models", name)
                    for name in os.listdir(os.path.join(source, "rtl", "models")) if name.endswith(".v"))
    files += checks
    files += [os.path.join(source, path) for path in design["bench"]["files"]]
    return design, files


# BENCH BUILD
def build_bench(revision, release, out, clock_gate_model):
    design, files = prepare_sources(revision, release, out)
    files.insert(len(files) - len(design["bench"]["files"]), clock_gate_model)
    stamp = digest(files)
    binary = os.path.join(out, "obj", "Vgat_top_tb")
    stamp_file = os.path.join(out, "bench.sha")
    if os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
        print("bench %s: unchanged, kept" % variant_name(revision, release), flush=True)
        return binary
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(out, "obj"),
               "-o", "Vgat_top_tb"] + files
    print("bench %s: building" % variant_name(revision, release), flush=True)
    with open(log, "w") as f:
        result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure("bench %s did not build (%s)" % (variant_name(revision, release), log))
    with open(stamp_file, "w") as f:
        f.write(stamp)
    return binary


# CASES
# Seed 1 is the committed case. Another seed N runs the same generator from
# the generator's stream 'top-NAME-N', and the bench gets +seed=N.
def case_folder(out, revision, seed):
    return os.path.join(out, "cases", revision, "seed%d" % seed)


def make_case(out, revision, name, seed):
    tree = REVISIONS[revision]["tree"]
    folder = case_folder(out, revision, seed)
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(cases, exist_ok=True)
    model = sorted(os.path.join(tree, "model", f) for f in os.listdir(os.path.join(tree, "model"))
                   if f.endswith(".py"))
    if seed == 1:
        committed = os.path.join(tree, "tests", "cases")
        names = [f for f in os.listdir(committed) if f.startswith("top_%s_" % name)]
        if not names:
            raise Failure("no committed case top_%s in %s" % (name, committed))
        for f in names:
            shutil.copyfile(os.path.join(committed, f), os.path.join(cases, f))
        return "%s %s seed 1: committed case" % (revision, name)
    stamp_file = os.path.join(cases, "top_%s.sha" % name)
    stamp = digest(model) + " %s %d" % (name, seed)
    if os.path.exists(stamp_file) and open(stamp_file).read() == stamp:
        return "%s %s seed %d: unchanged generator, kept" % (revision, name, seed)
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    result = subprocess.run([sys.executable, "-c", GENERATE, name, str(seed), os.path.abspath(cases)],
                            cwd=tree, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("%s case %s seed %d: generator failed\n%s" % (revision, name, seed, result.stderr[-2000:]))
    with open(stamp_file, "w") as f:
        f.write(stamp)
    return "%s %s seed %d: %s" % (revision, name, seed, result.stdout.strip())


# RUNS
def run_bench(binary, folder, test, seed, log):
    command = [binary, "+test=%s" % test, "+seed=%d" % seed, "+period_ns=%s" % PERIOD_NS]
    try:
        with open(log, "w") as f:
            result = subprocess.run(command, cwd=folder, stdout=f, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    with open(log, errors="replace") as f:
        text = f.read()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = (code == 0 and bool(lines) and lines[-1] == "BENCH PASS" and
              not re.search(r"BENCH FAIL|%Error|Assertion failed", text))
    figures = {}
    for match in re.finditer(r"^FIGURE (\S+) (.*)$", text, re.M):
        figures.setdefault(match.group(1), []).append(match.group(2).strip())
    return {"passed": passed, "code": code, "figures": figures, "log": log}


def parse_figure(result, name, where):
    values = result["figures"].get(name)
    if not values:
        raise Failure("%s: no FIGURE %s in %s" % (where, name, result["log"]))
    if len(values) > 1:
        raise Failure("%s: FIGURE %s printed %d times in %s" % (where, name, len(values), result["log"]))
    if not re.fullmatch(r"\d+", values[0]):
        raise Failure("%s: FIGURE %s '%s' is not a whole number (%s)" % (where, name, values[0], result["log"]))
    return int(values[0])


# TABLE
def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def number(value):
    return "{:,}".format(value)


def mean(values):
    return int(round(sum(values) / len(values)))


def write_table(path, seeds, table, verdicts, workloads):
    lines = [
        "Rates of releases 1.0, 1.1 and 1.2",
        "==================================",
        "",
        ".. Generated by scripts/rates.py (make rates); do not edit.",
        "",
        "This file is generated by ``make rates`` (scripts/rates.py). It gives edges",
        "a thousand cycles from the FIGURE lines of the top bench, built by Verilator",
        "for each variant in its own folder under build/rates. Release 1.1 is the",
        "tree's RTL. Release 1.0 is a copy of it with release 1.0's issue stage, edge",
        "queue and source side, and release 1.2 a copy with the dealer cap of",
        "eco/release12/dealer_cap.patch, whose bench also binds the cap checker into",
        "the dealer. Seed 1 is the committed case with the bench's default seed. Seed",
        "N is the case that the revision's own generator writes from its stream",
        "``top-NAME-N``, run with ``+seed=N``. The goal of each figure is %s." % number(GOAL),
        "",
        "The benches are built one at a time with four Verilator jobs, beside four",
        "case generators, and the %d runs go %d at a time. Each run is one" % (len(verdicts), table["jobs"]),
        "thread, so its figures do not depend on the others.",
        "",
        "Least and mean over the %d cases" % len(seeds),
        "-" * len("Least and mean over the %d cases" % len(seeds)),
        "",
    ]
    header = ["figure", "run"] + ["%s min" % v for v in table["variants"]]
    rows = []
    for figure, goal, label, run in table["order"]:
        rows.append([goal, run] + [number(min(table["values"][(v, figure)])) for v in table["variants"]])
    lines += grid(header, rows) + [""]
    header = ["figure", "run"] + ["%s mean" % v for v in table["variants"]]
    rows = []
    for figure, goal, label, run in table["order"]:
        rows.append([goal, run] + [number(mean(table["values"][(v, figure)])) for v in table["variants"]])
    lines += grid(header, rows) + [""]
    for figure, goal, label, run in table["order"]:
        title = "%s (%s, %s run)" % (goal, label, run)
        lines += [title, "-" * len(title), ""]
        header = ["seed"] + table["variants"]
        rows = []
        for index, seed in enumerate(seeds):
            rows.append([str(seed)] + [number(table["values"][(v, figure)][index]) for v in table["variants"]])
        rows.append(["min"] + [number(min(table["values"][(v, figure)])) for v in table["variants"]])
        rows.append(["mean"] + [number(mean(table["values"][(v, figure)])) for v in table["variants"]])
        rows.append(["goal"] + ["met" if min(table["values"][(v, figure)]) >= GOAL else "missed"
                                for v in table["variants"]])
        lines += grid(header, rows) + [""]
    lines += ["Bench verdicts", "--------------", ""]
    header = ["variant", "run", "passed", "failed"]
    rows = []
    for variant in table["variants"]:
        for run in ("degree", workloads[variant]):
            failed = [str(s) for s in seeds if verdicts[(variant, run, s)] != "pass"]
            rows.append([variant, run, "%d of %d" % (len(seeds) - len(failed), len(seeds)),
                         "seeds " + ", ".join(failed) if failed else "none"])
    lines += grid(header, rows) + [""]
    with open(path, "w") as f:
        f.write("\n".join(lines))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rates"))
    parser.add_argument("--table", default=os.path.join(ROOT, "runs", "rates.rst"))
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--clock-gate-model", default=os.path.join(ROOT, "build", "bench", "icg_model.v"))
    args = parser.parse_args()

    started = time.monotonic()
    seeds = list(range(1, args.seeds + 1))
    if not os.path.exists(args.clock_gate_model):
        raise Failure("clock gate model %s is missing (make build/bench/icg_model.v)" % args.clock_gate_model)
    if not os.path.exists(os.path.join(REVISIONS["final"]["tree"], ".applied")):
        raise Failure("the final revision's tree is missing (make final-tree)")

    # Cases of each revision, shared by the releases, made beside the bench
    # builds.
    workloads = {}
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = []
        for revision in REVISIONS:
            for name in ("degree", REVISIONS[revision]["workload"]):
                for seed in seeds:
                    jobs.append(pool.submit(make_case, args.out, revision, name, seed))

        # Benches, one at a time, since each build takes four cores.
        for revision, release in VARIANTS:
            variant = variant_name(revision, release)
            out = os.path.join(args.out, variant)
            os.makedirs(out, exist_ok=True)
            binaries[variant] = build_bench(revision, release, out, os.path.abspath(args.clock_gate_model))
            workloads[variant] = REVISIONS[revision]["workload"]
        for job in jobs:
            print(job.result(), flush=True)

    # Runs
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for revision, release in VARIANTS:
            variant = variant_name(revision, release)
            logs = os.path.join(args.out, variant, "logs")
            os.makedirs(logs, exist_ok=True)
            for run in ("degree", workloads[variant]):
                for seed in seeds:
                    log = os.path.join(logs, "%s_seed%d.log" % (run, seed))
                    runs[(variant, run, seed)] = pool.submit(
                        run_bench, binaries[variant], case_folder(args.out, revision, seed), run, seed, log)
        runs = {key: job.result() for key, job in runs.items()}

    # Figures
    variants = [variant_name(r, v) for r, v in VARIANTS]
    table = {"variants": variants, "values": {}, "order": [], "jobs": args.jobs}
    for figure, goal, label in DEGREE_FIGURES:
        table["order"].append((figure, goal, label, "degree"))
    for figure, goal, label in WORKLOAD_FIGURES:
        table["order"].append((figure, goal, label, "workload"))
    verdicts = {}
    failed = []
    for variant in variants:
        for figure, goal, label, run in table["order"]:
            run_name = workloads[variant] if run == "workload" else run
            values = []
            for seed in seeds:
                result = runs[(variant, run_name, seed)]
                values.append(parse_figure(result, figure, "%s %s seed %d" % (variant, run_name, seed)))
            table["values"][(variant, figure)] = values
        for run_name in ("degree", workloads[variant]):
            for seed in seeds:
                result = runs[(variant, run_name, seed)]
                verdicts[(variant, run_name, seed)] = "pass" if result["passed"] else "FAIL"
                if not result["passed"]:
                    failed.append("%s %s seed %d (%s)" % (variant, run_name, seed, result["log"]))

    seconds = int(round(time.monotonic() - started))
    write_table(args.table, seeds, table, verdicts, workloads)
    for figure, goal, label, run in table["order"]:
        print("%-34s %s" % (goal, "  ".join("%s min %s" % (v, number(min(table["values"][(v, figure)])))
                                          for v in variants)))
    print("wrote %s in %d s" % (os.path.relpath(args.table, ROOT), seconds))
    if failed:
        print("bench runs that did not pass:\n  " + "\n  ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("rates: %s" % error, file=sys.stderr)
        sys.exit(1)
