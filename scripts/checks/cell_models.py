#!/usr/bin/env python3
"""Writes zero-delay Verilog models of library cells from their Liberty functions."""
import argparse
import re
import sys


# Liberty reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(items, pos=0):
    """Returns the groups and attributes up to the closing brace."""
    body = []
    while pos < len(items):
        word = items[pos]
        if word == "}":
            return body, pos + 1
        if word == ";":
            pos += 1
            continue
        if pos + 1 < len(items) and items[pos + 1] == ":":
            value = items[pos + 2].strip('"')
            body.append(("attr", word, value))
            pos += 3
            continue
        if pos + 1 < len(items) and items[pos + 1] == "(":
            end = items.index(")", pos)
            args = [item.strip('"') for item in items[pos + 2:end] if item != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                inner, pos = parse(items, end + 2)
                body.append(("group", word, args, inner))
            else:
                body.append(("attr", word, " ".join(args)))
                pos = end + 1
            continue
        pos += 1
    return body, pos


def attr(group, name, default=None):
    for item in group:
        if item[0] == "attr" and item[1] == name:
            return item[2]
    return default


def groups(group, kind):
    return [item for item in group if item[0] == "group" and item[1] == kind]


# Boolean functions

def expression(text):
    """Liberty's function syntax to a Verilog expression."""
    items = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'*&+|^()]", text)
    pos = 0

    def peek():
        return items[pos] if pos < len(items) else None

    def take():
        nonlocal pos
        pos += 1
        return items[pos - 1]

    def primary():
        word = take()
        if word == "!":
            return "~" + primary()
        if word == "(":
            value = orterm()
            if take() != ")":
                raise ValueError(text)
            result = "(" + value + ")"
        elif word in ("0", "1"):
            result = "1'b" + word
        else:
            result = word
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def andterm():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def xorterm():
        terms = [andterm()]
        while peek() == "^":
            take()
            terms.append(andterm())
        return " ^ ".join("(%s)" % term for term in terms) if len(terms) > 1 else terms[0]

    def orterm():
        terms = [xorterm()]
        while peek() in ("+", "|"):
            take()
            terms.append(xorterm())
        return " | ".join("(%s)" % term for term in terms) if len(terms) > 1 else terms[0]

    value = orterm()
    if pos != len(items):
        raise ValueError("unparsed function: " + text)
    return value


def edge(text):
    """An edge for an event control from a clock or an active-low pin."""
    text = text.strip()
    match = re.fullmatch(r"!?\s*([A-Za-z_]\w*)\s*('?)", text)
    if not match:
        raise ValueError("unsupported clock or reset: " + text)
    low = text.startswith("!") or match.group(2) == "'"
    return ("negedge " if low else "posedge ") + match.group(1)


# Models

def model(cell):
    name = cell[2][0]
    body = cell[3]
    pins = [(pin[2][0], pin[3]) for pin in groups(body, "pin")]
    ports = [pin for pin, _ in pins if attr(group_of(pins, pin), "direction") in ("input", "output", "inout")]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin, group in pins:
        direction = attr(group, "direction")
        if direction in ("input", "output", "inout"):
            lines.append("  %s %s;" % (direction, pin))

    flops = groups(body, "ff")
    latches = groups(body, "latch")
    for ff in flops:
        state, inverse = ff[2][0], ff[2][1] if len(ff[2]) > 1 else None
        lines.append("  reg %s;" % state)
        events = [edge(attr(ff[3], "clocked_on"))]
        branches = []
        clear, preset = attr(ff[3], "clear"), attr(ff[3], "preset")
        if clear:
            events.append(edge(clear))
            branches.append("if (%s) %s <= 1'b0;" % (expression(clear), state))
        if preset:
            events.append(edge(preset))
            branches.append("if (%s) %s <= 1'b1;" % (expression(preset), state))
        branches.append("%s <= %s;" % (state, expression(attr(ff[3], "next_state"))))
        lines.append("  always @(%s)" % " or ".join(events))
        lines.append("    " + "\n    else ".join(branches))
        if inverse:
            lines.append("  wire %s = ~%s;" % (inverse, state))
    for latch in latches:
        state, inverse = latch[2][0], latch[2][1] if len(latch[2]) > 1 else None
        lines.append("  reg %s;" % state)
        lines.append("  always @*")
        lines.append("    if (%s) %s = %s;" % (expression(attr(latch[3], "enable")), state,
                                                  expression(attr(latch[3], "data_in"))))
        if inverse:
            lines.append("  wire %s = ~%s;" % (inverse, state))

    # The integrated clock gates carry a statetable, not a latch group. Their
    # enable is latched while the clock is low, as the gating type says.
    tables = groups(body, "statetable")
    if tables:
        kind = attr(body, "clock_gating_integrated_cell", "")
        clock = [pin for pin, group in pins if attr(group, "clock_gate_clock_pin") == "true"]
        enables = [pin for pin, group in pins if attr(group, "clock_gate_enable_pin") == "true"
                   or attr(group, "clock_gate_test_pin") == "true"]
        state = tables[0][2][1]
        if not kind.startswith("latch_posedge") or len(clock) != 1 or not enables:
            raise ValueError("unsupported statetable in " + name)
        lines.append("  reg %s;" % state)
        lines.append("  always @*")
        lines.append("    if (!%s) %s = %s;" % (clock[0], state, " | ".join(enables)))

    for pin, group in pins:
        function = attr(group, "function") or attr(group, "state_function")
        if attr(group, "direction") not in ("output", "inout") or not function:
            continue
        value = expression(function)
        three_state = attr(group, "three_state")
        if three_state:
            value = "(%s) ? 1'bz : %s" % (expression(three_state), value)
        lines.append("  assign %s = %s;" % (pin, value))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def group_of(pins, name):
    for pin, group in pins:
        if pin == name:
            return group
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cells", help="file whose words name the cells to write; default every cell")
    args = parser.parse_args()

    wanted = None
    if args.cells:
        wanted = set(re.findall(r"\b(sg13g2_\w+)", open(args.cells).read()))
    written = set()
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for path in args.liberty:
            library, _ = parse(tokens(open(path).read()))
            for library_group in groups(library, "library"):
                for cell in groups(library_group[3], "cell"):
                    name = cell[2][0]
                    if name in written or (wanted is not None and name not in wanted):
                        continue
                    out.write(model(cell))
                    written.add(name)
    if wanted is not None and wanted - written:
        sys.exit("no Liberty for: " + " ".join(sorted(wanted - written)))
    print("cell models: %d written to %s" % (len(written), args.output))


if __name__ == "__main__":
    main()
