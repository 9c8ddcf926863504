#!/usr/bin/env python3
"""Cones that a functional ECO copies into a routed top.

The release netlist and the patched one, both from the flow's synthesis, are
cut at every register, macro and port. yosys's equiv passes then compare the
next-state function of each register and each macro input and output port.
Every endpoint that is new or whose function changed gets its fan-in cone from
the patched netlist, back to registers, macro outputs, input ports and
constants. The cones go to a Tcl file that the ECO script applies; the cells
and nets of the release stay as they are.
"""

import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

FLOP_TYPES = ("$_DFF_P_", "$_DFF_N_")
SEQUENTIAL_MASTERS = re.compile(r"sg13g2_(s?df|dl[hl]|lgcp|slgcp)")
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|dlygate)")
TIE_MASTERS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_cones: yosys failed (see {log})\n{result.stderr[-2000:]}")


def netlist_json(netlist, stdcell_lib, macro_libs, output, log, gates):
    # With gates, every kit cell becomes its logic and the registers become
    # plain flops with their resets folded into the next state.
    stdcell = f"read_liberty -ignore_miss_func {stdcell_lib}" if gates else f"read_liberty -lib {stdcell_lib}"
    macros = "; ".join(f"read_liberty -lib {lib}" for lib in macro_libs)
    script = (f"{stdcell}; {macros}; read_verilog {netlist}; hierarchy -top {args.top}; "
              "setattr -mod -unset keep_hierarchy; scratchpad -set flatten.separator /; flatten; ")
    if gates:
        script += "async2sync; dffunmap; opt_clean; "
    script += f"write_json {output}"
    run_yosys(script, log)
    design = json.loads(Path(output).read_text())
    return design["modules"][args.top]


def instance_of(cell_name):
    # A kit cell's own flop comes out of flatten as $flatten\INSTANCE/$auto...
    name = cell_name
    if name.startswith("$flatten\\"):
        name = name[len("$flatten\\"):]
    cut = name.rfind("/$")
    name = name[:cut] if cut >= 0 else name
    return name.replace("/\\", "/")


def cut_module(module):
    """Combinational copy with registers and black boxes turned into ports."""
    ports = {name: (port["direction"], list(port["bits"])) for name, port in module["ports"].items()}
    cells = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in FLOP_TYPES:
            instance = instance_of(name)
            if f"{instance}:Q" in ports:
                sys.exit(f"eco_cones: {instance} holds more than one flop")
            ports[f"{instance}:Q"] = ("input", list(cell["connections"]["Q"]))
            ports[f"{instance}:D"] = ("output", list(cell["connections"]["D"]))
        elif kind.startswith("$_") or kind == "$scopeinfo":
            if "DLATCH" in kind or "SR" in kind or "FF" in kind:
                sys.exit(f"eco_cones: no cut for the state element {name} ({kind})")
            if kind != "$scopeinfo":
                cells[name] = cell
        elif kind.startswith("$"):
            sys.exit(f"eco_cones: unexpected cell {name} ({kind})")
        else:
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    sys.exit(f"eco_cones: no direction for {name}/{pin} ({kind})")
                side = "input" if directions[pin] == "output" else "output"
                ports[f"{name}:{pin}"] = (side, list(bits))
    return ports, cells


def write_module(ports, cells):
    netnames = {name: {"bits": bits, "hide_name": 0} for name, (_, bits) in ports.items()}
    return {"attributes": {}, "ports": {name: {"direction": direction, "bits": bits}
                                        for name, (direction, bits) in ports.items()},
            "cells": cells, "netnames": netnames}


