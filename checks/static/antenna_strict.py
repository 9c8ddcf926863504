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


def write_deck(source, output):
    text = source.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            sys.exit(f"FAIL antenna: '{old}' occurs {text.count(old)} times in {source}, expected once")
        text = text.replace(old, new)

    # The deck finds its rule files next to itself
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL antenna: {count} script_dir lines in {source}, expected one")
    output.write_text(text)
    print(f"antenna: stricter deck written to {output}")


def read_report(report, log):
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
        place = ""
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"polygon: \(([-\d.]+),([-\d.]+)", text)
            if found:
                place = f"({found.group(1)}, {found.group(2)})"
            found = re.match(r"\[#(sum_m1_\w+)\] float: ([-\d.e+]+)", text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
        worst = max(ratios.values()) if ratios else float("nan")
        markers.append((category, cell, place, worst))

    for category, cell, place, worst in markers:
        print(f"marker: {category} in {cell} at {place}, cumulative ratio {worst:.1f}")
    if markers:
        print(f"FAIL antenna: {len(markers)} markers of the stricter deck")
        return 1
    print("PASS antenna: no marker of the stricter deck")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("--source", type=Path, required=True)
    deck.add_argument("--output", type=Path, required=True)
    report = commands.add_parser("report")
    report.add_argument("--report", type=Path, required=True)
    report.add_argument("--log", type=Path, required=True)
    args = parser.parse_args()

    if args.command == "deck":
        write_deck(args.source, args.output)
        return 0
    return read_report(args.report, args.log)


if __name__ == "__main__":
    sys.exit(main())
