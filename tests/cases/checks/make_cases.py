#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

SITE = 54
ROW = 270
ROW_MASTERS = [
    "NAND2xp5", "INVx1", "FAx1", "XOR2xp5", "AO22x1", "NOR2xp33", "OAI21xp5", "BUFx2",
]


class Library:
    def __init__(self, lef_dir):
        self.sizes = {}
        self.pins = {}
        for path in Path(lef_dir).glob("asap7sc7p5t_28_*_1x_220121a.lef"):
            macro = pin = None
            for line in path.read_text().splitlines():
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin = words[1], None
                    self.pins[macro] = {}
                elif macro is None:
                    continue
                elif words[:1] == ["SIZE"]:
                    self.sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                    self.pins[macro][pin] = {}
                elif pin and words[:1] in (["DIRECTION"], ["USE"]):
                    self.pins[macro][pin][words[0]] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", macro]:
                    macro = None
        if not self.sizes:
            sys.exit(f"no cell sizes found under {lef_dir}")

    def width(self, master):
        return self.sizes[master][0]

    def pins_of(self, master, direction):
        return [(pin, entry.get("USE")) for pin, entry in self.pins[master].items()
                if entry.get("DIRECTION") == direction and entry.get("USE") not in ("POWER", "GROUND")]


def escape(name):
    return re.sub(r"([\[\].])", r"\\\1", name)


