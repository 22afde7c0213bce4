#!/usr/bin/env python3
"""Timing report of a sign-off run: slack by mode and corner, worst paths, ports and clocks."""
import argparse
import fnmatch
import heapq
import os
import re
import sys
import tomllib

from runs import ChecksRun, ROOT, ReportError, SignoffRun, count, heading, need, number, para, prose, read_text, \
    run_main, same_layout, shown, sources, table, to_float, write
from sessions import read_session

sys.path.insert(0, os.path.join(ROOT, "scripts", "checks"))
import clock_tree  # noqa: E402

CHECK_CORNER = {"slow": "slow", "typical": "typ", "fast": "fast"}
INTERFACES = [
    ("video in", r"^vin_(data\[\d+\]|valid|lsync|psync)$"),
    ("video out", r"^vout_(pix\[\d+\]|tag|valid|lsync|psync)$"),
    ("SPI in", r"^spi_(cs_n|mosi)$"),
    ("SPI out", r"^spi_miso$"),
    ("scan in", r"^scan_in\[\d+\]$"),
    ("scan out", r"^scan_out\[\d+\]$"),
    ("reset", r"^rst_n$"),
    ("interrupt", r"^irq$"),
]
TSV_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "loaded", "macro_pin", "origin", "pad",
             "port", "register", "sdc", "sink", "slack", "width", "worst"}
SETUP_CHECKS = {"setup", "recovery", "output setup"}
HOLD_CHECKS = {"hold", "removal", "output hold"}

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)"
                      r"\s+\(([^)]+)\)\s*$")
TEXT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([v^])\s+)?(clock \S+ \((?:rise|fall) edge\)"
                       r"|clock network delay \((?:propagated|ideal)\)|clock source latency|input external delay"
                       r"|output external delay|clock uncertainty|clock reconvergence pessimism"
                       r"|library (?:setup|hold|recovery|removal) time|max_delay|min_delay)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")


# Path reports

class Path:
    def __init__(self, start, end, group, kind):
        self.start, self.end, self.group, self.kind = start, end, group, kind
        self.arrival = []
        self.required = []
        self.slack = None


def parse_line(line, where):
    match = PIN_LINE.match(line)
    if match:
        fanout, cap, slew, delay, time, _, pin, cell = match.groups()
        return {"pin": pin, "cell": cell, "output": fanout is not None, "delay": float(delay), "time": float(time),
                "cap": float(cap) if cap is not None else None}
    match = TEXT_LINE.match(line)
    if match:
        return {"text": match.group(4), "delay": float(match.group(1)), "time": float(match.group(2))}
    raise ReportError("%s: unparsed line %r" % (where, line))


def read_paths(path):
    lines = read_text(path).split("\n")
    paths = []
    index = 0

    def where():
        return "%s:%d" % (path, index + 1)

    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError("%s: unparsed line %r" % (where(), line))
        start = line.split()[1]
        index += 1
        while lines[index].startswith(" ") and lines[index].strip().startswith("("):
            index += 1
        if not lines[index].startswith("Endpoint: "):
            raise ReportError("%s: no endpoint after the startpoint" % where())
        end = lines[index].split()[1]
        index += 1
        while lines[index].startswith(" ") and lines[index].strip().startswith("("):
            index += 1
        group = re.match(r"^Path Group: (.+)$", lines[index])
        kind = re.match(r"^Path Type: (max|min)$", lines[index + 1])
        if not group or not kind:
            raise ReportError("%s: no path group and type" % where())
        current = Path(start, end, group.group(1), kind.group(1))
        index += 2
        while not lines[index].strip():
            index += 1
        if not lines[index].startswith("Fanout") or not lines[index + 1].startswith("---"):
            raise ReportError("%s: no column header" % where())
        index += 2
        section = current.arrival
        while True:
            if index >= len(lines):
                raise ReportError("%s: path from %s ends without its slack" % (path, start))
            line = lines[index]
            total = TOTAL_LINE.match(line)
            if not line.strip() or line.startswith("---"):
                pass
            elif total and total.group(2) == "data arrival time":
                if section is current.arrival:
                    current.arrival_time = float(total.group(1))
                    section = current.required
            elif total and total.group(2) == "data required time":
                section = None
            elif total:
                current.slack = float(total.group(1))
                break
            elif section is None:
                raise ReportError("%s: unparsed line %r" % (where(), line))
            else:
                parsed = parse_line(line, where())
                before = section[-1]["time"] if section else 0.0
                if abs(before + parsed["delay"] - parsed["time"]) > 0.0015:
                    raise ReportError("%s: the time %.4f does not follow from the line before (%.4f + %.4f)"
                                      % (where(), parsed["time"], before, parsed["delay"]))
                section.append(parsed)
            index += 1
        if not current.arrival or not current.required:
            raise ReportError("%s: path from %s lacks its arrival or required part" % (path, start))
        paths.append(current)
        index += 1
    if not paths:
        raise ReportError("%s holds no path" % path)
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def analyse(path, where):
    """Clock latencies, data path make-up and the limiting part of one path."""
    lines = path.arrival
    edge = 0.0
    if "text" in lines[0] and lines[0]["text"].startswith("clock "):
        edge = lines[0]["time"]
    launch = None
    external = 0.0
    first = None
    for position, line in enumerate(lines):
        if line.get("text") == "input external delay":
            external = line["delay"]
            launch = line["time"] - line["delay"] - edge
            first = position
            break
        if "pin" in line and not line["output"] and instance(line["pin"]) == path.start:
            launch = line["time"] - edge
            first = position + 1
            break
    if launch is None:
        raise ReportError("%s: no clock pin or input delay of %s in its path" % (where, path.start))
    data = [line for line in lines[first:] if "pin" in line]
    delay = path.arrival_time - edge - launch - external

    cells = logic = wire = pad = 0.0
    pads = 0
    for line in data:
        if line["cell"].startswith("sg13g2_IOPad"):
            pad += line["delay"]
            pads += line["output"]
        elif line["cell"] in ("in", "out"):
            pad += line["delay"]
        elif not line["output"]:
            wire += line["delay"]
        else:
            cells += 1
            logic += line["delay"]

    required = path.required
    capture_edge = required[0]["time"] if "text" in required[0] and required[0]["text"].startswith("clock ") else 0.0
    capture = 0.0
    hold_time = 0.0
    for line in required:
        if "pin" in line:
            capture = line["time"] - capture_edge
        elif line["text"].startswith("clock network delay"):
            capture = line["delay"]
        elif line["text"].startswith("library"):
            hold_time = abs(line["delay"])
    skew = capture - launch

    if path.kind == "max":
        parts = {"logic depth": logic, "wire": wire, "pad": pad if pads else 0.0, "clock": max(0.0, -skew)}
        limit = max(parts, key=parts.get)
    elif pads:
        limit = "pad"
    elif skew > hold_time:
        limit = "clock"
    else:
        limit = "logic depth"
    return {"cells": int(cells), "wire": 100.0 * wire / delay if delay > 0 else 0.0, "skew": skew, "pads": pads,
            "limit": limit, "delay": delay, "library": hold_time if any(
                "text" in line and line["text"].startswith("library") for line in required) else None}


# Sign-off timing tables

