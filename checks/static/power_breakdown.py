#!/usr/bin/env python3
"""Power of one level by unit and power group, from sign-off's power folder.

Sign-off's power step writes instances.tsv (the power of every leaf instance
on the workload's activity) and clocks.log (OpenSTA's register and clock
network instances). This script groups the instances by unit, the first level
of the instance name, and by power group as OpenSTA counts them: macros
first, then the clock network, then registers, then the rest. A flat name
goes to a unit that it names (clkbuf_1_0_0_u_farrow/history_clock to
u_farrow), else to (glue), which holds the level's own logic and the common
clock tree. A hardened partition counts with the power of its own run, as
sign-off counts it, from --partition.

The clock network is also split by role from the level's routed netlist:
gates, leaf cells (driving a register, SRAM or partition clock pin), trunk
cells (driving only clock cells) and dummy loads (driving nothing).

The totals must equal report.json's figures within 0.1 mW, else it fails,
as it does on a missing file or a line it can't read.
"""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_TITLES = {"clock": "Clock network", "sequential": "Registers",
                "combinational": "Combinational", "macro": "SRAM/macro"}
TOLERANCE_MW = 0.1

# Output pins of the kit's cells that can drive a clock net
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}


def fail(message):
    sys.exit(f"FAIL power breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_instances(path):
    """instance -> (cell, internal, switching, leakage, total), in mW"""
    instances = {}
    with need(path).open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()!r}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {line.strip()!r}")
            if not all(map(math.isfinite, values)):
                fail(f"{path}:{number}: a power that is not finite: {line.strip()!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in instances:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_groups(path):
    """OpenSTA's clock and sequential instances, and the clock sources"""
    groups = {"clock": set(), "sequential": set()}
    sources = {}
    in_warning = False
    with need(path).open() as log:
        for number, line in enumerate(log, 1):
            text = line.rstrip("\n")
            fields = text.split()
            if fields[:1] == ["GROUP"] and len(fields) == 3 and fields[1] in groups:
                groups[fields[1]].add(fields[2])
                in_warning = False
            elif fields[:1] == ["CLOCK"] and len(fields) == 4 and fields[3].isdigit():
                sources[fields[1]] = int(fields[3])
                in_warning = False
            elif text == "SCRIPT FINISHED":
                in_warning = False
            elif text.startswith("[WARNING "):
                in_warning = True
            elif in_warning and text.startswith(" "):
                pass
            else:
                fail(f"{path}:{number}: can't read {text!r}")
    if not groups["sequential"] or not sources:
        fail(f"{path} names no register or no clock")
    if sum(sources.values()) != len(groups["sequential"]):
        fail(f"{path}: its clocks hold {sum(sources.values())} registers, its groups {len(groups['sequential'])}")
    return groups, sources


def read_netlist(path):
    """instance -> (cell, {pin: net}) for single-net pins, from a flat Verilog netlist"""
    text = need(path).read_text()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s][^(){},]*?)?\s*\)")
    for found in statement.finditer(text):
        cell, name, body = found.group(1), found.group(2).strip().lstrip("\\"), found.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for connection in pin.finditer(body):
            if connection.group(2):
                pins[connection.group(1)] = connection.group(2).strip().lstrip("\\")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def partition_power(value):
    cell, _, folder = value.partition("=")
    report = Path(folder)
    if report.is_dir():
        report = report / "report.json"
    try:
        figure = json.loads(need(report).read_text())["figures"]["power_mw"]
    except (json.JSONDecodeError, KeyError, TypeError):
        fail(f"{report} has no figures.power_mw")
    return cell, float(figure)


def unit_of(name, units):
    """The unit of an instance: its first hierarchy level, else a unit it names"""
    first = name.split("/", 1)[0]
    if first in units:
        return first
    named = [unit for unit in units if re.search(rf"(^|_){re.escape(unit)}(_|/|$)", name)]
    if named:
        return max(named, key=len)
    return "(glue)"


def stem(name):
    return re.sub(r"\d+", "N", name)


