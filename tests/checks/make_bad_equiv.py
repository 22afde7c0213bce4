#!/usr/bin/env python3
"""Writes a copy of the routed netlist in which one output port shows its register inverted."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import netlist

GATE = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
DELAYS = re.compile(r"^sg13g2_dlygate\w*$")
OUTPUT_PIN = {"buf": "X", "inv": "Y"}
OTHER = {"buf": "inv", "inv": "buf"}


def port_path(design, pad):
    """The gates from a pad's input back to its register, pad side first, and the register."""
    gates = []
    net = design.pins[pad].get("c2p")
    while net in design.driver:
        inst, _ = design.driver[net]
        cell = design.cells[inst]
        if netlist.FLOPS.match(cell):
            return gates, inst
        if not (GATE.match(cell) or DELAYS.match(cell)):
            return gates, None
        gates.append(inst)
        net = design.pins[inst]["A"]
    return gates, None


def main():
    source, target = sys.argv[1:3]
    design = netlist.Netlist(source)

    # The first output pad that shows a register of the RTL (a scan flop,
    # which keeps its name and polarity through synthesis) through buffers
    # and inverters alone. Its gate nearest the pad that drives nothing else
    # becomes its complement, so the port differs from the RTL from the
    # first reset on and the proof has a short trace to find.
    choice = None
    for pad, cell in design.cells.items():
        if not cell.startswith("sg13g2_IOPadOut"):
            continue
        gates, register = port_path(design, pad)
        if register is None or not netlist.SCAN_FLOPS.match(design.cells[register]):
            continue
        for gate in gates:
            kind = GATE.match(design.cells[gate])
            if kind and len(design.loads.get(design.pins[gate][OUTPUT_PIN[kind.group(1)]], [])) == 1:
                choice = (pad, register, gate, kind.group(1), kind.group(2))
                break
        if choice:
            break
    if choice is None:
        sys.exit("make_bad_equiv.py: no output pad fed by a register through a buffer or inverter in " + source)
    pad, register, gate, kind, drive = choice

    text = open(source).read()
    instance = re.compile(r"\bsg13g2_%s_%s(\s+%s\s*\()([^;]*?);" % (kind, drive, re.escape(gate)))
    found = instance.search(text)
    if found is None:
        sys.exit("make_bad_equiv.py: no instance %s in %s" % (gate, source))
    pins = re.sub(r"\.%s\(" % OUTPUT_PIN[kind], ".%s(" % OUTPUT_PIN[OTHER[kind]], found.group(2), count=1)
    mutant = "sg13g2_%s_%s%s%s;" % (OTHER[kind], drive, found.group(1), pins)
    open(target, "w").write(text[:found.start()] + mutant + text[found.end():])
    print("make_bad_equiv.py: %s (sg13g2_%s_%s, between %s and %s) is now a sg13g2_%s_%s"
          % (gate, kind, drive, register, pad, OTHER[kind], drive))


if __name__ == "__main__":
    main()