def read_tsv(path):
    rows = {}
    done = False
    for number_, line in enumerate(read_text(path).split("\n"), 1):
        if not line:
            continue
        fields = line.split("\t")
        if fields[0] not in TSV_KINDS:
            raise ReportError("%s:%d: unparsed line of kind %r" % (path, number_, fields[0]))
        if fields[0] == "end":
            done = True
        rows.setdefault(fields[0], []).append(fields)
    if not done:
        raise ReportError("%s has no end line, so the timing run did not finish" % path)
    slacks = []
    for fields in rows.get("slack", []):
        try:
            side, check, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        except (IndexError, ValueError):
            raise ReportError("%s: unparsed slack line %r" % (path, "\t".join(fields)))
        if side not in ("max", "min") or check not in (SETUP_CHECKS if side == "max" else HOLD_CHECKS):
            raise ReportError("%s: unknown check %s %s" % (path, side, check))
        slacks.append((side, check, value, end, start))
    if not slacks:
        raise ReportError("%s has no slack lines" % path)
    worst = {}
    for fields in rows.get("worst", []):
        try:
            worst[fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            raise ReportError("%s: unparsed worst line %r" % (path, "\t".join(fields)))
    if set(worst) != {"max", "min"}:
        raise ReportError("%s lacks a worst line for max or min" % path)
    clocks = {}
    for fields in rows.get("clock", []):
        if len(fields) != 5 or not fields[1] or not fields[4]:
            raise ReportError("%s: unparsed clock line %r" % (path, "\t".join(fields)))
        clocks[fields[1]] = {"master": fields[3], "sources": fields[4].split()}
    if not clocks:
        raise ReportError("%s has no clock lines" % path)
    return {"slacks": slacks, "worst": worst, "sdc": rows.get("sdc", []), "ports": rows.get("port", []),
            "clocks": clocks}


def side_summary(slacks, side, path):
    values = {}
    for row_side, check, value, end, _ in slacks:
        if row_side == side:
            key = (end, check)
            values[key] = min(value, values.get(key, value))
    if not values:
        raise ReportError("%s has no %s slack lines" % (path, side))
    ends = {end for end, _ in values}
    negative = [value for value in values.values() if value < 0]
    return {"wns": min(values.values()), "tns": sum(negative), "failing": len({end for (end, _), value in values.items()
                                                                                if value < 0}), "timed": len(ends)}


def port_budgets(tsv, path):
    """Each port's effective input or output delay, clock and bound, from the SDC lines of the analysis."""
    budgets = {}
    held = set()
    for fields in tsv["sdc"]:
        command = fields[1]
        if command == "set_case_analysis":
            held.update(target[6:] for target in fields[3].split() if target.startswith("ports:"))
        elif command in ("set_input_delay", "set_output_delay"):
            try:
                value = float(fields[2])
            except (IndexError, ValueError):
                raise ReportError("%s: unparsed SDC line %r" % (path, "\t".join(fields)))
            options = fields[3:-1]
            clock = options[options.index("-clock") + 1].replace("clocks:", "") if "-clock" in options else None
            if clock is None or not fields[-1].startswith("ports:"):
                raise ReportError("%s: unparsed SDC line %r" % (path, "\t".join(fields)))
            if "-clock_fall" in options:
                clock += " (falling)"
            sides = [side for side in ("max", "min") if "-" + side in options] or ["max", "min"]
            entry = budgets.setdefault(fields[-1][6:], {"clock": clock, "direction": command[4:-6]})
            for side in sides:
                entry[side] = value
        elif command == "set_max_delay" and any(field.startswith("ports:") for field in fields):
            target = [field for field in fields if field.startswith("ports:")][0][6:]
            budgets.setdefault(target, {"clock": None, "direction": "bound"})["bound"] = to_float(fields[-1], path)
    return budgets, held


def toml_budget(entries, port, mode, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    found = {tuple(entry[key]) for entry in entries
             if key in entry and fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [mode])}
    if len(found) > 1:
        raise ReportError("the sign-off configuration gives %s %d budgets in mode %s" % (port, len(found), mode))
    return found.pop() if found else None


def port_slack(slacks, ports, side, direction):
    values = [value for row_side, _, value, end, start in slacks if row_side == side
              and ((direction == "output" and end in ports) or (direction != "output" and start in ports)
                   or (direction == "bound" and end in ports))]
    return min(values) if values else None


# Own sessions on the sign-off run and the views

GROUPS = [("register_to_register", "register to register"), ("input_to_register", "input to register"),
          ("register_to_output", "register to output"), ("register_to_macro", "register to macro")]
NOTED = 0.05
SMALL = 0.02


def is_pad(line):
    return line["cell"] in ("in", "out") or line["cell"].startswith("sg13g2_IOPad")


def indexed_paths(report, rows, where):
    """The paths of a session's report, each checked against its TSV row of (slack, index)."""
    paths = read_paths(report)
    found = {}
    for key, (slack, index) in rows.items():
        if index >= len(paths):
            raise ReportError("%s: %s names path %d of %d" % (where, key, index, len(paths)))
        if abs(paths[index].slack - slack) > 6e-5:
            raise ReportError("%s: path %d has the slack %.4f ns, its TSV row %.6f ns"
                              % (report, index, paths[index].slack, slack))
        found[key] = paths[index]
    return found


def port_worst(slacks, ports):
    worst = {}
    for side, _, value, end, start in slacks:
        for name in (end, start):
            if name in ports and value < worst.get((name, side), float("inf")):
                worst[(name, side)] = value
    return worst


def spef_unit(path):
    with open(need(path), errors="replace") as handle:
        for _, line in zip(range(40), handle):
            match = re.match(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", line)
            if match:
                return to_float(match.group(1), path) * (1.0 if match.group(2) == "PF" else 1e-3)
    raise ReportError("%s has no *C_UNIT line in its header" % path)


def spef_name(text):
    if "\\\\" in text:
        return re.sub(r"\\(.)", r"\1", text)
    return text.replace("\\", "")


def node(line):
    """A report line's pin as an instance and pin name, or a port with no pin."""
    if line["cell"] in ("in", "out"):
        return line["pin"], None
    return line["pin"].rsplit("/", 1)[0], line["pin"].rsplit("/", 1)[1]


def into(line):
    return node(line)[0] if line["output"] else line["pin"]


def spef_wires(path, wires):
    """Resistance of each (driver, stage) wire from the driver's pin to the stage's input, from one pass over a
    SPEF that keeps only the nets on those drivers."""
    drivers = {node(driver) for driver, _ in wires}
    loads = [node(stage) if not stage["output"] else (node(stage)[0], None) for _, stage in wires]
    wanted = {name for name, _ in drivers} | {name for name, _ in loads}
    names, ids = {}, {}
    scale = None
    mapped = mapping = False
    found = {}
    net = None
    with open(need(path), errors="replace") as handle:
        skip = False
        for number_, line in enumerate(handle, 1):
            if skip:
                if line.startswith("*END"):
                    skip = False
                    net = None
                continue
            if mapping:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = spef_name(name.strip())
                    continue
                mapping = not line.startswith("*")
            if line.startswith("*R_UNIT"):
                match = re.match(r"^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)\s*$", line)
                if not match:
                    raise ReportError("%s:%d: unparsed *R_UNIT line" % (path, number_))
                scale = to_float(match.group(1), path) * (1.0 if match.group(2) == "OHM" else 1e3)
            elif line.startswith("*NAME_MAP"):
                mapped = mapping = True
            elif line.startswith("*D_NET"):
                if not ids:
                    if not mapped or scale is None:
                        raise ReportError("%s has no %s before its first net" % (
                            path, "*NAME_MAP" if not mapped else "*R_UNIT"))
                    ids = {name: index for index, name in names.items() if name in wanted}
                    if wanted - set(ids):
                        raise ReportError("%s: no *NAME_MAP entry for %s" % (path, sorted(wanted - set(ids))[0]))
                fields = line.split()
                net = {"name": names.get(fields[1], spef_name(fields[1])), "pins": set(), "res": [], "driver": None,
                       "section": "*CONN"}
            elif net is None:
                continue
            elif line.startswith("*END"):
                if net["driver"] is not None:
                    found[net["driver"]] = net
                net = None
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                net["section"] = line.split()[0]
                skip = net["driver"] is None and net["section"] != "*CONN"
            elif net["section"] == "*CONN" and line.startswith(("*I", "*P")):
                pin = line.split()[1]
                net["pins"].add(pin)
                index, _, port = pin.partition(":")
                name = names.get(index)
                if (name, port or None) in drivers:
                    net["driver"] = (name, port or None)
                    net["node"] = pin
            elif net["section"] == "*RES" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise ReportError("%s:%d: unparsed resistor line %r" % (path, number_, line.rstrip()))
                net["res"].append((fields[1], fields[2], to_float(fields[3], "%s:%d" % (path, number_)) * scale))
    if not mapped:
        raise ReportError("%s has no *NAME_MAP" % path)

    # driver to stage, by the least resistance through the net's resistors
    results = []
    for (driver, _), (instance, pin) in zip(wires, loads):
        if node(driver) not in found:
            raise ReportError("%s has no net on the driver %s" % (path, driver["pin"]))
        net = found[node(driver)]
        targets = {name for name in net["pins"] if name == ids[instance] + (":" + pin if pin else "")
                   or (pin is None and name.startswith(ids[instance] + ":"))}
        if not targets:
            raise ReportError("%s: net %s from %s does not reach %s" % (path, net["name"], driver["pin"], instance))
        links = {}
        for first, second, ohm in net["res"]:
            links.setdefault(first, []).append((second, ohm))
            links.setdefault(second, []).append((first, ohm))
        distance = {net["node"]: 0.0}
        queue = [(0.0, net["node"])]
        while queue:
            ohm, name = heapq.heappop(queue)
            if ohm > distance[name]:
                continue
            for other, step in links.get(name, []):
                if ohm + step < distance.get(other, float("inf")):
                    distance[other] = ohm + step
                    heapq.heappush(queue, (ohm + step, other))
        reached = [distance[name] for name in targets if name in distance]
        if not reached:
            raise ReportError("%s: net %s has no resistor path from %s to %s"
                              % (path, net["name"], driver["pin"], instance))
        results.append({"net": net["name"], "ohm": min(reached)})
    return results


def limit(path, macros, where):
    """The largest contributor to a path's delay, or what a hold path has to cover."""
    facts = analyse(path, where)
    lines = path.arrival
    budget = sum(abs(line["delay"]) for line in lines + path.required
                 if line.get("text") in ("input external delay", "output external delay"))
    start = [position for position, line in enumerate(lines) if "pin" in line and line["output"]
             and instance(line["pin"]) == path.start]
    first = start[0] if start else 0
    data = [line for line in lines[first:] if "pin" in line]
    access = 0.0
    if start and lines[first]["cell"] in macros:
        access = lines[first]["delay"]
    pads = sum(line["delay"] for line in data if is_pad(line))
    stages = [line for line in data if line["output"] and not is_pad(line)]
    chain = sum(line["delay"] for line in stages) - access
    count = len(stages) - (1 if access else 0)
    wires = [line for line in data if not line["output"] and not is_pad(line)]
    wire = max(wires, key=lambda line: line["delay"]) if wires else None
    if path.kind == "max":
        parts = {"SRAM access time, %.2f ns" % access: access,
                 "port budget, %.2f ns" % budget: budget,
                 "I/O pad and its load, %.2f ns" % pads: pads,
                 "cell chain of %d stages, %.2f ns" % (count, chain): chain,
                 "clock skew, %.2f ns" % -facts["skew"]: -facts["skew"]}
        if wire:
            parts["wire into %s, %.2f ns" % (wire["pin"], wire["delay"])] = wire["delay"]
        return max(parts, key=parts.get)
    cover = "clock skew %.2f ns" % facts["skew"]
    if facts["library"] is not None and facts["library"] > facts["skew"]:
        cover = "hold time %.2f ns" % facts["library"]
    return "%s against %d stage%s of %.2f ns" % (cover, count, "" if count == 1 else "s", chain + access + pads)


def shared_trees(path, keys, clocks, where):
    """Generated clocks whose latency one section gives in one line, each with the stages to its source pin that the
    other section lists."""
    trees = []
    for section, other in (("arrival", "required"), ("required", "arrival")):
        lines = getattr(path, section)
        head = re.match(r"^clock (\S+) \((?:rise|fall) edge\)$", lines[0].get("text", ""))
        if not head or not any(line.get("text") == "clock network delay (propagated)" for line in lines):
            continue
        if head.group(1) not in clocks:
            raise ReportError("%s: the path's clock %s is not among the analysis' clocks" % (where, head.group(1)))
        clock = clocks[head.group(1)]
        if not clock["master"]:
            continue
        pins = [key for key in keys if key[0] == other and "pin" in keys[key]]
        for position, key in enumerate(pins):
            if key[1] in clock["sources"]:
                trees.append({"clock": head.group(1), "pin": key[1], "keys": pins[:position + 1],
                              "side": "capture" if other == "required" else "launch"})
                break
    return trees


def compare_paths(own, view, side, where, clocks):
    """Slack change from the sign-off path to the views' path, by part, with the loads of each part."""
    sign = {"arrival": -1.0, "required": 1.0} if side == "max" else {"arrival": 1.0, "required": -1.0}

    def keyed(path):
        found = {}
        for section, lines in (("arrival", path.arrival), ("required", path.required)):
            driver = None
            for line in lines:
                name = line.get("pin") or line["text"]
                occurrence = sum(1 for key in found if key[:2] == (section, name))
                found[(section, name, occurrence)] = dict(line, driver=driver)
                if "pin" in line:
                    driver = line
        return found

    before, after = keyed(own), keyed(view)

    # A generated clock's latency line and the same stages listed on the other side are one tree, and the
    # pessimism removal takes back what they share, so they are counted together as clock.
    view_trees = shared_trees(view, after, clocks, where)
    trees = [tree for tree in shared_trees(own, before, clocks, where) if tree in view_trees]
    shared = {}
    for tree in trees:
        tree.update(stages=0.0, loads=[0.0, 0.0])
        shared.update((key, tree) for key in tree["keys"])

    parts = {"pad": 0.0, "core": 0.0, "clock": 0.0, "other": 0.0, "path": 0.0}
    loads = {"pad": [], "core": [0.0, 0.0], "clock": []}
    others = set()
    stages = []
    for key in list(before) + [key for key in after if key not in before]:
        old, new = before.get(key), after.get(key)
        change = sign[key[0]] * ((new["delay"] if new else 0.0) - (old["delay"] if old else 0.0))
        if old is None or new is None:
            parts["path"] += change
            continue
        if key in shared:
            tree = shared[key]
            tree["stages"] += change
            parts["clock"] += change
            if not is_pad(old) and old["cap"] is not None and new["cap"] is not None:
                tree["loads"][0] += old["cap"]
                tree["loads"][1] += new["cap"]
            continue
        if "pin" not in old:
            if old["text"].startswith(("clock network delay", "clock source latency", "clock reconvergence")):
                parts["clock"] += change
            elif old["text"].startswith("library"):
                parts["core"] += change
            else:
                parts["other"] += change
                if abs(change) > 1e-4:
                    others.add(old["text"])
            continue
        part = "pad" if is_pad(old) else "core"
        parts[part] += change
        if part == "core":
            driver = old["driver"]
            same_driver = driver and new["driver"] and driver["output"] and driver["pin"] == new["driver"]["pin"] \
                and instance(driver["pin"]) != instance(old["pin"])
            stages.append({"line": old, "change": change, "delay": (old["delay"], new["delay"]),
                           "cap": (old["cap"], new["cap"]), "driver": driver if same_driver else None,
                           "driver_cap": (driver["cap"], new["driver"]["cap"]) if same_driver else None})
        if old["cap"] is not None and new["cap"] is not None:
            port_net = old["cell"] == "in" or old["pin"].endswith("/pad")
            if part == "pad" and port_net and abs(new["cap"] - old["cap"]) >= 0.001 \
                    and old["pin"] not in [load[0] for load in loads["pad"]]:
                loads["pad"].append((old["pin"], old["cap"], new["cap"]))
                if old["cell"] == "in" and old["pin"] != own.start:
                    loads["clock"].append((old["pin"], old["cap"], new["cap"]))
            elif part == "core":
                loads["core"][0] += old["cap"]
                loads["core"][1] += new["cap"]
    total = sum(parts.values())
    if abs(total - (view.slack - own.slack)) > 0.002:
        raise ReportError("%s: the stage changes add up to %.4f ns, the paths' slacks differ by %.4f ns"
                          % (where, total, view.slack - own.slack))
    return parts, loads, others, trees, stages


def same_load(pair):
    old, new = pair
    if old is None or new is None:
        return old is None and new is None
    return old > 0 and abs(new / old - 1.0) < 0.01


def resistive_stages(stages, wires):
    """The core stages that changed at equal loads and whose wire resistance changed the same way as their delay,
    each with the resistance in sign-off's SPEF and in the views'."""
    even = [stage for stage in stages if abs(stage["change"]) >= SMALL and stage["driver"] is not None
            and same_load(stage["cap"]) and same_load(stage["driver_cap"])]
    if not even:
        return []
    own, view = wires([(stage["driver"], stage["line"]) for stage in even])
    found = []
    for stage, before, after in zip(even, own, view):
        longer = stage["delay"][1] - stage["delay"][0]
        grown = after["ohm"] - before["ohm"]
        if before["ohm"] > 0 and abs(after["ohm"] / before["ohm"] - 1.0) >= 0.01 and longer * grown > 0:
            found.append((stage, before, after))
    return found


def explain(facts):
    """Cause of one difference, from the parts and loads that the two paths show, and the unexplained rest."""
    parts, loads, others, trees = facts["parts"], facts["loads"], facts["others"], facts["trees"]
    causes = []
    rest = []
    unexplained = 0.0
    if facts["port"] != facts["own_port"]:
        causes.append("worst port %s in sign-off and %s in the views, %+.3f ns"
                      % (facts["own_port"], facts["port"], facts["shift"]))
    if abs(parts["pad"]) >= SMALL:
        if loads["pad"]:
            nets = ", ".join("%s %.3f to %.3f pF" % load for load in loads["pad"])
            if all(new > old for _, old, new in loads["pad"]) and not facts["pads_read"]:
                causes.append("pad metal, %+.3f ns, which loads the views' port nets and which the sign-off run "
                              "leaves out, as it read no pads SDC (%s)" % (parts["pad"], nets))
            else:
                causes.append("port net loads, %+.3f ns (%s)" % (parts["pad"], nets))
        else:
            unexplained += parts["pad"]
            rest.append("pad stages without a change of load")
    # Both SPEFs are read for every wire into a core stage of the path, so that a net missing from either fails
    # the report whatever the cause turns out to be.
    stage_wires = [(stage["driver"], stage["line"]) for stage in facts["stages"] if stage["driver"] is not None]
    if stage_wires:
        facts["wires"](stage_wires)
    if abs(parts["core"]) >= SMALL:
        old, new = loads["core"]
        ratio = new / old if old else 0.0
        expected = facts["view_scale"] / facts["own_scale"]
        if old and abs(ratio - 1.0) >= 0.01 and abs(ratio - expected) <= 0.03 * expected:
            causes.append("corner scaling, %+.3f ns, since the core stages' loads are %.2f times sign-off's, "
                          "and sign-off scales capacitance by %.2f at this corner while the views' SPEF has one "
                          "rule set (%.2f)" % (parts["core"], ratio, facts["own_scale"], facts["view_scale"]))
        elif old and abs(ratio - 1.0) >= 0.01:
            causes.append("different parasitics on the path's nets, %+.3f ns, whose loads are %.2f times "
                          "sign-off's" % (parts["core"], ratio))
        else:
            resistive = resistive_stages(facts["stages"], facts["wires"])
            wired = sum(stage["change"] for stage, _, _ in resistive)
            if resistive:
                single = len(resistive) == 1
                causes.append("wire resistance, %+.3f ns, at equal loads, since sign-off's SPEF gives %s %s %s ohm "
                              "from %s, against %s ohm in the views' SPEF" % (
                                  wired, "the net" if single else "the nets",
                                  listed(["%s into %s" % (before["net"], into(stage["line"]))
                                          for stage, before, _ in resistive]),
                                  listed([count(round(before["ohm"])) for _, before, _ in resistive]),
                                  "its driver" if single else "their drivers",
                                  listed([count(round(after["ohm"])) for _, _, after in resistive])))
            if abs(parts["core"] - wired) >= SMALL:
                unexplained += parts["core"] - wired
                rest.append("core stages, %+.3f ns, with loads %.2f times sign-off's" % (parts["core"] - wired, ratio))
    latency = parts["clock"] - sum(tree["stages"] for tree in trees)
    for tree in trees:
        if abs(tree["stages"]) >= SMALL:
            old, new = tree["loads"]
            causes.append("clock latency of %s, %+.3f ns, which the %s clock takes back, %+.3f ns, in the same stages "
                          "to the clock's source pin %s%s" % (
                              tree["clock"], latency, tree["side"], tree["stages"], tree["pin"],
                              ", whose loads are %.2f times sign-off's" % (new / old) if old else ""))
    if abs(parts["clock"]) >= SMALL:
        if loads["clock"]:
            causes.append("clock latency, %+.3f ns, from the clock port %s" % (parts["clock"], ", ".join(
                "%s whose load is %.3f to %.3f pF" % load for load in loads["clock"])))
        else:
            unexplained += parts["clock"]
            rest.append("clock latency without a change of clock port load")
    unexplained += parts["other"] + parts["path"]
    if abs(unexplained) > NOTED:
        if abs(parts["path"]) >= SMALL:
            rest.append("the worst paths differ")
        if others:
            rest.append("changed %s" % ", ".join(sorted(others)))
        causes.insert(0, "unexplained, %+.3f ns%s" % (unexplained, " (%s)" % ", ".join(rest) if rest else ""))
    return " and ".join(causes) if causes else "stage changes under %d ps each" % round(SMALL * 1000), \
        abs(unexplained) > NOTED


def own_session(folder, mode, corner, worst):
    """Our own timing session on a sign-off run for one mode and corner, checked against the run's worst slacks,
    with its port and group paths."""
    path = os.path.join(folder, mode, corner, "paths.tsv")
    session = read_session(path)
    if (session["kind"], session["mode"], session["corner"]) != ("signoff", mode, corner):
        raise ReportError("%s is the session %s" % (path, " ".join(str(session[key]) for key in
                                                                    ("kind", "mode", "corner"))))
    for side in ("max", "min"):
        if abs(session["worst"][side] - worst[side]) > 2e-6:
            raise ReportError("%s: worst %s slack %.6f ns, the sign-off run's %.6f ns"
                              % (path, side, session["worst"][side], worst[side]))
    if not any(os.path.basename(name) == corner + ".spef" for name in session["inputs"]):
        raise ReportError("%s: the session read no %s.spef" % (path, corner))
    session["port_paths"] = indexed_paths(os.path.join(folder, mode, corner, "ports.rpt"), {
        key: (value[0], value[3]) for key, value in session["ports"].items()}, path)
    session["group_paths"] = indexed_paths(os.path.join(folder, mode, corner, "groups.rpt"), {
        (row["group"], row["side"], row["rank"]): (row["slack"], row["index"]) for row in session["groups"]}, path)
    return session


# Speed grades

GRADE_GROUPS = [("sram_read", "SRAM read into its capture register"), ("diffusion_loop", "diffusion loop")]
# video out offset at the pads, least at the fast corner and most at the slow one
OFFSET_TARGETS = {"fast": ("min", 0.45, None), "slow": ("max", 1.1, 1.5)}
PORT_SKEW_LIMIT = 0.5


def video_offset(path, where):
    """Data arrival at a video output's pad less the arrival of vout_clk at its own pad, each counted from its
    clock edge, the clock with the reconvergence credit that the timer gives it."""
    lines = path.arrival
    launch = lines[0]["time"] if lines[0].get("text", "").startswith("clock ") else 0.0
    required = path.required
    head = re.match(r"^clock (\S+) \((?:rise|fall) edge\)$", required[0].get("text", ""))
    if not head or head.group(1) != "vout_clk":
        raise ReportError("%s: the path to %s is not captured by vout_clk" % (where, path.end))
    port = [line for line in required if line.get("pin") == "vout_clk"]
    if len(port) != 1:
        raise ReportError("%s: the path to %s gives no arrival of vout_clk at its port" % (where, path.end))
    credit = sum(line["delay"] for line in required if line.get("text") == "clock reconvergence pessimism")
    return path.arrival_time - launch - (port[0]["time"] - required[0]["time"] + credit)


def grade_figures(label, signoff, paths, corners, macros):
    """The video out offset and the PCLK port skew in capture at each corner, and the worst SRAM read and
    diffusion loop paths at the slow corner, of one grade's sign-off run."""
    figures = {"label": label, "run": signoff.name, "offset": {}, "skew": {}, "groups": {}}
    skews = {}
    for item in signoff.check("clocks")["items"]:
        parts = item["name"].split("/")
        if parts[0] == "port_skew" and len(parts) == 4 and parts[1] == "capture" and parts[3] == "pclk":
            match = re.match(r"^(\S+) ns \(at most (\S+)\)", item["text"])
            if not match:
                raise ReportError("%s: unparsed clock item %s: %s" % (signoff.report_path, item["name"], item["text"]))
            skews[parts[2]] = (to_float(match.group(1), "report.json"), to_float(match.group(2), "report.json"))
    for corner, role in corners:
        if corner not in skews:
            raise ReportError("%s has no port skew of pclk in capture at %s" % (signoff.report_path, corner))
        figures["skew"][role] = skews[corner]
        tsv = read_tsv(signoff.path("timing", "func", corner, "sta.tsv"))
        session = own_session(paths, "func", corner, tsv["worst"])
        found = {}
        for (port, side), path in session["port_paths"].items():
            if re.match(INTERFACES[1][1], port):
                offset = video_offset(path, "%s func %s" % (label, corner))
                if side not in found or (offset < found[side][0] if side == "min" else offset > found[side][0]):
                    found[side] = (offset, port)
        if set(found) != {"max", "min"}:
            raise ReportError("%s func %s: no setup and hold path at the video outputs" % (label, corner))
        figures["offset"][role] = found
        if role != "slow":
            continue
        for group, _ in GRADE_GROUPS:
            rows = [row for row in session["groups"] if row["group"] == group and row["side"] == "max"]
            if not rows:
                raise ReportError("%s func %s: no %s path in our session" % (label, corner, group))
            row = min(rows, key=lambda row: row["rank"])
            path = session["group_paths"][(group, "max", row["rank"])]
            facts = analyse(path, "%s func %s %s" % (label, corner, group))
            pins = [line for line in path.arrival if "pin" in line]
            access = [line["delay"] for line in pins if line["output"] and instance(line["pin"]) == path.start
                      and line["cell"] in macros]
            figures["groups"][group] = {"row": row, "delay": facts["delay"], "cells": facts["cells"],
                                        "access": access[0] if access else None,
                                        "wire": pins[-1]["delay"] if not pins[-1]["output"] else 0.0,
                                        "limit": limit(path, macros, "%s %s" % (label, group))}
    return figures


def read_config(path):
    """A sign-off configuration with the files that it includes, whose lists add up and whose tables merge."""
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(os.path.join(ROOT, name)), name)
    return config


def merge(into, other, where):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = value + into[key]
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value, where)
        else:
            raise ReportError("%s sets %s again" % (where, key))


