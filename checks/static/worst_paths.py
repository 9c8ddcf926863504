#!/usr/bin/env python3
"""Worst setup and hold path of one level at three points of the flow.

- global route: the flow's own timing on the globally routed database (the
  stage's constraints, the flow's layer RC, global-route parasitics), from the
  log of flow/scripts/worst_paths.tcl, as the flow's repair saw it;
- routed: sign-off's timing on the routed database before the timing ECO
  stage, from the slack run that the ECO stage reads its parasitics from;
- sign-off: sign-off's timing on the database that was signed off.

Sign-off's folders hold a setup.rpt and a hold.rpt for each mode and corner;
the worst path of each file is listed, and the worst over the corners of the
functional mode is the level's figure. It fails on a missing file, a report
with no path it can read, or a log without both of the flow's lines.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
FLOW_LINE = re.compile(r"^worst paths: (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$")


def fail(message):
    sys.exit(f"FAIL worst paths: {message}")


def report_paths(path):
    """(slack, startpoint, endpoint, group) of every path in a report"""
    if not path.is_file():
        fail(f"no report {path}")
    paths = []
    current = {}
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1]}
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        else:
            match = SLACK.match(line)
            if match:
                if "start" not in current or "end" not in current:
                    fail(f"a slack without its start and end points in {path}")
                paths.append((float(match.group(1)), current["start"], current["end"],
                              current.get("group", "")))
                current = {}
    if not paths:
        fail(f"no path read in {path}")
    return paths


def signoff_rows(folder, stage):
    timing = folder / "timing"
    if not timing.is_dir():
        fail(f"no timing folder in {folder}")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                worst = min(report_paths(timing / mode / corner / f"{check}.rpt"))
                rows.append((stage, mode, corner, check) + worst)
    return rows


def flow_rows(log):
    if not log.is_file():
        fail(f"no log {log}")
    found = {}
    for line in log.read_text().splitlines():
        match = FLOW_LINE.match(line.strip())
        if match:
            found[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4), "")
    for check in ("setup", "hold"):
        if check not in found:
            fail(f"no {check} line in {log}")
    return [("global route", "func", "flow corners", check) + found[check]
            for check in ("setup", "hold")]


def table(rows):
    heads = ("Stage", "Mode", "Corner", "Check", "Slack (ns)", "Startpoint", "Endpoint")
    cells = [(r[0], r[1], r[2], r[3], f"{r[4]:+.3f}", r[5], r[6]) for r in rows]
    widths = [max(len(h), *(len(c[i]) for c in cells)) for i, h in enumerate(heads)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(cell, widths)).rstrip() for cell in cells]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--grt-log", type=Path, required=True)
    parser.add_argument("--routed", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    args = parser.parse_args()

    rows = flow_rows(args.grt_log)
    rows += signoff_rows(args.routed, "routed")
    rows += signoff_rows(args.signoff, "sign-off")

    title = f"Worst paths of {args.level}"
    print(title)
    print("=" * len(title))
    print()
    print("The functional mode's worst over its corners, by stage:")
    print()
    for stage in ("global route", "routed", "sign-off"):
        for check in ("setup", "hold"):
            worst = min((r for r in rows if r[0] == stage and r[1] == "func" and r[3] == check),
                        key=lambda r: r[4])
            print(f"- {stage}, {check}: {worst[4]:+.3f} ns, {worst[5]} to {worst[6]} ({worst[2]})")
    print()
    print(table(rows))


if __name__ == "__main__":
    main()
