"""Hand-off folder: copied views, source checks against sign-off, manifest"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys

LEVELS = ("mcc_channel", "mcc_top")
MODES = ("func", "shift")
COLUMNS = ("file", "level", "view", "corner", "mode", "bytes", "sha256", "run", "commit", "made_by", "source")
SCHEDULE = "skew_schedule.rst"


class Entry:
    def __init__(self, file, level, view, sources, made_by="copy", corner="-", mode="-", optional=False):
        self.file = file
        self.level = level
        self.view = view
        self.sources = sources
        self.made_by = made_by
        self.corner = corner
        self.mode = mode
        self.optional = optional


def fail(message):
    sys.exit(f"FAIL handoff: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = os.path.normpath(path)
    here = os.getcwd() + os.sep
    return path[len(here):] if path.startswith(here) else path


def entries(options):
    corners = dict(item.split("=", 1) for item in options.corner)
    finals = {"mcc_channel": options.channel_final, "mcc_top": options.top_final}
    signoffs = {"mcc_channel": options.channel_signoff, "mcc_top": options.top_signoff}
    found = []
    for level in LEVELS:
        final = finals[level]
        database = os.path.join(final, "6_final.odb")
        gds = os.path.join(final, "6_final.gds")
        if level == "mcc_top":
            channel_gds = os.path.join(options.channel_final, "6_final.gds")
            found.append(Entry(f"{level}/{level}.gds", level, "gds", [gds, channel_gds], "flow/scripts/handoff_gds.py"))
        else:
            found.append(Entry(f"{level}/{level}.gds", level, "gds", [gds]))
        found.append(Entry(f"{level}/{level}.lef", level, "lef", [os.path.join(final, f"{level}.lef")]))
        for role, corner in corners.items():
            found.append(Entry(f"{level}/{level}_{role}.lib", level, "liberty",
                               [os.path.join(final, f"{level}_{role}.lib")], corner=corner))
        found.append(Entry(f"{level}/{level}.v", level, "netlist", [database], "checks/static/routed_netlist.tcl"))
        for role, corner in corners.items():
            found.append(Entry(f"{level}/{level}.{role}.spef", level, "spef",
                               [os.path.join(signoffs[level], "parasitics", f"{corner}.spef")], corner=corner))
        for mode in MODES:
            for role, corner in corners.items():
                found.append(Entry(f"{level}/{level}.{mode}.{role}.sdc", level, "sdc",
                                   [os.path.join("constraints", f"{level}.{mode}.sdc"), database,
                                    os.path.join(signoffs[level], "parasitics", f"{corner}.spef")],
                                   "flow/scripts/standalone_sdc.tcl", corner=corner, mode=mode))
    found.append(Entry(SCHEDULE, "mcc_top", "skew schedule", [options.schedule], optional=True))
    return found


def signoff_inputs(options):
    found = {}
    for level, folder in (("mcc_channel", options.channel_signoff), ("mcc_top", options.top_signoff)):
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            fail(f"can't read sign-off's report {path}: {error}")
        if "inputs" not in report or "verdict" not in report:
            fail(f"{path} has no inputs or verdict")
        print(f"handoff: sign-off of {level} in {shown(folder)}: {report['verdict']}")
        found[level] = report["inputs"]
    return found


def recorded(inputs, path):
    path = os.path.normpath(path)
    for level, files in inputs.items():
        for name, digest in files.items():
            if path == os.path.normpath(name) or path.endswith(os.sep + os.path.normpath(name)):
                return level, digest
    return None, None


# The release databases and constraints must be the files that sign-off read.
def check_sources(options, table):
    inputs = signoff_inputs(options)
    required = set()
    for level, final in (("mcc_channel", options.channel_final), ("mcc_top", options.top_final)):
        required.update({os.path.join(final, "6_final.odb"), os.path.join(final, "6_final.gds")})
        required.update(os.path.join("constraints", f"{level}.{mode}.sdc") for mode in MODES)
    extracted = (os.path.normpath(options.channel_signoff) + os.sep, os.path.normpath(options.top_signoff) + os.sep)
    checked = {}
    for entry in table:
        for source in entry.sources:
            if source in checked or entry.optional:
                continue
            if not os.path.isfile(source):
                fail(f"no file {source} for {entry.file}")
            if os.path.normpath(source).startswith(extracted):
                checked[source] = "written by sign-off"
                continue
            level, digest = recorded(inputs, source)
            if digest is None:
                if source in required:
                    fail(f"sign-off's reports do not list {source}")
                checked[source] = "not read by sign-off"
                continue
            if sha256(source) != digest:
                fail(f"{source} differs from the file that sign-off of {level} read")
            checked[source] = f"as read by sign-off of {level}"
    for source, state in sorted(checked.items()):
        print(f"handoff: {shown(source)}: {state}")


def collect(options):
    table = entries(options)
    check_sources(options, table)
    for entry in table:
        if entry.made_by != "copy":
            continue
        target = os.path.join(options.out, entry.file)
        source = entry.sources[0]
        if entry.optional and not os.path.isfile(source):
            if options.schedule_required:
                fail(f"no {entry.view} at {source}")
            print(f"handoff: note: no {entry.view} at {source}; the manifest lists it as missing")
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)


def manifest(options):
    if not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", options.commit):
        fail(f"the commit is unknown: '{options.commit}'")
    if not options.run:
        fail("RUN is empty")
    rows = []
    for entry in entries(options):
        path = os.path.join(options.out, entry.file)
        if os.path.isfile(path):
            size, digest = str(os.path.getsize(path)), sha256(path)
        elif entry.optional and not options.schedule_required:
            size, digest = "-", "missing"
        else:
            fail(f"{path} was not made")
        sources = "; ".join(shown(source) for source in entry.sources)
        rows.append((entry.file, entry.level, entry.view, entry.corner, entry.mode, size, digest,
                     options.run, options.commit, entry.made_by, sources))
    listed = {row[0] for row in rows} | {"MANIFEST.tsv"}
    for folder, _, files in os.walk(options.out):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), options.out)
            if relative not in listed:
                fail(f"{relative} is in {options.out} but not in the manifest")
    with open(os.path.join(options.out, "MANIFEST.tsv"), "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff: {len(rows)} files in {os.path.join(options.out, 'MANIFEST.tsv')}, run {options.run}, "
          f"commit {options.commit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("collect", "manifest"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--channel-final", required=True)
    parser.add_argument("--top-final", required=True)
    parser.add_argument("--channel-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--corner", action="append", required=True, help="role=corner")
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--schedule-required", type=int, default=0)
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    options = parser.parse_args()
    if options.step == "collect":
        collect(options)
    else:
        manifest(options)


if __name__ == "__main__":
    main()
