#!/usr/bin/env python3
# usage: pinout.py --def DEF --lef LEF... [--modes MODE...] -o OUT.rst
import argparse
import hashlib
import os
import pathlib
import re
import sys
import textwrap
import tkinter

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Pad cells that the chip may use. Any other pad cell stops the generator.
PAD_CELLS = {
    "sg13g2_IOPadIn": {"lef_class": "PAD INPUT", "direction": "in", "drive": "input"},
    "sg13g2_IOPadOut16mA": {"lef_class": "PAD OUTPUT", "direction": "out", "drive": "16 mA"},
    "sg13g2_IOPadVdd": {"lef_class": "PAD POWER", "direction": "power", "drive": "supply", "net": "VDD"},
    "sg13g2_IOPadVss": {"lef_class": "PAD POWER", "direction": "ground", "drive": "supply", "net": "VSS"},
    "sg13g2_IOPadIOVdd": {"lef_class": "PAD POWER", "direction": "power", "drive": "supply", "net": "IOVDD"},
    "sg13g2_IOPadIOVss": {"lef_class": "PAD POWER", "direction": "ground", "drive": "supply", "net": "IOVSS"},
}
DOMAINS = {
    "VDD": "core VDD, 1.2 V",
    "VSS": "core VSS",
    "IOVDD": "pad ring IOVDD, 3.3 V",
    "IOVSS": "pad ring IOVSS",
}
SIGNAL_DOMAIN = "pad ring, 3.3 V"
BOND_PAD = "bondpad_70x70"
SIDES = ("west", "south", "east", "north")
MODES = ("func", "shift", "capture", "bist")


class PinoutError(Exception):
    pass


def number(value):
    return f"{value:g}"


def show_path(path):
    path = pathlib.Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return path.name


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


# DEF

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    pin = None
    net = None
    net_open = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if section is None:
                if head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    design["die"] = [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                                     for value in pair]
                continue

            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    name = re.sub(r"\\(.)", r"\1", name)
                    design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}

            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "net": words[1], "direction": None, "use": None, "ports": [], "rect": None}
                    design["pins"][words[1]] = pin
                for key, field in (("NET", "net"), ("DIRECTION", "direction"), ("USE", "use")):
                    if key in words:
                        pin[field] = words[words.index(key) + 1]
                points = [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in pair]
                if "LAYER" in words:
                    pin["rect"] = points
                if "FIXED" in words or "PLACED" in words:
                    pin["ports"].append(tuple(points[:2]))

            else:
                # connections come before the first option of a net
                if head == "-":
                    net = design["nets"].setdefault(words[1], set())
                    net_open = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net_open:
                    text = line.split("+")[0].split(";")[0]
                    net.update(CONNECTION.findall(text))
                    if "+" in line or ";" in line:
                        net_open = False
    for key in ("units", "die"):
        if key not in design:
            raise PinoutError(f"{path}: no {key} in the DEF")
    return design


# SDC, read by a Tcl interpreter with just enough of the timer's commands

