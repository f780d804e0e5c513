import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import odb

SETTINGS = Path(__file__).with_name("check_targets.toml")
REGISTER = re.compile(r"(SDF|DFF|DLL)")
CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
# physical-only cells, left out of the cell counts
PHYSICAL = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
            "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


def targets(section):
    with open(SETTINGS, "rb") as handle:
        return tomllib.load(handle)[section]


def plain(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.misses = []

    def figure(self, name, value):
        if isinstance(value, float):
            value = f"{value:.3f}"
        print(f"FIGURE {name} {value}", flush=True)

    def miss(self, item, detail):
        print(f"MISS {item}: {detail}", flush=True)
        if item not in self.misses:
            self.misses.append(item)

    def unreadable(self, detail):
        print(f"FAIL read: {detail}", flush=True)
        sys.exit(2)

    def finish(self):
        if self.misses:
            print("FAIL " + " ".join(self.misses), flush=True)
            sys.exit(1)
        print("PASS", flush=True)
        sys.exit(0)


def load(report, def_path, extra_lefs):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        report.unreadable("FLOW_HOME is not set")
    lef_dir = Path(flow) / "platforms/asap7/lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"] + [lef_dir / name for name in CELL_LEFS]
    lefs += sorted(lef_dir.glob("fake*.lef")) + [Path(path) for path in extra_lefs]
    for path in lefs + [Path(def_path)]:
        if not path.is_file() or path.stat().st_size == 0:
            report.unreadable(f"{path} is missing or empty")

    # the reader aborts the process on a malformed DEF, and the launcher then gives the verdict
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(lefs[0]))
    for path in lefs[1:]:
        if odb.read_lef(db, str(path)) is None:
            report.unreadable(f"{path} holds no cells")
    odb.read_def(db.getTech(), str(def_path))
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        report.unreadable(f"{def_path} holds no design")
    return db, block


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def covered(target, rects):
    clipped = [(max(r[0], target[0]), max(r[1], target[1]), min(r[2], target[2]), min(r[3], target[3]))
               for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= x0 and r[2] >= x1)
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                area += (x1 - x0) * (y1 - y0)
                top = y1
            elif y1 > top:
                area += (x1 - x0) * (y1 - top)
                top = y1
    return area >= (target[2] - target[0]) * (target[3] - target[1])


def flow_setting(report, path, name):
    # make expands the settings, with the includes of the flow's config
    rule = f"print-setting:\n\t@echo $({name})\n"
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(path), "-f", "-", "print-setting"],
                                input=rule, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.unreadable(f"{path}: {error}")
    value = result.stdout.strip()
    if result.returncode or not value:
        report.unreadable(f"{path} does not set {name}: {result.stderr.strip()[:200]}")
    return value


def level(layer):
    return layer.getRoutingLevel() if layer else 0


def via_top(via):
    return level(via.getTopLayer()) if via else 0


# routing level, layer or via name and box of every segment and via
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via_top(via), via.getName(), box(shape)
            else:
                layer = shape.getTechLayer()
                yield level(layer), layer.getName(), box(shape)


