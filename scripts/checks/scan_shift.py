#!/usr/bin/env python3
"""Scan shift and capture testbench for the routed netlist, and its verdict."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import bist_run
import grade

SHIFT_EXTRA = 80
CAPTURE_DUMP = "capture.vcd"
# The macros' read data is unknown until the first read after power-up, and
# the wrappers hold the macros idle in shift, so it is the one X source that
# the scan test expects.
EXPLAINED = ("SRAM read data",)
# what the chain list's reasons for setting a flop apart make of it
APART = {"unstitched": "scan flops outside every chain", "not enabled by scan_en": "scan flops off scan_en",
         "not in the RTL": "registers that the RTL lacks"}


def testbench(chains, design, out, bist_first=False, sdf=None, period=10.0):
    out_dir = os.path.dirname(out)
    longest = max(sum(1 for _, falling, _ in chain if not falling) for chain in chains)
    cycles = longest + SHIFT_EXTRA
    lines = netlist.testbench_header(*((0, 0) if bist_first else (1, 1)))
    lines.append("  localparam CYCLES = %d;" % cycles)
    lines.append("  reg [7:0] drive [0:CYCLES];")
    lines.append("  reg [7:0] seen [0:CYCLES];")
    lines.append("  reg [15:0] lfsr [0:7];")
    lines.append("  integer cycle, chain, errors, total_errors, first;")
    if sdf:
        lines.append("  initial $sdf_annotate(\"%s\", dut);" % os.path.abspath(sdf))
        # latest scan_out change after a shift edge, which shows that the
        # delays act and how much of the strobe margin they use
        lines.append("  realtime rise_time = 0, settle = 0;")
        lines.append("  always @(scan_out) if ($realtime - rise_time > settle) settle = $realtime - rise_time;")
    for index, chain in enumerate(chains):
        kept = [flop for flop, _, _ in chain if flop in design]
        lines.append("  reg [%d:0] captured%d;" % (len(kept) - 1, index))
    lines.append("")
    if bist_first:
        lines.extend(bist_tasks())

    # one shift cycle: scan_in changes after the falling edge and scan_out is
    # read just before the rising edge
    lines.append("  task shift(input integer count, input integer record);")
    lines.append("    integer step, lane;")
    lines.append("    for (step = 0; step < count; step = step + 1) begin")
    lines.append("      for (lane = 0; lane < 8; lane = lane + 1) begin")
    lines.append("        lfsr[lane] = {lfsr[lane][14:0], lfsr[lane][15] ^ lfsr[lane][13] ^ lfsr[lane][12] ^ lfsr[lane][10]};")
    lines.append("        drive[step][lane] = lfsr[lane][0];")
    lines.append("      end")
    if sdf:
        # The shift constraints give scan_out 20 ns from the tclk edge at its
        # pad, and let scan_in change up to 20 ns after the edge of its group,
        # which lags tclk. Both happen at the falling edge, strobe first.
        lines.append("      if (record) seen[step] = scan_out;")
        lines.append("      scan_in = drive[step];")
        lines.append("      #20 tclk = 1;")
        lines.append("      rise_time = $realtime;")
        lines.append("      #20 tclk = 0;")
    else:
        lines.append("      #5 scan_in = drive[step];")
        lines.append("      #10 if (record) seen[step] = scan_out;")
        lines.append("      #5 tclk = 1;")
        lines.append("      #20 tclk = 0;")
    lines.append("    end")
    if sdf:
        lines.append("    if (record) seen[count] = scan_out;")
        lines.append("    #20;")
    else:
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
    if bist_first:
        lines.extend(bist_steps())
    else:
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
    if sdf:
        # PCLK pulse of the grade's period, high for half of it
        lines.append("    $display(\"SCAN pclk period %.4f ns\");" % period)
        lines.append("    #10 vin_clk = 1;")
        lines.append("    #%.6f vin_clk = 0;" % (period / 2))
        lines.append("    #10 scan_en = 1;")
        lines.append("    #10 sample_captured;")
    else:
        lines.append("    // net values around the capture edge, for tracing unknown bits")
        lines.append("    #5 $dumpfile(\"%s\");" % os.path.join(out_dir, CAPTURE_DUMP))
        lines.append("    $dumpvars(1, tb.dut);")
        lines.append("    #5 vin_clk = 1;")
        lines.append("    #20 vin_clk = 0;")
        lines.append("    #10 scan_en = 1;")
        lines.append("    #10 sample_captured;")
        lines.append("    $dumpoff;")
    for index in range(len(chains)):
        lines.append("    $display(\"SCAN captured chain %d %%b\", captured%d);" % (index, index))
    lines.append("    shift(CYCLES, 1);")
    # the unloaded bits, first cycle first
    for index, chain in enumerate(chains):
        kept = [flop for flop, _, _ in chain if flop in design]
        lines.append("    $write(\"SCAN unloaded chain %d \");" % index)
        lines.append("    for (cycle = 1; cycle <= %d; cycle = cycle + 1) $write(\"%%b\", seen[cycle][%d]);" % (len(kept), index))
        lines.append("    $write(\"\\n\");")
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
    if sdf:
        lines.append("    $display(\"SCAN scan_out settled %0.3f ns after the tclk edge at the latest\", settle);")
    lines.append("    $display(\"SCAN done errors %0d\", total_errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bist_tasks():
    lines = ["  // free-running PCLK at 100 MHz, stopped low after the BIST"]
    lines.append("  reg pclk_run = 0;")
    lines.append("  integer pclk_cycles = 0;")
    lines.append("  always begin")
    lines.append("    #5;")
    lines.append("    if (pclk_run) begin")
    lines.append("      vin_clk = 1;")
    lines.append("      pclk_cycles = pclk_cycles + 1;")
    lines.append("      #5 vin_clk = 0;")
    lines.append("    end else #5;")
    lines.append("  end")
    lines.append("")
    lines.append("  integer landed;")
    lines.extend(bist_run.spi_tasks())
    return lines


def bist_steps():
    """Functional reset and a BIST run over the SPI, then scan mode with every clock low."""
    lines = ["    pclk_run = 1;"]
    lines.append("    #99 rst_n = 1;")
    # SCLK edges fall between PCLK edges
    lines.append("    #1002.5;")
    lines.append("    write(10'h%03x, 16'h%04x);" % (bist_run.IRQ_MASK, bist_run.BIST_DONE))
    lines.append("    write(10'h%03x, 16'h0002);" % bist_run.CONTROL)
    lines.append("    first = pclk_cycles;")
    lines.append("    while (irq !== 1'b1 && pclk_cycles < first + %d) @(posedge vin_clk);" % bist_run.TIMEOUT_CYCLES)
    lines.append("    $display(\"SCAN bist irq %0b after %0d cycles\", irq, pclk_cycles - first);")
    # PCLK stops low before scan_en rises, so that no flop takes a scan bit on
    # PCLK, and test_mode follows with every clock low
    lines.append("    @(negedge vin_clk) pclk_run = 0;")
    lines.append("    #20 scan_en = 1;")
    lines.append("    #20 test_mode = 1;")
    lines.append("    #100;")
    return lines


def flop_kinds(design_netlist, core, added):
    """Each flop as a register of the RTL, a spare, a flop that the flow adds for scan, or foreign."""
    kinds = {}
    for inst, cell in design_netlist.cells.items():
        if not netlist.FLOPS.match(cell):
            continue
        if netlist.is_spare(inst):
            kinds[inst] = "spare"
        elif added.search(inst):
            kinds[inst] = "added"
        elif inst.startswith(core + "."):
            kinds[inst] = "rtl"
        else:
            kinds[inst] = "foreign"
    return kinds


def prepare(args):
    design_netlist = netlist.Netlist(args.netlist)
    chains = design_netlist.chains()
    # Every register of the RTL sits under the core instance. The flops that
    # the layout flow adds for scan sit at the top (retiming), or under the
    # SPI with a name of their own (the flop ahead of the MISO flop, which
    # shares the SPI frame reset), and capture nothing of the design. The
    # spare flops take a shift cycle each and capture their tied-low D, so
    # they are captured and compared like the registers. Any other flop is a
    # register that the RTL lacks, and it is captured too, so that it shows
    # as itself rather than as a shifted unload.
    kinds = flop_kinds(design_netlist, args.core, re.compile(args.added))
    captured = {inst for inst, kind in kinds.items() if kind != "added"}
    scan_flops = {inst for inst, cell in design_netlist.cells.items() if netlist.SCAN_FLOPS.match(cell)}
    stitched = {flop for chain in chains for flop, _, _ in chain}
    missing = sorted(scan_flops - stitched)
    unenabled = sorted(scan_flops - design_netlist.enabled())
    foreign = sorted(inst for inst, kind in kinds.items() if kind == "foreign")
    tags = {"rtl": "", "spare": " spare", "added": " added", "foreign": " foreign"}
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for index, chain in enumerate(chains):
            for flop, falling, inverted in chain:
                handle.write("%d %s %s%s%s\n" % (index, flop, "fall" if falling else "rise",
                                                 " inverted" if inverted else "", tags[kinds.get(flop, "foreign")]))
        for flop in missing:
            handle.write("- %s unstitched\n" % flop)
        for flop in unenabled:
            handle.write("- %s not enabled by scan_en\n" % flop)
        for flop in foreign:
            handle.write("- %s not in the RTL\n" % flop)
    testbench(chains, captured, os.path.join(args.out, "tb_scan.sv"), args.bist_first, args.sdf, grade.period(args.grade))
    for index, chain in enumerate(chains):
        print("scan: chain %d, %d flops, %d shift cycles, %d flops of the RTL, %d spare flops"
              % (index, len(chain), sum(1 for _, falling, _ in chain if not falling),
                 sum(1 for flop, _, _ in chain if kinds.get(flop) == "rtl"),
                 sum(1 for flop, _, _ in chain if kinds.get(flop) == "spare")))
    spares = sorted(flop for chain in chains for flop, _, _ in chain if kinds.get(flop) == "spare")
    if spares:
        print("scan: %s" % netlist.spare_summary(spares, "spare flops in the chains"))
    if missing:
        print("scan: %d scan flops in no chain, first %s" % (len(missing), missing[0]))
    if unenabled:
        print("scan: %d scan flops not enabled by scan_en, first %s" % (len(unenabled), unenabled[0]))
    if foreign:
        print("scan: %d registers that the RTL lacks, first %s" % (len(foreign), foreign[0]))
    return 0


def read_dump(path):
    """Net values at the start of the capture window and just after the capture edge."""
    names = {}
    state = {}
    before = after = None
    clock = None
    rising = False
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$var":
                width, code, net = int(parts[2]), parts[3], netlist.name(parts[4])
                if width == 1:
                    names.setdefault(code, []).append([net])
                else:
                    low, high = sorted(int(bound) for bound in parts[5].strip("[]").split(":"))
                    names.setdefault(code, []).append(["%s[%d]" % (net, bit) for bit in range(high, low - 1, -1)])
                if net == "vin_clk":
                    clock = code
                continue
            head = parts[0][0].lower()
            if head == "#":
                if state and before is None:
                    before = dict(state)
                if rising:
                    after = dict(state)
                    break
            elif head in "01xz":
                code = parts[0][1:]
                state[code] = head
                rising = rising or (code == clock and head == "1" and before is not None)
            elif head == "b":
                state[parts[1]] = parts[0][1:].lower()
    if before is None or after is None:
        return None, None

    def by_net(values):
        found = {}
        for code, value in values.items():
            for bits in names.get(code, []):
                fill = value[0] if value[0] in "xz" else "0"
                for net, bit in zip(bits, value.rjust(len(bits), fill)[-len(bits):]):
                    found[net] = bit
        return found
    return by_net(before), by_net(after)


def source_kind(cell):
    """The kind of cell that can hold or bring in an X of its own, or None for logic that only passes one on."""
    if cell.startswith("RM_IHPSG13"):
        return "SRAM read data"
    if netlist.SCAN_FLOPS.match(cell):
        return "scan register unknown after the load"
    if netlist.FLOPS.match(cell):
        return "register outside the chains"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gate latch"
    if re.match(r"sg13g2_dl[hl]", cell):
        return "latch"
    if cell.startswith("sg13g2_IOPad"):
        return "primary input"
    return None


def trace_unknown(design, drivers, values, net, sources, unattributed):
    """Walks back from an unknown net through unknown inputs to the cells that make the X."""
    front = [net]
    seen = set()
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in values:
            unattributed.append("net %s is not in the dump" % current)
            continue
        if current not in drivers:
            unattributed.append("net %s has no driver" % current)
            continue
        inst, _ = drivers[current]
        cell = design.cells[inst]
        kind = source_kind(cell)
        if kind:
            sources.add(("spare " + kind if netlist.is_spare(inst) else kind, inst))
            continue
        inputs = [other for pin, other in design.pins[inst].items() if not design.is_output(cell, pin)]
        unknown = [item for item in inputs if values.get(item, "x") in "xz"]
        if not unknown:
            unattributed.append("%s (%s) drives X from known inputs" % (inst, cell))
        front.extend(unknown)


def unknown_sources(design, drivers, before, after, flop):
    """The X sources behind one flop's captured bit, and what could not be traced."""
    pins = design.pins[flop]
    traced = []

    # the data pin that SCE selects, then reset and clock on both sides of the edge
    select = before.get(pins["SCE"], "x")
    if select in "xz":
        traced.append((pins["SCE"], before))
    data = pins["D"] if select == "0" else pins["SCD"]
    if before.get(data, "x") in "xz":
        traced.append((data, before))
    for pin in ("RESET_B", "SET_B", "CLK"):
        for values in (before, after):
            if pin in pins and values.get(pins[pin], "x") in "xz":
                traced.append((pins[pin], values))

    sources = set()
    unattributed = []
    for net, values in traced:
        trace_unknown(design, drivers, values, net, sources, unattributed)
    if not sources and not unattributed:
        unattributed.append("every input known")
    return sources, ["%s: %s" % (flop, item) for item in unattributed]


