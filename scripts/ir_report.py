#!/usr/bin/env python3
import argparse
import csv
import hashlib
import importlib.util
import json
import math
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# limit per rail at 1.25 times peak power, and the SRAM power assumed with it
LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
SRAM_ASSUMED_MW = 3.0
RAILS = ("VDD", "VSS")
HOT_SPOTS = 4
HOT_SPOT_SPACING_UM = 15.0
LOCAL_RADIUS_UM = 5.0


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def read_text(path):
    need(Path(path).is_file(), f"{path}: missing")
    return Path(path).read_text()


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


def plain(name):
    return name.replace("\\", "")


def figure(report, key, source):
    value = report.get("figures", {}).get(key)
    need(isinstance(value, (int, float)), f"{source}: figure {key} is missing")
    return float(value)


# sign-off run of one level

def read_check(report, name, source):
    check = report.get("checks", {}).get(name)
    need(check is not None, f"{source}: the {name} check is missing")
    need(check.get("status") in ("pass", "fail"),
         f"{source}: the {name} check has status {check.get('status')}")
    return check


def check_item(check, name, source):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item
    raise InputError(f"{source}: item {name} is missing")


DROP_ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
POWER_ITEM = re.compile(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")


def read_instances(path):
    cells = {}
    powers = {}
    text = read_text(path).splitlines()
    need(text and text[0].split("\t")[:2] == ["instance", "cell"], f"{path}: no header")
    columns = text[0].split("\t")
    need("total_w" in columns, f"{path}: no total_w column")
    total = columns.index("total_w")
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        need(len(fields) == len(columns), f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        try:
            powers[fields[0]] = float(fields[total])
        except ValueError:
            raise InputError(f"{path}:{number}: power {fields[total]!r} is not a number")
        cells[fields[0]] = fields[1]
    return cells, powers


def read_voltages(path, rail, supply_v):
    names = []
    points = []
    need(Path(path).is_file(), f"{path}: missing")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        need(header is not None and header[:3] == ["Instance", "Terminal", "Layer"], f"{path}: no header")
        for number, row in enumerate(rows, 2):
            need(len(row) == 6, f"{path}:{number}: {len(row)} fields, not 6")
            need(row[1] == rail, f"{path}:{number}: terminal {row[1]}, not {rail}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: {row[3:]} are not numbers")
            names.append(plain(row[0]))
    need(points, f"{path}: no nodes")
    points = np.array(points)
    drop = (supply_v - points[:, 2] if rail == "VDD" else points[:, 2]) * 1000.0
    return {"names": names, "x": points[:, 0], "y": points[:, 1], "drop_mv": drop}


def read_level(folder, run, commit):
    folder = Path(folder)
    source = folder / "report.json"
    try:
        report = json.loads(read_text(source))
    except json.JSONDecodeError as error:
        raise InputError(f"{source}: {error}")
    level = {"folder": folder, "run": run, "commit": commit, "name": report.get("name"),
             "inputs": report.get("inputs", {}),
             "top": report.get("top"), "verdict": report.get("verdict")}
    need(level["name"] and level["top"], f"{source}: no design name")

    # power
    power = read_check(report, "power", source)
    match = POWER_ITEM.match(check_item(power, "total", source).get("text", ""))
    need(match, f"{source}: power item total is not understood")
    level["workload"], level["mode"], level["corner"] = match.group(2, 3, 4)
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "pad_power_mw", "leakage_power_mw", "workload_ns"):
        level[key] = figure(report, key, source)
    groups = sum(level[key] for key in ("clock_power_mw", "sequential_power_mw",
                                        "combinational_power_mw", "macro_power_mw", "pad_power_mw"))
    need(abs(groups - level["power_mw"]) < 0.01,
         f"{source}: power groups add to {groups:.3f} mW, not {level['power_mw']:.3f}")
    level["power_notes"] = power.get("notes", [])
    level["cells"], level["powers"] = read_instances(folder / "power" / "instances.tsv")

    # drop
    ir = read_check(report, "ir", source)
    level["ir_status"] = ir["status"]
    level["ir_notes"] = ir.get("notes", [])
    drop_pct = figure(report, "ir_drop_pct", source)
    drop_mv = figure(report, "ir_drop_mv", source)
    need(drop_pct > 0, f"{source}: ir_drop_pct is {drop_pct}")
    level["supply_v"] = drop_mv / drop_pct / 10.0
    if "die_width_um" in report.get("figures", {}):
        level["die_width_um"] = figure(report, "die_width_um", source)
        level["die_height_um"] = figure(report, "die_height_um", source)
    else:
        level["die_width_um"], level["die_height_um"] = die_from_def(level["inputs"], source)
    level["die_area_um2"] = level["die_width_um"] * level["die_height_um"]
    level["macro_area_um2"] = report.get("figures", {}).get("macro_area_um2")
    level["rails"] = {}
    for rail in RAILS:
        item = check_item(ir, f"drop/{rail}", source)
        match = DROP_ITEM.match(item.get("text", ""))
        need(match, f"{source}: item drop/{rail} is not understood")
        nodes = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail, level["supply_v"])
        need(len(nodes["names"]) == len(level["cells"]),
             f"{folder}/ir/{rail}.voltage.csv: {len(nodes['names'])} nodes for "
             f"{len(level['cells'])} instances")
        worst = int(np.argmax(nodes["drop_mv"]))
        need(abs(nodes["drop_mv"][worst] - float(match.group(3))) < 0.01,
             f"{folder}/ir/{rail}.voltage.csv: worst drop {nodes['drop_mv'][worst]:.3f} mV, "
             f"the report says {match.group(3)} mV")
        nodes.update(pct=float(match.group(1)), limit_pct=float(match.group(2)),
                     worst=worst, status=item.get("status"))
        level["rails"][rail] = nodes
    return level


