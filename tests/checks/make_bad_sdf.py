#!/usr/bin/env python3
"""An SDF copy in which one scan chain link breaks the SI hold check, and the check that the timed scan run failed on it."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist

NUMBER = r"(-?\d+(?:\.\d+)?)"
# the earliest time of an SDF value, which the fast run takes
VALUE = r"\(%s(?::[^)]*)?\)" % NUMBER


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def wire(text, source, sink):
    """Rise and fall delay of the SDF wire from an output pin to an input pin."""
    found = re.search(r"\(INTERCONNECT %s %s %s %s\)\n" % (re.escape(source), re.escape(sink), VALUE, VALUE), text)
    if found is None:
        raise SystemExit("make_bad_sdf: no wire %s to %s in the SDF" % (source, sink))
    return float(found.group(1)), float(found.group(2))


def cell(text, instance):
    start = text.find("(INSTANCE %s)\n" % sdf_name(instance))
    if start < 0:
        raise SystemExit("make_bad_sdf: no cell %s in the SDF" % instance)
    return text[start:text.find("\n (CELL", start)]


def limit(entry, check, edge, pin):
    found = re.search(r"\(%s \(%s %s\) \(posedge CLK\) %s\)" % (check, edge, pin, VALUE), entry)
    if found is None:
        raise SystemExit("make_bad_sdf: no %s of %s %s in the SDF" % (check, edge, pin))
    return float(found.group(1))


def link(design, chain):
    """From the middle of the chain on, the first link between two rising-edge flops on one clock
    net whose launching output drives SI directly."""
    for position in range(len(chain) // 2, len(chain)):
        (launch, launch_falling, _), (capture, capture_falling, _) = chain[position - 1], chain[position]
        if launch_falling or capture_falling or not netlist.SCAN_FLOPS.match(design.cells[capture]):
            continue
        output, _ = design.output(launch)
        if design.pins[launch]["CLK"] == design.pins[capture]["CLK"] and design.pins[capture].get("SCD") == output:
            return launch, capture
    raise SystemExit("make_bad_sdf: no suitable link in the second half of the chain")


def write(args):
    design = netlist.Netlist(args.netlist)
    launch, capture = link(design, design.chains()[args.chain])
    output = "Q_N" if design.output(launch)[1] else "Q"
    driver, driver_pin = design.driver[design.pins[capture]["CLK"]]
    clock = "%s.%s" % (sdf_name(driver), driver_pin)
    text = open(args.sdf).read()

    # Times count from the clock driver's edge. With negative hold limits the
    # whole window of the check lies ahead of the clock edge, and a change
    # between the two limits fails the hold check of the edge with the
    # smaller one. SI changes only after the launching edge, so no shorter
    # data path reaches the window, and the capture clock is made late.
    launch_clock, _ = wire(text, clock, "%s.CLK" % sdf_name(launch))
    capture_clock, _ = wire(text, clock, "%s.CLK" % sdf_name(capture))
    path = re.search(r"\(IOPATH CLK %s %s %s\)" % (output, VALUE, VALUE), cell(text, launch))
    if path is None:
        raise SystemExit("make_bad_sdf: no CLK to %s delay of %s in the SDF" % (output, launch))
    to_si = wire(text, "%s.%s" % (sdf_name(launch), output), "%s.SCD" % sdf_name(capture))
    checks = cell(text, capture)
    holds = {edge: limit(checks, "HOLD", edge, "SCD") for edge in ("posedge", "negedge")}
    edge = max(holds, key=holds.get)
    window = (-holds[edge], max(0.0, *(-value for value in holds.values())))
    if window[1] - window[0] < 0.004:
        raise SystemExit("make_bad_sdf: the hold window of %s SI is only %.4f ns" % (edge, window[1] - window[0]))
    index = 0 if edge == "posedge" else 1
    arrival = launch_clock + float(path.group(1 + index)) + to_si[index]
    lead = sum(window) / 2
    late = arrival + lead - capture_clock
    if late <= 0:
        raise SystemExit("make_bad_sdf: SI of %s would need an earlier clock" % capture)

    pattern = re.compile(r"\(INTERCONNECT %s %s\.CLK ([^\n]*)\)\n" % (re.escape(clock), re.escape(sdf_name(capture))))

    def later(match):
        values = re.sub(r"-?\d+\.\d+", lambda number: "%.4f" % (float(number.group(0)) + late), match.group(1))
        return "(INTERCONNECT %s %s.CLK %s)\n" % (clock, sdf_name(capture), values)

    text, count = pattern.subn(later, text)
    if count != 1:
        raise SystemExit("make_bad_sdf: %d clock wires to %s in %s, not 1" % (count, capture, args.sdf))
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.record, "w") as handle:
        json.dump({"capture": capture, "launch": launch, "check": "$hold"}, handle)
    print("bad SDF: clock of %s (chain %d, after %s) %.4f ns late, so that a %s of SI comes %.4f ns ahead of "
          "the edge, inside the hold window from %.4f to %.4f ns ahead"
          % (capture, args.chain, launch, late, "rise" if edge == "posedge" else "fall", lead, *window))
    return 0


def confirm(args):
    """The judge's verdict must name a hold violation in the flop whose clock was made late."""
    record = json.load(open(args.record))
    lines = [line for line in open(args.judge) if line.startswith(("PASS timed_scan", "FAIL timed_scan"))]
    if len(lines) != 1 or not lines[0].startswith("FAIL"):
        print("check-timed-bad: %d verdicts of the timed scan run, not one FAIL" % len(lines))
        return 1
    found = re.search(r"\d+ timing check violations \(([^)]*)\) in instances? (.*?), first in ", lines[0])
    instances = re.split(r", | and ", found.group(2)) if found else []
    if not found or record["check"] not in found.group(1).split() or \
            not any(name.endswith("." + record["capture"]) for name in instances):
        print("check-timed-bad: the timed scan run failed, but not on a %s violation in %s"
              % (record["check"], record["capture"]))
        return 1
    print("check-timed-bad: the timed scan run failed on %s violations in %s" % (record["check"], record["capture"]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("write")
    step.add_argument("netlist")
    step.add_argument("sdf")
    step.add_argument("out")
    step.add_argument("--record", required=True, help="the flop and the check that the run must report")
    step.add_argument("--chain", type=int, default=0)
    step = sub.add_parser("confirm")
    step.add_argument("record")
    step.add_argument("judge", help="output of the timed check")
    args = parser.parse_args()
    return {"write": write, "confirm": confirm}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