def read_chains(path):
    """The captured flops of each chain in shift order, each with its tag, and the flops that prepare set apart."""
    kept = {}
    apart = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "-":
            apart.setdefault(" ".join(fields[2:]), []).append(fields[1])
        elif "added" not in fields:
            kept.setdefault(int(fields[0]), []).append((fields[1], fields[-1] if fields[-1] in ("spare", "foreign") else "rtl"))
    return kept, apart


def classify(netlist_path, dump, chains_file, captured):
    """Each unknown captured bit with its unload cycle, its flop and its X sources."""
    design = netlist.Netlist(netlist_path)
    drivers = design.bit_drivers()
    before, after = read_dump(dump) if os.path.exists(dump) else (None, None)
    if before is None:
        return [], ["no capture window in %s" % dump], 0
    kept = {chain: [flop for flop, _ in flops] for chain, flops in read_chains(chains_file)[0].items()}

    bits = []
    problems = []
    for chain, vector in sorted(captured.items()):
        flops = kept.get(chain, [])
        if len(vector) != len(flops):
            problems.append("chain %d: %d captured bits against %d flops" % (chain, len(vector), len(flops)))
            continue
        # the vector prints the flop nearest scan_out first, and that flop
        # reaches scan_out after the first shift edge of the unload
        for offset, value in enumerate(vector):
            if value in "xz":
                flop = flops[len(flops) - 1 - offset]
                sources, unattributed = unknown_sources(design, drivers, before, after, flop)
                bits.append((chain, offset + 1, flop, sorted(sources), unattributed))
                problems.extend(unattributed)

    # An unknown clock edge still samples D in the zero-delay models, so such
    # a flop shows a known bit that the silicon would not promise. It is
    # counted as unknown too.
    unknown = {flop for _, _, flop, _, _ in bits}
    hidden = 0
    for chain, flops in sorted(kept.items()):
        for position, flop in enumerate(flops):
            if flop not in unknown and after.get(design.pins[flop]["CLK"], "x") in "xz":
                sources, unattributed = unknown_sources(design, drivers, before, after, flop)
                bits.append((chain, len(flops) - position, flop, sorted(sources), unattributed))
                problems.extend(unattributed)
                hidden += 1
    return bits, problems, hidden


