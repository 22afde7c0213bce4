#!/usr/bin/env python3
"""Cells of a hierarchical netlist by module, register and structure class."""

import argparse
import collections
import re
import sys

ADD = "adders and subtractors"
COMPARE = "comparators"
MULTIPLY = "multipliers"
MUX = "multiplexers"
OTHER = "other logic"
CLASSES = [ADD, COMPARE, MULTIPLY, MUX, OTHER]

# Function and structure class of the logic in front of each register group,
# from the RTL. A group that is missing here counts as other logic, in a row
# of its own if it has any gates.
STRUCTURE = {
    "dsr_video_in": {
        "input register and gap fill": {
            "in_width": COMPARE, "in_lines": COMPARE, "live_1": MUX,
            "in_data": OTHER, "in_valid": OTHER, "in_lsync": OTHER, "in_psync": OTHER,
            "live_2": OTHER, "live_3": OTHER,
        },
        "row, slot and column counters": {
            "row_left": ADD, "row_col": ADD, "slot_left": ADD, "slot_col": ADD, "column_left": ADD,
            "col_left": ADD, "slot_busy": COMPARE, "row_busy": OTHER, "row_keep": OTHER,
            "column_run": OTHER, "column_out": OTHER, "col_first": OTHER, "col_top": OTHER,
            "slot_row": OTHER, "slot_flush": OTHER, "slot_final": COMPARE,
            "out:col_right": COMPARE, "out:col_last": COMPARE, "out:col_valid": OTHER,
        },
        "page state and line period": {
            "page_open": OTHER, "have_page": OTHER, "page_w": MUX, "page_lines": MUX,
            "page_rows": ADD, "page_period": MUX, "gap_count": ADD, "ref_count": ADD,
        },
        "flush queue": {
            "queue_valid": MUX, "queue_w": MUX, "queue_h": MUX, "queue_p": MUX,
            "queue_newer": ADD, "queue_age": ADD, "head_k": ADD, "out:page_active": OTHER,
        },
        "slot start": {
            "param_w": MUX, "param_y": ADD, "param_out": COMPARE, "param_top": COMPARE,
            "param_base": MUX, "param_hi": COMPARE, "param_off": ADD, "param_ptr": MUX,
            "out:slot_width": MUX, "out:slot_y": ADD, "out:slot_start": COMPARE,
        },
        "window row sources": {
            "row_sel": ADD, "go_delay": OTHER, "window_delay": OTHER,
        },
        "row packer and line buffer writes": {
            "pack": MUX, "lb_wdata": MUX, "spare_wdata": MUX, "lb_wr_addr": MUX,
            "spare_addr": MUX, "write_target": MUX, "spare_target": MUX, "row_target": MUX,
            "write_pending": OTHER, "spare_pending": OTHER, "write_ptr": ADD,
            "out:lb_we": OTHER, "out:lb_rd": OTHER, "out:lb_rd_addr": MUX,
            "read_delay": OTHER, "lb_byte": ADD,
        },
        "status events": {
            "ev_long_line": OTHER, "ev_short_line": OTHER, "ev_pixel_gap": OTHER,
            "ev_no_page": OTHER, "ev_flush_conflict": COMPARE, "ev_flush_done": COMPARE,
        },
    },
    "dsr_window": {
        "pixel array and row sources": {"tap": MUX},
        "border select and window bus": {"win_pix": MUX},
        "window flags": {"win_valid": OTHER, "win_first": OTHER, "win_last": OTHER, "win_top": OTHER},
    },
    "dsr_analyzer": {
        "window sum and mean": {"row_sum1": ADD, "window_sum2": ADD, "mean3": MULTIPLY},
        "pixels held for the mean": {"pixel1": OTHER, "pixel2": OTHER, "pixel3": OTHER},
        "deviations": {"negative4": COMPARE, "magnitude4": ADD},
        "products": {"product5": MULTIPLY, "negative5": OTHER},
        "tile partial sums and rounding": {"partial6": ADD, "u_sums": ADD},
        "tile position and row tags": {
            "column": ADD, "tile_start4": COMPARE, "tile_end4": COMPARE, "tile4": OTHER,
            "tile5": OTHER, "tile6": OTHER, "u_tile": OTHER, "tile_start5": OTHER,
            "tile_end5": OTHER, "tile_end6": OTHER, "next_tags": COMPARE, "row_tags": OTHER,
            "tags1": OTHER, "tags2": OTHER, "tags3": OTHER, "tags4": OTHER, "tags5": OTHER,
            "tags6": OTHER, "valid1": OTHER, "valid2": OTHER, "valid3": OTHER, "first1": OTHER,
            "first2": OTHER, "first3": OTHER, "last1": OTHER, "last2": OTHER, "last3": OTHER,
            "u_valid": OTHER, "u_row_first": OTHER, "u_row_last": OTHER, "u_row_odd": OTHER,
            "out:fetch": OTHER,
        },
    },
    "dsr_tile_accum": {
        "saturating tile sums": {"tile_sums": ADD},
        "tile-sum memory access": {
            "result_tile": MUX, "tile_done": OTHER, "tile_done_odd": OTHER, "write_pending": OTHER,
            "out:ts0_addr": MUX, "out:ts1_addr": MUX, "out:ts2_addr": MUX,
            "out:ts0_req": OTHER, "out:ts1_req": OTHER, "out:ts2_req": OTHER,
            "out:ts0_we": OTHER, "out:ts1_we": OTHER, "out:ts2_we": OTHER,
        },
    },
    "dsr_classifier": {
        "largest of twelve sums": {
            "best1": COMPARE, "class1": COMPARE, "best2": COMPARE, "class2": COMPARE,
            "head_word": COMPARE, "tail_word": COMPARE, "tile1": OTHER, "tile2": OTHER,
            "odd1": OTHER, "odd2": OTHER, "valid1": OTHER, "valid2": OTHER,
        },
        "screen level test": {"screen1": COMPARE, "screen2": OTHER},
        "class write queue": {
            "head_valid": OTHER, "tail_valid": OTHER, "head_tile": MUX, "tail_tile": MUX,
            "head_odd": MUX, "tail_odd": MUX, "out:cl0_req": OTHER, "out:cl1_req": OTHER,
            "out:cl0_we": OTHER, "out:cl1_we": OTHER, "out:cl0_addr": MUX, "out:cl1_addr": MUX,
        },
        "class reads and set": {
            "reads_left": ADD, "read_phase": ADD, "read_tile": ADD, "read_default": COMPARE,
            "read_cl1": OTHER, "load": OTHER, "load_default": OTHER, "load_cl1": OTHER,
            "win_set": MUX,
        },
    },
}

