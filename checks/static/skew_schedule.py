#!/usr/bin/env python3
"""Writes the skew schedule report from the tables of check-clocks and check-hold-share."""

import argparse
import os
import subprocess
import sys
import textwrap

CORNERS = ("slow", "fast")
CHANNELS = tuple(f"u_channel{index}" for index in range(4))
GROUPS = {
    **{f"{channel} SRAM A_CLK": 3 for channel in CHANNELS},
    **{f"{channel} loop inputs": 27 for channel in CHANNELS},
    "top estimator capture": 68,
}

# Fields after the record's kind
CLOCK_FIELDS = {
    "mode": 1,
    "constraints": 1,
    "netlist": 2,
    "parasitics": 3,
    "liberty": 2,
    "registers": 3,
    "skew": 6,
    "insertion": 6,
    "channel_pin": 5,
    "pin_spread": 4,
    "clock_means": 6,
    "reference": 4,
    "offset": 11,
    "worst": 6,
    "end": 1,
}
HOLD_FIELDS = {"hold": 10, "end": 1}
FIGURES = ("skew", "insertion", "pin_spread", "clock_means", "worst", "hold")


class TableError(Exception):
    pass


def read_table(path, fields):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing, so its check did not finish")
    records = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            kind, *values = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise TableError(f"{where}: record after the end")
            if kind not in fields or len(values) != fields[kind]:
                raise TableError(f"{where}: can't parse '{line.rstrip()}'")
            if kind == "end":
                ended = True
            records.setdefault(kind, []).append(values)
    if not ended:
        raise TableError(f"{path} has no end record")

    # The check's own failure count must agree with the rows
    failed = sum(row[-1] == "FAIL" for kind in FIGURES for row in records.get(kind, []))
    if str(failed) != records["end"][0][0]:
        raise TableError(f"{path} ends with {records['end'][0][0]} failures but has {failed} failing figures")
    for kind in fields:
        if kind != "end" and kind not in records:
            raise TableError(f"{path} has no {kind} records")
    return records


def keyed(rows, width, path, kind):
    found = {}
    for row in rows:
        key = tuple(row[:width])
        if key in found:
            raise TableError(f"{path}: two {kind} records for {' '.join(key)}")
        found[key] = row[width:]
    return found


def require(found, keys, path, kind):
    missing = [" ".join(key) for key in keys if key not in found]
    if missing:
        raise TableError(f"{path}: no {kind} record for {', '.join(missing)}")


def shown(path, project):
    path = os.path.abspath(path)
    if path.startswith(project + os.sep):
        return os.path.relpath(path, project)
    return path


def literal(text):
    return f"``{text}``"