def report_sources(bits, out):
    """Prints the unknown bits by source class and writes the unload mask."""
    classes = {}
    for chain, cycle, flop, sources, unattributed in bits:
        key = "no known source" if unattributed else " and ".join(sorted({kind for kind, _ in sources}))
        classes.setdefault(key, []).append((flop, sources))
    with open(out, "w") as handle:
        handle.write("# chain, unload cycle, flop, X sources\n")
        for chain, cycle, flop, sources, unattributed in bits:
            handle.write("%d %d %s %s\n" % (chain, cycle, flop, " ".join(inst for _, inst in sources) or "-"))
    for key, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        examples = sorted(flop for flop, _ in members)
        print("scan: unknown from %s: %d bits, e.g. %s" % (key, len(members), ", ".join(examples[:2])))
        origins = {}
        for _, sources in members:
            for _, inst in sources:
                origins[inst] = origins.get(inst, 0) + 1
        for inst, count in sorted(origins.items())[:16]:
            print("scan:     %s %d" % (inst, count))
    chains = {}
    for chain, cycle, _, _, _ in bits:
        chains.setdefault(chain, []).append(cycle)
    for chain in sorted(chains):
        print("scan: chain %d, %d unknown bits at unload cycles %d to %d"
              % (chain, len(chains[chain]), min(chains[chain]), max(chains[chain])))
    if not bits:
        print("scan: no unknown captured bit")
    return classes