class Constraints:
    def __init__(self, design):
        self.ports = {name: pin["direction"] for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
        self.cells = {name: item["master"] for name, item in design["components"].items()}
        self.tcl = tkinter.Tcl()
        self.tcl.eval(f"cd {{{ROOT}}}")
        # A bus subscript such as scan_in[*] is a command substitution in
        # plain Tcl. As in the timer, an unknown command that looks like a
        # subscript returns itself in brackets.
        self.tcl.eval(r"""
            proc unknown {args} {
              set name [lindex $args 0]
              if {[llength $args] == 1 && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} $name]} {
                return "\[$name\]"
              }
              return -code error "invalid command name \"$name\""
            }""")
        for name in ("get_ports", "get_clocks", "get_cells", "get_pins", "get_nets", "all_inputs",
                     "all_outputs", "all_clocks", "all_registers", "get_full_name", "get_property",
                     "create_clock", "create_generated_clock", "set_input_delay", "set_output_delay",
                     "set_case_analysis", "set_max_delay", "set_clock_uncertainty"):
            self.tcl.createcommand(name, getattr(self, name))
        for name in ("set_driving_cell", "set_load", "set_timing_derate",
                     "set_false_path", "set_propagated_clock"):
            self.tcl.createcommand(name, lambda *args: "")

    def read(self, files):
        self.clocks = {}
        self.timing = {port: {"clock": [], "input": [], "output": [], "case": None, "bound": []} for port in self.ports}
        for path in files:
            try:
                self.tcl.eval(f"source {{{path}}}")
            except tkinter.TclError as error:
                raise PinoutError(f"{show_path(path)}: {error}")
        return self.clocks, self.timing

    # objects are tagged strings in Tcl lists
    def objects(self, kind, names):
        return self.tcl.call("list", *[f"{kind}:{name}" for name in names])

    def split(self, value):
        items = []
        for item in self.tcl.splitlist(value):
            items.extend(self.tcl.splitlist(item) if " " in item else [item])
        return items

    def options(self, args, flags, valued):
        found = {}
        rest = []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in flags:
                found[word] = True
            elif word in valued:
                found[word] = args.pop(0)
            else:
                rest.append(word)
        return found, rest

    @staticmethod
    def pattern(text):
        return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")

    def match(self, names, patterns, kind, quiet):
        found = []
        for text in patterns:
            rule = self.pattern(text)
            hits = [name for name in names if rule.match(name)]
            if not hits and not quiet:
                raise tkinter.TclError(f"no {kind} matches {text}")
            found.extend(hit for hit in hits if hit not in found)
        return found

    @staticmethod
    def untag(value):
        return value.partition(":")[2] if value.startswith("clock:") else value

    def tagged(self, value, kind):
        names = []
        for item in self.split(value):
            tag, _, name = item.partition(":")
            if tag != kind:
                if kind == "port":
                    continue
                raise tkinter.TclError(f"expected a {kind}, got {item}")
            names.append(name)
        return names

    def get_ports(self, *args):
        found, rest = self.options(args, {"-quiet"}, set())
        patterns = [item for word in rest for item in self.tcl.splitlist(word)]
        return self.objects("port", self.match(sorted(self.ports), patterns, "port", "-quiet" in found))

    def get_clocks(self, *args):
        found, rest = self.options(args, {"-quiet"}, set())
        patterns = [item for word in rest for item in self.tcl.splitlist(word)]
        return self.objects("clock", self.match(list(self.clocks), patterns, "clock", "-quiet" in found))

    def all_clocks(self):
        return self.objects("clock", list(self.clocks))

    def all_inputs(self):
        return self.objects("port", sorted(name for name, way in self.ports.items() if way == "INPUT"))

    def all_outputs(self):
        return self.objects("port", sorted(name for name, way in self.ports.items() if way == "OUTPUT"))

    def all_registers(self, *args):
        return ""

    def get_cells(self, *args):
        found, rest = self.options(args, {"-hierarchical", "-quiet"}, {"-filter", "-of_objects"})
        if "-of_objects" in found:
            return ""
        masters = None
        if "-filter" in found:
            rule = re.match(r"\s*ref_name\s*=~\s*(\S+)\s*$", found["-filter"])
            if not rule:
                raise tkinter.TclError(f"get_cells: filter {found['-filter']} not understood")
            masters = self.pattern(rule.group(1))
        cells = []
        for text in rest:
            rule = self.pattern(text)
            cells.extend(name for name, master in self.cells.items()
                         if rule.match(name) and (masters is None or masters.match(master)))
        return self.objects("cell", cells)

    # Only the pins of named cells are known, such as the group clock muxes.
    # The hold exceptions on flop pins do not bear on the ports and get an
    # empty list.
    def get_pins(self, *args):
        found, rest = self.options(args, {"-quiet", "-hierarchical"}, {"-of_objects", "-filter"})
        if "-of_objects" in found:
            return ""
        pins = []
        for text in rest:
            cell, _, pin = text.rpartition("/")
            if cell in self.cells:
                pins.append(text)
            elif "*" not in cell:
                raise tkinter.TclError(f"get_pins: no cell {cell}")
        return self.objects("pin", pins)

    def get_nets(self, *args):
        return ""

    def get_full_name(self, value):
        items = self.split(value)
        if len(items) != 1:
            raise tkinter.TclError(f"get_full_name of {len(items)} objects")
        return items[0].partition(":")[2]

    def get_property(self, value, name):
        item = self.get_full_name(value)
        if name == "ref_name" and item in self.cells:
            return self.cells[item]
        return ""

    def create_clock(self, *args):
        found, rest = self.options(args, {"-add"}, {"-name", "-period", "-waveform"})
        ports = self.tagged(rest[-1], "port") if rest else []
        name = found.get("-name", ports[0] if ports else None)
        self.clocks[name] = {"source": ports, "period": float(found["-period"]), "master": None, "setup": 0.0}
        for port in ports:
            self.timing[port]["clock"].append(name)
        return ""

    def create_generated_clock(self, *args):
        found, rest = self.options(args, {"-add", "-invert"},
                                   {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by"})
        targets = self.split(rest[-1])
        name = found["-name"]
        master = self.untag(found.get("-master_clock", ""))
        period = self.clocks[master]["period"] if master in self.clocks else None
        self.clocks[name] = {"source": [item.partition(":")[2] for item in targets], "period": period, "master": master,
                             "setup": 0.0}
        for item in targets:
            tag, _, target = item.partition(":")
            if tag == "port":
                self.timing[target]["clock"].append(name)
        return ""

    def set_clock_uncertainty(self, *args):
        found, rest = self.options(args, {"-setup", "-hold"}, set())
        if "-hold" not in found or "-setup" in found:
            for name in self.tagged(rest[1], "clock"):
                self.clocks[name]["setup"] = float(rest[0])
        return ""

    def io_delay(self, kind, args):
        found, rest = self.options(args, {"-max", "-min", "-clock_fall", "-add_delay"}, {"-clock"})
        value = float(rest[0])
        for port in self.tagged(rest[1], "port"):
            limits = [side for side in ("-max", "-min") if side in found] or ["-max", "-min"]
            for side in limits:
                self.timing[port][kind].append((self.untag(found.get("-clock", "")), "-clock_fall" in found, side, value))
        return ""

    def set_input_delay(self, *args):
        return self.io_delay("input", args)

    def set_output_delay(self, *args):
        return self.io_delay("output", args)

    def set_case_analysis(self, value, targets):
        for port in self.tagged(targets, "port"):
            self.timing[port]["case"] = value
        return ""

    def set_max_delay(self, *args):
        found, rest = self.options(args, {"-ignore_clock_latency"}, {"-from", "-to", "-through"})
        for end in ("-from", "-to"):
            if end in found:
                for port in self.tagged(found[end], "port"):
                    self.timing[port]["bound"].append(float(rest[0]))
        return ""


def describe(record, clocks):
    parts = []
    for clock in record["clock"]:
        parts.append(f"clock {clock}")
    for kind in ("input", "output"):
        groups = {}
        for clock, fall, side, value in record[kind]:
            groups.setdefault((clock, fall), {})[side] = value
        for (clock, fall), limits in groups.items():
            edge = " falling edge" if fall else ""
            low, high = limits.get("-min"), limits.get("-max")
            window = number(high) if low == high else f"{number(low)} to {number(high)}"
            parts.append(f"{clock}{edge}, {kind} delay {window} ns")
            # A half-cycle input gets the time it leaves to the rising edge that samples it.
            period = clocks.get(clock, {}).get("period")
            if kind == "input" and fall and period and high is not None:
                left = period / 2 - high
                setup = clocks[clock]["setup"]
                parts.append(f"{number(left)} ns to the rising edge, {number(round(left - setup, 3))} ns after its "
                             f"{number(setup)} ns setup uncertainty")
    if record["case"] is not None:
        parts.append(f"held at {record['case']}")
    for value in record["bound"]:
        parts.append(f"no clock, bounded to {number(value)} ns")
    return ", ".join(parts) or "not timed"


def short(record):
    if record["clock"]:
        return " ".join(record["clock"])
    clocks = []
    for kind in ("input", "output"):
        for clock, fall, side, value in record[kind]:
            if clock not in clocks:
                clocks.append(clock)
    if clocks:
        return " ".join(clocks)
    if record["case"] is not None:
        return f"held {record['case']}"
    if record["bound"]:
        return "none"
    return "not timed"


# pads

def placed_box(item, size):
    width, height = size
    if item["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return item["x"], item["y"], item["x"] + width, item["y"] + height


def collect_pads(design, macros):
    units = design["units"]
    die = design["die"]
    errors = []

    def size_of(master):
        if master not in macros or macros[master]["size"] is None:
            raise PinoutError(f"no LEF size for {master}")
        width, height = macros[master]["size"]
        return round(width * units), round(height * units)

    pin_of_net = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_of_net.setdefault(net, []).append(pin)
            elif pin == "pad":
                net_of[inst] = net

    bonds = {name: item for name, item in design["components"].items() if item["master"] == BOND_PAD}
    bond_size = size_of(BOND_PAD)
    bond_centre = {}
    for name, item in bonds.items():
        x0, y0, x1, y1 = placed_box(item, bond_size)
        bond_centre[name] = ((x0 + x1) / 2, (y0 + y1) / 2)

    pads = []
    claimed = {}
    for name, item in sorted(design["components"].items()):
        master = item["master"]
        if not master.startswith("sg13g2_IOPad"):
            continue
        kind = PAD_CELLS.get(master)
        if kind is None:
            errors.append(f"pad {name}: pad cell {master} cannot be classified")
            continue
        lef_class = macros.get(master, {}).get("class")
        if lef_class != kind["lef_class"]:
            errors.append(f"pad {name}: LEF class {lef_class} of {master}, expected {kind['lef_class']}")
            continue
        x0, y0, x1, y1 = placed_box(item, size_of(master))
        gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(gaps, key=gaps.get)
        if sorted(gaps.values())[0] == sorted(gaps.values())[1]:
            errors.append(f"pad {name}: lies as near to two edges of the die")
            continue

        # the bond pad lies between the pad and the die edge, within its span
        beside = []
        for bond, (cx, cy) in bond_centre.items():
            if side in ("west", "east"):
                within = y0 <= cy <= y1 and (cx < x0 if side == "west" else cx > x1)
            else:
                within = x0 <= cx <= x1 and (cy < y0 if side == "south" else cy > y1)
            if within:
                beside.append(bond)
        if len(beside) != 1:
            errors.append(f"pad {name}: {len(beside)} bond pads beside it, not 1")
            continue
        bond = beside[0]
        claimed[bond] = name
        bond_net = net_of.get(bond)

        if kind["drive"] == "supply":
            if bond_net != kind["net"]:
                errors.append(f"pad {name}: {master} with its bond pad on net {bond_net}, not {kind['net']}")
                continue
            signal = kind["net"]
            domain = DOMAINS[signal]
        else:
            pad_net = net_of.get(name)
            ports = pin_of_net.get(pad_net, [])
            if pad_net is None or len(ports) != 1:
                errors.append(f"pad {name}: net {pad_net} reaches {len(ports)} ports, not 1")
                continue
            if bond_net != pad_net:
                errors.append(f"pad {name}: bond pad {bond} on net {bond_net}, the pad on {pad_net}")
                continue
            signal = ports[0]
            port_direction = design["pins"].get(signal, {}).get("direction")
            expected = {"in": "INPUT", "out": "OUTPUT"}[kind["direction"]]
            if port_direction != expected:
                errors.append(f"pad {name}: port {signal} is {port_direction}, the pad cell {expected}")
                continue
            domain = SIGNAL_DOMAIN
        cx, cy = bond_centre[bond]
        pads.append({"instance": name, "cell": master, "side": side, "x": cx / units, "y": cy / units,
                     "signal": signal, "direction": kind["direction"], "drive": kind["drive"], "domain": domain})

    for bond in sorted(set(bonds) - set(claimed)):
        errors.append(f"bond pad {bond} (net {net_of.get(bond)}) belongs to no pad")

    # every port of the die must land on a bond pad of its own net
    bond_on_net = {}
    for bond, pad in claimed.items():
        bond_on_net.setdefault(net_of.get(bond), []).append(bond_centre[bond])
    padded = {pad["signal"] for pad in pads}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] == "SIGNAL" and name not in padded:
            errors.append(f"port {name} has no pad")
        if pin["rect"] is None:
            continue
        rx0, ry0, rx1, ry1 = pin["rect"]
        for px, py in pin["ports"]:
            centre = (px + (rx0 + rx1) / 2, py + (ry0 + ry1) / 2)
            if centre not in bond_on_net.get(pin["net"], []):
                errors.append(f"port {name} at ({number(centre[0] / units)}, {number(centre[1] / units)}) um "
                              f"lies on no bond pad of net {pin['net']}")

    for side in SIDES:
        along = "y" if side in ("west", "east") else "x"
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad[along])
        for order, pad in enumerate(on_side, 1):
            pad["order"] = order
    pads.sort(key=lambda pad: (SIDES.index(pad["side"]), pad["order"]))
    return pads, errors


# document

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell else ""))
    lines.append("")
    return lines


