#!/usr/bin/env python3
"""March BIST run over the SPI on the routed netlist, and its verdict."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grade
import netlist

CONTROL, STATUS, IRQ_MASK, BIST_RESULT, ID = 0x150, 0x158, 0x159, 0x15A, 0x15B
BIST_DONE = 1 << 3
LIMIT_CYCLES = 10500
TIMEOUT_CYCLES = 12000
MACROS = ["lb0", "lb1", "lb2", "lb3", "lb4", "lb5", "ts0", "ts1", "ts2", "cl0", "cl1", "er0", "er1"]


def spi_tasks(timed=False):
    """SPI frame, write and read tasks; the module declares pclk_cycles and landed."""
    lines = []
    lines.append("  // one SPI frame in mode 0 at 10 MHz, most significant bit first")
    lines.append("  task frame(input [39:0] bits, input integer length, output [15:0] data, output integer issue);")
    lines.append("    integer index;")
    lines.append("    begin")
    lines.append("      data = 0;")
    lines.append("      spi_cs_n = 0;")
    if timed:
        # The functional constraints let MOSI change from the SCLK rising
        # edge on, so it changes at that edge, which is the hold case. MISO is
        # strobed 40 ns ahead of the rising edge that takes it, 10 ns after
        # the falling edge that launches it.
        lines.append("      spi_mosi = bits[39];")
        lines.append("      for (index = 0; index < length; index = index + 1) begin")
        lines.append("        #(index == 0 ? 50 : 40) spi_sclk = 1;")
        lines.append("        spi_mosi = index + 1 < length ? bits[38 - index] : 1'b0;")
        lines.append("        if (index == length - 1) issue = pclk_cycles;")
        lines.append("        #50 spi_sclk = 0;")
        lines.append("        fall_time = $realtime;")
        lines.append("        #10 if (index >= 23 && index < length - 1) data = {data[14:0], spi_miso};")
        lines.append("      end")
        lines.append("      #90 spi_cs_n = 1;")
    else:
        lines.append("      for (index = 0; index < length; index = index + 1) begin")
        lines.append("        spi_mosi = bits[39 - index];")
        lines.append("        #50 spi_sclk = 1;")
        lines.append("        if (index == length - 1) issue = pclk_cycles;")
        lines.append("        if (index >= 24) data = {data[14:0], spi_miso};")
        lines.append("        #50 spi_sclk = 0;")
        lines.append("      end")
        lines.append("      #100 spi_cs_n = 1;")
    lines.append("      #400;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task write(input [9:0] address, input [15:0] value);")
    lines.append("    reg [15:0] ignored;")
    lines.append("    integer issue;")
    lines.append("    begin")
    lines.append("      frame({1'b1, 5'b0, address, value, 8'b0}, 32, ignored, issue);")
    lines.append("      landed = issue + 3;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task read(input [9:0] address, output [15:0] value);")
    lines.append("    integer issue;")
    lines.append("    frame({1'b0, 5'b0, address, 24'b0}, 40, value, issue);")
    lines.append("  endtask")
    lines.append("")
    return lines


def pclk_lines(period, start):
    """A free-running PCLK whose edges are placed from the start time, so that a period of no whole number of
    picoseconds does not drift against SCLK."""
    lines = ["  realtime pclk_edge = %g;" % start]
    lines.append("  initial forever begin")
    lines.append("    pclk_edge = pclk_edge + %.6f;" % (period / 2))
    lines.append("    #(pclk_edge - $realtime) vin_clk = ~vin_clk;")
    lines.append("  end")
    return lines


def testbench(path, stuck, sdf=None, period=10.0):
    lines = netlist.testbench_header()
    if stuck:
        inst, bit = stuck
        lines.append("  defparam dut.%s.STUCK_BIT = %d;" % (netlist.escaped("u_core.u_%s.u_macro" % inst), bit))
    lines.append("  reg [15:0] word;")
    lines.append("  integer pclk_cycles, landed, finished;")
    if sdf:
        lines.append("  initial $sdf_annotate(\"%s\", dut);" % os.path.abspath(sdf))
        # latest MISO change after an SCLK falling edge
        lines.append("  realtime fall_time = 0, settle = 0;")
        lines.append("  always @(spi_miso) if (!spi_cs_n && $realtime - fall_time > settle) settle = $realtime - fall_time;")
    lines.append("")
    # Every frame starts 2 ns after a PCLK edge and lasts a multiple of 50 ns,
    # a whole number of PCLK half periods at both grades, so SCLK edges stay
    # 2 ns or more away from PCLK edges.
    lines.append("  // PCLK at %g ns, SCLK at 10 MHz" % period)
    # With delays the netlist takes some nanoseconds to settle from X, so
    # PCLK starts 100 ns late, in the same phase, and the reset is held for
    # as many PCLK edges as without delays.
    lines.extend(pclk_lines(period, 100 if sdf else 0))
    lines.append("  initial pclk_cycles = 0;")
    # times of the last four PCLK edges, to tell which edge the interrupt left
    lines.append("  realtime edge_time [0:3];")
    lines.append("  realtime irq_time;")
    lines.append("  always @(posedge vin_clk) begin")
    lines.append("    pclk_cycles = pclk_cycles + 1;")
    lines.append("    edge_time[pclk_cycles % 4] = $realtime;")
    lines.append("  end")
    lines.append("")
    lines.extend(spi_tasks(timed=bool(sdf)))
    lines.append("  initial begin")
    lines.append("    finished = -1;")
    lines.append("    $display(\"BIST pclk period %%0.4f ns\", %.4f);" % period)
    lines.append("    // rst_n falls after time 0, so that every asynchronous clear sees an edge")
    lines.append("    #1 rst_n = 0;")
    lines.append("    #%d rst_n = 1;" % (201 if sdf else 101))
    lines.append("    #1000;")
    lines.append("    read(10'h%03x, word);" % ID)
    lines.append("    $display(\"BIST id %h\", word);")
    lines.append("    write(10'h%03x, 16'h%04x);" % (IRQ_MASK, BIST_DONE))
    lines.append("    write(10'h%03x, 16'h0002);" % CONTROL)
    lines.append("    fork")
    lines.append("      begin")
    lines.append("        wait (irq === 1'b1);")
    lines.append("        finished = pclk_cycles;")
    lines.append("        irq_time = $realtime;")
    lines.append("      end")
    lines.append("      begin")
    lines.append("        while (pclk_cycles < landed + %d) @(posedge vin_clk);" % TIMEOUT_CYCLES)
    lines.append("      end")
    lines.append("    join_any")
    lines.append("    disable fork;")
    lines.append("    $display(\"BIST irq %0d cycles after the start landed\", finished < 0 ? -1 : finished - landed);")
    lines.append("    if (finished >= 0)")
    lines.append("      for (int back = 0; back < 4; back++)")
    lines.append("        $display(\"BIST edge %0d at %0.3f ns, irq at %0.3f ns\", finished - back - landed,")
    lines.append("                 edge_time[(finished - back) % 4], irq_time);")
    lines.append("    @(posedge vin_clk);")
    lines.append("    #2;")
    lines.append("    read(10'h%03x, word);" % STATUS)
    lines.append("    $display(\"BIST status %h\", word);")
    lines.append("    read(10'h%03x, word);" % BIST_RESULT)
    lines.append("    $display(\"BIST result %h\", word);")
    if sdf:
        lines.append("    $display(\"BIST spi_miso settled %0.3f ns after the SCLK falling edge at the latest\", settle);")
    lines.append("    $display(\"BIST done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def stuck_model(kit_model, path):
    """The kit's macro model with one read data bit that can be held at 0."""
    text = open(kit_model).read()
    module = re.search(r"module\s+(\w+)", text).group(1)
    text = re.sub(r"(module\s+\w+\s*)\(", r"\1#(parameter STUCK_BIT = -1) (", text, count=1)
    text = re.sub(r"\.A_DOUT\s*\(\s*A_DOUT\s*\)", ".A_DOUT(dout_model)", text)
    width = int(re.search(r"output\s*\[(\d+):0\]\s*A_DOUT", text).group(1)) + 1
    declaration = ("\n    wire [%d:0] dout_model;\n"
                   "    assign A_DOUT = STUCK_BIT < 0 ? dout_model : dout_model & ~(%d'b1 << STUCK_BIT);\n"
                   % (width - 1, width))
    text = re.sub(r"(output\s*\[\d+:0\]\s*A_DOUT;)", r"\1" + declaration.replace("\\", "\\\\"), text, count=1)
    with open(path, "w") as handle:
        handle.write(text)
    return module


