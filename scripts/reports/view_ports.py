#!/usr/bin/env python3
"""Each interface's worst port slack in one check-views session."""
import argparse
import re

from runs import ReportError, run_main
from sessions import read_session
from timing_report import INTERFACES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--grade", default="100", help="speed grade in MHz of the session's constraints")
    args = parser.parse_args()
    session = read_session(args.tsv)
    names = {name for name, _ in session["ports"]}
    for label, pattern in INTERFACES:
        ports = sorted(name for name in names if re.match(pattern, name))
        cells = []
        for side, word in (("max", "setup"), ("min", "hold")):
            found = [(session["ports"][(port, side)][0], port) for port in ports if (port, side) in session["ports"]]
            cells.append("%s %.3f ns at %s" % ((word,) + min(found)) if found else "%s not timed" % word)
        print("check-views: %s %s at %s MHz, %s: %s" % (session["corner"], session["mode"], args.grade, label,
                                                       ", ".join(cells)))


if __name__ == "__main__":
    run_main("view_ports", main)