def literal(text):
    return f"``{text}``" if text else ""


def write_document(path, pads, design, macros, def_path, lef_paths, sdc_files, clocks, timing, modes):
    units = design["units"]
    die = design["die"]
    digest = hashlib.sha256(pathlib.Path(def_path).read_bytes()).hexdigest()[:16]
    signals = [pad for pad in pads if pad["drive"] != "supply"]
    bond_size = " by ".join(number(value) for value in sorted(set(macros[BOND_PAD]["size"])))
    pitches = {}
    for side in SIDES:
        along = "y" if side in ("west", "east") else "x"
        spots = sorted(pad[along] for pad in pads if pad["side"] == side)
        pitches[side] = min((b - a for a, b in zip(spots, spots[1:])), default=0)

    sources = (f"Generated by scripts/reports/pinout.py from {show_path(def_path)} (sha256 {digest}), the kit's "
               f"{' and '.join(pathlib.Path(lef).name for lef in lef_paths)} and the constraints "
               f"{', '.join(pathlib.Path(sdc).name for sdc in sdc_files)}. Run make pinout again after a change "
               "of the layout, and do not edit.")
    lines = textwrap.wrap(sources, 96, initial_indent=".. ", subsequent_indent="   ") + [
        "",
        "Cashewen-DSR pinout",
        "===================",
        "",
        f"The die is {number((die[2] - die[0]) / units)} um wide and {number((die[3] - die[1]) / units)} um "
        f"high, and its ring holds {len(pads)} pads, {len(signals)} for signals and "
        f"{len(pads) - len(signals)} for supplies. Each pad cell has a {bond_size} um bond pad between it and the die "
        "edge, and the coordinates below are the centres of these bond pads, in um from the lower left corner "
        "of the die. Pads are numbered along each side from its lower or left end, so the west and east sides "
        "count from south to north and the north and south sides from west to east.",
        "",
        "Every signal pad swings between IOVSS and IOVDD. The clock column names the clock that times the "
        "signal in the functional mode and, where another mode differs, in that mode. The table after the "
        "pinout gives the budgets of every mode.",
        "",
        "Pads",
        "----",
        "",
    ]
    rows = []
    for pad in pads:
        clock = ""
        if pad["drive"] != "supply":
            first = short(timing[modes[0]][pad["signal"]])
            clock = first
            for mode in modes[1:]:
                other = short(timing[mode][pad["signal"]])
                if other != first:
                    clock += f", {other} in {mode}"
        rows.append([pad["side"], str(pad["order"]), literal(pad["cell"]), f"{pad['x']:.2f}", f"{pad['y']:.2f}",
                     literal(pad["signal"]), pad["direction"], pad["drive"], pad["domain"], clock])
    lines += table(["Side", "Order", "Pad cell", "x (um)", "y (um)", "Signal", "Direction", "Drive", "Domain",
                    "Clock"], rows, [7, 5, 17, 8, 8, 12, 8, 7, 12, 16])

    lines += ["The smallest centre distance of neighbouring bond pads is "
              + ", ".join(f"{number(pitches[side])} um on the {side} side" for side in SIDES) + ".", ""]

    lines += ["Clocks by mode", "--------------", "",
              "Each mode reads the shared constraints and its own, as the timing sign-off does.", ""]
    rows = []
    for mode in modes:
        for name, clock in clocks[mode].items():
            source = ", ".join(literal(item) for item in clock["source"])
            origin = f"generated from {clock['master']}" if clock["master"] else "clock port"
            period = f"{number(clock['period'])}" if clock["period"] else ""
            rows.append([mode, literal(name), source, origin, period])
    lines += table(["Mode", "Clock", "Defined on", "Kind", "Period (ns)"], rows, [12, 14, 40, 22, 12])

    # modes with the same budgets share a column
    columns = []
    for mode in modes:
        view = {signal: describe(timing[mode][signal], clocks[mode]) for signal in timing[mode]}
        for column in columns:
            if column["view"] == view:
                column["modes"].append(mode)
                break
        else:
            columns.append({"modes": [mode], "view": view})
    lines += ["Signal timing by mode", "---------------------", "",
              "Input and output delays count from the clock edge at its pad, as in the constraints. A held "
              "signal is a constant of the mode, and a bounded one is an asynchronous signal with a limit on "
              "its delay and no clock.", ""]
    rows = []
    for pad in signals:
        rows.append([literal(pad["signal"])] + [column["view"][pad["signal"]] for column in columns])
    lines += table(["Signal"] + [" and ".join(column["modes"]) for column in columns], rows,
                   [14] + [86 // len(columns)] * len(columns))

    text = []
    for line in lines:
        text.extend(textwrap.wrap(line, 96) if len(line) > 96 and not line.startswith((" ", ".")) else [line])
    pathlib.Path(path).write_text("\n".join(text).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pinout of the routed chip")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_path)
        pads, errors = collect_pads(design, macros)
        print(f"pinout: {len(pads)} pads, {sum(pad['drive'] != 'supply' for pad in pads)} for signals")
        for side in SIDES:
            print(f"pinout: {side} side {sum(pad['side'] == side for pad in pads)} pads")
        if errors:
            for error in errors:
                print(f"pinout: {error}", file=sys.stderr)
            raise PinoutError(f"{len(errors)} pads or ports cannot be classified")

        reader = Constraints(design)
        clocks = {}
        timing = {}
        sdc_files = []
        common = pathlib.Path(arguments.constraints) / "dsr_chip.common.sdc"
        for mode in arguments.modes:
            files = [common, pathlib.Path(arguments.constraints) / f"dsr_chip.{mode}.sdc"]
            for path in files:
                if not path.is_file():
                    raise PinoutError(f"no constraints {path}")
                if path not in sdc_files:
                    sdc_files.append(path)
            clocks[mode], timing[mode] = reader.read([path.resolve() for path in files])
        write_document(arguments.output, pads, design, macros, arguments.def_path, arguments.lef, sdc_files, clocks,
                       timing, arguments.modes)
    except (PinoutError, OSError) as error:
        sys.exit(f"pinout: FAIL, {error}")
    print(f"pinout: wrote {arguments.output}")


if __name__ == "__main__":
    main()
