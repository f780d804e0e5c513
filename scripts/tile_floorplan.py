import argparse
import fnmatch
import re
from collections import defaultdict

from layout_common import (PHYSICAL, Report, box, check_layers, check_spares, covered, inside, is_supply, level,
                           load, overlap, pin_side, plain, special_shapes, targets, wire_shapes)

FLOPS = ("DFF*", "SDF*", "ASYNC_DFF*")

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--flow-config", help="the flow's config.mk, to hold its router to the layer limit")
args = parser.parse_args()

report = Report()
target = targets("tile")
_, block = load(report, args.def_path, args.lef)
dbu_per_um = float(block.getDbUnitsPerMicron())

# outline
die = box(block.getDieArea())
rows = [box(row.getBBox()) for row in block.getRows()]
if not rows:
    report.unreadable("the design has no rows")
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
mid_x = (core[0] + core[2]) / 2
mid_y = (core[1] + core[3]) / 2
quadrants = {
    "sw": (core[0], core[1], mid_x, mid_y),
    "se": (mid_x, core[1], core[2], mid_y),
    "nw": (core[0], mid_y, mid_x, core[3]),
}
notch = (mid_x, mid_y, die[2], die[3])
west_half = (die[0], die[1], mid_x, die[3])

aspect = (die[2] - die[0]) / (die[3] - die[1])
report.figure("die_width_um", (die[2] - die[0]) / dbu_per_um)
report.figure("die_height_um", (die[3] - die[1]) / dbu_per_um)
report.figure("aspect_ratio", aspect)
if abs(aspect - target["aspect_ratio"]) > target["aspect_tolerance"]:
    report.miss("outline", f"bounding box is {aspect:.3f}:1, not {target['aspect_ratio']}:1")

# utilization over the l-shaped core
row_area = {name: sum(overlap(row, region) for row in rows) for name, region in quadrants.items()}
core_area = sum(row_area.values())
cells = 0.0
tap_area = 0.0
quadrant_area = defaultdict(float)
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_WELLTAP":
        tap_area += master.getWidth() * master.getHeight()
    if master.getType() in PHYSICAL or not master.isCore():
        continue
    cells += master.getWidth() * master.getHeight()
    if not inst.isPlaced():
        unplaced.append(plain(inst.getName()))
        continue
    for name, region in quadrants.items():
        quadrant_area[name] += overlap(box(inst.getBBox()), region)

utilization = 100.0 * cells / core_area
report.figure("core_area_um2", core_area / dbu_per_um**2)
report.figure("cell_area_um2", cells / dbu_per_um**2)
report.figure("tap_area_um2", tap_area / dbu_per_um**2)
report.figure("utilization_pct", utilization)
if abs(utilization - target["utilization_pct"]) > target["utilization_tolerance_pct"]:
    report.miss("utilization", f"{utilization:.1f}% of the core, target {target['utilization_pct']}% "
                f"within {target['utilization_tolerance_pct']} points")

# quadrants and group regions need every cell placed
placed = not unplaced
if not placed:
    report.miss("placement", f"{len(unplaced)} cells are not placed, first {unplaced[0]}, "
                "so quadrants and groups are not judged")
for name in quadrants:
    if not placed:
        continue
    value = 100.0 * quadrant_area[name] / row_area[name] if row_area[name] else 0.0
    report.figure(f"utilization_{name}_pct", value)
    if abs(value - target["utilization_pct"]) > target["quadrant_tolerance_pct"]:
        report.miss("quadrants", f"{name} quadrant at {value:.1f}%, target {target['utilization_pct']}% "
                    f"within {target['quadrant_tolerance_pct']} points")

# notch: no cells, wiring, straps or ports
def depth(shape):
    return min(shape[2] - notch[0], shape[3] - notch[1]) / dbu_per_um


notch_found = {"cells": [], "signal shapes": [], "supply shapes": [], "ports": []}
for inst in block.getInsts():
    shape = box(inst.getBBox())
    if inst.isPlaced() and overlap(shape, notch):
        notch_found["cells"].append((plain(inst.getName()), depth(shape)))
for net in block.getNets():
    for _, layer, shape in wire_shapes(net):
        if overlap(shape, notch):
            notch_found["signal shapes"].append((f"{plain(net.getName())} on {layer}", depth(shape)))
    for _, layer, shape in special_shapes(net):
        if overlap(shape, notch):
            kind = "supply shapes" if is_supply(net) else "signal shapes"
            notch_found[kind].append((f"{plain(net.getName())} on {layer}", depth(shape)))
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            if overlap(box(shape), notch):
                notch_found["ports"].append((plain(term.getName()), depth(box(shape))))
