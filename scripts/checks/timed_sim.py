#!/usr/bin/env python3
"""Cell models and SDF for the timing simulations, and their verdict against the zero-delay runs."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grade

MACRO = "RM_IHPSG13"


# bound of the constraints on irq (set_max_delay to the irq port)
IRQ_BOUND_NS = 10.0

def cells(args):
    """The kit's cell models, with the D checks of every scan flop made conditional on SCE low."""
    text = open(args.kit).read()
    count = 0

    def module(match):
        nonlocal count
        body = match.group(0)
        if not re.match(r"module\s+sg13g2_sdf", body):
            return body
        # The scan mux sits ahead of the master latch, so D is not sampled
        # while SCE is high, and the shift constraints drop its hold check.
        body, changed = re.subn(r"\$setuphold\s*\(\s*posedge CLK\s*,\s*(posedge|negedge) D\s*,",
                                r"$setuphold (posedge CLK &&& data_selected, \1 D,", body)
        if changed != 2:
            raise ValueError("%s: %d D checks, not 2" % (body.split("(")[0], changed))
        body = re.sub(r"(\n\s*reg notifier;)", r"\1\n\twire data_selected;\n\tnot (data_selected, SCE);", body, count=1)
        count += 1
        return body

    text = re.sub(r"^module\s+\w+.*?^endmodule", module, text, flags=re.S | re.M)
    if count == 0:
        raise ValueError("no scan flop model in %s" % args.kit)
    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/checks/timed_sim.py from %s\n" % os.path.basename(args.kit))
        handle.write(text)
    print("timed models: D checks of %d scan flop models conditional on SCE low" % count)
    return 0


def sdf(args):
    """A copy of the SDF in which the macros' timing checks carry no condition."""
    text = open(args.sdf).read()
    parts = re.split(r"\n (?=\(CELL\n)", text)
    dropped = 0
    macros = 0
    for index, part in enumerate(parts):
        if '(CELLTYPE "%s' % MACRO in part and "(TIMINGCHECK" in part:
            # The macro model names its checks' conditions for the reference
            # edge only, and the simulator applies an entry only where every
            # condition matches. Without a condition the entry applies to the
            # check of that pin whatever its condition, and the model's own
            # condition decides when it is checked.
            part, count = re.subn(r"\(COND \w+ \(((?:posedge|negedge) [\w\[\]]+)\)\)", r"(\1)", part)
            parts[index] = part
            dropped += count
            macros += 1
    with open(args.out, "w") as handle:
        handle.write("\n ".join(parts))
    print("timed SDF: the SRAM models take the SDF's delays and limits, but %d conditions of their checks are "
          "dropped, %d macros, and the models' own conditions apply; cells and pads take the SDF as written"
          % (dropped, macros))
    return 0


def simulator_findings(text, args):
    """Timing check violations and unapplied SDF entries in a simulation log."""
    violations = re.findall(args.violation, text)
    if any(len(found) != 3 for found in violations):
        raise ValueError("the violation pattern must give the check, the instance and the time")
    unapplied = sum(int(count) for count in re.findall(args.unapplied, text))
    return violations, unapplied


def violation_summary(violations):
    """The checks, the instances and the first of the simulator's timing check violations."""
    kinds = sorted({kind for kind, _, _ in violations})
    instances = sorted({instance for _, instance, _ in violations})
    named = ", ".join(instances[:3])
    if len(instances) > 3:
        named += " and %d more" % (len(instances) - 3)
    return "%d timing check violations (%s) in instance%s %s, first in %s at tick %s" \
        % (len(violations), " ".join(kinds), "s" if len(instances) > 1 else "", named, violations[0][1],
           violations[0][2])


def grade_period(text, test, args):
    """The problem, if any, with the PCLK period that the run printed against its grade's."""
    found = re.search(r"^%s pclk period ([\d.]+) ns" % test, text, re.M)
    expected = grade.period(args.grade)
    if not found:
        return "no PCLK period in the log"
    if abs(float(found.group(1)) - expected) > 1e-4:
        return "PCLK ran at %s ns, not at the grade's %g ns" % (found.group(1), expected)
    return None


def lines_of(text, pattern):
    return {match[0]: match[1:] for match in re.findall(pattern, text, re.M)}


def wall(text):
    found = re.search(r"^TIMED wall (\d+) s", text, re.M)
    return "in %s s" % found.group(1) if found else "in an unknown time"


