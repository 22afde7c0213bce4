#!/usr/bin/env python3
"""Holds a placed dsr_chip DEF and the flow's settings to the floorplan and scan targets and the spare plan."""
import argparse
import collections
import os
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
import netlist  # noqa: E402

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL = (80.0, 120.0)
CHANNEL_FROM_MIDDLE = 250.0
ABUT = 1.0
HALO_SIDE = 2.0
HALO_PINS = 6.0
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = 8
PAD_GAP = 1.0
IO_REGISTER_DISTANCE = 150.0
IO_OUTPUT_STAGES = 1
SPARE_PITCH = 200.0
SPARE_COUNT_TOLERANCE = 0.1
SPARE_REACH = 200.0
SPARE_REACH_PLAN = 150.0
TIE_LOADS = 8
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|Filler|Corner)")

NORTH_ROW = ["lb0", "lb1", "lb2", "ts0", "ts1", "ts2"]
SOUTH_ROW = ["lb5", "lb4", "lb3", "cl0", "cl1", "er0", "er1"]

# pads of each side in the order of the interface specification, read
# west to east on the north and south sides and south to north on the others
PADS = {
    "west": ["w_iovdd", "w_vdd", "vin_clk"] + [f"vin_data{i}" for i in range(8)]
    + ["vin_valid", "vin_lsync", "vin_psync", "w_vss", "w_iovss"],
    "east": ["e_iovdd", "e_vdd", "vout_clk", "vout_pix0", "vout_pix1", "vout_tag",
             "vout_valid", "vout_lsync", "vout_psync", "e_vss", "e_iovss"],
    "north": ["n_iovdd", "n_vdd0", "n_vss0", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
              "rst_n", "irq", "n_vdd1", "n_vss1", "n_iovss"],
    "south": ["s_iovdd", "s_vdd0", "s_vss0"] + [f"scan_in{i}" for i in range(8)]
    + [f"scan_out{i}" for i in range(8)] + ["scan_en", "test_mode", "tclk", "s_vdd1", "s_vss1", "s_iovss"],
}
SUPPLY_PAD = re.compile(r"_(iovdd|iovss|vdd[01]?|vss[01]?)$")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]



def listed(problems, most=6):
    """The first problems joined, with the count of the rest."""
    return "; ".join(problems[:most]) + (f" and {len(problems) - most} more" if len(problems) > most else "")

