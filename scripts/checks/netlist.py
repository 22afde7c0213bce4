"""Flat gate-level netlist reader and the scan chain tracer."""
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d)_\d+$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
# gates that may select or invert a clock, traced through every input
CLOCK_AND = re.compile(r"^sg13g2_and\d_\d+$")
CLOCK_AND_OR_INVERT = re.compile(r"^sg13g2_(a2\d?oi|nand\d)_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
FLOPS = re.compile(r"^sg13g2_s?df")

# Spare cells
# A spare is known by its name alone, spare_gNNN_KIND_K at the top of the
# netlist. The RTL has registers of its own called spare_wdata, spare_addr and
# so on under u_core, so a name that merely holds "spare_" is no spare.
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_([a-z0-9]+)_(\d+)$")
SPARE_KINDS = {
    "sdfrbp": ("sg13g2_sdfrbp_1", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "inv": ("sg13g2_inv_1", 2),
    "a21oi": ("sg13g2_a21oi_1", 1),
    "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf4": ("sg13g2_buf_4", 1),
    "dlygate": ("sg13g2_dlygate4sd3_1", 1),
    "tielo": ("sg13g2_tielo", 3),
    "tiehi": ("sg13g2_tiehi", 1),
}
SPARE_FLOP = "sdfrbp"
SPARE_TIES = {"tielo": ["lo0", "lo1", "lo2"], "tiehi": ["hi"]}
SPARE_GATES = [kind for kind in SPARE_KINDS if kind != SPARE_FLOP and kind not in SPARE_TIES]


def is_spare(inst):
    return inst.startswith(SPARE_PREFIX)


def spare_name(inst):
    """Group number, kind and index of a spare cell, or None for a name outside the convention."""
    match = SPARE_NAME.match(inst)
    if not match or match.group(2) not in SPARE_KINDS:
        return None
    return int(match.group(1)), match.group(2), int(match.group(3))


def spare_tie_nets(group):
    return ["spare_g%03d_%s" % (group, tie) for ties in SPARE_TIES.values() for tie in ties]


def spare_summary(insts, what):
    """One line on a set of spare cells, such as '113 spare groups: 1,356 spare gates with open outputs, by kind ...'."""
    kinds = {}
    groups = set()
    for inst in insts:
        parsed = spare_name(inst)
        kind = parsed[1] if parsed else "unnamed"
        kinds[kind] = kinds.get(kind, 0) + 1
        if parsed:
            groups.add(parsed[0])
    order = list(SPARE_KINDS) + ["unnamed"]
    by_kind = ", ".join("%s %s" % (kind, "{:,}".format(kinds[kind])) for kind in order if kind in kinds)
    return "%d spare groups: %s %s, by kind %s" % (len(groups), "{:,}".format(len(insts)), what, by_kind or "none")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = text.index("module ")
        body = text[text.index(";", module) + 1:text.index("endmodule", module)]
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            cell, inst = match.group(1), name(match.group(2))
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            self.cells[inst] = cell
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.strip():
                    pins[pin] = name(net)
            self.pins[inst] = pins
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    @staticmethod
    def is_output(cell, pin):
        if cell.startswith("sg13g2_IOPad"):
            return pin in ("p2c", "pad") and not (pin == "pad" and "In" in cell)
        if cell.startswith("RM_IHPSG13"):
            return pin.startswith("A_DOUT")
        return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")

    def pad_net(self, pad, pin):
        return self.pins[pad][pin]

    def follow(self, net):
        """Loads reached from a net through buffers and inverters, each with its inversion."""
        found = []
        front = [(net, False)]
        seen = set()
        while front:
            current, inverted = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                cell = self.cells[inst]
                if BUFFERS.match(cell):
                    front.append((self.pins[inst]["X"], inverted))
                elif INVERTERS.match(cell):
                    front.append((self.pins[inst]["Y"], not inverted))
                else:
                    found.append((inst, pin, inverted))
        return found

    def clock_polarity(self, flop, clock_net):
        """True when the flop's clock pin sees the clock net inverted."""
        paths = set()
        front = [(self.pins[flop]["CLK"], False)]
        seen = set()
        while front:
            net, inverted = front.pop()
            if net == clock_net:
                paths.add(inverted)
                continue
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            inst, _ = self.driver[net]
            cell = self.cells[inst]
            if INVERTERS.match(cell):
                front.append((self.pins[inst]["A"], not inverted))
            elif BUFFERS.match(cell):
                front.append((self.pins[inst]["A"], inverted))
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                front.append((self.pins[inst]["CLK"], inverted))
            elif cell.startswith("sg13g2_mux2"):
                front.append((self.pins[inst]["A0"], inverted))
                front.append((self.pins[inst]["A1"], inverted))
            elif CLOCK_AND.match(cell) or CLOCK_AND_OR_INVERT.match(cell):
                flip = bool(CLOCK_AND_OR_INVERT.match(cell))
                for pin, net in self.pins[inst].items():
                    if not self.is_output(cell, pin):
                        front.append((net, inverted ^ flip))
        if len(paths) != 1:
            raise ValueError("clock of %s reaches the shift clock %s" % (flop, "both ways" if paths else "not at all"))
        return paths.pop()

    def enabled(self):
        """Scan flops whose SCE pin hangs on the scan_en pad."""
        return {inst for inst, pin, inverted in self.follow(self.pad_net("u_pad_scan_en", "p2c"))
                if pin == "SCE" and not inverted}

    def chains(self, count=8):
        """Each chain from its scan_in pad to its scan_out pad, in shift order."""
        tclk = self.pad_net("u_pad_tclk", "p2c")
        result = []
        for chain in range(count):
            net = self.pad_net("u_pad_scan_in%d" % chain, "p2c")
            end = self.pad_net("u_pad_scan_out%d" % chain, "c2p")
            flops = []
            inverted = False
            while True:
                loads = self.follow(net)
                scan = [item for item in loads if item[1] == "SCD" and SCAN_FLOPS.match(self.cells[item[0]])]
                if len(scan) > 1:
                    raise ValueError("chain %d forks after %s" % (chain, flops[-1][0] if flops else "scan_in"))
                if scan:
                    inst, _, through = scan[0]
                    step_inversion = through
                else:
                    retime = [item for item in loads if item[1] == "D" and FLOPS.match(self.cells[item[0]])
                              and not SCAN_FLOPS.match(self.cells[item[0]])
                              and any(load == ("u_pad_scan_out%d" % chain, "c2p") or
                                      (load[0] == "u_pad_scan_out%d" % chain)
                                      for load in [(i, p) for i, p, _ in self.follow(self.pins[item[0]]["Q"])])]
                    if len(retime) != 1:
                        raise ValueError("chain %d ends after %s without a retiming flop to scan_out%d"
                                         % (chain, flops[-1][0] if flops else "scan_in", chain))
                    inst, _, step_inversion = retime[0]
                if any(inst == flop[0] for flop in flops):
                    raise ValueError("chain %d loops at %s" % (chain, inst))
                falling = self.clock_polarity(inst, tclk)
                inverted ^= step_inversion
                flops.append((inst, falling, inverted))
                if not scan:
                    out = [item for item in self.follow(self.pins[inst]["Q"]) if item[0] == "u_pad_scan_out%d" % chain]
                    if self.pins["u_pad_scan_out%d" % chain].get("c2p") is None or not out:
                        raise ValueError("chain %d: retiming flop does not reach its pad" % chain)
                    inverted ^= out[0][2]
                    flops[-1] = (inst, falling, inverted)
                    break
                net, through = self.output(inst)
                inverted ^= through
            result.append(flops)
        return result

    def output(self, flop):
        """The flop's connected data output, and whether it is the inverted one."""
        if "Q" in self.pins[flop]:
            return self.pins[flop]["Q"], False
        if "Q_N" in self.pins[flop]:
            return self.pins[flop]["Q_N"], True
        raise ValueError("flop %s drives nothing" % flop)

    def bus(self, inst, pin):
        """The nets on a pin, most significant bit first, with a concatenation split into its bits."""
        net = self.pins[inst].get(pin)
        if net is None:
            return []
        if net.startswith("{"):
            return [name(part) for part in net.strip("{} \n").split(",")]
        return [net]

    def bit_drivers(self):
        """The driving instance and pin of every net, a bit of a macro's output bus included."""
        found = {}
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            for pin in pins:
                if self.is_output(cell, pin):
                    for net in self.bus(inst, pin):
                        found[net] = (inst, pin)
        return found


PHYSICAL = re.compile(r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_Filler\d+|sg13g2_Corner|sg13g2_antennanp"
                      r"|sg13g2_IOPad(IO)?(Vdd|Vss)|bondpad_\w+)$")


def strip_physical(source, target, keep=None):
    """Copies a netlist without fill, decap, antenna, corner, supply pad and bond pad cells."""
    text = open(source).read()
    kept = []
    dropped = 0
    position = 0
    for match in INSTANCE.finditer(text):
        if PHYSICAL.match(match.group(1)) and match.group(1) != keep:
            kept.append(text[position:match.start()])
            position = match.end()
            if text.startswith("\n", position):
                position += 1
            dropped += 1
    kept.append(text[position:])
    with open(target, "w") as out:
        out.write("".join(kept))
    return dropped


PORTS = ["irq", "rst_n", "scan_en", "spi_cs_n", "spi_miso", "spi_mosi", "spi_sclk", "tclk", "test_mode",
         "vin_clk", "vin_lsync", "vin_psync", "vin_valid", "vout_clk", "vout_lsync", "vout_psync", "vout_tag",
         "vout_valid", "scan_in", "scan_out", "vin_data", "vout_pix"]


def escaped(inst):
    """A hierarchical name part for an instance of the flat netlist."""
    return inst if re.fullmatch(r"[A-Za-z_]\w*", inst) else "\\" + inst + " "


def testbench_header(test_mode=0, scan_en=0):
    """First lines of a testbench around the chip: every input held idle, every output a wire."""
    return ["`timescale 1ns/1ps", "module tb;",
            "  reg vin_clk = 0, tclk = 0, test_mode = %d, scan_en = %d, rst_n = 1;" % (test_mode, scan_en),
            "  reg spi_cs_n = 1, spi_sclk = 0, spi_mosi = 0, vin_valid = 0, vin_lsync = 0, vin_psync = 0;",
            "  reg [7:0] vin_data = 0, scan_in = 0;",
            "  wire [7:0] scan_out;",
            "  wire [1:0] vout_pix;",
            "  wire irq, spi_miso, vout_clk, vout_lsync, vout_psync, vout_tag, vout_valid;",
            "  dsr_chip dut (%s);" % ", ".join(".%s(%s)" % (port, port) for port in PORTS)]
