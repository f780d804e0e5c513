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
RELEASE = "1.4.2"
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


def describe(level, path, top):
    name = os.path.basename(path)
    corner = re.search(r"_(slow|typical|fast)\.(lib|spef)$", name)
    mode = re.search(r"_(func|shift)\.sdc$", name)
    of = f" of {top}" if top else ""
    if name.endswith(".gds"):
        return f"final layout{of}" + (", with the eight tiles' layout merged in" if top else "")
    if name.endswith(".def"):
        return f"final layout{of} as placed and routed, the DEF that sign-off judged"
    if name.endswith(".lef"):
        return f"abstract{of}: outline, pins, supply pins, every routing layer that it uses blocked"
    if name.endswith(".lib") and corner:
        return (f"timing model{of} at {CORNERS[corner.group(1)]}, {liberty_corner(path)}, "
                "read without driving cells")
    if name.endswith(".v"):
        return f"final netlist{of}, with scan" + (", the tiles as instances of pmu_tile" if top else "")
    if name.endswith(".spef") and corner:
        return (f"parasitics of the final layout{of} for {CORNERS[corner.group(1)]}, extracted as sign-off "
                "extracts them; the platform has one set of extraction rules, so both corners carry the same wires"
                + (", and the tiles' own wires are in pmu_tile's SPEF" if top else ""))
    if name.endswith(".sdc") and mode:
        return (f"constraints of mode {mode.group(1)}, resolved on the final layout{of} from constraints/{level}.sdc "
                "by the timer (ps, fF), port budgets against the reference pin of the mean clock arrival at SS")
    raise HandoffError(f"{path}: no description for this kind of file")