for kind, found in notch_found.items():
    report.figure(f"notch_{kind.replace(' ', '_')}", len(found))
    if found:
        label, deepest = max(found, key=lambda entry: entry[1])
        report.miss("notch", f"{len(found)} {kind} in the notch, deepest {label} at {deepest:.3f} um in")

# keep-outs over the notch, for the stages that follow
placement_keepout = [box(blockage.getBBox()) for blockage in block.getBlockages()]
if not covered(notch, placement_keepout):
    report.miss("keepouts", "no placement blockage covers the notch")
top_level = level(block.getTech().findLayer(target["top_signal_layer"]))
for layer in block.getTech().getLayers():
    if layer.getType() != "ROUTING" or not 0 < level(layer) <= top_level:
        continue
    obstructions = [box(obstruction.getBBox()) for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer() == layer]
    if not covered(notch, obstructions):
        report.miss("keepouts", f"no obstruction covers the notch on {layer.getName()}")

# counter groups
group_region = {name: ("west half", west_half) for name in target["groups"]["west"]}
group_region.update({name: ("south-east quadrant", quadrants["se"]) for name in target["groups"]["south_east"]})
pattern = re.compile(r"^(" + "|".join(map(re.escape, group_region)) + r")([./_\[]|$)")
group_cells = defaultdict(int)
misplaced = defaultdict(list)
for inst in block.getInsts():
    name = plain(inst.getName())
    found = pattern.match(name)
    if not found:
        continue
    group = found.group(1)
    group_cells[group] += 1
    label, region = group_region[group]
    if placed and not inside(box(inst.getBBox()), region):
        misplaced[group].append(name)
for group, (label, _) in group_region.items():
    report.figure(f"{group}_cells", group_cells[group])
    if not group_cells[group]:
        report.miss("groups", f"no cell named {group}")
    elif misplaced[group]:
        report.miss("groups", f"{len(misplaced[group])} cells of {group} outside the {label}, "
                    f"first {misplaced[group][0]}")

# ports on their edges
sides = {pattern: side for side, patterns in target["pins"].items() for pattern in patterns}
matched = defaultdict(int)
tolerance = target["pin_edge_tolerance_um"] * dbu_per_um
wrong_side = []
unknown = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(term.getName())
    base = name.split("[")[0]
    expected = [side for glob, side in sides.items() if fnmatch.fnmatchcase(base, glob)]
    for glob in sides:
        if fnmatch.fnmatchcase(base, glob):
            matched[glob] += 1
    if not expected:
        unknown.append(name)
        continue
    shapes = [box(shape) for pin in term.getBPins() for shape in pin.getBoxes()]
    if not shapes:
        wrong_side.append(f"{name} is not placed")
        continue
    found = {pin_side(shape, die, tolerance) for shape in shapes}
    if found != {expected[0]}:
        wrong_side.append(f"{name} on {'/'.join(sorted(found))}, not {expected[0]}")
if unknown:
    report.miss("pins", f"{len(unknown)} ports have no edge in the floorplan, first {unknown[0]}")
missing = [glob for glob in sides if not matched[glob]]
if missing:
    report.miss("pins", f"no port matches {', '.join(missing)}")
report.figure("ports_off_their_edge", len(wrong_side))
if wrong_side:
    report.miss("pins", f"{len(wrong_side)} ports off their edge, first {wrong_side[0]}")

# routing layers
check_layers(report, block, target["top_signal_layer"], args.flow_config)

# spare clusters, which count in the utilization above
spares = check_spares(report, block, target["spare_clusters_min"])


# scan chains
def pins_of(master, direction):
    return [term for term in master.getMTerms()
            if term.getIoType() == direction and term.getSigType() not in ("POWER", "GROUND")]


kinds = {}


def kind_of(master):
    name = master.getName()
    if name not in kinds:
        if any(fnmatch.fnmatchcase(name, glob) for glob in FLOPS):
            kinds[name] = "scan" if master.findMTerm("SI") else "flop"
        elif len(pins_of(master, "INPUT")) == 1 and len(pins_of(master, "OUTPUT")) == 1:
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"
    return kinds[name]


