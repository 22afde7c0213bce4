#!/usr/bin/env python3
"""Writes a broken copy of a routed DEF for the checks to fail on."""
import argparse
import re

SPARE = "spare_"
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def section(text, name):
    """The text before a DEF section's body, its statements, and the text from its end on."""
    head = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = text.index("END %s" % name, head.end())
    return text[:head.start()], re.split(r"(?<=;\n)", text[head.end():end]), text[end:]


def net_parts(statement):
    """Name, connections and the rest (use and routing) of a net statement."""
    match = re.match(r"(\s*- (\S+))(.*?)(\s\+\s.*|\s*;\s*)$", statement, re.S)
    return match.group(1), match.group(2), CONNECTION.findall(match.group(3)), match.group(4)


def without_spares(text):
    """The layout with every spare cell gone. Each scan chain link through a
    spare flop is closed, its loads joining the net in front of the flop, so
    that only the spare checks have cause to fail."""
    before, statements, after = section(text, "COMPONENTS")
    kept = [item for item in statements if not re.match(r"\s*- %s" % SPARE, item)]
    removed = len(statements) - len(kept)
    text = before + "COMPONENTS %d ;\n" % sum(1 for item in kept if item.strip()) + "".join(kept) + after

    before, statements, after = section(text, "NETS")
    parts = [net_parts(item) if item.strip() else None for item in statements]
    net_of = {}
    for part in parts:
        if part:
            for inst, pin in part[2]:
                if inst.startswith(SPARE):
                    net_of[(inst, pin)] = part[1]
    driver = {net: inst for (inst, pin), net in net_of.items() if pin == "Q"}

    def ahead(net):
        while net in driver:
            net = net_of[(driver[net], "SCD")]
        return net

    moved = {}
    for part in parts:
        if part and part[1] in driver:
            moved.setdefault(ahead(part[1]), []).extend(pin for pin in part[2] if not pin[0].startswith(SPARE))
    lines = []
    dropped = 0
    for statement, part in zip(statements, parts):
        if not part:
            lines.append(statement)
            continue
        head, name, connections, rest = part
        kept = [pin for pin in connections if not pin[0].startswith(SPARE)] + moved.get(name, [])
        if name in driver or not kept:
            dropped += 1
        elif kept == connections:
            lines.append(statement)
        else:
            lines.append(head + "".join(" ( %s %s )" % pin for pin in kept) + rest)
    text = before + "NETS %d ;\n" % sum(1 for item in lines if item.strip()) + "".join(lines) + after
    print("spare cells removed: %d, nets dropped: %d, chain links closed: %d" % (removed, dropped, len(driver)))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=["half-rows", "west-pad-only", "no-spares"])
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
    elif args.mutation == "no-spares":
        text = without_spares(text)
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
