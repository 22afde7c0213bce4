#!/usr/bin/env python3
"""IR drop report of the functional and scan shift loads at 1.25 times, with a drop map of each."""
import argparse
import os
import re
import struct
import zlib

import numpy

from runs import ChecksRun, ReportError, SignoffRun, count, heading, need, number, para, prose, read_text, run_main, \
    same_layout, sources, table, write

SCALE = 1.25
LIMIT_PCT = 2.0
PIXEL_UM = 10.0
NEIGHBOURHOOD_UM = 50.0
PICTURE_LIMIT = 300 * 1024
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|DECAP|decap|fill)")
SIGNOFF_ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$")

# dark blue to yellow, as (position, red, green, blue)
COLOURS = numpy.array([(0.0, 48, 18, 59), (0.25, 65, 105, 225), (0.5, 32, 178, 170), (0.75, 160, 218, 57),
                       (1.0, 250, 230, 30)])


# Solver outputs

def grid_figures(text, path):
    figures = {}
    for key, pattern in (("net", r"^Net\s*:\s*(\w+)"), ("power", r"^Total power\s*:\s*(\S+) W"),
                         ("supply", r"^Supply voltage\s*:\s*(\S+) V"), ("worst", r"^Worstcase IR drop:\s*(\S+) V"),
                         ("average", r"^Average IR drop\s*:\s*(\S+) V")):
        found = re.findall(pattern, text, re.M)
        if not found:
            raise ReportError("%s has no line for the %s" % (path, key))
        try:
            figures[key] = found[-1] if key == "net" else float(found[-1])
        except ValueError:
            raise ReportError("%s: unparsed %s %r" % (path, key, found[-1]))
    return figures


def read_voltages(path, rail, supply):
    """Instances, node coordinates in um and drops in V of one rail's voltage file."""
    with open(need(path)) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            raise ReportError("%s: unknown header %r" % (path, header))
        names, xs, ys, volts = [], [], [], []
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise ReportError("%s:%d: unparsed line %r" % (path, number_, line.strip()))
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise ReportError("%s holds no node" % path)
    volts = numpy.array(volts)
    drops = supply - volts if rail == "VDD" else volts
    return names, numpy.array(xs), numpy.array(ys), drops


# Layout

