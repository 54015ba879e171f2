#!/usr/bin/env python3
"""Logic difference of an ECO and its patch, with eqcheck as the judge.

eqcheck first compares the released synthesized netlist with the resynthesized one, register by
register, and its failing points are the registers that the patch must change. The patch builder
(scripts/eco_patch.py for new cells, scripts/eco_spare_patch.py for a metal-only patch on spares)
then builds the patch of the routed netlist, and eqcheck compares the patched netlist with the
resynthesized one. Where that fails, the register values of eqcheck's counterexamples go back into
the patch's simulation, and the patch is built again, for at most ROUNDS rounds.
"""

import argparse
import json
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

ROUNDS = 6


def job(folder, golden, candidate, libraries, threads, budget):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in").mkdir(exist_ok=True)
    shutil.copy(golden, folder / "in" / "golden.v")
    shutil.copy(candidate, folder / "in" / "candidate.v")
    names = ", ".join(f"'{os.path.realpath(library)}'" for library in libraries)
    (folder / "job.yaml").write_text(
        "input_paths: [in/golden.v, in/candidate.v]\n"
        "verilog_design1_top: sagitta_bps\n"
        "verilog_design2_top: sagitta_bps\n"
        f"liberty_files: [{names}]\n"
        "registers: paired\n"
        "clock: [clk, ring_clk]\n"
        "control_rule: off\n"
        "constants: {scan_en: 0}\n"
        "ignored_cells: ['TAPCELL*']\n"
        "report_json: report.json\n"
        "log_file: eqcheck.log\n"
        f"threads: {threads}\n"
        f"budget_wall_s: {budget}\n"
        "max_reported_differences: 1000\n")
    with open(folder / "run.log", "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=os.path.realpath(folder),
                                 stdout=log, stderr=subprocess.STDOUT)
    report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").exists() else {}
    if status not in (0, 1) or (status == 1 and report.get("verdict") != "NOT-EQUIVALENT"):
        sys.exit(f"eqcheck in {folder} ended with {status}, {report.get('verdict')}: no answer")
    return status, report


def points(report):
    comparison = report["comparison"]
    if comparison.get("differences_truncated"):
        sys.exit("eqcheck cut its list of differences short")
    return [difference["golden"] for difference in comparison["differences"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released synthesized netlist")
    parser.add_argument("--new", required=True, help="the resynthesized netlist")
    parser.add_argument("--routed", required=True, help="the netlist of the released routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", default=[], help="timing views of the hardened blocks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--builder", default="scripts/eco_patch.py", help="the patch builder")
    parser.add_argument("--builder-args", default="", help="more words for the builder")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of new cells and nets")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    libraries = args.liberty + args.blocks

    # The registers that differ between the two synthesized netlists
    status, report = job(out / "difference", args.new, args.released, libraries, args.threads, args.budget)
    if status == 0:
        sys.exit("the new netlist equals the released one: nothing to patch")
    registers = []
    for point in points(report):
        register, kind = point.rsplit(":", 1)
        if kind != "data":
            sys.exit(f"point {point} is not a register's next state")
        registers.append(register)
    (out / "points.txt").write_text("# registers whose next state differs\n" + "".join(f"{r}\n" for r in registers))
    print(f"registers that differ: {len(registers)}")

    # Patch and proof, with the counterexamples of each failed proof
    counterexamples = []
    patch_options = ["--drop-outputs", "scan_out", "scan_ring_out", "--tie-pins", "g_tile[0].u_tile/scan_in"]
    for round_number in range(1, ROUNDS + 1):
        (out / "counterexamples.json").write_text(json.dumps(counterexamples, indent=1))
        command = [sys.executable, args.builder, "--new", args.new, "--old", args.routed,
                   "--top", "sagitta_bps", "--liberty", *args.liberty, "--points", str(out / "points.txt"),
                   "--counterexamples", str(out / "counterexamples.json"), "--prefix", args.prefix,
                   "--out", str(out / "patch.json"), "--patched", str(out / "patched.v"),
                   "--golden", str(out / "golden.v"), *patch_options, *shlex.split(args.builder_args)]
        with open(out / f"patch_{round_number}.log", "w") as log:
            if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
                sys.exit(f"the patch of round {round_number} failed: see {out}/patch_{round_number}.log")
        print(f"round {round_number}: " + " ".join(
            line.strip() for line in open(out / f"patch_{round_number}.log") if line.startswith("cells ")))
        status, report = job(out / f"proof_{round_number}", out / "golden.v", out / "patched.v",
                             libraries, args.threads, args.budget)
        if status == 0:
            shutil.copy(out / "patch.json", out / "patch_proved.json")
            shutil.copy(out / "patch.tcl", out / "patch_proved.tcl")
            print(f"round {round_number}: the patched netlist equals the new one")
            return
        failed = points(report)
        print(f"round {round_number}: {len(failed)} points differ: {', '.join(failed[:4])}")
        if any(":data" not in point or point.split(":")[0] not in registers for point in failed):
            sys.exit("a point outside the registers that differ fails: the patch is wrong, not only untested")
        for difference in report["comparison"]["differences"]:
            example = {}
            for leaf, value in difference["witness"].items():
                if ":" not in leaf:
                    continue
                name, pin = leaf.rsplit(":", 1)
                if pin == "q":
                    example[name] = value
            counterexamples.append(example)
    sys.exit(f"the patch was not proved in {ROUNDS} rounds")


if __name__ == "__main__":
    main()