def table(header, rows):
    rows = [[cell if cell else "-" for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule, ""]


# Paragraphs only, and never the first line, the command or a table
def wrapped(line):
    if line.startswith((" ", "..", "=")) or "  " in line:
        return line
    return textwrap.fill(line, width=100, break_long_words=False, break_on_hyphens=False)


def both(*verdicts):
    return "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"


def worst(values):
    return max(values, key=lambda value: abs(float(value)))


def git(project, *arguments):
    result = subprocess.run(["git", "-C", project, *arguments], capture_output=True, text=True)
    if result.returncode:
        raise TableError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def report(clocks_path, hold_path, project, run, command):
    clocks = read_table(clocks_path, CLOCK_FIELDS)
    hold = read_table(hold_path, HOLD_FIELDS)
    if clocks["mode"][0][0] != "func":
        raise TableError(f"{clocks_path} is from mode {clocks['mode'][0][0]}, not func")

    # Every group at both corners
    levels = (*CHANNELS, "block")
    skew = keyed(clocks["skew"], 2, clocks_path, "skew")
    require(skew, [(level, corner) for level in levels for corner in CORNERS], clocks_path, "skew")
    insertion = keyed([row for row in clocks["insertion"] if row[0] != "block"], 2, clocks_path, "insertion")
    require(insertion, [(channel, corner) for channel in CHANNELS for corner in CORNERS], clocks_path, "insertion")
    ports = keyed([row for row in clocks["insertion"] if row[0] == "block"], 3, clocks_path, "insertion")
    require(ports, [("block", corner, f"port {clock}") for clock in ("clk_core", "clk_cfg") for corner in CORNERS],
            clocks_path, "insertion")
    channel_pins = keyed(clocks["channel_pin"], 2, clocks_path, "channel_pin")
    require(channel_pins, [(channel, corner) for channel in CHANNELS for corner in CORNERS], clocks_path, "channel_pin")
    spread = keyed(clocks["pin_spread"], 1, clocks_path, "pin_spread")
    require(spread, [(corner,) for corner in CORNERS], clocks_path, "pin_spread")
    means = keyed(clocks["clock_means"], 1, clocks_path, "clock_means")
    require(means, [(corner,) for corner in CORNERS], clocks_path, "clock_means")
    reference = keyed(clocks["reference"], 2, clocks_path, "reference")
    require(reference, [(level, corner) for level in ("top", *CHANNELS) for corner in CORNERS], clocks_path, "reference")
    worst_rows = keyed(clocks["worst"], 2, clocks_path, "worst")
    require(worst_rows, [(group, corner) for group in GROUPS for corner in CORNERS], clocks_path, "worst")
    offsets = {}
    for row in clocks["offset"]:
        offsets.setdefault(row[0], []).append(row[1:])
    for group, count in GROUPS.items():
        pins = offsets.get(group, [])
        if len(pins) != count or any(worst_rows[(group, corner)][0] != str(count) for corner in CORNERS):
            raise TableError(f"{clocks_path}: {group} has {len(pins)} pins, the schedule {count}")
    if set(offsets) != set(GROUPS):
        raise TableError(f"{clocks_path}: unexpected groups {', '.join(sorted(set(offsets) - set(GROUPS)))}")
    shares = keyed(hold["hold"], 1, hold_path, "hold")
    require(shares, [("mcc_channel",), ("mcc_top",)], hold_path, "hold")
    tolerance = worst_rows[(next(iter(GROUPS)), "slow")][2]

    commit = git(project, "rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git(project, "status", "--porcelain", "--", "checks", "constraints").splitlines()]
    variants = {level: os.path.basename(os.path.dirname(shares[(level,)][0])) for level in ("mcc_channel", "mcc_top")}
    figures = sum(len(clocks[kind]) for kind in FIGURES if kind in clocks) + len(hold["hold"])
    failed = int(clocks["end"][0][0]) + int(hold["end"][0][0])
    pins_failed = sum(both(pin[5], pin[9]) == "FAIL" for rows in offsets.values() for pin in rows)

    out = []
    out.append(f".. Generated by checks/static/skew_schedule.py in make skew-schedule (RUN={run}) from the "
               f"{variants['mcc_channel']} database of mcc_channel and the {variants['mcc_top']} database of mcc_top, "
               f"with their sign-off netlists and parasitics as listed under Inputs. Edits are lost.")
    out.append("")
    title = f"Turracher-MCC skew schedule, run {run}"
    out += ["=" * len(title), title, "=" * len(title), ""]
    out.append(f"This is the clock schedule of the routed and extracted block of run {run}, checked against "
               f"the skew schedule of the *Turracher-MCC design specification*, section *Clock tree and skew "
               f"schedule*. It was written at commit {commit} by the ``check-clocks`` step of ``check-static``, "
               f"which can be run alone as follows::")
    out += ["", f"   {command}", ""]
    if changed:
        out += [f"The working tree differed from commit {commit} in "
                + ", ".join(literal(name) for name in changed) + ".", ""]
    if failed or pins_failed:
        out.append(f"**FAIL**: {failed} of {figures} figures are outside their limits, and {pins_failed} "
                   f"scheduled pins are outside their tolerance.")
    else:
        out.append(f"Every one of the {figures} figures is within its limit, and so is every scheduled pin.")
    out.append("")
    out.append("Arrivals come from a flat OpenSTA session of ``mcc_top`` with its four channels in ``func`` mode, "
               "with propagated clocks and on-chip variation. Each arrival is taken at the pin's active edge, "
               "midway between its early and late values. All times are in ns.")
    out.append("")

    out += ["Summary", "=======", ""]
    rows = []
    for label, kind in (("SRAM ``A_CLK``", "SRAM A_CLK"), ("Loop inputs", "loop inputs"),
                        ("Estimator capture", "estimator capture")):
        groups = [group for group in GROUPS if group.endswith(kind)]
        count = sum(GROUPS[group] for group in groups)
        values = [worst([worst_rows[(group, corner)][1] for group in groups]) for corner in CORNERS]
        verdict = both(*(worst_rows[(group, corner)][3] for group in groups for corner in CORNERS))
        rows.append([f"{label}, worst error of {count} pins", f"+-{tolerance}", *values, verdict])
    rows.append(["Channel clock pin spread", spread[("slow",)][1], *(spread[(corner,)][0] for corner in CORNERS),
                 both(*(spread[(corner,)][2] for corner in CORNERS))])
    rows.append(["Mean ``clk_cfg`` - mean ``clk_core``", f"+-{means[('slow',)][3]}",
                 *(means[(corner,)][2] for corner in CORNERS), both(*(means[(corner,)][4] for corner in CORNERS))])
    rows.append(["Skew, worst channel", skew[(CHANNELS[0], "slow")][2],
                 *(max((skew[(channel, corner)][1] for channel in CHANNELS), key=float) for corner in CORNERS),
                 both(*(skew[(channel, corner)][3] for channel in CHANNELS for corner in CORNERS))])
    rows.append(["Skew across the block", skew[("block", "slow")][2], *(skew[("block", corner)][1] for corner in CORNERS),
                 both(*(skew[("block", corner)][3] for corner in CORNERS))])
    rows.append(["Insertion, worst channel", insertion[(CHANNELS[0], "slow")][2],
                 *(max((insertion[(channel, corner)][1] for channel in CHANNELS), key=float) for corner in CORNERS),
                 both(*(insertion[(channel, corner)][3] for channel in CHANNELS for corner in CORNERS))])
    for clock in ("clk_core", "clk_cfg"):
        row = [ports[("block", corner, f"port {clock}")] for corner in CORNERS]
        rows.append([f"Insertion from port ``{clock}``", row[0][1], row[0][0], row[1][0], both(row[0][2], row[1][2])])
    out += table(["Figure", "Limit", "Slow", "Fast", "Result"], rows)
    rows = [[literal(level), f"{shares[(level,)][6]}%", f"under {shares[(level,)][7]}%", shares[(level,)][8]]
            for level in ("mcc_channel", "mcc_top")]
    out += table(["Hold-buffer share", "Share", "Limit", "Result"], rows)

    out += ["Scheduled offsets", "=================", ""]
    out.append("A scheduled pin's offset is its arrival less the mean arrival of the other ``clk_core`` registers "
               "of its level, which is a channel instance or the top, and every scheduled pin is left out of that "
               "mean. Each corner is held against its own column of the schedule. The error is the achieved "
               f"offset less the planned one and must be within +-{tolerance} ns at both corners. The means are "
               "these:")
    out.append("")
    rows = []
    for level in ("top", *CHANNELS):
        counts = {reference[(level, corner)][0] for corner in CORNERS}
        if len(counts) != 1:
            raise TableError(f"{clocks_path}: {level} has {' and '.join(sorted(counts))} reference registers")
        rows.append([literal(level), counts.pop(), *(reference[(level, corner)][1] for corner in CORNERS)])
    out += table(["Level", "Registers", "Slow mean", "Fast mean"], rows)

    header = ["Slow plan", "Slow", "Slow error", "Fast plan", "Fast", "Fast error", "Result"]
    sections = (
        ("SRAM clocks", "The three SRAM ``A_CLK`` pins of every channel (both delay-line macros and the NCO table) "
         "are clocked early, for the read data into the macros' capture registers.", "SRAM A_CLK"),
        ("Loop inputs", "The 27 delay-setting registers of every channel (``delay``, ``mu`` and ``skip_read`` in the "
         "delay line) are clocked late, for the path from the loop filter in the spine.", "loop inputs"),
    )
    for heading, text, kind in sections:
        out += [heading, "-" * len(heading), "", text, ""]
        rows = []
        for channel in CHANNELS:
            for level, pin, *values in offsets[f"{channel} {kind}"]:
                if level != channel or not pin.startswith(channel + "/"):
                    raise TableError(f"{clocks_path}: {pin} is listed under {channel}")
                rows.append([literal(channel), literal(pin[len(channel) + 1:]), *values[0:3], *values[4:7],
                             both(values[3], values[7])])
        out += table(["Channel", "Pin", *header], rows)

    heading = "Estimator capture registers"
    out += [heading, "-" * len(heading), ""]
    out.append("The 68 frame-marker capture registers of the timing estimator at the top (``capture_frame`` and "
               "``capture_mu`` of each carrier) are clocked late, for the path from the channel outputs.")
    out.append("")
    rows = []
    for level, pin, *values in offsets["top estimator capture"]:
        if level != "top":
            raise TableError(f"{clocks_path}: {pin} is listed under {level}")
        rows.append([literal(pin), *values[0:3], *values[4:7], both(values[3], values[7])])
    out += table(["Pin", *header], rows)

    out += ["Channel clock pins", "==================", ""]
    out.append("The four channel clock pins are compared at the first cells inside each channel, which sit behind "
               "the same wire in every copy, and their spread (latest less earliest) must be within "
               f"{spread[('slow',)][1]} ns. The output of the top buffer that drives each pin is given as well.")
    out.append("")
    rows = []
    for channel in CHANNELS:
        drivers = {channel_pins[(channel, corner)][0] for corner in CORNERS}
        if len(drivers) != 1:
            raise TableError(f"{clocks_path}: {channel} has two clock drivers")
        rows.append([literal(channel), literal(drivers.pop()),
                     *(value for corner in CORNERS for value in channel_pins[(channel, corner)][1:3])])
    out += table(["Channel", "Driver", "Slow driver", "Slow first cells", "Fast driver", "Fast first cells"], rows)
    rows = [[corner, spread[(corner,)][0], spread[(corner,)][1], spread[(corner,)][2]] for corner in CORNERS]
    out += table(["Corner", "Spread", "Limit", "Result"], rows)

    out += ["Configuration clock", "===================", ""]
    out.append("The ``clk_cfg`` registers are balanced to the mean of the core registers. Both means are taken "
               "over the whole block with the scheduled pins left out, and the difference is held to the "
               "block's skew limit.")
    out.append("")
    rows = [[corner, *means[(corner,)][0:3], f"+-{means[(corner,)][3]}", means[(corner,)][4]] for corner in CORNERS]
    out += table(["Corner", "Mean ``clk_cfg``", "Mean ``clk_core``", "Difference", "Limit", "Result"], rows)

    out += ["Skew and insertion delay", "========================", ""]
    out.append("Skew is the latest less the earliest arrival with the scheduled pins left out. In a channel it is "
               "taken over the channel's ``clk_core`` registers, and across the block over every register on "
               "``clk_core`` and ``clk_cfg``.")
    out.append("")
    rows = []
    for level in levels:
        counts = {skew[(level, corner)][0] for corner in CORNERS}
        if len(counts) != 1:
            raise TableError(f"{clocks_path}: {level} has {' and '.join(sorted(counts))} skew registers")
        rows.append([literal(level) if level != "block" else "block", counts.pop(),
                     *(skew[(level, corner)][1] for corner in CORNERS), skew[(level, "slow")][2],
                     both(*(skew[(level, corner)][3] for corner in CORNERS))])
    out += table(["Level", "Registers", "Slow", "Fast", "Limit", "Result"], rows)
    out.append("Insertion delay is the latest arrival with the scheduled pins included. A channel's is counted "
               "from the output of the top buffer that drives its clock pin, so the wire up to the pin counts to "
               "the channel and the figure is an upper bound. The block's is counted from each clock port.")
    out.append("")
    rows = []
    for channel in CHANNELS:
        drivers = {insertion[(channel, corner)][0] for corner in CORNERS}
        if len(drivers) != 1:
            raise TableError(f"{clocks_path}: {channel} has insertion from two drivers")
        rows.append([literal(channel), literal(drivers.pop()), *(insertion[(channel, corner)][1] for corner in CORNERS),
                     insertion[(channel, "slow")][2], both(*(insertion[(channel, corner)][3] for corner in CORNERS))])
    for clock in ("clk_core", "clk_cfg"):
        row = [ports[("block", corner, f"port {clock}")] for corner in CORNERS]
        rows.append(["block", f"port ``{clock}``", row[0][0], row[1][0], row[0][1], both(row[0][2], row[1][2])])
    out += table(["Level", "From", "Slow", "Fast", "Limit", "Result"], rows)

    out += ["Hold buffers", "============", ""]
    out.append("Hold buffers are the cells that the flow's hold repair names ``hold`` and a number. Their share is "
               "their area over the area of every standard cell that holds logic, so fill, decap and tap cells, "
               "antenna diodes and macros are left out. Delay cells under other names are counted apart. Areas "
               "are in um2.")
    out.append("")
    rows = []
    for level in ("mcc_channel", "mcc_top"):
        _, count, area, cells, cell_area, others, share, limit, verdict = shares[(level,)]
        rows.append([literal(level), count, area, cells, cell_area, others, f"{share}%", f"under {limit}%", verdict])
    out += table(["Level", "Hold buffers", "Area", "Cells", "Cell area", "Other delay cells", "Share", "Limit",
                  "Result"], rows)

    out += ["Inputs", "======", ""]
    rows = [["Constraints", "-", literal(shown(clocks["constraints"][0][0], project))]]
    for level in ("mcc_top", "mcc_channel"):
        rows += [[f"Netlist, {level}", "-", literal(shown(path, project))] for name, path in clocks["netlist"] if name == level]
    for corner in CORNERS:
        for level in ("mcc_top", "mcc_channel"):
            rows += [[f"Parasitics, {level}", corner, literal(shown(path, project))]
                     for name, which, path in clocks["parasitics"] if (name, which) == (level, corner)]
        rows += [["Liberty", corner, literal(shown(path, project))] for which, path in clocks["liberty"] if which == corner]
    for level in ("mcc_channel", "mcc_top"):
        rows.append([f"Routed database, {level}", "-", literal(shown(shares[(level,)][0], project))])
    out += table(["Input", "Corner", "File"], rows)
    out.append(f"The report is written from the tables ``{os.path.basename(clocks_path)}`` and "
               f"``{os.path.basename(hold_path)}``, which the two checks leave beside their logs ``clocks.log`` "
               "and ``hold_share.log``.")
    out.append("")
    return "\n".join(wrapped(line) for line in out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clocks", required=True, help="clocks.tsv of check-clocks")
    parser.add_argument("--hold", required=True, help="hold_share.tsv of check-hold-share")
    parser.add_argument("--project", required=True, help="repository root, for the commit and shorter paths")
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--command", required=True, help="command line that makes the report")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        sys.exit("FAIL skew schedule: RUN is empty, so the report would name no run")

    try:
        text = report(arguments.clocks, arguments.hold, os.path.abspath(arguments.project), arguments.run, arguments.command)
    except (TableError, KeyError, ValueError, IndexError) as problem:
        sys.exit(f"FAIL skew schedule: could not write {arguments.output}: {problem}")
    partial = arguments.output + ".part"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, arguments.output)
    print(f"skew schedule: wrote {arguments.output}")


if __name__ == "__main__":
    main()