def compare(old_gates, new_gates, work):
    """Endpoints of the new netlist that are new or whose function changed."""
    old_ports, old_cells = cut_module(old_gates)
    new_ports, new_cells = cut_module(new_gates)
    next_bit = [10 ** 7]

    def fresh(count):
        bits = list(range(next_bit[0], next_bit[0] + count))
        next_bit[0] += count
        return bits

    # Inputs on one side only become unread inputs of the other, so that the
    # two modules have the same inputs. Outputs on one side only are new or
    # removed endpoints.
    for name, (direction, bits) in list(new_ports.items()):
        if direction == "input" and name not in old_ports:
            old_ports[name] = ("input", fresh(len(bits)))
    for name, (direction, bits) in list(old_ports.items()):
        if direction == "input" and name not in new_ports:
            new_ports[name] = ("input", fresh(len(bits)))
    new_outputs = sorted(name for name, (direction, _) in new_ports.items()
                         if direction == "output" and name not in old_ports)
    removed_outputs = sorted(name for name, (direction, _) in old_ports.items()
                             if direction == "output" and name not in new_ports)
    for name in new_outputs:
        del new_ports[name]
    for name in removed_outputs:
        del old_ports[name]
    widths = {name: len(bits) for name, (_, bits) in new_ports.items()}
    for name, (_, bits) in old_ports.items():
        if widths.get(name, len(bits)) != len(bits):
            sys.exit(f"eco_cones: {name} changed width")

    design = {"creator": "eco_cones", "modules": {"gold": write_module(old_ports, old_cells),
                                                  "gate": write_module(new_ports, new_cells)}}
    (work / "equiv.json").write_text(json.dumps(design))
    run_yosys(f"read_json {work / 'equiv.json'}; equiv_make gold gate equiv; hierarchy -top equiv; "
              "equiv_simple; equiv_status", work / "equiv.log")

    log = (work / "equiv.log").read_text()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                      log)
    if not found:
        sys.exit(f"eco_cones: no equiv_status summary in {work / 'equiv.log'}")
    changed = collections.defaultdict(set)
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])?", log):
        name, bit = match.group(1), int(match.group(2) or 0)
        if name not in new_ports:
            sys.exit(f"eco_cones: unproven {name} is not an endpoint")
        direction, _ = new_ports[name]
        if direction != "output":
            sys.exit(f"eco_cones: unproven {name} is an input")
        changed[name].add(bit)
    if len(re.findall(r"Unproven \$equiv", log)) != int(found.group(3)):
        sys.exit("eco_cones: could not read every unproven endpoint")
    return changed, new_outputs, removed_outputs, int(found.group(1)), int(found.group(2))