def table(header, rows, total=None):
    """A reStructuredText simple table, numbers right-aligned"""
    body = rows + ([total] if total else [])
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    numeric = [i > 0 and all(re.fullmatch(r"[-+\d.,%() ]*", str(row[i])) for row in body)
               for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += [rule.replace("=", "-"), line(total)]
    return lines + [rule, ""]


def ordered(counter):
    """Counts, largest first, ties by name"""
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("power", type=Path, help="sign-off's power folder of the level")
    parser.add_argument("--report", type=Path, help="its report.json (default: one folder up)")
    parser.add_argument("--netlist", type=Path, help="its routed netlist (default: ../layout/final.v)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FOLDER",
                        help="a hardened partition and its sign-off folder or report.json")
    parser.add_argument("--title", help="title of the output")
    parser.add_argument("--top", type=int, default=10, help="unit and group pairs to list (default 10)")
    args = parser.parse_args()

    report_path = args.report or args.power.parent / "report.json"
    netlist_path = args.netlist or args.power.parent / "layout" / "final.v"
    instances = read_instances(args.power / "instances.tsv")
    groups, sources = read_groups(args.power / "clocks.log")
    try:
        figures = json.loads(need(report_path).read_text())["figures"]
        expected = {group: float(figures[f"{group}_power_mw"]) for group in GROUPS}
        expected["total"] = float(figures["power_mw"])
    except (json.JSONDecodeError, KeyError, TypeError, ValueError):
        fail(f"{report_path} lacks one of power_mw and the four group figures")
    partitions = dict(partition_power(value) for value in args.partition)

    for group, names in groups.items():
        missing = sorted(names - instances.keys())
        if missing:
            fail(f"{len(missing)} {group} instances of clocks.log are not in instances.tsv, first {missing[0]}")

    # Power group of each instance, as OpenSTA counts it
    group_of = {}
    power = {}
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if cell.startswith("sg13g2_"):
            group_of[name] = "clock" if name in groups["clock"] else \
                "sequential" if name in groups["sequential"] else "combinational"
        elif cell.startswith("RM_"):
            group_of[name] = "macro"
        elif cell in partitions:
            if total != 0.0:
                fail(f"partition {name} has {total:.3f} mW of its own in instances.tsv")
            group_of[name] = "macro"
            total = partitions[cell]
        else:
            fail(f"{name} is a {cell}, neither a kit cell nor an SRAM; name its folder with --partition {cell}=FOLDER")
        power[name] = total

    units = {name.split("/", 1)[0] for name in instances if "/" in name and name.startswith("u_")}
    units |= {name for name, (cell, *_) in instances.items() if cell in partitions}
    unit_of_instance = {name: unit_of(name, units) for name in instances}

    # Unit x group
    cells = collections.defaultdict(float)
    totals = collections.defaultdict(float)
    for name, group in group_of.items():
        cells[unit_of_instance[name], group] += power[name]
        totals[group] += power[name]
    totals["total"] = sum(totals[group] for group in GROUPS)
    for key, value in expected.items():
        if abs(totals[key] - value) > TOLERANCE_MW:
            fail(f"{key} power is {totals[key]:.3f} mW here and {value:.3f} mW in {report_path}")

    # The clock network from the netlist: role of each clock cell and its sinks
    netlist = read_netlist(netlist_path)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    clock_cells = groups["clock"]
    missing = sorted(clock_cells - netlist.keys())
    if missing:
        fail(f"{len(missing)} clock cells are not in {netlist_path}, first {missing[0]}")
    sinks = groups["sequential"]

    def output_net(name):
        nets = [net for pin, net in netlist[name][1].items() if pin in OUTPUT_PINS]
        return nets[0] if nets else None

    role = {}
    sink_units = {}
    for name in clock_cells:
        net = output_net(name)
        driven = loads.get(net, []) if net else []
        if instances[name][0].startswith("sg13g2_slgcp"):
            role[name] = "gate"
        elif not driven:
            role[name] = "dummy load"
        elif any(load in sinks for load in driven):
            role[name] = "leaf"
        else:
            role[name] = "trunk"
        sink_units[name] = collections.Counter(unit_of_instance[load] for load in driven if load in sinks)

    # Clock domain of each clock cell, by walking from each clock source
    domain = {}
    for source in sources:
        frontier = [source]
        while frontier:
            net = frontier.pop()
            for load in loads.get(net, []):
                if load in clock_cells and load not in domain:
                    domain[load] = source
                    following = output_net(load)
                    if following:
                        frontier.append(following)
    unreached = sorted(clock_cells - domain.keys())
    if unreached:
        fail(f"{len(unreached)} clock cells are reached from no clock source, first {unreached[0]}")

    # Output
    title = args.title or f"Power by unit, {args.power}"
    lines = [title, "=" * len(title), "",
             f"From {args.power / 'instances.tsv'} and clocks.log, totals checked against",
             f"{report_path} (within {TOLERANCE_MW} mW). Power in mW.", ""]
    unit_totals = {unit: sum(cells[unit, group] for group in GROUPS) for unit in {u for u, _ in cells}}
    order = sorted(unit_totals, key=lambda unit: (-unit_totals[unit], unit))
    rows = [[unit] + [mw(cells[unit, group]) for group in GROUPS] + [mw(unit_totals[unit])] for unit in order]
    lines += table(["Unit"] + [GROUP_TITLES[group] for group in GROUPS] + ["Total"], rows,
                   ["Total"] + [mw(totals[group]) for group in GROUPS] + [mw(totals["total"])])
    if partitions:
        own = totals["total"] - sum(power[name] for name in instances if instances[name][0] in partitions)
        parts = collections.Counter(instances[name][0] for name in instances if instances[name][0] in partitions)
        text = " + ".join(f"{count} x {partitions[cell]:.2f} mW ({cell})" for cell, count in parts.items())
        lines += [f"Level total {totals['total']:.2f} mW = own {own:.2f} mW + {text}.", ""]

    # Largest unit and group pairs of the level's own power, partitions left out
    partition_units = {unit_of_instance[name] for name in instances if instances[name][0] in partitions}
    own_power = totals["total"] - sum(power[name] for name in instances if instances[name][0] in partitions)
    pairs = sorted(((value, unit, group) for (unit, group), value in cells.items()
                    if value > 0 and not (unit in partition_units and group == "macro")), reverse=True)
    rows = [[str(rank), unit, GROUP_TITLES[group], mw(value), f"{100 * value / own_power:.1f}%"]
            for rank, (value, unit, group) in enumerate(pairs[:args.top], 1)]
    lines += [f"The {min(args.top, len(pairs))} largest unit and group pairs of the level's own "
              f"{own_power:.2f} mW{', partitions left out' if partitions else ''}:", ""]
    lines += table(["Rank", "Unit", "Group", "mW", "Share"], rows)

    # Registers and clock network by unit
    registers = collections.Counter(unit_of_instance[name] for name in sinks if instances[name][0].startswith("sg13g2_"))
    register_power = collections.defaultdict(float)
    register_internal = collections.defaultdict(float)
    for name in sinks:
        if instances[name][0].startswith("sg13g2_"):
            register_power[unit_of_instance[name]] += power[name]
            register_internal[unit_of_instance[name]] += instances[name][1]
    buffers = collections.defaultdict(float)
    gates = collections.defaultdict(float)
    gate_count = collections.Counter()
    by_sinks = collections.defaultdict(float)
    for name in clock_cells:
        unit = unit_of_instance[name]
        if role[name] == "gate":
            gates[unit] += power[name]
            gate_count[unit] += 1
        else:
            buffers[unit] += power[name]
        if role[name] == "leaf":
            count = sum(sink_units[name].values())
            for sink_unit, share in sink_units[name].items():
                by_sinks[sink_unit] += power[name] * share / count
    rows = []
    for unit in sorted(set(registers) | set(buffers) | set(gates) | set(by_sinks),
                       key=lambda unit: (-registers[unit], unit)):
        rows.append([unit, str(registers[unit]), mw(register_power[unit]), mw(register_internal[unit]),
                     mw(buffers[unit]), f"{mw(gates[unit])} ({gate_count[unit]})", mw(by_sinks[unit])])
    lines += ["Registers and clock network by unit. Register power is the flip-flops' own",
              "(internal, mostly their clock pins, in its own column). The clock network",
              "is split into buffers and inverters and gates (their count in brackets)",
              "by the unit named in the cell's name; the last column shares each leaf",
              "cell's power among the units of the clock pins it drives.", ""]
    lines += table(["Unit", "Flip-flops", "Register mW", "of it internal", "Clock buffers mW",
                    "Clock gates mW", "Leaf by sinks mW"], rows,
                   ["Total", str(sum(registers.values())), mw(sum(register_power.values())),
                    mw(sum(register_internal.values())), mw(sum(buffers.values())),
                    f"{mw(sum(gates.values()))} ({sum(gate_count.values())})", mw(sum(by_sinks.values()))])

    # Clock network by role and by domain
    role_power = collections.defaultdict(float)
    role_cells = collections.defaultdict(collections.Counter)
    for name in clock_cells:
        key = (domain[name], role[name])
        role_power[key] += power[name]
        role_cells[key][instances[name][0].removeprefix("sg13g2_")] += 1
    rows = []
    for key in sorted(role_power, key=lambda key: (key[0], -role_power[key])):
        kinds = ", ".join(f"{count} {cell}" for cell, count in ordered(role_cells[key]))
        rows.append([key[0], key[1], str(sum(role_cells[key].values())), kinds, mw(role_power[key])])
    lines += ["Clock network by clock and role: leaf cells drive register, SRAM or partition",
              "clock pins, trunk cells only clock cells, dummy loads nothing.", ""]
    lines += table(["Clock", "Role", "Cells", "Cell types", "mW"], rows,
                   ["Total", "", str(len(clock_cells)), "", mw(totals["clock"])])

    # Clock cells by name stem, to find the tree builder's and the flow's own cells
    stems = collections.defaultdict(lambda: [0, 0.0, collections.Counter(), collections.Counter()])
    for name in clock_cells:
        entry = stems[stem(name)]
        entry[0] += 1
        entry[1] += power[name]
        entry[2][instances[name][0].removeprefix("sg13g2_")] += 1
        entry[3][role[name]] += 1
    rows = []
    for key, (count, value, kinds, roles) in sorted(stems.items(), key=lambda item: (-item[1][1], item[0])):
        rows.append([key, str(count), ", ".join(f"{n} {cell}" for cell, n in ordered(kinds)),
                     ", ".join(f"{n} {r}" for r, n in ordered(roles)), f"{value:.3f}"])
    lines += ["Clock cells by name (digits as N):", ""]
    lines += table(["Name", "Cells", "Cell types", "Roles", "mW"], rows)
    print("\n".join(lines), end="")


if __name__ == "__main__":
    main()
