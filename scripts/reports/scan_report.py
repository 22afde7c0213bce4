#!/usr/bin/env python3
"""Scan report: the chains of the routed netlist, their shift and capture runs, and the hold slack in shift."""
import argparse
import os
import re
import sys

from runs import ChecksRun, ROOT, ReportError, SignoffRun, count, heading, need, number, para, prose, read_text, \
    run_main, same_layout, sources, table, write

sys.path.insert(0, os.path.join(ROOT, "scripts", "checks"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

CHAIN_LINE = re.compile(r"^scan: chain (\d+), (\d+) flops, (\d+) shift cycles, (\d+) flops of the RTL(?:, (\d+) spare flops)?$")
SPARE_LINE = re.compile(r"^scan: (\d+) spare groups: (\d+) spare flops in the chains, by kind .*$")
ORDER_LINE = re.compile(r"^(\d+) (\S+) (rise|fall)( inverted)?(?: (added|spare|foreign))?$")
FLUSH_LINE = re.compile(r"^SCAN flush chain (\d+) flops (\d+) shift_cycles (\d+) compared (\d+) errors (\d+)"
                        r" first (-?\d+)$")
CAPTURE_LINE = re.compile(r"^SCAN capture chain (\d+) design_flops (\d+) unknown (\d+) errors (\d+) first (-?\d+)$")
DONE_LINE = re.compile(r"^SCAN done errors (\d+)$")
GROUP_MUX = re.compile(r"^u_core\.u_clock_ctrl\.g_group\[(\d+)\]\.u_mux\.u_cell$")
SPI_MUX = "u_core.u_clock_ctrl.u_mux_spi.u_cell"
LABELS = {"SPI": "SPI mux", "tclk pad": "``tclk`` pad"}


def read_chains(folder):
    chains = {}
    groups = 0
    path = os.path.join(folder, "chains.log")
    for line in read_text(path).split("\n"):
        if not line:
            continue
        match = CHAIN_LINE.match(line)
        if SPARE_LINE.match(line):
            groups = int(SPARE_LINE.match(line).group(1))
            continue
        if not match:
            raise ReportError("%s: unparsed line %r" % (path, line))
        chains[int(match.group(1))] = {"flops": int(match.group(2)), "cycles": int(match.group(3)),
                                       "design": int(match.group(4)), "spare": int(match.group(5) or 0), "order": []}
    if sorted(chains) != list(range(8)):
        raise ReportError("%s lists chains %s, not 0 to 7" % (path, sorted(chains)))
    path = os.path.join(folder, "chains.txt")
    for line in read_text(path).split("\n"):
        if not line:
            continue
        if line.startswith("- "):
            raise ReportError("%s: the check set a flop apart: %s" % (path, line[2:]))
        match = ORDER_LINE.match(line)
        if not match or int(match.group(1)) not in chains:
            raise ReportError("%s: unparsed line %r" % (path, line))
        flop, tag = match.group(2), match.group(5)
        if tag == "foreign":
            raise ReportError("%s: %s is a register that the RTL lacks" % (path, flop))
        if (tag == "spare") != netlist.is_spare(flop):
            raise ReportError("%s: %s is %s, but its name %s with %s" % (
                path, flop, "marked spare" if tag == "spare" else "not marked spare",
                "does not start" if tag == "spare" else "starts", netlist.SPARE_PREFIX))
        chains[int(match.group(1))]["order"].append((flop, match.group(3), tag))
    for index, chain in chains.items():
        if len(chain["order"]) != chain["flops"]:
            raise ReportError("%s holds %d flops of chain %d, chains.log %d"
                              % (path, len(chain["order"]), index, chain["flops"]))
        spares = sum(1 for _, _, tag in chain["order"] if tag == "spare")
        if spares != chain["spare"]:
            raise ReportError("%s holds %d spare flops of chain %d, chains.log %d" % (path, spares, index, chain["spare"]))
    spares = sum(chain["spare"] for chain in chains.values())
    if spares and not groups:
        raise ReportError("%s counts %d spare flops but no spare groups" % (os.path.join(folder, "chains.log"), spares))
    return chains, groups


def read_simulation(folder):
    path = os.path.join(folder, "sim.log")
    flush, capture = {}, {}
    done = None
    for line in read_text(path).split("\n"):
        for pattern, target in ((FLUSH_LINE, flush), (CAPTURE_LINE, capture)):
            match = pattern.match(line)
            if match:
                target[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if DONE_LINE.match(line):
            done = int(DONE_LINE.match(line).group(1))
    if sorted(flush) != list(range(8)) or sorted(capture) != list(range(8)) or done is None:
        raise ReportError("%s is incomplete: %d flush and %d capture lines, %s done line"
                          % (path, len(flush), len(capture), "a" if done is not None else "no"))
    return flush, capture, done


def read_unknown(path, design):
    """The scan check's list of unknown captured bits and their sources, by source."""
    lines = read_text(path).split("\n")
    if lines[0] != "# chain, unload cycle, flop, X sources":
        raise ReportError("%s: unknown header %r" % (path, lines[0]))
    sources = {}
    bits = 0
    for number_, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split()
        if len(fields) < 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ReportError("%s:%d: unparsed line %r" % (path, number_, line))
        bits += 1
        for inst in fields[3:]:
            if inst != "-" and inst not in design.cells:
                raise ReportError("%s:%d: source %s is not in the netlist" % (path, number_, inst))
            entry = sources.setdefault(inst, {"bits": 0, "chains": set()})
            entry["bits"] += 1
            entry["chains"].add(int(fields[0]))
    return bits, sources


def source_kind(inst, cell):
    """The scan check's kind of a source cell, or the cell type where the check names no kind."""
    kind = scan_shift.source_kind(cell) or "other cell (%s)" % cell
    return "spare " + kind if netlist.is_spare(inst) else kind


def code(name):
    return "``%s``" % name


def clock_groups(design, flops):
    """The group mux that drives each flop's clock, through buffers, inverters, clock gates and the and and
    and-or-invert gates that select a test clock."""
    cache = {}

    def group_of(net, depth):
        if depth > 60:
            raise ReportError("a clock leads through over 60 cells at %s" % net)
        if net in cache:
            return cache[net]
        group = "none"
        if net in design.driver:
            inst, _ = design.driver[net]
            cell = design.cells[inst]
            match = GROUP_MUX.match(inst)
            if match:
                group = match.group(1)
            elif inst == SPI_MUX:
                group = "SPI"
            elif cell.startswith("sg13g2_IOPad"):
                group = "tclk pad" if inst == "u_pad_tclk" else "none"
            elif netlist.BUFFERS.match(cell) or netlist.INVERTERS.match(cell):
                group = group_of(design.pins[inst]["A"], depth + 1)
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                group = group_of(design.pins[inst]["CLK"], depth + 1)
            elif netlist.CLOCK_AND.match(cell) or netlist.CLOCK_AND_OR_INVERT.match(cell):
                # the input that carries a group clock; the others select it
                found = {group_of(net_in, depth + 1) for pin, net_in in design.pins[inst].items()
                         if not design.is_output(cell, pin)} - {"none"}
                if len(found) > 1:
                    raise ReportError("%s selects between the clocks %s" % (inst, " and ".join(sorted(found))))
                group = found.pop() if found else "none"
        cache[net] = group
        return group

    return {flop: group_of(design.pins[flop].get("CLK"), 0) for flop in flops}


def hold_by_chain(signoff, corner, chains):
    path = signoff.path("timing", "shift", corner, "sta.tsv")
    chain_of = {flop: index for index, chain in chains.items() for flop, _, _ in chain["order"]}
    worst = {}
    endpoints = {}
    overall = None
    done = False
    for number_, line in enumerate(read_text(path).split("\n"), 1):
        if line == "end":
            done = True
        if not line.startswith("slack\tmin\t"):
            continue
        fields = line.split("\t")
        try:
            value, end = float(fields[4]), fields[5]
        except (IndexError, ValueError):
            raise ReportError("%s:%d: unparsed slack line %r" % (path, number_, line))
        overall = value if overall is None else min(overall, value)
        flop, _, pin = end.rpartition("/")
        if pin == "SCD" and flop in chain_of:
            index = chain_of[flop]
            worst[index] = min(value, worst.get(index, value))
            endpoints[index] = endpoints.get(index, 0) + 1
    if not done or overall is None:
        raise ReportError("%s is incomplete or holds no hold slack" % path)
    return worst, endpoints, overall


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--checks", required=True, help="own checks folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = SignoffRun(args.signoff)
    checks = ChecksRun(args.checks)
    folder = checks.path("scan")
    chains, spare_groups = read_chains(folder)
    flush, capture, done = read_simulation(folder)
    for index, chain in chains.items():
        if flush[index][:2] != [chain["flops"], chain["cycles"]] or capture[index][0] != chain["design"] + chain["spare"]:
            raise ReportError("chain %d: the simulation's flops and cycles differ from chains.log" % index)
    spare_flops = sum(chain["spare"] for chain in chains.values())

    design = netlist.Netlist(need(checks.path("sim", "logic.v")))
    for index in chains:
        for pad in ("u_pad_scan_in%d" % index, "u_pad_scan_out%d" % index):
            if pad not in design.cells:
                raise ReportError("the netlist has no pad %s" % pad)
    groups = clock_groups(design, [flop for chain in chains.values() for flop, _, _ in chain["order"]])

    corners = [name for name in sorted(os.listdir(signoff.path("timing", "shift")))
               if os.path.isdir(signoff.path("timing", "shift", name))]
    order = {"slow": 0, "typ": 1, "fast": 2}
    corners.sort(key=lambda name: order.get(name.split("_")[0], 3))
    holds = {corner: hold_by_chain(signoff, corner, chains) for corner in corners}
    for corner in corners:
        figure = signoff.figure("hold_slack_shift_%s_ns" % corner)
        if abs(figure - holds[corner][2]) > 1e-6:
            raise ReportError("shift %s: worst hold %.6f, report.json %.6f" % (corner, holds[corner][2], figure))

    majority = {}
    for index, chain in chains.items():
        counts = {}
        for flop, _, _ in chain["order"]:
            counts[groups[flop]] = counts.get(groups[flop], 0) + 1
        if counts.get("none"):
            raise ReportError("chain %d: %d flops with a clock from no group mux" % (index, counts["none"]))
        majority[index] = max(counts, key=counts.get)
        chain["counts"] = counts
    paired = all(majority[index] == str(index // 2) for index in chains)

    out = []
    out.append(heading("Scan chains", "="))
    out.append(para("""
Every register of the design is a scan flop in one of eight chains.%s The flops
are split into four clock groups, stripes of the core from east to west, and each
group shifts on its own tap of the ``tclk`` delay line.%s Each chain runs from
its ``scan_in`` pad to a retiming flop on the undelayed ``tclk`` in front of
its ``scan_out`` pad. This report gives each chain as traced in the routed
netlist, the shift and capture simulation of the project's scan check, and the
hold slack of the shift paths from sign-off.
""" % (" So are the %s spare flops of the %s spare groups, which the check knows by their names."
       % (count(spare_flops), count(spare_groups)) if spare_flops else "",
       " Chains 2k and 2k+1 lie in group k." if paired else "")))
    out.append(sources("scan_report.py", checks, signoff))
    out.append(para(same_layout(signoff, checks)))

    out.append(heading("Chains", "-"))
    out.append(para("""
Each flop is counted under the mux that drives its clock, traced back through
buffers, inverters, clock gates and the gates that select a test clock: a
group mux, the SPI mux or, for the
retiming flop, the ``tclk`` pad itself. The length counts every flop of the
chain, retiming flop included. A chain shifts in one cycle per rising-edge
flop, since the falling-edge MISO flop and the rising-edge flop behind it take
one cycle together. The first flop is the one behind ``scan_in``, and the last
the one in front of the retiming flop.
"""))
    rows = []
    for index, chain in sorted(chains.items()):
        named = ", ".join("%s: %s" % (LABELS.get(group, "group " + group), count(flops))
                          for group, flops in sorted(chain["counts"].items(), key=lambda item: -item[1]))
        scan = [flop for flop, _, _ in chain["order"]]
        rows.append([str(index), named, "``scan_in[%d]``, ``scan_out[%d]``" % (index, index), count(chain["flops"]),
                     count(chain["spare"]), "``%s``" % scan[0], "``%s``" % scan[-2], "``%s``" % scan[-1],
                     count(chain["cycles"])])
    out.append(table(["Chain", "Flops by clock", "Pins", "Length", "Spare flops", "First flop", "Last flop",
                      "Retiming flop", "Shift cycles"], rows, title="Chains in the routed netlist (%s)" % checks.name,
                     widths=[5, 16, 12, 6, 6, 18, 18, 12, 6]))

    out.append(heading("Shift and capture", "-"))
    out.append(para("""
The flush shifts a pseudo-random pattern into each chain for the longest chain
plus 80 cycles and compares ``scan_out`` with it. The capture loads a pattern,
gives one PCLK pulse with ``scan_en`` low and unloads the chains. Every flop
of the RTL must then appear at ``scan_out`` with the value it held after the
capture.%s The simulation is zero-delay and four-state, so a flop that holds an
unknown value after the capture unloads as unknown and is compared as unknown.
Such a bit tests the chain but not the capture of that flop.
""" % (" So must every spare flop, and the check also requires its value to be 0, as its D is tied low."
       if spare_flops else "")))
    rows = []
    for index in sorted(chains):
        _, cycles, compared, errors, _ = flush[index]
        bits, unknown, wrong, _ = capture[index]
        rows.append([str(index), count(compared), count(errors), count(bits), count(unknown), count(wrong)])
    total_bits = sum(capture[index][0] for index in chains)
    total_unknown = sum(capture[index][1] for index in chains)
    rows.append(["all", count(sum(flush[index][2] for index in chains)),
                 count(sum(flush[index][3] for index in chains)), count(total_bits), count(total_unknown),
                 count(sum(capture[index][2] for index in chains))])
    out.append(table(["Chain", "Flush bits compared", "Flush errors", "Captured bits", "Unknown bits",
                      "Capture errors"], rows, title="Scan simulation (%s)" % checks.name))
    out.append(para("The simulation ended with %s errors in all. %s of the %s captured bits (%s%%) were unknown."
                    % (count(done), count(total_unknown), count(total_bits),
                       number(100.0 * total_unknown / total_bits, 1))))

    out.append(heading("Unknown bits by source", "~"))
    unknown_path = os.path.join(folder, "unknown.txt")
    if os.path.exists(unknown_path):
        listed, found = read_unknown(unknown_path, design)
        out.append(para("""
The scan check traces every unknown captured bit back through unknown nets to
the cells that make the unknown value, and lists them. A source here is such
a cell, and its kind follows from its cell type. A bit with more than one
source counts under each.
"""))
        rows = []
        for inst, entry in sorted(found.items(), key=lambda item: (-item[1]["bits"], item[0])):
            kind = "no known source" if inst == "-" else source_kind(inst, design.cells[inst])
            rows.append([code(inst) if inst != "-" else "none", kind, count(entry["bits"]),
                         ", ".join(str(chain) for chain in sorted(entry["chains"]))])
        out.append(table(["Source", "Kind", "Unknown bits", "Chains"], rows,
                         title="Sources of the unknown captured bits (%s)" % checks.name))
        kinds = {}
        for row in rows:
            kinds[row[1]] = kinds.get(row[1], 0) + found[row[0].strip("`") if row[0] != "none" else "-"]["bits"]
        out.append(para("By kind of source: %s." % ", ".join(
            "%s %s bits" % (kind, count(bits)) for kind, bits in sorted(kinds.items(), key=lambda item: -item[1]))))
        if listed != total_unknown:
            out.append(para("""
The list holds %s bits and the capture lines of the simulation %s. The scan
check also lists a flop whose clock was unknown at the capture edge, which the
zero-delay models still let sample a known value.
""" % (count(listed), count(total_unknown))))
    else:
        out.append(para("""
**Open.** The scan check of this run does not classify the unknown bits by
their source. This section is filled by the report's generator from the
check's ``unknown.txt`` once the check writes it.
"""))

    out.append(heading("Hold in shift", "-"))
    out.append(para("""
In shift the functional hold checks to the scan flops' D pins are false, so
the shift paths are the hold checks at the scan input pins (SCD). The table
gives the worst of them in each chain, with the number of SCD endpoints, and
the worst hold slack of the whole of mode shift at each corner.
"""))
    rows = []
    for index in sorted(chains):
        cells = [str(index)]
        for corner in corners:
            worst, endpoints, _ = holds[corner]
            if index not in worst:
                raise ReportError("shift %s: no hold slack at a scan input of chain %d" % (corner, index))
            cells.append("%s (%s)" % (number(worst[index]), count(endpoints[index])))
        rows.append(cells)
    rows.append(["all of shift"] + [number(holds[corner][2]) for corner in corners])
    out.append(table(["Chain"] + ["%s (ns, endpoints)" % corner.split("_")[0].replace("typ", "typical")
                                  for corner in corners], rows,
                     title="Worst hold slack at the scan inputs in mode shift (%s)" % signoff.name))

    write(args.out, "\n".join(out))
    print("scan_report: wrote %s" % args.out)


if __name__ == "__main__":
    run_main("scan_report", main)