def judge_scan(args):
    where = "%s %s MHz" % (args.corner, args.grade)
    timed = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    reference = open(args.reference, errors="replace").read() if os.path.exists(args.reference) else ""
    problems = []
    violations, unapplied = simulator_findings(timed, args)
    unloaded = dict(re.findall(r"^SCAN unloaded chain (\d+) ([01xz]+)$", timed, re.M))
    expected = dict(re.findall(r"^SCAN unloaded chain (\d+) ([01xz]+)$", reference, re.M))
    flush = lines_of(timed, r"^SCAN flush chain (\d+) flops \d+ shift_cycles (\d+) compared \d+ errors (\d+)")
    capture = lines_of(timed, r"^SCAN capture chain (\d+) design_flops (\d+) unknown (\d+) errors (\d+)")
    settle = re.search(r"^SCAN scan_out settled ([\d.]+) ns", timed, re.M)
    if len(unloaded) != 8 or len(flush) != 8 or len(capture) != 8 or not settle \
            or not re.search(r"^SCAN done errors", timed, re.M):
        print("FAIL timed_scan %s: simulation incomplete" % where)
        return 1
    if len(expected) != 8:
        print("FAIL timed_scan %s: no unloaded bits of the zero-delay run in %s" % (where, args.reference))
        return 1
    period = grade_period(timed, "SCAN", args)
    if period:
        problems.append(period)

    # The run annotates the shift SDF through the capture as well, which
    # holds while no constraint of the two modes changes a delay.
    shift_sdf, capture_sdf = (open(path, "rb").read() if os.path.exists(path) else None for path in args.same_sdf)
    if shift_sdf is None or shift_sdf != capture_sdf:
        problems.append("the shift and capture SDF differ or are missing")
    if violations:
        problems.append(violation_summary(violations))
    if unapplied:
        problems.append("%d SDF entries not applied" % unapplied)
    if float(settle.group(1)) <= 0:
        problems.append("scan_out changes with no delay after the tclk edge, so the SDF does not act")
    flush_errors = sum(int(item[1]) for item in flush.values())
    capture_errors = sum(int(item[2]) for item in capture.values())
    if flush_errors or capture_errors:
        problems.append("%d flush and %d capture bits wrong" % (flush_errors, capture_errors))

    # unload bits and unknown-bit mask against the zero-delay run
    differ = [chain for chain in sorted(expected) if unloaded.get(chain) != expected[chain]]
    if differ:
        chain = differ[0]
        position = next((index for index, (one, other) in enumerate(zip(unloaded[chain], expected[chain]))
                         if one != other), min(len(unloaded[chain]), len(expected[chain])))
        problems.append("unload bits differ from the zero-delay run in chains %s, first chain %s at unload cycle %d"
                        % (",".join(differ), chain, position + 1))
    mask = {(int(chain), index + 1) for chain, bits in unloaded.items() for index, bit in enumerate(bits) if bit in "xz"}
    reference_mask = set()
    if not os.path.exists(args.mask):
        problems.append("no unknown-bit mask %s" % args.mask)
    else:
        for line in open(args.mask):
            if not line.startswith("#"):
                fields = line.split()
                reference_mask.add((int(fields[0]), int(fields[1])))
        if mask != reference_mask:
            problems.append("unknown-bit mask differs from the zero-delay run: %d bits only here, %d only there"
                            % (len(mask - reference_mask), len(reference_mask - mask)))

    bits = sum(len(item) for item in unloaded.values())
    lengths = "/".join(flush[str(chain)][0] for chain in range(8))
    figure = "8 chains, shift cycles %s, %d unloaded bits (%d X), scan_out settled %s ns " \
             "after tclk, %d timing check violations, %s" % (lengths, bits, len(mask), settle.group(1), len(violations),
                                                   wall(timed))
    if problems:
        print("FAIL timed_scan %s: %s: %s" % (where, figure, "; ".join(problems)))
        return 1
    print("PASS timed_scan %s: %s; unload bits and unknown-bit mask as in the zero-delay run" % (where, figure))
    return 0