KINDS = [
    ("flip-flops", r"sg13g2_s?df"),
    ("clock gates", r"sg13g2_s?lgcp"),
    ("delay cells", r"sg13g2_dlygate"),
    ("buffers", r"sg13g2_buf_"),
    ("ties", r"sg13g2_tie"),
    ("XOR, XNOR", r"sg13g2_x(n)?or"),
    ("multiplexers", r"sg13g2_mux"),
    ("AND-OR, OR-AND", r"sg13g2_[ao]\d+"),
    ("NAND, NOR", r"sg13g2_n(and|or)"),
    ("AND, OR", r"sg13g2_(and|or)"),
    ("inverters", r"sg13g2_inv"),
    ("macros, pads", r"(RM_IHPSG13|sg13g2_IOPad)"),
]
NOT_LOGIC = ("buffers", "ties", "macros, pads", "instances")


def kind_of(cell_type):
    for kind, pattern in KINDS:
        if re.match(pattern, cell_type):
            return kind
    return "other cells"


def logic_of(counter):
    return sum(value for kind, value in counter.items() if kind not in NOT_LOGIC)


# Liberty pin directions

def read_liberty(paths):
    directions = {}
    sequential = set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    directions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    directions[cell].setdefault(pin, match.group(1))
                elif re.match(r"\s*(ff|latch)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    sequential.add(cell)
    return directions, sequential


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[\[\]:{},();.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []


def matching(words, index):
    """Index of the parenthesis that closes the one at index."""
    depth = 0
    while True:
        if words[index] == "(":
            depth += 1
        elif words[index] == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = TOKEN.findall(text)
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        module = Module(words[index + 1])
        modules[module.name] = module
        index = words.index(";", index) + 1
        while words[index] != "endmodule":
            stop = words.index(";", index)
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                body = words[index + 1:stop]
                bus = None
                if body[0] == "[":
                    bus = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name != ",":
                        module.ranges[name.lstrip("\\")] = bus
                        if word != "wire":
                            module.ports[name.lstrip("\\")] = word
            elif word == "assign":
                equal = words.index("=", index)
                module.assigns.append((words[index + 1:equal], words[equal + 1:stop]))
            else:
                position = index + 1
                if words[position] == "#":
                    position = matching(words, position + 1) + 1
                name = words[position].lstrip("\\")
                pins = {}
                position += 2
                while position < stop - 1:
                    if words[position] == ".":
                        close = matching(words, position + 2)
                        pins[words[position + 1]] = words[position + 3:close]
                        position = close
                    position += 1
                module.cells.append((word, name, pins))
            index = stop + 1
    return modules


def bits_of(module, words):
    """Net bits of an expression, most significant first; constants are None."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        constant = re.match(r"(\d+)'", word)
        if constant or word.isdigit():
            bits += [None] * (int(constant.group(1)) if constant else 1)
            index += 1
            continue
        name = word.lstrip("\\")
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                bus = (int(words[index + 2]), int(words[index + 4]))
                index += 6
            else:
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
                continue
        else:
            bus = module.ranges.get(name)
            index += 1
            if bus is None:
                bits.append(name)
                continue
        high, low = bus
        step = -1 if high >= low else 1
        bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return bits


def group_of(name):
    """Register or port of a flop or bit name, without indices."""
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


# Cells charged to registers and outputs
# A combinational cell belongs to the registers and output ports that its
# fan-out cone reaches, in equal shares where it reaches several, so the
# cells charged to a register are the logic that computes it.

def charge(module, modules, directions, sequential):
    def pin_directions(cell_type):
        if cell_type in modules:
            return modules[cell_type].ports
        return directions.get(cell_type, {})

    def combinational(cell_type):
        return (cell_type not in modules and cell_type not in sequential
                and kind_of(cell_type) != "macros, pads")

    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for number, (cell_type, _, pins) in enumerate(module.cells):
        for pin, words in pins.items():
            bits = [bit for bit in bits_of(module, words) if bit is not None]
            if pin_directions(cell_type).get(pin, "input") == "output":
                outputs[number] += bits
            else:
                for bit in bits:
                    loads[bit].append(number)
    aliases = collections.defaultdict(list)
    for left, right in module.assigns:
        for target, source in zip(bits_of(module, left), bits_of(module, right)):
            if source is not None:
                aliases[source].append(target)
    ports = {bit for port, direction in module.ports.items() if direction == "output"
             for bit in bits_of(module, [port])}

    sinks = {}

    def net_sinks(bit):
        found = set()
        if bit in ports:
            found.add("out:" + group_of(bit))
        for number in loads.get(bit, []):
            found |= cell_sinks(number)
        for target in aliases.get(bit, []):
            found |= net_sinks(target)
        return found

    def cell_sinks(number):
        cell_type, name, _ = module.cells[number]
        if not combinational(cell_type):
            return {group_of(name)}
        if number not in sinks:
            sinks[number] = frozenset()
            found = set()
            for bit in outputs[number]:
                found |= net_sinks(bit)
            sinks[number] = frozenset(found)
        return sinks[number]

    groups = collections.defaultdict(collections.Counter)
    for number, (cell_type, name, _) in enumerate(module.cells):
        kind = "instances" if cell_type in modules else kind_of(cell_type)
        if not combinational(cell_type):
            groups[group_of(name)][kind] += 1
            continue
        found = cell_sinks(number) or {"(unread)"}
        for group in found:
            groups[group][kind] += 1.0 / len(found)
    return groups


# Register bits of the RTL

def rtl_registers(paths, top, overrides):
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            texts[match.group(1)] = match.group(2)
    # The top's parameters are passed down by name through the hierarchy.
    values = dict(parameters_of(texts.get(top, ""), {}))
    values.update(overrides)
    return {name: registers_of(body, values) for name, body in texts.items()}


def evaluate(expression, values):
    expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda m: str(values.get(m.group(0), m.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*/%()]+", expression):
        raise ValueError(f"cannot evaluate {expression!r}")
    return int(eval(expression.replace("/", "//")))


def size_of(dimensions, values):
    size = 1
    for text in re.findall(r"\[([^\]]+)\]", dimensions):
        if ":" in text:
            high, low = (evaluate(part, values) for part in text.split(":"))
            size *= abs(high - low) + 1
        else:
            size *= evaluate(text, values)
    return size


def parameters_of(body, values):
    found = {}
    for match in re.finditer(r"\b(?:localparam|parameter)\s+(?:int\s+|logic\s*(?:\[[^\]]*\])?\s*)?(\w+)\s*=\s*([^;,)]+)", body):
        try:
            found[match.group(1)] = evaluate(match.group(2), {**found, **values})
        except ValueError:
            pass
    return found


SCAN = re.compile(
    r"(?P<loop>\bfor\s*\(\s*genvar\s+\w+\s*=\s*(?P<first>[^;]+);\s*\w+\s*(?P<compare><=?)\s*(?P<last>[^;]+);[^)]*\)\s*begin\s*:\s*(?P<label>\w+))"
    r"|(?P<begin>\bbegin\b)|(?P<end>\bend\b)"
    r"|(?P<port>\b(?:input|output|inout)\s+logic\b\s*(?:signed\b\s*)?(?P<port_packed>(?:\[[^\]]+\]\s*)*)(?P<port_name>\w+)\s*(?P<port_unpacked>(?:\[[^\]]+\]\s*)*))"
    r"|(?P<declaration>\blogic\b\s*(?:signed\b\s*)?(?P<packed>(?:\[[^\]]+\]\s*)*)(?P<names>[^;=()]*);)"
    r"|(?P<always>\balways_ff\b)"
    r"|(?P<kit_flop>\bsg13g2_s?df\w*\s+(?P<instance>\w+)\s*\()")


def registers_of(body, values):
    values = {**parameters_of(body, values), **values}
    declared = {}
    scopes = []
    registers = collections.OrderedDict()
    position = 0
    while True:
        match = SCAN.search(body, position)
        if not match:
            return registers
        position = match.end()
        prefix = ".".join(label for label, _ in scopes if label)
        if match.group("loop"):
            count = evaluate(match.group("last"), values) - evaluate(match.group("first"), values)
            scopes.append((match.group("label"), count + (match.group("compare") == "<=")))
        elif match.group("begin"):
            scopes.append((None, 1))
        elif match.group("end"):
            if scopes:
                scopes.pop()
        elif match.group("port"):
            declared[match.group("port_name")] = (size_of(match.group("port_packed"), values)
                                                  * size_of(match.group("port_unpacked"), values))
        elif match.group("declaration"):
            width = size_of(match.group("packed"), values)
            for item in match.group("names").split(","):
                name = re.match(r"\s*(\w+)\s*(.*)", item)
                if name:
                    full = f"{prefix}.{name.group(1)}" if prefix else name.group(1)
                    declared[full] = width * size_of(name.group(2), values)
        elif match.group("kit_flop"):
            registers.setdefault(match.group("instance"), 1)
        elif match.group("always"):
            after = re.match(r"\s*@\s*\([^)]*\)\s*begin\b", body[position:])
            if after:
                depth = 0
                for word in re.finditer(r"\bbegin\b|\bend\b", body[position:]):
                    depth += 1 if word.group(0) == "begin" else -1
                    if depth == 0:
                        end = position + word.end()
                        break
            else:
                end = body.index(";", position) + 1
            copies = 1
            for _, count in scopes:
                copies *= count
            for target in re.finditer(r"(?:^|[;\s])(\w+)\s*(?:\[[^\]]*\]\s*)*<=", body[position:end]):
                name = target.group(1)
                local = f"{prefix}.{name}"
                if prefix and local in declared:
                    registers.setdefault(local, declared[local] * copies)
                elif name in declared:
                    registers.setdefault(name, declared[name])
            position = end


# Report

def instance_counts(modules):
    used = {cell_type for module in modules.values() for cell_type, _, _ in module.cells}
    counts = collections.Counter()

    def walk(name, copies):
        counts[name] += copies
        for cell_type, _, _ in modules[name].cells:
            if cell_type in modules:
                walk(cell_type, copies)

    for name in modules:
        if name not in used:
            walk(name, 1)
    return counts


def module_table(modules, counts, registers, out):
    kinds = [kind for kind, _ in KINDS] + ["other cells"]
    short = ["flops", "clkgate", "delay", "buf", "tie", "xor", "mux", "aoi", "nandnor",
             "andor", "inv", "macro", "other"]
    print("Cells of each module (one copy), logic of all copies, and register bits", file=out)
    print(f"{'module':18s} {'copies':>6s} " + " ".join(f"{name:>7s}" for name in short)
          + f" {'logic':>7s} {'all':>7s} {'RTL bits':>8s}", file=out)
    total = buffers = flops = rtl_bits = 0
    differ = []
    for name in sorted(modules):
        counter = collections.Counter(kind_of(cell_type) for cell_type, _, _ in modules[name].cells
                                      if cell_type not in modules)
        logic = logic_of(counter)
        total += logic * counts[name]
        buffers += (counter["buffers"] + counter["ties"]) * counts[name]
        bits = sum(registers.get(name, {}).values())
        flops += counter["flip-flops"] * counts[name]
        rtl_bits += bits * counts[name]
        check = ""
        if bits != counter["flip-flops"]:
            check = "  differs"
            differ.append(name)
        print(f"{name:18s} {counts[name]:6d} " + " ".join(f"{counter[kind]:7d}" for kind in kinds)
              + f" {logic:7d} {logic * counts[name]:7d} {bits:8d}{check}", file=out)
    print(f"logic cells, every cell but buffers, ties, macros and pads: {total}", file=out)
    print(f"buffers and ties: {buffers}", file=out)
    print(f"flops: {flops}, register bits of the RTL: {rtl_bits}", file=out)
    return differ


def module_structure(name, module, modules, directions, sequential, registers, out):
    groups = charge(module, modules, directions, sequential)
    rows = STRUCTURE.get(name, {})
    where = {group: (row, structure) for row, members in rows.items() for group, structure in members.items()}
    fallback = list(rows)[-1] if rows else "all"

    print(f"\n{name}: flops and gates charged to each register or output", file=out)
    print(f"{'register':22s} {'RTL bits':>8s} {'flops':>6s} {'gates':>8s} {'buffers':>8s}  function, class", file=out)
    by_row = collections.defaultdict(collections.Counter)
    by_class = collections.Counter()
    listed = []
    for group, counter in groups.items():
        flops = counter["flip-flops"]
        gates = logic_of(counter) - flops
        row, structure = where.get(group, (fallback, OTHER))
        if group not in where and rows and gates:
            row = "not listed"
        by_row[row]["flops"] += flops
        by_row[row][structure] += gates
        by_class["registers"] += flops
        by_class[structure] += gates
        listed.append((flops + gates, group, registers.get(group, "-"), flops, gates,
                       counter["buffers"], row, structure))
    for _, group, bits, flops, gates, buffers, row, structure in sorted(listed, reverse=True):
        print(f"{group:22s} {bits!s:>8s} {flops:6.0f} {gates:8.1f} {buffers:8.1f}  {row}, {structure}", file=out)
    missing = [group for group in registers if group not in groups]
    if missing:
        print("RTL registers without flops: " + ", ".join(missing), file=out)

    # Whole cells: the shares are rounded so that rows add up to the module
    # and each row's classes add up to the row.
    print(f"\n{name}: cells by function and structure class", file=out)
    header = ["flops"] + CLASSES
    names = [row for row in list(rows) + sorted(set(by_row) - set(rows)) if row in by_row]
    row_totals = apportion([sum(by_row[row].values()) for row in names], round(sum(by_class.values())))
    columns = collections.Counter()
    print(f"{'function':36s} " + " ".join(f"{column.split()[0][:10]:>10s}" for column in header)
          + f" {'total':>7s}", file=out)
    for row, row_total in zip(names, row_totals):
        values = apportion([by_row[row][column] for column in header], row_total)
        columns.update(dict(zip(header, values)))
        print(f"{row:36s} " + " ".join(f"{value:10d}" for value in values) + f" {row_total:7d}", file=out)
    print(f"{'total':36s} " + " ".join(f"{columns[column]:10d}" for column in header)
          + f" {sum(row_totals):7d}", file=out)


def apportion(values, total):
    """Whole numbers near values that add up to total (largest remainder)."""
    floors = [int(value) for value in values]
    order = sorted(range(len(values)), key=lambda index: values[index] - floors[index], reverse=True)
    for index in order[:total - sum(floors)]:
        floors[index] += 1
    return floors


def removed_table(path, out):
    """Register bits that a synthesis free to drop registers lets go."""
    print("\nRegister bits that synthesis drops when it may (constant or equal to another bit)", file=out)
    found = collections.Counter()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 3 or fields[1] == "kept":
                continue
            found[(group_of(fields[0].replace("/", ".")), fields[1], fields[2])] += 1
    for (group, fate, reason), bits in sorted(found.items()):
        print(f"{group:40s} {bits:5d}  {fate}, {reason}", file=out)
    print(f"{'total':40s} {sum(found.values()):5d}", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="hierarchical gate netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells")
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources")
    parser.add_argument("--top", default="dsr_chip")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--module", action="append", default=[], help="module to break down")
    parser.add_argument("--removed", help="register record of a synthesis free to drop registers")
    parser.add_argument("--out", help="report file (standard output if not given)")
    options = parser.parse_args()

    out = open(options.out, "w") if options.out else sys.stdout
    sys.setrecursionlimit(100000)
    directions, sequential = read_liberty(options.lib)
    modules = read_netlist(options.netlist)
    overrides = {}
    for item in options.parameter:
        name, value = item.split("=")
        overrides[name] = int(value)
    registers = rtl_registers(options.rtl, options.top, overrides)

    counts = instance_counts(modules)
    differ = module_table(modules, counts, registers, out)
    for name in options.module:
        module_structure(name, modules[name], modules, directions, sequential, registers.get(name, {}), out)
    if options.removed:
        removed_table(options.removed, out)
    if differ:
        print("register bits of the RTL and flops of the netlist differ in: " + ", ".join(differ), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
