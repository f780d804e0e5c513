#!/usr/bin/env python3
"""Copies the hand-off views of both levels and lists each file with the run that made it."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
BUILD_INPUTS = ("rtl", "constraints", "flow", "tools", "scripts", "model")


class HandoffError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def liberty_corner(path):
    head = open(path).read(4096)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        raise HandoffError(f"{path}: no nominal voltage or temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def describe(level, path):
    name = os.path.basename(path)
    corner = re.search(r"_(slow|typical|fast)\.(lib|spef)$", name)
    mode = re.search(r"_(func|shift)\.sdc$", name)
    if name.endswith(".gds"):
        return "final layout" + (", with the eight tiles' layout merged in" if level == "pmu_top" else "")
    if name.endswith(".lef"):
        return "abstract: outline, pins, supply pins, every routing layer that it uses blocked"
    if name.endswith(".lib") and corner:
        return f"timing model at {CORNERS[corner.group(1)]}, {liberty_corner(path)}, read without driving cells"
    if name.endswith(".v"):
        return "final netlist, with scan" + (", the tiles as instances of pmu_tile" if level == "pmu_top" else "")
    if name.endswith(".spef") and corner:
        return (f"parasitics of the final layout for {CORNERS[corner.group(1)]}; the platform has one set of "
                "extraction rules, so both corners carry the same wires"
                + (", and the tiles' own wires are in pmu_tile's SPEF" if level == "pmu_top" else ""))
    if name.endswith(".sdc") and mode:
        return (f"constraints of mode {mode.group(1)}, resolved on the final layout from constraints/{level}.sdc "
                "by the timer (ps, fF), port budgets against the reference pin of the mean clock arrival at SS")
    raise HandoffError(f"{path}: no description for this kind of file")


def signoff_note(folder, layout, views=()):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return f"no sign-off run in {folder}"
    data = json.load(open(report))
    judged = data["inputs"].get(layout)
    if judged is None:
        return f"the sign-off run in {folder} names no {layout}"
    if judged != digest(layout):
        return f"the sign-off run in {folder} judged another layout than {layout}"
    # the run hashes its inputs when it ends, and times its own copy of the layout
    timed = os.path.join(folder, "layout", "final.def")
    if os.path.isfile(timed) and digest(timed) != judged:
        return f"the sign-off run in {folder} timed an earlier layout than {layout}, which was rewritten during the run"
    other = [path for path in views if data["inputs"].get(path) not in (None, digest(path))]
    if other:
        return f"the sign-off run in {folder} judged this layout with other {', '.join(other)}"
    return f"the sign-off run in {folder} judged this layout: SIGNOFF {data['verdict']}"


def built_on(stamps, files):
    """Checks that the top's stamps list these tile views with this content."""
    recorded = {}
    for stamp in stamps:
        for line in open(stamp):
            found = re.match(r"^([0-9a-f]{64})  (\S+)$", line.strip())
            if found:
                recorded[found.group(2)] = found.group(1)
    for path in files:
        if path not in recorded:
            raise HandoffError(f"the top's stamps {' '.join(stamps)} do not list {path}")
        if recorded[path] != digest(path):
            raise HandoffError(f"the top was built on another {path} than the one handed off; rebuild the top")


def commit_note():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", *BUILD_INPUTS],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    note = f"commit {commit.stdout.strip()}"
    if changed:
        note += ", with uncommitted changes in " + ", ".join(changed)
    return note


def write_level(level, files, out, run, commit, notes):
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    rows = []
    for path in files:
        name = os.path.basename(path)
        shutil.copyfile(path, os.path.join(out, name))
        rows.append((name, describe(level, path), path, digest(path)))
    with open(os.path.join(out, "MANIFEST"), "w") as manifest:
        manifest.write(f"{level} hand-off, run {run}, {commit}\n")
        manifest.write("written by scripts/handoff_manifest.py\n")
        for note in notes:
            manifest.write(note + "\n")
        for name, text, source, sha in rows:
            manifest.write(f"\n{name}\n  {text}\n  from {source}\n  sha256 {sha}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-files", nargs="+", required=True)
    parser.add_argument("--top-files", nargs="+", required=True)
    parser.add_argument("--tile-layout", required=True)
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--top-stamps", nargs="+", required=True, help="stamps that list the tile views the top read")
    parser.add_argument("--tile-used", nargs="+", required=True, help="tile views that the top must have read")
    options = parser.parse_args()

    try:
        for path in options.tile_files + options.top_files:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise HandoffError(f"{path} is missing or empty")
        for path in options.tile_used:
            if path not in options.tile_files:
                raise HandoffError(f"{path} is not among the tile's hand-off files")
        built_on(options.top_stamps, options.tile_used)
        commit = commit_note()
        used = ", ".join(os.path.basename(path) for path in options.tile_used)
        write_level("pmu_tile", options.tile_files, os.path.join(options.out, "pmu_tile"), options.run, commit,
                    [f"layout {options.tile_layout}, sha256 {digest(options.tile_layout)}",
                     signoff_note(options.tile_signoff, options.tile_layout),
                     f"the top of this hand-off was built on {used}"])
        write_level("pmu_top", options.top_files, os.path.join(options.out, "pmu_top"), options.run, commit,
                    [f"layout {options.top_layout}, sha256 {digest(options.top_layout)}",
                     signoff_note(options.top_signoff, options.top_layout, options.tile_used),
                     f"built on the tile's {used} of this hand-off"])
    except (HandoffError, OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"handoff: {options.out}/pmu_tile and {options.out}/pmu_top written, run {options.run}, {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
