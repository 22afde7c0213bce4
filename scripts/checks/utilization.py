#!/usr/bin/env python3
"""Core utilization of a placed or routed DEF: standard cells and macros over the core rows."""
import argparse
import re
import sys

SPACERS = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": "SITE" if words[0] == "SITE" else None, "size": None}
            elif name and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--band", type=float, default=2.0, help="allowed distance from the target, in points")
    args = parser.parse_args()

    macros = lef_macros(args.lef)
    units = None
    rows = []
    cells = {"core": 0.0, "macro": 0.0}
    counts = {"core": 0, "macro": 0, "spacer": 0, "other": 0}
    unknown = set()
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                site = words[2]
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11])
                rows.append((site, x, y, count_x, count_y, step_x))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if master not in macros or macros[master]["size"] is None:
                    unknown.add(master)
                    continue
                width, height = macros[master]["size"]
                kind = macros[master]["class"]
                if SPACERS.match(master):
                    counts["spacer"] += 1
                elif kind == "CORE":
                    cells["core"] += width * height
                    counts["core"] += 1
                elif kind == "BLOCK":
                    cells["macro"] += width * height
                    counts["macro"] += 1
                else:
                    counts["other"] += 1

    if units is None or not rows or unknown:
        print("FAIL utilization: DEF unreadable (%s)" % ("units missing" if units is None else "no rows"
              if not rows else "no LEF for " + " ".join(sorted(unknown))))
        return 1
    site_height = {name: macros[name]["size"][1] for name in macros if macros[name]["class"] == "SITE"}
    xs, ys = [], []
    for site, x, y, count_x, count_y, step_x in rows:
        xs += [x, x + count_x * step_x]
        ys += [y, y + count_y * site_height.get(site, 0) * units]
    core = (max(xs) - min(xs)) * (max(ys) - min(ys)) / units / units
    percent = 100.0 * (cells["core"] + cells["macro"]) / core
    figure = ("%.1f%% (cells %.3f mm2 in %d instances, macros %.3f mm2 in %d, core %.3f mm2; target %.0f%% +/- %.0f)"
              % (percent, cells["core"] / 1e6, counts["core"], cells["macro"] / 1e6, counts["macro"],
                 core / 1e6, args.target, args.band))
    if abs(percent - args.target) > args.band:
        print("FAIL utilization: " + figure)
        return 1
    print("PASS utilization: " + figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