def source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "open", ""
        drivers = [term for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
        if len(drivers) + len(ports) != 1:
            return "several drivers or none", plain(net.getName())
        if ports:
            return "port", plain(ports[0].getName())
        inst = drivers[0].getInst()
        if plain(inst.getName()) in spares:
            return "spare", plain(inst.getName())
        kind = kind_of(inst.getMaster())
        if kind != "buffer":
            return kind, plain(inst.getName())
        net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
    return "loop", plain(net.getName())


def reached_ports(inst):
    ports = set()
    nets = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
    for _ in range(64):
        following = []
        for net in nets:
            ports.update(plain(term.getName()) for term in net.getBTerms() if term.getIoType() == "OUTPUT")
            for term in net.getITerms():
                if term.isInputSignal() and kind_of(term.getInst().getMaster()) == "buffer":
                    following += [out.getNet() for out in term.getInst().getITerms()
                                  if out.isOutputSignal() and out.getNet()]
        if not following:
            break
        nets = following
    return ports


scan_cells = {}
plain_flops = []
gates = []
for inst in block.getInsts():
    if plain(inst.getName()) in spares:
        continue
    kind = kind_of(inst.getMaster())
    if kind == "scan":
        scan_cells[plain(inst.getName())] = inst
    elif kind == "flop":
        plain_flops.append(plain(inst.getName()))
    elif inst.getMaster().getName().startswith("ICG"):
        gates.append(inst)
report.figure("scan_flops", len(scan_cells))
report.figure("non_scan_flops", len(plain_flops))

following = defaultdict(list)
stray = []
# before stitching, the flow ties each scan input to its own flop's output
own_loops = 0
for name, inst in scan_cells.items():
    kind, origin = source(inst.findITerm("SI"))
    if kind == "scan" and origin == name:
        own_loops += 1
        stray.append(f"{name} from its own output")
    elif (kind == "port" and re.fullmatch(r"scan_in\[\d+\]", origin)) or kind == "scan":
        following[origin].append(name)
    else:
        stray.append(f"{name} from {kind} {origin}")
report.figure("scan_inputs_on_own_output", own_loops)

if not following:
    report.figure("scan_chains", 0)
    report.miss("chains", f"not stitched: no scan input is driven by a flop or scan_in "
                f"({len(scan_cells)} scan flops, {len(plain_flops)} other flops)")
else:
    lengths = []
    on_chain = set()
    for k in range(target["scan_chains"]):
        start = f"scan_in[{k}]"
        node, length = start, 0
        while following.get(node):
            if len(following[node]) > 1:
                report.miss("chains", f"chain {k} branches after {node}")
                break
            name = following[node][0]
            if name in on_chain:
                report.miss("chains", f"chain {k} runs into {name} twice")
                break
            on_chain.add(name)
            node, length = name, length + 1
        lengths.append(length)
        if not length:
            report.miss("chains", f"{start} drives no scan flop")
            continue
        ends = reached_ports(scan_cells[node])
        if ends != {f"scan_out[{k}]"}:
            report.miss("chains", f"chain {k} ends at {', '.join(sorted(ends)) or 'no port'}, not scan_out[{k}]")
        elif not fnmatch.fnmatchcase(node, target["scan_end_flops"]):
            report.miss("chain_ends", f"chain {k} ends on {node}, which reset does not clear")
    extra = [name for name in following if name.startswith("scan_in[")
             and int(name[8:-1]) >= target["scan_chains"]]
    report.figure("scan_chains", sum(1 for length in lengths if length) + len(extra))
    report.figure("scan_chain_min_flops", min(lengths))
    report.figure("scan_chain_max_flops", max(lengths))
    if extra:
        report.miss("chains", f"more than {target['scan_chains']} chains, also {extra[0]}")
    if stray:
        report.miss("chains", f"{len(stray)} scan inputs not driven by a flop or scan_in, first {stray[0]}")
    loose = len(scan_cells) - len(on_chain)
    if loose:
        report.miss("chains", f"{loose} scan flops are on no chain from scan_in")
    if plain_flops:
        report.miss("chains", f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
    enables = [plain(inst.getName()) for inst in list(scan_cells.values()) + gates
               if source(inst.findITerm("SE")) != ("port", "scan_en")]
    report.figure("scan_enable_misses", len(enables))
    if enables:
        report.miss("scan_enable", f"{len(enables)} SE pins not on scan_en, first {enables[0]}")

report.finish()
