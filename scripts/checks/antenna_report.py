#!/usr/bin/env python3
"""Judge a run of the strict antenna decks (antenna_deck.py) on the final GDS.

usage: antenna_report.py OUT_DIR --rules-json KIT.json --def FINAL.def --lef IO.lef [--margin M]

OUT_DIR holds rules.lyrdb and one NAME.csv for each layer ratio. The layer
ratios of each gate are added up in the kit's order, and a gate whose sum up
to a metal reaches the kit's Ant.b limit, or whose sum up to a via reaches
its Ant.d limit, is a marker of that layer. A file leaves out only ratios
of 0. Fails on any marker, on a report or ratio file that is
missing or cut short, and on an output pad without a gate in the files.
Prints the worst cumulative metal and via ratio on each output pad's input
net. With --margin M, a gate over M times a limit also fails.
"""
import argparse
import csv
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = [("m1_ratio", "Metal1"), ("v1_ratio", "Via1"), ("m2_ratio", "Metal2"), ("v2_ratio", "Via2"),
          ("m3_ratio", "Metal3"), ("v3_ratio", "Via3"), ("m4_ratio", "Metal4"), ("v4_ratio", "Via4"),
          ("m5_ratio", "Metal5"), ("tv1_ratio", "TopVia1"), ("tm1_ratio", "TopMetal1"),
          ("tv2_ratio", "TopVia2"), ("tm2_ratio", "TopMetal2")]
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
OUTPUT_PAD = "sg13g2_IOPadOut16mA"


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


def is_via(name):
    return "v" in name.split("_")[0]


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = [node.findtext("name") for node in root.iter("category")]
    missing = [name for name in RULES if name not in categories]
    if missing:
        fail(f"{path} lacks the categories {' '.join(missing)}")
    counts = {name: 0 for name in categories}
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        if name not in counts:
            fail(f"{path}: a marker in an unknown category '{name}'")
        counts[name] += 1
    return counts


def limits(path):
    try:
        values = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("Ant_b", "Ant_d"):
                    found[key] = float(value)
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)
    walk(values)
    if set(found) != {"Ant_b", "Ant_d"}:
        fail(f"{path} lacks Ant_b or Ant_d")
    return found["Ant_b"], found["Ant_d"]


def pad_sizes(lef):
    sizes = {}
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def output_pads(def_path, sizes):
    """Bounding box and input net of each output pad, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pads = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master != OUTPUT_PAD:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        pads[name] = {"box": (x0, y0, x0 + width, y0 + height), "net": None}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for net in nets.split(";"):
        header = re.match(r"\s*-\s+(\S+)", net)
        if not header:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            if instance in pads and pin == "c2p":
                pads[instance]["net"] = header.group(1)
    return pads


def read_ratios(path):
    values = {}
    with open(path) as file:
        reader = csv.reader(file)
        if next(reader, None) != ["x_dbu", "y_dbu", "gate_area_um2", "ratio"]:
            fail(f"{path} has no header")
        for number, row in enumerate(reader, start=2):
            try:
                key = (int(row[0]), int(row[1]))
                values[key] = (float(row[2]), float(row[3]))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unreadable line {row}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--rules-json", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--dbu", type=float, default=0.001)
    parser.add_argument("--margin", type=float, default=1.0)
    arguments = parser.parse_args()

    counts = markers(f"{arguments.out_dir}/rules.lyrdb")
    metal_limit, via_limit = limits(arguments.rules_json)
    ratios = {name: read_ratios(f"{arguments.out_dir}/{name}.csv") for name, _ in LAYERS}

    # cumulative sums in the kit's order
    gates = set()
    for values in ratios.values():
        gates.update(values)
    cumulative = {}
    broken = {}
    for gate in gates:
        metal = via = 0.0
        for name, layer in LAYERS:
            entry = ratios[name].get(gate)
            if is_via(name):
                via += entry[1] if entry else 0.0
                if via >= via_limit:
                    broken[f"Ant.d_{layer}"] = broken.get(f"Ant.d_{layer}", 0) + 1
            else:
                metal += entry[1] if entry else 0.0
                if metal >= metal_limit:
                    broken[f"Ant.b_{layer}"] = broken.get(f"Ant.b_{layer}", 0) + 1
        cumulative[gate] = (metal, via)
    print(f"check-antenna: {len(gates)} gates in the ratio files, limits {metal_limit:g} (metal) and {via_limit:g} (via)")

    pads = output_pads(arguments.def_path, pad_sizes(arguments.lef))
    if not pads:
        fail(f"no {OUTPUT_PAD} in {arguments.def_path}")
    worst = {name: None for name in pads}
    for gate, (metal, via) in cumulative.items():
        x, y = gate[0] * arguments.dbu, gate[1] * arguments.dbu
        for name, pad in pads.items():
            x0, y0, x1, y1 = pad["box"]
            if x0 <= x <= x1 and y0 <= y <= y1 and (worst[name] is None or metal > worst[name][0]):
                worst[name] = (metal, via)

    print(f"{'pad':<24} {'input net':<28} {'metal ratio':>11} {'via ratio':>9}")
    for name in sorted(pads):
        if worst[name] is None:
            fail(f"no gate of {name} in the ratio files")
        metal, via = worst[name]
        print(f"{name:<24} {pads[name]['net'] or '-':<28} {metal:11.1f} {via:9.2f}")
    top = max(pads, key=lambda name: worst[name][0])
    print(f"check-antenna: worst pad net {pads[top]['net']} at {worst[top][0]:.1f} (limit {metal_limit:g}), "
          f"via {max(value[1] for value in worst.values()):.2f} (limit {via_limit:g})")
    core = max(cumulative.values(), key=lambda value: value[0])
    print(f"check-antenna: worst gate of the chip at {core[0]:.1f} (metal), "
          f"{max(value[1] for value in cumulative.values()):.2f} (via)")

    if arguments.margin < 1.0:
        over = [gate for gate, (metal, via) in cumulative.items()
                if metal > arguments.margin * metal_limit or via > arguments.margin * via_limit]
        if over:
            broken[f"margin_{arguments.margin:g}"] = len(over)
            print(f"check-antenna: {len(over)} gates over {arguments.margin:g} of a limit "
                  f"({arguments.margin * metal_limit:g} metal, {arguments.margin * via_limit:g} via)")

    for name, count in sorted(counts.items()):
        if count:
            broken[name] = count
    for name, count in sorted(broken.items()):
        print(f"check-antenna: {count} markers of {name}")
    if broken:
        fail(f"{sum(broken.values())} markers in {len(broken)} rules")
    print(f"PASS antenna: 0 markers of Ant.b and Ant.d over {len(gates)} gates, none over {arguments.margin:g} "
          f"of a limit, 0 of {len(RULES)} other rules, {len(pads)} output pad nets under the limits")


if __name__ == "__main__":
    main()
