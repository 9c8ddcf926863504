"""Hand-off check: the manifest, then each level, mode and corner in OpenSTA"""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COLUMNS = ["file", "level", "view", "corner", "mode", "bytes", "sha256", "run", "commit", "made_by", "source"]
LEVELS = ("mcc_channel", "mcc_top")
MODES = ("func", "shift")
# sta prints "Warning 366: ...", openroad "[WARNING STA-0366] ..."
MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR) [A-Z]+-\d+\]")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(folder, schedule_required, failures):
    path = os.path.join(folder, "MANIFEST.tsv")
    if not os.path.isfile(path):
        failures.append(f"no manifest {path}")
        return []
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        failures.append(f"{path}: the header is not {' '.join(COLUMNS)}")
        return []
    entries = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            failures.append(f"{path} line {number}: {len(row)} fields, expected {len(COLUMNS)}")
            continue
        entries.append(dict(zip(COLUMNS, row)))
    runs = {(entry["run"], entry["commit"]) for entry in entries}
    if len(runs) != 1:
        failures.append(f"{path}: more than one run and commit: {sorted(runs)}")

    # Every listed file as recorded, and nothing unlisted
    for entry in entries:
        file = os.path.join(folder, entry["file"])
        if entry["sha256"] == "missing":
            if schedule_required or entry["view"] != "skew schedule":
                failures.append(f"{entry['file']} is missing from the set")
            else:
                print(f"note: {entry['file']} is listed as missing")
            continue
        if not os.path.isfile(file):
            failures.append(f"{entry['file']} is listed but absent")
        elif str(os.path.getsize(file)) != entry["bytes"] or sha256(file) != entry["sha256"]:
            failures.append(f"{entry['file']} differs from its manifest entry")
    listed = {entry["file"] for entry in entries} | {"MANIFEST.tsv"}
    for base, _, files in os.walk(folder):
        for name in files:
            relative = os.path.relpath(os.path.join(base, name), folder)
            if relative not in listed:
                failures.append(f"{relative} is in the set but not in the manifest")
    print(f"manifest: {len(entries)} entries, run {entries[0]['run'] if entries else '?'}, "
          f"commit {entries[0]['commit'] if entries else '?'}")
    return entries


def expected_views(entries, corners):
    wanted = [("mcc_top", "skew schedule", "-", "-")]
    for level in LEVELS:
        wanted += [(level, view, "-", "-") for view in ("gds", "lef", "netlist")]
        for corner in corners.values():
            wanted += [(level, "liberty", corner, "-"), (level, "spef", corner, "-")]
            wanted += [(level, "sdc", corner, mode) for mode in MODES]
    found = {(entry["level"], entry["view"], entry["corner"], entry["mode"]) for entry in entries}
    return [f"the manifest has no {view} of {level}" + (f" at {corner}" if corner != "-" else "")
            + (f" in {mode}" if mode != "-" else "") for level, view, corner, mode in wanted
            if (level, view, corner, mode) not in found]


def find(entries, level, view, corner="-", mode="-"):
    for entry in entries:
        if (entry["level"], entry["view"], entry["corner"], entry["mode"]) == (level, view, corner, mode):
            return entry["file"]
    return None


# The Liberty views of a level must hold the same arcs at every corner.
def liberty_views(options, entries):
    failures = []
    for level in LEVELS:
        views = {entry["corner"]: entry["file"] for entry in entries
                 if entry["level"] == level and entry["view"] == "liberty"}
        arcs = {}
        for corner, file in views.items():
            environment = dict(os.environ, LIBERTY=os.path.join(options.handoff, file), LEVEL=level)
            command = ["timeout", options.timeout, "sta", "-no_init", "-no_splash", "-exit",
                       os.path.join(HERE, "liberty_arcs.tcl")]
            result = subprocess.run(command, env=environment, capture_output=True, text=True)
            lines = result.stdout.splitlines()
            found = [line[4:] for line in lines if line.startswith("arc ")]
            counted = [line for line in lines if line.startswith("arcs: ")]
            if result.returncode or not counted or int(counted[0][6:]) != len(found):
                failures.append(f"{level} liberty: can't list the arcs of {file}: "
                                f"{(result.stdout + result.stderr).strip()[-300:]}")
                continue
            arcs[corner] = set(found)
        if len(arcs) != len(views) or not arcs:
            continue
        union = set.union(*arcs.values())
        for corner, found in arcs.items():
            missing = sorted(union - found)
            if missing:
                failures.append(f"{level} liberty at {corner} lacks {len(missing)} of {len(union)} arcs, "
                                f"for example {'; '.join(missing[:3])}")
        if not any(union - found for found in arcs.values()):
            print(f"PASS {level} liberty: {len(union)} arcs alike at {', '.join(arcs)}")
    return failures


