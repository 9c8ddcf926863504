#!/usr/bin/env python3
"""design.json of the patched copy, with its paths taken from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the copy's design.json")
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())

    def moved(path):
        return f"{args.prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench runs from the project's root, so it is told where the
    # copy's cases are
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
