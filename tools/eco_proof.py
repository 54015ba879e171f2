#!/usr/bin/env python3
"""eqcheck of the ECO top's netlist against RTL, with gatesyn's reference of that RTL.

Without --frozen-rtl, only a proof (exit 0) passes. With it, the netlist is compared register by
register with both the frozen and the patched RTL, and the points that fail against the frozen RTL
alone must be exactly the registers that --expect lists, and with --routed the routed
netlists of the start and of the ECO must differ at exactly those. Registers that no name pairs (the status
copies) fail in both runs, except that eqcheck leaves out a point whose data reads a register that
already fails; such a point may fail against the patched RTL alone only if its data reads an
expected register in the netlist.
"""

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from eco_patch import Netlist, read_liberty  # noqa: E402


def reference(rtl, libraries, boxes, folder):
    """gatesyn's reference of the RTL, and the RTL name of each of its registers' bits."""
    (folder / "in").mkdir(parents=True, exist_ok=True)
    command = ["gatesyn", "ref", "--top", "sagitta_bps"]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    command += ["--remove-port", "scan_out", "--remove-port", "scan_ring_out",
                "--findings", str(folder / "in" / "findings.txt"), "-o", str(folder / "in" / "reference.v"), *rtl]
    with open(folder / "reference.log", "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            sys.exit(f"gatesyn ref failed: see {folder}/reference.log")
    names = {}
    text = (folder / "in" / "reference.v").read_text()
    for match in re.finditer(r"\)\s+(_\d+_)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\\?([^ )]+)\s*\)", match.group(2))
        if output:
            names[match.group(1)] = output.group(1)
    return names


def run(folder, netlist, libraries, threads, budget, paired):
    shutil.copy(netlist, folder / "in" / "netlist.v")
    names = ", ".join(f"'{os.path.realpath(library)}'" for library in libraries)
    (folder / "job.yaml").write_text(
        "input_paths:\n"
        "  - ['in/reference.v', 'in/reference.v.boxes']\n"
        "  - ['in/netlist.v', 'in/reference.v.boxes']\n"
        "verilog_design1_top: 'sagitta_bps'\n"
        "verilog_design2_top: 'sagitta_bps'\n"
        f"liberty_files: [{names}]\n"
        + ("registers: paired\n" if paired else "mode: replace\n") +
        "golden_x: free\n"
        "coarse_cells: true\n"
        "clock: ['clk', 'ring_clk']\n"
        "control_rule: off\n"
        "constants: {scan_en: 0}\n"
        "ignored_cells: ['TAPCELL*']\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n"
        f"threads: {threads}\n"
        f"budget_wall_s: {budget}\n"
        "max_reported_differences: 1000\n")
    with open(folder / "run.log", "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=os.path.realpath(folder),
                                 stdout=log, stderr=subprocess.STDOUT)
    report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").exists() else {}
    print(f"{folder.name}: eqcheck exit {status}, verdict {report.get('verdict')}")
    return status, report


def failing_points(report, names, folder, allow_undecided):
    """The register bits whose next state differs, by RTL name.

    Undecided points are allowed only where they can only make the check fail: in the run against
    the patched RTL, a point left out of its list stays in the difference.
    """
    diagnosis = report.get("diagnosis", {})
    failing = diagnosis.get("failing", [])
    if diagnosis.get("failing_found") != len(failing):
        sys.exit(f"{folder}: the list of failing points is incomplete")
    if diagnosis.get("undecided") and not allow_undecided:
        sys.exit(f"{folder}: {diagnosis.get('undecided')} points are undecided")
    print(f"{folder.name}: failing {len(failing)}, undecided {diagnosis.get('undecided', 0)}")
    points = set()
    for entry in failing:
        match = re.fullmatch(r"(_\d+_)(\[\d+\])?:data", entry["golden"])
        if not match or match.group(1) not in names:
            sys.exit(f"{folder}: failing point {entry['golden']} is not a register of the reference")
        points.add(names[match.group(1)] + (match.group(2) or ""))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="the RTL that the netlist must equal")
    parser.add_argument("--frozen-rtl", nargs="+", help="the RTL before the change, for the difference run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", default=[], help="timing views of the hardened blocks")
    parser.add_argument("--box", nargs="*", default=[], help="modules that are hardened blocks")
    parser.add_argument("--expect", help="registers whose points must fail against the frozen RTL, one a line")
    parser.add_argument("--routed", nargs=2, metavar=("START", "ECO"),
                        help="the routed netlists of the start and of the ECO, which must differ at the expected registers alone")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    libraries = args.liberty + args.blocks

    if not args.frozen_rtl:
        # The proof: registers free, every output and register pin compared
        reference(args.rtl, libraries, args.box, out)
        status, _ = run(out, args.netlist, libraries, args.threads, args.budget, paired=False)
        if status != 0:
            sys.exit(f"not proved: see {out}/run.log")
        print("proved equal")
        return

    # The difference: registers paired by name against the frozen and the patched RTL. Registers
    # without a name partner (status copies) fail in both runs alike; the points that fail only
    # against the frozen RTL must be exactly the expected registers.
    runs = {}
    for label, rtl in (("frozen", args.frozen_rtl), ("patched", args.rtl)):
        folder = out / label
        names = reference(rtl, libraries, args.box, folder)
        status, report = run(folder, args.netlist, libraries, args.threads, args.budget, paired=True)
        if status not in (1, 2) or report.get("verdict") not in ("NOT-EQUIVALENT", "INCONCLUSIVE"):
            sys.exit(f"{folder}: expected failing points, got exit {status}")
        runs[label] = failing_points(report, names, folder, allow_undecided=label == "patched")
        (folder / "failing_points.txt").write_text("".join(f"{point}\n" for point in sorted(runs[label])))
    difference = runs["frozen"] - runs["patched"]
    expected = {re.sub(r"\$.*", "", line.split()[0]) for line in open(args.expect)
                if line.strip() and not line.startswith("#")}

    # Points that fail against the patched RTL alone: each must read an expected register
    masked = sorted(runs["patched"] - runs["frozen"])
    if masked:
        netlist = Netlist(args.netlist, "sagitta_bps", read_liberty(args.liberty))
        registers = {re.sub(r"\$.*", "", name): name for name in netlist.instances}
        unexplained = []
        for point in masked:
            instance = registers.get(point)
            if instance is None or "D" not in netlist.instances[instance]["pins"]:
                unexplained.append(point)
                continue
            _, leaves = netlist.cone([netlist.instances[instance]["pins"]["D"]])
            read = {re.sub(r"\$.*", "", netlist.driver[leaf][1]) for leaf in leaves if netlist.driver[leaf][0] == "cell"}
            if not read & expected:
                unexplained.append(point)
        (out / "masked.txt").write_text("".join(f"{point}\n" for point in masked))
        print(f"failing against the patched RTL alone {len(masked)}, each reading an expected register: "
              f"{len(masked) - len(unexplained)}")
        if unexplained:
            sys.exit(f"points fail against the patched RTL alone without reading an expected register: {unexplained[:8]}")
    (out / "difference.txt").write_text("".join(f"{point}\n" for point in sorted(difference)))
    print(f"failing against the frozen RTL {len(runs['frozen'])}, against the patched RTL {len(runs['patched'])}, "
          f"only against the frozen {len(difference)}, expected {len(expected)}")
    if difference != expected:
        sys.exit(f"the difference is not the expected one: extra {sorted(difference - expected)[:8]}, "
                 f"missing {sorted(expected - difference)[:8]}")
    print("the frozen RTL differs exactly at the expected registers")

    # The start's netlist against the ECO's, registers paired by their shared instance names: no
    # point can go unpaired, so the run must end NOT-EQUIVALENT at exactly the expected registers.
    if args.routed:
        folder = out / "start"
        (folder / "in").mkdir(parents=True)
        shutil.copy(args.routed[0], folder / "in" / "start.v")
        shutil.copy(args.routed[1], folder / "in" / "eco.v")
        names = ", ".join(f"'{os.path.realpath(library)}'" for library in libraries)
        (folder / "job.yaml").write_text(
            "input_paths: [in/start.v, in/eco.v]\n"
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
            f"threads: {args.threads}\n"
            f"budget_wall_s: {args.budget}\n"
            "max_reported_differences: 1000\n")
        with open(folder / "run.log", "w") as log:
            status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=os.path.realpath(folder),
                                     stdout=log, stderr=subprocess.STDOUT)
        report = json.loads((folder / "report.json").read_text()) if (folder / "report.json").exists() else {}
        print(f"start: eqcheck exit {status}, verdict {report.get('verdict')}")
        if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
            sys.exit(f"{folder}: the start's netlist against the ECO's ended with {status}, not a difference")
        comparison = report["comparison"]
        if comparison.get("differences_truncated"):
            sys.exit(f"{folder}: eqcheck cut its list of differences short")
        points = {difference["golden"] for difference in comparison["differences"]}
        if any(not point.endswith(":data") for point in points):
            sys.exit(f"{folder}: a point other than a register's data differs: {sorted(points)[:4]}")
        registers = {re.sub(r"\$.*", "", point.rsplit(":", 1)[0]) for point in points}
        (folder / "difference.txt").write_text("".join(f"{register}\n" for register in sorted(registers)))
        print(f"the start's netlist against the ECO's: {len(registers)} registers differ, expected {len(expected)}")
        if registers != expected:
            sys.exit(f"the netlists differ elsewhere: extra {sorted(registers - expected)[:8]}, "
                     f"missing {sorted(expected - registers)[:8]}")
        print("the start's netlist differs from the ECO's exactly at the expected registers")


if __name__ == "__main__":
    main()