def session(options, entries, figures, level, mode, role, corner):
    name = f"{level} {mode} {corner}"
    files = {
        "NETLIST": find(entries, level, "netlist"),
        "SPEF": find(entries, level, "spef", corner),
        "SDC": find(entries, level, "sdc", corner, mode),
    }
    libs = options.libs[role]
    if level == "mcc_top":
        channel = find(entries, "mcc_channel", "liberty", corner)
        if channel is None:
            return name, None, [f"{name}: no channel Liberty at {corner} in the manifest"]
        libs = libs + [os.path.join(options.handoff, channel)]
    missing = [key for key, file in files.items() if file is None]
    if missing:
        return name, None, [f"{name}: no {' or '.join(missing)} in the manifest"]
    signed = {}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures[level]:
            return name, None, [f"{name}: sign-off's report has no figure {key}"]
        signed[check] = figures[level][key]

    environment = dict(os.environ, LEVEL=level, MODE=mode, ROLE=role, WORK=options.work, LIBS=" ".join(libs),
                       SLACK_TOLERANCE=str(options.tolerance), SIGNOFF_SETUP=str(signed["setup"]),
                       SIGNOFF_HOLD=str(signed["hold"]),
                       **{key: os.path.join(options.handoff, file) for key, file in files.items()})
    log = os.path.join(options.work, f"session_{level}_{mode}_{role}.log")
    command = ["timeout", options.timeout, "sta", "-threads", "2", "-no_init", "-no_splash", "-exit",
               os.path.join(HERE, "session.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()

    failures = []
    if status == 124:
        failures.append(f"{name}: timed out after {options.timeout}, see {log}")
    elif status:
        failures.append(f"{name}: the session ended with status {status}, see {log}")
    for line in text.splitlines():
        if MESSAGE.search(line):
            failures.append(f"{name}: {line.strip()}")
    results = {}
    for label in ("annotation", "setup", "hold"):
        found = re.search(rf"^(PASS|FAIL) {level} {mode}_{role} {label}: (.*)$", text, re.MULTILINE)
        if not found:
            failures.append(f"{name}: no {label} line in {log}")
            continue
        results[label] = found.group(2)
        if found.group(1) == "FAIL":
            failures.append(f"{name} {label}: {found.group(2)}")
    return name, results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--channel-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--corner", action="append", required=True, help="role=corner")
    parser.add_argument("--libs", action="append", required=True, help="role=\"lib lib\"")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", default="30m")
    parser.add_argument("--schedule-required", type=int, default=0)
    options = parser.parse_args()
    options.libs = {role: libs.split() for role, libs in (item.split("=", 1) for item in options.libs)}
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)

    failures = []
    entries = read_manifest(options.handoff, options.schedule_required, failures)
    figures = {}
    for level, path in (("mcc_channel", options.channel_report), ("mcc_top", options.top_report)):
        try:
            with open(path) as stream:
                figures[level] = json.load(stream)["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"can't read sign-off's figures from {path}: {error}")
            figures[level] = {}
    corners = dict(item.split("=", 1) for item in options.corner)
    if set(corners) != set(options.libs):
        failures.append(f"the corners {sorted(corners)} and the Liberty given {sorted(options.libs)} differ")
    failures.extend(expected_views(entries, corners))
    failures.extend(liberty_views(options, entries))

    jobs = [(level, mode, role, corner) for level in LEVELS for mode in MODES
            for role, corner in corners.items() if role in options.libs]
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(session, options, entries, figures, *job) for job in jobs]
        for future in futures:
            name, results, found = future.result()
            failures.extend(found)
            rows.append((name, results or {}, "FAIL" if found else "PASS"))

    # One line a session: worst slacks in ns against sign-off's, differences in ps
    slack = re.compile(r"^(\S+) ns, sign-off (\S+) ns, difference (\S+) ps")
    drivers = re.compile(r"^(\d+) drivers unannotated, (\d+) of them with a load")
    lines = ["level        mode   corner           setup      sign-off   diff    hold       sign-off   diff    "
             "unannotated  loaded  verdict"]
    for name, results, verdict in rows:
        fields = name.split()
        for label, pattern in (("setup", slack), ("hold", slack), ("annotation", drivers)):
            found = pattern.match(results.get(label, ""))
            fields.extend(found.groups() if found else ["?"] * pattern.groups)
        fields.append(verdict)
        lines.append("{:<12} {:<6} {:<16} {:<10} {:<10} {:<7} {:<10} {:<10} {:<7} {:<12} {:<7} {}".format(*fields))
    with open(os.path.join(options.work, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check-handoff: {len(failures)} failure(s)")
    print(f"check-handoff: {len(rows)} sessions passed")


if __name__ == "__main__":
    main()