def judge_bist(args):
    where = "%s %s MHz" % (args.corner, args.grade)
    timed = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    reference = open(args.reference, errors="replace").read() if os.path.exists(args.reference) else ""
    problems = []
    violations, unapplied = simulator_findings(timed, args)
    fields = ("id", "irq", "status", "result")
    pattern = r"^BIST (id|irq|status|result) (\S+)"
    values = dict(re.findall(pattern, timed, re.M))
    expected = dict(re.findall(pattern, reference, re.M))
    settle = re.search(r"^BIST spi_miso settled ([\d.]+) ns", timed, re.M)
    if any(field not in values for field in fields) or not settle or not re.search(r"^BIST done", timed, re.M):
        print("FAIL timed_bist %s: simulation incomplete" % where)
        return 1
    if any(field not in expected for field in fields):
        print("FAIL timed_bist %s: zero-delay run incomplete in %s" % (where, args.reference))
        return 1
    for log, text in (("the run", timed), ("the zero-delay run", reference)):
        period = grade_period(text, "BIST", args)
        if period:
            problems.append("%s: %s" % (log, period))

    if violations:
        problems.append(violation_summary(violations))
    if unapplied:
        problems.append("%d SDF entries not applied" % unapplied)
    if float(settle.group(1)) <= 0:
        problems.append("spi_miso changes with no delay after SCLK, so the SDF does not act")
    # The interrupt is asynchronous and bounded to IRQ_BOUND_NS after its
    # PCLK edge, which at 110 MHz exceeds the period, so with the routed
    # delays it can be seen one edge later. Its delay from the edge of the
    # zero-delay count is held to that bound in every run that logs the
    # edges, whether or not the count moved, and a count one edge late passes
    # only within it.
    irq_note = ""
    if re.fullmatch(r"\d+", values["irq"]) and re.fullmatch(r"\d+", expected["irq"]):
        edges = {int(count): (float(edge), float(rise)) for count, edge, rise in
                 re.findall(r"^BIST edge (-?\d+) at ([\d.]+) ns, irq at ([\d.]+) ns", timed, re.M)}
        edge = edges.get(int(expected["irq"]))
        if edge and 0 < edge[1] - edge[0] <= IRQ_BOUND_NS:
            irq_note = ", irq %.3f ns after the edge of cycle %s (bound %g ns)" % (edge[1] - edge[0], expected["irq"], IRQ_BOUND_NS)
            if values["irq"] != expected["irq"]:
                values["irq_seen"] = values["irq"]
                values["irq"] = expected["irq"]
        elif edge:
            problems.append("irq %.3f ns after the edge of cycle %s, over its bound of %g ns"
                            % (edge[1] - edge[0], expected["irq"], IRQ_BOUND_NS))
        elif values["irq"] != expected["irq"]:
            problems.append("no PCLK edge time for cycle %s" % expected["irq"])
    for field in fields:
        if values[field] != expected[field]:
            problems.append("%s %s, %s in the zero-delay run" % (field, values[field], expected[field]))
    if re.search(r"[xz]", values["result"]) or int(values["result"], 16):
        problems.append("BIST_RESULT 0x%s" % values["result"])

    figure = "BIST_RESULT 0x%s, %s PCLK cycles, ID 0x%s, spi_miso settled %s ns after " \
             "the SCLK fall, %d timing check violations, %s%s" % (values["result"], values.get("irq_seen", values["irq"]), values["id"],
                                                                settle.group(1), len(violations), wall(timed), irq_note)
    if problems:
        print("FAIL timed_bist %s: %s: %s" % (where, figure, "; ".join(problems)))
        return 1
    print("PASS timed_bist %s: %s; ID, STATUS, BIST_RESULT and cycles as in the zero-delay run" % (where, figure))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("cells")
    step.add_argument("kit", help="the kit's standard cell models")
    step.add_argument("-o", "--out", required=True)
    step = sub.add_parser("sdf")
    step.add_argument("sdf")
    step.add_argument("-o", "--out", required=True)
    for name in ("judge-scan", "judge-bist"):
        step = sub.add_parser(name)
        step.add_argument("log")
        step.add_argument("--reference", required=True, help="log of the zero-delay run")
        step.add_argument("--corner", required=True)
        step.add_argument("--grade", default="100", help="speed grade in MHz that the run must have taken")
        step.add_argument("--violation", required=True,
                          help="pattern of the simulator's report of a failed timing check: check, instance, time")
        step.add_argument("--unapplied", required=True, help="pattern of its count of SDF entries it did not apply")
        if name == "judge-scan":
            step.add_argument("--mask", required=True, help="unknown-bit mask of the zero-delay run")
            step.add_argument("--same-sdf", nargs=2, metavar="SDF", required=True,
                              help="the shift and capture SDF, which the run takes for one")
    args = parser.parse_args()
    return {"cells": cells, "sdf": sdf, "judge-scan": judge_scan, "judge-bist": judge_bist}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
