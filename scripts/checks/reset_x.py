#!/usr/bin/env python3
"""Testbench for unknown control outputs after reset, from an all-X start, and its verdict."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

OUTPUTS = ["vout_valid", "vout_lsync", "vout_psync", "irq", "spi_miso", "scan_out"]
RESET_CYCLES = 4
CHECK_CYCLES = 200


def prepare(args):
    lines = netlist.testbench_header()
    lines.append("  integer cycle;")
    lines.append("  integer unknown [0:%d];" % (len(OUTPUTS) - 1))
    lines.append("  always #5 vin_clk = ~vin_clk;")
    lines.append("")
    lines.append("  initial begin")
    for index in range(len(OUTPUTS)):
        lines.append("    unknown[%d] = 0;" % index)
    lines.append("    // the power-up state is unknown until rst_n falls")
    lines.append("    #8 $display(\"RESET power_up_unknown %%0d\", $isunknown({%s}));" % ", ".join(OUTPUTS))
    lines.append("    #4 rst_n = 0;")
    lines.append("    repeat (%d) @(posedge vin_clk);" % RESET_CYCLES)
    lines.append("    #2 rst_n = 1;")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % CHECK_CYCLES)
    lines.append("      @(negedge vin_clk);")
    for index, port in enumerate(OUTPUTS):
        lines.append("      if ($isunknown(%s)) unknown[%d] = unknown[%d] + 1;" % (port, index, index))
    lines.append("    end")
    for index, port in enumerate(OUTPUTS):
        lines.append("    $display(\"RESET output %s unknown_cycles %%0d of %d value %%b\", unknown[%d], %s);"
                     % (port, CHECK_CYCLES, index, port))
    lines.append("    $display(\"RESET done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(args.out, "tb_reset.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def judge(args):
    text = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    found = dict((port, int(count)) for port, count in
                 re.findall(r"^RESET output (\w+) unknown_cycles (\d+)", text, re.M))
    problems = []
    if set(found) != set(OUTPUTS) or not re.search(r"^RESET done", text, re.M):
        problems.append("simulation incomplete (%d of %d outputs reported)" % (len(found), len(OUTPUTS)))
    if not re.search(r"^RESET power_up_unknown 1", text, re.M):
        problems.append("outputs known before reset, so the start was not all-X")
    bad = ["%s in %d cycles" % (port, count) for port, count in found.items() if count]
    if bad:
        problems.append("unknown after reset: " + ", ".join(bad))
    figure = "%d control outputs, %d cycles after reset, %d unknown output-cycles" % (
        len(found), CHECK_CYCLES, sum(found.values()))
    if problems:
        print("FAIL reset_x: %s: %s" % (figure, "; ".join(problems)))
        return 1
    print("PASS reset_x: %s" % figure)
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--out", required=True)
    step = sub.add_parser("judge")
    step.add_argument("log")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
