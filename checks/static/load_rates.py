#!/usr/bin/env python3
"""Load rates of the RTL registers on a bench's workload run.

A register group is a signal assigned in an always_ff block, with all of its
bits, array entries and generate copies (the I and Q rails, the four
carriers). Its load rate is the share of its clock's cycles after which it
holds a new value, any bit changed. This script finds the groups in the RTL,
writes a wrapper top module under the work folder that instantiates the bench
unchanged and counts, at every falling edge of the level's clocks, the groups
whose value differs from the last falling edge, builds it with Verilator and
runs the workload. The counts are taken in the simulation rather than from a
waveform dump, which for the whole top would run to gigabytes. The window is
the whole run, as sign-off's power step counts its activity. A second count takes only the cycles in which the
level's first channel is locked, so that the rate while carrying samples can
be told apart from the table load and the idle time around it.

With --power (sign-off's power folder of the level) each group also gets its
flip-flops and their power, by the flip-flop names of the routed netlist;
--channel-power does the same for the channel units at the top. It fails on
a missing input, an RTL construct or a line it can't read, a flip-flop that
matches no group, a build or bench failure, and a count it can't read.
"""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Per level: design file, clocks by the root module's net, the signal that
# marks a locked channel, and the partitions of which only the first copy is
# counted
LEVELS = {
    "channel": {"design": "designs/mcc_channel.json", "clocks": {"clk": "clk_core"},
                "active": "locked", "copies": {}},
    "top": {"design": "design.json", "clocks": {"core_clk": "clk_core", "cfg_clk": "clk_cfg"},
            "active": "u_channel0.locked", "copies": {"mcc_channel": "u_channel0"}},
}

# The project's clock gate: module, clock input, gated clock output
CLOCK_GATE = ("clock_gate", "clk", "gated_clock")

# Flip-flops that synthesis named after a wire they drive, by module
FLOP_ALIASES = {
    "halfband_interpolator": [(r"g_rail\[\*\]\.g_level\[\*\]\.g_adder\[\*\]\.[abc]", "g_rail[*].pre_sum"),
                              (r"g_rail\[\*\]\.centre_tap", "g_rail[*].history")],
}

PROCEDURAL = re.compile(r"\b(always_ff|always_comb|always_latch|always|initial|final)\b")
KEYWORDS = {"begin", "end", "if", "else", "case", "endcase", "for", "default", "assign", "module",
            "endmodule", "generate", "endgenerate", "genvar", "localparam", "parameter", "function",
            "endfunction", "task", "endtask", "import", "typedef", "struct", "packed"}


def fail(message):
    sys.exit(f"FAIL load rates: {message}")