def lef_files():
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    names = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
             "RM_IHPSG13_1P_512x16_c2_bm_bist"]
    return [platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef", platform / "bondpad_70x70.lef"] \
        + [sram / f"{name}.lef" for name in names]


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "subclass": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
                macro["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def def_statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    nets = {}
    layers = collections.Counter()
    for item in def_statements(text, "NETS"):
        name = item.split()[1]
        connections, routing = (re.split(r"\s\+\s", item, maxsplit=1) + [""])[:2]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", routing):
            layers[layer] += 1
    blockages = []
    for item in def_statements(text, "BLOCKAGES"):
        if item.split()[1] != "PLACEMENT":
            continue
        for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            x0, y0, x1, y1 = (int(value) / units for value in corners)
            blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return {"die": die, "rows": rows, "components": components, "nets": nets, "layers": layers,
            "blockages": blockages}


class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.components = layout["components"]
        self.pins_of = collections.defaultdict(dict)
        for net, pins in layout["nets"].items():
            for inst, pin in pins:
                self.pins_of[inst][pin] = net
        rows = layout["rows"]
        row_height = 3.78
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    def box(self, inst):
        part = self.components[inst]
        width, height = self.master(inst)["size"]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (part["x"], part["y"], part["x"] + width, part["y"] + height)

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT"
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout["nets"].get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def net(self, inst, pin):
        return self.pins_of[inst].get(pin)

    def output(self, inst):
        for pin, net in self.pins_of[inst].items():
            if self.direction(inst, pin) == "OUTPUT":
                return net
        return None


def macro_name(design, key):
    for inst, part in design.components.items():
        if design.master(inst)["class"] == "BLOCK" and re.search(rf"(^|[./])u_{key}[./]", inst.replace("\\", "")):
            return inst
    return None


def check_utilization(design, report):
    core = design.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst, part in design.components.items():
        master = design.master(inst)
        if master["class"] in ("CORE", "BLOCK") and not part["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            area += master["size"][0] * master["size"][1]
    percent = 100.0 * area / core_area
    report("utilization", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{percent:.1f}% of the {core_area / 1e6:.3f} mm2 core (cells and macros), target {UTILIZATION}%")


def check_macros(design, report):
    core = design.core
    middle = (core[0] + core[2]) / 2
    for row, names, orient in (("north", NORTH_ROW, "N"), ("south", SOUTH_ROW, "FS")):
        insts = [macro_name(design, name) for name in names]
        missing = [name for name, inst in zip(names, insts) if inst is None]
        if missing:
            report(f"{row} row", False, f"missing macros {missing}")
            continue
        boxes = [design.box(inst) for inst in insts]
        problems = []
        for name, inst, box in zip(names, insts, boxes):
            if design.components[inst]["orient"] != orient:
                problems.append(f"{name} is {design.components[inst]['orient']}, not {orient}")
            edge = box[3] - core[3] if row == "north" else box[1] - core[1]
            if abs(edge) > 0.01:
                problems.append(f"{name} is {edge:.2f} um off the core's {row} edge")
        if abs(boxes[0][0] - core[0]) > 0.01 or abs(boxes[-1][2] - core[2]) > 0.01:
            problems.append("row not flush with the core's west and east edges")
        if any(boxes[i + 1][0] < boxes[i][2] - 0.001 for i in range(len(boxes) - 1)):
            problems.append(f"order west to east is not {names}")
        gaps = [(boxes[i + 1][0] - boxes[i][2], names[i], names[i + 1]) for i in range(len(boxes) - 1)]
        channels = [gap for gap in gaps if gap[0] > ABUT]
        channel = [gap for gap in channels if CHANNEL[0] <= gap[0] <= CHANNEL[1]]
        if len(channel) != 1:
            problems.append(f"no single channel of {CHANNEL[0]:.0f} to {CHANNEL[1]:.0f} um, gaps {channels}")
        else:
            gap, west, east = channel[0]
            centre = (design.box(macro_name(design, west))[2] + design.box(macro_name(design, east))[0]) / 2
            if abs(centre - middle) > CHANNEL_FROM_MIDDLE:
                problems.append(f"channel {west}-{east} is {centre - middle:.0f} um from the middle")
        # The south row is the shorter one: its spare length stands between
        # CL1 and ER0, and every other pair abuts.
        others = [gap for gap in channels if gap not in channel and not (row == "south" and gap[1:] == ("cl1", "er0"))]
        if others:
            problems.append(f"macros apart where they should abut: {others}")
        report(f"{row} row", not problems, "; ".join(problems) or
               f"{' '.join(names)}, {orient}, channel {channel[0][0]:.1f} um after {channel[0][1]}")


def keepout_zones(design):
    """Each macro's box grown by its halo, the wider side in front of its pin edge."""
    zones = []
    for inst in design.components:
        if design.master(inst)["class"] != "BLOCK":
            continue
        x0, y0, x1, y1 = design.box(inst)
        north_row = design.components[inst]["orient"] == "N"
        zones.append((inst, x0 - HALO_SIDE, y0 - (HALO_PINS if north_row else HALO_SIDE),
                      x1 + HALO_SIDE, y1 + (HALO_SIDE if north_row else HALO_PINS)))
    return zones


def overlaps(box, zone):
    return box[0] < zone[2] - 0.001 and zone[0] < box[2] - 0.001 and box[1] < zone[3] - 0.001 and zone[1] < box[3] - 0.001


def check_keepouts(design, report):
    zones = keepout_zones(design)
    bad = []
    for inst, part in design.components.items():
        if design.master(inst)["class"] != "CORE" or part["x"] is None:
            continue
        box = design.box(inst)
        for macro, *zone in zones:
            if overlaps(box, zone):
                bad.append(f"{inst} in the keep-out of {macro}")
                break
    report("macro keep-outs", not bad, f"{len(bad)} cells inside, such as {bad[:3]}" if bad else
           f"no cell within {HALO_SIDE} um of a macro's side or {HALO_PINS} um of its pin edge")


def check_pads(design, report):
    die = design.layout["die"]
    found = collections.defaultdict(list)
    for inst, part in design.components.items():
        if not inst.startswith("u_pad_"):
            continue
        x0, y0, x1, y1 = design.box(inst)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
        side = min(distances, key=distances.get)
        span = (y0, y1) if side in ("west", "east") else (x0, x1)
        found[side].append((cy if side in ("west", "east") else cx, inst[len("u_pad_"):], span))
    for side, expected in PADS.items():
        pads = sorted(found[side])
        order = [name for _, name, _ in pads]
        problems = []
        # Some supply pads break the kit's rules where they abut another pad.
        abutting = [f"{a[1]}-{b[1]}" for a, b in zip(pads, pads[1:]) if b[2][0] - a[2][1] < PAD_GAP]
        if abutting:
            problems.append(f"pads closer than {PAD_GAP} um: {abutting}")
        if order != expected:
            problems.append(f"order {order}")
        supplies = [bool(SUPPLY_PAD.search("_" + name)) for name in order]
        if supplies and (not supplies[0] or not supplies[-1]):
            problems.append("no supply pad at an end")
        signals = [i for i, supply in enumerate(supplies) if not supply]
        if signals and signals != list(range(signals[0], signals[-1] + 1)):
            problems.append("signal pads not together")
        report(f"{side} pads", not problems, "; ".join(problems) or f"{len(order)} pads in order")


def pad_distance(design, inst, pad):
    x0, y0, x1, y1 = design.box(inst)
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    px0, py0, px1, py1 = design.box(pad)
    return ((max(px0 - cx, 0.0, cx - px1)) ** 2 + (max(py0 - cy, 0.0, cy - py1)) ** 2) ** 0.5


def check_io_registers(design, report):
    problems = []
    flop = re.compile(r"sg13g2_s?df")
    inputs = sorted(inst for inst in design.components if re.fullmatch(r"u_pad_vin_(data\d|valid|lsync|psync)", inst))
    outputs = sorted(inst for inst in design.components if re.fullmatch(r"u_pad_vout_(pix\d|tag|valid|lsync|psync)", inst))
    if len(inputs) != 11 or len(outputs) != 6:
        problems.append(f"{len(inputs)} video input and {len(outputs)} video output pads, not 11 and 6")
    farthest = 0.0
    for pad in inputs:
        registers = []
        front = [design.net(pad, "p2c")]
        for _ in range(4):
            following = []
            for net in front:
                for inst, pin in design.loads(net):
                    master = design.components[inst]["master"]
                    if flop.match(master):
                        if pin == "D":
                            registers.append(inst)
                    elif design.master(inst)["class"] == "CORE" and design.output(inst):
                        following.append(design.output(inst))
            front = following
        if not registers:
            problems.append(f"no register behind {pad}")
        for register in registers:
            distance = pad_distance(design, register, pad)
            farthest = max(farthest, distance)
            if distance > IO_REGISTER_DISTANCE:
                problems.append(f"{register} {distance:.0f} um from {pad}")
    for pad in outputs:
        stages = 0
        source = design.driver(design.net(pad, "c2p"))
        while source and re.match(r"sg13g2_(buf|inv|dlygate)", design.components[source[0]]["master"]):
            stages += 1
            source = design.driver(design.net(source[0], "A"))
        if not source or not flop.match(design.components[source[0]]["master"]):
            problems.append(f"no register drives {pad}")
            continue
        distance = pad_distance(design, source[0], pad)
        farthest = max(farthest, distance)
        if distance > IO_REGISTER_DISTANCE:
            problems.append(f"{source[0]} {distance:.0f} um from {pad}")
        if stages > IO_OUTPUT_STAGES:
            problems.append(f"{stages} cells between {source[0]} and {pad}")
    report("video registers", not problems, listed(problems) or
           f"every video I/O register within {farthest:.0f} um of its pad, at most {IO_OUTPUT_STAGES} cell to an output pad")


def check_layers(design, report, flow_dir):
    problems = []
    settings = 0
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    for path in sorted(pathlib.Path(flow_dir).glob("*.tcl")):
        for line in path.read_text().splitlines():
            if not line.strip().startswith("set_routing_layers"):
                continue
            settings += 1
            for match in re.finditer(r"-(signal|clock) (\w+)-(\w+)", line):
                if match.group(3) not in LAYERS or LAYERS.index(match.group(3)) > top:
                    problems.append(f"{path.name}: {line.strip()}")
    if settings == 0:
        problems.append(f"no set_routing_layers in {flow_dir}")
    for layer, count in design.layout["layers"].items():
        if layer in LAYERS and LAYERS.index(layer) > top:
            problems.append(f"{count} signal wires on {layer}")
    report("signal layers", not problems, "; ".join(problems) or f"Metal1 to {TOP_SIGNAL_LAYER} only")


def group_of_clocks(design):
    """Maps each clock net below a group or SPI mux to its group (0 to 3) or 'spi'."""
    tclk = design.net("u_pad_tclk", "p2c")
    sclk = design.net("u_pad_spi_sclk", "p2c")
    depth = {tclk: 0}
    front = [tclk]
    while front:
        following = []
        for net in front:
            for inst, pin in design.loads(net):
                if re.match(r"sg13g2_(buf|dlygate|inv)", design.components[inst]["master"]):
                    out = design.output(inst)
                    if out and out not in depth:
                        depth[out] = depth[net] + 1
                        following.append(out)
        front = following
    muxes = []
    spi = None
    for inst, part in design.components.items():
        if not part["master"].startswith("sg13g2_mux2"):
            continue
        inputs = [design.net(inst, pin) for pin in ("A0", "A1")]
        if sclk in inputs:
            spi = inst
        taps = [depth[net] for net in inputs if net in depth]
        trunk = [net for net in inputs if net and (net.startswith("pclk_trunk_") or net == design.net("u_pad_vin_clk", "p2c"))]
        if taps and trunk:
            muxes.append((taps[0], inst))
    muxes = [inst for _, inst in sorted(muxes)]
    groups = {design.output(inst): index for index, inst in enumerate(muxes)}
    if spi:
        groups[design.output(spi)] = "spi"
    return groups, len(muxes)


def clock_group(design, groups, flop):
    net = design.net(flop, "CLK")
    for _ in range(64):
        if net in groups:
            return groups[net]
        source = design.driver(net) if net else None
        if source is None:
            return None
        inst, _ = source
        master = design.components[inst]["master"]
        if re.match(r"sg13g2_(buf|inv|s?lgcp|mux2)", master) and not master.startswith("sg13g2_mux2"):
            net = design.net(inst, "CLK") if "lgcp" in master else design.net(inst, "A")
        else:
            return None
    return None


def scan_successors(design, net, scan_flops):
    """Scan inputs and retiming flops that a net reaches, through repair buffers."""
    found = []
    front = [net]
    seen = set()
    while front:
        following = []
        for current in front:
            for inst, pin in design.loads(current):
                master = design.components[inst]["master"]
                if pin == "SCD" and inst in scan_flops:
                    found.append((inst, pin))
                elif pin == "D" and inst.startswith("scan_out_retime"):
                    found.append((inst, pin))
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and inst not in seen:
                    seen.add(inst)
                    following.append(design.output(inst))
        front = [item for item in following if item]
    return found


def check_scan(design, report):
    groups, mux_count = group_of_clocks(design)
    scan_flops = {inst for inst, part in design.components.items() if part["master"].startswith("sg13g2_sdf")}
    chains = []
    seen = set()
    problems = []
    for index in range(CHAINS):
        net = design.net(f"u_pad_scan_in{index}", "p2c")
        flops = []
        while True:
            nxt = scan_successors(design, net, scan_flops)
            if len(nxt) != 1:
                problems.append(f"chain {index} breaks after {len(flops)} flops")
                break
            inst, pin = nxt[0]
            if inst in seen:
                problems.append(f"chain {index} meets {inst} again")
                break
            seen.add(inst)
            flops.append(inst)
            net = design.net(inst, "Q")
            if pin == "D":
                ends = [inst for inst, pin in design.loads(net) if inst.startswith("u_pad_scan_out")]
                if ends != [f"u_pad_scan_out{index}"]:
                    problems.append(f"chain {index} ends at {ends}")
                break
        chains.append(flops)
    lengths = [len(chain) for chain in chains]
    unchained = scan_flops - seen
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {sorted(unchained)[:3]}")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {lengths} differ by more than one")
    if mux_count != 4:
        problems.append(f"{mux_count} group clock muxes, not 4")
    per_group = collections.Counter()
    for index, chain in enumerate(chains):
        found = {clock_group(design, groups, flop) for flop in chain if flop in scan_flops}
        pclk = found - {"spi"}
        if len(pclk) != 1 or None in pclk:
            problems.append(f"chain {index} spans groups {sorted(map(str, found))}")
            continue
        group = pclk.pop()
        per_group[group] += 1
        if "spi" in found and group != 2:
            problems.append(f"chain {index} holds SPI flops but is in group {group}")
        tail = [flop for flop in chain if flop in scan_flops]
        if tail and re.search(r"[./](u_)?stage1($|\$)", tail[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {tail[-1]}")
    if sorted(per_group.values()) != [2, 2, 2, 2]:
        problems.append(f"chains per group {dict(per_group)}")
    report("scan chains", not problems, "; ".join(problems) or
           f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, two in each of the four groups")


def spare_groups(design):
    """Spare cells by group number, and the cells whose spare name breaks the convention."""
    groups = collections.defaultdict(list)
    misnamed = []
    for inst in design.components:
        if not netlist.is_spare(inst):
            continue
        parsed = netlist.spare_name(inst)
        if parsed is None:
            misnamed.append(inst)
        else:
            groups[parsed[0]].append((parsed[1], parsed[2], inst))
    return groups, misnamed


def centre(design, inst):
    x0, y0, x1, y1 = design.box(inst)
    return (x0 + x1) / 2, (y0 + y1) / 2


def row_area(design):
    """Core area less the macros, which the spare grid covers."""
    core = design.core
    area = (core[2] - core[0]) * (core[3] - core[1])
    for inst in design.components:
        if design.master(inst)["class"] == "BLOCK":
            x0, y0, x1, y1 = design.box(inst)
            area -= max(0.0, min(x1, core[2]) - max(x0, core[0])) * max(0.0, min(y1, core[3]) - max(y0, core[1]))
    return area


def check_spare_groups(design, report):
    groups, misnamed = spare_groups(design)
    problems = []
    if misnamed:
        problems.append(f"{len(misnamed)} cells named spare_ outside the convention, such as {sorted(misnamed)[:3]}")
    missing = sorted(set(range(max(groups, default=-1) + 1)) - set(groups))
    if missing:
        problems.append(f"group numbers missing: {missing[:10]}")
    incomplete = []
    cells = collections.Counter()
    for group, members in sorted(groups.items()):
        found = collections.defaultdict(list)
        for kind, index, inst in members:
            found[kind].append(index)
            master = design.components[inst]["master"]
            if master != netlist.SPARE_KINDS[kind][0]:
                problems.append(f"{inst} is a {master}, not a {netlist.SPARE_KINDS[kind][0]}")
            cells[kind] += 1
        if any(sorted(found[kind]) != list(range(count)) for kind, (_, count) in netlist.SPARE_KINDS.items()):
            incomplete.append(f"g{group:03d} " + " ".join(f"{kind} {len(found[kind])}" for kind in netlist.SPARE_KINDS
                                                          if len(found[kind]) != netlist.SPARE_KINDS[kind][1]))
    if incomplete:
        problems.append(f"{len(incomplete)} groups incomplete, such as {incomplete[:3]}")
    area = row_area(design)
    plan = area / SPARE_PITCH ** 2
    if abs(len(groups) - plan) > SPARE_COUNT_TOLERANCE * plan:
        problems.append(f"{len(groups)} groups, the plan about {plan:.0f}")
    total = sum(cells.values())
    cell_area = sum(design.master(inst)["size"][0] * design.master(inst)["size"][1]
                    for members in groups.values() for _, _, inst in members)
    per_group = ", ".join(f"{kind} {count}" for kind, (_, count) in netlist.SPARE_KINDS.items())
    report("spare groups", not problems, "; ".join(problems) or
           f"{len(groups)} groups (plan about {plan:.0f} for {area / 1e6:.3f} mm2 of rows on a {SPARE_PITCH:.0f} um grid), "
           f"each complete ({per_group}), {total:,} cells, {cell_area / max(len(groups), 1):.0f} um2 a group")


def check_spare_reach(design, report):
    groups, _ = spare_groups(design)
    if not groups:
        report("spare reach", False, "no spare group")
        return
    numbers = sorted(groups)
    points = numpy.array([numpy.mean([centre(design, inst) for _, _, inst in groups[group]], axis=0)
                          for group in numbers])
    spread = max(max(numpy.hypot(*(numpy.array(centre(design, inst)) - points[position]))
                     for _, _, inst in groups[group]) for position, group in enumerate(numbers))
    logic = [inst for inst, part in design.components.items()
             if design.master(inst)["class"] == "CORE" and design.master(inst)["subclass"] not in ("SPACER", "ANTENNACELL")
             and not PHYSICAL.match(part["master"]) and not netlist.is_spare(inst) and part["x"] is not None]
    if not logic:
        report("spare reach", False, "no logic cell")
        return
    cells = numpy.array([centre(design, inst) for inst in logic])
    nearest = numpy.full(len(cells), numpy.inf)
    which = numpy.zeros(len(cells), dtype=int)
    for position, point in enumerate(points):
        distance = numpy.hypot(cells[:, 0] - point[0], cells[:, 1] - point[1])
        closer = distance < nearest
        nearest[closer] = distance[closer]
        which[closer] = position
    far = int(numpy.argmax(nearest))
    group = which[far]
    beyond = int((nearest > SPARE_REACH).sum())
    detail = (f"farthest logic cell {logic[far]} at ({cells[far][0]:.1f}, {cells[far][1]:.1f}) is {nearest[far]:.1f} um "
              f"from g{numbers[group]:03d} at ({points[group][0]:.1f}, {points[group][1]:.1f}) (limit {SPARE_REACH:.0f} um, "
              f"plan about {SPARE_REACH_PLAN:.0f}); {beyond:,} of {len(logic):,} logic cells beyond {SPARE_REACH:.0f} um "
              f"and {int((nearest > SPARE_REACH_PLAN).sum()):,} beyond {SPARE_REACH_PLAN:.0f} um, mean {nearest.mean():.1f} um; "
              f"each group's cells within {spread:.1f} um of its centre")
    report("spare reach", nearest[far] <= SPARE_REACH, detail)


def check_spare_ties(design, report):
    groups, _ = spare_groups(design)
    problems = []
    loads = []
    for group, members in sorted(groups.items()):
        ties = {inst: kind for kind, _, inst in members if kind in netlist.SPARE_TIES}
        for kind, names in netlist.SPARE_TIES.items():
            for tie in names:
                net = f"spare_g{group:03d}_{tie}"
                if net not in design.layout["nets"]:
                    problems.append(f"no net {net}")
                    continue
                source = design.driver(net)
                if source is None or ties.get(source[0]) != kind:
                    problems.append(f"{net} driven by {source[0] if source else 'nothing'}, not a {kind} of its group")
                count = len(design.loads(net))
                loads.append(count)
                if count > TIE_LOADS:
                    problems.append(f"{net} drives {count} pins")
        for inst in ties:
            net = design.output(inst)
            if net is None or not net.startswith(f"spare_g{group:03d}_"):
                problems.append(f"{inst} drives {net or 'nothing'}, not a tie net of its group")
    if not groups:
        problems.append("no spare group")
    report("spare ties", not problems, listed(problems)
           or f"{len(loads):,} tie nets of {len(groups)} groups, {min(loads)} to {max(loads)} loads each "
              f"(limit {TIE_LOADS}), {sum(loads):,} loads in all")


def check_spare_inputs(design, report):
    groups, _ = spare_groups(design)
    problems = []
    pins = 0
    flops = 0
    open_outputs = []
    for group, members in sorted(groups.items()):
        ties = set(netlist.spare_tie_nets(group))
        low = {net for net in ties if not net.endswith("_hi")}
        for kind, _, inst in members:
            if kind in netlist.SPARE_TIES:
                continue
            master = design.master(inst)
            for pin, info in master["pins"].items():
                if info["use"] != "SIGNAL" or info["direction"] != "INPUT":
                    continue
                net = design.net(inst, pin)
                if kind == netlist.SPARE_FLOP:
                    if pin == "D" and net not in low:
                        problems.append(f"{inst}/D on {net or 'no net'}, not a tielo net of its group")
                    elif pin != "D" and (net is None or net in ties):
                        problems.append(f"{inst}/{pin} on {net or 'no net'}")
                elif net not in ties:
                    problems.append(f"{inst}/{pin} on {net or 'no net'}, not a tie of its group")
                else:
                    pins += 1
            output = design.output(inst)
            if kind == netlist.SPARE_FLOP:
                flops += 1
            elif output is None or not design.loads(output):
                open_outputs.append(inst)
    if not groups:
        problems.append("no spare group")
    report("spare inputs", not problems, listed(problems)
           or f"{pins:,} gate inputs on their group's ties, D of {flops} spare flops on a tielo net; "
              f"{netlist.spare_summary(open_outputs, 'spare gates with open outputs')}")


def check_spare_keepouts(design, report):
    groups, misnamed = spare_groups(design)
    zones = keepout_zones(design)
    blockages = design.layout["blockages"]
    bad = []
    spares = [inst for members in groups.values() for _, _, inst in members] + misnamed
    for inst in spares:
        if design.components[inst]["x"] is None:
            bad.append(f"{inst} unplaced")
            continue
        box = design.box(inst)
        inside = [f"in the keep-out of {macro}" for macro, *zone in zones if overlaps(box, zone)]
        inside += [f"on a placement blockage at {blockage[:2]}" for blockage in blockages if overlaps(box, blockage)]
        if inside:
            bad.append(f"{inst} {inside[0]}")
    if not spares:
        bad.append("no spare cell")
    report("spare keep-outs", not bad, f"{len(bad)} spares, such as {bad[:3]}" if bad and spares else "; ".join(bad) or
           f"{len(spares):,} spare cells clear of {len(zones)} macro keep-outs and {len(blockages)} placement blockages")


SPARE_CHECKS = (check_spare_groups, check_spare_reach, check_spare_ties, check_spare_inputs, check_spare_keepouts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow", default=str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
    parser.add_argument("--spares-only", action="store_true",
                        help="the spare checks alone, which also hold on the routed DEF")
    arguments = parser.parse_args()

    design = Design(read_def(arguments.def_file), read_lef(lef_files()))
    results = []

    def report(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        results.append(passed)

    checks = (check_utilization, check_macros, check_keepouts, check_pads, check_io_registers, check_scan,
              lambda design, report: check_layers(design, report, arguments.flow)) + SPARE_CHECKS
    if arguments.spares_only:
        checks = SPARE_CHECKS
    for check in checks:
        try:
            check(design, report)
        except Exception as error:  # a check that cannot run fails
            report(getattr(check, "__name__", "check"), False, f"could not run: {error!r}")
    print(f"floorplan: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