# Clock check logs

def read_clock_log(path):
    text = read_text(path)
    groups = {int(group): to_float(mean, path) for group, mean in
              re.findall(r"^CLOCKS \w+ \w+ group (\d) registers \d+ mean (\S+) min \S+ max \S+", text, re.M)}
    latest = re.search(r"^CLOCKS \w+ \w+ latest (\S+) at (\S+)", text, re.M)
    pad = re.search(r"^CLOCKS \w+ \w+ pad_in (\S+) pad_out (\S+)", text, re.M)
    ports = re.search(r"^CLOCKS \w+ \w+ port_registers (\d+) min (\S+) max (\S+)", text, re.M)
    if not re.search(r"^CLOCKS \w+ \w+ done", text, re.M) or sorted(groups) != [0, 1, 2, 3] or not latest or not pad:
        raise ReportError("%s is incomplete: no done line, four groups, latest arrival or pad pin" % path)
    for line in text.split("\n"):
        if line and not line.startswith("CLOCKS "):
            raise ReportError("%s: unparsed line %r" % (path, line))
    return {"groups": groups, "latest": to_float(latest.group(1), path), "pad_in": to_float(pad.group(1), path),
            "ports": (int(ports.group(1)), to_float(ports.group(2), path), to_float(ports.group(3), path))
            if ports else None}