def judge(args):
    text = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    flush = re.findall(r"^SCAN flush chain (\d+) flops (\d+) shift_cycles (\d+) compared (\d+) errors (\d+)", text, re.M)
    capture = re.findall(r"^SCAN capture chain (\d+) design_flops (\d+) unknown (\d+) errors (\d+)", text, re.M)
    done = re.search(r"^SCAN done errors (\d+)", text, re.M)
    chains_file = os.path.join(os.path.dirname(args.log), "chains.txt")
    kept, apart = read_chains(chains_file) if os.path.exists(chains_file) else ({}, None)
    problems = []
    if len(flush) != 8 or len(capture) != 8 or not done:
        problems.append("simulation incomplete (%d flush, %d capture lines)" % (len(flush), len(capture)))
    if apart is None:
        problems.append("no chain list %s" % chains_file)
    else:
        for reason, flops in sorted(apart.items()):
            spares = [flop for flop in flops if netlist.is_spare(flop)]
            others = [flop for flop in flops if not netlist.is_spare(flop)]
            if others:
                problems.append("%d %s, first %s" % (len(others), APART.get(reason, "flops " + reason), others[0]))
            if spares:
                problems.append("%d spare %s, first %s" % (len(spares), APART.get(reason, "flops " + reason), spares[0]))
    flush_errors = sum(int(item[4]) for item in flush)
    capture_errors = sum(int(item[3]) for item in capture)
    unknown = sum(int(item[2]) for item in capture)
    bits = sum(int(item[1]) for item in capture)
    if flush_errors or capture_errors:
        problems.append("%d flush and %d capture bits wrong" % (flush_errors, capture_errors))
    if bits and unknown * 2 > bits:
        problems.append("%d of %d captured bits unknown" % (unknown, bits))
    bist = re.search(r"^SCAN bist irq (\S+) after (\d+) cycles", text, re.M)
    if bist:
        print("scan: BIST run first, BIST_DONE after %s PCLK cycles" % bist.group(2))
        if bist.group(1) != "1":
            problems.append("no BIST_DONE interrupt before the scan test")

    # every unknown captured bit must be traced to its source
    captured = {int(chain): vector for chain, vector in re.findall(r"^SCAN captured chain (\d+) ([01xz]+)", text, re.M)}
    explained = 0
    spare_note = ""
    if len(captured) != 8 or apart is None:
        problems.append("captured values of %d chains in the log" % len(captured))
    else:
        # A spare flop's D is tied low, so it must capture 0. The vector
        # prints the flop nearest scan_out first.
        spares = []
        wrong = []
        for chain, vector in sorted(captured.items()):
            flops = kept.get(chain, [])
            if len(vector) != len(flops):
                continue
            for offset, value in enumerate(vector):
                flop, tag = flops[len(flops) - 1 - offset]
                if tag == "spare":
                    spares.append(flop)
                    if value != "0":
                        wrong.append("%s %s" % (flop, value))
        if spares:
            spare_note = "; %s, %s" % (netlist.spare_summary(spares, "spare flops in the chains"),
                                       "each captured 0" if not wrong else "%d captured 0" % (len(spares) - len(wrong)))
        if wrong:
            problems.append("%d spare flops did not capture 0, first %s" % (len(wrong), wrong[0]))
        traced, unattributed, hidden = classify(args.netlist, args.dump, chains_file, captured)
        classes = report_sources(traced, os.path.join(os.path.dirname(args.log), "unknown.txt"))
        explained = sum(len(members) for key, members in classes.items() if key in EXPLAINED)
        if hidden:
            problems.append("%d flops with an unknown clock at the capture edge" % hidden)
        if len(traced) - hidden != unknown:
            problems.append("%d unknown bits in the captured values against %d counted" % (len(traced) - hidden, unknown))
        if unattributed:
            problems.append("%d unknown bits without a source, first %s" % (len(unattributed), unattributed[0]))
        others = sorted(key for key in classes if key not in EXPLAINED)
        if others:
            problems.append("unknown bits from %s" % ", ".join(others))

    lengths = "/".join(item[2] for item in flush)
    figure = "8 chains, shift cycles %s, %d captured bits unloaded (%d X, %d of them SRAM read data), " \
             "%d flush and %d capture errors%s" % (lengths or "-", bits, unknown, explained, flush_errors, capture_errors,
                                                 spare_note)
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
    step.add_argument("--added", default=r"^scan_out_retime_\d+$|\.scan_extra$", help="names of flops that the flow adds for scan")
    step.add_argument("--out", required=True)
    step.add_argument("--bist-first", action="store_true", help="run the memory BIST in functional mode before the scan test")
    step.add_argument("--sdf", help="annotate this SDF and drive the pins with the timing of the scan constraints")
    step.add_argument("--grade", default="100", help="speed grade in MHz, whose PCLK period the timed capture pulse takes")
    step = sub.add_parser("judge")
    step.add_argument("log")
    step.add_argument("--netlist", required=True, help="the simulated netlist, for tracing unknown captured bits")
    step.add_argument("--dump", help="the capture window's dump, by default beside the log")
    args = parser.parse_args()
    if args.step == "judge" and not args.dump:
        args.dump = os.path.join(os.path.dirname(args.log), CAPTURE_DUMP)
    return prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
