#!/usr/bin/env python3
"""Copy of a netlist with one scan flop taken out of its chain, as a bad input
for the scan shift check. The chain still shifts, one flop shorter, so only
the count of flops on chains can catch it."""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = {name: net for name, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    by_scan_data = {pins.get("SCD"): (match, pins) for match, pins in flops}

    # The first flop whose output feeds the scan input of another
    for match, pins in flops:
        follower = by_scan_data.get(pins.get("Q"))
        if follower and pins.get("SCD"):
            break
    else:
        sys.exit(f"skip_scan_flop: no chained scan flop in {source}")

    follower_match, _ = follower
    body = follower_match.group(0)
    scan_data = re.compile(r"\.SCD\s*\(\s*" + re.escape(pins["Q"]) + r"\s*\)")
    rewired = scan_data.sub(lambda _: f".SCD({pins['SCD']} )", body)
    text = text[:follower_match.start()] + rewired + text[follower_match.end():]
    target.write_text(text)
    print(f"skip_scan_flop: {match.group(2)} left out, {follower_match.group(2)} now shifts from {pins['SCD']}")


if __name__ == "__main__":
    main()
