#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's deck, a diode counted only by its own area."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck takes a net as protected when any diode area lies on it,
# which also passes a gate whose driver only a higher metal joins. In the
# stricter form a net is protected only by a diode of over 0.16 um2 on it.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(source, output, margin=0.0):
    text = source.read_text()
    edits = list(EDITS)
    if margin:
        # The ECO's deck flags cumulative metal ratios within MARGIN percent
        # of the limit, so that a net which rerouting lengthens a little is
        # mended in the same round.
        edits.append(("ant_b_ratio = drc_rules['Ant_b'].to_f",
                      f"ant_b_ratio = drc_rules['Ant_b'].to_f * {1 - margin / 100:.4f}"))
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"FAIL antenna: '{old}' occurs {text.count(old)} times in {source}, expected once")
        text = text.replace(old, new)

    # The deck finds its rule files next to itself
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL antenna: {count} script_dir lines in {source}, expected one")
    output.write_text(text)
    print(f"antenna: stricter deck written to {output}")


def parse_report(report, log):
    """Markers as (category, cell, (x1, y1, x2, y2), worst cumulative ratio)."""
    if not report.is_file():
        sys.exit(f"FAIL antenna: no report {report}")
    if "Klayout DRC antenna runset" not in log.read_text(errors="replace"):
        sys.exit(f"FAIL antenna: {log} does not show the antenna runset")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"FAIL antenna: {report} is not readable: {error}")
    if root.find("categories") is None or root.find("items") is None:
        sys.exit(f"FAIL antenna: {report} has no categories or items")

    markers = []
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        box = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"polygon: \(([^)]*)\)", text)
            if found:
                points = [tuple(float(number) for number in point.split(","))
                          for point in found.group(1).split(";")]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            found = re.match(r"\[#(sum_m1_\w+)\] float: ([-\d.e+]+)", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        if box is None:
            sys.exit(f"FAIL antenna: a {category} marker in {report} has no polygon")
        worst = max(ratios.values()) if ratios else float("nan")
        markers.append((category, cell, box, worst))
    return markers


def read_report(report, log):
    markers = parse_report(report, log)
    for category, cell, box, worst in markers:
        print(f"marker: {category} in {cell} at ({box[0]}, {box[1]}), cumulative ratio {worst:.1f}")
    if markers:
        print(f"FAIL antenna: {len(markers)} markers of the stricter deck")
        return 1
    print("PASS antenna: no marker of the stricter deck")
    return 0


def write_markers(report, log, cell, output):
    """Gate areas flagged in CELL, one line each (x1 y1 x2 y2 in um), for the ECO."""
    boxes = {}
    for category, marker_cell, box, worst in parse_report(report, log):
        if marker_cell != cell:
            print(f"antenna: {category} in {marker_cell} at ({box[0]}, {box[1]}) lies below {cell}, not for this ECO")
            continue
        boxes[box] = max(worst, boxes.get(box, worst))
    with output.open("w") as target:
        for box, worst in sorted(boxes.items()):
            target.write(" ".join(f"{value:.3f}" for value in box) + f" {worst:.1f}\n")
    print(f"antenna: {len(boxes)} gate areas in {cell} written to {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("--source", type=Path, required=True)
    deck.add_argument("--output", type=Path, required=True)
    deck.add_argument("--margin", type=float, default=0.0,
                      help="flag cumulative metal ratios within this many percent of the limit")
    report = commands.add_parser("report")
    report.add_argument("--report", type=Path, required=True)
    report.add_argument("--log", type=Path, required=True)
    markers = commands.add_parser("markers")
    markers.add_argument("--report", type=Path, required=True)
    markers.add_argument("--log", type=Path, required=True)
    markers.add_argument("--cell", required=True)
    markers.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    if args.command == "deck":
        write_deck(args.source, args.output, args.margin)
        return 0
    if args.command == "markers":
        return write_markers(args.report, args.log, args.cell, args.output)
    return read_report(args.report, args.log)


if __name__ == "__main__":
    sys.exit(main())