def need(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching_end(text, start, where):
    """Position just after the end that closes the begin at start"""
    depth = 0
    for found in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if found.group(1) == "begin" else -1
        if depth == 0:
            return found.end()
    fail(f"{where}: no end for the begin at offset {start}")


def balanced(text, start, where):
    """Position just after the bracket group that opens at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "([{":
            depth += 1
        elif text[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"{where}: unbalanced brackets at offset {start}")


class Block:
    """A generate loop (genvar, first, compare, bound) or condition (conditions)"""

    def __init__(self, start, end, label, genvar, first, compare, bound, conditions):
        self.start, self.end, self.label = start, end, label
        self.genvar, self.first, self.compare, self.bound = genvar, first, compare, bound
        self.conditions = conditions


class Module:
    def __init__(self, name, text, path):
        self.name, self.text, self.path = name, text, path
        where = f"{path}: module {name}"
        self.where = where
        self.params = {}      # name -> expression, in order, header and body
        self.overridable = []
        self.ports = {}       # name -> direction
        self.decls = {}       # (scope labels, name) -> (packed dims, unpacked dims)
        self.generate = []    # (begin, end, label, genvar, first, compare, bound)
        self.blocks = []      # (start, end, clock, body)
        self.instances = []   # (module, name, overrides, connections, position)
        self.assigns = {}     # plain assign name = other[...]
        for found in re.finditer(r"\bparameter\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,;)]+)", text):
            self.params[found.group(1)] = found.group(2).strip()
            self.overridable.append(found.group(1))
        for found in re.finditer(r"\blocalparam\s+(?:int\s+|integer\s+|logic\s+(?:\[[^\]]*\]\s*)?)?(\w+)\s*=\s*([^;]+);", text):
            self.params[found.group(1)] = found.group(2).strip()

        # Procedural spans, which hold no generate block and no declaration of interest
        self.procedural = []
        for found in PROCEDURAL.finditer(text):
            position = found.end()
            sensitivity = re.match(r"\s*@\s*", text[position:])
            clock = None
            if sensitivity:
                position += sensitivity.end()
                end = balanced(text, position, where)
                events = text[position:end]
                edge = re.search(r"posedge\s+(\w+)", events)
                clock = edge.group(1) if edge else None
                position = end
            begin = re.match(r"\s*begin\b", text[position:])
            if begin:
                end = matching_end(text, position + begin.end() - 5, where)
            elif found.group(1) == "always_ff":
                fail(f"{where}: an always_ff at offset {found.start()} without begin")
            else:
                end = text.index(";", position) + 1
            self.procedural.append((found.start(), end))
            if found.group(1) == "always_ff":
                if not clock:
                    fail(f"{where}: an always_ff at offset {found.start()} has no posedge clock")
                self.blocks.append((found.start(), end, clock, text[position:end]))
        for found in re.finditer(r"\b(function|task)\b.*?\bend\1\b", text, re.S):
            self.procedural.append((found.start(), found.end()))

        # Generate loops and conditions. A condition chain is kept as the
        # conditions that must hold, each with the value it must have.
        for found in re.finditer(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*(\w+)\s*(<=|<)\s*([^;]+);\s*(\w+)\s*(\+\+|\+=\s*1)\s*\)\s*begin\s*:\s*(\w+)", text):
            if self.inside_procedural(found.start()):
                continue
            if found.group(3) != found.group(1) or found.group(6) != found.group(1):
                fail(f"{where}: can't read the generate loop {found.group(0)!r}")
            end = matching_end(text, found.start() + found.group(0).rindex("begin"), where)
            self.generate.append(Block(found.start(), end, found.group(8), found.group(1), found.group(2).strip(),
                                       found.group(4), found.group(5).strip(), None))
        chains = {}
        for found in re.finditer(r"\b(else\s+)?(?:if\s*\(|begin\s*:\s*(\w+))", text):
            if self.inside_procedural(found.start()) or (found.group(2) and not found.group(1)):
                continue
            prior = []
            if found.group(1):
                before = [end for end in chains if not text[end:found.start()].strip()]
                if not before:
                    fail(f"{where}: an else at offset {found.start()} follows no generate if")
                prior = chains[before[0]]
            if found.group(2):
                begin = found.start() + found.group(0).index("begin")
                label, conditions = found.group(2), prior
            else:
                close = balanced(text, found.end() - 1, where)
                labelled = re.match(r"\s*begin\s*:\s*(\w+)", text[close:])
                if not labelled:
                    fail(f"{where}: a generate if at offset {found.start()} without a labelled begin")
                begin = close + labelled.start() + labelled.group(0).index("begin")
                condition = text[found.end() - 1:close]
                label, conditions = labelled.group(1), prior + [(condition, True)]
                prior = prior + [(condition, False)]
            end = matching_end(text, begin, where)
            if not found.group(2):
                chains[end] = prior
            self.generate.append(Block(found.start(), end, label, None, None, None, None, conditions))

        # Declarations
        declaration = re.compile(r"\b(?:(input|output|inout)\s+)?(?:var\s+)?(?:logic|reg|bit|wire)\s+(?:signed\s+|unsigned\s+)?"
                                 r"((?:\[[^\]]+\]\s*)*)(\w+)\s*((?:\[[^\]]+\]\s*)*)(?=\s*[;,)=])")
        for found in declaration.finditer(text):
            if self.inside_procedural(found.start()):
                continue
            scope = tuple(label for label in self.scopes_at(found.start()))
            dims = (re.findall(r"\[([^\]]+)\]", found.group(2)), re.findall(r"\[([^\]]+)\]", found.group(4)))
            self.decls[scope, found.group(3)] = dims
            if found.group(1):
                self.ports[found.group(3)] = found.group(1)

        # Plain assigns of a whole signal or one entry, for output ports that show a register,
        # and of one signal to another, which may pass a clock on
        self.aliases = []
        for found in re.finditer(r"\bassign\s+(\w+)\s*=\s*(\w+)\s*(\[[^\]]*\])?\s*;", text):
            self.assigns[found.group(1)] = found.group(2)
            if not found.group(3):
                self.aliases.append((found.group(1), found.group(2), found.start()))

    def inside_procedural(self, position):
        return any(start <= position < end for start, end in self.procedural)

    def scopes_at(self, position):
        """Labels of the generate blocks around a position, outermost first"""
        return [block.label for block in self.blocks_at(position)]

    def blocks_at(self, position):
        return [block for block in sorted(self.generate, key=lambda block: block.start) if block.start <= position < block.end]

    def active(self, position, scope):
        """Whether the generate conditions around a position hold in an instance"""
        for block in self.blocks_at(position):
            for condition, value in block.conditions or []:
                if bool(scope.evaluate(condition, condition=True)) != value:
                    return False
        return True

    def find_instances(self, known):
        for found in re.finditer(r"\b(\w+)\s*(#\s*\()?", self.text):
            if found.group(1) not in known or self.inside_procedural(found.start()):
                continue
            position = found.end()
            overrides = {}
            if found.group(2):
                end = balanced(self.text, position - 1, self.where)
                for item in re.finditer(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", self.text[position:end - 1]):
                    overrides[item.group(1)] = item.group(2).strip()
                position = end
            name = re.match(r"\s*(\w+)\s*\(", self.text[position:])
            if not name:
                continue
            start = position + name.end() - 1
            end = balanced(self.text, start, self.where)
            connections = {}
            for item in re.finditer(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", self.text[start + 1:end - 1]):
                connections[item.group(1)] = item.group(2).strip()
            self.instances.append((found.group(1), name.group(1), overrides, connections, found.start()))


def read_modules(files):
    modules = {}
    for path in files:
        text = strip_comments(need(path).read_text())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[found.group(1)] = Module(found.group(1), found.group(2), path)
    for module in modules.values():
        module.find_instances(modules)
    return modules


def evaluate(expression, values, where, condition=False):
    """An integer constant expression of parameters, or a condition of them"""
    text = re.sub(r"\b\d+'[sS]?[dD](\d+)", r"\1", expression)
    text = text.replace("/", "//").replace("////", "//")
    if condition:
        text = re.sub(r"!(?!=)", " not ", text.replace("&&", " and ").replace("||", " or "))
    names = set(re.findall(r"\b[A-Za-z_]\w*\b", text)) - ({"and", "or", "not"} if condition else set())
    unknown = names - values.keys()
    if unknown or re.search(r"[^\w\s+\-*/%()<>=!&|]", text):
        fail(f"{where}: can't evaluate {expression!r}")
    try:
        return int(eval(text, {"__builtins__": {}}, dict(values)))
    except Exception:
        fail(f"{where}: can't evaluate {expression!r}")


class Scope:
    """Parameter values of one instance, evaluated as they are needed"""

    def __init__(self, module, given):
        self.module, self.given, self.cache = module, given, {}

    def value(self, name, depth=0):
        if name in self.cache:
            return self.cache[name]
        if name in self.given:
            value = self.given[name]
        elif name in self.module.params and depth < 20:
            expression = self.module.params[name]
            needed = set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) & self.module.params.keys()
            values = {other: self.value(other, depth + 1) for other in needed}
            value = evaluate(expression, values, f"{self.module.where}, parameter {name}")
        else:
            fail(f"{self.module.where}: no value for {name}")
        self.cache[name] = value
        return value

    def evaluate(self, expression, extra=None, condition=False):
        needed = set(re.findall(r"\b[A-Za-z_]\w*\b", expression)) - (extra or {}).keys()
        values = {name: self.value(name) for name in needed if name in self.module.params or name in self.given}
        values.update(extra or {})
        return evaluate(expression, values, self.module.where, condition)


def dim_size(dim, scope):
    if ":" in dim:
        high, low = dim.split(":", 1)
        return abs(scope.evaluate(high) - scope.evaluate(low)) + 1, None
    size = scope.evaluate(dim)
    return size, size


def lhs_names(body, where):
    """Names assigned with <= in a procedural body; comparisons are left out"""
    names = set()
    for found in re.finditer(r"<=", body):
        position = found.start() - 1
        while position >= 0 and body[position].isspace():
            position -= 1
        while position >= 0 and body[position] == "]":
            depth = 0
            while position >= 0:
                depth += body[position] == "]"
                depth -= body[position] == "["
                position -= 1
                if depth == 0:
                    break
            while position >= 0 and body[position].isspace():
                position -= 1
        if position >= 0 and body[position] == "}":
            fail(f"{where}: a concatenation on the left of <=, which is not read")
        end = position + 1
        while position >= 0 and (body[position].isalnum() or body[position] == "_"):
            position -= 1
        name = body[position + 1:end]
        if not re.fullmatch(r"[A-Za-z_]\w*", name) or name in KEYWORDS:
            continue
        before = body[:position + 1].rstrip()
        if not before or before.endswith((";", ")", ":")) or re.search(r"\b(begin|else|end|endcase)$", before):
            names.add(name)
        elif not re.search(r"[(&|!=<>+\-*/?,^~%]$", before):
            fail(f"{where}: can't tell whether {name} <= is an assignment")
    if not names and "<=" in body:
        fail(f"{where}: an always_ff with no assignment that can be read")
    return names


class Group:
    def __init__(self, unit, key, module, name, bits, elements, clock, gate):
        self.unit, self.key, self.module, self.name = unit, key, module, name
        self.bits, self.elements, self.clock, self.gate = bits, elements, clock, gate
        self.loads = self.active_loads = None
        self.flops, self.power_mw = 0, 0.0


def find_groups(modules, root, level):
    """Register groups of the level, with hierarchical references from the root"""
    groups = []

    def instances(module, scope):
        """The instances that the generate conditions keep, with the blocks around them"""
        for kind, name, overrides, connections, position in module.instances:
            if module.active(position, scope):
                yield kind, module.blocks_at(position), name, overrides, connections

    def prefix_of(blocks):
        return "".join(f"{block.label}[*]." if block.genvar else f"{block.label}." for block in blocks)

    def resolve_clock(chain, signal, labels):
        """The root net behind a clock signal, and the gate on the way if any. The
        signal is looked for in the generate blocks around its use (labels) and out."""
        gate = None
        for depth in range(len(chain) - 1, -1, -1):
            module, scope, path, connections, _ = chain[depth]

            def declared(labels, name):
                """The generate scope whose declaration a name in these blocks refers to"""
                for cut in range(len(labels), -1, -1):
                    if (tuple(labels[:cut]), name) in module.decls:
                        return tuple(labels[:cut])
                return ()

            for _ in range(len(module.instances) + len(module.aliases) + 1):
                here = declared(labels, signal)
                driver = [(prefix_of(blocks) + name, pins, [block.label for block in blocks])
                          for kind, blocks, name, _, pins in instances(module, scope)
                          if kind == CLOCK_GATE[0] and pins.get(CLOCK_GATE[2]) == signal
                          and declared([block.label for block in blocks], signal) == here]
                alias = [(source, [block.label for block in module.blocks_at(position)])
                         for target, source, position in module.aliases
                         if target == signal and module.active(position, scope)
                         and declared([block.label for block in module.blocks_at(position)], signal) == here]
                if driver:
                    if gate:
                        fail(f"{module.where}: {signal} passes two clock gates")
                    gate = "/".join(path + [driver[0][0]])
                    signal, labels = driver[0][1].get(CLOCK_GATE[1], ""), driver[0][2]
                elif alias:
                    signal, labels = alias[0]
                else:
                    break
            if declared(labels, signal):
                fail(f"{module.where}: the clock {signal} is declared in a generate block and driven by no gate")
            if depth == 0:
                if signal not in level["clocks"]:
                    fail(f"{module.where}: the clock {signal} is not one of the level's ({', '.join(level['clocks'])})")
                return level["clocks"][signal], signal, gate
            if module.ports.get(signal) != "input":
                fail(f"{module.where}: the clock {signal!r} is neither an input nor a gated clock")
            connection, labels = connections.get(signal), chain[depth][4]
            if not connection or not re.fullmatch(r"\w+", connection):
                fail(f"{chain[depth - 1][0].where}: can't follow the clock {signal} of {path[-1]}")
            signal = connection

    def walk(chain):
        module, scope, path, _, _ = chain[-1]
        if not path:
            unit = "(glue)"
        elif path[0] in level["copies"].values():
            unit = "/".join(path[:2]) if len(path) > 1 else f"{path[0]} (glue)"
        else:
            unit = path[0]
        for start, end, clock, body in module.blocks:
            where = f"{module.where}, always_ff at offset {start}"
            if not module.active(start, scope):
                continue
            around = module.blocks_at(start)
            labels = [block.label for block in around]
            domain, net, gate = resolve_clock(chain, clock, labels)
            for name in sorted(lhs_names(body, where)):
                declared = None
                for cut in range(len(labels), -1, -1):
                    if (tuple(labels[:cut]), name) in module.decls:
                        declared = cut
                        break
                if declared is None:
                    fail(f"{where}: no declaration of {name}")
                scopes = around[:declared]
                packed, unpacked = module.decls[tuple(labels[:declared]), name]
                width = 1
                for dim in packed:
                    width *= dim_size(dim, scope)[0]
                entries = [[]]
                for dim in unpacked:
                    size, count = dim_size(dim, scope)
                    if count is None:
                        fail(f"{where}: {name} has an unpacked range {dim}; only sizes are read")
                    entries = [entry + [index] for entry in entries for index in range(size)]
                copies = [[]]
                for block in scopes:
                    if block.genvar:
                        first = scope.evaluate(block.first)
                        bound = scope.evaluate(block.bound) + (1 if block.compare == "<=" else 0)
                        copies = [copy + [f"{block.label}[{index}]."] for copy in copies for index in range(first, bound)]
                    else:
                        copies = [copy + [f"{block.label}."] for copy in copies]
                elements = []
                for copy in copies:
                    for entry in entries:
                        elements.append(".".join(path + ["".join(copy) + name + "".join(f"[{index}]" for index in entry)]))
                template = "".join(f"{block.label}[*]." if block.genvar else f"{block.label}." for block in scopes) + name
                key = "/".join(path + [template])
                groups.append(Group(unit, key, module.name, template, width * len(entries) * len(copies),
                                    elements, domain, gate))
        for kind, blocks, name, overrides, connections in instances(module, scope):
            if kind in level["copies"] and name != level["copies"][kind]:
                continue
            if any(block.genvar for block in blocks):
                if kind == CLOCK_GATE[0]:
                    continue
                fail(f"{module.where}: instance {name} inside a generate loop")
            child = modules[kind]
            given = {param: scope.evaluate(value) for param, value in overrides.items()}
            unknown = set(given) - set(child.overridable)
            if unknown:
                fail(f"{module.where}: {name} sets unknown parameters {sorted(unknown)}")
            walk(chain + [(child, Scope(child, given), path + [prefix_of(blocks) + name], connections,
                           [block.label for block in blocks])])

    walk([(modules[root], Scope(modules[root], {}), [], {}, [])])
    return groups


def wrapper(bench, dut, groups, clocks, active):
    lines = ["// Generated by checks/static/load_rates.py; do not edit.",
             "`timescale 1ns/1ps",
             "module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);",
             "  assign X = S ? A1 : A0;",
             "endmodule",
             "",
             "module load_rate_wrapper;",
             f"  {bench} bench ();",
             f"  wire load_rate_active = bench.{dut}.{active};"]
    for index, net in enumerate(clocks):
        lines += [f"  longint unsigned cycles_{index} = 0, active_cycles_{index} = 0;"]
    for index, group in enumerate(groups):
        lines += [f"  wire [{group.bits - 1}:0] value_{index} = {{{', '.join(f'bench.{dut}.{element}' for element in group.elements)}}};",
                  f"  logic [{group.bits - 1}:0] last_{index} = '0;",
                  f"  longint unsigned loads_{index} = 0, active_loads_{index} = 0;"]
    for index, net in enumerate(clocks):
        lines += [f"  always @(negedge bench.{dut}.{net}) begin",
                  f"    cycles_{index}++;",
                  f"    if (load_rate_active) active_cycles_{index}++;"]
        for number, group in enumerate(groups):
            if group.net == net:
                lines += [f"    if (value_{number} != last_{number}) begin loads_{number}++; "
                          f"if (load_rate_active) active_loads_{number}++; end",
                          f"    last_{number} = value_{number};"]
        lines += ["  end"]
    lines += ["  final begin"]
    for index, net in enumerate(clocks):
        lines += [f'    $display("LOAD_RATE clock {net} %0d %0d", cycles_{index}, active_cycles_{index});']
    for index, group in enumerate(groups):
        lines += [f'    $display("LOAD_RATE group {index} %0d %0d", loads_{index}, active_loads_{index});']
    lines += ["  end", "endmodule", ""]
    return "\n".join(lines)


def read_flops(power, prefix, groups, modules_of_unit):
    """Flip-flops and their power in mW per group, from sign-off's power folder"""
    sequential = set()
    warning = False
    for number, line in enumerate(need(power / "clocks.log").read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3:
            if fields[1] == "sequential":
                sequential.add(fields[2])
        elif not (fields[:1] == ["CLOCK"] and len(fields) == 4 or line == "SCRIPT FINISHED"
                  or line.startswith("[WARNING ") or warning and line.startswith(" ")):
            fail(f"{power / 'clocks.log'}:{number}: can't read {line!r}")
        warning = line.startswith("[WARNING ") or warning and line.startswith(" ")
    if not sequential:
        fail(f"{power / 'clocks.log'} names no register")
    by_key = {group.key: group for group in groups}
    with need(power / "instances.tsv").open() as table:
        table.readline()
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{power / 'instances.tsv'}:{number}: {len(fields)} fields, not 6")
            name, cell = fields[0], fields[1]
            if name not in sequential or not cell.startswith("sg13g2_"):
                continue
            try:
                total = float(fields[5]) * 1e3
            except ValueError:
                fail(f"{power / 'instances.tsv'}:{number}: a power that is not a number")
            stem = re.sub(r"(\[\d+\])*$", "", name.split("$", 1)[0])
            parts = stem.split("/")
            local = re.sub(r"\[\d+\]", "[*]", parts[-1])
            path = prefix + parts[:-1]
            key = "/".join(path + [local])
            group = by_key.get(key)
            module = modules_of_unit.get("/".join(path))
            if group is None and module:
                for pattern, target in FLOP_ALIASES.get(module.name, []):
                    if re.fullmatch(pattern, local):
                        group = by_key.get("/".join(path + [target]))
                if group is None and local in module.assigns and module.ports.get(local) == "output":
                    group = by_key.get("/".join(path + [module.assigns[local]]))
            if group is None:
                fail(f"flip-flop {name} of {power} matches no register group")
            group.flops += 1
            group.power_mw += total


def classify(rate):
    """Band of a locked rate: the sample period is four cycles"""
    if rate is None:
        return "no cycles"
    for floor, name in ((0.9, "every cycle"), (0.6, "3 in 4"), (0.4, "half rate"), (0.2, "1 in 4"),
                        (0.01, "under 1 in 4"), (0.0, "rare")):
        if rate >= floor:
            return name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--src", type=Path, default=Path(__file__).resolve().parents[2],
                        help="source tree with rtl/, tb/ and tests/cases (default: this repository)")
    parser.add_argument("--work", type=Path, required=True, help="folder for the wrapper, build and run")
    parser.add_argument("--power", type=Path, help="sign-off's power folder of the level")
    parser.add_argument("--channel-power", type=Path, help="sign-off's power folder of the channel, at the top")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs (default 4)")
    parser.add_argument("--from-log", action="store_true",
                        help="read the counts from the work folder's run.log of the same build, without running")
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--title", help="title of the output")
    args = parser.parse_args()

    level = LEVELS[args.level]
    source = args.src.absolute()
    try:
        design = json.loads(need(source / level["design"]).read_text())
        root, files = design["top"], [source / name for name in design["files"]]
        bench, bench_files = design["bench"]["top"], [source / name for name in design["bench"]["files"]]
        period = design["clocks"][0]["period_ns"]
    except (json.JSONDecodeError, KeyError, IndexError, TypeError):
        fail(f"{source / level['design']} lacks top, files, bench or clocks")
    modules = read_modules(files)
    if root not in modules:
        fail(f"{root} is not in the design's files")
    bench_text = strip_comments(need(bench_files[0]).read_text())
    found = re.search(rf"\b{root}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", bench_text)
    if not found:
        fail(f"{bench_files[0]} holds no instance of {root}")
    dut = found.group(1)

    groups = find_groups(modules, root, level)
    if not groups:
        fail("no register group found")
    keys = collections.Counter(group.key for group in groups)
    twice = [key for key, count in keys.items() if count > 1]
    if twice:
        fail(f"{twice[0]} is assigned in two always_ff blocks")
    net_of = {}
    for group in groups:
        group.net = [net for net, name in level["clocks"].items() if name == group.clock][0]
        net_of[group.net] = group.clock
    clocks = sorted(net_of)

    # Wrapper, build and run
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    (work / "load_rate_wrapper.sv").write_text(wrapper(bench, dut, groups, clocks, level["active"]))
    sram = args.pdk_root / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [need(sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v"), need(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              need(source / "tb/models/sg13g2_slgcp_1.v")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(args.jobs),
               "--output-split-cfuncs", "1000", "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", str(work / "obj"), "--top-module", "load_rate_wrapper", "-o", "bench",
               f"-I{source / 'tb'}", f"-I{source / 'rtl'}",
               *map(str, models), *map(str, files), *map(str, bench_files), str(work / "load_rate_wrapper.sv")]
    # The build is kept while its command and every input are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [*models, *files, *bench_files, work / "load_rate_wrapper.sv"]:
        digest.update(Path(path).read_bytes())
    key = work / "build.key"
    built = key.is_file() and key.read_text() == digest.hexdigest() and (work / "obj" / "bench").is_file()
    if args.from_log:
        # Counts of an earlier run of this very build, read again
        if not built:
            fail(f"--from-log: the build in {work} is not of these sources and this wrapper")
        output = need(work / "run.log").read_text()
    else:
        if not built:
            key.unlink(missing_ok=True)
            (work / "build.cmd").write_text(" ".join(command) + "\n")
            with (work / "build.log").open("w") as log:
                if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                    fail(f"Verilator failed (see {work / 'build.log'})")
            key.write_text(digest.hexdigest())
        run = [str(work / "obj" / "bench"), "+verilator+seed+1", f"+test={args.test}", f"+period_ns={period}"]
        (work / "run.cmd").write_text(f"cd {source} && " + " ".join(run) + "\n")
        outcome = subprocess.run(run, cwd=source, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output = outcome.stdout
        (work / "run.log").write_text(output)
        if outcome.returncode:
            fail(f"the bench's {args.test} run stopped with status {outcome.returncode} (see {work / 'run.log'})")
    if not re.search(r"^BENCH PASS$", output, re.M):
        fail(f"the bench's {args.test} run did not pass (see {work / 'run.log'})")

    cycles = {}
    for line in output.splitlines():
        if not line.startswith("LOAD_RATE"):
            continue
        fields = line.split()
        if len(fields) == 5 and fields[1] == "clock" and fields[2] in net_of and fields[3].isdigit() and fields[4].isdigit():
            cycles[fields[2]] = (int(fields[3]), int(fields[4]))
        elif len(fields) == 5 and fields[1] == "group" and all(field.isdigit() for field in fields[2:]) \
                and int(fields[2]) < len(groups):
            groups[int(fields[2])].loads, groups[int(fields[2])].active_loads = int(fields[3]), int(fields[4])
        else:
            fail(f"can't read {line!r} in {work / 'run.log'}")
    if set(cycles) != set(clocks) or any(group.loads is None for group in groups):
        fail(f"the run's counts are incomplete (see {work / 'run.log'})")
    if any(count == 0 for count, _ in cycles.values()):
        fail("a clock ran no cycle in the run")

    # Flip-flops and power
    modules_of_unit = {}

    def note(module, path):
        modules_of_unit["/".join(path)] = module
        for kind, name, *_ in module.instances:
            if kind in modules:
                note(modules[kind], path + [name])

    note(modules[root], [])
    if args.power:
        read_flops(args.power, [], [group for group in groups if not group.key.startswith(f"{level['copies'].get('mcc_channel', '-')}/")],
                   modules_of_unit)
    if args.channel_power:
        copy = level["copies"].get("mcc_channel")
        if not copy:
            fail("--channel-power is for the top")
        read_flops(args.channel_power, [copy], [group for group in groups if group.key.startswith(f"{copy}/")],
                   modules_of_unit)

    # Output
    title = args.title or f"Register load rates, {args.level}, test={args.test}"
    lines = [title, "=" * len(title), ""]
    for net in clocks:
        total, active = cycles[net]
        lines.append(f"{net_of[net]}: {total} cycles in the run, {active} with {level['active']} high.")
    lines += ["", "Rate: share of the clock's cycles after which the group holds a new value;",
              "locked: the same over the cycles with the first channel locked. Class from the",
              "locked rate. Gate: the clock gate in front of the group, if any.", ""]
    header = ["Register group", "Bits", "Clock", "Gate", "Rate", "Locked", "Class"]
    with_power = bool(args.power or args.channel_power)
    if with_power:
        header += ["Flip-flops", "mW"]
    rows = []
    for group in groups:
        total, active = cycles[group.net]
        rate = group.loads / total
        locked = group.active_loads / active if active else None
        row = [group.key, str(group.bits), group.clock, group.gate.split("/")[-1] if group.gate else "-",
               f"{rate:.3f}", f"{locked:.3f}" if locked is not None else "-", classify(locked)]
        if with_power:
            row += [str(group.flops), f"{group.power_mw:.3f}"]
        rows.append(row)
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if index in (0, 2, 3, 6) else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines += [rule, ""]

    # Per unit
    units = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0, 0.0])
    for group in groups:
        total, active = cycles[group.net]
        entry = units[group.unit]
        entry[0] += 1
        entry[1] += group.bits
        entry[2] += group.bits if group.gate else 0
        entry[3] += group.loads / total * group.bits
        entry[4] += (group.active_loads / active if active else 0.0) * group.bits
        entry[5] += group.flops
        entry[6] += group.power_mw
    lines += ["By unit, rates weighted by bits:", ""]
    unit_header = ["Unit", "Groups", "Bits", "Gated bits", "Rate", "Locked"] + (["Flip-flops", "mW"] if with_power else [])
    unit_rows = [[unit, str(entry[0]), str(entry[1]), str(entry[2]), f"{entry[3] / entry[1]:.3f}",
                  f"{entry[4] / entry[1]:.3f}"] + ([str(entry[5]), f"{entry[6]:.2f}"] if with_power else [])
                 for unit, entry in sorted(units.items())]
    widths = [max(len(row[i]) for row in unit_rows + [unit_header]) for i in range(len(unit_header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(unit_header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in unit_rows]
    lines += [rule, ""]
    print("\n".join(lines), end="")


if __name__ == "__main__":
    main()
