#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# the power table is single precision, so a row is held to a relative 1e-6,
# and the total to half the last printed digit of the sign-off's power_mw
ROW_TOLERANCE_W = 1e-12
ROW_RELATIVE = 1e-6
TOTAL_TOLERANCE_MW = 0.0005

KINDS = (
    ("registers", "registers (sequential cells)"),
    ("logic", "combinational logic"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_logic", "other cells in the clock network"),
    ("clock_gates", "clock gates"),
    ("sram_gates", "SRAM clock gates"),
    ("macros", "SRAMs and hardened blocks"),
    ("physical", "fill, decap and tap cells"),
)

# register groups of the tile, by the module paths that the flat netlist keeps
SLICE = r"u_group\d+\.g_slice\[\d+\]\.u_slice\."
COUNTER = SLICE + r"u_counter\."
TILE_GROUPS = (
    ("accumulators", "accumulators, whole count (u_counter.count)", COUNTER + r"count\["),
    ("low_bytes", "accumulator low bytes and wrap flags", COUNTER + r"(low_byte\[|wrap\$)"),
    ("upper_bits", "accumulator upper bits (upper_bits)", COUNTER + r"upper_bits\["),
    ("shadows", "shadows", SLICE + r"shadow\["),
    ("increment", "L1 increment registers (inc_q)", SLICE + r"inc_q\["),
    ("select", "lane select registers", SLICE + r"select\["),
    ("load", "T3 load registers (load_q)", SLICE + r"load_q\$|u_group\d+\.load_q\$"),
    ("lanes", "L0 lane input registers (lanes_q)", r"u_group\d+\.lanes_q\["),
    ("ring", "ring registers (u_ring)", r"u_ring\."),
    ("header", "header and trigger registers (u_trigger)", r"u_trigger\."),
    ("config", "configuration registers (u_regs)", r"u_regs\."),
    ("control", "reset and enable stages", r"rst_q\$|u_group\d+\.(rst_q|active_q)\$"),
    ("spare", "spare registers", r"spare_\d+_dff_\d+$"),
    ("acc_gates", "accumulator clock gates", r"u_group\d+\.u_acc_gate\.u_icg$"),
    ("upper_gates", "upper accumulator clock gates", SLICE + r"u_upper_gate\.u_icg$"),
    ("shadow_gates", "shadow clock gates", r"u_group\d+\.u_shadow_gate\.u_icg$"),
)
GROUP_RULES = {"pmu_tile": TILE_GROUPS}

# A counter with a whole 32-bit count keeps its wrap flag in the same adder,
# so that flag stays in the accumulator row with the count.
WHOLE_COUNT = re.compile(r"(.*\.u_counter\.)count\[")
WRAP_FLAG = re.compile(r"(.*\.u_counter\.)wrap\$")

# clock gates of a level without register groups, each of which must match a row
GATE_RULES = {"pmu_top": (("sram_gates", r"u_record_fifo\.g_ram\[\d+\]\.u_ram\.u_(write|read)_gate\.u_icg$"),)}

SHARED = ("shared", "logic and clock tree shared by several groups")
UNLOADED = ("unloaded", "cells that reach no register (ports, spare and tie cells)")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    report = json.loads(path.read_text())
    for key in ("top", "verdict", "figures", "inputs"):
        if key not in report:
            raise InputError(f"{path} has no '{key}'")
    if "power_mw" not in report["figures"]:
        raise InputError(f"{path} has no power_mw figure")
    return report


def load_instances(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: column {', '.join(missing)} missing")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            name, cell, *values = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise InputError(f"{path}:{number}: a power is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: a power is not finite")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE_W + ROW_RELATIVE * abs(total):
                raise InputError(f"{path}:{number}: {name} parts do not add up to its total")
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        raise InputError(f"{path} has no instances")
    return rows


def liberty_files(folder, given):
    if given:
        files = [Path(name) for name in given]
    else:
        script = folder / "power" / "power.tcl"
        if not script.is_file():
            raise InputError(f"{script} is missing, so the run's Liberty files are unknown (give --liberty)")
        found = re.search(r"set ::so::libs \[list ([^\]]*)\]", script.read_text())
        if not found:
            raise InputError(f"{script} names no Liberty files (give --liberty)")
        files = [Path(name) for name in re.findall(r'"([^"]+)"', found.group(1))]
    macros = sorted((folder / "power").glob("macro*.lib"))
    for path in files + macros:
        if not path.is_file():
            raise InputError(f"Liberty file {path} is missing")
    return files, macros


def read_liberty(path, cells, macro):
    opener = gzip.open if path.suffix == ".gz" else open
    cell = None
    pin = None
    depth = 0
    cell_depth = 0
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
            if found:
                cell = {"outputs": set(), "inputs": set(), "sequential": False,
                        "gate": False, "macro": macro, "function": {}}
                cells[found.group(1)] = cell
                cell_depth = depth
                pin = None
            elif cell is not None:
                found = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if found:
                    pin = found.group(2)
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                    cell["sequential"] = True
                elif re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell["gate"] = True
                elif re.match(r"is_macro_cell\s*:\s*true", stripped):
                    cell["macro"] = True
                elif pin is not None:
                    found = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                    if found:
                        cell["outputs" if found.group(1) == "output" else "inputs"].add(pin)
                    found = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if found:
                        cell["function"][pin] = found.group(1).replace(" ", "")
            depth += stripped.count("{") - stripped.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None


def load_liberty(folder, given):
    files, macros = liberty_files(folder, given)
    cells = {}
    for path in files:
        read_liberty(path, cells, False)
    for path in macros:
        read_liberty(path, cells, True)
    return cells


def def_statements(handle, section):
    text = []
    for line in handle:
        if line.startswith(f"END {section}"):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise InputError(f"DEF section {section} has no end")


def load_def(path):
    components = {}
    ports = {}
    nets = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                for statement in def_statements(handle, "COMPONENTS"):
                    words = statement.split()
                    if words[0] == "-":
                        components[words[1].replace("\\", "")] = words[2]
            elif line.startswith("PINS "):
                sections.add("PINS")
                for statement in def_statements(handle, "PINS"):
                    found = re.match(r"- (\S+) \+ NET (\S+)", statement)
                    if found:
                        ports[found.group(1).replace("\\", "")] = found.group(2).replace("\\", "")
            elif line.startswith("NETS "):
                sections.add("NETS")
                for statement in def_statements(handle, "NETS"):
                    words = statement.split(" + ")[0].split()
                    if not words or words[0] != "-":
                        continue
                    net = words[1].replace("\\", "")
                    pairs = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
                    nets[net] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in pairs]
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise InputError(f"{path} has no {section} section")
    return components, ports, nets


def find_def(folder, report, given):
    wanted = [name for name in report["inputs"] if name.endswith(".def")]
    if len(wanted) != 1:
        raise InputError("the report names no single DEF among its inputs")
    local = sorted((folder / "final").glob("*.def"))
    path = Path(given) if given else local[0] if local else ROOT / wanted[0]
    if not path.is_file():
        raise InputError(f"{path} is missing (give --def)")
    digest = sha256(path)
    if digest != report["inputs"][wanted[0]]:
        raise InputError(f"{path} is not the DEF of this run: sha256 {digest[:12]}, "
                         f"the run read {report['inputs'][wanted[0]][:12]}")
    return path, wanted[0]


def clock_ports(folder):
    path = folder / "power" / "mode.sdc"
    if not path.is_file():
        raise InputError(f"{path} is missing, so the clock ports are unknown")
    names = set()
    for line in path.read_text().splitlines():
        if line.startswith("create_clock"):
            names.update(re.findall(r"get_ports \{?([^\]\}\s]+)", line))
    if not names:
        raise InputError(f"{path} creates no clock on a port")
    return names


def connectivity(nets):
    pins = {}
    for net, pairs in nets.items():
        for owner, pin in pairs:
            pins.setdefault(owner, []).append((pin, net))
    return pins


def clock_network(ports, nets, pins, cells, masters, clocks):
    reached = set()
    queue = []
    for name in clocks:
        if name not in ports:
            raise InputError(f"clock port {name} is not in the DEF")
        queue.append(ports[name])
    seen = set(queue)
    while queue:
        net = queue.pop()
        for owner, pin in nets.get(net, ()):
            if owner == "PIN" or owner in reached:
                continue
            cell = cells.get(masters.get(owner))
            if cell is None or cell["macro"] or (cell["sequential"] and not cell["gate"]):
                continue
            if pin in cell["outputs"]:
                continue
            reached.add(owner)
            for own_pin, own_net in pins.get(owner, ()):
                if own_pin in cell["outputs"] and own_net not in seen:
                    seen.add(own_net)
                    queue.append(own_net)
    return reached


def is_buffer(cell):
    return len(cell["outputs"]) == 1 and len(cell["inputs"]) == 1 and all(
        function.lstrip("(!").rstrip(")") in cell["inputs"] for function in cell["function"].values())


def classify(rows, cells, masters, pins, clock_cells):
    listed = {name for name, *_ in rows}
    unlisted = [name for name in masters if name not in listed]
    if unlisted:
        raise InputError(f"{len(unlisted)} DEF instances, such as {unlisted[0]}, are not in the power table")
    kinds = {}
    for name, cell_name, *powers in rows:
        if name not in masters:
            raise InputError(f"instance {name} is not in the DEF")
        if masters[name] != cell_name:
            raise InputError(f"instance {name} is {cell_name} in the power table and {masters[name]} in the DEF")
        cell = cells.get(cell_name)
        if cell is None:
            # fill, decap and tap cells have no Liberty, no signal pin and no power
            if name in pins or any(powers):
                raise InputError(f"instance {name}: cell {cell_name} is in no Liberty file, so it cannot be classified")
            kinds[name] = "physical"
            continue
        if cell["macro"]:
            kind = "macros"
        elif cell["gate"]:
            kind = "clock_gates"
        elif cell["sequential"]:
            kind = "registers"
        elif not cell["outputs"]:
            kind = "physical"
        elif name in clock_cells:
            kind = "clock_tree" if is_buffer(cell) else "clock_logic"
        else:
            kind = "logic"
        kinds[name] = kind
    return kinds


def register_group(name, rules):
    for key, _, pattern in rules:
        if re.match(pattern, name):
            return key
    return None


def gate_rows(kinds, masters, rules, top):
    for name, kind in kinds.items():
        if kind != "clock_gates":
            continue
        for key, pattern in rules:
            if re.match(pattern, name):
                kinds[name] = key
                break
        else:
            raise InputError(f"clock gate {name} ({masters[name]}) matches no clock gate row of {top}")


def cone_groups(rows, kinds, cells, masters, nets, pins, rules):
    whole = {found.group(1) for found in map(WHOLE_COUNT.match, masters) if found}
    labels = {}
    for name, *_ in rows:
        if kinds[name] in ("registers", "clock_gates"):
            group = register_group(name, rules)
            if group is None:
                kind = "clock gate" if kinds[name] == "clock_gates" else "register"
                raise InputError(f"{kind} {name} ({masters[name]}) matches no register group")
            found = WRAP_FLAG.match(name)
            if group == "low_bytes" and found and found.group(1) in whole:
                group = "accumulators"
            labels[name] = frozenset([group])
        elif kinds[name] == "macros":
            labels[name] = frozenset(["macros"])

    # forward cone of each remaining cell, to the registers, gates and macros that it reaches
    cache = {}
    for start in (name for name, *_ in rows if name not in labels and kinds[name] != "physical"):
        if start in cache:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if name in labels:
                cache[name] = labels[name]
                continue
            cell = cells[masters[name]]
            sinks = []
            for pin, net in pins.get(name, ()):
                if pin in cell["outputs"]:
                    sinks.extend(owner for owner, _ in nets.get(net, ()) if owner != name)
            if done:
                found = set()
                for sink in sinks:
                    found |= {"ports"} if sink == "PIN" else cache.get(sink, labels.get(sink, frozenset()))
                cache[name] = frozenset(found)
                active.discard(name)
                continue
            if name in cache:
                continue
            if name in active:
                raise InputError(f"combinational loop through {name}")
            active.add(name)
            stack.append((name, True))
            for sink in sinks:
                if sink != "PIN" and sink not in labels and sink not in cache and sink in masters:
                    if kinds.get(sink, "physical") != "physical":
                        stack.append((sink, False))
    groups = {}
    for name, *_ in rows:
        if kinds[name] == "physical":
            groups[name] = UNLOADED[0]
            continue
        found = labels.get(name) or cache.get(name, frozenset())
        found = found - {"ports"}
        if len(found) == 1:
            groups[name] = next(iter(found))
        elif found:
            groups[name] = SHARED[0]
        else:
            groups[name] = UNLOADED[0]
    return groups


def hardened_blocks(report, given, rows, cells):
    blocks = {}
    for argument in given:
        cell, _, path = argument.partition("=")
        blocks[cell] = (Path(path), None)
    for name, digest in report["inputs"].items():
        found = re.match(r"build/signoff/([^/]+)/report\.json$", name)
        if found:
            block = json.loads((ROOT / name).read_text()) if (ROOT / name).is_file() else None
            cell = block["top"] if block else found.group(1)
            if cell not in blocks:
                blocks[cell] = (ROOT / name, digest)
    used = {cell for _, cell, *_ in rows if cells.get(cell, {}).get("macro")}
    figures = {}
    for cell, (path, digest) in blocks.items():
        if cell not in used:
            continue
        if path.is_dir():
            path = path / "report.json"
        if not path.is_file():
            raise InputError(f"the sign-off report of block {cell}, {path}, is missing (give --block {cell}=REPORT)")
        actual = sha256(path)
        if digest is not None and actual != digest:
            raise InputError(f"{path} is not the block report that the run read (give --block {cell}=REPORT)")
        block = json.loads(path.read_text())
        if block.get("top") != cell:
            raise InputError(f"{path} is the report of {block.get('top')}, not of {cell}")
        figures[cell] = {"path": path, "sha256": actual, "verdict": block.get("verdict"),
                         "figures": {key: block["figures"][key] for key in
                                     ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}}
    return figures


def config_macro_mw(config):
    values = {}
    queue = [config]
    seen = set()
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise InputError(f"sign-off configuration {path} is missing (give --config)")
        data = tomllib.loads(path.read_text())
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            values.setdefault(cell, float(value))
        include = data.get("include", [])
        queue.extend(ROOT / name for name in ([include] if isinstance(include, str) else include))
    return values


def add(table, key, internal, switching, leakage):
    entry = table.setdefault(key, [0.0, 0.0, 0.0])
    entry[0] += internal
    entry[1] += switching
    entry[2] += leakage


def line(label, values, width):
    dynamic = "".join(f"{value:>12.3f}" for value in values)
    return f"{label:<{width}}{dynamic}"


def breakdown(arguments):
    folder = Path(arguments.signoff)
    if not folder.is_dir():
        raise InputError(f"{folder} is not a folder")
    report = load_report(folder)
    rows = load_instances(folder / "power" / "instances.tsv")
    cells = load_liberty(folder, arguments.liberty)
    def_path, def_input = find_def(folder, report, arguments.def_file)
    masters, ports, nets = load_def(def_path)
    pins = connectivity(nets)
    clocks = clock_ports(folder)
    clock_cells = clock_network(ports, nets, pins, cells, masters, clocks)
    kinds = classify(rows, cells, masters, pins, clock_cells)

    top = report["top"]
    if top in GATE_RULES:
        gate_rows(kinds, masters, GATE_RULES[top], top)
    config = Path(arguments.config) if arguments.config else ROOT / "signoff" / f"{report.get('name', top)}.toml"
    assumed = config_macro_mw(config)
    blocks = hardened_blocks(report, arguments.block, rows, cells)

    # power by kind, in mW
    by_kind = {}
    macro_rows = {}
    macro_counts = {}
    for name, cell, internal, switching, leakage in rows:
        add(by_kind, kinds[name], internal * 1e3, switching * 1e3, leakage * 1e3)
        if kinds[name] == "macros":
            macro_counts[cell] = macro_counts.get(cell, 0) + 1
            if cell not in blocks or internal or switching or leakage:
                add(macro_rows, f"{cell}, Liberty", internal * 1e3, switching * 1e3, leakage * 1e3)
    for cell, count in sorted(macro_counts.items()):
        if cell in blocks:
            block = blocks[cell]["figures"]
            parts = [block[key] for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
            if abs(sum(parts) - block["power_mw"]) > TOTAL_TOLERANCE_MW:
                raise InputError(f"the parts of block {cell}'s power do not add up to its power_mw")
            add(macro_rows, f"{cell}, own sign-off run, {count} x {block['power_mw']:.3f}",
                *(count * part for part in parts))
        if cell in assumed:
            macro_rows[f"{cell}, configuration, {count} x {assumed[cell]:.3f}"] = [0.0, 0.0, 0.0, count * assumed[cell]]

    width = 58
    out = []
    figures = report["figures"]
    out.append(f"design {top}, sign-off verdict {report['verdict']}, power_mw {figures['power_mw']:.3f}")
    out.append(f"power table {folder / 'power' / 'instances.tsv'}, {len(rows)} instances")
    out.append(f"DEF {def_path} ({def_input}), sha256 {sha256(def_path)[:16]}")
    for cell, block in sorted(blocks.items()):
        out.append(f"block {cell}: {block['path']}, sha256 {block['sha256'][:16]}, verdict {block['verdict']}, "
                   f"power_mw {block['figures']['power_mw']:.3f}")
    for cell, value in sorted(assumed.items()):
        out.append(f"assumed {cell}: {value:.3f} mW an instance, from {config}")
    out.append("")
    heading = f"{'kind':<{width}}{'internal':>12}{'switching':>12}{'leakage':>12}{'assumed':>12}{'total':>12}"
    out.append(heading)
    grand = [0.0, 0.0, 0.0, 0.0]
    for key, label in KINDS:
        if key == "macros":
            for macro, values in sorted(macro_rows.items()):
                parts = (values + [0.0])[:4]
                out.append(line(f"macro {macro}", parts + [sum(parts)], width))
                grand = [a + b for a, b in zip(grand, parts)]
            continue
        if key == "clock_logic" and key not in by_kind:
            continue
        if key == "sram_gates" and top not in GATE_RULES:
            continue
        parts = by_kind.get(key, [0.0, 0.0, 0.0]) + [0.0]
        out.append(line(label, parts + [sum(parts)], width))
        grand = [a + b for a, b in zip(grand, parts)]
    total = sum(grand)
    out.append(line("total", grand + [total], width))
    out.append(f"{'sign-off power_mw':<{width}}{'':>48}{figures['power_mw']:>12.3f}")
    groups_named = [f"{key} {figures[key + '_power_mw']:.3f}" for key in ("sequential", "combinational", "clock", "macro")
                    if key + "_power_mw" in figures]
    out.append("sign-off groups, mW: " + ", ".join(groups_named))
    counts = {}
    for name in kinds:
        counts[kinds[name]] = counts.get(kinds[name], 0) + 1
    out.append("instances: " + ", ".join(f"{key} {counts.get(key, 0)}" for key, _ in KINDS if counts.get(key)))
    if abs(total - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        print("\n".join(out))
        raise InputError(f"the breakdown adds up to {total:.6f} mW, the sign-off's power_mw is {figures['power_mw']:.6f} mW")

    rules = GROUP_RULES.get(top)
    groups = None
    if rules:
        groups = cone_groups(rows, kinds, cells, masters, nets, pins, rules)
        columns = {"registers": 0, "clock_gates": 0, "sram_gates": 0, "logic": 1, "clock_tree": 2, "clock_logic": 2,
                   "physical": 1, "macros": 1}
        table = {}
        for name, cell, internal, switching, leakage in rows:
            entry = table.setdefault(groups[name], [0.0, 0.0, 0.0, 0.0])
            entry[columns[kinds[name]]] += (internal + switching) * 1e3
            entry[3] += leakage * 1e3
        out.append("")
        out.append(f"{'register group':<{width}}{'own cells':>12}{'logic':>12}{'clock tree':>12}{'leakage':>12}{'total':>12}")
        group_total = [0.0] * 4
        for key, label in [(key, label) for key, label, _ in rules] + [SHARED, UNLOADED]:
            values = table.pop(key, [0.0] * 4)
            out.append(line(label, values + [sum(values)], width))
            group_total = [a + b for a, b in zip(group_total, values)]
        if table:
            raise InputError(f"power left in no group: {', '.join(sorted(table))}")
        out.append(line("total", group_total + [sum(group_total)], width))
        if abs(sum(group_total) - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
            print("\n".join(out))
            raise InputError(f"the register groups add up to {sum(group_total):.6f} mW, not to power_mw")

    if arguments.instances:
        with open(arguments.instances, "w") as handle:
            handle.write("instance\tcell\tkind\tgroup\n")
            for name, cell, *_ in rows:
                handle.write(f"{name}\t{cell}\t{kinds[name]}\t{groups[name] if groups else ''}\n")
    return out


def main():
    parser = argparse.ArgumentParser(description="power at the sign-off workload by kind and by register group")
    parser.add_argument("signoff", help="a sign-off run's folder, with report.json and power/")
    parser.add_argument("--def", dest="def_file", help="the run's final DEF (default: final/*.def in the folder, "
                        "else the DEF that report.json names, checked against its hash)")
    parser.add_argument("--liberty", nargs="+", help="Liberty files (default: those of the run's power step)")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/NAME.toml)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="sign-off report of a hardened block, in place of the one that report.json names")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--instances", help="write each instance's kind and group to this file")
    arguments = parser.parse_args()
    try:
        out = breakdown(arguments)
    except (InputError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1
    text = "\n".join(out) + "\nPASS the breakdown adds up to the sign-off's power_mw\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
