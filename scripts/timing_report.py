#!/usr/bin/env python3
"""Timing report of both levels from their sign-off runs and the flat timing of the hierarchy."""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                      "set_case_analysis", "set_disable_timing", "set_clock_groups")
FLAT_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


class ReportError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    return path


def ps(ns):
    return f"{ns * 1000:+.1f}"


# sign-off run

class Session:
    """One mode and corner of a sign-off run's timing, from its sta.tsv and reports."""

    def __init__(self, folder):
        self.folder = folder
        self.slacks = {"max": [], "min": []}
        self.sdc = []
        self.calls = []
        self.reference = None
        self.worst = {}
        with open(need(os.path.join(folder, "sta.tsv"))) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack":
                    if len(fields) != 7:
                        raise ReportError(f"{folder}/sta.tsv: slack row with {len(fields)} fields")
                    self.slacks[fields[1]].append((float(fields[4]), fields[2], fields[5], fields[6]))
                elif kind == "sdc":
                    self.sdc.append(fields[1:])
                elif kind == "call":
                    self.calls.append((fields[1], fields[2]))
                elif kind == "reference":
                    self.reference = (fields[1], fields[2], float(fields[3]))
                elif kind == "worst":
                    self.worst[fields[1]] = float(fields[2])
        for side in ("max", "min"):
            if not self.slacks[side] or side not in self.worst:
                raise ReportError(f"{folder}/sta.tsv: no {side} slack")
            self.slacks[side].sort()
            if abs(self.slacks[side][0][0] - self.worst[side]) > 1e-6:
                raise ReportError(f"{folder}/sta.tsv: the worst {side} slack disagrees with its rows")
        self.paths = {"max": read_paths(os.path.join(folder, "setup.rpt")),
                      "min": read_paths(os.path.join(folder, "hold.rpt"))}

    def figures(self, side):
        slacks = [row[0] for row in self.slacks[side]]
        return min(slacks), sum(value for value in slacks if value < 0), len(slacks)

    def ends(self, side, endpoint, startpoint=".*"):
        return [row for row in self.slacks[side]
                if re.fullmatch(endpoint, row[2]) and re.fullmatch(startpoint, row[3])]


def read_paths(path):
    paths = []
    text = open(need(path)).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s+(-?[\d.]+)\s+data required time", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and arrival and required and slack):
            raise ReportError(f"{path}: a path without start, end, arrival, required time or slack")
        paths.append({"start": start.group(1), "end": end.group(1), "arrival": float(arrival.group(1)),
                      "required": float(required.group(1)), "slack": float(slack.group(1))})
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


class Run:
    def __init__(self, level, folder, name, commit, partial):
        self.level = level
        self.name = name
        self.report = json.load(open(need(os.path.join(folder, "report.json"))))
        # the top's ECO has a configuration of its own, named after the level
        self.config = self.report.get("name")
        if self.config not in (level, f"{level}_eco"):
            raise ReportError(f"{folder}/report.json is of {self.config}, not {level}")
        self.verdict = self.report["verdict"]
        if self.verdict == "PARTIAL" and not partial:
            raise ReportError(f"{folder}/report.json: the run is partial, and the report needs a whole one")
        for check in ("slack", "clocks"):
            if check not in self.report["checks"]:
                raise ReportError(f"{folder}/report.json: no check {check}")
        self.commit = commit
        self.changed = changed_inputs(self.report["inputs"], commit)
        self.sessions = {(mode, corner): Session(os.path.join(folder, "timing", mode, corner))
                         for mode in MODES for corner in CORNERS}
        # The ECO's run also reads the release's DEF that its frozen check
        # starts from, so the timed layout must be one of the inputs' DEFs.
        layouts = [digest for path, digest in self.report["inputs"].items() if path.endswith(".def")]
        if not layouts:
            raise ReportError(f"{folder}/report.json: no layout among the inputs")
        # The run hashes its inputs when it ends, so a layout rewritten during
        # the run is named in place of the copy that it timed.
        timed = file_digest(need(os.path.join(folder, "layout", "final.def")))
        if timed not in layouts:
            raise ReportError(f"{folder}: the layout changed while the run was under way")
        self.layout = timed[:12]

    @property
    def label(self):
        text = f"run {self.name}, commit {self.commit}"
        if self.config != self.level:
            text += f", configuration {self.config}"
        if self.changed:
            text += " with " + ", ".join(f"``{path}``" for path in self.changed) + " changed"
        return text

    def check(self, name):
        return self.report["checks"].get(name)


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def changed_inputs(inputs, commit):
    """Tracked inputs of the run whose content differs from the commit's."""
    changed = []
    for path, digest in sorted(inputs.items()):
        shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
        if shown.returncode != 0:
            continue
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            changed.append(path)
    return changed


