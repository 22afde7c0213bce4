#!/usr/bin/env python3
"""Scan shift and capture testbench for the routed netlist, and its verdict."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SHIFT_EXTRA = 80


def testbench(chains, design, out):
    longest = max(sum(1 for _, falling, _ in chain if not falling) for chain in chains)
    cycles = longest + SHIFT_EXTRA
    lines = ["`timescale 1ns/1ps", "module tb;"]
    lines.append("  reg vin_clk = 0, tclk = 0, test_mode = 1, scan_en = 1, rst_n = 1;")
    lines.append("  reg spi_cs_n = 1, spi_sclk = 0, spi_mosi = 0, vin_valid = 0, vin_lsync = 0, vin_psync = 0;")
    lines.append("  reg [7:0] vin_data = 0, scan_in = 0;")
    lines.append("  wire [7:0] scan_out;")
    lines.append("  wire [1:0] vout_pix;")
    lines.append("  wire irq, spi_miso, vout_clk, vout_lsync, vout_psync, vout_tag, vout_valid;")
    lines.append("  dsr_chip dut (%s);" % ", ".join(".%s(%s)" % (port, port) for port in netlist.PORTS))
    lines.append("  localparam CYCLES = %d;" % cycles)
    lines.append("  reg [7:0] drive [0:CYCLES];")
    lines.append("  reg [7:0] seen [0:CYCLES];")
    lines.append("  reg [15:0] lfsr [0:7];")
    lines.append("  integer cycle, chain, errors, total_errors, first;")
    for index, chain in enumerate(chains):
        kept = [flop for flop, _, _ in chain if flop in design]
        lines.append("  reg [%d:0] captured%d;" % (len(kept) - 1, index))
    lines.append("")

    # one shift cycle: scan_in changes after the falling edge and scan_out is
    # read just before the rising edge
    lines.append("  task shift(input integer count, input integer record);")
    lines.append("    integer step, lane;")
    lines.append("    for (step = 0; step < count; step = step + 1) begin")
    lines.append("      for (lane = 0; lane < 8; lane = lane + 1) begin")
    lines.append("        lfsr[lane] = {lfsr[lane][14:0], lfsr[lane][15] ^ lfsr[lane][13] ^ lfsr[lane][12] ^ lfsr[lane][10]};")
    lines.append("        drive[step][lane] = lfsr[lane][0];")
    lines.append("      end")
    lines.append("      #5 scan_in = drive[step];")
    lines.append("      #10 if (record) seen[step] = scan_out;")
    lines.append("      #5 tclk = 1;")
    lines.append("      #20 tclk = 0;")
    lines.append("    end")
    lines.append("    #5 if (record) seen[count] = scan_out;")
    lines.append("    #15;")
    lines.append("  endtask")
    lines.append("")

    lines.append("  task sample_captured;")
    lines.append("    begin")
    for index, chain in enumerate(chains):
        kept = [flop for flop, _, _ in chain if flop in design]
        for position, flop in enumerate(kept):
            lines.append("      captured%d[%d] = dut.%s.Q;" % (index, position, netlist.escaped(flop)))
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    for (chain = 0; chain < 8; chain = chain + 1) lfsr[chain] = 16'h1d0b + 16'h0f31 * chain;")
    lines.append("    total_errors = 0;")
    lines.append("    // rst_n falls after time 0, so that every asynchronous clear sees an edge")
    lines.append("    #1 rst_n = 0;")
    lines.append("    #99 rst_n = 1;")
    lines.append("    #100;")
    lines.append("")
    lines.append("    // flush")
    lines.append("    shift(CYCLES, 1);")
    for index, chain in enumerate(chains):
        length = sum(1 for _, falling, _ in chain if not falling)
        inverted = chain[-1][2]
        lines.append("    errors = 0; first = -1;")
        lines.append("    for (cycle = %d; cycle <= CYCLES; cycle = cycle + 1)" % length)
        lines.append("      if (seen[cycle][%d] !== (drive[cycle - %d][%d] ^ 1'b%d)) begin" % (index, length, index, inverted))
        lines.append("        errors = errors + 1;")
        lines.append("        if (first < 0) first = cycle;")
        lines.append("      end")
        lines.append("    $display(\"SCAN flush chain %d flops %d shift_cycles %d compared %%0d errors %%0d first %%0d\", "
                     "CYCLES - %d + 1, errors, first);" % (index, len(chain), length, length))
        lines.append("    total_errors = total_errors + errors;")
    lines.append("")
    lines.append("    // load, one capture edge on PCLK, unload")
    lines.append("    shift(CYCLES, 0);")
    lines.append("    #10 scan_en = 0;")
    lines.append("    #10 vin_clk = 1;")
    lines.append("    #20 vin_clk = 0;")
    lines.append("    #10 scan_en = 1;")
    lines.append("    #10 sample_captured;")
    lines.append("    shift(CYCLES, 1);")
    for index, chain in enumerate(chains):
        kept = [flop for flop, _, _ in chain if flop in design]
        inverted = chain[-1][2]
        lines.append("    errors = 0; first = -1;")
        lines.append("    for (cycle = 1; cycle <= %d; cycle = cycle + 1)" % len(kept))
        lines.append("      if (seen[cycle][%d] !== (captured%d[%d - cycle] ^ 1'b%d)) begin" % (index, index, len(kept), inverted))
        lines.append("        errors = errors + 1;")
        lines.append("        if (first < 0) first = cycle;")
        lines.append("      end")
        lines.append("    $display(\"SCAN capture chain %d design_flops %d unknown %%0d errors %%0d first %%0d\", "
                     "$countbits(captured%d, 1'bx), errors, first);" % (index, len(kept), index))
        lines.append("    total_errors = total_errors + errors;")
    lines.append("    $display(\"SCAN done errors %0d\", total_errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(args):
    design_netlist = netlist.Netlist(args.netlist)
    chains = design_netlist.chains()
    # Every register of the RTL sits under the core instance. The flops that
    # the layout flow adds for scan sit at the top (retiming), or under the
    # SPI with a name of their own (the flop ahead of the MISO flop, which
    # shares the SPI frame reset), and capture nothing of the design.
    added = re.compile(args.added)
    design = {inst for inst in design_netlist.cells if inst.startswith(args.core + ".") and not added.search(inst)}
    scan_flops = {inst for inst, cell in design_netlist.cells.items() if netlist.SCAN_FLOPS.match(cell)}
    stitched = {flop for chain in chains for flop, _, _ in chain}
    missing = sorted(scan_flops - stitched)
    unenabled = sorted(scan_flops - design_netlist.enabled())
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, chain in enumerate(chains):
            for flop, falling, inverted in chain:
                handle.write("%d %s %s%s%s\n" % (index, flop, "fall" if falling else "rise",
                                                 " inverted" if inverted else "",
                                                 "" if flop in design else " added"))
        for flop in missing:
            handle.write("- %s unstitched\n" % flop)
        for flop in unenabled:
            handle.write("- %s not enabled by scan_en\n" % flop)
    testbench(chains, design, os.path.join(args.out, "tb_scan.sv"))
    for index, chain in enumerate(chains):
        print("scan: chain %d, %d flops, %d shift cycles, %d flops of the RTL"
              % (index, len(chain), sum(1 for _, falling, _ in chain if not falling),
                 sum(1 for flop, _, _ in chain if flop in design)))
    if missing:
        print("scan: %d scan flops in no chain, first %s" % (len(missing), missing[0]))
    if unenabled:
        print("scan: %d scan flops not enabled by scan_en, first %s" % (len(unenabled), unenabled[0]))
    return 0


def judge(args):
    text = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    flush = re.findall(r"^SCAN flush chain (\d+) flops (\d+) shift_cycles (\d+) compared (\d+) errors (\d+)", text, re.M)
    capture = re.findall(r"^SCAN capture chain (\d+) design_flops (\d+) unknown (\d+) errors (\d+)", text, re.M)
    done = re.search(r"^SCAN done errors (\d+)", text, re.M)
    chains_file = os.path.join(os.path.dirname(args.log), "chains.txt")
    unstitched = sum(1 for line in open(chains_file) if line.startswith("- ")) if os.path.exists(chains_file) else -1
    problems = []
    if len(flush) != 8 or len(capture) != 8 or not done:
        problems.append("simulation incomplete (%d flush, %d capture lines)" % (len(flush), len(capture)))
    if unstitched != 0:
        problems.append("%s scan flops outside every chain or off scan_en" % ("unknown number of" if unstitched < 0 else unstitched))
    flush_errors = sum(int(item[4]) for item in flush)
    capture_errors = sum(int(item[3]) for item in capture)
    unknown = sum(int(item[2]) for item in capture)
    bits = sum(int(item[1]) for item in capture)
    if flush_errors or capture_errors:
        problems.append("%d flush and %d capture bits wrong" % (flush_errors, capture_errors))
    if bits and unknown * 2 > bits:
        problems.append("%d of %d captured bits unknown" % (unknown, bits))
    lengths = "/".join(item[2] for item in flush)
    figure = "8 chains, shift cycles %s, %d captured bits unloaded (%d X), %d flush and %d capture errors" % (
        lengths or "-", bits, unknown, flush_errors, capture_errors)
    if problems:
        print("FAIL scan_shift: %s: %s" % (figure, "; ".join(problems)))
        return 1
    print("PASS scan_shift: %s" % figure)
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--core", default="u_core", help="instance that holds every register of the RTL")
    step.add_argument("--added", default=r"\.scan_extra$", help="names of flops that the flow adds under the core")
    step.add_argument("--out", required=True)
    step = sub.add_parser("judge")
    step.add_argument("log")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
