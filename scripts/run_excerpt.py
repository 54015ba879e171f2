#!/usr/bin/env python3
"""Excerpt of a release run's log: each sign-off check of both levels and the own checks' verdicts."""

import re
import sys

log, rel_tile, rel_top, commit, run = sys.argv[1:6]
grade = f", {sys.argv[6]}" if len(sys.argv) > 6 else ""
out = [f"Excerpt of make signoff THREADS=8 at commit {commit} from a clean checkout (run {run}{grade}), one line per check "
       "of the tile and the top, and the lines of the own checks that judge, written by scripts/run_excerpt.py from its log"]
level = None
own = False
own_re = re.compile(r"^(FAIL |result |\d+ passed, \d+ failed|trunk_nets_over|tile_pins_over|hold_buffers_added|total_mw|  (RVT|LVT|SLVT) |leakage_uw|block_leakage_uw|\d+ of \d+ chains|(bps_tile|sagitta_bps)(_\d+)? (PASS|FAIL)|reset check:|clock gate check:|touch \S+/final_proof/passed)")
for line in open(log, errors="replace"):
    line = line.rstrip("\n")
    m = re.match(r"^signoff \S+: (\S+) \(block", line)
    if m:
        level = m.group(1); continue
    if level and re.match(r"^(PASS|FAIL|N/A|OPEN)\s+\S+\s", line):
        out.append(f"{level}: {line}"); continue
    if level and line.startswith("SIGNOFF "):
        out.append(f"{level}: {line}")
        if level.startswith("sagitta_bps"):
            out.append("own checks (build/checks, build/sim, build/handoff):"); own = True
        level = None; continue
    if own and own_re.match(line) and not line.startswith("  ok"):
        out.append(line)
out.append("signoff run --release on the same build:")
for path in (rel_tile, rel_top):
    for line in open(path, errors="replace"):
        if line.startswith("SIGNOFF "):
            name = line.split()[2].rstrip(":")
            out.append(f"{name}: {line.rstrip()}")
print("\n".join(out))