# flat timing and skew

def read_flat(folder):
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = need(os.path.join(folder, f"{mode}_{corner}", "summary.txt"))
            values = {"boundary": [], "inputs": [], "skew_tile": []}
            lines = open(path).read().splitlines()
            if not lines or lines[-1] != "complete":
                raise ReportError(f"{path}: the session did not finish")
            for line in lines:
                words = line.split()
                if words[0] == "boundary":
                    values["boundary"].append(words[1:])
                elif words[0] == "input":
                    values["inputs"].append(words[1:])
                elif words[0] == "skew_tile":
                    values["skew_tile"].append(words[1:])
                else:
                    values[words[0]] = words[1:]
            for key in FLAT_KEYS + ("unlinked_cells", "unannotated_loaded_drivers", "unclocked_pins"):
                if key not in values:
                    raise ReportError(f"{path}: no {key}")
            sessions[mode, corner] = values
    verdicts = {}
    for name, pattern in (("flat_timing.txt", r"^flat timing: (PASS|FAIL)$"), ("skew.txt", r"^skew: (PASS|FAIL)$")):
        text = open(need(os.path.join(folder, name))).read()
        found = re.search(pattern, text, re.M)
        if not found:
            raise ReportError(f"{folder}/{name}: no verdict")
        verdicts[name] = found.group(1)
    for corner in CORNERS:
        if "skew_late_ps" not in sessions["func", corner]:
            raise ReportError(f"{folder}/func_{corner}/summary.txt: no skew")
    return sessions, verdicts


# constraints

def read_exceptions(path):
    """Exception commands of an SDC with the comment right above them and the mode condition around them."""
    lines = open(need(path)).read().splitlines()
    found = []
    conditions = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        opened = re.match(r"^if \{(.*)\} \{$", text)
        if opened:
            conditions.append(opened.group(1))
            continue
        branch = re.match(r"^\} elseif \{(.*)\} \{$", text)
        if branch:
            conditions[-1] = branch.group(1)
            continue
        if text == "} else {":
            conditions[-1] = f"!({conditions[-1]})"
            continue
        if text == "}" and conditions:
            conditions.pop()
            continue
        command = text.split(" ", 1)[0]
        if command not in EXCEPTION_COMMANDS:
            continue
        # a comment above the branches of a mode choice serves every branch
        comment = []
        above = number - 2
        while above >= 0 and (re.match(r"^(\}|\} else(if \{.*\})? \{|if \{.*\} \{)$", lines[above].strip())
                              or lines[above].strip().split(" ", 1)[0] == command):
            above -= 1
        while above >= 0 and lines[above].strip().startswith("#"):
            comment.insert(0, lines[above].strip().lstrip("#").strip())
            above -= 1
        if not comment:
            raise ReportError(f"{path}:{number}: {command} has no comment above it")
        if len(comment) > 1 and not comment[0].endswith(".") and (len(comment[0].split()) <= 5 or comment[1][0].isupper()):
            comment = comment[1:]
        found.append({"line": number, "command": text, "reason": " ".join(comment),
                      "condition": " and ".join(conditions)})
    return found


