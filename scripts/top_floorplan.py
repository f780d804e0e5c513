import argparse
import math
import re

import odb
from layout_common import (REGISTER, Report, box, check_layers, check_spares, load, midpoint, other_pins, output_term,
                           pin_side, plain, read_used_spares, targets)


def hex_value(text):
    if not re.fullmatch(r"0[xX][0-9a-fA-F]+", text):
        raise argparse.ArgumentTypeError(f"{text!r} is not a hex value such as 0x03")
    return int(text, 16)


parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--flow-config", help="the flow's config.mk, to hold its router to the layer limit")
parser.add_argument("--used-spares", help="spares that a change of metal uses, one name a line in the first column")
parser.add_argument("--revision", type=hex_value, help="the revision that the tie cells must give, such as 0x03")
args = parser.parse_args()

report = Report()
target = targets("top")
_, block = load(report, args.def_path, args.lef)
dbu_per_um = float(block.getDbUnitsPerMicron())
die = box(block.getDieArea())

# tiles, two rows of four
count = target["tiles"]
tiles = {}
for inst in block.getInsts():
    found = re.fullmatch(re.escape(target["tile_prefix"]) + r"(\d+)", plain(inst.getName()))
    if found and inst.getMaster().getName() == target["tile_master"]:
        tiles[int(found.group(1))] = inst
report.figure("tiles", len(tiles))
missing = [k for k in range(count) if k not in tiles]
if missing or len(tiles) != count:
    report.miss("tiles", f"expected {target['tile_prefix']}0 to {count - 1} of {target['tile_master']}, "
                f"missing {', '.join(map(str, missing)) or 'none'}")
    report.finish()
unplaced = [k for k in range(count) if not tiles[k].isPlaced()]
if unplaced:
    report.miss("tiles", f"{target['tile_prefix']}{unplaced[0]} is not placed")
    report.finish()

