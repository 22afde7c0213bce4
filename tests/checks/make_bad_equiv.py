#!/usr/bin/env python3
"""Writes a copy of the routed netlist with one NAND2 turned into a NOR2."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"\bsg13g2_nand2_1(\s+\S+\s*\()", text)
if match is None:
    sys.exit("make_bad_equiv.py: no sg13g2_nand2_1 in " + source)
print("make_bad_equiv.py: %s is now a sg13g2_nor2_1" % match.group(1).strip(" ("))
open(target, "w").write(text[:match.start()] + "sg13g2_nor2_1" + text[match.start() + len("sg13g2_nand2_1"):])