class Design:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.routes = {}
        self.special = {"VDD": [], "VSS": []}
        self.blockages = []
        self.rename = lambda name: name

    def add(self, name, master, x, y, orient="N"):
        self.components.append([name, master, x, y, orient])

    def connect(self, net, *terms):
        self.nets.setdefault(net, []).extend(terms)

    def move(self, term, net):
        for terms in self.nets.values():
            if term in terms:
                terms.remove(term)
        self.connect(net, term)

    def drop(self, name):
        self.components = [entry for entry in self.components if entry[0] != name]
        for net, terms in list(self.nets.items()):
            terms[:] = [term for term in terms if term[0] != name]
            if not terms:
                del self.nets[net]

    def pin(self, name, direction, side, offset, layer):
        half, depth = 12, 144
        x0, y0, x1, y1 = self.die
        if side == "west":
            place, rect = (x0, offset), (0, -half, depth, half)
        elif side == "east":
            place, rect = (x1, offset), (-depth, -half, 0, half)
        elif side == "south":
            place, rect = (offset, y0), (-half, 0, half, depth)
        else:
            place, rect = (offset, y1), (-half, -depth, half, 0)
        self.pins.append([name, direction, layer, rect, place])
        self.connect(name, ("PIN", name))

    def write(self, path):
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {self.name} ;",
            "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( {} {} ) ( {} {} ) ;".format(*self.die),
        ]
        for index, (x, y, sites, orient) in enumerate(self.rows):
            lines.append(f"ROW ROW_{index} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")

        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient in self.components:
            place = "UNPLACED" if orient is None else f"PLACED ( {x} {y} ) {orient}"
            lines.append(f"- {escape(self.rename(name))} {master} + {place} ;")
        lines.append("END COMPONENTS")

        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, layer, rect, place in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append("  + PORT + LAYER {} ( {} {} ) ( {} {} )".format(layer, *rect))
            lines.append("  + PLACED ( {} {} ) N ;".format(*place))
        lines.append("END PINS")

        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            for layer, rect in self.blockages:
                lines.append("- {} RECT ( {} {} ) ( {} {} ) ;".format(layer, *rect))
            lines.append("END BLOCKAGES")

        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for net, wires in self.special.items():
            use = "POWER" if net == "VDD" else "GROUND"
            lines.append(f"- {net} ( * {net} ) + USE {use}")
            for index, (layer, width, shape, start, end) in enumerate(wires):
                keyword = "  + ROUTED" if index == 0 else "  NEW"
                lines.append(f"{keyword} {layer} {width} + SHAPE {shape} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
            lines.append("  ;")
        lines.append("END SPECIALNETS")

        lines.append(f"NETS {len(self.nets)} ;")
        for net, terms in self.nets.items():
            text = " ".join(f"( {'PIN' if inst == 'PIN' else escape(self.rename(inst))} {pin} )" for inst, pin in terms)
            lines.append(f"- {net} {text} + USE SIGNAL")
            for index, (layer, start, end) in enumerate(self.routes.get(net, [])):
                keyword = "  + ROUTED" if index == 0 else "  NEW"
                lines.append(f"{keyword} {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
            lines.append("  ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        Path(path).write_text("\n".join(lines) + "\n")


GROUP_NAMES = {
    0: "u_group0/u_acc/{}",
    1: "u_group1.{}",
    2: "u_group2_{}",
    3: "u_group3/shadow[{}]",
    4: "u_group4.u_sel.{}",
    5: "u_group5/{}",
    6: "u_group6_{}",
    7: "u_group7.{}",
}


def group_cell(group, label):
    return GROUP_NAMES[group].format(label)


def spare_cells(plan, cluster, reach=False):
    tag = f"spare_{cluster:02d}"
    cells = [(f"{tag}_tie", plan["spares"]["tie"])]
    for kind, entry in plan["spares"]["kinds"].items():
        if reach and kind not in plan["spares"]["reach_kinds"]:
            continue
        count = 1 if reach else entry["count"]
        cells += [(f"{tag}_{kind}_{index}", entry["master"]) for index in range(count)]
    return cells


# as the placement ties a cluster: inputs on its tie net, the clock pin on the clock, outputs open
def tie_spares(design, library, cells, clock):
    tie, master = cells[0]
    low = tie.removesuffix("tie") + "low"
    design.connect(low, (tie, library.pins_of(master, "OUTPUT")[0][0]))
    for name, master in cells[1:]:
        for pin, use in library.pins_of(master, "INPUT"):
            design.connect(clock if use == "CLOCK" else low, (name, pin))


def tile(library, plan, fault=None):
    margin = 2 * ROW
    rows = 57
    sites = 377
    core_width, core_height = sites * SITE, rows * ROW
    east_margin = margin + (3000 if fault == "outline" else 0) + (40000 if fault == "spare_far" else 0)
    die = (0, 0, margin + core_width + east_margin, 2 * margin + core_height)
    design = Design("pmu_tile", die)
    core_x0, core_y0 = margin, margin
    core_x1 = core_x0 + core_width
    mid_x = core_x0 + core_width / 2
    mid_y = core_y0 + core_height / 2
    west_end = core_x0 + int((mid_x - core_x0) // SITE) * SITE
    east_start = core_x0 + -int(-(mid_x - core_x0) // SITE) * SITE

    density = {"SW": 0.70, "SE": 0.70, "NW": 0.70}
    if fault == "utilization":
        density = {"SW": 0.80, "SE": 0.80, "NW": 0.80}
    if fault == "quadrants":
        density = {"SW": 0.53, "SE": 0.90, "NW": 0.70}

    # rows: the row that holds the mid line is cut at the notch too
    segments = []
    for row in range(rows):
        y = core_y0 + row * ROW
        orient = "N" if row % 2 == 0 else "FS"
        if y + ROW <= mid_y:
            design.rows.append((core_x0, y, sites, orient))
            segments.append(("SW", row, y, orient, core_x0, west_end))
            segments.append(("SE", row, y, orient, east_start, core_x1))
        else:
            design.rows.append((core_x0, y, (west_end - core_x0) // SITE, orient))
            segments.append(("NW" if y >= mid_y else "SW", row, y, orient, core_x0, west_end))

    # named cells that carry the chains, the ring and the clock gates
    special = {"W": [], "E": []}
    chains = []
    for group in range(8):
        side = "W" if group < 5 else "E"
        last = "acc_reg_2" if (fault == "chain_end" and group == 4) else "u_counter.count_reg_2"
        flops = [group_cell(group, label) for label in ("acc_reg_0", "acc_reg_1", last)]
        chains.append(flops)
        special[side] += [(name, "SDFHx1_ASAP7_75t_R") for name in flops]
        special[side] += [(group_cell(group, f"load_inv_{index}"), "INVx1_ASAP7_75t_R") for index in range(3)]
        special[side].append((group_cell(group, "clock_gate"), "ICGx1_ASAP7_75t_R"))
        special[side].append((group_cell(group, "sum_nand"), "NAND2xp5_ASAP7_75t_R"))
    special["W"] += [(f"u_scan/in_buf_{k}", "BUFx2_ASAP7_75t_R") for k in range(8)]
    special["E"] += [(f"u_scan/out_buf_{k}", "BUFx2_ASAP7_75t_R") for k in range(8)]
    special["W"].append(("u_ring/in_buf", "BUFx2_ASAP7_75t_R"))
    special["E"].append(("u_ring/out_buf", "BUFx2_ASAP7_75t_R"))
    special["W"].append(("u_scan/tie_low", "TIELOx1_ASAP7_75t_R"))
    special["W"] += [("clkbuf_0_clk", "BUFx2_ASAP7_75t_R"), ("clkbuf_1_0_clk", "BUFx2_ASAP7_75t_R")]
    if fault == "spare_clock":
        special["W"].append(("u_clk/gate_buf", "BUFx2_ASAP7_75t_R"))

    # a register beyond every spare's reach
    if fault == "spare_far":
        design.add("u_far/flop_reg", "SDFHx1_ASAP7_75t_R", die[2] - 3000, margin, "N")

    # spare clusters, one at every third row segment
    clusters = plan["tile"]["spare_clusters_min"]
    if fault == "spare_few":
        clusters -= 1
    if fault == "spare_none":
        clusters = 0
    waiting = [spare_cells(plan, cluster) for cluster in range(clusters)]

    # fill each segment to its density, taps first, named cells ahead of plain logic
    count = {"W": 0, "E": 0}
    sl_period = 2 if fault == "slvt" else 8
    for index, (region, row, y, orient, x0, x1) in enumerate(segments):
        side = "E" if region == "SE" else "W"
        if index % 3 == 1 and waiting:
            special[side][0:0] = waiting.pop(0)
        design.add(f"TAP_{region}_{row}", "TAPCELL_ASAP7_75t_R", x0, y, orient)
        start = x0 + library.width("TAPCELL_ASAP7_75t_R")
        x, placed = start, 0
        while True:
            if special[side]:
                name, master = special[side][0]
            else:
                index = count[side]
                base = ROW_MASTERS[index % len(ROW_MASTERS)]
                master = base + ("_ASAP7_75t_SL" if index % sl_period == 0 else "_ASAP7_75t_R")
                if side == "W":
                    groups = [0, 1, 2, 3, 4, None]
                else:
                    groups = [5, 6, 7, None]
                group = groups[index % len(groups)]
                label = f"logic_{side.lower()}{index}"
                name = f"u_ring/{label}" if group is None else group_cell(group, label)
            width = library.width(master)
            if x + width > x1:
                break
            if special[side]:
                special[side].pop(0)
            else:
                count[side] += 1
            design.add(name, master, x, y, orient)
            placed += width
            x += width
            # gap to hold the density; a decap fills some gaps and must not count
            target = start + -int(-placed / density[region] // SITE) * SITE
            if target - x >= library.width("DECAPx2_ASAP7_75t_R") and count[side] % 5 == 0:
                design.add(f"DECAP_{region}_{row}_{x}", "DECAPx2_ASAP7_75t_R", x, y, orient)
            x = max(x, target)
    if special["W"] or special["E"] or waiting:
        sys.exit("tile case: named cells did not fit")

    if fault == "notch_cell":
        design.add("u_ring/stray", "INVx1_ASAP7_75t_R", east_start + 20 * SITE, core_y0 + 45 * ROW, "N")
    if fault == "group_south_east":
        entry = next(c for c in design.components if c[0].startswith(group_cell(6, "logic")))
        entry[2], entry[3] = core_x0 + 40 * SITE, core_y0 + 10 * ROW
    if fault == "group_west":
        entry = next(c for c in design.components if c[0].startswith(group_cell(1, "logic")))
        entry[2], entry[3] = east_start + 40 * SITE, core_y0 + 10 * ROW
    if fault == "group_missing":
        design.rename = lambda name: name.replace("u_group3", "u_grp3")

    # pins
    west = ["clk", "rst_n", "trig", "trig_skip", "cfg_sel", "cfg_wr", "cfg_addr[0]", "cfg_wdata[0]",
            "tile_id[0]", "tile_id[1]", "tile_id[2]", "ring_in_valid", "ring_in_last", "ring_in_data[0]",
            "scan_en"] + [f"scan_in[{k}]" for k in range(8)]
    west_out = ["cfg_rdata[0]", "ring_in_credit"]
    east = ["ring_out_valid", "ring_out_last", "ring_out_data[0]"] + [f"scan_out[{k}]" for k in range(8)]
    east_in = ["ring_out_credit"]
    south = [f"ev_inc[{k}]" for k in range(8)]
    step = 540
    for index, name in enumerate(west + west_out):
        direction = "OUTPUT" if name in west_out else "INPUT"
        design.pin(name, direction, "west", core_y0 + 1000 + index * step, "M4")
    for index, name in enumerate(east + east_in):
        direction = "INPUT" if name in east_in else "OUTPUT"
        side = "west" if (fault == "pin_side" and name == "scan_out[3]") else "east"
        offset = core_y0 + 500 + index * 360
        if side == "west":
            offset = core_y0 + 1000 + (len(west) + len(west_out)) * step
        design.pin(name, direction, side, offset, "M4")
    for index, name in enumerate(south):
        layer = "M7" if (fault == "layer_pin" and index == 2) else "M5"
        design.pin(name, "INPUT", "south", core_x0 + 2000 + index * 2000, layer)
    if fault == "pin_unknown":
        design.pin("debug_out", "OUTPUT", "west", core_y0 + 14000, "M4")

    # scan chains
    stitched = fault != "not_stitched"
    for k, flops in enumerate(chains):
        design.connect(f"scan_in[{k}]", (f"u_scan/in_buf_{k}", "A"))
        previous = (f"u_scan/in_buf_{k}", "Y")
        for index, flop in enumerate(flops):
            if fault == "chain_broken" and k == 3 and index == 1:
                previous = (group_cell(k, "sum_nand"), "Y")
            # the flow ties each scan input to its own flop's output until the chains are stitched
            if stitched:
                design.connect(f"scan_{k}_{index}", previous, (flop, "SI"))
            else:
                design.connect(f"q_{k}_{index}", (flop, "SI"))
            design.connect("scan_en", (flop, "SE"))
            design.connect("clk", (flop, "CLK"))
            previous = (flop, "QN")
            design.connect(f"q_{k}_{index}", previous, (group_cell(k, f"load_inv_{index}"), "A"))
        end = 7 - k if (fault == "chain_crossed" and k in (2, 5)) else k
        design.connect(f"q_{k}_2" if stitched else "scan_tie", (f"u_scan/out_buf_{end}", "A"))
        design.connect(f"scan_out[{end}]", (f"u_scan/out_buf_{end}", "Y"))
        design.connect("scan_en", (group_cell(k, "clock_gate"), "SE"))
        design.connect("clk", (group_cell(k, "clock_gate"), "CLK"))
    if not stitched:
        design.connect("scan_tie", ("u_scan/tie_low", "L"))

    # spares: odd clusters clocked behind two tree buffers
    design.connect("clk", ("clkbuf_0_clk", "A"))
    design.connect("clknet_0_clk", ("clkbuf_0_clk", "Y"), ("clkbuf_1_0_clk", "A"))
    design.connect("clknet_1_0_clk", ("clkbuf_1_0_clk", "Y"))
    for cluster in range(clusters):
        tie_spares(design, library, spare_cells(plan, cluster), "clknet_1_0_clk" if cluster % 2 else "clk")
    logic = [entry[0] for entry in design.components if entry[0].startswith("u_ring/logic")]
    if fault == "spare_incomplete":
        design.drop("spare_07_xor2_0")
    if fault == "spare_master":
        next(entry for entry in design.components if entry[0] == "spare_08_inv_0")[1] = "INVx1_ASAP7_75t_R"
    if fault == "spare_output":
        design.connect("spare_out", ("spare_03_nand2_0", "Y"), (logic[0], "A"))
    if fault == "spare_input":
        design.move(("spare_04_nor2_1", "B"), "ring_hop")
    if fault == "spare_tie_load":
        design.connect("spare_02_low", (logic[1], "A"))
    if fault == "spare_clock":
        design.connect("gclk_2", (group_cell(2, "clock_gate"), "GCLK"), ("u_clk/gate_buf", "A"))
        design.connect("gclk_2_buf", ("u_clk/gate_buf", "Y"))
        design.move(("spare_01_dff_0", "CLK"), "gclk_2_buf")
    if fault == "spare_flop_si":
        design.move(("spare_05_dff_0", "SI"), "scan_2_1")
    if fault == "spare_flop_se":
        design.move(("spare_05_dff_0", "SE"), "scan_en")
    if fault == "spare_flop_chain":
        design.move(("spare_05_dff_0", "SI"), "scan_2_1")
        design.move((chains[2][1], "SI"), "spare_chain")
        design.connect("spare_chain", ("spare_05_dff_0", "QN"))

    # ring along the south half
    design.connect("ring_in_valid", ("u_ring/in_buf", "A"))
    design.connect("ring_hop", ("u_ring/in_buf", "Y"), ("u_ring/out_buf", "A"))
    design.connect("ring_out_valid", ("u_ring/out_buf", "Y"))
    ring_y = core_y0 + 12 * ROW + 135
    design.routes["ring_hop"] = [
        ("M4", (core_x0 + 500, ring_y), (core_x1 - 500, ring_y)),
        ("M3", (core_x0 + 500, ring_y - 2000), (core_x0 + 500, ring_y)),
    ]
    design.routes["scan_0_1"] = [("M2", (core_x0 + 300, core_y0 + 135), (core_x0 + 3000, core_y0 + 135))]
    if fault == "notch_wire":
        design.routes["ring_hop"].append(("M5", (core_x1 - 3000, ring_y), (core_x1 - 3000, core_y0 + 50 * ROW)))
    if fault == "layer_wire":
        design.routes["ring_hop"].append(("M7", (core_x0 + 2000, ring_y), (core_x0 + 8000, ring_y)))

    # keep-outs over the notch
    notch = (int(mid_x), int(mid_y), die[2], die[3])
    design.blockages.append(("PLACEMENT", notch))
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        if not (fault == "keepout" and layer == "M3"):
            design.blockages.append((f"LAYER {layer}", notch))

    # supply rails and straps
    for line in range(rows + 1):
        y = core_y0 + line * ROW
        net = "VSS" if line % 2 == 0 else "VDD"
        x1 = core_x1 if y <= mid_y - ROW / 2 else west_end
        design.special[net].append(("M1", 18, "FOLLOWPIN", (core_x0, y), (x1, y)))
    for index, x in enumerate(range(core_x0 + 1500, core_x1, 3000)):
        net = "VDD" if index % 2 == 0 else "VSS"
        top = core_y0 + core_height if x + 144 <= mid_x else int(mid_y) - 300
        if fault == "notch_strap" and index == 5:
            top = core_y0 + core_height
        design.special[net].append(("M6", 288, "STRIPE", (x, core_y0), (x, top)))
    return design


TILE_W, TILE_H = 116640, 89640
SRAM_W, SRAM_H = 8360, 33600


def scan_out_pins(width):
    text = ""
    for k in range(8):
        y = 2 + k * 0.54
        text += f"""  PIN scan_out[{k}]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT {width - 0.144:.3f} {y:.3f} {width:.3f} {y + 0.024:.3f} ;
    END
  END scan_out[{k}]
"""
    return text


def tile_lef(path):
    w, h = TILE_W / 1000, TILE_H / 1000
    Path(path).write_text(f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pmu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pmu_tile 0 0 ;
  SIZE {w:.3f} BY {h:.3f} ;
  SYMMETRY X Y R90 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 40.000 0.144 40.024 ;
    END
  END clk
{scan_out_pins(w)}  OBS
    LAYER M1 ;
      RECT 0 0 {w:.3f} {h / 2:.3f} ;
      RECT 0 {h / 2:.3f} {w / 2:.3f} {h:.3f} ;
  END
END pmu_tile
END LIBRARY
""")


def top(library, plan, fault=None):
    gap = 10000
    column = 50000
    die_w = column + 4 * TILE_W + 3 * gap + 30000
    die_h = 20000 + 2 * TILE_H + gap
    design = Design("pmu_top", (0, 0, die_w, die_h))
    row_y = [10000, 10000 + TILE_H + gap]
    if fault == "channel_rows":
        row_y[1] += 5000
        design.die = (0, 0, die_w, die_h + 5000)

    for column_index in range(4):
        x = column + column_index * (TILE_W + gap)
        if fault == "channel_tiles" and column_index >= 2:
            x += 4000
        south, north = column_index, 7 - column_index
        if fault == "rows_swapped":
            south, north = north, south
        for k, y in ((south, row_y[0]), (north, row_y[1])):
            orient = "N" if k < 4 else "S"
            if fault == "orientation" and k == 5:
                orient = "N"
            if not (fault == "missing_tile" and k == 6):
                design.add(f"u_tile{k}", "pmu_tile", x, y, orient)

    for index in range(4):
        x, y = 10000, 12000 + index * (SRAM_H + 6000)
        if fault == "sram_east" and index == 3:
            x, y = die_w - 20000, 12000
        design.add(f"u_fifo/u_ram{index}/u_macro", "fakeregfile_128x64", x, y, "N")
    design.add("u_ahb/hready_reg", "DFFHQNx1_ASAP7_75t_R", 30000, 20000, "N")
    design.add("u_ahb/hready_buf", "BUFx2_ASAP7_75t_R", 32000, 20000, "N")

    # spare clusters in the west column, a row each, the last a reach cluster
    clusters = plan["top"]["spare_clusters_min"] - (1 if fault == "spare_few" else 0)

    def top_spares(cluster):
        cells = spare_cells(plan, cluster, reach=cluster == clusters - 1)
        if fault == "spare_reach_incomplete" and cluster == clusters - 1:
            cells = [cell for cell in cells if not cell[0].endswith("_aoi21_0")]
        return cells

    for cluster in range(clusters):
        x, y = 20000 + (cluster % 2) * 14000, 30000 + (cluster // 2) * 5400
        for name, master in top_spares(cluster):
            design.add(name, master, x, y, "N")
            x += library.width(master)
    design.add("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", 20000, 27000, "N")

    # revision ties beside the read multiplexer gates
    field = plan["top"]["revision_ties"]
    revision = plan["top"]["revision"] ^ (1 if fault == "revision_value" else 0)
    if fault in ECO_FAULTS:
        revision = ECO_REVISION
    for bit in range(field["bits"]):
        gate = f"_read_mux_{bit}_"
        x, y = 20000 + bit * 2000, 80000
        design.add(gate, "AO22x1_ASAP7_75t_R", x, y, "N")
        design.add(f"u_ahb_slave.hrdata_q_reg_{bit}", "DFFHQNx1_ASAP7_75t_R", x, y + 1080, "N")
        design.connect(f"read_data_{bit}", (gate, "Y"), (f"u_ahb_slave.hrdata_q_reg_{bit}", "D"))
        x += library.width("AO22x1_ASAP7_75t_R")
        ties = {}
        for side in ("high", "low"):
            ties[side] = field[side].format(bit=bit)
            if fault == "revision_far" and bit == 5 and side == "low":
                y += 30000
            design.add(ties[side], field[f"{side}_master"], x, y, "N")
            x += library.width(field[f"{side}_master"])
        used = "high" if revision >> bit & 1 else "low"
        unused = "low" if used == "high" else "high"
        design.connect(f"u_ahb_slave.revision[{bit}]", (ties[used], used[0].upper()), (gate, "A1"))
        if bit % 2 == 0:
            design.connect(f"u_ahb_slave.revision_{unused}_{bit}", (ties[unused], unused[0].upper()))
        if fault == "revision_both" and bit == 3:
            design.connect(f"u_ahb_slave.revision_{unused}_{bit}", (ties[unused], unused[0].upper()), (gate, "B1"))
        if fault == "revision_outside" and bit == 6:
            design.add("_len_gate_", "NAND2xp5_ASAP7_75t_R", x, y + 270, "N")
            design.add("u_axi_writer.len_q_reg", "DFFHQNx1_ASAP7_75t_R", x, y + 1350, "N")
            design.connect(f"u_ahb_slave.revision[{bit}]", ("_len_gate_", "A"))
            design.connect("writer_length", ("_len_gate_", "Y"), ("u_axi_writer.len_q_reg", "D"))

    west_pins = ["clk", "rst_n", "tref_clk", "tref_rst_n", "trig_in", "ahb_hsel", "ahb_haddr[0]",
                 "axi_awready", "axi_bvalid", "scan_en", "scan_in[0]"]
    west_out = ["ahb_hreadyout", "axi_awvalid", "irq"] + [f"scan_out[{chain}]" for chain in range(16)]
    for index, name in enumerate(west_pins + west_out):
        side = "north" if (fault == "pin_side" and name == "ahb_hsel") else "west"
        direction = "OUTPUT" if name in west_out else "INPUT"
        offset = 20000 + index * 4000
        if side == "north":
            offset = 20000
        design.pin(name, direction, side, offset, "M4")
    for index, bit in enumerate([0, 255, 256, 1023, 1024, 1535, 1536, 2047]):
        side = "south" if bit < 1024 else "north"
        if fault == "lane_side" and bit == 1024:
            side = "south"
        design.pin(f"ev_inc[{bit}]", "INPUT", side, column + 5000 + index * 60000, "M5")

    # chains end in the tiles at either end of the ring
    for chain in range(16):
        end = ("u_ahb/hready_reg", "QN") if (fault == "chain_end" and chain == 5) else \
            (f"u_tile{7 if chain < 8 else 0}", f"scan_out[{chain % 8}]")
        design.connect(f"scan_out[{chain}]", end)

    # spares: odd clusters behind a tree buffer
    design.connect("clk", ("clkbuf_0_clk", "A"))
    design.connect("clknet_0_clk", ("clkbuf_0_clk", "Y"))
    for cluster in range(clusters):
        tie_spares(design, library, top_spares(cluster), "clknet_0_clk" if cluster % 2 else "clk")
    if fault == "spare_clock":
        design.move(("spare_00_dff_0", "CLK"), "tref_clk")

    # metal change with spares
    if fault in ECO_FAULTS:
        design.add("u_axi_writer.stop_q_reg", "DFFHQNx1_ASAP7_75t_R", 34000, 42000, "N")
        design.add("u_axi_writer.stop_gate", "NAND2xp5_ASAP7_75t_R", 35000, 42000, "N")
        design.add("hold10169", "BUFx2_ASAP7_75t_R", 36000, 42000, "N")
        design.move(("spare_02_nand2_0", "B"), "ahb_hsel")
        design.connect("writer_stop_n", ("spare_02_nand2_0", "Y"))
        design.move(("spare_02_inv_0", "A"), "writer_stop_n")
        design.connect("writer_stop", ("spare_02_inv_0", "Y"), ("u_axi_writer.stop_q_reg", "D"))
        design.connect("clk", ("u_axi_writer.stop_q_reg", "CLK"))
        design.move(("spare_05_dff_0", "D"), "writer_stop")
        design.connect("writer_stop_q", ("spare_05_dff_0", "QN"), ("u_axi_writer.stop_gate", "A"))
        design.connect("ahb_hsel", ("hold10169", "A"))
    if fault == "eco_unplaced":
        next(entry for entry in design.components if entry[0] == "spare_02_nand2_0")[4] = None
    if fault == "eco_flop_scan":
        design.add("u_ahb/scan_buf", "BUFx2_ASAP7_75t_R", 36000, 43080, "N")
        design.add("u_ahb/scan_reg", "SDFHx1_ASAP7_75t_R", 37000, 43080, "N")
        design.connect("writer_stop_q", ("u_ahb/scan_buf", "A"))
        design.connect("scan_hop", ("u_ahb/scan_buf", "Y"), ("u_ahb/scan_reg", "SI"))
    if fault == "eco_flop_se":
        design.move(("spare_05_dff_0", "SE"), "scan_en")

    design.connect("ahb_hsel", ("u_ahb/hready_buf", "A"))
    design.connect("hready_d", ("u_ahb/hready_buf", "Y"), ("u_ahb/hready_reg", "D"))
    design.routes["hready_d"] = [("M2", (32000, 20135), (30500, 20135)), ("M7", (30500, 20135), (30500, 25000))]
    if fault == "layer_wire":
        design.routes["hready_d"].append(("M8", (30500, 25000), (40000, 25000)))
    design.special["VDD"].append(("M9", 2000, "STRIPE", (5000, 0), (5000, die_h)))
    design.special["VSS"].append(("M8", 2000, "STRIPE", (0, 5000), (die_w, 5000)))
    return design


TILE_FAULTS = [
    "outline", "utilization", "quadrants", "notch_cell", "notch_wire", "notch_strap",
    "keepout", "group_south_east", "group_west", "group_missing", "pin_side", "pin_unknown", "layer_pin",
    "layer_wire", "chain_broken", "chain_crossed", "not_stitched", "chain_end", "slvt",
    "spare_none", "spare_few", "spare_incomplete", "spare_master", "spare_output", "spare_input",
    "spare_tie_load", "spare_clock", "spare_flop_si", "spare_flop_se", "spare_flop_chain", "spare_far",
]
ECO_FAULTS = ["eco", "eco_unplaced", "eco_flop_scan", "eco_flop_se"]
ECO_REVISION = 0x03
TOP_FAULTS = [
    "channel_tiles", "channel_rows", "orientation", "rows_swapped", "missing_tile", "sram_east",
    "pin_side", "lane_side", "layer_wire", "chain_end", "spare_few", "spare_clock", "spare_reach_incomplete",
    "revision_both", "revision_value", "revision_far", "revision_outside",
] + ECO_FAULTS

# used spare lists
USED = [
    "# instance\tmaster\trole",
    "spare_02_nand2_0\tNAND2x1_ASAP7_75t_L\twriter stop, low active",
    "spare_02_inv_0\tINVx2_ASAP7_75t_L\twriter stop",
    "spare_05_dff_0\tSDFHx1_ASAP7_75t_R\twriter stop, registered",
]
USED_LISTS = {
    "good": USED,
    "absent": USED + ["spare_02_nand2_7\tNAND2x1_ASAP7_75t_L"],
    "not_spare": USED + ["u_ahb/hready_buf\tBUFx2_ASAP7_75t_R"],
    "tie": USED + ["spare_02_tie\tTIELOx1_ASAP7_75t_R"],
    "idle": USED + ["spare_06_nor2_0\tNOR2x1_ASAP7_75t_L"],
    "twice": USED + ["spare_02_inv_0\tINVx2_ASAP7_75t_L\tlisted again"],
    "unparsed": USED + ["spare_06_nor2_0 NOR2x1_ASAP7_75t_L"],
    "no_name": USED + ["\tNOR2x1_ASAP7_75t_L"],
    "empty": USED[:1],
}


# metal change on a routed top
def real_eco(plan, source, out):
    text = source.read_text()
    start = text.find("\nNETS ")
    if start < 0:
        sys.exit(f"{source}: no NETS section")
    components, nets = text[:start], text[start:]

    def first(pattern):
        found = re.search(pattern, components, re.M)
        if not found:
            sys.exit(f"{source}: no component matches {pattern}")
        return found.group(1)

    def term(name, pin):
        return "( " + re.sub(r"([\[\]])", r"\\\1", name) + f" {pin} )"

    def edit(old, new):
        nonlocal nets
        if nets.count(old) != 1:
            sys.exit(f"{source}: {old} is on {nets.count(old)} nets, not one")
        nets = nets.replace(old, new)

    cluster = first(r"^\s*- spare_(\d+)_nand2_1 ")
    hold = first(r"^\s*- (hold\d+) BUFx2_ASAP7_75t_R ")
    nand, inverter = f"spare_{cluster}_nand2_0", f"spare_{cluster}_inv_0"
    edit(" " + term(nand, "A"), "")
    edit(" " + term(nand, "B"), "")
    edit(" " + term(inverter, "A"), "")
    edit(term(hold, "A"), f"{term(hold, 'A')} {term(nand, 'B')} {term(inverter, 'A')}")
    edit(term(hold, "Y"), term(nand, "Y"))
    count = re.match(r"\nNETS (\d+) ;\n", nets)
    if not count:
        sys.exit(f"{source}: no net count")
    added = f"    - eco_stop_n {term(inverter, 'Y')} {term(nand, 'A')} + USE SIGNAL ;\n"
    nets = f"\nNETS {int(count.group(1)) + 1} ;\n" + added + nets[count.end():]

    # revision bit 0 moves to its tie-high cell
    field = plan["top"]["revision_ties"]
    high, low = field["high"].format(bit=0), field["low"].format(bit=0)
    if term(high, "H") in nets:
        edit(" " + term(high, "H"), "")
    edit(term(low, "L"), term(high, "H"))

    (out / "real_top_eco.def").write_text(components + nets)
    used = [f"{nand}\tNAND2x1_ASAP7_75t_L\twriter stop", f"{inverter}\tINVx2_ASAP7_75t_L\twriter stop"]
    (out / "real_used.tsv").write_text("\n".join(used) + "\n")
    (out / "real_used_idle.tsv").write_text("\n".join(used + [f"spare_{cluster}_nor2_0"]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--top-def", type=Path, help="a routed top, to change as release 1.2.1 does")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    library = Library(args.lef_dir)
    with open(Path(__file__).resolve().parents[3] / "scripts/check_targets.toml", "rb") as handle:
        plan = tomllib.load(handle)

    good = tile(library, plan)
    good.write(out / "tile_good.def")
    for fault in TILE_FAULTS:
        tile(library, plan, fault).write(out / f"tile_{fault}.def")
    text = (out / "tile_good.def").read_text()
    (out / "tile_truncated.def").write_text(text[: len(text) // 2])

    tile_lef(out / "pmu_tile.lef")
    top(library, plan).write(out / "top_good.def")
    for fault in TOP_FAULTS:
        top(library, plan, fault).write(out / f"top_{fault}.def")
    for label, lines in USED_LISTS.items():
        (out / f"used_{label}.tsv").write_text("\n".join(lines) + "\n")
    if args.top_def:
        real_eco(plan, args.top_def, out)


if __name__ == "__main__":
    main()