def budgets(session):
    """Port delays as read in a session: {(group, direction, side): (value, ports)}."""
    delays = collections.defaultdict(set)
    for fields in session.sdc:
        if fields[0] not in ("set_input_delay", "set_output_delay"):
            continue
        side = "max" if "-max" in fields else "min" if "-min" in fields else "both"
        port = fields[-1]
        if not port.startswith("ports:"):
            raise ReportError(f"{session.folder}: a port delay on {port}")
        bus = re.sub(r"\[\d+\]$", "", port[len("ports:"):])
        direction = "in" if fields[0] == "set_input_delay" else "out"
        delays[bus, direction, side].add(float(fields[1]))
    for key, values in delays.items():
        if len(values) != 1:
            raise ReportError(f"{session.folder}: {key[0]} has several {key[2]} delays")
    return {key: values.pop() for key, values in delays.items()}


def budget_rows(run):
    per_mode = {mode: budgets(run.sessions[mode, "SS"]) for mode in MODES}
    buses = sorted({(bus, direction) for mode in MODES for bus, direction, side in per_mode[mode]})
    rows = collections.OrderedDict()
    for bus, direction in buses:
        values = tuple(per_mode[mode].get((bus, direction, side)) for mode in MODES for side in ("max", "min", "both"))
        rows.setdefault((bus.split("_")[0], direction, values), []).append(bus)
    table = []
    for (prefix, direction, values), members in rows.items():
        siblings = [bus for bus, other in buses if other == direction and bus.split("_")[0] == prefix]
        name = f"``{prefix}_*``" if len(members) > 1 and members == siblings else ", ".join(f"``{bus}``" for bus in members)
        cells = []
        for index in range(len(MODES)):
            largest, smallest, both = values[3 * index:3 * index + 3]
            if both is not None:
                cells.append(f"{both * 1000:.0f}")
            elif largest is None:
                cells.append("none")
            else:
                cells.append(f"{largest * 1000:.0f} (min {smallest * 1000:.0f})")
        table.append([name, direction] + cells)
    return table


# trigger broadcast

TRIGGER_HOPS = (
    ("pmu_top", "decision register to the tile's ``trig`` pins", r"u_tile\d/trig(_skip)?", r"u_trigger\.tile_(take|skip)_q\[\d\].*"),
    ("pmu_tile", "``trig`` pins to T2", r"u_trigger\.trig(_skip)?_q\$[^/]*/D", r".*"),
    ("pmu_tile", "T2 to T3, at every T3", r"u_group\d\.g_slice\[\d+\]\.u_slice\.load_q\$[^/]*/D", r".*"),
    ("pmu_tile", "T3 to the shadows, at every shadow", r"u_group\d\.g_slice\[\d+\]\.u_slice\.shadow\[\d+\]\$[^/]*/D",
     r".*"),
    ("pmu_tile", "T3 to the accumulators' restart, at every accumulator",
     r"u_group\d\.g_slice\[\d+\]\.u_slice\.u_counter\.(low_byte|upper_bits)\[\d+\]\$[^/]*/D", r".*"),
)


def trigger_rows(runs):
    rows = []
    for level, hop, endpoint, startpoint in TRIGGER_HOPS:
        run = runs[level]
        setup = run.sessions["func", "SS"].ends("max", endpoint, startpoint)
        hold = run.sessions["func", "FF"].ends("min", endpoint, startpoint)
        if not setup or not hold:
            raise ReportError(f"{level}: no endpoint of the trigger hop '{hop}'")
        worst_setup, worst_hold = setup[0], hold[0]
        rows.append([hop, level, str(len(setup)), ps(worst_setup[0]), f"``{worst_setup[3]}``", ps(worst_hold[0]),
                     f"``{worst_hold[3]}``"])
    return rows


def trigger_tiles(run):
    rows = []
    for tile in range(8):
        cells = [f"``u_tile{tile}``"]
        for side, corner in (("max", "SS"), ("min", "FF")):
            for pin in ("trig", "trig_skip"):
                found = run.sessions["func", corner].ends(side, f"u_tile{tile}/{pin}")
                if len(found) != 1:
                    raise ReportError(f"pmu_top: u_tile{tile}/{pin} is timed {len(found)} times for {side} delay")
                cells.append(ps(found[0][0]))
        rows.append(cells)
    return rows


