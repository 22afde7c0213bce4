#!/usr/bin/env python3
"""An SDF copy in which one scan chain link breaks hold: the clock wire of its capturing flop is made late."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--late", type=float, default=3.0, help="ns added to the clock wire")
    args = parser.parse_args()

    design = netlist.Netlist(args.netlist)
    chain = design.chains()[args.chain]
    # a link in the middle of the chain between two rising-edge flops
    position = len(chain) // 2
    while chain[position][1] or chain[position - 1][1]:
        position += 1
    launch, capture = chain[position - 1][0], chain[position][0]
    driver, pin = design.driver[design.pins[capture]["CLK"]]

    text = open(args.sdf).read()
    pattern = re.compile(r"\(INTERCONNECT %s\.%s %s\.CLK ([^\n]*)\)\n"
                         % (re.escape(sdf_name(driver)), pin, re.escape(sdf_name(capture))))

    def later(match):
        values = re.sub(r"-?\d+\.\d+", lambda number: "%.4f" % (float(number.group(0)) + args.late), match.group(1))
        return "(INTERCONNECT %s.%s %s.CLK %s)\n" % (sdf_name(driver), pin, sdf_name(capture), values)

    text, count = pattern.subn(later, text)
    if count != 1:
        raise SystemExit("make_bad_sdf: %d clock wires to %s in %s, not 1" % (count, capture, args.sdf))
    with open(args.out, "w") as handle:
        handle.write(text)
    print("bad SDF: clock of %s (chain %d, after %s) %.1f ns late" % (capture, args.chain, launch, args.late))
    return 0


if __name__ == "__main__":
    sys.exit(main())