south_row = list(range(count // 2))
north_row = list(range(count // 2, count))
bounds = {k: box(tiles[k].getBBox()) for k in tiles}
name = {k: target["tile_prefix"] + str(k) for k in tiles}

# orientation, r0 is n and r180 is s in the DEF
def_orient = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
for row, wanted in ((south_row, "R0"), (north_row, "R180")):
    for k in row:
        orient = tiles[k].getOrient()
        if orient != wanted:
            report.miss("orientation", f"{name[k]} is {def_orient.get(orient, orient)}, "
                        f"not {def_orient[wanted]}")

# rows and ring order
if max(bounds[k][3] for k in south_row) > min(bounds[k][1] for k in north_row):
    report.miss("rows", f"tiles {south_row[0]} to {south_row[-1]} are not all south of "
                f"tiles {north_row[0]} to {north_row[-1]}")
west_to_east = {
    "south": sorted(south_row, key=lambda k: bounds[k][0]),
    "north": sorted(north_row, key=lambda k: bounds[k][0]),
}
if west_to_east["south"] != south_row or west_to_east["north"] != north_row[::-1]:
    report.miss("ring_order", "tiles from west to east are "
                f"{west_to_east['south']} in the south row and {west_to_east['north']} in the north row")

# channels between neighbours
limit = target["channel_max_um"]
gaps = []
for row in west_to_east.values():
    for west, east in zip(row, row[1:]):
        gaps.append((f"{name[west]}_{name[east]}", (bounds[east][0] - bounds[west][2]) / dbu_per_um))
facing = 0
for south in south_row:
    for north in north_row:
        if min(bounds[south][2], bounds[north][2]) > max(bounds[south][0], bounds[north][0]):
            lower, upper = sorted((bounds[south], bounds[north]), key=lambda bound: bound[1])
            gaps.append((f"{name[south]}_{name[north]}", (upper[1] - lower[3]) / dbu_per_um))
            facing += 1
if not facing:
    report.miss("channels", "no tile of the north row stands above one of the south row")
for label, gap in gaps:
    report.figure(f"channel_{label}_um", gap)
    if gap < 0 or gap > limit:
        report.miss("channels", f"channel {label} is {gap:.3f} um, limit 0 to {limit} um")
report.figure("channel_max_um", max((gap for _, gap in gaps), default=0.0))

# notches face the channel between the rows
master = tiles[0].getMaster()
width, height = master.getWidth(), master.getHeight()
for row, other in ((south_row, north_row), (north_row, south_row)):
    other_centre = sum(bounds[k][1] + bounds[k][3] for k in other) / (2 * len(other))
    for k in row:
        corners = [odb.Point(width // 2, height // 2), odb.Point(width, height)]
        for corner in corners:
            tiles[k].getTransform().apply(corner)
        centre = (bounds[k][1] + bounds[k][3]) / 2
        notch = sum(corner.y() for corner in corners) / 2
        if (notch > centre) != (other_centre > centre):
            report.miss("notches", f"the notch of {name[k]} faces away from the channel between the rows")

# srams in the west column
column_edge = min(bounds[k][0] for k in tiles)
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == target["sram_master"]]
report.figure("srams", len(srams))
if len(srams) != target["srams"]:
    report.miss("srams", f"{len(srams)} instances of {target['sram_master']}, expected {target['srams']}")
for inst in srams:
    if not inst.isPlaced() or box(inst.getBBox())[2] > column_edge:
        report.miss("srams", f"{plain(inst.getName())} is not in the west column")

# ports on their edges
tolerance = target["pin_edge_tolerance_um"] * dbu_per_um
lanes = re.compile(re.escape(target["lanes_port"]) + r"\[(\d+)\]")
wrong_side = []
lane_ports = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    port = plain(term.getName())
    found = lanes.fullmatch(port)
    expected = "west"
    if found:
        lane_ports += 1
        tile = int(found.group(1)) // target["lane_bits_per_tile"]
        expected = "south" if tile in south_row else "north"
    shapes = [box(shape) for pin in term.getBPins() for shape in pin.getBoxes()]
    if not shapes:
        wrong_side.append(f"{port} is not placed")
        continue
    sides = {pin_side(shape, die, tolerance) for shape in shapes}
    if sides != {expected}:
        wrong_side.append(f"{port} on {'/'.join(sorted(sides))}, not {expected}")
report.figure("lane_ports", lane_ports)
report.figure("ports_off_their_edge", len(wrong_side))
if not lane_ports:
    report.miss("pins", f"no {target['lanes_port']} port")
if wrong_side:
    report.miss("pins", f"{len(wrong_side)} ports off their edge, first {wrong_side[0]}")

# scan chains end in a tile chain
ends = {}
for term in block.getBTerms():
    found = re.fullmatch(r"scan_out\[(\d+)\]", plain(term.getName()))
    if not found:
        continue
    net = term.getNet()
    driver = None
    for _ in range(64):
        if net is None:
            break
        outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(outputs) != 1:
            break
        driver = outputs[0]
        master = driver.getInst().getMaster().getName()
        if not (master.startswith("BUF") or master.startswith("HB")):
            break
        inputs = [iterm for iterm in driver.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    source = "nothing" if driver is None else \
        f"{plain(driver.getInst().getName())}/{driver.getMTerm().getName()}"
    inst_name = "" if driver is None else plain(driver.getInst().getName())
    in_tile = driver is not None and inst_name in {name[k] for k in tiles} \
        and driver.getMTerm().getName().startswith(target["scan_end_pin"] + "[")
    ends[int(found.group(1))] = (in_tile, source)
report.figure("scan_outputs", len(ends))
if len(ends) != target["scan_chains"]:
    report.miss("chain_ends", f"{len(ends)} scan_out ports, expected {target['scan_chains']}")
for chain, (in_tile, source) in sorted(ends.items()):
    if not in_tile:
        report.miss("chain_ends", f"scan_out[{chain}] is driven by {source}, not by a tile's chain")

# routing layers
check_layers(report, block, target["top_signal_layer"], args.flow_config)

# spare clusters
listed = read_used_spares(report, args.used_spares) if args.used_spares is not None else None
check_spares(report, block, target["spare_clusters_min"], listed)

# revision field, one pair of tie cells a bit
field = target["revision_ties"]
readers = field["readers"]
revision = target["revision"] if args.revision is None else args.revision
if revision >> field["bits"]:
    report.miss("revision_value", f"the revision 0x{revision:02X} does not fit in {field['bits']} bits")
cells = {plain(inst.getName()): inst for inst in block.getInsts() if plain(inst.getName()).startswith(readers)}
missing = []
unread = []
value = 0
farthest = None
for bit in range(field["bits"]):
    pair = {}
    for side in ("high", "low"):
        name = field[side].format(bit=bit)
        inst = cells.get(name)
        if inst is None:
            missing.append(name)
        elif inst.getMaster().getName() != field[f"{side}_master"]:
            report.miss("revision_ties", f"{name} is {inst.getMaster().getName()}, not {field[f'{side}_master']}")
        elif not inst.isPlaced():
            report.miss("revision_placement", f"{name} is not placed")
        else:
            pair[side] = inst
    if len(pair) != 2:
        unread.append(bit)
        continue

    # the bit's net is the one of the pair with loads
    driven = {}
    for side, inst in pair.items():
        term = output_term(inst)
        if term is not None and other_pins(term):
            driven[side] = term
    if len(driven) != 1:
        report.miss("revision_ties", f"bit {bit} is on {'both' if driven else 'neither'} of its tie cells")
        unread.append(bit)
        continue
    side, term = next(iter(driven.items()))
    net = term.getNet()
    if side == "high":
        value |= 1 << bit

    # Gate names of a flat netlist are not hierarchical, so each load must
    # lead, through logic alone, to a register of the reading module.
    for load in (other for other in net.getITerms() if other.getId() != term.getId()):
        reached, frontier, seen = set(), [load.getInst()], set()
        for _ in range(field["depth"]):
            ahead = []
            for inst in frontier:
                for out in (pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()):
                    if out.getNet().getBTerms():
                        reached.add("port")
                    for sink in out.getNet().getITerms():
                        cell = sink.getInst()
                        if sink.getId() == out.getId() or cell.getId() in seen:
                            continue
                        seen.add(cell.getId())
                        if REGISTER.match(cell.getMaster().getName()):
                            reached.add(plain(cell.getName()))
                        else:
                            ahead.append(cell)
            frontier = ahead
        if not any(name.startswith(readers) for name in reached):
            report.miss("revision_loads", f"bit {bit} on {plain(net.getName())} reaches "
                        f"{plain(load.getInst().getName())}, which leads to no register of "
                        f"{readers.rstrip('.')} within {field['depth']} gates")
    gates = [midpoint(other.getInst()) for other in net.getITerms() if other.getId() != term.getId()]
    if not gates:
        continue
    for inst in pair.values():
        x, y = midpoint(inst)
        distance = min(math.hypot(x - gate_x, y - gate_y) for gate_x, gate_y in gates) / dbu_per_um
        farthest = distance if farthest is None else max(farthest, distance)
        if distance > field["distance_um"]:
            report.miss("revision_placement", f"{plain(inst.getName())} is {distance:.1f} um from the nearest "
                        f"load of {plain(net.getName())}, limit {field['distance_um']} um")

if farthest is not None:
    report.figure("revision_tie_distance_max_um", farthest)
if missing:
    report.miss("revision_ties", f"{len(missing)} of {2 * field['bits']} revision tie cells are missing, "
                f"first {missing[0]}")
if unread:
    report.miss("revision_value", f"the revision cannot be read, since {len(unread)} of its {field['bits']} bits "
                f"have no single tie cell on a loaded net, first bit {unread[0]}")
else:
    report.figure("revision", f"0x{value:02X}")
    if value != revision:
        report.miss("revision_value", f"the revision reads 0x{value:02X}, not 0x{revision:02X}")

report.finish()
