#!/usr/bin/env python3
"""Writes the design description of a speed grade from design.json.

The grade differs from the 100 MHz design in the PCLK period alone, so the
bench runs of its sign-off get that period and the throughput claimed at it.
With --check the committed file must equal what would be written.
"""

import argparse
import json
import pathlib
import sys

GRADES = {"110": 9.0909}


def grade_design(base, grade):
    design = json.loads(json.dumps(base))
    period = GRADES[grade]
    clocks = [clock for clock in design["clocks"] if clock["port"] == "vin_clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        raise SystemExit("design.json must name vin_clk once, as its first clock")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["goal"]["claimed"] = int(grade)
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade", choices=sorted(GRADES))
    parser.add_argument("--base", default="design.json")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    text = grade_design(json.loads(pathlib.Path(arguments.base).read_text()), arguments.grade)
    output = pathlib.Path(arguments.output)
    if arguments.check:
        if not output.exists() or output.read_text() != text:
            print(f"FAIL grade-design: {output} differs from the one written from {arguments.base}")
            return 1
        print(f"PASS grade-design: {output} follows {arguments.base}")
        return 0
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
