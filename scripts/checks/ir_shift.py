#!/usr/bin/env python3
"""Verdict on the static IR drop of the scan shift load, scaled to 1.25 times."""
import argparse
import re
import sys

SUPPLY = 1.2
SCALE = 1.25
LIMIT_PCT = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        text = open(args.log, errors="replace").read()
    except OSError:
        text = ""
    activity = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    pads = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    core = 1000 * (float(total.group(1)) - float(pads.group(1) if pads else 0)) if total else None
    drops = dict(re.findall(r"^Net\s*:\s*(\w+)(?:.|\n)*?^Worstcase IR drop:\s*(\S+) V", text, re.M))
    problems = []
    if not activity or int(activity.group(1)) == 0:
        problems.append("no activity annotated from the shift simulation")
    if set(drops) != {"VDD", "VSS"}:
        problems.append("no drop reported for %s" % " and ".join(sorted({"VDD", "VSS"} - set(drops))))
    scaled = {net: 100.0 * SCALE * abs(float(value)) / SUPPLY for net, value in drops.items()}
    for net, percent in sorted(scaled.items()):
        if percent > LIMIT_PCT:
            problems.append("%s %.2f%% over %.1f%%" % (net, percent, LIMIT_PCT))
    figure = "core shift load %s mW, worst drop at %.2f times: %s (limit %.1f%% of %.1f V)" % (
        "%.1f" % core if core is not None else "-", SCALE,
        ", ".join("%s %.1f mV %.2f%%" % (net, SCALE * 1000 * abs(float(drops[net])), scaled[net])
                  for net in sorted(drops)) or "none", LIMIT_PCT, SUPPLY)
    if problems:
        print("FAIL ir_shift: %s: %s" % (figure, "; ".join(problems)))
        return 1
    print("PASS ir_shift: " + figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