def die_from_def(inputs, source):
    # A run without the placement check has no die figures, so the die is
    # read from the DEF that the run hashed, provided it is still that file.
    paths = [path for path in inputs if path.endswith(".def")]
    need(paths, f"{source}: no die figures and no DEF among the inputs")
    path = ROOT / paths[0]
    need(path.is_file(), f"{path}: missing")
    need(hashlib.sha256(path.read_bytes()).hexdigest() == inputs[paths[0]],
         f"{path} has changed since the run {source}")
    with open(path) as stream:
        head = "".join(line for _, line in zip(range(200), stream))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    need(units and area, f"{path}: no UNITS or DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    return x1 - x0, y1 - y0


# configuration and flow scripts

def read_config(path):
    config = read_toml(path)
    merged = {"power": {}, "macro": list(config.get("macro", []))}
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    for part in [config] + [read_toml(ROOT / include) for include in includes]:
        for key, value in part.get("power", {}).items():
            merged["power"][key] = value
    return merged


def tcl_number(path, name):
    match = re.search(rf"^\s*set\s+(?:::)?{name}\s+([\d.]+)", read_text(path), re.M)
    need(match, f"{path}: {name} is not set")
    return float(match.group(1))


def bump_sites(die_width, die_height, pitch, pad):
    columns = int(math.floor((die_width - pad) / pitch)) + 1
    rows = int(math.floor((die_height - pad) / pitch)) + 1
    x0 = (die_width - (columns - 1) * pitch) / 2.0
    y0 = (die_height - (rows - 1) * pitch) / 2.0
    return [(x0 + column * pitch, y0 + row * pitch, "VDD" if (row + column) % 2 == 0 else "VSS")
            for row in range(rows) for column in range(columns)]


def supply_model(top, config, bump_script, grid_script):
    pitch = tcl_number(bump_script, "bump_pitch")
    pad = tcl_number(bump_script, "bump_pad_width")
    strap = tcl_number(grid_script, "strap_width")
    sources = config["power"].get("sources", {})
    sites = bump_sites(top["die_width_um"], top["die_height_um"], pitch, pad)
    model = {"pitch": pitch, "pad": pad, "strap": strap, "sites": sites, "rails": {}}
    for rail in RAILS:
        points = sources.get(rail)
        need(points, f"top configuration: power.sources.{rail} is missing")
        bumps = [(x, y) for x, y, net in sites if net == rail]
        straps = {bump: set() for bump in bumps}
        layers = set()
        for point in points:
            need(len(point) == 3, f"top configuration: source point {point} is not [layer, x, y]")
            layer, x, y = point
            layers.add(layer)
            bump = min(bumps, key=lambda site: math.hypot(site[0] - x, site[1] - y))
            need(abs(x - bump[0]) <= pad / 2 + 1e-6 and abs(y - bump[1]) <= pad / 2 + 1e-6,
                 f"top configuration: {rail} source point at {x}, {y} lies under no {rail} pad of the "
                 f"{top['die_width_um']:g} x {top['die_height_um']:g} um die of {top['folder']}")
            straps[bump].add(round(x - bump[0], 3))
        for note in top["ir_notes"]:
            used = re.search(rf"{rail} at the (\d+) points of power.sources", note)
            need(used is None or int(used.group(1)) == len(points),
                 f"{top['folder']}: the ir check used {used and used.group(1)} {rail} source points, "
                 f"the configuration has {len(points)}")
        counts = sorted(len(offsets) for offsets in straps.values())
        model.setdefault("per_strap", {})[rail] = len(points) / sum(counts)
        need(counts[0] > 0, f"top configuration: a {rail} bump has no source point")
        offsets = sorted({offset for group in straps.values() for offset in group})
        model["rails"][rail] = {"bumps": bumps, "points": len(points), "layers": sorted(layers),
                                "straps_min": counts[0], "straps_max": counts[-1],
                                "offsets": offsets, "xs": np.array([p[1] for p in points]),
                                "ys": np.array([p[2] for p in points])}
    return model


def sram_liberty(folder, masters):
    found = {}
    for path in sorted((Path(folder) / "power").glob("*.lib")):
        with open(path) as stream:
            head = "".join(stream.readline() for _ in range(60))
        match = re.search(r"library\s*\(\s*(\S+?)\s*\)", head)
        if not match or match.group(1) not in masters:
            continue
        conditions = re.search(r"operating_conditions\s*\(\s*(\S+?)\s*\)", head)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        need(conditions and voltage and temperature, f"{path}: no operating conditions")
        found[match.group(1)] = {"conditions": conditions.group(1), "voltage": float(voltage.group(1)),
                                 "temperature": float(temperature.group(1))}
    for master in masters:
        need(master in found, f"{folder}/power: no Liberty of {master} among the power check's libraries")
    return found


# power by kind

def power_breakdown(tile, top, config):
    tile_master = tile["top"]
    tiles = [name for name, cell in top["cells"].items() if cell == tile_master]
    need(tiles, f"{top['folder']}: no instance of {tile_master} in power/instances.tsv")
    sram_masters = sorted(macro["name"] for macro in config["macro"] if macro.get("name") != tile_master)
    srams = sorted(name for name, cell in top["cells"].items() if cell in sram_masters)
    need(srams, f"{top['folder']}: no SRAM instance in power/instances.tsv")
    added = config["power"].get("macro_mw", {})
    liberty_mw = sum(top["powers"][name] for name in srams) * 1000.0
    tiles_mw = len(tiles) * tile["power_mw"]
    for path, digest in tile["inputs"].items():
        if path.endswith(".gds") and path in top["inputs"]:
            need(top["inputs"][path] == digest,
                 f"{top['folder']} was judged with another {path} than {tile['folder']}")
    added_mw = sum(float(added.get(top["cells"][name], 0.0)) for name in srams)
    rest = top["macro_power_mw"] - tiles_mw - liberty_mw - added_mw
    need(abs(rest) < 0.01 * len(tiles),
         f"{top['folder']}: macro power {top['macro_power_mw']:.3f} mW is not {len(tiles)} tiles of "
         f"{tile['power_mw']:.3f} mW ({tile['folder']}) and SRAMs of {liberty_mw:.3f} + {added_mw:.3f} mW")
    sram_area = None
    if top["macro_area_um2"] is not None:
        sram_area = (top["macro_area_um2"] - len(tiles) * tile["die_area_um2"]) / len(srams)
        need(sram_area > 0, f"{top['folder']}: macro area {top['macro_area_um2']} um2 leaves none for the SRAMs")
    return {"tiles": tiles, "srams": srams, "sram_masters": sram_masters, "tiles_mw": tiles_mw,
            "sram_area_um2": sram_area,
            "liberty_mw": liberty_mw, "added_mw": added_mw, "added_each": added,
            "sram_mw": liberty_mw + added_mw,
            "logic_mw": top["sequential_power_mw"] + top["combinational_power_mw"],
            "clock_mw": top["clock_power_mw"]}


def instance_power_mw(level, breakdown, tile):
    powers = {name: watts * 1000.0 for name, watts in level["powers"].items()}
    if breakdown is not None and level is not tile:
        for name in breakdown["tiles"]:
            powers[name] = tile["power_mw"]
        for name in breakdown["srams"]:
            powers[name] += float(breakdown["added_each"].get(level["cells"][name], 0.0))
    return powers


# hot spots

def kind_of(level, name, breakdown, tile):
    cell = level["cells"].get(name, "")
    if breakdown is not None and name in breakdown["srams"]:
        return "SRAM"
    if cell == tile["top"] and level is not tile:
        return "tile"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock buffer"
    return "logic"


def hot_spots(level, rail, powers, breakdown, tile, model):
    nodes = level["rails"][rail]
    x, y, drop = nodes["x"], nodes["y"], nodes["drop_mv"]
    srams = [(nodes["x"][index], nodes["y"][index], name) for index, name in enumerate(nodes["names"])
             if breakdown is not None and name in breakdown["srams"]]
    node_power = np.array([powers.get(name, 0.0) for name in nodes["names"]])
    area = level["die_width_um"] * level["die_height_um"]
    mean_density = sum(powers.values()) / area
    chosen = []
    for index in np.argsort(-drop):
        if all(math.hypot(x[index] - x[other], y[index] - y[other]) > HOT_SPOT_SPACING_UM for other in chosen):
            chosen.append(int(index))
        if len(chosen) == HOT_SPOTS:
            break
    spots = []
    for index in chosen:
        name = nodes["names"][index]
        near = np.hypot(x - x[index], y - y[index]) <= LOCAL_RADIUS_UM
        local = node_power[near].sum() / (math.pi * LOCAL_RADIUS_UM ** 2)
        spot = {"name": name, "cell": level["cells"].get(name, "?"), "x": x[index], "y": y[index],
                "drop_mv": drop[index], "power_mw": powers.get(name, 0.0),
                "kind": kind_of(level, name, breakdown, tile), "density_ratio": local / mean_density}
        if model is not None:
            spot["bump_um"] = min(math.hypot(bx - x[index], by - y[index])
                                  for bx, by in model["rails"][rail]["bumps"])
        if srams and spot["kind"] != "SRAM":
            spot["sram_um"], spot["sram"] = min((math.hypot(sx - x[index], sy - y[index]), name)
                                                for sx, sy, name in srams)
        spots.append(spot)
    return spots


def set_by(spot, rail):
    if spot["kind"] == "SRAM":
        parts = [f"SRAM drawing {spot['power_mw']:.1f} mW"]
    elif spot["kind"] == "clock buffer":
        parts = [f"clock buffer ({spot['cell']}) drawing {spot['power_mw'] * 1000:.0f} uW"]
    elif spot["kind"] == "tile":
        parts = [f"tile drawing {spot['power_mw']:.1f} mW"]
    else:
        parts = [f"{spot['cell']} drawing {spot['power_mw'] * 1000:.0f} uW"]
    if "sram_um" in spot and spot["sram_um"] < 20:
        parts.append(f"{spot['sram_um']:.0f} um from the supply node of ``{spot['sram']}``")
    if "bump_um" in spot:
        parts.append(f"{spot['bump_um']:.0f} um from the nearest {rail} bump")
    else:
        parts.append(f"power density within {LOCAL_RADIUS_UM:.0f} um {spot['density_ratio']:.1f} times "
                     f"the level's mean")
    return ", ".join(parts)


# pictures

PALETTE = np.array([(48, 18, 59), (65, 105, 225), (32, 178, 170), (120, 200, 80),
                    (240, 210, 40), (230, 110, 30)], dtype=float)
OVER = (200, 0, 0)
EMPTY = (215, 215, 215)


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(PALETTE) - 1)
    low = np.floor(fraction).astype(int).clip(0, len(PALETTE) - 2)
    step = (fraction - low)[..., None]
    return PALETTE[low] * (1 - step) + PALETTE[low + 1] * step


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255.0)

    def fill(self, left, top, block):
        height, width = block.shape[:2]
        self.pixels[top:top + height, left:left + width] = block

    def box(self, left, top, width, height, colour, line=1):
        self.pixels[top:top + line, left:left + width] = colour
        self.pixels[top + height - line:top + height, left:left + width] = colour
        self.pixels[top:top + height, left:left + line] = colour
        self.pixels[top:top + height, left + width - line:left + width] = colour

    def ring(self, x, y, radius, colour, line=2):
        rows, columns = np.ogrid[:self.pixels.shape[0], :self.pixels.shape[1]]
        distance = np.hypot(columns - x, rows - y)
        self.pixels[(distance >= radius - line) & (distance <= radius)] = colour

    def text(self, x, y, string, height, colour=(0, 0, 0), background=None, centre=False):
        alpha = glyphs(string, height)
        if centre:
            x -= alpha.shape[1] // 2
        room = self.pixels.shape[1] - x
        if alpha.shape[1] > room:
            alpha = glyphs(string, int(height * room / alpha.shape[1]))
        rows, columns = alpha.shape
        x = int(min(max(x, 0), self.pixels.shape[1] - columns))
        y = int(min(max(y, 0), self.pixels.shape[0] - rows))
        area = self.pixels[y:y + rows, x:x + columns]
        if background is not None:
            area[:] = background
        area[:] = area * (1 - alpha[..., None]) + np.array(colour, dtype=float) * alpha[..., None]
        return columns

    def save(self, path):
        image = self.pixels.clip(0, 255).astype(np.uint8)
        height, width = image.shape[:2]
        raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def glyphs(string, height):
    # KLayout's text generator gives the letters as polygons, which are
    # rasterized here so that the pictures need no plotting package.
    import klayout.db as kdb
    region = kdb.TextGenerator.default_generator().text(string, 0.001, 100.0)
    bounds = region.bbox()
    pixel = max(1, math.ceil(bounds.height() / height))
    columns = max(1, math.ceil(bounds.width() / pixel) + 1)
    rows = math.ceil(bounds.height() / pixel) + 1
    areas = region.rasterize(kdb.Point(bounds.left, bounds.bottom), kdb.Vector(pixel, pixel), columns, rows)
    alpha = np.array(areas, dtype=float) / float(pixel * pixel)
    return np.flipud(alpha).clip(0, 1)


