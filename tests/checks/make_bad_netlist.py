#!/usr/bin/env python3
"""Writes a broken copy of a routed netlist for the checks to fail on."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist


def set_pin(text, inst, pin, net):
    head = re.escape(netlist.escaped(inst).rstrip())
    match = re.search(r"(\s%s\s*\()(.*?)(\);)" % head, text, re.S)
    if not match:
        sys.exit("no instance " + inst)
    pins = re.sub(r"\.%s\s*\([^()]*?\)" % pin, lambda _: ".%s(%s)" % (pin, net), match.group(2), count=1)
    return text[:match.start(2)] + pins + text[match.end(2):]


def wire(net):
    return netlist.escaped(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=["no-lockup", "unreset-output", "floating-data", "extra-register",
                                             "unchained-flop", "spare-high"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    design = netlist.Netlist(args.netlist)
    text = open(args.netlist).read()

    if args.mutation == "no-lockup":
        # The rising-edge flop in front of the falling-edge one goes, and the
        # falling-edge flop takes its scan bit straight from the flop before.
        for chain in design.chains():
            for position, (flop, falling, _) in enumerate(chain):
                if falling:
                    lockup = chain[position - 1][0]
                    text = set_pin(text, flop, "SCD", wire(design.pins[lockup]["SCD"]))
                    head = re.escape(netlist.escaped(lockup).rstrip())
                    text = re.sub(r"\n[ \t]*\w+[ \t]+%s[ \t]*\(.*?\);" % head, "", text, count=1, flags=re.S)
                    print("removed %s before %s" % (lockup, flop))
    elif args.mutation == "floating-data":
        # vout_valid's flop takes D from a net that nothing drives, so it
        # captures an X that no cell of the netlist makes
        flop = [inst for inst in design.cells if re.search(r"u_video_out\.vout_valid\$", inst)][0]
        text = set_pin(text, flop, "D", "floating_data")
        header = text.index(";", text.index("module ")) + 1
        text = text[:header] + "\n  wire floating_data;" + text[header:]
        print("floating D on %s" % flop)
    elif args.mutation == "extra-register":
        # A scan flop that the RTL lacks goes in front of the first flop of
        # chain 0, clocked, reset and enabled like it. Its name holds
        # "spare_" without starting with it, so it is no spare.
        first = design.chains()[0][0][0]
        pins = design.pins[first]
        flop = "extra_spare_flop"
        text = set_pin(text, first, "SCD", flop + "_q")
        header = text.index(";", text.index("module ")) + 1
        text = text[:header] + "\n  wire %s_q;\n  sg13g2_sdfrbp_1 %s (.CLK(%s), .D(1'b0), .RESET_B(%s), .SCD(%s), .SCE(%s), .Q(%s_q));" \
            % (flop, flop, wire(pins["CLK"]), wire(pins["RESET_B"]), wire(pins["SCD"]), wire(pins["SCE"]), flop) \
            + text[header:]
        print("%s in front of %s" % (flop, first))
    elif args.mutation == "unchained-flop":
        # A scan flop under the video input, clocked, reset and enabled like
        # the first flop of chain 0, whose scan input is tied low, so that it
        # is in no chain. Its name holds "spare_" without starting with it.
        first = design.chains()[0][0][0]
        pins = design.pins[first]
        flop = "u_core.u_video_in.spare_unchained"
        header = text.index(";", text.index("module ")) + 1
        text = text[:header] + "\n  wire unchained_q;\n  sg13g2_sdfrbp_1 %s(.CLK(%s), .D(1'b0), .RESET_B(%s), .SCD(1'b0), .SCE(%s), .Q(unchained_q));" \
            % (netlist.escaped(flop), wire(pins["CLK"]), wire(pins["RESET_B"]), wire(pins["SCE"])) + text[header:]
        print("%s in no chain" % flop)
    elif args.mutation == "spare-high":
        # the D of the last spare flop is tied high, so it captures 1
        flop = sorted(inst for inst, cell in design.cells.items() if netlist.is_spare(inst) and netlist.FLOPS.match(cell))[-1]
        group = netlist.spare_name(flop)[0]
        text = set_pin(text, flop, "D", "spare_g%03d_hi" % group)
        print("D of %s on spare_g%03d_hi" % (flop, group))
    else:
        # vout_valid's flop loses its reset and holds its own value, so it
        # stays unknown from power-up
        flop = [inst for inst in design.cells if re.search(r"u_video_out\.vout_valid\$", inst)][0]
        high = [inst for inst, cell in design.cells.items() if cell == "sg13g2_tiehi"][0]
        text = set_pin(text, flop, "RESET_B", wire(design.pins[high]["L_HI"]))
        text = set_pin(text, flop, "D", wire(design.pins[flop]["Q"]))
        print("unreset %s" % flop)
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
