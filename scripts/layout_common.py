import os
import subprocess
import sys
import tomllib
from pathlib import Path

import odb

SETTINGS = Path(__file__).with_name("check_targets.toml")
CELL_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]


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