# Document

def listed(items):
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else items[0]


def code(name):
    return "``%s``" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--checks", required=True, help="own checks folder")
    parser.add_argument("--paths", required=True, help="own sessions on the sign-off run (make report-paths)")
    parser.add_argument("--views", required=True, help="port slacks of the views (make check-views)")
    parser.add_argument("--handoff", help="hand-off views, by default the folder above --views")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "dsr_chip.toml"))
    parser.add_argument("--grade", nargs=3, action="append", default=[], metavar=("MHZ", "SIGNOFF", "PATHS"),
                        help="another speed grade's sign-off run and our own sessions on it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = SignoffRun(args.signoff)
    checks = ChecksRun(args.checks)
    config = read_config(args.config)
    modes = [mode["name"] for mode in config["mode"]]
    corners = [(corner["name"], corner["role"]) for corner in config["corner"]]
    port_entries = config.get("timing", {}).get("port", [])
    run = signoff.name

    # sign-off timing
    analyses = {}
    for mode in modes:
        for corner, _ in corners:
            folder = signoff.path("timing", mode, corner)
            tsv_path = os.path.join(folder, "sta.tsv")
            tsv = read_tsv(tsv_path)
            analysis = {"tsv": tsv, "setup": side_summary(tsv["slacks"], "max", tsv_path),
                       "hold": side_summary(tsv["slacks"], "min", tsv_path), "paths": {}}
            for side, kind, name in (("setup", "max", "setup.rpt"), ("hold", "min", "hold.rpt")):
                if abs(analysis[side]["wns"] - tsv["worst"][kind]) > 1e-6:
                    raise ReportError("%s: worst %s %.6f disagrees with its slack lines (%.6f)"
                                      % (tsv_path, kind, tsv["worst"][kind], analysis[side]["wns"]))
                figure = signoff.figure("%s_slack_%s_%s_ns" % (side, mode, corner))
                if abs(figure - analysis[side]["wns"]) > 1e-6:
                    raise ReportError("%s: %s slack %.6f, but report.json says %.6f"
                                      % (tsv_path, side, analysis[side]["wns"], figure))
                report_path = os.path.join(folder, name)
                paths = sorted(read_paths(report_path), key=lambda path: path.slack)
                if any(path.kind != kind for path in paths):
                    raise ReportError("%s holds a path that is not of type %s" % (report_path, kind))
                if abs(paths[0].slack - analysis[side]["wns"]) > 6e-5:
                    raise ReportError("%s: its worst path (%.4f ns) is not the worst slack of the analysis (%.6f)"
                                      % (report_path, paths[0].slack, analysis[side]["wns"]))
                worst = []
                for path in paths:
                    if path.end not in [other.end for other in worst]:
                        worst.append(path)
                analysis["paths"][side] = [(path, analyse(path, report_path)) for path in worst[:3]]
                if len(analysis["paths"][side]) < 3:
                    raise ReportError("%s holds fewer than three endpoints" % report_path)
            analyses[(mode, corner)] = analysis

    # own sessions on the run and on the views
    macros = {macro["name"] for macro in config.get("macro", [])}
    handoff = args.handoff or os.path.dirname(os.path.abspath(args.views))
    own = {}
    views = {}
    for mode in modes:
        for corner, role in corners:
            own[(mode, corner)] = own_session(args.paths, mode, corner, analyses[(mode, corner)]["tsv"]["worst"])
            path = os.path.join(args.views, "%s.%s.tsv" % (role, mode))
            session = read_session(path)
            if (session["kind"], session["mode"], session["corner"]) != ("views", mode, role):
                raise ReportError("%s is the session %s" % (path, " ".join(str(session[key]) for key in
                                                                            ("kind", "mode", "corner"))))
            session["port_paths"] = indexed_paths(os.path.join(args.views, "%s.%s.ports.rpt" % (role, mode)), {
                key: (value[0], value[3]) for key, value in session["ports"].items()}, path)
            views[(mode, corner)] = session
    typical = [corner for corner, role in corners if role == "typical"]
    if len(typical) != 1:
        raise ReportError("the sign-off configuration has no single typical corner")
    units = {}
    for corner, role in corners:
        units[("signoff", corner)] = spef_unit(signoff.path("parasitics", corner + ".spef")) / spef_unit(
            signoff.path("parasitics", typical[0] + ".spef"))
        units[("views", corner)] = spef_unit(os.path.join(handoff, "dsr_chip_%s.spef" % role)) / spef_unit(
            os.path.join(handoff, "dsr_chip_typical.spef"))

    # clock check
    clock_logs = {}
    for _, role in corners:
        for mode in ("func", "shift"):
            name = "%s_%s.log" % (CHECK_CORNER[role], mode)
            clock_logs[(role, mode)] = read_clock_log(checks.path("clocks", name))
            if mode == "func" and clock_logs[(role, mode)]["ports"] is None:
                raise ReportError("%s has no port register line" % checks.path("clocks", name))

    # speed grades, this run's first
    grades = {mode["vars"]["DSR_GRADE"] for mode in config["mode"] if "DSR_GRADE" in mode.get("vars", {})}
    if len(grades) != 1:
        raise ReportError("the modes of %s name %d speed grades, not one" % (args.config, len(grades)))
    grade_runs = [(grades.pop(), signoff, args.paths)] + [(mhz, SignoffRun(folder), paths)
                                                          for mhz, folder, paths in args.grade]
    speed = [grade_figures("%s MHz" % mhz, run_, paths, corners, macros) for mhz, run_, paths in grade_runs]

    first_sdc = analyses[(modes[0], corners[0][0])]["tsv"]["sdc"]
    derates = {fields[2]: to_float(fields[3], "derate") for fields in first_sdc
               if fields[1] == "set_timing_derate" and len(fields) == 4}
    if set(derates) != {"-early", "-late"}:
        raise ReportError("the first timing analysis has no early and late derate")

    out = []
    out.append(heading("Timing by mode", "="))
    out.append(para("""
The chip is timed in the modes %s at the %s corners. Each analysis reads the
routed parasitics of its corner, propagates the clocks from their pads and
applies the derates of the constraints (early %s, late %s) and their
uncertainties. This report gives the slack of each analysis, the worst paths
and what limits them, the worst paths of each kind (register to register,
input to register, register to output and register to macro), the port timing
of each interface against its budget and beside the timing of the hand-off
views, and the clock tree.
""" % (", ".join(modes[:-1]) + " and " + modes[-1],
       ", ".join(role for _, role in corners[:-1]) + " and " + corners[-1][1],
       number(derates["-early"], 2), number(derates["-late"], 2))))
    out.append(sources("timing_report.py", signoff, checks))
    out.append(para("%s The own checks give the clock tree only, and the title of every table names its run."
                    % same_layout(signoff, checks)))
    out.append(para("""
The worst paths by group and the causes of interface differences also use our
own timing sessions on the sign-off run, in %s, and the port slacks of the
views' check, in %s.
""" % (shown(args.paths), shown(args.views))))

    # slack summary
    out.append(heading("Slack by mode and corner", "-"))
    out.append(prose("""
Setup covers the setup, recovery, output and maximum delay checks, and hold
the hold, removal and output hold checks. TNS is the sum of the negative
slacks over the endpoints, and an endpoint is timed when the analysis reports a
slack for it. The worst slacks agree with the figures of the run's
``report.json``.
"""))
    rows = []
    for mode in modes:
        for corner, role in corners:
            analysis = analyses[(mode, corner)]
            setup, hold = analysis["setup"], analysis["hold"]
            rows.append([mode, role, number(setup["wns"]), number(setup["tns"]),
                         "%s of %s" % (count(setup["failing"]), count(setup["timed"])),
                         number(hold["wns"]), number(hold["tns"]),
                         "%s of %s" % (count(hold["failing"]), count(hold["timed"]))])
    out.append(table(["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Failing setup endpoints",
                      "Hold WNS (ns)", "Hold TNS (ns)", "Failing hold endpoints"], rows,
                     title="Slack by mode and corner (%s)" % run))

    # worst paths
    out.append(heading("Worst paths", "-"))
    out.append(prose("""
The three worst endpoints of each side come from the path reports of the mode
and corner.
The cells are the stages of the data path, the launching flop included and the
pads left out. The report lists output pins only, so a stage's delay holds the
net into it, and only the nets into the endpoint and into a pad are given
apart; their share of the data path delay is the net column. Skew is the
capture clock's latency less the launch clock's, both counted from the clock's
pad. The library time is the endpoint's setup, hold, recovery or removal time,
and pad cells are the I/O cells on the data path.

A setup path is limited by the largest of its cell delay (logic depth), its
separate net delay (wire), the delay of its pads and port (pad) and a capture
clock earlier than the launch clock (clock). A hold path is limited by pad
when it crosses a pad, by clock when the skew exceeds the library time, and
otherwise by its logic depth, a short path against the library time.
"""))
    signatures = {}
    for mode in modes:
        out.append(heading("Mode %s" % mode, "~"))
        rows = []
        for corner, role in corners:
            for side in ("setup", "hold"):
                for path, facts in analyses[(mode, corner)]["paths"][side]:
                    rows.append([role, side, code(path.start), code(path.end), number(path.slack, 4),
                                 str(facts["cells"]), "%.1f" % facts["wire"], number(facts["skew"]),
                                 "none" if facts["library"] is None else number(facts["library"]), str(facts["pads"]),
                                 facts["limit"]])
        signature = tuple(tuple(row[1:]) for row in rows) + tuple(
            (analyses[(mode, corner)]["setup"]["wns"], analyses[(mode, corner)]["hold"]["wns"])
            for corner, _ in corners)
        same = [other for other, mark in signatures.items() if mark == signature]
        signatures[mode] = signature
        if same:
            out.append(para("Mode %s gives the same worst paths and slacks as mode %s at every corner."
                            % (mode, same[0])))
        out.append(table(["Corner", "Check", "Start", "End", "Slack (ns)", "Cells", "Net (%)", "Skew (ns)",
                          "Library time (ns)", "Pad cells", "Limited by"], rows,
                         title="Worst paths in mode %s (%s)" % (mode, run),
                         widths=[7, 6, 22, 22, 7, 5, 5, 6, 6, 5, 9]))

    # worst paths by group
    out.append(heading("Worst paths by group", "-"))
    out.append(prose("""
The worst paths of each kind come from our own timing session for each mode
and corner, which reads the run's layout, parasitics, libraries and
constraints exactly as the run's script lists them and reaches the run's
worst setup and hold slack. Registers include the SRAM macros, so a path that
starts at a macro is counted from its clock pin, and the last group ends at a
macro input pin. Each group lists its three worst endpoints.

What limits a setup path is the largest of its SRAM access time, the port
budget, the I/O pads with their load, the chain of cells (launching flop
included), the largest single net delay (wire) and a capture clock earlier
than the launch clock (clock skew). A hold path is given with the clock skew
or the library hold time, whichever is larger, against the delay of its
stages.
"""))
    for mode in modes:
        rows = []
        for corner, role in corners:
            if role not in ("slow", "fast"):
                continue
            session = own[(mode, corner)]
            for side, word in (("max", "setup"), ("min", "hold")):
                for group, label in GROUPS:
                    found = sorted((row for row in session["groups"] if row["group"] == group and row["side"] == side),
                                   key=lambda row: row["rank"])
                    if not found:
                        rows.append([role, label, word, "none", "none", "no timed path", "none"])
                    for row in found:
                        path = session["group_paths"][(group, side, row["rank"])]
                        rows.append([role, label, word, code(row["start"]), code(row["end"]), number(row["slack"]),
                                     limit(path, macros, "%s %s %s" % (mode, corner, group))])
        out.append(table(["Corner", "Group", "Check", "Start", "End", "Slack (ns)", "Limited by"], rows,
                         title="Worst paths by group in mode %s (own sessions on the %s)" % (mode, run),
                         widths=[6, 10, 6, 24, 24, 7, 23]))

    # ports
    out.append(heading("Ports against their budgets", "-"))
    out.append(prose("""
Each budget is the external delay that the sign-off configuration gives the
interface in the mode, counted from the clock edge at its pad, as maximum and
minimum in ns. The constraints of every analysis were checked to apply exactly
this budget, and a difference would be shown beside it. The slack of an output
is that of its port. For an input it is the worst slack of the endpoints whose
worst path starts at the port. Reset and interrupt have a bound of the constraints instead of a
budget, and no hold check. No timed path means that the analysis reports no
slack at the port, as for ``scan_out`` outside shift, whose retiming flops run
on ``tclk``, which those modes hold low by case analysis.
"""))
    for mode in modes:
        rows = []
        first_tsv = analyses[(mode, corners[0][0])]["tsv"]
        budgets, held = port_budgets(first_tsv, signoff.path("timing", mode, corners[0][0], "sta.tsv"))
        for corner, _ in corners[1:]:
            if port_budgets(analyses[(mode, corner)]["tsv"], corner) != (budgets, held):
                raise ReportError("mode %s: the port constraints at %s differ from those at %s"
                                  % (mode, corner, corners[0][0]))
        names = [fields[1] for fields in first_tsv["ports"]]
        for label, pattern in INTERFACES:
            ports = [name for name in names if re.match(pattern, name)]
            if not ports:
                raise ReportError("no port of the %s interface in the sign-off analyses" % label)
            if all(port in held for port in ports):
                rows.append([label, "held by case analysis", "none"] + ["not timed"] * 6)
                continue
            timed = [port for port in ports if port in budgets]
            if len(timed) != len(ports):
                raise ReportError("mode %s: %s is neither timed nor held" % (mode, sorted(set(ports) - set(timed))[0]))
            kinds = {(budgets[port]["direction"], budgets[port].get("max"), budgets[port].get("min"),
                      budgets[port].get("bound")) for port in ports}
            if len(kinds) != 1:
                raise ReportError("mode %s: the %s ports have different constraints %s" % (mode, label, sorted(kinds)))
            direction, high, low, bound = kinds.pop()
            clock = ", ".join(sorted({budgets[port]["clock"] for port in ports if budgets[port]["clock"]}))
            if direction == "bound":
                budget = "bound %s" % number(bound, 1)
            else:
                budget = "%s, %s" % (number(high, 1), number(low, 1))
                declared = toml_budget(port_entries, ports[0], mode, direction)
                if declared is None:
                    budget += " (in the constraints only)"
                elif (declared[1], declared[0]) != (high, low):
                    budget += " (configured %s, %s)" % (number(declared[1], 1), number(declared[0], 1))
            cells = []
            for side in ("max", "min"):
                for corner, _ in corners:
                    slacks = analyses[(mode, corner)]["tsv"]["slacks"]
                    value = port_slack(slacks, set(ports), side, direction)
                    if value is None and direction == "bound" and side == "min":
                        cells.append("no check")
                    elif value is None and direction == "input":
                        cells.append("not in the run")
                    elif value is None:
                        cells.append("no timed path")
                    else:
                        cells.append(number(value))
            rows.append([label, budget, clock or "none"] + cells)
        roles = [role for _, role in corners]
        out.append(table(["Interface", "Budget (ns)", "Clock"] + ["Setup %s (ns)" % role for role in roles]
                         + ["Hold %s (ns)" % role for role in roles], rows,
                         title="Ports in mode %s (%s)" % (mode, run)))

    # interfaces in both analyses
    out.append(heading("Interfaces in sign-off and in the views", "-"))
    out.append(prose("""
The hand-off views are timed by their own check, one OpenSTA session on the
views' netlist, SPEF and constraints for each mode and corner. Each
interface's worst port slack is taken the same way from both analyses, as the
worst endpoint slack whose path starts or ends at one of its ports. The
difference is the views' slack less sign-off's.

A difference over 50 ps is explained from the two worst paths of the port
that is worst in the views, one from the views' check and one from our own
session on the sign-off run. Their stages are compared one by one, and the
change in slack is split between the I/O pads with their port nets, the core
stages with the library time at the endpoint, the clock latency that a report
gives in one line (that of a generated clock, with the reconvergence
pessimism), and the rest (clock uncertainty and external delays). A part is
explained when the loads that drive it differ: the port net loads for the
pads, the load of a clock port on the path for the clock latency, and for
the core stages their summed load against sign-off's, which the corner scaling
of sign-off's parasitics would give (its SPEF scales capacitance by %s at the
%s corners, the views' SPEF by %s). A rest over 50 ps that no load explains is
listed as unexplained.
""" % (listed(["%.2f" % units[("signoff", corner)] for corner, _ in corners]),
       listed([role for _, role in corners]), listed(["%.2f" % units[("views", corner)] for corner, _ in corners]))))
    out.append(prose("""
A generated clock's latency line covers the stages from the master clock's pad
to the clock's source pin, and the other clock of the path often lists the
same stages one by one (a scan input timed against ``tclk_g3`` and captured by
a ``tclk_g3`` register, for example). We count these shared stages with the
clock latency, where they take back what the line and the pessimism removal
move, so a change of the shared tree is not mistaken for one of the core
stages. The cause then gives the latency's change, the shared stages' change
and their loads against sign-off's.

Where the core stages' summed loads agree within 1%%, we look at each core
stage that changes by %d ps or more while its own load and the load of the
net into it agree within 1%%. A stage's delay holds the wire into it, so we
take that net from the pin listed before the stage and read it from both
SPEFs, as the least resistance from the driver's pin to the stage's input
pin through the net's resistors. The stage is explained by wire resistance
when the two resistances differ by 1%% or more and in the same direction as
its delay. A rest of the core stages of %d ps or more stays unexplained.
""" % (round(SMALL * 1000), round(SMALL * 1000))))
    flagged = []
    unexplained = 0
    for mode in modes:
        rows = []
        names = [fields[1] for fields in analyses[(mode, corners[0][0])]["tsv"]["ports"]]
        for label, pattern in INTERFACES:
            ports = {name for name in names if re.match(pattern, name)}
            for corner, role in corners:
                theirs = port_worst(analyses[(mode, corner)]["tsv"]["slacks"], ports)
                ours = port_worst(views[(mode, corner)]["slacks"], ports)
                cells = [label, role]
                for side, word in (("max", "setup"), ("min", "hold")):
                    run_side = {port: value for (port, at), value in theirs.items() if at == side}
                    view_side = {port: value for (port, at), value in ours.items() if at == side}
                    if not run_side and not view_side:
                        cells += ["not timed"] * 3
                        continue
                    if not run_side or not view_side:
                        cells += [number(min(run_side.values())) if run_side else "not timed",
                                  number(min(view_side.values())) if view_side else "not timed", "none"]
                        flagged.append([mode, role, label, word, "none", "unexplained, timed in one analysis only"])
                        unexplained += 1
                        continue
                    run_port = min(run_side, key=run_side.get)
                    view_port = min(view_side, key=view_side.get)
                    difference = view_side[view_port] - run_side[run_port]
                    cells += [number(run_side[run_port]), number(view_side[view_port]), "%+.3f" % difference]
                    if abs(difference) <= NOTED:
                        continue
                    session = own[(mode, corner)]
                    where = "%s %s %s %s" % (mode, corner, label, word)
                    if (view_port, side) not in session["ports"]:
                        raise ReportError("%s: our session on the run has no path at %s" % (where, view_port))
                    if abs(session["ports"][(view_port, side)][0] - run_side[view_port]) > 2e-6:
                        raise ReportError("%s: our session on the run gives %s %.6f ns, the run %.6f ns"
                                          % (where, view_port, session["ports"][(view_port, side)][0],
                                             run_side[view_port]))
                    parts, loads, others, trees, stages = compare_paths(
                        session["port_paths"][(view_port, side)],
                        views[(mode, corner)]["port_paths"][(view_port, side)], side, where,
                        analyses[(mode, corner)]["tsv"]["clocks"])
                    cause, open_ = explain({
                        "parts": parts, "loads": loads, "others": others, "trees": trees, "stages": stages,
                        "wires": lambda wires, corner=corner, role=role: (
                            spef_wires(signoff.path("parasitics", corner + ".spef"), wires),
                            spef_wires(os.path.join(handoff, "dsr_chip_%s.spef" % role), wires)),
                        "port": view_port, "own_port": run_port,
                        "shift": run_side[view_port] - run_side[run_port],
                        "pads_read": any(name.endswith(".pads.sdc") for name in session["inputs"]),
                        "own_scale": units[("signoff", corner)], "view_scale": units[("views", corner)]})
                    unexplained += open_
                    flagged.append([mode, role, label, word, "%+.3f" % difference, cause])
                rows.append(cells)
        out.append(table(["Interface", "Corner", "Setup sign-off (ns)", "Setup views (ns)", "Setup difference (ns)",
                          "Hold sign-off (ns)", "Hold views (ns)", "Hold difference (ns)"], rows,
                         title="Interface slack in mode %s (%s and the views' check)" % (mode, run)))
    if flagged:
        out.append(para("""
%d differences exceed 50 ps, and %s. Each is given with its parts in ns of
slack, a negative part being slack that the views lose.
""" % (len(flagged), "none of them is unexplained" if not unexplained else "%d of them %s unexplained"
       % (unexplained, "is" if unexplained == 1 else "are"))))
        out.append(table(["Mode", "Corner", "Interface", "Check", "Difference (ns)", "Cause"], flagged,
                         title="Differences over 50 ps", widths=[6, 6, 8, 6, 8, 66]))
    else:
        out.append(para("No interface differs by more than 50 ps between the two analyses."))
    if unexplained:
        print("timing_report: %d interface difference%s over 50 ps unexplained"
              % (unexplained, " is" if unexplained == 1 else "s are"), file=sys.stderr)

    # clocks
    out.append(heading("Clock tree", "-"))
    out.append(prose("""
The own clock check times the routed netlist with its own extraction at each
corner, in the functional mode for PCLK and in shift for the group clocks. The
insertion is the latest PCLK arrival at a register less the arrival at the
pad's pin. It leaves out the board driver, and the bond pad's wire, which the
extraction does not hold. Group skew is the spread of the four groups' mean
arrivals, and the port registers are those on the video port paths, with the
spread of their clock arrivals. A shift step is the difference of the mean
arrivals of two neighbouring groups, east to west.
"""))
    out.append(para("""
The clock check judges the insertion against %s ns at the slow corner, the
group skew against %s ns, and the shift steps against %s ns at the %s corners,
each within %d%%.
""" % (number(clock_tree.LATENCY_LIMIT, 1), number(clock_tree.GROUP_SKEW_LIMIT, 1),
       ", ".join(number(clock_tree.STAGGER_PLAN[CHECK_CORNER[role]], 1) for _, role in corners[:-1]) + " and "
       + number(clock_tree.STAGGER_PLAN[CHECK_CORNER[corners[-1][1]]], 1),
       ", ".join(role for _, role in corners[:-1]) + " and " + corners[-1][1],
       round(100 * clock_tree.STAGGER_TOLERANCE))))
    rows = []
    for _, role in corners:
        func, shift = clock_logs[(role, "func")], clock_logs[(role, "shift")]
        means = [func["groups"][group] for group in range(4)]
        registers, low, high = func["ports"]
        steps = [shift["groups"][group + 1] - shift["groups"][group] for group in range(3)]
        rows.append([role, number(func["latest"] - func["pad_in"]), ", ".join(number(mean) for mean in means),
                     number(max(means) - min(means)), "%d, %s" % (registers, number(high - low)),
                     ", ".join(number(step, 2) for step in steps)])
    out.append(table(["Corner", "PCLK insertion (ns)", "Group means 0 to 3 (ns)", "Group skew (ns)",
                      "Port registers, spread (ns)", "Shift steps (ns)"], rows,
                     title="Clock check (%s)" % checks.name))

    out.append(para("""
Sign-off's clock check gives the mean arrival of each clock at its registers,
and the port skew, the spread of a clock's arrivals at the registers of the
ports that it times, against a limit for each clock. Each port skew is the
worst over the modes, given with its mode, and for the shift clocks the worst
of them, given with its clock.
"""))
    skews = {}
    for item in signoff.check("clocks")["items"]:
        parts = item["name"].split("/")
        if parts[0] != "port_skew":
            continue
        match = re.match(r"^(\S+) ns \(at most (\S+)\)", item["text"])
        if len(parts) != 4 or not match:
            raise ReportError("report.json: unparsed clock item %s: %s" % (item["name"], item["text"]))
        skews[tuple(parts[1:])] = (to_float(match.group(1), "report.json"), to_float(match.group(2), "report.json"))

    def skew_cell(values):
        if not values:
            raise ReportError("report.json lacks a port skew item")
        value, limit, clock = max(values)
        return "%s (%s, limit %s)" % (number(value), clock, number(limit, 1))

    rows = []
    for corner, role in corners:
        pclk = signoff.figure("clock_arrival_pclk_func_%s_ns" % corner)
        groups = [signoff.figure("clock_arrival_tclk_g%d_shift_%s_ns" % (group, corner)) for group in range(4)]
        rows.append([role, number(pclk),
                     skew_cell([value + (mode,) for (mode, at, clock), value in skews.items()
                                if at == corner and clock == "pclk"]),
                     skew_cell([value + (mode,) for (mode, at, clock), value in skews.items()
                                if at == corner and clock == "sclk"]),
                     skew_cell([value + (clock,) for (mode, at, clock), value in skews.items()
                                if mode == "shift" and at == corner]),
                     ", ".join(number(groups[group + 1] - groups[group], 2) for group in range(3))])
    out.append(table(["Corner", "PCLK mean arrival (ns)", "PCLK port skew (ns)", "SCLK port skew (ns)",
                      "Shift clock port skew (ns)", "Shift steps (ns)"], rows,
                     title="Sign-off clock figures (%s)" % run))

    # speed grades
    out.append(heading("Speed grades", "-"))
    out.append(prose("""
The same layout is signed off at each speed grade, and the figures below come
from each grade's sign-off run and our own sessions on it in mode func.
The video out offset is the arrival of the data at a ``vout_*`` pad less the
arrival of ``vout_clk`` at its pad, each from its clock edge, with the clock's
reconvergence credit and the 5%% OCV as the timer applies them. The hold paths
give the least offset and the setup paths the largest, over the video
outputs. The target is at least %s ns at the fast corner, for output hold, and
%s to %s ns at the slow corner, for setup.
""" % (number(OFFSET_TARGETS["fast"][1], 2), number(OFFSET_TARGETS["slow"][1], 1),
       number(OFFSET_TARGETS["slow"][2], 1))))
    rows = []
    for figures in speed:
        for corner, role in corners:
            offset = figures["offset"][role]
            target = OFFSET_TARGETS.get(role)
            if target:
                side, low, high = target
                value = offset[side][0]
                met = value >= low and (high is None or value <= high)
                goal = "at least %s" % number(low, 2) if high is None else "%s to %s" % (number(low, 1),
                                                                                          number(high, 1))
                verdict = "met" if met else "**missed**"
            else:
                goal, verdict = "none", "not judged"
            rows.append([figures["label"], role, "%s (``%s``)" % (number(offset["min"][0]), offset["min"][1]),
                         "%s (``%s``)" % (number(offset["max"][0]), offset["max"][1]), goal, verdict])
    out.append(table(["Grade", "Corner", "Least offset (ns)", "Largest offset (ns)", "Target (ns)", "Target"], rows,
                     title="Video out offset after vout_clk (%s)" % ", ".join(figures["run"] for figures in speed)))
    out.append(para("""
The PCLK port skew in capture is sign-off's spread of the PCLK arrivals at
the registers of the ports that PCLK times in that mode, where it times the
video, SPI and scan inputs and the MISO flop together. Its budget is %s ns at
both grades.
""" % number(PORT_SKEW_LIMIT, 1)))
    rows = []
    for figures in speed:
        for corner, role in corners:
            value, bound = figures["skew"][role]
            rows.append([figures["label"], role, number(value), number(bound, 1),
                         "met" if value <= PORT_SKEW_LIMIT and value <= bound else "**missed**"])
    out.append(table(["Grade", "Corner", "PCLK port skew in capture (ns)", "Sign-off limit (ns)", "Budget"], rows,
                     title="PCLK port skew in capture (%s)" % ", ".join(figures["run"] for figures in speed)))
    out.append(para("""
The worst SRAM read runs from a macro's clock pin to the flop that captures
its data, and the worst diffusion loop path from the error register back into
it, both at the slow corner. The data path delay counts from the launching
clock pin, so for a read it includes the SRAM access time, and the wire is
the net into the capturing flop.
"""))
    rows = []
    for figures in speed:
        for group, label in GRADE_GROUPS:
            found = figures["groups"][group]
            row = found["row"]
            rows.append([figures["label"], label, code(row["start"]), code(row["end"]), number(row["slack"]),
                         number(found["delay"]), "none" if found["access"] is None else number(found["access"]),
                         number(found["wire"]), str(found["cells"]), found["limit"]])
    out.append(table(["Grade", "Group", "Start", "End", "Slack (ns)", "Data path (ns)", "SRAM access (ns)",
                      "Wire into the flop (ns)", "Cells", "Limited by"], rows,
                     title="Worst SRAM read and diffusion loop at the slow corner (own sessions on %s)"
                     % ", ".join(figures["run"] for figures in speed), widths=[6, 10, 18, 18, 6, 6, 6, 6, 5, 19]))

    out.append(heading("Not in the run's outputs", "-"))
    out.append(prose("""
* The net delay inside each stage of a path, since the path reports list
  output pins only. The net column counts only the nets given apart.
* The slack of an input port on a path that is not the worst path to its
  endpoint.
* The bond pad's wire in the PCLK insertion, which the clock check's
  extraction leaves out.
* Input to macro paths, which no group lists. The register to macro group
  starts at registers alone.
"""))
    write(args.out, "\n".join(out))
    print("timing_report: wrote %s from the %s" % (args.out, run))


if __name__ == "__main__":
    run_main("timing_report", main)
