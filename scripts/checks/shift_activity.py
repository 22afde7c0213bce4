#!/usr/bin/env python3
"""Testbench that shifts an alternating pattern through every chain and dumps the activity."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=64)
    args = parser.parse_args()
    lines = netlist.testbench_header(1, 1)
    lines.append("  integer cycle;")
    lines.append("  task shift;")
    lines.append("    begin")
    lines.append("      #5 scan_in = ~scan_in;")
    lines.append("      #15 tclk = 1;")
    lines.append("      #20 tclk = 0;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("  initial begin")
    lines.append("    #1 rst_n = 0;")
    lines.append("    #99 rst_n = 1;")
    lines.append("    // fill the chains with the alternating pattern, so every flop toggles on every shift edge")
    lines.append("    for (cycle = 0; cycle < 1300; cycle = cycle + 1) shift;")
    lines.append("    $dumpfile(\"%s\");" % os.path.join(args.out, "shift.vcd"))
    lines.append("    $dumpvars(0, tb.dut);")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) shift;" % args.cycles)
    lines.append("    $dumpoff;")
    lines.append("    $display(\"ACTIVITY window %%0d ns\", %d * 40);" % args.cycles)
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(os.path.join(args.out, "tb_activity.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
