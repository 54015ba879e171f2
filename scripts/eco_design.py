#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources, with every path into the copy."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design description")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    copy = args.copy.rstrip("/")

    def moved(path):
        moved_path = f"{copy}/{path}"
        if not pathlib.Path(moved_path).exists():
            raise SystemExit(f"{moved_path} is missing from the copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench reads its vectors from tests/cases unless told otherwise
    cases = f"{copy}/tests/cases/"
    bench["plusargs"] = [f"{run} +cases={cases}" if run.split()[0] == "+test=vectors" else run
                         for run in bench["plusargs"]]
    if not any("+cases=" in run for run in bench["plusargs"]):
        raise SystemExit("no run of the bench reads the vectors")

    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