def judged_by(folder, judged, views=()):
    """Checks that the sign-off run in folder judged exactly these files and names the run."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise HandoffError(f"no sign-off run in {folder}")
    data = json.load(open(report))
    if data["verdict"] not in ("PASS", "OPEN", "FAIL"):
        raise HandoffError(f"the sign-off run in {folder} was no whole run (SIGNOFF {data['verdict']})")
    for path in list(judged) + list(views):
        recorded = data["inputs"].get(path)
        if recorded is None:
            raise HandoffError(f"the sign-off run in {folder} names no {path}")
        if recorded != digest(path):
            raise HandoffError(f"{path} differs from the file that the sign-off run in {folder} judged")
    # the run hashes its inputs when it ends, and times its own copy of the layout
    layout = next(path for path in judged if path.endswith(".def"))
    timed = os.path.join(folder, "layout", "final.def")
    if os.path.isfile(timed) and digest(timed) != digest(layout):
        raise HandoffError(f"the sign-off run in {folder} timed an earlier layout than {layout}")
    release = ", with the release bars" if data.get("release") else ""
    return f"the sign-off run in {folder} judged these files: SIGNOFF {data['verdict']}{release}"


def written_with(hashes, layout, level, files):
    """Checks that the final stage wrote the netlist and parasitics beside the judged DEF."""
    recorded = {}
    for line in open(hashes):
        found = re.match(r"^([0-9a-f]{64})  (\S+)$", line.strip())
        if not found:
            raise HandoffError(f"{hashes}: unreadable line {line.strip()!r}")
        recorded[found.group(2)] = found.group(1)
    if recorded.get(os.path.basename(layout)) != digest(layout):
        raise HandoffError(f"{hashes} was written beside another layout than {layout}")
    for path in files:
        kind = os.path.splitext(path)[1]
        if kind in (".v", ".spef") and recorded.get(level + kind) != digest(path):
            raise HandoffError(f"{path} is not the {level}{kind} that the final stage wrote beside the judged layout")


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


def gather(checks):
    """Runs every check and returns their results with the reasons to stop, so that one call lists them all."""
    results, failures = [], []
    for check, *arguments in checks:
        try:
            results.append(check(*arguments))
        except (HandoffError, OSError) as error:
            results.append(None)
            failures.append(str(error))
    return results, failures


def commit_note():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", *BUILD_INPUTS],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line.strip())
    note = f"commit {commit.stdout.strip()}"
    if changed:
        note += ", with uncommitted changes in " + ", ".join(changed)
    return note


def copy_changed(source, target):
    if os.path.isfile(target) and digest(target) == digest(source):
        return False
    shutil.copyfile(source, target + ".new")
    os.replace(target + ".new", target)
    return True


def write_level(level, top, files, out, run, commit, notes):
    """Copies the files that differ and writes the manifest if it differs; returns what changed."""
    os.makedirs(out, exist_ok=True)
    names = {os.path.basename(path) for path in files} | {"MANIFEST"}
    stale = sorted(name for name in os.listdir(out) if name not in names)
    for name in stale:
        os.remove(os.path.join(out, name))
    changed = stale[:]
    rows = []
    for path in files:
        name = os.path.basename(path)
        if copy_changed(path, os.path.join(out, name)):
            changed.append(name)
        rows.append((name, describe(level, path, top), path, digest(path)))
    text = f"{level} hand-off, run {run}, {commit}\nwritten by scripts/handoff_manifest.py\n"
    text += "".join(note + "\n" for note in notes)
    text += "".join(f"\n{name}\n  {about}\n  from {source}\n  sha256 {sha}\n" for name, about, source, sha in rows)
    manifest = os.path.join(out, "MANIFEST")
    if not os.path.isfile(manifest) or open(manifest).read() != text:
        with open(manifest + ".new", "w") as stream:
            stream.write(text)
        os.replace(manifest + ".new", manifest)
        changed.append("MANIFEST")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-files", nargs="+", required=True)
    parser.add_argument("--top-files", nargs="+", required=True)
    parser.add_argument("--tile-judged", nargs="+", required=True, help="the tile's DEF, GDS and synthesized netlist")
    parser.add_argument("--top-judged", nargs="+", required=True, help="the top's DEF, GDS and synthesized netlist")
    parser.add_argument("--tile-hashes", required=True, help="hashes that the tile's final stage wrote")
    parser.add_argument("--top-hashes", required=True, help="hashes that the top's final stage wrote")
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--top-stamps", nargs="+", required=True, help="stamps that list the tile views the top read")
    parser.add_argument("--tile-used", nargs="+", required=True,
                        help="tile views and GDS that the top's sign-off run must have read")
    parser.add_argument("--tile-built-on", nargs="+", required=True,
                        help="tile views and GDS that the top's layout must have been built on")
    options = parser.parse_args()

    try:
        for path in options.tile_files + options.top_files + options.tile_judged + options.top_judged:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise HandoffError(f"{path} is missing or empty")
        for path in options.tile_used + options.tile_built_on:
            if path not in options.tile_files:
                raise HandoffError(f"{path} is not among the tile's hand-off files")
        tile_layout = next(path for path in options.tile_judged if path.endswith(".def"))
        top_layout = next(path for path in options.top_judged if path.endswith(".def"))
        (tile_note, top_note, *_), failures = gather([
            (judged_by, options.tile_signoff, options.tile_judged),
            (judged_by, options.top_signoff, options.top_judged, options.tile_used),
            (written_with, options.tile_hashes, tile_layout, "pmu_tile", options.tile_files),
            (written_with, options.top_hashes, top_layout, "pmu_top", options.top_files),
            (built_on, options.top_stamps, options.tile_built_on),
        ])
        if failures:
            for failure in failures:
                print(f"handoff: FAIL, {failure}", file=sys.stderr)
            return 1

        commit = commit_note()
        top, release = f"the release {RELEASE} top", f"top of release {RELEASE}"
        used = ", ".join(os.path.basename(path) for path in options.tile_used)
        changed = write_level("pmu_tile", None, options.tile_files, os.path.join(options.out, "pmu_tile"),
                              options.run, commit,
                              [f"layout {tile_layout}, sha256 {digest(tile_layout)}", tile_note,
                               f"{top} of this hand-off was built on {used}"])
        changed += write_level("pmu_top", top, options.top_files, os.path.join(options.out, "pmu_top"),
                               options.run, commit,
                               [release, f"layout {top_layout}, sha256 {digest(top_layout)}", top_note,
                                f"built on the tile's {used} of this hand-off, which its sign-off run judged"])
    except (HandoffError, OSError, subprocess.CalledProcessError) as error:
        print(f"handoff: FAIL, {error}", file=sys.stderr)
        return 1
    if changed:
        print(f"handoff: {options.out} written, run {options.run}, {commit}: {', '.join(changed)}")
    else:
        print(f"handoff: {options.out} already holds these files, run {options.run}, {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