def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = read_text(path)
        macro = re.search(r"^MACRO (\S+)", text, re.M)
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
        if not macro or not size:
            raise ReportError("%s has no macro size" % path)
        sizes[os.path.basename(os.path.dirname(path))] = (float(size.group(1)), float(size.group(2)))
    die = None
    units = None
    macros = []
    with open(need(def_path)) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif "RM_IHPSG13" in line:
                match = re.match(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if not match or match.group(2) not in sizes:
                    raise ReportError("%s: unparsed macro line %r" % (def_path, line.strip()))
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                macros.append((match.group(1), x, y, x + width, y + height))
    if units is None or die is None or len(die) != 4:
        raise ReportError("%s has no units or die area" % def_path)
    if not macros:
        raise ReportError("%s places no SRAM macro" % def_path)
    return [value / units for value in die], macros


def nearest_macro(x, y, macros):
    best = None
    for name, left, bottom, right, top in macros:
        distance = numpy.hypot(max(left - x, 0.0, x - right), max(bottom - y, 0.0, y - top))
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


def unit_around(names, xs, ys, x, y):
    close = numpy.nonzero((numpy.abs(xs - x) < NEIGHBOURHOOD_UM) & (numpy.abs(ys - y) < NEIGHBOURHOOD_UM))[0]
    counts = {}
    for index in close:
        parts = names[index].split(".")
        if len(parts) > 2 and parts[0] == "u_core":
            unit = ".".join(parts[:2])
            counts[unit] = counts.get(unit, 0) + 1
    if not counts:
        return "no named unit"
    unit = max(counts, key=counts.get)
    return "``%s`` (%d of %d named cells)" % (unit, counts[unit], sum(counts.values()))


# Picture

def colour(values):
    values = numpy.clip(values, 0.0, 1.0)
    channels = [numpy.interp(values, COLOURS[:, 0], COLOURS[:, index]) for index in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def panel(xs, ys, drops, die, macros, worst, low, top):
    columns = int(numpy.ceil((die[2] - die[0]) / PIXEL_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / PIXEL_UM))
    peak = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((xs - die[0]) / PIXEL_UM).astype(int), 0, columns - 1)
    row = numpy.clip(((die[3] - ys) / PIXEL_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(peak, (row, column), drops)
    image = colour((peak - low) / (top - low))
    image[peak < 0] = (235, 235, 235)
    for _, left, bottom, right, upper in macros:
        c0, c1 = int((left - die[0]) / PIXEL_UM), min(int((right - die[0]) / PIXEL_UM), columns - 1)
        r0, r1 = int((die[3] - upper) / PIXEL_UM), min(int((die[3] - bottom) / PIXEL_UM), rows - 1)
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = 0
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = 0
    x, y = worst
    c, r = int((x - die[0]) / PIXEL_UM), int((die[3] - y) / PIXEL_UM)
    for offset in range(-6, 7):
        for dr, dc in ((offset, 0), (0, offset)):
            if 0 <= r + dr < rows and 0 <= c + dc < columns:
                image[r + dr, c + dc] = (255, 0, 0)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    if len(data) > PICTURE_LIMIT:
        raise ReportError("%s would take %d bytes, over %d" % (path, len(data), PICTURE_LIMIT))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(data)


def picture(path, rails, die, macros, low, top):
    """The VDD map over the VSS map, each drop scaled to 1.25 times, with a colour bar on the right."""
    panels = [panel(xs, ys, SCALE * drops, die, macros, worst, low, top) for xs, ys, drops, worst in rails]
    height = panels[0].shape[0]
    gap = numpy.full((8, panels[0].shape[1], 3), 255, numpy.uint8)
    stacked = numpy.concatenate([panels[0], gap, panels[1]])
    bar = colour(numpy.linspace(1.0, 0.0, stacked.shape[0]))[:, None, :].repeat(16, axis=1)
    spacer = numpy.full((stacked.shape[0], 8, 3), 255, numpy.uint8)
    write_png(path, numpy.concatenate([stacked, spacer, bar], axis=1))
    return height


# Document

def code(name):
    return "``%s``" % name


def rail_facts(label, log, csv, rail, macros, run_name):
    names, xs, ys, drops = read_voltages(csv, rail, log["supply"])
    # Many nodes of one rail segment share the worst voltage; a logic cell
    # among them names the place better than a filler.
    ties = numpy.nonzero(drops >= drops.max() - 1e-9)[0]
    logic = [index for index in ties if not PHYSICAL.match(names[index])]
    worst = int(logic[0] if logic else ties[0])
    if abs(drops[worst] - log["worst"]) > 0.006 * log["worst"] + 1e-6:
        raise ReportError("%s: worst node drop %.6f V disagrees with the log's %.2e V"
                          % (csv, drops[worst], log["worst"]))
    macro, distance = nearest_macro(xs[worst], ys[worst], macros)
    return {"label": label, "rail": rail, "run": run_name, "log": log, "xs": xs, "ys": ys, "drops": drops,
            "worst": drops[worst], "at": (xs[worst], ys[worst]), "instance": names[worst],
            "macro": macro, "distance": distance, "unit": unit_around(names, xs, ys, xs[worst], ys[worst])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--checks", required=True, help="own checks folder")
    parser.add_argument("--out", required=True, help="the document; its pictures go beside it")
    args = parser.parse_args()

    signoff = SignoffRun(args.signoff)
    checks = ChecksRun(args.checks)
    lefs = [os.path.join(signoff.path("macros"), name, "signoff_view.lef")
            for name in sorted(os.listdir(signoff.path("macros"))) if os.path.isdir(signoff.path("macros", name))]
    die, macros = read_layout(signoff.path("layout", "final.def"), lefs)

    shift_log_path = checks.path("ir", "ir.log")
    shift_text = read_text(shift_log_path)
    activity = re.search(r"^Annotated (\d+) pin activities", shift_text, re.M)
    if not activity:
        raise ReportError("%s has no annotated activity" % shift_log_path)
    window = re.search(r"^ACTIVITY window (\d+) ns", read_text(checks.path("ir", "sim.log")), re.M)
    if not window:
        raise ReportError("%s has no activity window" % checks.path("ir", "sim.log"))
    shift_logs = {}
    for block in re.split(r"^(?=########## IR report)", shift_text, flags=re.M)[1:]:
        figures = grid_figures(block, shift_log_path)
        shift_logs[figures["net"]] = figures
    if set(shift_logs) != {"VDD", "VSS"}:
        raise ReportError("%s has IR reports for %s, not for VDD and VSS"
                          % (shift_log_path, sorted(shift_logs) or "no net"))
    func_logs = {}
    for rail in ("VDD", "VSS"):
        path = signoff.path("ir", "%s.log" % rail)
        func_logs[rail] = grid_figures(read_text(path), path)

    loads = [[rail_facts("functional", func_logs[rail], signoff.path("ir", "%s.voltage.csv" % rail), rail, macros,
                         signoff.name) for rail in ("VDD", "VSS")],
             [rail_facts("scan shift", shift_logs[rail], checks.path("ir", "%s.voltage.csv" % rail), rail, macros,
                         checks.name) for rail in ("VDD", "VSS")]]

    supply = loads[0][0]["log"]["supply"]
    limit_mv = 1000 * supply * LIMIT_PCT / 100
    top = max(SCALE * facts["worst"] for load in loads for facts in load)
    low = numpy.floor(min(SCALE * numpy.percentile(facts["drops"], 1) for load in loads for facts in load) * 1e4) / 1e4
    pictures = ["ir_func.png", "ir_shift.png"]

    power_text = signoff.item("power", "total")["text"]
    workload = re.match(r"^(\S+) mW on the run (\S+), mode (\S+), corner (\S+)$", power_text)
    if not workload:
        raise ReportError("report.json: unparsed power item %r" % power_text)
    judged = {}
    for facts in loads[0]:
        text = signoff.item("ir", "drop/%s" % facts["rail"])["text"]
        match = SIGNOFF_ITEM.match(text)
        if not match:
            raise ReportError("report.json: unparsed IR item %r" % text)
        if abs(float(match.group(3)) - 1000 * facts["worst"]) > 0.01:
            raise ReportError("report.json gives %s mV on %s, the voltage file %.3f mV"
                              % (match.group(3), facts["rail"], 1000 * facts["worst"]))
        judged[facts["rail"]] = (float(match.group(1)), float(match.group(2)))

    out = []
    out.append(heading("IR drop", "="))
    out.append(para("""
The core grid is fed from the twelve core supply pads, six for VDD and six for
VSS, with the standard-cell rails on Metal1 and the main grid on TopMetal1 and
TopMetal2. Both loads below are solved statically, with the supplies held
ideal at the pads' pins. The pads' own current is left out, because the pads
drive the board from the I/O supply. Static drop is linear in current, so the
drop at 1.25 times a load is 1.25 times the solved drop, and the limit there
is %s%% of %s V (%s mV) on each rail.
""" % (number(LIMIT_PCT, 1), number(supply, 2), number(limit_mv, 1))))
    out.append(para("""
The functional load is sign-off's power analysis of the %s run, which streams
two halftoned photo pages at one pixel per clock, in mode %s at the corner %s.
It is averaged over the run, so it is the sustained load of full-rate video:
%s mW with the pads, of which the core grid carries the power in the table
below. The scan shift load comes from the scan check's activity run on the
final netlist, in which every flop toggles on every shift edge, over a window
of %s ns of ``tclk`` at the typical corner (%s pin activities annotated).
""" % (workload.group(2), workload.group(3), workload.group(4), workload.group(1), count(int(window.group(1))),
       count(int(activity.group(1))))))
    out.append(sources("ir_report.py", signoff, checks))
    out.append(para(same_layout(signoff, checks)))

    out.append(heading("Drop at 1.25 times the load", "-"))
    rows = []
    for load in loads:
        power_w = load[0]["log"]["power"]
        for facts in load:
            if abs(facts["log"]["power"] - power_w) > 0.01 * power_w:
                raise ReportError("the %s load differs between VDD (%g W) and VSS (%g W)"
                                  % (facts["label"], power_w, facts["log"]["power"]))
        cells = [load[0]["label"], load[0]["run"], number(power_w * 1000, 1),
                 number(SCALE * power_w / supply * 1000, 1)]
        for facts in load:
            worst_mv = SCALE * facts["worst"] * 1000
            cells.append("%s (%s%%)" % (number(worst_mv, 2), number(100 * worst_mv / (1000 * supply), 2)))
        for facts in load:
            cells.append(number(SCALE * facts["log"]["average"] * 1000, 2))
        rows.append(cells)
    out.append(table(["Load", "Run", "Core power at the load (mW)", "Supply current at 1.25 times (mA)",
                      "VDD worst drop (mV)", "VSS worst drop (mV)", "VDD mean drop (mV)", "VSS mean drop (mV)"],
                     rows, title="Static drop at 1.25 times each load (%s; %s)" % (signoff.name, checks.name)))
    out.append(para("""
The core power is the solver's total for the grid, and the supply current is
1.25 times that power over %s V. The drops are at 1.25 times the load, and
the mean is over every node of the rail. Sign-off judges the functional load
itself against %s%%, and found %s%% on VDD and %s%% on VSS.
""" % (number(supply, 2), number(judged["VDD"][1], 1), number(judged["VDD"][0], 2), number(judged["VSS"][0], 2))))

    out.append(heading("Where the drop is worst", "-"))
    out.append(para("""
Coordinates are in um from the die's lower left corner. Where many nodes share
the worst voltage, the first logic cell among them is given. The nearest macro
is the SRAM whose outline lies closest to the node, and the unit is the block
with the most cells among the named cells within %s um of it.
""" % number(NEIGHBOURHOOD_UM, 0)))
    rows = []
    for load in loads:
        for facts in load:
            x, y = facts["at"]
            rows.append([facts["label"], facts["rail"], "%s, %s" % (number(x, 1), number(y, 1)),
                         code(facts["instance"]) if facts["instance"] else "grid node",
                         "%s, %s um away" % (code(facts["macro"]), number(facts["distance"], 0))
                         if facts["distance"] > 0 else "%s, above it" % code(facts["macro"]),
                         facts["unit"]])
    out.append(table(["Load", "Rail", "Worst node (um)", "Cell at the node", "Nearest macro", "Unit around it"], rows,
                     title="Worst node of each rail (%s; %s)" % (loads[0][0]["run"], loads[1][0]["run"])))

    out.append(heading("Drop maps", "-"))
    out.append(para("""
Each map shows the die with VDD above and VSS below, %s um to a pixel, in the
largest drop among the pixel's nodes at 1.25 times the load. Both maps share
one scale, from dark blue at %s mV or less to yellow at %s mV, as on the bar
at the right. The SRAMs are outlined in black, the worst node of each rail is
marked by a red cross, and grey pixels hold no node of the rail, such as the
pad ring and the area under the SRAMs.
""" % (number(PIXEL_UM, 0), number(low * 1000, 2), number(top * 1000, 2))))
    for name, load in zip(pictures, loads):
        out.append(""".. figure:: %s
   :width: 700

   Drop of the %s load at 1.25 times (%s).
""" % (name, load[0]["label"], load[0]["run"]))

    out.append(heading("Not in the run's outputs", "-"))
    out.append(prose("""
* Dynamic drop. Both solutions are static, on averaged power.
* The current of the pads, which both runs leave out of the core grid.
* The drop of the capture load, which neither run solves.
"""))
    for load, name in zip(loads, pictures):
        rails = [(facts["xs"], facts["ys"], facts["drops"], facts["at"]) for facts in load]
        picture(os.path.join(os.path.dirname(os.path.abspath(args.out)), name), rails, die, macros, low, top)
    write(args.out, "\n".join(out))
    print("ir_report: wrote %s, %s and %s" % (args.out, pictures[0], pictures[1]))


if __name__ == "__main__":
    run_main("ir_report", main)