# output

def table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def write(runs, flat, flat_label, sdc_files, out):
    text = [".. generated by scripts/timing_report.py from the sign-off runs and the flat timing; do not edit",
            "", "Timing report", "=============", ""]
    text += [
        "The tile and the top are timed at the slow corner (SS, 0.63 V, 100 C, maximum RC) for setup and at the",
        "fast corner (FF, minimum RC) for hold, in the modes ``func`` (1.5 GHz, ``scan_en`` at 0) and ``shift``",
        "(100 MHz, ``scan_en`` at 1), on parasitics extracted from the final layout with 5% on-chip variation.",
        "The top is timed with the tile's Liberty view, so its figures leave out the paths inside the tiles.",
        "The flat run joins both levels' netlists and parasitics. Slack is in ps.",
        ""]

    text += ["Runs", "----", ""]
    rows = [[f"``{level}``", run.name, run.commit, run.verdict, f"``{run.layout}``",
             ", ".join(f"``{path}``" for path in run.changed) or "none"] for level, run in runs.items()]
    text += table("Sign-off runs", ["Level", "Run", "Commit", "Verdict", "Layout (SHA-256)",
                                     "Inputs changed from the commit"], rows)
    partial = [level for level, run in runs.items() if run.verdict == "PARTIAL"]
    if partial:
        text += [f"The runs of {' and '.join(f'``{level}``' for level in partial)} checked slack and clocks alone.", ""]
    text += [f"Flat timing and skew are from {flat_label} (``make flat-timing skew``), which gave flat timing "
             f"{flat[1]['flat_timing.txt']} and skew {flat[1]['skew.txt']}.", ""]
    for level, run in runs.items():
        notes = sorted({note for name in ("slack", "clocks") for note in run.check(name).get("notes", [])})
        if notes:
            text += [f"Notes of the sign-off run of ``{level}``:", ""] + [f"* {note}" for note in notes] + [""]

    text += ["Slack", "-----", ""]
    for level, run in runs.items():
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                session = run.sessions[mode, corner]
                setup, hold = session.figures("max"), session.figures("min")
                rows.append([mode, corner, ps(setup[0]), f"{setup[1] * 1000:.1f}", ps(hold[0]), f"{hold[1] * 1000:.1f}",
                             str(setup[2])])
        text += table(f"``{level}``, {run.label}", ["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
                                                     "Timed endpoints"], rows)
        figures = run.report["figures"]
        arrivals = []
        for clock in sorted({key.split("_func_")[0][len("clock_arrival_"):] for key in figures
                             if re.fullmatch(r"clock_arrival_\w+_func_(SS|TT|FF)_ns", key)}):
            times = [f"{figures[f'clock_arrival_{clock}_func_{corner}_ns'] * 1000:.1f} ps at {corner}"
                     for corner in ("SS", "TT", "FF") if f"clock_arrival_{clock}_func_{corner}_ns" in figures]
            arrivals.append(f"``{clock}`` " + ", ".join(times))
        if not arrivals or "clock_skew_ns" not in figures:
            raise ReportError(f"{level}: the run gives no clock arrival or skew")
        text += [f"The mean clock arrival at the registers of ``{level}``, from its clock port, is "
                 + "; ".join(arrivals) + f". The clock skew is {figures['clock_skew_ns'] * 1000:.1f} ps.", ""]

    text += ["Worst paths", "-----------", "",
             "Each row is the worst path of its check in one session, with its data arrival and required time.", ""]
    for level, run in runs.items():
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                session = run.sessions[mode, corner]
                for side, check in (("max", "setup"), ("min", "hold")):
                    path = min(session.paths[side], key=lambda item: item["slack"])
                    if abs(path["slack"] - session.worst[side]) > 5e-5:
                        raise ReportError(f"{session.folder}: the worst {check} path of the report is not the worst slack")
                    rows.append([f"{mode} {corner}", check, ps(path["slack"]), f"{path['arrival'] * 1000:.1f}",
                                 f"{path['required'] * 1000:.1f}", f"``{path['start']}``", f"``{path['end']}``"])
        text += table(f"``{level}``, {run.label}", ["Session", "Check", "Slack", "Arrival", "Required", "From", "To"],
                      rows, [8, 6, 7, 7, 7, 32, 33])

    text += ["Port budgets", "------------", "",
             "Each budget is the external share of the period in ps, counted from the mean clock arrival at the",
             "level's port registers, as the constraints set it in each mode. The reference pin is the register",
             "whose clock arrives nearest that mean.", ""]
    for level, run in runs.items():
        reference = run.sessions["func", "SS"].reference
        if reference is None:
            raise ReportError(f"{level}: no reference pin in func SS")
        text += table(f"``{level}``, {run.label}", ["Ports", "Direction", "func", "shift"], budget_rows(run))
        text += [f"The reference pin of ``{level}`` is ``{reference[1]}``, at {reference[2] * 1000:.1f} ps at SS in func.", ""]

    sessions, verdicts = flat
    text += ["Flat timing and skew", "--------------------", "",
             "The flat run reads the top's and the eight tiles' final netlists and parasitics in one timer, with",
             "the top's constraints, and measures the skew over every counter flip-flop of the eight tiles.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            values = sessions[mode, corner]
            rows.append([mode, corner] + [f"{float(values[key][0]):+.1f}" for key in FLAT_KEYS]
                        + [values["unlinked_cells"][0]])
    text += table(f"Flat timing, {flat_label}, {verdicts['flat_timing.txt']}",
                  ["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Unlinked cells"], rows)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            shown = set()
            for words in sessions[mode, corner]["boundary"]:
                if len(words) != 5:
                    raise ReportError(f"flat {mode} {corner}: a boundary line of {len(words)} words")
                check, side, slack, start, end = words
                wanted = (check == "setup" and corner == "SS") or (check == "hold" and corner == "FF")
                if wanted and (check, side) not in shown:
                    shown.add((check, side))
                    rows.append([f"{mode} {corner}", f"{check} {side}", f"{float(slack):+.1f}", f"``{start}``",
                                 f"``{end}``"])
    text += table(f"Worst paths through the tile boundary, {flat_label}", ["Session", "Check", "Slack", "From", "To"],
                  rows, [10, 10, 8, 36, 36])
    rows = []
    for corner in CORNERS:
        values = sessions["func", corner]
        rows.append([corner, values["skew_flops"][0], f"{float(values['skew_late_ps'][0]):.1f}",
                     f"{float(values['skew_early_ps'][0]):.1f}",
                     f"``{values['skew_late_first'][0]}``", f"``{values['skew_late_last'][0]}``"])
    text += table(f"Counter skew, {flat_label}, {verdicts['skew.txt']}",
                  ["Corner", "Flip-flops", "Late skew", "Early skew", "Earliest", "Latest"], rows)
    inputs = sorted({(words[1], words[2]) for values in sessions.values() for words in values["inputs"]})
    text += ["The flat run read " + ", ".join(f"``{path}``" for path, _ in inputs) + "."]
    changed = [path for path, stamp in inputs
               if not os.path.isfile(path) or int(os.path.getmtime(path)) != int(stamp)]
    text += [("Of these, " + ", ".join(f"``{path}``" for path in changed) + " changed after the flat run."
              if changed else "None of them has changed since."), ""]

    text += ["Exceptions", "----------", "",
             "The exceptions and case analysis of the constraints, with the reason written beside each and the",
             "modes in which it was read.", ""]
    for level, run in runs.items():
        read = collections.defaultdict(set)
        for mode in MODES:
            for command, site in run.sessions[mode, "SS"].calls:
                read[site.split("|")[0]].add(mode)
        rows = []
        for path in sdc_files[level]:
            for exception in read_exceptions(path):
                modes = sorted(mode for site, found in read.items() for mode in found
                               if site.endswith(f"{path}:{exception['line']}"))
                rows.append([f"{os.path.basename(path)}:{exception['line']}", f"``{exception['command']}``",
                             ", ".join(modes) or "flow only", exception["reason"]])
        if not rows:
            raise ReportError(f"{level}: the constraints hold no exception")
        check = run.check("exceptions")
        caption = f"``{level}``, {run.label}"
        text += table(caption, ["Line", "Command", "Modes", "Reason"], rows, [12, 36, 10, 42])
        if check:
            text += [f"The sign-off check of the exceptions: {check['status']}, "
                     + "; ".join(item["text"] for item in check["items"]) + ".", ""]
        else:
            text += [f"The run of ``{level}`` did not check the exceptions.", ""]

    text += ["Trigger broadcast", "-----------------", "",
             "A take is decided at edge t+1 in one register for each tile, registered at the tile's west edge",
             "(T2) at t+2 and in one register for each counter (T3) at t+3, and the shadows and accumulators",
             "load at t+4. Every hop must have positive setup and hold slack in every tile, so that every tile",
             "loads on the same edge. Inside the tile each figure is the worst over the endpoints of the hop,",
             "whatever the start of their worst path, and so bounds the hop's own slack from below. Setup is at",
             "SS and hold at FF, in func.", ""]
    text += table(f"Trigger hops, {runs['pmu_tile'].label} (tile) and {runs['pmu_top'].label} (top)",
                  ["Hop", "Level", "Endpoints", "Setup", "Worst setup from", "Hold", "Worst hold from"],
                  trigger_rows(runs), [24, 8, 8, 7, 22, 7, 22])
    text += table(f"Decision register to each tile, {runs['pmu_top'].label}",
                  ["Tile", "Setup, ``trig``", "Setup, ``trig_skip``", "Hold, ``trig``", "Hold, ``trig_skip``"],
                  trigger_tiles(runs["pmu_top"]))
    negative = [row for row in trigger_rows(runs) if float(row[3]) < 0 or float(row[5]) < 0]
    text += ["Every hop has positive setup and hold slack, so every tile loads on edge t+4." if not negative else
             "The hops " + ", ".join(row[0] for row in negative) + " have negative slack, so the tiles may load on "
             "different edges.", ""]

    with open(out + ".new", "w") as file:
        file.write("\n".join(text))
    os.replace(out + ".new", out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--commit", default="HEAD", help="commit that the sign-off runs were made on")
    parser.add_argument("--tile-commit", help="commit of the tile's run, by default --commit")
    parser.add_argument("--top-commit", help="commit of the top's run, by default --commit")
    parser.add_argument("--tile", default="build/signoff/pmu_tile")
    parser.add_argument("--top", default="build/signoff/pmu_top")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--flat-run", help="name of the flat timing run, by default the sign-off run's")
    parser.add_argument("--flat-commit", help="commit of the flat timing run, by default the sign-off run's")
    parser.add_argument("--partial", action="store_true", help="accept runs that checked timing alone")
    parser.add_argument("--out", default="doc/timing_report.rst")
    options = parser.parse_args()

    try:
        def short(commit):
            return subprocess.run(["git", "rev-parse", "--short", commit], capture_output=True, text=True,
                                  check=True).stdout.strip()

        commit = short(options.commit)
        runs = {"pmu_tile": Run("pmu_tile", options.tile, options.run, short(options.tile_commit or commit),
                                options.partial),
                "pmu_top": Run("pmu_top", options.top, options.run, short(options.top_commit or commit),
                               options.partial)}
        flat_commit = short(options.flat_commit) if options.flat_commit else commit
        flat_label = f"run {options.flat_run or options.run}, commit {flat_commit}"
        sdc_files = {level: sorted(path for path in run.report["inputs"] if path.endswith(".sdc"))
                     for level, run in runs.items()}
        for level, files in sdc_files.items():
            if not files:
                raise ReportError(f"{level}: no constraints among the run's inputs")
        write(runs, read_flat(options.flat), flat_label, sdc_files, options.out)
    except (ReportError, OSError, KeyError, ValueError, IndexError, subprocess.CalledProcessError) as error:
        print(f"timing report: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"timing report: {options.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