def drop_map(x, y, values, width_um, height_um, bin_um):
    columns = int(math.ceil(width_um / bin_um))
    rows = int(math.ceil(height_um / bin_um))
    grid = np.full((rows + 2, columns + 2), -1.0)
    column = np.clip((x / bin_um).astype(int), 0, columns - 1) + 1
    row = np.clip((y / bin_um).astype(int), 0, rows - 1) + 1
    np.maximum.at(grid, (row, column), values)

    # A square that holds no supply pin but lies among squares that do is
    # given their highest drop, so that only real gaps stay grey.
    shifted = [grid[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
               for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx]
    filled = sum((part >= 0).astype(int) for part in shifted)
    highest = np.max(shifted, axis=0)
    inner = grid[1:rows + 1, 1:columns + 1]
    inner = np.where((inner < 0) & (filled >= 5), highest, inner)
    return np.flipud(inner)


def draw_level(path, level, spots_by_rail, scale, tile_labels):
    margin = 12
    title_height = 16
    label_height = 13
    bar_width = 18
    bar_room = 100
    map_width = int(math.ceil(level["die_width_um"])) * scale
    map_height = int(math.ceil(level["die_height_um"])) * scale
    panel_height = label_height + 8 + map_height + margin
    canvas = Canvas(margin + map_width + margin + bar_room,
                    margin + 2 * title_height + 16 + panel_height * len(RAILS))
    canvas.text(margin, margin, f"{level['name']}: static drop at peak", title_height)
    canvas.text(margin, margin + title_height + 6,
                f"run {level['run']}, commit {level['commit']}, folder {level['folder']}", label_height)
    top = margin + 2 * title_height + 16
    # The letters come in capitals only, so the pictures give drops in
    # percent of the supply, where mV would read as MV.
    for rail in RAILS:
        nodes = level["rails"][rail]
        limit = nodes["limit_pct"]
        canvas.text(margin, top,
                    f"{rail}: worst {nodes['pct']:.3f} % of the supply, scale 0 to the level's limit "
                    f"of {limit:g} %, red above it", label_height)
        map_top = top + label_height + 8
        percent = nodes["drop_mv"] / (level["supply_v"] * 10.0)
        grid = drop_map(nodes["x"], nodes["y"], percent, level["die_width_um"], level["die_height_um"], 1.0)
        block = colours(grid / limit)
        block[grid > limit] = OVER
        block[grid < 0] = EMPTY
        block = block.repeat(scale, axis=0).repeat(scale, axis=1)
        canvas.fill(margin, map_top, block[:map_height, :map_width])
        canvas.box(margin - 1, map_top - 1, map_width + 2, map_height + 2, (0, 0, 0))

        def place(x_um, y_um):
            return margin + x_um * scale, map_top + map_height - y_um * scale

        for label in tile_labels.get(rail, []):
            x, y = place(label["x"], label["y"])
            canvas.text(x, y - 6, label["text"], 12, (0, 0, 0), centre=True)
        for number, spot in enumerate(spots_by_rail[rail], 1):
            x, y = place(spot["x"], spot["y"])
            canvas.ring(x, y, 9, (255, 255, 255), 3)
            canvas.ring(x, y, 7, (0, 0, 0), 2)
            canvas.text(x + 10, y - 18, str(number), 14, (255, 255, 255), background=(0, 0, 0))

        # colour bar
        bar_left = margin + map_width + margin
        steps = np.linspace(1.0, 0.0, map_height)[:, None]
        canvas.fill(bar_left, map_top, np.repeat(colours(steps), bar_width, axis=1))
        canvas.box(bar_left - 1, map_top - 1, bar_width + 2, map_height + 2, (0, 0, 0))
        for fraction in (0.0, 0.5, 1.0):
            y = map_top + int((1 - fraction) * (map_height - 1))
            canvas.pixels[y, bar_left + bar_width:bar_left + bar_width + 4] = 0
            canvas.text(bar_left + bar_width + 6, y - 5, f"{fraction * limit:.2f} %", 11)
        top += panel_height
    canvas.save(path)


# report

def run_of(level):
    return f"{level['run']}, {level['commit']}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def mark(text, estimate):
    return f"{text} (estimate)" if estimate else text


def write_report(path, tile, top, breakdown, model, liberty, spots, tile_nodes, pictures, commands):
    levels = (tile, top)
    estimate = {tile["name"]: False, top["name"]: True}
    supply_mv = top["supply_v"] * 1000.0
    out = [".. Generated by scripts/ir_report.py from the sign-off runs named below.", ""]
    out += ["IR drop at peak", "===============", ""]
    out += [
        f"Melilite-PMU is supplied through bumps on the top's M8 and M9 grid, which feeds the eight "
        f"tiles at their M6 pins and the top's own cells and SRAMs. The specification allows a static "
        f"drop of {LIMIT_PCT:g}% of the {supply_mv:.0f} mV supply on each rail at {POWER_FACTOR:g} times "
        f"peak power. This report gives the drop of both levels at the peak workload, at corner "
        f"{top['corner']}, as the sign-off command measured it in the runs below, and the power behind it.",
        ""]
    out += table(["Run", "Level", "Folder", "Commit", "Workload", "Run verdict"],
                 [[level["run"], f"``{level['name']}``", f"``{level['folder']}``", level["commit"],
                   f"``{level['workload']}``, mode ``{level['mode']}``, {level['workload_ns']:.0f} ns",
                   level["verdict"]] for level in levels])
    out += [
        f"Figures that rest on the SRAM's Liberty, which has a typical view only, or on the power that "
        f"the configuration adds to each SRAM, are marked as estimates. These are all figures of "
        f"``{top['name']}``: its power, its drop, and the drop of both levels together.", ""]

    # budget
    out += ["Drop by level and rail", "----------------------", ""]
    rows = []
    for level in levels:
        for rail in RAILS:
            nodes = level["rails"][rail]
            drop_mv = nodes["pct"] / 100 * level["supply_v"] * 1000
            rows.append([f"``{level['name']}``", rail, mark(f"{nodes['pct']:.3f}", estimate[level["name"]]),
                         f"{drop_mv:.2f}", f"{nodes['limit_pct']:g}",
                         f"{nodes['limit_pct'] - nodes['pct']:.3f}", nodes["status"], run_of(level)])
    out += table(["Level", "Rail", "Drop at peak, %", "mV", "Limit, %", "Margin, %", "Check", "Run"], rows)
    shares = tile["rails"]["VDD"]["limit_pct"] + top["rails"]["VDD"]["limit_pct"]
    out += [
        f"The {LIMIT_PCT:g}% at {POWER_FACTOR:g} times peak power is {LIMIT_PCT / POWER_FACTOR:g}% at peak, "
        f"because a static drop is the grid's resistance times its current and the current scales with "
        f"the power at a fixed supply. The tile's sign-off limits it to "
        f"{tile['rails']['VDD']['limit_pct']:g}% from its M6 pins to its cells, and the top's to "
        f"{top['rails']['VDD']['limit_pct']:g}% from the bumps to the tile pins and its own cells"
        + (f"." if abs(shares - LIMIT_PCT / POWER_FACTOR) < 1e-6 else
           f", which add to {shares:g}% and not {LIMIT_PCT / POWER_FACTOR:g}%.") + "",
        "",
        f"The tile's run holds its pins at the ideal supply, so its drop is measured from them. In the "
        f"block the pins sit at the top's drop, and the grid is linear, so the drop at a tile's cell is "
        f"the top's drop at the pins plus the tile's own. The sum of the worst figures of the two levels "
        f"is therefore the block's drop, or more where the two worst points do not meet. At "
        f"{POWER_FACTOR:g} times peak power both levels draw {POWER_FACTOR:g} times their current, so the "
        f"sum is scaled by {POWER_FACTOR:g}.", ""]
    rows = []
    for rail in RAILS:
        tile_pct = tile["rails"][rail]["pct"]
        top_pct = top["rails"][rail]["pct"]
        total = tile_pct + top_pct
        scaled = total * POWER_FACTOR
        rows.append([rail, f"{tile_pct:.3f}", mark(f"{top_pct:.3f}", True), mark(f"{total:.3f}", True),
                     mark(f"{scaled:.3f}", True), f"{scaled / 100 * supply_mv:.2f}", f"{LIMIT_PCT:g}",
                     f"{LIMIT_PCT - scaled:.3f}", "met" if scaled <= LIMIT_PCT else "**missed**"])
    out += table(["Rail", "Tile, %", "Top, %", "Sum at peak, %", f"At {POWER_FACTOR:g} x peak, %", "mV",
                  "Limit, %", "Margin, %", "Result"], rows)
    out += [f"Runs {run_of(tile)} (tile) and {run_of(top)} (top).", ""]
    rows = []
    tile_worst = {rail: tile["rails"][rail]["drop_mv"][tile["rails"][rail]["worst"]] for rail in RAILS}
    for name in sorted(tile_nodes["VDD"]):
        row = [f"``{name}``"]
        for rail in RAILS:
            row += [f"{tile_nodes[rail][name]:.2f}", f"{tile_nodes[rail][name] + tile_worst[rail]:.2f}"]
        rows.append(row)
    through = {rail: (max(tile_nodes[rail].values()) + tile_worst[rail]) / supply_mv * 100 for rail in RAILS}
    out += [
        f"The top's analysis reports one node for each tile. The table gives the top's drop at that node "
        f"and the same with the tile's worst drop added, in mV at peak (runs {run_of(top)} and "
        f"{run_of(tile)}, estimates). Through the tiles the block reaches at most "
        f"{through['VDD']:.3f}% on VDD and {through['VSS']:.3f}% on VSS at peak. A tile's pins spread "
        f"over its whole area and one node does not show the lowest of them, so the sum of the worst "
        f"figures above stays the measure.", ""]
    out += table(["Tile", "VDD at the node", "VDD with the tile", "VSS at the node", "VSS with the tile"],
                 rows)

    # power
    out += ["Power", "-----", ""]
    out += [
        f"Power is the sign-off's at corner {top['corner']} on the netlist with extracted parasitics, "
        f"with the activity of each level's workload run: ``{tile['workload']}`` for the tile and "
        f"``{top['workload']}`` for the top, every lane firing 3 in each cycle with a drain and the "
        f"writer running. Glitches are not counted. Every tile instance counts with the power of the "
        f"tile's own run. Each kind includes its leakage.", ""]
    count = len(breakdown["tiles"])
    srams = len(breakdown["srams"])
    rows = [
        [f"``{tile['name']}``", "registers", f"{tile['sequential_power_mw']:.2f}", run_of(tile)],
        [f"``{tile['name']}``", "combinational logic", f"{tile['combinational_power_mw']:.2f}", run_of(tile)],
        [f"``{tile['name']}``", "clock tree", f"{tile['clock_power_mw']:.2f}", run_of(tile)],
        [f"``{tile['name']}``", "total", f"{tile['power_mw']:.2f}", run_of(tile)],
        [f"``{top['name']}``", f"{count} tiles", f"{breakdown['tiles_mw']:.2f}", run_of(tile)],
        [f"``{top['name']}``", f"{srams} SRAMs", mark(f"{breakdown['sram_mw']:.2f}", True), run_of(top)],
        [f"``{top['name']}``", "own logic, registers and combinational", f"{breakdown['logic_mw']:.2f}",
         run_of(top)],
        [f"``{top['name']}``", "own clock tree", f"{breakdown['clock_mw']:.2f}", run_of(top)],
        [f"``{top['name']}``", "total", mark(f"{top['power_mw']:.2f}", True), run_of(top)],
        [f"``{top['name']}``", f"total at {POWER_FACTOR:g} x peak",
         mark(f"{top['power_mw'] * POWER_FACTOR:.2f}", True), run_of(top)],
    ]
    out += table(["Level", "Kind", "mW", "Run"], rows)
    masters = ", ".join(f"``{master}``" for master in breakdown["sram_masters"])
    views = "; ".join(f"``{master}`` at {view['conditions']} ({view['voltage']:g} V, "
                      f"{view['temperature']:g} C)" for master, view in liberty.items())
    added_values = set(breakdown["added_each"].values())
    added = ", ".join(f"{value:g} mW" for value in added_values) or "nothing"
    each = breakdown["sram_mw"] / srams
    if added_values == {SRAM_ASSUMED_MW}:
        basis = f"the {SRAM_ASSUMED_MW:g} mW per SRAM that the specification assumes"
    else:
        basis = f"where the specification assumes {SRAM_ASSUMED_MW:g} mW per SRAM"
    if each > SRAM_ASSUMED_MW:
        side = (f"That is more than the specification's {SRAM_ASSUMED_MW:g} mW, so the top's power and "
                f"drop err on the high side.")
    else:
        side = (f"That is not more than the specification's {SRAM_ASSUMED_MW:g} mW, so the SRAMs may be "
                f"counted low.")
    out += [
        f"The SRAMs ({masters}) have one Liberty view, characterised only at typical conditions: {views}. "
        f"At the top's workload that view gives {breakdown['liberty_mw']:.2f} mW for the {srams} SRAMs. The "
        f"top's sign-off configuration adds {added} to each SRAM (``power.macro_mw``), {basis}, so "
        f"each SRAM counts at {each:.2f} mW. {side} Both parts are estimates, and every figure that "
        f"includes the SRAMs is marked.", ""]
    out += ["The sign-off runs add these notes:", ""]
    for level, note in ([(top, note) for note in top["power_notes"] + top["ir_notes"]]
                        + [(tile, note) for note in tile["power_notes"] + tile["ir_notes"]]):
        out += [f"* ``{level['name']}``: {note}"]
    out += [""]

    # supply model
    out += ["Supply model", "------------", ""]
    vdd = model["rails"]["VDD"]
    vss = model["rails"]["VSS"]
    columns = len({round(x, 3) for x, _, _ in model["sites"]})
    rows_count = len({round(y, 3) for _, y, _ in model["sites"]})
    straps = (f"{vdd['straps_min']}" if vdd["straps_min"] == vdd["straps_max"]
              else f"{vdd['straps_min']} to {vdd['straps_max']}")
    offsets = ", ".join(f"{offset:+.2f}" for offset in vdd["offsets"])
    rows = [
        ["Bump pitch", f"{model['pitch']:g} um, square grid centred on the die"],
        ["Bumps", f"{columns} x {rows_count}, {len(vdd['bumps'])} VDD and {len(vss['bumps'])} VSS"],
        ["Rails", f"checkerboard, {model['pitch'] * math.sqrt(2):.1f} um between bumps of one rail"],
        ["Pad", f"{model['pad']:g} x {model['pad']:g} um, wholly inside the die"],
        ["Straps under a pad", f"{straps} of its own rail, {model['strap']:g} um wide on "
                               f"{', '.join(vdd['layers'])}"],
        ["Strap centres from a VDD bump's centre", f"{offsets} um"],
        ["Source points", f"{vdd['points']} VDD and {vss['points']} VSS, "
                          f"{model['per_strap']['VDD']:g} on each strap under a pad"],
        ["Tile supply", f"the tile's M6 pins, held at the ideal supply in its own run"],
    ]
    out += table(["Item", "Value"], rows)
    out += [
        f"Each bump feeds the grid only through the straps of its rail that lie under its pad, as "
        f"ideal sources at points on each strap. The pad size therefore sets how many straps "
        f"a bump feeds, and a larger pad would read a smaller drop. The specification gives the pad "
        f"size and its reason (Specification, Metal and power). The drop in the bumps and the package "
        f"is outside this budget.", ""]

    # maps
    out += ["Drop maps", "---------", ""]
    out += [
        "Each map shows the worst drop in each square micrometre of the die, from the voltage at every "
        "instance's supply pin, with the colour scale running up to the level's limit. Grey areas hold "
        "no instance of that level (the tile's notch, and the tiles and SRAM bodies at the top). Numbered "
        "rings mark the hot spots of the tables.", ""]
    for level in levels:
        out += [f"``{level['name']}``", "~" * (len(level["name"]) + 4), ""]
        out += [f".. image:: {pictures[level['name']].name}", f"   :alt: drop maps of {level['name']}", ""]
        rows = []
        for rail in RAILS:
            for number, spot in enumerate(spots[level["name"]][rail], 1):
                rows.append([rail, number, f"``{spot['name']}``", f"{spot['x']:.1f}, {spot['y']:.1f}",
                             mark(f"{spot['drop_mv']:.2f}", estimate[level["name"]]), set_by(spot, rail)])
        out += table(["Rail", "Spot", "Instance", "x, y (um)", "Drop, mV", "Set by"], rows,
                     widths=[6, 5, 30, 12, 10, 37])
        out += [f"Run {run_of(level)}, folder ``{level['folder']}``.", ""]
        out += hot_spot_summary(level, spots[level["name"]], top, tile, breakdown)
    out += ["Generating this report", "----------------------", ""]
    out += ["The report and the two maps were written by", "", "::", ""]
    out += ["    " + line for line in commands]
    out += [""]
    Path(path).write_text("\n".join(wrap(out)).rstrip() + "\n")


def wrap(lines):
    wrapped = []
    for line in lines:
        if line.startswith("* "):
            wrapped += textwrap.wrap(line, 78, subsequent_indent="  ")
        elif line and not line[0] in " .*=-~:" and len(line) > 78:
            wrapped += textwrap.wrap(line, 78)
        else:
            wrapped.append(line)
    return wrapped


def hot_spot_summary(level, spots, top, tile, breakdown):
    every = [spot for rail in RAILS for spot in spots[rail]]
    kinds = {spot["kind"] for spot in every}
    if level is not top:
        if kinds == {"clock buffer"}:
            return [
                "Every hot spot of the tile is a clock buffer. A clock buffer switches in every cycle "
                "and draws its current through the M1 and M2 rails to the nearest M5 strap, so the drop "
                "gathers at the clock buffers and not where the logic is densest.", ""]
        return [f"The tile's hot spots are {' and '.join(sorted(kinds))} cells.", ""]
    near_srams = all(spot["kind"] == "SRAM" or spot.get("sram_um", 99) < 20 for spot in every)
    if near_srams:
        sram_mw = breakdown["sram_mw"] / len(breakdown["srams"])
        sram_area = breakdown["sram_area_um2"]
        tile_mw = breakdown["tiles_mw"] / len(breakdown["tiles"])
        tile_area = tile["die_area_um2"]
        low = min(spot["bump_um"] for spot in every)
        high = max(spot["bump_um"] for spot in every)
        lines = [f"Every hot spot of the top is an SRAM or a cell beside one, {low:.0f} to {high:.0f} um "
                 f"from the nearest bump of its rail."]
        if sram_area is not None:
            lines.append(
                f"Each SRAM draws {sram_mw:.1f} mW over {sram_area:.0f} um2 "
                f"({sram_mw / sram_area * 1000:.1f} uW/um2), and a tile {tile_mw:.1f} mW over "
                f"{tile_area:,.0f} um2 ({tile_mw / tile_area * 1000:.1f} uW/um2), so the SRAM stack in the "
                f"west column sets the top's drop.")
        lines.append("The supply of an SRAM reaches it through the M5 and M6 straps over the stack.")
        return [" ".join(lines), ""]
    return [f"The top's hot spots are {' and '.join(sorted(kinds))} cells.", ""]


def tile_node_drops(top, breakdown):
    nodes = {}
    for rail in RAILS:
        rail_nodes = top["rails"][rail]
        nodes[rail] = {name: rail_nodes["drop_mv"][index] for index, name in enumerate(rail_nodes["names"])
                       if name in breakdown["tiles"]}
        need(len(nodes[rail]) == len(breakdown["tiles"]),
             f"{top['folder']}/ir/{rail}.voltage.csv: {len(nodes[rail])} tile nodes for "
             f"{len(breakdown['tiles'])} tiles")
    return nodes


def main():
    parser = argparse.ArgumentParser(description="static IR drop report of both levels at peak")
    parser.add_argument("--tile", required=True, help="the tile's sign-off output folder")
    parser.add_argument("--tile-run", required=True, help="name of the tile's run")
    parser.add_argument("--tile-commit", required=True, help="commit that the tile's run was made at")
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-commit", required=True)
    parser.add_argument("--top-config", default="signoff/pmu_top.toml")
    parser.add_argument("--sources", help="source points, if not those that the top's configuration includes")
    parser.add_argument("--bumps", default="flow/pmu_top/bump_grid.tcl")
    parser.add_argument("--grid", default="flow/pmu_top/pdn.tcl")
    parser.add_argument("--out", default="doc/ir_report.rst")
    args = parser.parse_args()

    if importlib.util.find_spec("klayout") is None:
        print("ir_report: the maps need the klayout Python module", file=sys.stderr)
        return 1

    try:
        tile = read_level(args.tile, args.tile_run, args.tile_commit)
        top = read_level(args.top, args.top_run, args.top_commit)
        config = read_config(args.top_config)
        if args.sources:
            config["power"]["sources"] = read_toml(args.sources).get("power", {}).get("sources")
        breakdown = power_breakdown(tile, top, config)
        model = supply_model(top, config, args.bumps, args.grid)
        liberty = sram_liberty(args.top, breakdown["sram_masters"])
        tile_nodes = tile_node_drops(top, breakdown)

        spots = {}
        for level, level_model in ((tile, None), (top, model)):
            powers = instance_power_mw(level, breakdown, tile)
            spots[level["name"]] = {rail: hot_spots(level, rail, powers, breakdown, tile, level_model)
                                    for rail in RAILS}
    except (InputError, OSError) as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    pictures = {level["name"]: out.parent / f"ir_{level['name']}.png" for level in (tile, top)}
    labels = {rail: [{"x": top["rails"][rail]["x"][top["rails"][rail]["names"].index(name)],
                      "y": top["rails"][rail]["y"][top["rails"][rail]["names"].index(name)],
                      "text": f"{name} {tile_nodes[rail][name] / (top['supply_v'] * 10.0):.2f} %"}
                     for name in breakdown["tiles"]]
              for rail in RAILS}
    draw_level(pictures[tile["name"]], tile, spots[tile["name"]], 6, {})
    draw_level(pictures[top["name"]], top, spots[top["name"]], 2, labels)
    command = ["$PYTHON_EXE scripts/ir_report.py \\",
               f"    --tile {args.tile} --tile-run {args.tile_run} --tile-commit {args.tile_commit} \\",
               f"    --top {args.top} --top-run {args.top_run} --top-commit {args.top_commit} \\"]
    if args.sources:
        command.append(f"    --sources {args.sources} \\")
    command.append(f"    --out {args.out}")
    write_report(out, tile, top, breakdown, model, liberty, spots, tile_nodes, pictures, command)
    print(f"ir_report: wrote {out}, {pictures[tile['name']]} and {pictures[top['name']]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