class Netlist:
    """Cell-level view of one flat netlist: drivers and pin directions by bit."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)

        self.aliases = collections.defaultdict(list)
        self.bit_of = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.aliases[bit].append((name, index))
                self.bit_of[(name, index)] = bit

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def through_buffers(self, bit):
        # Buffers only carry a net, so a copy starts from what drives them
        while True:
            driver = self.driver.get(bit)
            if driver is None or driver[0] != "cell" or not BUFFER_MASTERS.match(self.cells[driver[1]]["type"]):
                return bit
            bit = self.cells[driver[1]]["connections"]["A"][0]


def module_of(cell):
    return cell.rsplit("/", 1)[0] if "/" in cell else ""


def bit_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--stdcell-lib", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--top", default="mcc_top")
    parser.add_argument("--work", required=True, help="folder for yosys's files")
    parser.add_argument("--output", required=True, help="Tcl patch")
    parser.add_argument("--summary", required=True, help="cell counts of the patch")
    global args
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    old_gates = netlist_json(args.old, args.stdcell_lib, args.macro_lib, work / "old_gates.json",
                             work / "old_gates.log", True)
    new_gates = netlist_json(args.new, args.stdcell_lib, args.macro_lib, work / "new_gates.json",
                             work / "new_gates.log", True)
    changed, new_outputs, removed_outputs, compared, proven = compare(old_gates, new_gates, work)
    if removed_outputs:
        sys.exit("eco_cones: the patch removes endpoints, which this ECO does not do: "
                 + ", ".join(removed_outputs[:10]))

    old = Netlist(netlist_json(args.old, args.stdcell_lib, args.macro_lib, work / "old_cells.json",
                               work / "old_cells.log", False))
    new = Netlist(netlist_json(args.new, args.stdcell_lib, args.macro_lib, work / "new_cells.json",
                               work / "new_cells.log", False))

    # Endpoints as cell pins of the new netlist
    endpoints = []
    new_flops = []
    for name in sorted(set(changed) | set(new_outputs)):
        if ":" not in name:
            sys.exit(f"eco_cones: output port {name} changed; this ECO moves no port driver")
        instance, pin = name.rsplit(":", 1)
        if instance not in new.cells:
            sys.exit(f"eco_cones: {instance} is not a cell of the patched netlist")
        master = new.cells[instance]["type"]
        if pin == "D" and SEQUENTIAL_MASTERS.match(master):
            pins = [p for p, d in new.cells[instance]["port_directions"].items()
                    if d == "input" and p not in ("CLK",)]
            if instance in old.cells:
                old_reset = old.cells[instance]["connections"].get("RESET_B")
                new_reset = new.cells[instance]["connections"].get("RESET_B")
                for reset, view in ((old_reset, old), (new_reset, new)):
                    driver = view.driver.get(reset[0]) if reset else None
                    if reset and not (driver and driver[0] == "cell"
                                      and view.cells[driver[1]]["type"] in TIE_MASTERS):
                        sys.exit(f"eco_cones: {instance} has a reset signal; this ECO moves D only")
                endpoints.append((instance, "D", 0))
            else:
                new_flops.append(instance)
                for p in pins:
                    endpoints.append((instance, p, 0))
        else:
            bits = changed.get(name) or range(len(new.cells[instance]["connections"][pin]))
            for index in sorted(bits):
                endpoints.append((instance, pin, index))

    # Fan-in cones, back to leaves. A net that enters a changed module from
    # a module without a changed endpoint is a leaf too, and keeps the
    # release's driver, so that resets and other shared nets aren't copied.
    changed_modules = {module_of(instance) for instance, _, _ in endpoints}
    cone_cells = []
    seen = set()
    pins = []

    def old_leaf(bit):
        bit = old.through_buffers(bit)
        driver = old.driver.get(bit)
        if driver is None:
            sys.exit(f"eco_cones: net bit {bit} of the release netlist has no driver")
        if driver[0] == "port":
            return ("P", bit_name(driver[1], driver[2], len(old.ports[driver[1]]["bits"])))
        _, cell, pin, index = driver
        if old.cells[cell]["type"] in TIE_MASTERS:
            return ("T", TIE_MASTERS[old.cells[cell]["type"]])
        return ("D", cell, bit_name(pin, index, len(old.cells[cell]["connections"][pin])))

    def leaf_of(bit, consumer):
        if bit in ("0", "1"):
            return ("T", int(bit))
        bit = new.through_buffers(bit)
        driver = new.driver.get(bit)
        if driver is None:
            sys.exit(f"eco_cones: net bit {bit} of the patched netlist has no driver")
        if driver[0] == "port":
            width = len(new.ports[driver[1]]["bits"])
            return ("P", bit_name(driver[1], driver[2], width))
        _, cell, pin, index = driver
        master = new.cells[cell]["type"]
        if master in TIE_MASTERS:
            return ("T", TIE_MASTERS[master])
        if SEQUENTIAL_MASTERS.match(master) or not master.startswith("sg13g2_"):
            width = len(new.cells[cell]["connections"][pin])
            if cell not in old.cells and cell not in new_flops:
                sys.exit(f"eco_cones: leaf {cell} is neither in the release nor a new register")
            return ("D", cell, bit_name(pin, index, width))
        source = module_of(cell)
        if source != consumer and source not in changed_modules:
            for name, position in new.aliases[bit]:
                if (name, position) in old.bit_of:
                    return old_leaf(old.bit_of[(name, position)])
        return None

    def net_key(bit, consumer):
        leaf = leaf_of(bit, consumer)
        if leaf:
            return leaf
        return ("N", f"eco_net_{new.through_buffers(bit)}")

    stack = []
    for instance, pin, index in endpoints:
        bit = new.pin_bit(instance, pin, index)
        width = len(new.cells[instance]["connections"][pin])
        pins.append((instance, bit_name(pin, index, width), net_key(bit, module_of(instance))))
        stack.append((bit, module_of(instance)))
    while stack:
        bit, consumer = stack.pop()
        if leaf_of(bit, consumer):
            continue
        _, cell, _, _ = new.driver[new.through_buffers(bit)]
        if cell in seen:
            continue
        seen.add(cell)
        cone_cells.append(cell)
        for pin, bits in new.cells[cell]["connections"].items():
            for index, pin_bit in enumerate(bits):
                if new.cells[cell]["port_directions"][pin] == "input":
                    pins.append((cell, bit_name(pin, index, len(bits)), net_key(pin_bit, module_of(cell))))
                    stack.append((pin_bit, module_of(cell)))
                else:
                    pins.append((cell, bit_name(pin, index, len(bits)), ("N", f"eco_net_{pin_bit}")))

    # A new flop takes its clock from a release flop on the same clock net of
    # the patched netlist, so it never lands behind another clock gate. The
    # ECO script picks the nearest of them once the flop is placed.
    clock_users = collections.defaultdict(list)
    for name, cell in new.cells.items():
        if SEQUENTIAL_MASTERS.match(cell["type"]) and name in old.cells and "CLK" in cell["connections"]:
            clock_users[cell["connections"]["CLK"][0]].append(name)
    flops = []
    clock_groups = {}
    for instance in new_flops:
        clock = new.pin_bit(instance, "CLK")
        if not clock_users.get(clock):
            sys.exit(f"eco_cones: no release flop shares the clock of {instance}")
        group = f"clock_{clock}"
        clock_groups[group] = sorted(clock_users[clock])
        flops.append((instance, new.cells[instance]["type"], group))

    # Names of the copies
    renamed = {}
    for index, cell in enumerate(sorted(cone_cells), 1):
        module = cell.rsplit("/", 1)[0] if "/" in cell else ""
        renamed[cell] = f"{module}/eco_{index}" if module else f"eco_{index}"

    def tcl(item):
        return "{" + " ".join(str(part) for part in item) + "}"

    masters = collections.Counter(new.cells[cell]["type"] for cell in cone_cells)
    ties = sum(1 for _, _, key in pins if key[0] == "T")
    lines = [f"# Generated by flow/scripts/eco_cones.py from {Path(args.old).name} and the patched "
             f"{Path(args.new).name}; not edited by hand",
             "set eco_cells {"]
    lines += [f"  {tcl((renamed[cell], new.cells[cell]['type']))}" for cell in sorted(cone_cells)]
    lines += ["}", "set eco_flops {"]
    lines += [f"  {tcl(flop)}" for flop in flops]
    lines += ["}", "set eco_clock_groups {"]
    for group, users in sorted(clock_groups.items()):
        lines.append(f"  {group} {{")
        lines += [f"    {{{user}}}" for user in users]
        lines.append("  }")
    lines += ["}", "set eco_endpoints {"]
    lines += [f"  {tcl((instance, bit_name(pin, index, len(new.cells[instance]['connections'][pin]))))}"
              for instance, pin, index in endpoints if instance not in new_flops]
    lines += ["}", "set eco_pins {"]
    for cell, pin, key in pins:
        lines.append(f"  {tcl((renamed.get(cell, cell), pin, tcl(key)))}")
    lines += ["}"]
    Path(args.output).write_text("\n".join(lines) + "\n")

    summary = [f"endpoints compared: {compared}, proven unchanged: {proven}",
               f"changed endpoints: {sum(len(bits) for bits in changed.values())}",
               f"new registers: {len(new_flops)}",
               f"cone cells: {len(cone_cells)}",
               f"tie cells: {ties}",
               f"cells added before repair: {len(cone_cells) + len(new_flops) + ties}"]
    summary += [f"  {master}: {count}" for master, count in sorted(masters.items())]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:6]))


if __name__ == "__main__":
    main()
