#!/usr/bin/env python3
"""Writes a broken copy of a routed DEF for the checks to fail on."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=["half-rows", "west-pad-only"])
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.def_file).read()

    if args.mutation == "half-rows":
        # the northern half of the rows goes, so the core seems half as large
        lines = text.split("\n")
        rows = {index: int(line.split()[4]) for index, line in enumerate(lines) if line.startswith("ROW ")}
        middle = (min(rows.values()) + max(rows.values())) / 2
        dropped = {index for index, y in rows.items() if y > middle}
        text = "\n".join(line for index, line in enumerate(lines) if index not in dropped)
        print("rows dropped: %d of %d" % (len(dropped), len(rows)))
    else:
        # each supply keeps only its westmost pad, so the whole core is fed
        # from one side of the die
        start = text.index("\nPINS ")
        end = text.index("\nEND PINS", start)
        pins = re.split(r"(?=\n    - )", text[start:end])
        kept = []
        for pin in pins:
            if re.search(r"\+ USE (POWER|GROUND)", pin):
                ports = re.split(r"(?=\n      \+ PORT)", pin)
                west = min(ports[1:], key=lambda port: int(re.search(r"FIXED \( (-?\d+)", port).group(1)))
                pin = ports[0] + west.rstrip(" ;\n") + " ;"
                print("%s fed at %s" % (pin.split()[1], re.search(r"FIXED \( [^)]*\)", west).group(0)))
            kept.append(pin)
        text = text[:start] + "".join(kept) + text[end:]
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
