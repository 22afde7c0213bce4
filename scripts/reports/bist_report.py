#!/usr/bin/env python3
"""Memory BIST report: the run on the final netlist and the run with a faulty macro model."""
import argparse
import os
import re
import sys

from runs import ROOT, ChecksRun, ReportError, count, heading, number, para, read_text, run_main, sources, table, write

sys.path.insert(0, os.path.join(ROOT, "scripts", "checks"))
import bist_run  # noqa: E402

LINES = {"id": r"^BIST id ([0-9a-fA-Fxz]+)$", "cycles": r"^BIST irq (-?\d+) cycles after the start landed$",
         "status": r"^BIST status ([0-9a-fA-Fxz]+)$", "result": r"^BIST result ([0-9a-fA-Fxz]+)$",
         "done": r"^BIST (done)$"}
MODEL_PARAMETER = re.compile(r"^\s*defparam dut\.\\?u_core\.u_(\w+)\.u_macro\s*\.STUCK_BIT = (\d+);", re.M)


def read_run(folder):
    path = os.path.join(folder, "sim.log")
    text = read_text(path)
    figures = {}
    for key, pattern in LINES.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise ReportError("%s has %d lines for the BIST %s, not one" % (path, len(found), key))
        figures[key] = found[0]
    for key in ("id", "status", "result"):
        if re.search(r"[xz]", figures[key]):
            raise ReportError("%s: the %s read back unknown (%s)" % (path, key, figures[key]))
        figures[key] = int(figures[key], 16)
    figures["cycles"] = int(figures["cycles"])
    figures["failing"] = [bist_run.MACROS[bit] for bit in range(len(bist_run.MACROS)) if figures["result"] >> bit & 1]
    testbench = read_text(os.path.join(folder, "tb_bist.sv"))
    stuck = MODEL_PARAMETER.findall(testbench)
    figures["stuck"] = (stuck[0][0], int(stuck[0][1])) if stuck else None
    pclk = re.search(r"pclk_edge = pclk_edge \+ (\d+(?:\.\d+)?);", testbench)
    sclk = re.search(r"#(\d+(?:\.\d+)?) spi_sclk = 1;", testbench)
    if not pclk or not sclk:
        raise ReportError("%s: no PCLK or SCLK timing found" % os.path.join(folder, "tb_bist.sv"))
    figures["pclk_mhz"] = 1000.0 / (2 * float(pclk.group(1)))
    figures["sclk_mhz"] = 1000.0 / (2 * float(sclk.group(1)))
    return figures


def macro_count(netlist_path):
    macros = {}
    for line in read_text(netlist_path).split("\n"):
        match = re.match(r"^\s*(RM_IHPSG13_\w+)\s+\\?(u_core\.u_(\w+)\.u_macro)\s", line)
        if match:
            macros[match.group(3)] = match.group(1)
    if not macros:
        raise ReportError("%s holds no SRAM macro" % netlist_path)
    return macros


def hexadecimal(value):
    return "0x%04X" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="own checks folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    checks = ChecksRun(args.checks)
    good = read_run(checks.path("bist"))
    faster = read_run(checks.path("bist_110"))
    bad = read_run(checks.path("bad", "bist"))
    if good["stuck"] is not None:
        raise ReportError("the run in %s holds a faulty macro model" % checks.path("bist"))
    if bad["stuck"] is None:
        raise ReportError("the run in %s holds no faulty macro model" % checks.path("bad", "bist"))
    for folder, run in (("bist", good), ("bist_110", faster)):
        if run["stuck"] is not None or run["cycles"] < 0:
            raise ReportError("the run in %s holds a faulty macro model or never raised its interrupt"
                              % checks.path(folder))
    macros = macro_count(checks.path("sim", "logic.v"))
    if sorted(macros) != sorted(bist_run.MACROS):
        raise ReportError("the netlist's macros %s differ from the BIST's %s" % (sorted(macros), bist_run.MACROS))
    stuck_macro, stuck_bit = bad["stuck"]
    expected = 1 << bist_run.MACROS.index(stuck_macro)

    out = []
    out.append(heading("Memory BIST", "="))
    out.append(para("""
Writing 1 to ``CONTROL.BIST_START`` runs March C- on all %d SRAM macros at
once through their BIST ports, each over its own address range. A read that
differs from the expected word sets the macro's bit in ``BIST_RESULT``, and
``BIST_DONE`` is set at the end. The project's BIST check runs this on the
final netlist through the pins only. It reads ``ID`` over the SPI, unmasks
``BIST_DONE`` in ``IRQ_MASK``, writes ``BIST_START``, waits for ``irq`` and
reads ``STATUS`` and ``BIST_RESULT``, with PCLK at %s MHz or %s MHz, one run
for each speed grade, and SCLK at %s MHz. The cycle count runs from the PCLK
edge at which the start write lands to the interrupt. The faulty case runs the
same at %s MHz on a model of one macro whose read data bit is held at 0, made
by the check's bad-input target.
""" % (len(macros), number(good["pclk_mhz"], 0), number(faster["pclk_mhz"], 0), number(good["sclk_mhz"], 0),
       number(bad["pclk_mhz"], 0))))
    out.append(sources("bist_report.py", checks))

    out.append(heading("Runs", "-"))
    rows = []
    for label, run in (("final netlist", good), ("final netlist", faster),
                       ("``%s`` bit %d of the read data held at 0" % (stuck_macro.upper(), stuck_bit), bad)):
        rows.append([label, number(run["pclk_mhz"], 0), hexadecimal(run["id"]), count(run["cycles"]) if run["cycles"] >= 0 else "no interrupt",
                     hexadecimal(run["status"]), "yes" if run["status"] & bist_run.BIST_DONE else "no",
                     hexadecimal(run["result"]), ", ".join(name.upper() for name in run["failing"]) or "none"])
    out.append(table(["Macro models", "PCLK (MHz)", "ID", "PCLK cycles", "STATUS", "BIST_DONE", "BIST_RESULT", "Failing macros"],
                     rows, title="BIST runs (%s)" % checks.name))

    verdict = []
    verdict.append("On the final netlist the BIST tested all %d macros in one run of %s PCLK cycles at %s MHz "
                   "and %s at %s MHz, against the specification's limit of %s, and ``BIST_RESULT`` read %s and %s."
                   % (len(macros), count(good["cycles"]), number(good["pclk_mhz"], 0), count(faster["cycles"]),
                      number(faster["pclk_mhz"], 0), count(bist_run.LIMIT_CYCLES), hexadecimal(good["result"]),
                      hexadecimal(faster["result"])))
    if bad["result"] == expected:
        verdict.append("With read data bit %d of ``%s`` held at 0 in its model, the BIST set that macro's bit "
                       "alone, bit %d (%s)." % (stuck_bit, stuck_macro.upper(), bist_run.MACROS.index(stuck_macro),
                                                hexadecimal(expected)))
    else:
        verdict.append("**With read data bit %d of ``%s`` held at 0 in its model, the BIST read %s, not %s.**"
                       % (stuck_bit, stuck_macro.upper(), hexadecimal(bad["result"]), hexadecimal(expected)))
    out.append(para(" ".join(verdict)))

    out.append(heading("Bits of BIST_RESULT", "-"))
    rows = [[str(bit), "``%s``" % name.upper(), "``%s``" % macros[name]] for bit, name in enumerate(bist_run.MACROS)]
    out.append(table(["Bit", "Macro", "Type"], rows, title="Macro of each bit (%s)" % checks.name))

    write(args.out, "\n".join(out))
    print("bist_report: wrote %s" % args.out)


if __name__ == "__main__":
    run_main("bist_report", main)