def prepare(args):
    stuck = None
    if args.stuck:
        inst, bit = args.stuck.split(":")
        stuck = (inst, int(bit))
        stuck_model(args.stuck_model, os.path.join(args.out, "stuck_macro.v"))
    testbench(os.path.join(args.out, "tb_bist.sv"), stuck, args.sdf, grade.period(args.grade))
    return 0


def judge(args):
    text = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    ident = re.search(r"^BIST id ([0-9a-fxz]+)", text, re.M)
    cycles = re.search(r"^BIST irq (-?\d+) cycles", text, re.M)
    status = re.search(r"^BIST status ([0-9a-fxz]+)", text, re.M)
    result = re.search(r"^BIST result ([0-9a-fxz]+)", text, re.M)
    period = re.search(r"^BIST pclk period ([\d.]+) ns", text, re.M)
    problems = []
    name = "bist_run %s MHz" % args.grade
    if not (ident and cycles and status and result and period and re.search(r"^BIST done", text, re.M)):
        print("FAIL %s: simulation incomplete" % name)
        return 1
    if abs(float(period.group(1)) - grade.period(args.grade)) > 1e-4:
        problems.append("PCLK ran at %s ns, not at the grade's %g ns" % (period.group(1), grade.period(args.grade)))
    if ident.group(1)[:3] != "d52":
        problems.append("ID read %s over the SPI, not 0xD52x" % ident.group(1))
    count = int(cycles.group(1))
    if count < 0:
        problems.append("no BIST_DONE interrupt within %d cycles" % TIMEOUT_CYCLES)
    elif count > LIMIT_CYCLES:
        problems.append("BIST took %d cycles, over %d" % (count, LIMIT_CYCLES))
    if "x" in status.group(1) or not int(status.group(1), 16) & BIST_DONE:
        problems.append("STATUS %s without BIST_DONE" % status.group(1))
    failed = []
    if "x" in result.group(1) or "z" in result.group(1):
        problems.append("BIST_RESULT unknown (%s)" % result.group(1))
    else:
        value = int(result.group(1), 16)
        failed = [MACROS[bit].upper() for bit in range(len(MACROS)) if value >> bit & 1]
        if value:
            problems.append("BIST_RESULT 0x%04x, failing %s" % (value, " ".join(failed)))
    figure = "BIST_RESULT 0x%s, %s PCLK cycles at %s ns from the start to the BIST_DONE interrupt (limit %d)" % (
        result.group(1), count if count >= 0 else "no", period.group(1), LIMIT_CYCLES)
    if problems:
        print("FAIL %s: %s: %s" % (name, figure, "; ".join(problems)))
        return 1
    print("PASS %s: %s" % (name, figure))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    step = sub.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--stuck", help="MACRO:BIT, such as cl1:5, read as 0 in that macro")
    step.add_argument("--stuck-model", help="the kit's model of that macro's type")
    step.add_argument("--sdf", help="annotate this SDF and drive the SPI with the timing of the functional constraints")
    step.add_argument("--grade", default="100", help="speed grade in MHz, whose PCLK period the run takes")
    step = sub.add_parser("judge")
    step.add_argument("log")
    step.add_argument("--grade", default="100", help="speed grade in MHz that the run must have taken")
    args = parser.parse_args()
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
