#!/usr/bin/env python3
"""Runs of the benches as the sign-off lists them, and the table of their results over seeds."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SEED = re.compile(r"^\+seed=\d+$")
TEST = re.compile(r"^\+test=(\w+)$")


def bench_runs(top, design_top, files, plusargs):
    """One entry per distinct test of a bench, with its +seed dropped."""
    tests = []
    for entry in plusargs:
        words = [word for word in entry.split() if not SEED.match(word)]
        if len(words) != 1 or not TEST.match(words[0]):
            sys.exit(f"{top}: run '{entry}' has plusargs other than +test and +seed")
        test = TEST.match(words[0]).group(1)
        if test not in tests:
            tests.append(test)
    return {"top": top, "design_top": design_top, "files": files, "tests": tests}


def read_benches(designs, configuration):
    benches = []
    top_design = None
    for path in designs:
        design = json.load(open(path))
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        entry = bench_runs(bench["top"], design["top"], design["files"] + bench["files"],
                           bench["plusargs"])
        entry["period_ns"] = period
        benches.append(entry)
        if path == designs[0]:
            top_design = (design, period)

    # The top's extra benches run on the top's own sources
    with open(configuration, "rb") as handle:
        extras = tomllib.load(handle).get("extra_bench", [])
    design, period = top_design
    for extra in extras:
        entry = bench_runs(extra["top"], design["top"], design["files"] + extra["files"],
                           extra["plusargs"])
        entry["period_ns"] = period
        benches.append(entry)
    return benches


def list_runs(arguments):
    """Writes one file list per bench and prints TOP DESIGN_TOP PERIOD TEST, one run a line."""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for bench in read_benches(arguments.design, arguments.configuration):
        files = bench["files"][:]
        position = max(n for n, name in enumerate(files) if name.startswith("rtl/")) + 1
        files[position:position] = arguments.model
        (out / f"{bench['top']}.f").write_text("\n".join(files) + "\n")
        for test in bench["tests"]:
            if not arguments.only or f"{bench['top']}:{test}" in arguments.only:
                print(bench["top"], bench["design_top"], bench["period_ns"], test)


def first_error(lines):
    for line in lines:
        if "ERROR" in line:
            return line.strip()
    for line in reversed(lines):
        if line.strip():
            return "no error line; last line: " + line.strip()
    return "empty log"


def table(arguments):
    logs = Path(arguments.logs)
    seeds = [int(seed) for seed in arguments.seeds]
    rows = [line.split() for line in open(arguments.runs) if line.strip()]
    failures = []
    width = max(len(f"{row[0]}:{row[3]}") for row in rows)
    print(f"{'run':<{width}}  " + " ".join(f"{seed:>2}" for seed in seeds) + "  failed")
    for bench, _, _, test in rows:
        cells = []
        for seed in seeds:
            log = logs / f"{bench}.{test}.{seed}.log"
            status = logs / f"{bench}.{test}.{seed}.status"
            lines = log.read_text(errors="replace").splitlines() if log.exists() else []
            code = status.read_text().strip() if status.exists() else "missing"
            passed = code == "0" and lines and lines[-1].strip() == "BENCH PASS" and \
                not any("BENCH FAIL" in line for line in lines)
            cells.append(" ." if passed else " F")
            if not passed:
                failures.append((f"{bench}:{test}", seed, first_error(lines) if lines else f"no log (exit {code})"))
        count = sum(cell == " F" for cell in cells)
        print(f"{bench + ':' + test:<{width}}  " + " ".join(cells) + f"  {count}")
    print()
    runs = len(rows) * len(seeds)
    print(f"{runs - len(failures)} passed, {len(failures)} failed")
    for run, seed, line in failures:
        print(f"{run} seed {seed}: {line}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("list")
    runs.add_argument("--out", required=True, help="folder for the file lists")
    runs.add_argument("--model", nargs="*", default=[], help="cell models to add after the RTL")
    runs.add_argument("--configuration", required=True, help="sign-off configuration with the extra benches")
    runs.add_argument("--only", nargs="*", default=[], help="runs to keep, as BENCH_TOP:TEST")
    runs.add_argument("design", nargs="+", help="design.json of each level, the top's first")
    results = commands.add_parser("table")
    results.add_argument("--runs", required=True)
    results.add_argument("--logs", required=True)
    results.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "list":
        list_runs(arguments)
        return 0
    return table(arguments)


if __name__ == "__main__":
    sys.exit(main())