def special_shapes(net):
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                yield via_top(via), via.getName(), box(shape)
            else:
                layer = shape.getTechLayer()
                yield level(layer), layer.getName(), box(shape)


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def pin_side(shape, die, tolerance):
    distances = {
        "west": shape[0] - die[0],
        "east": die[2] - shape[2],
        "south": shape[1] - die[1],
        "north": die[3] - shape[3],
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def check_layers(report, block, limit_name, flow_config):
    limit = block.getTech().findLayer(limit_name)
    if limit is None:
        report.unreadable(f"layer {limit_name} is not in the technology")
    top = level(limit)
    wires, pins = [], []
    for net in block.getNets():
        if is_supply(net):
            continue
        for shapes in (wire_shapes(net), special_shapes(net)):
            for shape_level, name, _ in shapes:
                if shape_level > top:
                    wires.append(f"{plain(net.getName())} on {name}")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                if level(shape.getTechLayer()) > top:
                    pins.append(f"{plain(term.getName())} on {shape.getTechLayer().getName()}")
    report.figure("signal_shapes_above_top_layer", len(wires))
    report.figure("ports_above_top_layer", len(pins))
    if wires:
        report.miss("layers", f"{len(wires)} signal shapes above {limit_name}, first {wires[0]}")
    if pins:
        report.miss("layers", f"{len(pins)} port shapes above {limit_name}, first {pins[0]}")

    # the router's own limit, where the flow's settings are given
    if flow_config:
        setting = flow_setting(report, flow_config, "MAX_ROUTING_LAYER")
        layer = block.getTech().findLayer(setting)
        report.figure("router_top_layer", setting)
        if layer is None or level(layer) > top:
            report.miss("layers", f"the flow routes up to {setting}, above {limit_name}")


def midpoint(inst):
    shape = box(inst.getBBox())
    return (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2


def output_term(inst):
    return next((term for term in inst.getITerms() if term.isOutputSignal()), None)


# every other pin on the net of a pin, with the ports
def other_pins(term):
    net = term.getNet()
    if net is None:
        return []
    pins = [f"{plain(other.getInst().getName())}/{other.getMTerm().getName()}" for other in net.getITerms()
            if other.getId() != term.getId()]
    return pins + [f"port {plain(port.getName())}" for port in net.getBTerms()]


def is_repeater(master):
    pins = [term.getIoType() for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
    return sorted(pins) == ["INPUT", "OUTPUT"]


# why a clock pin is not on the port's tree of buffers and inverters, or None
def clock_fault(term, port):
    net = term.getNet()
    if net is None:
        return "is open"
    for _ in range(64):
        ports = [plain(bterm.getName()) for bterm in net.getBTerms()]
        if port in ports:
            return None
        if ports:
            return f"reaches port {ports[0]}, not {port}"
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return f"reaches {plain(net.getName())}, which has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        if not is_repeater(inst.getMaster()):
            return (f"reaches {plain(net.getName())}, driven by {inst.getMaster().getName()} "
                    f"{plain(inst.getName())}, not a buffer or inverter")
        net = next(other for other in inst.getITerms() if other.isInputSignal()).getNet()
        if net is None:
            return f"reaches {plain(inst.getName())}, whose input is open"
    return f"does not reach {port} within 64 stages"


SPARE_NAME = re.compile(r"spare_(\d{2,})_(tie|([a-z0-9]+)_\d+)")
SCAN_PINS = ("SI", "SE")
SPARE_FAULTS = {
    "spare_ties": "faults on the spares' tie nets",
    "spare_inputs": "spare inputs off their cluster's tie net",
    "spare_outputs": "spare outputs drive a net",
    "spare_scan": "pins put a spare flop on a scan path",
    "spare_clock": "spare clock pins off the ungated clock tree",
    "used_idle": "spares listed as used are not in use",
}


# used spares, by name and line
def read_used_spares(report, path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        report.miss("used_list", f"the list of used spares cannot be read: {error}")
        return {}
    listed = {}
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        name = plain(line.split("\t")[0])
        if not re.fullmatch(r"[^\s#]+", name):
            faults.append(f"line {number} holds no instance name in its first column: {line[:60]!r}")
        elif name in listed:
            faults.append(f"{name} is listed on lines {listed[name]} and {number}")
        else:
            listed[name] = number
    if not listed and not faults:
        faults.append(f"{path} lists no spare")
    if faults:
        report.miss("used_list", f"{len(faults)} faults in {path}, first {faults[0]}")
    return listed


# first scan pin or port behind an output, through buffers and inverters
def scan_load(term):
    nets, seen = [term.getNet()], set()
    for _ in range(64):
        following = []
        for net in nets:
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for port in net.getBTerms():
                if plain(port.getName()).startswith("scan_"):
                    return f"port {plain(port.getName())}"
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                pin = load.getMTerm().getName()
                if pin in SCAN_PINS or pin.startswith("scan_"):
                    return f"{plain(load.getInst().getName())}/{pin}"
                if is_repeater(load.getInst().getMaster()):
                    following += [out.getNet() for out in load.getInst().getITerms() if out.isOutputSignal()]
        nets = following
    return None


# spare counts, clusters and pin rules
def check_spares(report, block, minimum, listed=None):
    plan = targets("spares")
    port = plan["clock_port"]
    dbu_per_um = float(block.getDbUnitsPerMicron())

    clusters = defaultdict(dict)
    misnamed = []
    spares = set()
    by_kind = defaultdict(int)
    by_master = defaultdict(int)
    area = 0
    level_cells = 0
    named = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() and master.getType() not in PHYSICAL:
            level_cells += 1
        name = plain(inst.getName())
        if listed and name in listed:
            named[name] = inst
        if not name.startswith("spare_"):
            continue
        spares.add(name)
        by_master[master.getName()] += 1
        area += master.getWidth() * master.getHeight()
        found = SPARE_NAME.fullmatch(name)
        if not found or found.group(1) != f"{int(found.group(1)):02d}":
            misnamed.append(name)
            continue
        by_kind[found.group(3) or "tie"] += 1
        clusters[found.group(1)][found.group(2)] = inst

    report.figure("spare_clusters", len(clusters))
    report.figure("spare_cells", len(spares))
    for kind in list(plan["kinds"]) + ["tie"]:
        report.figure(f"spare_{kind}", by_kind[kind])
    for master in sorted(by_master):
        report.figure(f"spare_master_{master}", by_master[master])
    report.figure("spare_area_um2", area / dbu_per_um**2)
    report.figure("spare_share_pct", 100.0 * len(spares) / level_cells if level_cells else 0.0)

    # spares listed as used
    used = set()
    if listed is not None:
        wrong = []
        for name in listed:
            found = SPARE_NAME.fullmatch(name)
            if name not in named:
                wrong.append(f"{name} is not an instance")
            elif name not in spares or name in misnamed or found.group(2) == "tie":
                wrong.append(f"{name} is {named[name].getMaster().getName()}, not a spare named spare_C_KIND_I")
            elif not named[name].isPlaced():
                wrong.append(f"{name} is not placed")
            else:
                used.add(name)
        if wrong:
            report.miss("used_names", f"{len(wrong)} of {len(listed)} listed spares are wrong, first {wrong[0]}")
    if not spares:
        report.miss("spare_count", f"no spare cells, since no instance is named spare_*, "
                    f"but the plan asks for at least {minimum} clusters")
        return spares
    if len(clusters) < minimum:
        report.miss("spare_count", f"{len(clusters)} spare clusters, at least {minimum} planned")

    # every cluster complete, full or reach, numbered from 00
    full_mix = {f"{kind}_{index}": entry["master"] for kind, entry in plan["kinds"].items()
                for index in range(entry["count"])}
    full_mix["tie"] = plan["tie"]
    reach_mix = {f"{kind}_0": plan["kinds"][kind]["master"] for kind in plan["reach_kinds"]}
    reach_mix["tie"] = plan["tie"]
    broken = [f"{name} is not named spare_C_KIND_I or spare_C_tie" for name in misnamed]
    numbers = sorted(int(cluster) for cluster in clusters)
    if numbers:
        broken += [f"cluster {gap:02d} is missing" for gap in sorted(set(range(numbers[-1] + 1)) - set(numbers))]
    reach_clusters = 0
    for cluster, cells in sorted(clusters.items()):
        mix = full_mix
        if set(cells) <= set(reach_mix):
            mix = reach_mix
            reach_clusters += 1
        for label, master in mix.items():
            inst = cells.get(label)
            if inst is None:
                broken.append(f"cluster {cluster} has no spare_{cluster}_{label}")
            elif inst.getMaster().getName() != master:
                broken.append(f"spare_{cluster}_{label} is {inst.getMaster().getName()}, not {master}")
        broken += [f"spare_{cluster}_{label} is not in the mix" for label in sorted(set(cells) - set(mix))]
    report.figure("spare_reach_clusters", reach_clusters)
    report.figure("spare_cluster_faults", len(broken))
    if broken:
        report.miss("spare_clusters", f"{len(broken)} faults in the spare clusters, first {broken[0]}")

    # every register of the level within reach of a spare, as placed
    reach = plan["reach_um"] * dbu_per_um
    placed = [midpoint(inst) for cells in clusters.values() for inst in cells.values() if inst.isPlaced()]
    farthest, farthest_name = 0.0, None
    for inst in block.getInsts():
        name = plain(inst.getName())
        if name in spares or not REGISTER.match(inst.getMaster().getName()) or not inst.isPlaced():
            continue
        x, y = midpoint(inst)
        nearest = min((math.hypot(x - sx, y - sy) for sx, sy in placed), default=math.inf)
        if nearest > farthest:
            farthest, farthest_name = nearest, name
    report.figure("spare_reach_max_um", farthest / dbu_per_um)
    if farthest > reach:
        report.miss("spare_reach", f"{farthest_name} is {farthest / dbu_per_um:.1f} um from the nearest spare, "
                    f"limit {plan['reach_um']} um")

    # ties, inputs, outputs and clocks
    faults = defaultdict(list)
    used_kinds = defaultdict(int)
    for cluster, cells in sorted(clusters.items()):
        tie = cells.get("tie")
        tie_output = output_term(tie) if tie else None
        low = tie_output.getNet() if tie_output else None
        if tie is not None and low is None:
            faults["spare_ties"].append(f"spare_{cluster}_tie drives no net")
        if low is not None:
            low_name = plain(low.getName())
            for term in low.getITerms():
                owner = f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"
                if term.getId() == tie_output.getId():
                    continue
                if term.isOutputSignal():
                    faults["spare_ties"].append(f"{low_name} is also driven by {owner}")
                elif not owner.startswith(f"spare_{cluster}_"):
                    faults["spare_ties"].append(f"{low_name} also loads {owner}, outside cluster {cluster}")
            faults["spare_ties"] += [f"{low_name} reaches port {plain(port_term.getName())}"
                                     for port_term in low.getBTerms()]
        wanted = plain(low.getName()) if low is not None else f"a tie net of spare_{cluster}_tie"

        for label, inst in sorted(cells.items()):
            if label == "tie":
                continue
            name = f"spare_{cluster}_{label}"
            flop = any(term.getSigType() == "CLOCK" for term in inst.getMaster().getMTerms())
            active = False
            for term in inst.getITerms():
                pin = term.getMTerm().getName()
                net = term.getNet()
                if term.isInputSignal() and term.getMTerm().getSigType() == "CLOCK":
                    fault = clock_fault(term, port)
                    if fault:
                        faults["spare_clock"].append(f"{name}/{pin} {fault}")
                elif term.isInputSignal():
                    if net is None or low is None or net.getId() != low.getId():
                        active = True
                        where = "is open" if net is None else f"is on {plain(net.getName())}"
                        item = "spare_scan" if flop and pin in SCAN_PINS else "spare_inputs"
                        if name not in used or item == "spare_scan":
                            faults[item].append(f"{name}/{pin} {where}, not {wanted}")
                elif term.isOutputSignal():
                    others = other_pins(term)
                    if others:
                        active = True
                        item = "spare_scan" if flop else "spare_outputs"
                        reached = scan_load(term) if flop and name in used else None
                        if name not in used:
                            faults[item].append(f"{name}/{pin} drives {plain(net.getName())}, "
                                                f"which reaches {len(others)} pins, first {others[0]}")
                        elif reached:
                            faults[item].append(f"{name}/{pin} drives {plain(net.getName())}, "
                                                f"which reaches {reached}")
            if name in used and active:
                used_kinds[label.rsplit("_", 1)[0]] += 1
            elif name in used:
                faults["used_idle"].append(f"{name} has every input on {wanted} and drives no pin")
    if listed is not None:
        report.figure("spare_used", sum(used_kinds.values()))
        for kind in plan["kinds"]:
            report.figure(f"spare_used_{kind}", used_kinds[kind])
    for item, label in SPARE_FAULTS.items():
        if faults[item]:
            report.miss(item, f"{len(faults[item])} {label}, first {faults[item][0]}")
    return spares
